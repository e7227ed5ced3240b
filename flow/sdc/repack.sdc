# ============================================================================
# repack.sdc : top level constraints for func and shift
# ============================================================================
# Times in ps, loads in fF. SIGNOFF_MODE selects the mode (func by default).

source /opt/signoff/sdc.tcl

set mode func
if {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
}
if {$mode ni {func shift}} {
  error "repack.sdc: unknown mode $mode"
}

# ============================================================================
# Clocks
# ============================================================================
set period(clk,func)       909
set period(ring_clk,func)  5000
set period(clk,shift)      10000
set period(ring_clk,shift) 10000

create_clock -name clk      -period $period(clk,$mode)      [get_ports clk]
create_clock -name ring_clk -period $period(ring_clk,$mode) [get_ports ring_clk]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold  8  [all_clocks]

# ============================================================================
# Derates
# ============================================================================
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The link SRAM has only a typical view, so it takes twice the derate. The
# record SRAMs sit inside the partitions, whose views carry their own timing.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram7_256x32]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells */fakeram7_256x32]

# ============================================================================
# Test mode
# ============================================================================
if {$mode eq "func"} {
  # test_mode only bypasses the reset synchronizers for scan, and scan_en only
  # selects the scan inputs and opens the clock gates, so both are held low in
  # functional operation. Without this the 18,000 scan enable pins would be
  # timed as functional data.
  set_case_analysis 0 [get_ports test_mode]
  set_case_analysis 0 [get_ports scan_en]
} else {
  # Shift holds every scan flop on its scan input, opens every clock gate and
  # takes both resets straight from their pins
  set_case_analysis 1 [get_ports scan_en]
  set_case_analysis 1 [get_ports test_mode]
}

# ============================================================================
# Drivers and loads
# ============================================================================
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4.0 [all_outputs]
set_load 10.0 [get_ports ovf_*]

# ============================================================================
# Port budgets
# ============================================================================
# The ports that match a pattern, less one by name
proc ports_except {pattern name} {
  set ports {}
  foreach port [get_ports $pattern] {
    if {[get_full_name $port] ne $name} {
      lappend ports $port
    }
  }
  return $ports
}

# The one ring_clk chain takes the last scan port
set ring_chain [expr {[llength [get_ports scan_in*]] - 1}]

set outside      [at_mean_arrival clk]
set ring_outside [at_mean_arrival ring_clk]

if {$mode eq "func"} {
  # SM register file, next to the south edge
  set sm_inputs  [get_ports {spill_valid spill_data* spill_key* spill_mask* spill_regs* refill_ready}]
  set sm_outputs [get_ports {spill_ready refill_valid refill_data* refill_bucket* refill_mask* refill_regs*}]
  set_input_delay  {*}$outside -max 330 $sm_inputs
  set_input_delay  {*}$outside -min 0   $sm_inputs
  set_output_delay {*}$outside -max 330 $sm_outputs
  set_output_delay {*}$outside -min 0   $sm_outputs

  # L1 across the tile
  set_input_delay  {*}$outside -max 450 [get_ports {ovf_req_ready ovf_ret_valid ovf_ret_data*}]
  set_input_delay  {*}$outside -min 0   [get_ports {ovf_req_ready ovf_ret_valid ovf_ret_data*}]
  set_output_delay {*}$outside -max 450 [get_ports {ovf_req_valid ovf_req_write ovf_req_addr* ovf_req_data* ovf_ret_ready}]
  set_output_delay {*}$outside -min 0   [get_ports {ovf_req_valid ovf_req_write ovf_req_addr* ovf_req_data* ovf_ret_ready}]

  # Control ring
  set_input_delay  {*}$ring_outside -max 2000 [get_ports ring_in_*]
  set_input_delay  {*}$ring_outside -min 0    [get_ports ring_in_*]
  set_output_delay {*}$ring_outside -max 2000 [get_ports ring_out_*]
  set_output_delay {*}$ring_outside -min 0    [get_ports ring_out_*]

  # Scan ports, 40% of the period of the clock of their chain
  set scan_budget [expr {0.4 * $period(clk,func)}]
  set ring_scan_budget [expr {0.4 * $period(ring_clk,func)}]
  set ring_scan_in  [get_ports "scan_in\[$ring_chain\]"]
  set ring_scan_out [get_ports "scan_out\[$ring_chain\]"]
  set clk_scan_in   [concat [get_ports scan_en] [ports_except scan_in* "scan_in\[$ring_chain\]"]]
  set clk_scan_out  [ports_except scan_out* "scan_out\[$ring_chain\]"]
  set_input_delay  {*}$outside -max $scan_budget $clk_scan_in
  set_input_delay  {*}$outside -min 0 $clk_scan_in
  set_output_delay {*}$outside -max $scan_budget $clk_scan_out
  set_output_delay {*}$outside -min 0 $clk_scan_out
  set_input_delay  {*}$ring_outside -max $ring_scan_budget $ring_scan_in
  set_input_delay  {*}$ring_outside -min 0 $ring_scan_in
  set_output_delay {*}$ring_outside -max $ring_scan_budget $ring_scan_out
  set_output_delay {*}$ring_outside -min 0 $ring_scan_out
} else {
  # Every port at 40% of the shift period. The ring chain's ports follow ring_clk.
  set shift_budget [expr {0.4 * $period(clk,shift)}]
  set clk_inputs  [get_ports {spill_valid spill_data* spill_key* spill_mask* spill_regs* refill_ready
                               ovf_req_ready ovf_ret_valid ovf_ret_data* scan_en test_mode}]
  set clk_outputs [get_ports {spill_ready refill_valid refill_data* refill_bucket* refill_mask* refill_regs*
                               ovf_req_valid ovf_req_write ovf_req_addr* ovf_req_data* ovf_ret_ready}]
  set ring_scan_in  [get_ports "scan_in\[$ring_chain\]"]
  set ring_scan_out [get_ports "scan_out\[$ring_chain\]"]
  set scan_inputs   [ports_except scan_in* "scan_in\[$ring_chain\]"]
  set scan_outputs  [ports_except scan_out* "scan_out\[$ring_chain\]"]

  set_input_delay  {*}$outside -max $shift_budget $clk_inputs
  set_input_delay  {*}$outside -min 0 $clk_inputs
  set_output_delay {*}$outside -max $shift_budget $clk_outputs
  set_output_delay {*}$outside -min 0 $clk_outputs
  set_input_delay  {*}$outside -max $shift_budget $scan_inputs
  set_input_delay  {*}$outside -min 0 $scan_inputs
  set_output_delay {*}$outside -max $shift_budget $scan_outputs
  set_output_delay {*}$outside -min 0 $scan_outputs

  set_input_delay  {*}$ring_outside -max $shift_budget [get_ports ring_in_*]
  set_input_delay  {*}$ring_outside -min 0 [get_ports ring_in_*]
  set_output_delay {*}$ring_outside -max $shift_budget [get_ports ring_out_*]
  set_output_delay {*}$ring_outside -min 0 [get_ports ring_out_*]
  set_input_delay  {*}$ring_outside -max $shift_budget $ring_scan_in
  set_input_delay  {*}$ring_outside -min 0 $ring_scan_in
  set_output_delay {*}$ring_outside -max $shift_budget $ring_scan_out
  set_output_delay {*}$ring_outside -min 0 $ring_scan_out
}

# ============================================================================
# Resets
# ============================================================================
# rst_n and ring_rst_n assert asynchronously at the pin and reach only the
# stages of their reset synchronizers, or in shift mode, where test_mode
# bypasses those, the reset pins of the registers. ring_rst_n also reaches
# the first stage of u_ring_running_sync in the clk domain, which stops the
# register block from serving a request that a ring reset voids. Each keeps a bound of one
# main clock period instead of a port budget in both modes, since the
# specification's limits cap every bound on an asynchronous input at that
# period, and has no hold check against a clock it does not come with.
set_max_delay $period(clk,func) -ignore_clock_latency -from [get_ports {rst_n ring_rst_n}]
set_false_path -hold -from [get_ports {rst_n ring_rst_n}]

# ============================================================================
# Crossings between clk and ring_clk
# ============================================================================
# The two clocks are unrelated. Every path between them belongs to the ring
# node's request and acknowledge handshake: the request and acknowledge
# synchronizers (sync_cell) and the command and reply registers that they
# qualify. The bound of one clk period keeps the held data settled before the
# synchronized request or acknowledge is acted on. No clock groups are set,
# because they would remove that bound along with the hold checks.
set_max_delay 909 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk]
set_max_delay 909 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]

# Hold has no meaning between unrelated clocks
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]
