# ============================================================================
# report_place.tcl : placed top timing and spine utilization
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
# Timing
# ----------------------------------------------------------------------------
# Setup at the slow corner against the partitions' slow view
puts $report "setup_wns_ps [format %.1f [sta::worst_slack -max -corner slow]]"
puts $report "setup_tns_ps [format %.1f [sta::total_negative_slack -max -corner slow]]"
puts $report "hold_wns_ps  [format %.1f [sta::worst_slack -min -corner fast]]"

# Failing setup endpoints by spine unit
set failing {}
foreach path [find_timing_paths -path_delay max -corner slow -group_path_count 100000 \
                -endpoint_path_count 1 -slack_max 0] {
  set endpoint [get_full_name [get_property $path endpoint]]
  dict incr failing [lindex [split $endpoint /] 0]
}
dict for {unit count} $failing {
  puts $report [format "failing_%-20s %d" $unit $count]
}

# ----------------------------------------------------------------------------
# Spine and strip
# ----------------------------------------------------------------------------
# The rows are the area left to the spine once the partitions, their halos,
# the link SRAM and the channel blockages are taken out. The strip is the
# part under the south partitions.

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

set strip_top 1e9
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "lane_partition"} {
    set strip_top [expr {min($strip_top, [[$inst getBBox] yMin] / double($dbu))}]
  }
}

set row_area 0.0
foreach row [$block getRows] {
  set box [$row getBBox]
  set row_area [expr {$row_area + double([$box dx]) * [$box dy] / $dbu / $dbu}]
}

set cells       0
set cell_area   0.0
set strip_area  0.0
set blocked     0
set flavors     {L 0 R 0 SL 0}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [string match TAPCELL* [$master getName]]} {
    continue
  }
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  incr cells
  set cell_area [expr {$cell_area + $area}]
  lassign [$inst getLocation] x y
  if {$y / double($dbu) < $strip_top} {
    set strip_area [expr {$strip_area + $area}]
  }
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    if {$x >= [$box xMin] && $x < [$box xMax] && $y >= [$box yMin] && $y < [$box yMax]} {
      incr blocked
    }
  }
  if {[regexp {_ASAP7_75t_(L|R|SL)$} [$master getName] -> flavor]} {
    dict incr flavors $flavor
  }
}

puts $report "cells            $cells"
puts $report "cell_area        [format %.0f $cell_area]"
puts $report "strip_cell_area  [format %.0f $strip_area]"
puts $report "row_area         [format %.0f $row_area]"
puts $report "spine_util_pct   [format %.1f [expr {100.0 * $cell_area / $row_area}]]"
puts $report "cells_in_channel $blocked"
dict for {flavor count} $flavors {
  puts $report "vt_${flavor}_pct [format %.1f [expr {100.0 * $count / $cells}]]"
}
close $report

report_checks -path_delay max -corner slow -group_path_count 10 -format end
report_checks -path_delay max -corner slow -fields {slew cap fanout} -digits 1
report_tns
report_wns
