# ============================================================================
# lane_partition.sdc : partition constraints for func and shift
# ============================================================================
# Times in ps, loads in fF. SIGNOFF_MODE selects the mode (func by default).

source /opt/signoff/sdc.tcl

set mode func
if {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
}
if {$mode ni {func shift}} {
  error "lane_partition.sdc: unknown mode $mode"
}

# ============================================================================
# Clock
# ============================================================================
set period(func)  909
set period(shift) 10000

create_clock -name clk -period $period($mode) [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold  8  [get_clocks clk]

# ============================================================================
# Derates
# ============================================================================
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The record SRAM has only a typical view, so it takes twice the derate
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x64]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells */fakeram_256x64]

# ============================================================================
# Test mode
# ============================================================================
# Shift holds every scan flop on its scan input and opens every clock gate.
# In functional operation scan_en is held low, so its 3,900 pins are not
# timed as data.
if {$mode eq "shift"} {
  set_case_analysis 1 [get_ports scan_en]
} else {
  set_case_analysis 0 [get_ports scan_en]
}

# ============================================================================
# Drivers and loads
# ============================================================================
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4.0 [all_outputs]

# ============================================================================
# Port budgets
# ============================================================================
# Every port runs flop to flop between a spine register and a partition
# register. Of the 879 ps left after uncertainty, the spine takes 600 ps for
# its clock to output (about 50 ps) and a repeated wire of up to about 400 um
# (spill bus to the far partition, refill back to the south strip). The
# partition keeps 279 ps for the pin buffer, its edge wire and setup.
set outside [at_mean_arrival clk]

set data_inputs [get_ports {rst spill_data* spill_sel* spill_slot* spill_pair* spill_odd read_*}]
set gate_inputs [get_ports spill_valid*]
set data_outputs [get_ports refill_*]
set scan_inputs [get_ports {scan_en scan_in*}]
set scan_outputs [get_ports scan_out*]

if {$mode eq "func"} {
  set_input_delay  {*}$outside -max 600 $data_inputs
  set_input_delay  {*}$outside -min 0   $data_inputs

  # spill_valid enables the input bank's clock gate, which is clocked ahead
  # of the flops by the tree below it (about 150 ps), so the spine delivers
  # it that much earlier
  set_input_delay  {*}$outside -max 450 $gate_inputs
  set_input_delay  {*}$outside -min 0   $gate_inputs
  set_output_delay {*}$outside -max 600 $data_outputs
  set_output_delay {*}$outside -min 0   $data_outputs

  # Scan ports are timed in func as well, at 40% of the period
  set_input_delay  {*}$outside -max [expr {0.4 * $period(func)}] $scan_inputs
  set_input_delay  {*}$outside -min 0 $scan_inputs
  set_output_delay {*}$outside -max [expr {0.4 * $period(func)}] $scan_outputs
  set_output_delay {*}$outside -min 0 $scan_outputs
} else {
  set shift_budget [expr {0.4 * $period(shift)}]
  set_input_delay  {*}$outside -max $shift_budget [all_inputs -no_clocks]
  set_input_delay  {*}$outside -min 0 [all_inputs -no_clocks]
  set_output_delay {*}$outside -max $shift_budget [all_outputs]
  set_output_delay {*}$outside -min 0 [all_outputs]
}
