# ============================================================================
# unit_regions.tcl : scan swap, then placement regions of the spine units
# ============================================================================
# The regions are made after the scan swap, which replaces every flop by a
# new instance and so would drop the flops from a region made before it.
source [file join [file dirname [info script]] .. lane_partition scan_swap.tcl]

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]

set core_uy [expr {[$core yMax] / double($dbu)}]

foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "lane_partition"} {
    set box [$inst getBBox]
    dict set boxes [$inst getName] [list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
                                         [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
  }
}
if {[lsort [dict keys $boxes]] ne {u_part0 u_part1 u_part2 u_part3}} {
  error "unit_regions: expected partitions u_part0 to u_part3, found [dict keys $boxes]"
}
set spine_lx [lindex [dict get $boxes u_part0] 2]
set spine_ux [lindex [dict get $boxes u_part2] 0]

proc unit_region {block name box cells} {
  if {[llength $cells] == 0} {
    error "unit_regions: no cells for the region $name"
  }
  set dbu [$block getDbUnitsPerMicron]
  lassign $box lx ly ux uy
  set region [odb::dbRegion_create $block $name]
  odb::dbBox_create $region [expr {round($lx * $dbu)}] [expr {round($ly * $dbu)}] \
    [expr {round($ux * $dbu)}] [expr {round($uy * $dbu)}]
  set group [odb::dbGroup_create $region $name]
  foreach inst $cells {
    $group addInst $inst
  }
  puts [format "unit_regions: %-18s %6d cells in (%.1f %.1f) (%.1f %.1f)" \
          $name [llength $cells] $lx $ly $ux $uy]
}

proc unit_cells {block pattern} {
  set cells {}
  foreach inst [$block getInsts] {
    if {[string match $pattern [$inst getName]] && ![[$inst getMaster] isBlock]} {
      lappend cells $inst
    }
  }
  return $cells
}

# ----------------------------------------------------------------------------
# Overflow engine
# ----------------------------------------------------------------------------
# The overflow engine drives the north overflow pins from its flops and reads
# the link SRAM. The first placement left it near mid-height, 120 um from its
# pins, and its outputs missed their 450 ps budget, so its cells are kept in
# the north end of the spine.

set overflow_height 60.0
unit_region $block overflow_engine \
  [list $spine_lx [expr {$core_uy - $overflow_height}] $spine_ux $core_uy] \
  [unit_cells $block u_overflow_engine/*]

# ----------------------------------------------------------------------------
# Allocator
# ----------------------------------------------------------------------------
# The allocator's fill loop and its lane placement and steering stages are
# kept in one compact region across the spine, centred on the channel between
# the partition pairs. Its steering then reaches both pairs' drive registers
# in one short hop each, and its loop nets stay within the region. Run 11 let
# the allocator spread over 140 by about 200 um, and its A2 paths were
# wire-bound.

set channel_ly [lindex [dict get $boxes u_part0] 3]
set channel_uy [lindex [dict get $boxes u_part1] 1]
set allocator_centre [expr {($channel_ly + $channel_uy) / 2.0}]
set allocator_height $::env(ALLOCATOR_HEIGHT)
# The inset is snapped to the site grid (0.054 um): off the grid, the
# legalizer crashed on the region's edge
set allocator_inset [expr {round($::env(ALLOCATOR_INSET) / 0.054) * 0.054}]
unit_region $block allocator \
  [list [expr {$spine_lx + $allocator_inset}] [expr {$allocator_centre - $allocator_height / 2.0}] \
        [expr {$spine_ux - $allocator_inset}] [expr {$allocator_centre + $allocator_height / 2.0}]] \
  [unit_cells $block u_allocator/*]
