# ============================================================================
# pins.tcl : top level pins by edge and port group
# ============================================================================
set block [ord::get_db_block]
set tech  [[ord::get_db] getTech]
set dbu   [$block getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
# Layers
# ----------------------------------------------------------------------------
# South and north pins need vertical layers, west and east pins horizontal
# ones. The directions are read from the technology, M3 to M7 being the
# layers that the top routes on above the cell rows.

set vertical_layers   {}
set horizontal_layers {}
foreach name {M3 M4 M5 M6 M7} {
  if {[[$tech findLayer $name] getDirection] eq "VERTICAL"} {
    lappend vertical_layers $name
  } else {
    lappend horizontal_layers $name
  }
}

# ----------------------------------------------------------------------------
# Spine and channels
# ----------------------------------------------------------------------------
# Found from the placed partitions, mirrored (MY) on the west side

set west_boxes {}
set east_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "lane_partition"} {
    continue
  }
  set box [$inst getBBox]
  set corners [list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
                    [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
  if {[$inst getOrient] eq "MY"} {
    lappend west_boxes $corners
  } else {
    lappend east_boxes $corners
  }
}
set west_boxes [lsort -real -index 1 $west_boxes]
set east_boxes [lsort -real -index 1 $east_boxes]

set spine_lx [lindex $west_boxes 0 2]
set spine_ux [lindex $east_boxes 0 0]
set spine_x  [expr {($spine_lx + $spine_ux) / 2.0}]

set west_channel [list [lindex $west_boxes 0 3] [lindex $west_boxes 1 1]]
set east_channel [list [lindex $east_boxes 0 3] [lindex $east_boxes 1 1]]

# ----------------------------------------------------------------------------
# Pin rows
# ----------------------------------------------------------------------------
# Spreads the ordered pins evenly from first to last along one edge, taking
# the layers in turn, and puts each on the nearest track of its layer.

proc bus_bits {name first last} {
  set bits {}
  for {set i $first} {$i <= $last} {incr i} {
    lappend bits "$name\[$i\]"
  }
  return $bits
}

proc place_edge {names edge first last layers} {
  set block [ord::get_db_block]
  set tech  [[ord::get_db] getTech]
  set dbu   [$block getDbUnitsPerMicron]
  set die   [$block getDieArea]
  set die_lx [expr {[$die xMin] / double($dbu)}]
  set die_ly [expr {[$die yMin] / double($dbu)}]
  set die_ux [expr {[$die xMax] / double($dbu)}]
  set die_uy [expr {[$die yMax] / double($dbu)}]
  set pin_length 0.3

  set count [llength $names]
  set step  [expr {($last - $first) / double($count)}]

  for {set i 0} {$i < $count} {incr i} {
    set layer_name [lindex $layers [expr {$i % [llength $layers]}]]
    set layer      [$tech findLayer $layer_name]
    set grid       [$block findTrackGrid $layer]
    set width      [expr {[$layer getWidth] / double($dbu)}]

    if {$edge in {south north}} {
      set tracks [$grid getGridX]
    } else {
      set tracks [$grid getGridY]
    }
    set origin [expr {[lindex $tracks 0] / double($dbu)}]
    set pitch  [expr {([lindex $tracks 1] - [lindex $tracks 0]) / double($dbu)}]
    set along  [expr {$first + ($i + 0.5) * $step}]
    set along  [expr {$origin + round(($along - $origin) / $pitch) * $pitch}]

    switch $edge {
      south {
        set location [list $along [expr {$die_ly + $pin_length / 2.0}]]
        set size     [list $width $pin_length]
      }
      north {
        set location [list $along [expr {$die_uy - $pin_length / 2.0}]]
        set size     [list $width $pin_length]
      }
      west {
        set location [list [expr {$die_lx + $pin_length / 2.0}] $along]
        set size     [list $pin_length $width]
      }
      east {
        set location [list [expr {$die_ux - $pin_length / 2.0}] $along]
        set size     [list $pin_length $width]
      }
    }
    place_pin -pin_name [lindex $names $i] -layer $layer_name -location $location -pin_size $size
  }
}

# ----------------------------------------------------------------------------
# South edge
# ----------------------------------------------------------------------------
# The central 170 um, so that the pins beside the spine stay close enough to
# cross into it inside the strip. West to east: refill data of the west
# partitions, refill sideband, spill data bit by bit, spill sideband, refill
# data of the east partitions. Spill data runs bit-major like the partition
# pins. clk and rst_n sit at the centre, under the spine axis.

set spill_data {}
for {set bit 0} {$bit < 32} {incr bit} {
  for {set lane 0} {$lane < 32} {incr lane} {
    lappend spill_data "spill_data\[[expr {32 * $lane + $bit}]\]"
  }
}

set south [concat \
  [bus_bits refill_data 0 511] \
  refill_valid refill_ready [bus_bits refill_regs 0 2] [bus_bits refill_mask 0 31] \
  [bus_bits refill_bucket 0 5] \
  $spill_data \
  spill_valid spill_ready [bus_bits spill_regs 0 2] [bus_bits spill_mask 0 31] \
  [bus_bits spill_key 0 191] \
  [bus_bits refill_data 512 1023]]
set middle [expr {[llength $south] / 2}]
set south  [linsert $south $middle clk rst_n]

set south_width 170.0
place_edge $south south [expr {$spine_x - $south_width / 2.0}] \
  [expr {$spine_x + $south_width / 2.0}] $vertical_layers

# ----------------------------------------------------------------------------
# North edge
# ----------------------------------------------------------------------------
# Overflow port over the spine, beside the overflow engine and its SRAM

set north [concat \
  ovf_req_valid ovf_req_ready ovf_req_write [bus_bits ovf_req_addr 0 26] \
  [bus_bits ovf_req_data 0 255] \
  ovf_ret_valid ovf_ret_ready [bus_bits ovf_ret_data 0 255]]

set north_margin 4.0
place_edge $north north [expr {$spine_lx + $north_margin}] \
  [expr {$spine_ux - $north_margin}] $vertical_layers

# ----------------------------------------------------------------------------
# West and east edges
# ----------------------------------------------------------------------------
# The partitions block M1 to M6, so horizontal wires reach the spine only
# through the channel between a stacked pair. The pins sit in that channel.

set west [concat \
  ring_rst_n ring_in_valid [bus_bits ring_in_data 0 15] ring_clk \
  ring_out_valid [bus_bits ring_out_data 0 15]]

set chains 0
foreach bterm [$block getBTerms] {
  if {[string match {scan_in\[*} [$bterm getName]]} {
    incr chains
  }
}
# The chains of the west partitions (u_part0 and u_part1, chains 0 to 31)
# end at the west channel, the others at the east channel
set east {scan_en test_mode}
for {set chain 0} {$chain < $chains} {incr chain} {
  if {[info exists ::env(WEST_SCAN_CHAINS)] && $chain < $::env(WEST_SCAN_CHAINS)} {
    lappend west "scan_in\[$chain\]" "scan_out\[$chain\]"
  } else {
    lappend east "scan_in\[$chain\]" "scan_out\[$chain\]"
  }
}

set channel_margin 1.0
place_edge $west west [expr {[lindex $west_channel 0] + $channel_margin}] \
  [expr {[lindex $west_channel 1] - $channel_margin}] $horizontal_layers
place_edge $east east [expr {[lindex $east_channel 0] + $channel_margin}] \
  [expr {[lindex $east_channel 1] - $channel_margin}] $horizontal_layers

# ----------------------------------------------------------------------------
# Check
# ----------------------------------------------------------------------------
# Every signal port must be placed exactly once

set order [concat $south $north $west $east]
set ports {}
foreach bterm [$block getBTerms] {
  if {[[$bterm getNet] getSigType] ni {POWER GROUND}} {
    lappend ports [$bterm getName]
  }
}
set missing {}
foreach name $ports {
  if {$name ni $order} {
    lappend missing $name
  }
}
if {[llength $missing] || [llength $order] != [llength $ports]} {
  error "pins: order differs from the ports (missing: $missing)"
}

puts [format "pins: south %d over %.0f um, north %d, west %d, east %d" \
        [llength $south] $south_width [llength $north] [llength $west] [llength $east]]
