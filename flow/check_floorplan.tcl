# ============================================================================
# check_floorplan.tcl : placed floorplan and scan against the targets
# ============================================================================
# Run through ORFS (make run RUN_SCRIPT=...), so the flow settings of the
# level arrive as environment variables. CHECK_DATABASE names the database.

# ============================================================================
# Targets
# ============================================================================
# The clock pin offset is a fraction of the partition height.

set utilization_min     45.0
set utilization_max     55.0
set aspect_min          1.4
set aspect_max          1.6
set clock_offset_max    0.02
set keepout_min         2.0
set chain_length_max    300
set channel_max         12.0
set south_span          170.0

set partition_master    lane_partition
set record_sram         fakeram_256x64
set record_srams        8
set partition_count     4
set partition_chains    16
set partition_pins      {M4 M6}
set top_clock_chains    64
set top_ring_chains     1
set top_vertical_pins   {M3 M5 M7}
set top_horizontal_pins {M4 M6}

# ============================================================================
# Results
# ============================================================================
set passed 0
set failed 0

proc check {name ok value limit} {
  if {$ok} {
    incr ::passed
    puts "check_floorplan: pass  $name: $value (limit $limit)"
  } else {
    incr ::failed
    puts "check_floorplan: FAIL  $name: $value (limit $limit)"
  }
}

proc finish {} {
  puts "check_floorplan: $::passed passed, $::failed failed"
  exit [expr {$::failed > 0}]
}

# A missing setting is a miss, never a default
proc setting {name} {
  if {![info exists ::env($name)] || [string trim $::env($name)] eq ""} {
    check "setting $name" 0 missing "set by the flow"
    return ""
  }
  return [string trim $::env($name)]
}

proc microns {value} {
  return [expr {$value / double($::dbu)}]
}

proc box_microns {box} {
  return [list [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
}

proc overlaps {a b} {
  lassign $a alx aly aux auy
  lassign $b blx bly bux buy
  return [expr {$alx < $bux && $blx < $aux && $aly < $buy && $bly < $auy}]
}

proc inside {a b} {
  lassign $a alx aly aux auy
  lassign $b blx bly bux buy
  return [expr {$alx >= $blx - 0.001 && $aly >= $bly - 0.001 && $aux <= $bux + 0.001 && $auy <= $buy + 0.001}]
}

proc listing {items} {
  if {[llength $items] == 0} {
    return none
  }
  return "[llength $items]: [join [lrange $items 0 2] {, }][expr {[llength $items] > 3 ? " ..." : ""}]"
}

proc format_box {box} {
  return [format "(%.3f %.3f) (%.3f %.3f)" {*}$box]
}

# ============================================================================
# Database and settings
# ============================================================================
set level    [setting DESIGN_NAME]
set database [setting CHECK_DATABASE]
if {$level eq "" || $database eq ""} {
  finish
}
if {![file exists $database]} {
  check "database" 0 "$database missing" "placed database present"
  finish
}
if {[catch {read_db $database} message]} {
  check "database" 0 "$database unreadable ($message)" "placed database present"
  finish
}

set block [ord::get_db_block]
if {$block eq "NULL"} {
  check "database" 0 "$database holds no block" "placed database present"
  finish
}
check "top block" [expr {[$block getName] eq $level}] [$block getName] $level
if {$level ni [list $partition_master repack]} {
  check "level" 0 $level "$partition_master or repack"
  finish
}

set tech [[ord::get_db] getTech]
set dbu  [$block getDbUnitsPerMicron]
set die  [box_microns [$block getDieArea]]
set core [box_microns [$block getCoreArea]]
lassign $die die_lx die_ly die_ux die_uy
lassign $core core_lx core_ly core_ux core_uy

# Outline against the settings
# The flow trims the core to whole sites, so the core may fall short of the
# setting by less than one site
set site_width [microns [[[lindex [$block getRows] 0] getSite] getWidth]]
foreach {name box tolerance} [list DIE_AREA $die 0.001 CORE_AREA $core $site_width] {
  set value [setting $name]
  if {$value eq ""} {
    continue
  }
  set same [expr {[llength $value] == 4}]
  foreach a $value b $box {
    if {$same && abs($a - $b) > $tolerance} {
      set same 0
    }
  }
  check "$name matches database" $same [format_box $box] $value
}

# ============================================================================
# Routing layers
# ============================================================================
# The locked limits name the top routing and supply layers of each level.

set limits_file [file normalize [file join [file dirname [info script]] .. signoff $level.limits.toml]]
set top_layer        ""
set top_supply_layer ""
if {![file readable $limits_file]} {
  check "limits file" 0 "$limits_file missing" "readable"
} else {
  set handle [open $limits_file]
  set text   [read $handle]
  close $handle
  if {![regexp {\[routing\][^\[]*} $text routing]} {
    check "limits \[routing\] section" 0 missing "present in $limits_file"
  } else {
    regexp -line {^\s*top_layer\s*=\s*"(\w+)"} $routing -> top_layer
    regexp -line {^\s*top_supply_layer\s*=\s*"(\w+)"} $routing -> top_supply_layer
    check "limits top_layer" [expr {$top_layer ne ""}] [expr {$top_layer eq "" ? "missing" : $top_layer}] "set"
    check "limits top_supply_layer" [expr {$top_supply_layer ne ""}] \
      [expr {$top_supply_layer eq "" ? "missing" : $top_supply_layer}] "set"
  }
}

set max_layer [setting MAX_ROUTING_LAYER]
if {$max_layer ne "" && $top_layer ne ""} {
  check "MAX_ROUTING_LAYER" [expr {$max_layer eq $top_layer}] $max_layer $top_layer
}

# Supply pins
set supply_layers {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND}} {
    continue
  }
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      dict incr supply_layers [[$box getTechLayer] getName]
    }
  }
}
if {$top_supply_layer ne ""} {
  check "supply pin layers" [expr {[dict keys $supply_layers] eq [list $top_supply_layer]}] \
    [expr {[dict size $supply_layers] ? [dict keys $supply_layers] : "none"}] $top_supply_layer
}

# ============================================================================
# Cells
# ============================================================================
set macros      {}
set cells       {}
set flops       {}
set plain_flops {}
set unplaced    {}
set cell_area   0.0
set macro_area  0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area   [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
  if {[$master isBlock]} {
    lappend macros $inst
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  lappend cells $inst
  if {![$inst isPlaced]} {
    lappend unplaced [$inst getName]
  }

  # Filler and decap cells of a finished layout take the space left over
  if {[string match FILLER* [$master getName]] || [string match DECAP* [$master getName]]} {
    continue
  }
  set cell_area [expr {$cell_area + $area}]
  if {[$master isSequential] && ![string match ICG* [$master getName]]} {
    if {[string match SDF* [$master getName]]} {
      lappend flops $inst
    } else {
      dict incr plain_flops [$master getName]
    }
  }
}

check "cells found" [expr {[llength $cells] > 0}] [llength $cells] "at least one"
check "unplaced cells" [expr {[llength $unplaced] == 0}] [listing $unplaced] none
check "flops found" [expr {[llength $flops] + [dict size $plain_flops] > 0}] \
  [expr {[llength $flops] + [dict size $plain_flops]}] "at least one"
check "flops without scan" [expr {[dict size $plain_flops] == 0}] \
  [expr {[dict size $plain_flops] ? $plain_flops : "none"}] "every flop SDF*"

# ============================================================================
# Macros and keep-outs
# ============================================================================
# Rows and cells must stay out of the halo of every macro. The halo settings
# must reach the keep-out of the floorplan targets.

set halo_x [setting MACRO_ROWS_HALO_X]
set halo_y [setting MACRO_ROWS_HALO_Y]
set place_halo [setting MACRO_PLACE_HALO]
foreach {name value} [list MACRO_ROWS_HALO_X $halo_x MACRO_ROWS_HALO_Y $halo_y] {
  if {$value ne ""} {
    check $name [expr {$value >= $keepout_min}] $value ">= $keepout_min um"
  }
}
if {$place_halo ne ""} {
  set ok [expr {[llength $place_halo] == 2}]
  foreach value $place_halo {
    if {$value < $keepout_min} {
      set ok 0
    }
  }
  check MACRO_PLACE_HALO $ok $place_halo ">= $keepout_min um"
}

check "macros found" [expr {[llength $macros] > 0}] [llength $macros] "at least one"

if {$halo_x ne "" && $halo_y ne ""} {
  set keepouts {}
  foreach inst $macros {
    lassign [box_microns [$inst getBBox]] lx ly ux uy
    lappend keepouts [list [expr {$lx - $halo_x}] [expr {$ly - $halo_y}] \
                           [expr {$ux + $halo_x}] [expr {$uy + $halo_y}]]
  }

  set rows_in 0
  foreach row [$block getRows] {
    set box [box_microns [$row getBBox]]
    foreach keepout $keepouts {
      if {[overlaps $box $keepout]} {
        incr rows_in
        break
      }
    }
  }
  check "rows found" [expr {[llength [$block getRows]] > 0}] [llength [$block getRows]] "at least one"
  check "rows in macro keep-outs" [expr {$rows_in == 0}] $rows_in 0

  set cells_in {}
  foreach inst $cells {
    set box [box_microns [$inst getBBox]]
    foreach keepout $keepouts {
      if {[overlaps $box $keepout]} {
        lappend cells_in [$inst getName]
        break
      }
    }
  }
  check "cells in macro keep-outs" [expr {[llength $cells_in] == 0}] \
    [listing $cells_in] none
}

# ============================================================================
# Pins by edge
# ============================================================================
# Each signal pin is assigned the die edge it touches, and its layer must run
# across that edge (horizontal on west and east, vertical on south and north).

set pin_edges {}
set pin_boxes {}
set edge_misses {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$bterm getName]
  set boxes {}
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      lappend boxes [list [[$box getTechLayer] getName] [box_microns $box]]
    }
  }
  if {[llength $boxes] != 1} {
    lappend edge_misses "$name has [llength $boxes] shapes"
    continue
  }
  lassign [lindex $boxes 0] layer box
  lassign $box lx ly ux uy
  set edge ""
  if {abs($lx - $die_lx) < 0.001} {
    set edge west
  } elseif {abs($ux - $die_ux) < 0.001} {
    set edge east
  } elseif {abs($ly - $die_ly) < 0.001} {
    set edge south
  } elseif {abs($uy - $die_uy) < 0.001} {
    set edge north
  } else {
    lappend edge_misses "$name off every edge"
    continue
  }
  set direction [[$tech findLayer $layer] getDirection]
  set across [expr {$edge in {west east} ? "HORIZONTAL" : "VERTICAL"}]
  if {$direction ne $across} {
    lappend edge_misses "$name $layer on $edge"
  }
  dict set pin_edges $name $edge
  dict set pin_boxes $name [list $layer $box]
}
check "signal pins found" [expr {[dict size $pin_edges] > 0}] [dict size $pin_edges] "at least one"
check "pins on an edge, layer across it" [expr {[llength $edge_misses] == 0}] \
  [listing $edge_misses] none

# ============================================================================
# Partition
# ============================================================================
if {$level eq $partition_master} {

  # Outline and utilization
  set width  [expr {$die_ux - $die_lx}]
  set height [expr {$die_uy - $die_ly}]
  set aspect [expr {$height / $width}]
  check "aspect north-south over east-west" \
    [expr {$aspect >= $aspect_min && $aspect <= $aspect_max}] [format %.3f $aspect] "$aspect_min to $aspect_max"

  set core_area   [expr {($core_ux - $core_lx) * ($core_uy - $core_ly)}]
  set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
  check "utilization, cells, taps and SRAMs" \
    [expr {$utilization >= $utilization_min && $utilization <= $utilization_max}] \
    [format "%.1f%%" $utilization] "$utilization_min to $utilization_max%"

  # Record SRAMs
  set names {}
  set columns {}
  set misses {}
  foreach inst $macros {
    set name [$inst getName]
    lappend names [[$inst getMaster] getName]
    set box [box_microns [$inst getBBox]]
    dict lappend columns [format %.3f [lindex $box 0]] $name
    if {[$inst getOrient] ne "R0"} {
      lappend misses "$name [$inst getOrient]"
    }
    if {![inside $box $core]} {
      lappend misses "$name outside the core at [format_box $box]"
    }
  }
  check "record SRAMs" [expr {[llength $names] == $record_srams && [lsort -unique $names] eq $record_sram}] \
    "[llength $names] [lsort -unique $names]" "$record_srams $record_sram"
  check "SRAM orientation R0, inside the core" [expr {[llength $misses] == 0}] \
    [listing $misses] "R0, inside"

  # Two columns of four, the east one against the core edge
  set column_x [lsort -real [dict keys $columns]]
  set column_sizes {}
  foreach x $column_x {
    lappend column_sizes [llength [dict get $columns $x]]
  }
  check "SRAM columns" [expr {$column_sizes eq {4 4}}] "x $column_x holding $column_sizes" "two of four"
  if {[llength $macros]} {
    set far [tcl::mathfunc::max {*}[lmap inst $macros {microns [[$inst getBBox] xMax]}]]
    check "SRAM column on the far (east) edge" [expr {abs($far - $core_ux) < 0.001}] \
      [format %.3f $far] [format %.3f $core_ux]
  }
  if {[llength $column_x] == 2} {
    set west_names [dict get $columns [lindex $column_x 0]]
    set west_ux [tcl::mathfunc::max {*}[lmap name $west_names {microns [[[$block findInst $name] getBBox] xMax]}]]
    set gap [expr {[lindex $column_x 1] - $west_ux}]
    check "channel between SRAM columns" [expr {$gap >= 0 && $gap <= $channel_max}] \
      [format "%.3f um" $gap] "$channel_max um"
  }

  # SRAM pins must face the spine, west of the macro centre
  set facing 0
  set away {}
  foreach inst $macros {
    set box [box_microns [$inst getBBox]]
    set centre [expr {([lindex $box 0] + [lindex $box 2]) / 2.0}]
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} {
        continue
      }
      set pin_box [box_microns [$iterm getBBox]]
      if {[lindex $pin_box 2] <= $centre} {
        incr facing
      } else {
        lappend away "[$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
  check "SRAM pins facing the spine" [expr {$facing > 0 && [llength $away] == 0}] \
    "$facing west, east [listing $away]" "all west"

  # Signal pins on the west edge
  set off_side {}
  set bad_layer {}
  dict for {name edge} $pin_edges {
    if {$edge ne "west"} {
      lappend off_side "$name $edge"
    }
    if {[lindex [dict get $pin_boxes $name] 0] ni $partition_pins} {
      lappend bad_layer "$name [lindex [dict get $pin_boxes $name] 0]"
    }
  }
  check "signal pins on the west edge" [expr {[llength $off_side] == 0}] \
    [listing $off_side] "all west"
  check "signal pin layers" [expr {[llength $bad_layer] == 0}] \
    [listing $bad_layer] $partition_pins

  # Clock pin at mid-height
  if {[dict exists $pin_boxes clk]} {
    lassign [lindex [dict get $pin_boxes clk] 1] lx ly ux uy
    set offset [expr {abs(($ly + $uy) / 2.0 - ($die_ly + $die_uy) / 2.0)}]
    set allowed [expr {$clock_offset_max * $height}]
    check "clk pin from mid-height" [expr {$offset <= $allowed}] \
      [format "%.3f um" $offset] [format "%.3f um" $allowed]
  } else {
    check "clk pin" 0 missing "placed"
  }

  # Scan chain count bound
  set chains 0
  foreach bterm [$block getBTerms] {
    if {[string match {scan_in\[*\]} [$bterm getName]]} {
      incr chains
    }
  }
  check "scan chains" [expr {$chains == $partition_chains}] $chains $partition_chains
  if {$chains > 0} {
    set per_chain [expr {int(ceil([llength $flops] / double($chains)))}]
    check "flops per chain" [expr {$per_chain <= $chain_length_max}] \
      "$per_chain ([llength $flops] flops)" $chain_length_max
  }
}

# ============================================================================
# Top level
# ============================================================================
if {$level eq "repack"} {

  # Partitions, the west pair mirrored
  set partitions {}
  set misses {}
  set centre_x [expr {($die_lx + $die_ux) / 2.0}]
  foreach inst $macros {
    if {[[$inst getMaster] getName] ne $partition_master} {
      if {![inside [box_microns [$inst getBBox]] $core]} {
        lappend misses "[$inst getName] outside the core"
      }
      continue
    }
    set box  [box_microns [$inst getBBox]]
    set side [expr {([lindex $box 0] + [lindex $box 2]) / 2.0 < $centre_x ? "west" : "east"}]
    set want [expr {$side eq "west" ? "MY" : "R0"}]
    if {[$inst getOrient] ne $want} {
      lappend misses "[$inst getName] [$inst getOrient] on the $side"
    }
    if {![inside $box $die]} {
      lappend misses "[$inst getName] off the die"
    }
    lappend partitions [list [$inst getName] $side $box $inst]
  }
  check "partitions" [expr {[llength $partitions] == $partition_count}] [llength $partitions] $partition_count
  check "macro orientation and extent" [expr {[llength $misses] == 0}] \
    [listing $misses] "west MY, east R0, inside"

  # Partition pins on the spine-facing edge
  set facing 0
  set away {}
  foreach partition $partitions {
    lassign $partition name side box inst
    set edge_x [expr {$side eq "west" ? [lindex $box 2] : [lindex $box 0]}]
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} {
        continue
      }
      set pin_box [box_microns [$iterm getBBox]]
      if {abs([lindex $pin_box 0] - $edge_x) < 0.001 || abs([lindex $pin_box 2] - $edge_x) < 0.001} {
        incr facing
      } else {
        lappend away "$name/[[$iterm getMTerm] getName]"
      }
    }
  }
  check "partition pins on the spine edge" [expr {$facing > 0 && [llength $away] == 0}] \
    "$facing facing, away [listing $away]" "all facing"

  # Channels beside each stacked pair
  set channels {}
  foreach side {west east} {
    set column [lsort -real -index {2 1} [lsearch -all -inline -index 1 $partitions $side]]
    if {[llength $column] != 2} {
      check "partitions on the $side" 0 [llength $column] 2
      continue
    }
    lassign [lindex $column 0 2] lx0 ly0 ux0 uy0
    lassign [lindex $column 1 2] lx1 ly1 ux1 uy1
    dict set channels "$side between the pair" [expr {$ly1 - $uy0}]
    dict set channels "$side north" [expr {$die_uy - $uy1}]
    if {$side eq "west"} {
      dict set channels "$side outer" [expr {min($lx0, $lx1) - $die_lx}]
    } else {
      dict set channels "$side outer" [expr {$die_ux - max($ux0, $ux1)}]
    }
  }
  dict for {name gap} $channels {
    check "channel $name" [expr {$gap <= $channel_max}] [format "%.3f um" $gap] "$channel_max um"
  }

  # Port sides. The scan ports of the first WEST_SCAN_CHAINS chains (the west
  # partitions') are in the west channel, the other scan ports in the east.
  set west_scan_chains [setting WEST_SCAN_CHAINS]
  if {$west_scan_chains eq ""} {
    set west_scan_chains 0
  }
  set south_lx [expr {$centre_x - $south_span / 2.0}]
  set south_ux [expr {$centre_x + $south_span / 2.0}]
  set misses {}
  dict for {name edge} $pin_edges {
    lassign [dict get $pin_boxes $name] layer box
    if {[regexp {^(spill_|refill_|clk$|rst_n$)} $name]} {
      set want south
    } elseif {[string match ovf_* $name]} {
      set want north
    } elseif {[string match ring_* $name]} {
      set want west
    } elseif {[regexp {^scan_(in|out)\[([0-9]+)\]$} $name -> kind chain] && $chain < $west_scan_chains} {
      set want west
    } elseif {[regexp {^(scan_|test_mode$)} $name]} {
      set want east
    } else {
      lappend misses "$name has no side"
      continue
    }
    if {$edge ne $want} {
      lappend misses "$name $edge"
    }
    if {$want eq "south" && ([lindex $box 0] < $south_lx || [lindex $box 2] > $south_ux)} {
      lappend misses "$name at x [format %.3f [lindex $box 0]]"
    }
    set layers [expr {$want in {south north} ? $top_vertical_pins : $top_horizontal_pins}]
    if {$layer ni $layers} {
      lappend misses "$name on $layer"
    }
  }
  check "port sides, south span and layers" [expr {[llength $misses] == 0}] \
    [listing $misses] \
    "south within [format "%.3f to %.3f" $south_lx $south_ux], north ovf, west ring and chains below $west_scan_chains, east scan"

  # Partition chains reach the top ports directly or through buffers only
  proc through_buffers {net} {
    set nets [list $net]
    for {set depth 0} {$depth < 8} {incr depth} {
      set next {}
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {![string match BUF* [[$inst getMaster] getName]]} {
          continue
        }
        set other [expr {[$iterm isInputSignal] ? [$inst findITerm Y] : [$inst findITerm A]}]
        if {[$other getNet] ne "NULL" && [$other getNet] ni $nets} {
          set next [$other getNet]
        }
      }
      if {$next eq ""} {
        break
      }
      lappend nets $next
      set net $next
    }
    return $nets
  }

  set misses {}
  foreach partition $partitions {
    set inst [lindex $partition 3]
    regexp {(\d+)$} [lindex $partition 0] -> index
    for {set i 0} {$i < $partition_chains} {incr i} {
      set top_bit [expr {$partition_chains * $index + $i}]
      foreach port {scan_in scan_out} {
        set iterm [$inst findITerm "$port\[$i\]"]
        set bterm [$block findBTerm "$port\[$top_bit\]"]
        if {$iterm eq "NULL" || $bterm eq "NULL" || [$iterm getNet] eq "NULL" ||
            [$bterm getNet] ni [through_buffers [$iterm getNet]]} {
          lappend misses "[lindex $partition 0]/$port\[$i\]"
        }
      }
    }
  }
  check "partition chains to top ports" [expr {[llength $partitions] && [llength $misses] == 0}] \
    [listing $misses] none

  # Flops by clock domain, following the tree through clock gates and buffers
  set clock_sinks  {}
  set domain_flops {}
  foreach port {clk ring_clk} {
    set bterm [$block findBTerm $port]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
      check "clock port $port" 0 missing present
      continue
    }
    set nets [list [$bterm getNet]]
    set seen {}
    set sinks 0
    while {[llength $nets]} {
      set nets [lassign $nets net]
      if {[dict exists $seen [$net getName]]} {
        continue
      }
      dict set seen [$net getName] 1
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        set master [$inst getMaster]
        if {[$master isBlock]} {
          continue
        }
        if {[$master isSequential] && ![string match ICG* [$master getName]]} {
          if {[[$iterm getMTerm] getSigType] eq "CLOCK" || [[$iterm getMTerm] getName] eq "CLK"} {
            dict set clock_sinks [$inst getName] $port
            incr sinks
          }
          continue
        }
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend nets [$output getNet]
          }
        }
      }
    }
    dict set domain_flops $port $sinks
  }
  set unclocked [expr {[llength $flops] - [dict size $clock_sinks]}]
  check "flops clocked from clk or ring_clk" [expr {$unclocked == 0}] "$unclocked unclocked" 0
  foreach {port chains} [list clk $top_clock_chains ring_clk $top_ring_chains] {
    if {[dict exists $domain_flops $port]} {
      set count [dict get $domain_flops $port]
      set per_chain [expr {int(ceil($count / double($chains)))}]
      check "$port flops per chain" [expr {$per_chain <= $chain_length_max}] \
        "$per_chain ($count flops over $chains)" $chain_length_max
    }
  }
}

# ============================================================================
# Stitched chains
# ============================================================================
# Before stitching each scan input is tied to its own flop's output. Once a
# scan_in port drives a scan input, every chain is traced from its port
# through buffers to scan_out and its length is checked.

proc scan_loads {net} {
  set loads {}
  set nets [list $net]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[string match SDF* [$master getName]] && [[$iterm getMTerm] getName] eq "SI"} {
        lappend loads $inst
      } elseif {[regexp {^(BUF|HB)} [$master getName]]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend nets [$output getNet]
          }
        }
      }
    }
    foreach bterm [$net getBTerms] {
      if {[string match {scan_out\[*\]} [$bterm getName]]} {
        lappend loads [$bterm getName]
      }
    }
  }
  return $loads
}

set stitched {}
foreach bterm [$block getBTerms] {
  if {![string match {scan_in\[*\]} [$bterm getName]] || [$bterm getNet] eq "NULL"} {
    continue
  }
  foreach load [scan_loads [$bterm getNet]] {
    if {[string match {scan_out*} $load]} {
      continue
    }
    lappend stitched [$bterm getName]
    break
  }
}

# Placement may buffer a flop's output, so the tie is followed back through
# buffers to its driver.
proc source_through_buffers {net} {
  while {$net ne "NULL"} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq "" || ![regexp {^(BUF|HB)} [[[$driver getInst] getMaster] getName]]} {
      return $driver
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return ""
}

if {[llength $stitched] == 0} {
  set untied {}
  foreach inst $flops {
    set si [$inst findITerm SI]
    set qn [$inst findITerm QN]
    set driver ""
    if {$si ne "NULL" && [$si getNet] ne "NULL"} {
      set driver [source_through_buffers [$si getNet]]
    }
    if {$driver eq "" || $qn eq "NULL" || $driver ne $qn} {
      lappend untied [$inst getName]
    }
  }
  check "unstitched scan inputs tied to own output" [expr {[llength $untied] == 0}] \
    [listing $untied] none
} else {
  set on_chain 0
  set misses {}
  foreach port $stitched {
    set net   [[$block findBTerm $port] getNet]
    set want  [string map {scan_in scan_out} $port]
    set count 0
    set seen  {}
    while 1 {
      set loads [scan_loads $net]
      if {[llength $loads] != 1} {
        lappend misses "$port forks or ends after $count flops"
        break
      }
      set load [lindex $loads 0]
      if {[string match {scan_out*} $load]} {
        if {$load ne $want} {
          lappend misses "$port ends at $load"
        }
        break
      }
      if {[dict exists $seen [$load getName]]} {
        lappend misses "$port loops at [$load getName]"
        break
      }
      dict set seen [$load getName] 1
      incr count
      set net [[$load findITerm QN] getNet]
      if {$net eq "NULL"} {
        lappend misses "$port breaks at [$load getName]"
        break
      }
    }
    incr on_chain $count
    if {$count > $chain_length_max} {
      lappend misses "$port holds $count flops"
    }
  }
  check "stitched chains" [expr {[llength $misses] == 0}] \
    "[llength $stitched] chains, misses [listing $misses]" \
    "each to its scan_out, $chain_length_max flops at most"
  check "flops on chains" [expr {$on_chain == [llength $flops]}] $on_chain [llength $flops]
}

finish
