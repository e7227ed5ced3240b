# ============================================================================
# pdn.tcl : partition power grid from M1 to M6
# ============================================================================
# The partition draws about 48 mW in its SRAMs and a similar amount in logic,
# some 140 mA at 0.7 V, against a drop of 0.5% (3.5 mV). The top feeds it over
# every M6 strap, so the drop is mostly in the rails and the M5 straps. Straps
# every 5.4 um (20 rows) keep each rail segment short enough for that.

# Supply nets
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ----------------------------------------------------------------------------
# Standard cell grid
# ----------------------------------------------------------------------------
# The M6 straps are the partition's supply pins, which the top joins from M7.

define_pdn_grid -name core -voltage_domains CORE -pins M6

add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# ----------------------------------------------------------------------------
# Record SRAMs
# ----------------------------------------------------------------------------
# The fakeram supply pins are M4 bars across the macro. The core grid's M5
# straps pass over them and drop vias onto every bar.

define_pdn_grid -name sram -macro -cells fakeram_256x64 -voltage_domains CORE \
  -halo {2.0 2.0 2.0 2.0}
add_pdn_connect -grid sram -layers {M4 M5}
