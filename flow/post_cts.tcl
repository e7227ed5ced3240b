# ============================================================================
# post_cts.tcl : SRAM leaf buffers, constraints again, timing repair
# ============================================================================
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]


# ----------------------------------------------------------------------------
# SRAM leaf buffers
# ----------------------------------------------------------------------------
# Each SRAM gets a leaf buffer of its own, a twin of the nearest tree buffer
# that drives clock gates, fed from that buffer's input. The SRAM's write data
# and address come from gated registers, whose clocks pass that gate and the
# buffers below it, so the SRAM is clocked a little ahead of them and its
# input hold is met without delay cells.
proc gate_leaves {net} {
  set leaves {}
  set nets [list $net]
  while {[llength $nets] > 0} {
    set nets [lassign $nets current]
    set drives_gates 0
    foreach iterm [$current getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set name [[$inst getMaster] getName]
      if {[string match BUF* $name]} {
        set output [[$inst findITerm Y] getNet]
        if {$output ne "NULL"} {
          lappend nets $output
        }
      } elseif {[string match ICG* $name]} {
        set drives_gates 1
      }
    }
    if {$drives_gates} {
      foreach iterm [$current getITerms] {
        if {[$iterm isOutputSignal]} {
          lappend leaves [$iterm getInst]
        }
      }
    }
  }
  return $leaves
}

dict for {name net_name} $::sram_clock_nets {
  set sram [$block findInst $name]
  set pin [$sram findITerm clk]
  lassign [$pin getAvgXY] found pin_x pin_y
  set root [$block findNet $net_name]
  if {$root eq "NULL"} {
    error "post_cts: clock net $net_name of $name is gone"
  }
  set leaves [gate_leaves $root]
  if {[llength $leaves] == 0} {
    error "post_cts: no leaf buffer below $net_name for $name"
  }

  set best ""
  set best_distance 0
  foreach leaf $leaves {
    lassign [$leaf getLocation] x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $leaf
      set best_distance $distance
    }
  }

  set buffer [odb::dbInst_create $block [$best getMaster] "${name}_clock_leaf"]
  set net [odb::dbNet_create $block "${name}_clock"]
  $net setSigType CLOCK
  [$buffer findITerm A] connect [[$best findITerm A] getNet]
  [$buffer findITerm Y] connect $net
  $pin connect $net
  set box [$sram getBBox]
  if {$pin_x < ([$box xMin] + [$box xMax]) / 2} {
    set buffer_x [expr {[$box xMin] - 3 * $dbu}]
  } else {
    set buffer_x [expr {[$box xMax] + 3 * $dbu}]
  }
  $buffer setLocation $buffer_x $pin_y
  $buffer setPlacementStatus PLACED

  puts "post_cts: $name clocked by ${name}_clock_leaf beside [$best getName],\
 [format %.1f [expr {$best_distance / double($dbu)}]] um away"
}

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------
source $::env(SCAN_STITCH_TCL)

# Every port needs a buffer of its own between it and the logic. The chains
# were joined to the scan ports after the flow buffered its ports, so each
# scan port that meets a flop directly gets one here, beside its pin.
set port_buffer [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]
set buffered 0
foreach bterm [$block getBTerms] {
  if {![string match scan_* [$bterm getName]] || [$bterm getName] eq "scan_en"} {
    continue
  }
  set net [$bterm getNet]
  set direct 0
  foreach iterm [$net getITerms] {
    if {![string match BUF* [[[$iterm getInst] getMaster] getName]]} {
      set direct 1
    }
  }
  if {!$direct} {
    continue
  }
  # Brackets in the middle of a name do not survive a netlist round trip
  set name [string map {[ _ ] {}} [$bterm getName]]
  set buffer [odb::dbInst_create $block $port_buffer "${name}_port_buffer"]
  set inner [odb::dbNet_create $block "${name}_port"]
  if {[$bterm getIoType] eq "INPUT"} {
    foreach iterm [$net getITerms] {
      $iterm disconnect
      $iterm connect $inner
    }
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $inner
  } else {
    $bterm disconnect
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $inner
    $bterm connect $inner
  }
  set box [$bterm getBBox]
  $buffer setLocation [expr {max([$box xMin], [[$block getCoreArea] xMin])}] [$box yMin]
  $buffer setPlacementStatus PLACED
  incr buffered
}
puts "post_cts: $buffered scan ports buffered"

# ----------------------------------------------------------------------------
# Constraints after the tree
# ----------------------------------------------------------------------------
# The port budgets count from the mean clock arrival, so the SDC is read again
# once the tree exists. scan_en is then left free in the flow, so that hold
# repair sees the shift paths, which sign-off times in its own mode. Their
# setup, and that of scan_en, is left to that mode's 10 ns period. Its net, constant until now, and
# the new scan nets are buffered here.
set ::clock_tree_built 1
read_sdc $::env(PROJECT_SDC_FILE)
unset_case_analysis [get_ports scan_en]
set_false_path -setup -from [get_ports scan_en]
set_false_path -setup -to [get_pins -hierarchical */SI]
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Clock root buffer
# ----------------------------------------------------------------------------
# Where CLOCK_ROOT_CELL is set, one buffer beside the clk pin takes over the
# tree builder's trunk from the port, ahead of the repair and the balance, so
# that both see the trunk as it stays. In run 20 the port drove the trunk's
# 200 um from the constraints' driving cell (67 to 82 ps at SS). The rails and
# partition chains laid later start beside the pin and hang on its net too.
# Put in after the balance (run 23 and run 24's first tree step), the buffer's
# net was split by the repair that followed, and the flops it fed moved apart.
if {[info exists ::env(CLOCK_ROOT_CELL)]} {
  set root_port [$block findBTerm clk]
  set port_net [$root_port getNet]
  set root_buffer [odb::dbInst_create $block [[ord::get_db] findMaster $::env(CLOCK_ROOT_CELL)] clk_root_buffer]
  set root_net [odb::dbNet_create $block clk_root]
  $root_net setSigType CLOCK
  set moved 0
  foreach iterm [$port_net getITerms] {
    $iterm disconnect
    $iterm connect $root_net
    incr moved
  }
  [$root_buffer findITerm A] connect $port_net
  [$root_buffer findITerm Y] connect $root_net
  set ::clock_root_net $root_net
  set box [$root_port getBBox]
  set core [$block getCoreArea]
  set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin]), [$core xMax])}]
  set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin]), [$core yMax])}]
  $root_buffer setLocation $x $y
  $root_buffer setPlacementStatus PLACED
  detailed_placement {*}[env_var_or_empty DETAIL_PLACEMENT_ARGS]
  estimate_parasitics -placement
  puts "post_cts: clk_root_buffer ($::env(CLOCK_ROOT_CELL)) drives the $moved loads of the clk port"
}

# ----------------------------------------------------------------------------
# Slew and capacitance repair
# ----------------------------------------------------------------------------
# Where REPAIR_DESIGN_FIRST is set, slew and capacitance are repaired before
# the balance, so that the balance and the partition delays see the nets as
# they stay. At the top the repair after the balance put a buffer 100 um up
# the root buffer's net, and by the end of the step the balanced flops had
# spread from 519-568 ps to 494-580 ps (run 24's first tree step).
set repair_design_first [expr {[info exists ::env(REPAIR_DESIGN_FIRST)] && $::env(REPAIR_DESIGN_FIRST)}]
if {$repair_design_first} {
  repair_design_helper
  detailed_placement {*}[env_var_or_empty DETAIL_PLACEMENT_ARGS]
  estimate_parasitics -placement
}

# ----------------------------------------------------------------------------
# Clock gate balance
# ----------------------------------------------------------------------------
if {[info exists ::env(CLOCK_BALANCE_CELL)]} {
  source [file join [file dirname [info script]] clock_balance.tcl]
}

# ----------------------------------------------------------------------------
# Partition clock pins
# ----------------------------------------------------------------------------
# Each partition is fed from its clock port by a chain of its own, a buffer
# every 80 um along the spine and across to its pin. Its registers are then
# clocked at the pin's arrival plus its own tree, which the partition's slow
# view gives as the clock tree path arcs of its clk pin, from the earliest
# register (min) to the latest (max). Delay buffers ahead of the pin put the
# middle of that span on the middle of the top's own flop arrivals, which
# keeps the skew over both within the wider of the two spans. On the mean
# arrival (run 23) the north partitions' latest registers ended 121.9 ps
# after the earliest top flop. The delays are set once the root buffer is in,
# since it moved the top's flops 21 ps more than the partition pins.
proc view_tree_span {lib} {
  set handle [open $lib]
  set text [read $handle]
  close $handle
  if {![regexp {time_unit\s*:\s*"1ps"} [string range $text 0 4095]]} {
    error "post_cts: $lib is not in ps"
  }
  set start [string first {pin("clk")} $text]
  if {$start < 0} {
    error "post_cts: no clk pin in $lib"
  }
  set stop [string first "\n    pin(" $text [expr {$start + 1}]]
  set clock_pin [string range $text $start [expr {$stop < 0 ? "end" : $stop}]]
  set span {}
  foreach side {min max} {
    if {![regexp "timing_type\\s*:\\s*${side}_clock_tree_path;\\s*cell_rise\\(\\w+\\)\\s*\\{(\[^\}\]*)\\}" \
          $clock_pin -> table]} {
      error "post_cts: no ${side}_clock_tree_path arc on clk in $lib"
    }
    regexp {values\(([^)]*)\)} $table -> values
    set numbers [regexp -all -inline {[-0-9.eE]+} [string map {\" " " , " " \\ " "} $values]]
    lappend span [tcl::mathfunc::$side {*}$numbers]
  }
  return $span
}

# Earliest, latest and mean arrival at the clock pins of the flops that
# scan_stitch.tcl traced to the clock port of this partition's clock
proc top_flop_arrivals {flops} {
  # the timing graph is built before pin properties are read
  sta::worst_slack -max
  set total 0.0
  set earliest 1e9
  set latest -1e9
  foreach inst $flops {
    set pin [sta::find_pin [$inst getName]/CLK]
    if {$pin eq "NULL" || $pin eq ""} {
      error "post_cts: no clock pin on [$inst getName]"
    }
    set arrival [get_property $pin arrival_max_rise]
    set total    [expr {$total + $arrival}]
    set earliest [expr {min($earliest, $arrival)}]
    set latest   [expr {max($latest, $arrival)}]
  }
  return [list $earliest $latest [expr {$total / [llength $flops]}]]
}

proc top_flop_middle {flops} {
  lassign [top_flop_arrivals $flops] earliest latest
  return [expr {($earliest + $latest) / 2.0}]
}

proc pin_arrival {inst} {
  return [get_property [get_pins $inst/clk] arrival_max_rise]
}

# A delay buffer beside the partition's clk pin, between the pin and its net
proc insert_clock_delay {inst master index} {
  set block [ord::get_db_block]
  set pin [[$block findInst $inst] findITerm clk]
  set net [$pin getNet]
  set buffer [odb::dbInst_create $block $master "${inst}_clock_delay_$index"]
  set inner [odb::dbNet_create $block "${inst}_clock_delay_net_$index"]
  $inner setSigType CLOCK
  $pin disconnect
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $inner
  $pin connect $inner

  # in the spine, 3 um from the pin, where the chain's last buffer sits
  lassign [$pin getAvgXY] found x y
  set box [[$block findInst $inst] getBBox]
  set side [expr {$x <= ([$box xMin] + [$box xMax]) / 2 ? -1 : 1}]
  $buffer setLocation [expr {$x + $side * 3 * [$block getDbUnitsPerMicron]}] $y
  $buffer setPlacementStatus PLACED
}

# Takes out the delay buffer that insert_clock_delay put in last
proc remove_clock_delay {inst index} {
  set block [ord::get_db_block]
  set pin [[$block findInst $inst] findITerm clk]
  set buffer [$block findInst "${inst}_clock_delay_$index"]
  set inner [$pin getNet]
  set outer [[$buffer findITerm A] getNet]
  $pin disconnect
  odb::dbInst_destroy $buffer
  odb::dbNet_destroy $inner
  $pin connect $outer
}

# A chain of buffers from the root net's port to a partition's clk pin,
# one every step along the spine and then across to the pin
proc clock_chain {name root master step} {
  set block [ord::get_db_block]
  set pin [[$block findInst $name] findITerm clk]
  set bterms [$root getBTerms]
  if {[llength $bterms] != 1} {
    error "post_cts: clock net [$root getName] is not driven by one port"
  }
  set box [[lindex $bterms 0] getBBox]
  set x0 [expr {([$box xMin] + [$box xMax]) / 2}]
  set y0 [expr {([$box yMin] + [$box yMax]) / 2}]
  lassign [$pin getAvgXY] found x1 y1
  set vertical [expr {abs($y1 - $y0)}]
  set length [expr {$vertical + abs($x1 - $x0)}]
  set count [expr {max(1, int(ceil(double($length) / $step)))}]
  set net $root
  if {[info exists ::clock_root_net]} {
    set net $::clock_root_net
  }
  for {set i 0} {$i < $count} {incr i} {
    # buffer i drives the wire from distance i * step onwards
    set distance [expr {$i * $step}]
    if {$distance <= $vertical} {
      set x $x0
      set y [expr {$y0 + ($y1 > $y0 ? $distance : -$distance)}]
    } else {
      set x [expr {$x0 + ($x1 > $x0 ? 1 : -1) * ($distance - $vertical)}]
      set y $y1
    }
    set buffer [odb::dbInst_create $block $master "${name}_clock_root_$i"]
    set next [odb::dbNet_create $block "${name}_clock_$i"]
    $next setSigType CLOCK
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $next
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    set net $next
  }

  # The partition's clk pin (9.9 fF) gets a buffer of its own beside it. In
  # run 12 the last chain wire to it took 58 ps after extraction.
  set box [[$block findInst $name] getBBox]
  set side [expr {$x1 <= ([$box xMin] + [$box xMax]) / 2 ? -1 : 1}]
  set buffer [odb::dbInst_create $block $master "${name}_clock_root_$count"]
  set next [odb::dbNet_create $block "${name}_clock_$count"]
  $next setSigType CLOCK
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $next
  $buffer setLocation [expr {$x1 + $side * 3 * [$block getDbUnitsPerMicron]}] $y1
  $buffer setPlacementStatus PLACED
  $pin connect $next
}

if {[dict size $::partition_clock_nets] > 0} {
  set tree_span [view_tree_span $::env(PARTITION_VIEWS)/lane_partition_slow.lib]
  set tree_middle [expr {([lindex $tree_span 0] + [lindex $tree_span 1]) / 2.0}]
  set chain_cell BUFx16f_ASAP7_75t_L
  if {[info exists ::env(CLOCK_CHAIN_CELL)]} {
    set chain_cell $::env(CLOCK_CHAIN_CELL)
  }
  set root_master [[ord::get_db] findMaster $chain_cell]

  dict for {name net_name} $::partition_clock_nets {
    set root [$block findNet $net_name]
    if {$root eq "NULL"} {
      error "post_cts: clock net $net_name of $name is gone"
    }
    clock_chain $name $root $root_master [expr {80 * $dbu}]
  }
  detailed_placement {*}[env_var_or_empty DETAIL_PLACEMENT_ARGS]
  estimate_parasitics -placement

  # The top's flops on the partitions' clock, traced as for the scan chains
  set clock_port [[lindex [[$block findNet [lindex [dict values $::partition_clock_nets] 0]] getBTerms] 0] getName]
  set clock_flops {}
  foreach inst [$block getInsts] {
    set clock_pin [$inst findITerm CLK]
    if {$clock_pin ne "NULL" && ![string match ICG* [[$inst getMaster] getName]] &&
        [clock_root $clock_pin] eq $clock_port} {
      lappend clock_flops $inst
    }
  }
}

# ----------------------------------------------------------------------------
# Partition clock delays
# ----------------------------------------------------------------------------
if {[dict size $::partition_clock_nets] > 0} {
  # Delay buffers go in one at a time, all four partitions together. The
  # coarse cell comes first and stops short of the target, and the last cell
  # closes the rest. A buffer that passes the target (a coarse one) or takes
  # a partition further from it (the last one) comes out again. One estimate
  # of the whole step for all buffers left the south pair 38 ps early (run 24's
  # first tree step), and coarse steps alone left it 13 ps late.
  set delay_cells BUFx4_ASAP7_75t_L
  if {[info exists ::env(PARTITION_CLOCK_DELAY_CELLS)]} {
    set delay_cells $::env(PARTITION_CLOCK_DELAY_CELLS)
  }
  set target_top [top_flop_middle $clock_flops]

  # Where PARTITION_CLOCK_LATEST_PS and PARTITION_CLOCK_SKEW_PS are set, the
  # target is the middle of the window in which the partitions' registers
  # keep the skew over all flops and their own latest register within those
  # limits. At the top the window is about 34 ps wide, so a delay step of
  # 28 ps lands each partition in it.
  if {[info exists ::env(PARTITION_CLOCK_LATEST_PS)] && [info exists ::env(PARTITION_CLOCK_SKEW_PS)]} {
    lassign [top_flop_arrivals $clock_flops] top_earliest top_latest
    set half_span [expr {([lindex $tree_span 1] - [lindex $tree_span 0]) / 2.0}]
    set low  [expr {$top_latest - $::env(PARTITION_CLOCK_SKEW_PS) + $half_span}]
    set high [expr {min($top_earliest + $::env(PARTITION_CLOCK_SKEW_PS) - $half_span,
                        $::env(PARTITION_CLOCK_LATEST_PS) - $half_span)}]
    if {$low <= $high} {
      set target_top [expr {($low + $high) / 2.0}]
    }
    puts [format "post_cts: partition register window %.1f to %.1f ps, target %.1f ps" $low $high $target_top]
  }
  set added 0
  dict for {name net_name} $::partition_clock_nets {
    dict set partition_delays $name [list [pin_arrival $name] 0]
  }
  set last_cell [lindex $delay_cells end]
  foreach cell $delay_cells {
    set delay_master [[ord::get_db] findMaster $cell]
    if {$delay_master eq "NULL"} {
      error "post_cts: no master $cell"
    }
    set open [dict keys $::partition_clock_nets]
    while {[llength $open] > 0} {
      set tried {}
      foreach name $open {
        set error_before [expr {abs($target_top - $tree_middle - [pin_arrival $name])}]
        insert_clock_delay $name $delay_master [incr added]
        lappend tried [list $name $added $error_before]
      }
      detailed_placement {*}[env_var_or_empty DETAIL_PLACEMENT_ARGS]
      estimate_parasitics -placement
      set open {}
      foreach entry $tried {
        lassign $entry name index error_before
        set short [expr {$target_top - $tree_middle - [pin_arrival $name]}]
        if {abs($short) < $error_before && ($cell eq $last_cell || $short >= 0)} {
          lassign [dict get $partition_delays $name] before count
          dict set partition_delays $name [list $before [incr count]]
          lappend open $name
        } else {
          remove_clock_delay $name $index
        }
      }
      estimate_parasitics -placement
    }
  }
  detailed_placement {*}[env_var_or_empty DETAIL_PLACEMENT_ARGS]
  estimate_parasitics -placement
  lassign [top_flop_arrivals $clock_flops] top_earliest top_latest
  dict for {name entry} $partition_delays {
    lassign $entry before added
    set after [pin_arrival $name]
    puts [format "post_cts: %s clk at %.1f ps (%.1f before %d delay buffers), its registers at\
 %.1f to %.1f ps, top flops at %.1f to %.1f ps (SS)" $name $after $before $added \
            [expr {$after + [lindex $tree_span 0]}] [expr {$after + [lindex $tree_span 1]}] $top_earliest $top_latest]
  }
}

# ----------------------------------------------------------------------------
# Constraints after the clock changes
# ----------------------------------------------------------------------------
# The port budgets follow the mean arrival of the finished tree
if {[info exists ::env(CLOCK_ROOT_CELL)]} {
  read_sdc $::env(PROJECT_SDC_FILE)
  unset_case_analysis [get_ports scan_en]
  set_false_path -setup -from [get_ports scan_en]
  set_false_path -setup -to [get_pins -hierarchical */SI]
  set_propagated_clock [all_clocks]
  estimate_parasitics -placement
}

# ----------------------------------------------------------------------------
# Tree cells held in place
# ----------------------------------------------------------------------------
# Where CLOCK_TREE_FIRM is set, every buffer, inverter and clock gate between
# a clock port and its sinks is set FIRM, so that the legalization after each
# repair below (and at global routing) places the repair's cells around the
# tree that was balanced instead of moving its cells, and its buffers and
# inverters dont_touch, so that no repair resizes them or swaps their
# threshold voltage. In run 24's last tree step (24f) a skid register's clock
# came 16.8 ps later after the repairs than at the partition delays (580.2 to
# 597.0 ps), and set the insertion; in run 25's first (25e) the setup repair
# swapped balance chain cells from LVT to SLVT on the clock paths of gate
# enables it was repairing, and a sideband bank that the balance had left at
# 495.9 ps ended at 464.7 ps, 106.6 ps of skew.
proc clock_tree_cells {block} {
  set cells {}
  set seen {}
  set nets {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      set bterm [$block findBTerm [get_full_name $source]]
      if {$bterm ne "NULL" && [$bterm getNet] ne "NULL"} {
        lappend nets [$bterm getNet]
      }
    }
  }
  while {[llength $nets] > 0} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[$master isBlock] || [dict exists $seen [$inst getName]]} {
        continue
      }
      if {![string match ICG* [$master getName]] && [$master isSequential]} {
        continue
      }
      dict set seen [$inst getName] 1
      set outputs {}
      foreach out [$inst getITerms] {
        if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
          lappend outputs [$out getNet]
        }
      }
      if {[llength $outputs] != 1} {
        continue
      }
      lappend cells $inst
      lappend nets [lindex $outputs 0]
    }
  }
  return $cells
}

if {[info exists ::env(CLOCK_TREE_FIRM)] && $::env(CLOCK_TREE_FIRM)} {
  set firm 0
  set held 0
  foreach inst [clock_tree_cells $block] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus FIRM
      incr firm
    }
    # The clock gates are left free: dont_touch on a gate also bars a buffer
    # ahead of its enable pin, and the slew repair at global routing stopped
    # on one (RSZ-3006, 25e's second tree step). ICG* are barred from sizing
    # by DONT_USE_CELLS already.
    if {![string match ICG* [[$inst getMaster] getName]]} {
      $inst setDoNotTouch 1
      incr held
    }
  }
  puts "post_cts: $firm clock tree cells set FIRM, $held set dont_touch"
}

# ----------------------------------------------------------------------------
# Timing repair
# ----------------------------------------------------------------------------
if {!$repair_design_first} {
  repair_design_helper
  detailed_placement {*}[env_var_or_empty DETAIL_PLACEMENT_ARGS]
  estimate_parasitics -placement
}

# The input banks of the partition need about 4,600 hold buffers, more than
# the repair's stock cap of 20% of the instances. Where a level sets
# POST_CTS_SETUP_ITERATIONS, setup is repaired first within that many
# iterations, and hold after it: at the top, repair over the worst 5% of the
# endpoints ran 5,500 iterations (2 h 18 min) for 300 ps.
if {[info exists ::env(POST_CTS_SETUP_ITERATIONS)]} {
  repair_timing_helper -setup -max_iterations $::env(POST_CTS_SETUP_ITERATIONS)

  # Where HOLD_DELAY_CELLS is set, the hold repair may also use those delay
  # cells, which the platform's list bars everywhere else. At the top, BUFx2
  # chains of up to 11 cells on each spill_data input crowded the south strip
  # (run 20: 17,012 hold buffers).
  if {[info exists ::env(HOLD_DELAY_CELLS)]} {
    unset_dont_use $::env(HOLD_DELAY_CELLS)
  }
  repair_timing_helper -hold -max_buffer_percent 30
  if {[info exists ::env(HOLD_DELAY_CELLS)]} {
    set_dont_use $::env(HOLD_DELAY_CELLS)
  }
} else {
  repair_timing_helper -max_buffer_percent 30
}
detailed_placement {*}[env_var_or_empty DETAIL_PLACEMENT_ARGS]
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
