# ============================================================================
# pdn.tcl : top power grid from M1 to M9
# ============================================================================
# The block draws about 1.8 W/mm2 over 0.13 mm2 with the SRAMs and clock
# pins, roughly 0.33 A at 0.7 V, against a top share of 2.0% (14 mV). M8 and
# M9 carry it across the die at 1.6 um per strap. M7 brings it down onto the
# partitions' M6 supply pins and into the spine, where M5 and M6 feed the
# cell rails as in the partition.

add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ----------------------------------------------------------------------------
# Core grid
# ----------------------------------------------------------------------------
# The M9 straps are the supply pins of the block.

define_pdn_grid -name core -voltage_domains CORE -pins M9

add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12  -spacing 0.072 -pitch 5.4  -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4  -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.128 -pitch 10.8 -offset 2.0
add_pdn_stripe -grid core -layer M8 -width 1.6   -spacing 0.4   -pitch 21.6 -offset 4.0
add_pdn_stripe -grid core -layer M9 -width 1.6   -spacing 0.4   -pitch 21.6 -offset 4.0

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M7 M8}

# The default via arrays put V6 cuts 34 nm apart and V8 cuts too close for
# the DRC deck, which wants 45 nm and more. The cut pitch spreads them.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# ----------------------------------------------------------------------------
# Partitions
# ----------------------------------------------------------------------------
# The partition supply pins are its M6 straps (5.4 um pitch). The top M7
# straps cross them and drop vias at every crossing.

define_pdn_grid -name partition -macro -cells lane_partition -voltage_domains CORE \
  -halo {0.0 0.0 0.0 0.0} -grid_over_boundary
add_pdn_stripe -grid partition -layer M7 -width 0.544 -spacing 0.128 -pitch 10.8 -offset 2.0
add_pdn_connect -grid partition -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid partition -layers {M7 M8}

# ----------------------------------------------------------------------------
# Link SRAM
# ----------------------------------------------------------------------------
# The fakeram supply pins are M4 bars. The core M5 straps pass over them.

define_pdn_grid -name link -macro -cells fakeram7_256x32 -voltage_domains CORE \
  -halo {2.0 2.0 2.0 2.0}
add_pdn_connect -grid link -layers {M4 M5}
