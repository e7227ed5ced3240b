# ============================================================================
# report_place.tcl : placed partition timing, area and Vt mix
# ============================================================================
# Run through ORFS (make run RUN_SCRIPT=...), so its variables are set. The
# constraints are read from the source, not from the copy the flow wrote.

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/3_place.odb
read_sdc $::env(SDC_FILE)
source $::env(SET_RC_TCL)
estimate_parasitics -placement

set report [open $::env(REPORTS_DIR)/place_summary.txt w]

# ----------------------------------------------------------------------------
# Timing at the slow corner
# ----------------------------------------------------------------------------
puts $report "setup_wns_ps [format %.1f [sta::worst_slack -max -corner slow]]"
puts $report "setup_tns_ps [format %.1f [sta::total_negative_slack -max -corner slow]]"
puts $report "hold_wns_ps  [format %.1f [sta::worst_slack -min -corner fast]]"

# ----------------------------------------------------------------------------
# Cells, area and Vt
# ----------------------------------------------------------------------------
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]

set cells 0
set cell_area 0.0
set macro_area 0.0
set flavors {L 0 R 0 SL 0}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  if {[string match TAPCELL* [$master getName]]} {
    continue
  }
  incr cells
  set cell_area [expr {$cell_area + $area}]
  if {[regexp {_ASAP7_75t_(L|R|SL)$} [$master getName] -> flavor]} {
    dict incr flavors $flavor
  }
}

puts $report "cells        $cells"
puts $report "cell_area    [format %.0f $cell_area]"
puts $report "macro_area   [format %.0f $macro_area]"
puts $report "core_area    [format %.0f $core_area]"
puts $report "utilization  [format %.1f [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]"
dict for {flavor count} $flavors {
  puts $report "vt_${flavor}_pct [format %.1f [expr {100.0 * $count / $cells}]]"
}
close $report

report_checks -path_delay max -corner slow -group_path_count 5 -format end
report_checks -path_delay max -corner slow -fields {slew cap fanout} -digits 1
report_tns
report_wns
