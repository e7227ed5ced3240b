# ============================================================================
# floorplan.tcl : partitions beside the spine and the link SRAM
# ============================================================================
# The die in config.mk follows from the placed partition outline, the spine
# width and the south strip. The core is inset by 1.08 um on every side.
#
#   Partition outline                 120.96 x 180.36 um
#   Spine width                       140.00 um
#   South strip                        30.00 um
#   Channel between stacked pairs      10.00 um
#   Width   1.08 + 2 x 120.96 + 140.00 + 1.08                384.08 um
#   Height  1.08 + 30.00 + 2 x 180.36 + 10.00 + 1.08         402.88 um
#
# The height is trimmed to 402.84 um so that the core holds a whole number
# of rows (1,484).
#
# The spine width is set by the wires that cross its middle. On a 102 um
# spine (run 10), 4,777 nets crossed its mid-height, 2,323 of them the
# allocator's own, and global routing did not converge there. At 55% use of
# the 64.2 vertical tracks per um on M3, M5 and M7 they need
# 4,777 / (64.2 x 0.55) = 135 um. The cell area alone needed 102 um.
# The channel holds the ring pins on the west and the 228 scan pins on the
# east.

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]
set die   [$block getDieArea]

set core_lx [expr {[$core xMin] / double($dbu)}]
set core_ly [expr {[$core yMin] / double($dbu)}]
set core_ux [expr {[$core xMax] / double($dbu)}]
set core_uy [expr {[$core yMax] / double($dbu)}]

set channel 10.0

# ----------------------------------------------------------------------------
# Partitions
# ----------------------------------------------------------------------------
# u_part0 and u_part1 (positions 0 to 15) sit west, u_part2 and u_part3 east,
# the lower number to the south. The west pair is mirrored (MY) so that the
# pins on the master's west edge face the spine.

set partitions {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "lane_partition"} {
    lappend partitions [$inst getName]
  }
}
set partitions [lsort -dictionary $partitions]
if {$partitions ne {u_part0 u_part1 u_part2 u_part3}} {
  error "floorplan: expected partitions u_part0 to u_part3, found $partitions"
}

set master      [[$block findInst u_part0] getMaster]
set part_width  [expr {[$master getWidth] / double($dbu)}]
set part_height [expr {[$master getHeight] / double($dbu)}]

set spine_lx [expr {$core_lx + $part_width}]
set spine_ux [expr {$core_ux - $part_width}]
set north_y  [expr {$core_uy - $part_height}]
set south_y  [expr {$north_y - $channel - $part_height}]
set strip    [expr {$south_y - $core_ly}]

if {$spine_ux - $spine_lx < 40.0} {
  error "floorplan: spine of [expr {$spine_ux - $spine_lx}] um is too narrow"
}
if {$strip < 20.0} {
  error "floorplan: south strip of $strip um is too low"
}

set placements [list \
  u_part0 $core_lx  $south_y MY \
  u_part1 $core_lx  $north_y MY \
  u_part2 $spine_ux $south_y R0 \
  u_part3 $spine_ux $north_y R0]

foreach {name x y orientation} $placements {
  place_macro -macro_name $name -location [list $x $y] -orientation $orientation
}

# The track snap of place_macro may move a partition by a fraction of a pitch,
# into the core margin but never off the die.
set die_lx [expr {[$die xMin] / double($dbu)}]
set die_ly [expr {[$die yMin] / double($dbu)}]
set die_ux [expr {[$die xMax] / double($dbu)}]
set die_uy [expr {[$die yMax] / double($dbu)}]

foreach name $partitions {
  set box [[$block findInst $name] getBBox]
  set lx  [expr {[$box xMin] / double($dbu)}]
  set ux  [expr {[$box xMax] / double($dbu)}]
  set ly  [expr {[$box yMin] / double($dbu)}]
  set uy  [expr {[$box yMax] / double($dbu)}]
  if {$lx < $die_lx || $ux > $die_ux || $ly < $die_ly || $uy > $die_uy} {
    error "floorplan: $name at ($lx $ly) ($ux $uy) leaves the die"
  }
  dict set boxes $name [list $lx $ly $ux $uy]
  puts [format "floorplan: %-8s %-3s (%.3f %.3f) (%.3f %.3f)" \
          $name [[$block findInst $name] getOrient] $lx $ly $ux $uy]
}

# ----------------------------------------------------------------------------
# Link SRAM
# ----------------------------------------------------------------------------
# The page link SRAM of the overflow engine goes on the spine axis against the
# north edge, under the overflow pins. Its pins (west edge, M4) face the west
# half of the spine.

set links {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram7_256x32"} {
    lappend links [$inst getName]
  }
}
if {[llength $links] != 1} {
  error "floorplan: expected one fakeram7_256x32, found [llength $links]"
}

set link        [lindex $links 0]
set link_master [[$block findInst $link] getMaster]
set link_width  [expr {[$link_master getWidth] / double($dbu)}]
set link_height [expr {[$link_master getHeight] / double($dbu)}]
set link_x      [expr {($spine_lx + $spine_ux - $link_width) / 2.0}]
set link_y      [expr {$core_uy - $link_height}]

place_macro -macro_name $link -location [list $link_x $link_y] -orientation R0

# ----------------------------------------------------------------------------
# Channel blockages
# ----------------------------------------------------------------------------
# The channels between stacked partitions carry the ring and scan wires to
# the spine. Soft blockages keep the global placer from spreading the spine
# into them, while the port buffers and tie cells of the channel pins can
# still be legalized there. Hard blockages left those cells more than 100 um
# from the nearest legal row.

set west_ux    [lindex [dict get $boxes u_part0] 2]
set east_lx    [lindex [dict get $boxes u_part2] 0]
set channel_ly [lindex [dict get $boxes u_part0] 3]
set channel_uy [lindex [dict get $boxes u_part1] 1]
create_blockage -region [list $core_lx $channel_ly $west_ux $channel_uy] -soft
create_blockage -region [list $east_lx $channel_ly $core_ux $channel_uy] -soft

puts [format "floorplan: spine %.3f um wide, strip %.3f um high, channel %.3f um" \
        [expr {$east_lx - $west_ux}] [expr {$channel_ly - $part_height - $core_ly}] \
        [expr {$channel_uy - $channel_ly}]]
