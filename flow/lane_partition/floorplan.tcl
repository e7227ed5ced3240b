# ============================================================================
# floorplan.tcl : record SRAM columns and spine edge pins
# ============================================================================
# The outline comes from DIE_AREA and CORE_AREA in config.mk. Its size is set
# from the synthesized area as follows.
#
#   Standard cells at synthesis (27,736)    3,653 um2
#   With scan flops, repair and tree +30%   4,750 um2
#   Record SRAMs (8 x 16.72 x 42.0)         5,618 um2
#   Core at 50% utilization                20,736 um2
#
# The core is 116.64 x 176.04 um (20,533 um2) inside a 2.16 um margin. The SRAM
# column of 4 x 42 um sets the long side, which faces the spine.

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]
set die   [$block getDieArea]

set core_lx [expr {[$core xMin] / double($dbu)}]
set core_ly [expr {[$core yMin] / double($dbu)}]
set core_ux [expr {[$core xMax] / double($dbu)}]
set core_uy [expr {[$core yMax] / double($dbu)}]
set die_lx  [expr {[$die xMin] / double($dbu)}]

# ----------------------------------------------------------------------------
# Record SRAMs
# ----------------------------------------------------------------------------
# Position k sits in row k/2 (south first) of column k%2, so the positions that
# share a row share one band of refill pins. Both columns keep the fakeram pins
# (left edge, M4) facing west toward the spine.

set srams {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend srams [$inst getName]
  }
}
set srams [lsort -dictionary $srams]
if {[llength $srams] != 8} {
  error "floorplan: expected 8 record SRAMs, found [llength $srams]"
}

set master       [[$block findInst [lindex $srams 0]] getMaster]
set sram_width   [expr {[$master getWidth] / double($dbu)}]
set sram_height  [expr {[$master getHeight] / double($dbu)}]

# The channel between the columns carries the east column's pins and their
# hold buffers, and stays under the 12 um limit for plain channels.
set channel      10.0
set east_x       [expr {$core_ux - $sram_width}]
set west_x       [expr {$east_x - $channel - $sram_width}]
set stack_height [expr {4 * $sram_height}]
set stack_y      [expr {$core_ly + ($core_uy - $core_ly - $stack_height) / 2.0}]

if {$stack_y < $core_ly} {
  error "floorplan: the SRAM column ($stack_height um) does not fit the core height"
}

# Abutted SRAMs leave the lowest read data pin of the upper one within M4
# spacing of the lower one's blockage, so the rows stand 1.08 um (four
# placement rows) apart. The pin bands keep the abutted column's span.
set sram_gap    1.08
set sram_stack  [expr {4 * $sram_height + 3 * $sram_gap}]
set sram_y      [expr {$core_ly + round(($core_uy - $core_ly - $sram_stack) / 2.0 / 0.27) * 0.27}]

for {set k 0} {$k < 8} {incr k} {
  set column [expr {$k % 2}]
  set row    [expr {$k / 2}]
  set x      [expr {$column == 0 ? $west_x : $east_x}]
  set y      [expr {$sram_y + $row * ($sram_height + $sram_gap)}]
  place_macro -macro_name [lindex $srams $k] -location [list $x $y] -orientation R0
}

# ----------------------------------------------------------------------------
# Pin order
# ----------------------------------------------------------------------------
# One band per SRAM row, south to north. A band holds the spill data of eight
# bits (bit-major, lanes in order within a bit), the steering and refill data
# of the row's two positions, and the shared command pins sit between bands 1
# and 2 with clk at their centre.

proc bus_bits {name first last} {
  set bits {}
  for {set i $first} {$i <= $last} {incr i} {
    lappend bits "$name\[$i\]"
  }
  return $bits
}

proc spill_bits {first_bit last_bit} {
  set bits {}
  for {set bit $first_bit} {$bit <= $last_bit} {incr bit} {
    for {set lane 0} {$lane < 32} {incr lane} {
      lappend bits "spill_data\[[expr {32 * $lane + $bit}]\]"
    }
  }
  return $bits
}

proc steering_bits {position} {
  set bits [list "spill_valid\[$position\]"]
  lappend bits {*}[bus_bits spill_sel [expr {5 * $position}] [expr {5 * $position + 4}]]
  lappend bits {*}[bus_bits spill_slot [expr {6 * $position}] [expr {6 * $position + 5}]]
  return $bits
}

proc band_bits {row} {
  set even [expr {2 * $row}]
  set odd  [expr {2 * $row + 1}]
  set bits [spill_bits [expr {8 * $row}] [expr {8 * $row + 3}]]
  lappend bits {*}[steering_bits $even]
  lappend bits {*}[bus_bits refill_data [expr {32 * $even}] [expr {32 * $even + 31}]]
  lappend bits {*}[bus_bits refill_data [expr {32 * $odd}] [expr {32 * $odd + 31}]]
  lappend bits {*}[steering_bits $odd]
  lappend bits {*}[spill_bits [expr {8 * $row + 4}] [expr {8 * $row + 7}]]
  return $bits
}

set shared_south [concat \
  [bus_bits scan_in 0 15] \
  [bus_bits spill_pair 0 1] spill_odd rst \
  [bus_bits read_slot 0 5] [bus_bits read_pair 0 1] read_valid]
set shared_north [concat \
  read_freeze refill_valid scan_en \
  [bus_bits scan_out 0 15]]

set order [concat [band_bits 0] [band_bits 1] $shared_south clk $shared_north \
                  [band_bits 2] [band_bits 3]]

# Every signal port must appear exactly once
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
set extra {}
foreach name $order {
  if {$name ni $ports} {
    lappend extra $name
  }
}
if {[llength $missing] || [llength $extra] || [llength $order] != [llength $ports]} {
  error "floorplan: pin order differs from the ports (missing: $missing, extra: $extra)"
}

# ----------------------------------------------------------------------------
# Pin placement
# ----------------------------------------------------------------------------
# West edge pins must run east-west, so they go on the horizontal layers M4
# and M6, alternating, which halves the pin density of each layer. The pins
# span the SRAM column, so each band lines up with its row.

set pin_length 0.3
set layer_width  {M4 0.024 M6 0.032}
set layer_pitch  {M4 0.048 M6 0.064}
set layer_offset {M4 0.012 M6 0.016}

set count [llength $order]
set step  [expr {$stack_height / $count}]

for {set i 0} {$i < $count} {incr i} {
  set layer  [expr {$i % 2 == 0 ? "M4" : "M6"}]
  set pitch  [dict get $layer_pitch $layer]
  set offset [dict get $layer_offset $layer]
  set y      [expr {$stack_y + ($i + 0.5) * $step}]
  set track  [expr {round(($y - $offset) / $pitch)}]
  set y      [expr {$offset + $track * $pitch}]
  set x      [expr {$die_lx + $pin_length / 2.0}]
  place_pin -pin_name [lindex $order $i] -layer $layer -location [list $x $y] \
    -pin_size [list $pin_length [dict get $layer_width $layer]]
}

puts "floorplan: [llength $srams] SRAMs placed, $count pins on the west edge at [format %.3f $step] um"
