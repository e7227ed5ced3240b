# ============================================================================
# clock_balance.tcl : clock gate subtrees balanced by measured arrival
# ============================================================================
# The tree builder balances the subtrees below the clock gates with delay
# buffers from its own estimate, which left the gated banks of the lane
# positions 60 to 100 ps behind the input bank at SS. Its delay buffers are
# removed here, every subtree is measured at the corner in use with placement
# parasitics, and each is delayed by a chain of CLOCK_BALANCE_CELL ahead of
# its gate (or ahead of its registers, for those on no gate) until its latest
# sink is within one step of the latest sink of the level.

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc is_clock_gate {inst} {
  return [string match ICG* [[$inst getMaster] getName]]
}

proc is_clock_buffer {inst} {
  set name [[$inst getMaster] getName]
  return [expr {[string match BUF* $name] || [string match INV* $name]}]
}

# ----------------------------------------------------------------------------
# Tree builder's delay buffers out
# ----------------------------------------------------------------------------
set removed 0
foreach inst [$block getInsts] {
  if {![string match *delaybuf_* [$inst getName]] || ![is_clock_buffer $inst]} {
    continue
  }
  set input  [[$inst findITerm A] getNet]
  set output [[$inst findITerm Y] getNet]
  foreach iterm [$output getITerms] {
    if {[$iterm getInst] ne $inst} {
      $iterm disconnect
      $iterm connect $input
    }
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $output
  incr removed
}
puts "clock_balance: $removed delay buffers of the tree builder removed"

# ----------------------------------------------------------------------------
# Groups
# ----------------------------------------------------------------------------
# A group is either the subtree of a clock gate or a free subtree: the
# highest clock buffer above some sinks whose subtree holds no gate. Each
# group is delayed at its input, the gate's clock pin or the free root's
# input, so one chain serves a whole register tree (the tree builder's
# register tree of the ungated flops, or an SRAM's leaf buffer) and the
# sinks keep the drive of their own leaf buffers.
proc clock_sink_iterms {block} {
  set sinks {}
  foreach inst [$block getInsts] {
    if {[is_clock_gate $inst] || [is_clock_buffer $inst]} {
      continue
    }
    foreach name {CLK clk} {
      set iterm [$inst findITerm $name]
      if {$iterm ne "NULL" && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
        lappend sinks $iterm
      }
    }
  }
  return $sinks
}

# 1 when a gate lies anywhere below the buffer
proc gate_below {inst} {
  global gate_below_memo
  set name [$inst getName]
  if {[info exists gate_below_memo($name)]} {
    return $gate_below_memo($name)
  }
  set found 0
  set output [[$inst findITerm Y] getNet]
  if {$output ne "NULL"} {
    foreach iterm [$output getITerms] {
      set load [$iterm getInst]
      if {$load eq $inst || ![$iterm isInputSignal]} {
        continue
      }
      if {[is_clock_gate $load] || ([is_clock_buffer $load] && [gate_below $load])} {
        set found 1
        break
      }
    }
  }
  set gate_below_memo($name) $found
  return $found
}

# Sink arrivals under a buffer or gate, as {earliest latest}
proc subtree_span {inst} {
  global span_memo sink_time
  set name [$inst getName]
  if {[info exists span_memo($name)]} {
    return $span_memo($name)
  }
  set low 1e9
  set high -1e9
  set output [$inst findITerm [expr {[is_clock_gate $inst] ? "GCLK" : "Y"}]]
  if {$output ne "NULL" && [$output getNet] ne "NULL"} {
    foreach iterm [[$output getNet] getITerms] {
      set load [$iterm getInst]
      if {$load eq $inst || ![$iterm isInputSignal]} {
        continue
      }
      set key "[$load getName]/[[$iterm getMTerm] getName]"
      if {[info exists sink_time($key)]} {
        set low  [expr {min($low, $sink_time($key))}]
        set high [expr {max($high, $sink_time($key))}]
      } elseif {[is_clock_gate $load] || [is_clock_buffer $load]} {
        lassign [subtree_span $load] below_low below_high
        set low  [expr {min($low, $below_low)}]
        set high [expr {max($high, $below_high)}]
      }
    }
  }
  set span_memo($name) [list $low $high]
  return $span_memo($name)
}

proc subtree_spread {inst} {
  lassign [subtree_span $inst] low high
  return [expr {$high - $low}]
}

# A group is the highest gate or buffer above a sink whose sinks lie within
# CLOCK_BALANCE_SPREAD_PS of each other, never above a gate. Large gated
# banks and the tree builder's register tree spread their own sinks over up
# to 200 ps, which one chain at their root cannot close, so they are split
# into their branches.
proc group_of {iterm} {
  set limit $::env(CLOCK_BALANCE_SPREAD_PS)
  set best ""
  set net [$iterm getNet]
  while {1} {
    set driver [net_driver $net]
    if {$driver eq ""} {
      break
    }
    set inst [$driver getInst]
    set narrow [expr {[subtree_spread $inst] <= $limit}]
    # a sink beside wider branches is delayed alone, so that no chain sits
    # above another group's
    if {$best eq "" && !$narrow} {
      return [list [[$iterm getInst] getName] sink]
    }
    if {[is_clock_gate $inst]} {
      if {$best eq "" || $narrow} {
        return [list [$inst getName] gate]
      }
      break
    }
    if {![is_clock_buffer $inst] || [gate_below $inst] || [string match clock_balance_* [$inst getName]] ||
        [string match clock_rail_* [$inst getName]]} {
      break
    }
    if {$best ne "" && !$narrow} {
      break
    }
    set best $inst
    set net [[$inst findITerm A] getNet]
    if {$net eq "NULL"} {
      break
    }
  }
  if {$best eq ""} {
    error "clock_balance: [[$iterm getInst] getName] is clocked by neither a gate nor a buffer"
  }
  return [list [$best getName] free]
}

# The port at the root of a sink's tree, through buffers and gates
proc root_port {iterm} {
  set net [$iterm getNet]
  while {1} {
    set driver [net_driver $net]
    if {$driver eq ""} {
      set ports [$net getBTerms]
      return [expr {[llength $ports] == 1 ? [[lindex $ports 0] getName] : ""}]
    }
    set inst [$driver getInst]
    set input [$inst findITerm A]
    if {$input eq "NULL"} {
      set input [$inst findITerm CLK]
    }
    if {$input eq "NULL" || [$input getNet] eq "NULL"} {
      return ""
    }
    set net [$input getNet]
  }
}

proc sink_arrival {iterm} {
  set inst [$iterm getInst]
  set pin [sta::find_pin "[$inst getName]/[[$iterm getMTerm] getName]"]
  return [get_property $pin arrival_max_rise]
}

proc measure_groups {block} {
  global gate_below_memo span_memo sink_time
  array unset gate_below_memo
  array unset span_memo
  array unset sink_time
  sta::worst_slack -max
  set sinks {}
  foreach iterm [clock_sink_iterms $block] {
    if {[root_port $iterm] ne $::env(CLOCK_BALANCE_ROOT)} {
      continue
    }
    set arrival [sink_arrival $iterm]
    if {$arrival eq "" || $arrival eq "INF" || $arrival eq "-INF"} {
      error "clock_balance: no clock arrival at [[$iterm getInst] getName]"
    }
    set sink_time([[$iterm getInst] getName]/[[$iterm getMTerm] getName]) $arrival
    lappend sinks [list $iterm $arrival]
  }
  set groups {}
  foreach sink $sinks {
    lassign $sink iterm arrival
    set sink_name [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    if {[info exists ::group_key($sink_name)]} {
      set key $::group_key($sink_name)
    } else {
      set key [group_of $iterm]
      if {$::freeze_groups} {
        set ::group_key($sink_name) $key
      }
    }
    if {[dict exists $groups $key]} {
      lassign [dict get $groups $key] low high count
      dict set groups $key [list [expr {min($low, $arrival)}] [expr {max($high, $arrival)}] [incr count]]
    } else {
      dict set groups $key [list $arrival $arrival 1]
    }
  }
  return $groups
}

# ----------------------------------------------------------------------------
# Delay chains
# ----------------------------------------------------------------------------
# The chain is fed from the net ahead of the group's input pin and drives
# that pin alone.
proc group_pin {block key} {
  lassign $key name kind
  set inst [$block findInst $name]
  if {$kind eq "gate"} {
    return [$inst findITerm CLK]
  }
  if {$kind eq "sink"} {
    set pin [$inst findITerm CLK]
    return [expr {$pin eq "NULL" ? [$inst findITerm clk] : $pin}]
  }
  return [$inst findITerm A]
}

proc delay_group {block key master count} {
  global balance_index
  set pin [group_pin $block $key]
  set net [$pin getNet]
  lassign [$pin getAvgXY] found x y
  for {set i 0} {$i < $count} {incr i} {
    set buffer [odb::dbInst_create $block $master "clock_balance_[incr balance_index]"]
    set next [odb::dbNet_create $block "clock_balance_net_$balance_index"]
    $next setSigType CLOCK
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $next
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    set net $next
  }
  $pin disconnect
  $pin connect $net
}

# ----------------------------------------------------------------------------
# Balance
# ----------------------------------------------------------------------------
set balance_index 0
set ::freeze_groups 0
# Branch groups, steps per group and chain removal come with
# CLOCK_BALANCE_SPREAD_PS. Without it a level is balanced by whole subtrees
# at the fixed step, as the partition's tree was built.
set adaptive [info exists ::env(CLOCK_BALANCE_SPREAD_PS)]
if {!$adaptive} {
  set ::env(CLOCK_BALANCE_SPREAD_PS) 1e9
}
if {![info exists ::env(CLOCK_BALANCE_ROOT)]} {
  set ::env(CLOCK_BALANCE_ROOT) clk
}
set master [[ord::get_db] findMaster $::env(CLOCK_BALANCE_CELL)]
if {$master eq "NULL"} {
  error "clock_balance: no master $::env(CLOCK_BALANCE_CELL)"
}

estimate_parasitics -placement
set groups [measure_groups $block]
set latest 0.0
set earliest 1e9
dict for {key span} $groups {
  set latest   [expr {max($latest, [lindex $span 1])}]
  set earliest [expr {min($earliest, [lindex $span 0])}]
}
puts [format "clock_balance: %d groups, sinks from %.1f to %.1f ps before" \
        [dict size $groups] $earliest $latest]
proc report_late_groups {groups} {
  set order {}
  dict for {key span} $groups {
    lappend order [list [lindex $span 1] [lindex $span 0] [lindex $span 2] [lindex $key 0]]
  }
  foreach row [lrange [lsort -real -decreasing -index 0 $order] 0 7] {
    puts [format "clock_balance: late group %-60s %4d sinks, %.1f to %.1f ps" \
            [lindex $row 3] [lindex $row 2] [lindex $row 1] [lindex $row 0]]
  }
}
report_late_groups $groups

# ----------------------------------------------------------------------------
# Late groups fed from earlier taps
# ----------------------------------------------------------------------------
# Delay chains only add, so the latest group sets every sink's insertion. A
# group whose latest sink is past CLOCK_BALANCE_LATEST_PS has its input pin
# moved to the output of a gate-feeding tree buffer nearby that is early
# enough to bring it under that time. At the top these are gates at the far
# ends of the south strip and on the north edge, which the tree builder
# reaches through the middle of the block. Buffers below a clock gate are
# never taps, and each tap takes a few pins only, so that its slew holds.
# The clock gate above a buffer, or "" when it hangs on the root alone
proc gate_above {inst} {
  set net [[$inst findITerm A] getNet]
  while {$net ne "NULL"} {
    set driver [net_driver $net]
    if {$driver eq ""} {
      return ""
    }
    set upper [$driver getInst]
    if {[is_clock_gate $upper]} {
      return $upper
    }
    set input [$upper findITerm A]
    if {$input eq "NULL"} {
      return ""
    }
    set net [$input getNet]
  }
  return ""
}

# CLOCK_RAIL_SPEC lays rails of CLOCK_RAIL_CELL from the root port, as pairs
# of a direction and a length in um, with a buffer every CLOCK_RAIL_STEP_UM. They drive
# nothing but taps. At the top the south strip's gates sit within 200 um of
# the clk pin but were reached through the middle of the block.
proc lay_rail {block master direction length} {
  global rail_index
  set dbu  [$block getDbUnitsPerMicron]
  set port [$block findBTerm $::env(CLOCK_BALANCE_ROOT)]
  set box  [$port getBBox]
  set x0   [expr {([$box xMin] + [$box xMax]) / 2}]
  set y0   [expr {[$box yMax] + 15 * $dbu}]
  set step [expr {$::env(CLOCK_RAIL_STEP_UM) * $dbu}]
  set dx   [dict get {east 1 west -1 north 0} $direction]
  set dy   [dict get {east 0 west 0 north 1} $direction]
  set net  [$port getNet]
  if {[info exists ::clock_root_net]} {
    set net $::clock_root_net
  }
  set count [expr {max(1, int(ceil(double($length) * $dbu / $step)))}]
  set names {}
  for {set i 0} {$i < $count} {incr i} {
    set name "clock_rail_[incr rail_index]"
    set buffer [odb::dbInst_create $block $master $name]
    set next [odb::dbNet_create $block "${name}_net"]
    $next setSigType CLOCK
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $next
    $buffer setLocation [expr {$x0 + $dx * $i * $step}] [expr {$y0 + $dy * $i * $step}]
    $buffer setPlacementStatus PLACED
    lappend names $name
    set net $next
  }
  return $names
}

if {[info exists ::env(CLOCK_BALANCE_LATEST_PS)]} {
  set limit    $::env(CLOCK_BALANCE_LATEST_PS)
  set reach    [expr {$::env(CLOCK_BALANCE_TAP_UM) * $dbu}]
  set per_tap  3
  set margin   10.0

  set rail_index 0
  set rails {}
  if {[info exists ::env(CLOCK_RAIL_SPEC)]} {
    set rail_master [[ord::get_db] findMaster $::env(CLOCK_RAIL_CELL)]
    foreach {direction length} $::env(CLOCK_RAIL_SPEC) {
      lappend rails {*}[lay_rail $block $rail_master $direction $length]
    }
    estimate_parasitics -placement
    sta::worst_slack -max
    puts "clock_balance: [llength $rails] rail buffers laid"
  }

  set taps {}
  foreach name $rails {
    set inst [$block findInst $name]
    lassign [$inst getLocation] x y
    lappend taps [list $x $y [get_property [sta::find_pin $name/Y] arrival_max_rise] $name]
    set tap_use($name) [expr {-$per_tap}]
  }
  # With rails, the tree's own buffers are no taps: at the top, taps on them
  # made the other gates on those nets up to 30 ps later.
  foreach inst [expr {[llength $rails] > 0 ? {} : [$block getInsts]}] {
    if {![is_clock_buffer $inst] || ![gate_below $inst] || [gate_above $inst] ne ""} {
      continue
    }
    set output [$inst findITerm Y]
    if {[$output getNet] eq "NULL" || [root_port $output] ne $::env(CLOCK_BALANCE_ROOT)} {
      continue
    }
    set arrival [get_property [sta::find_pin [$inst getName]/Y] arrival_max_rise]
    lassign [$inst getLocation] x y
    lappend taps [list $x $y $arrival [$inst getName]]
    set tap_use([$inst getName]) 0
  }

  set moved 0
  set gained 0.0
  set order {}
  dict for {key span} $groups {
    lappend order [list [lindex $span 1] $key]
  }
  foreach row [lsort -real -decreasing -index 0 $order] {
    lassign $row latest key
    if {$latest <= $limit} {
      break
    }
    if {[lindex $key 1] eq "sink"} {
      continue
    }
    # A branch below a gate stays. Moved with its gate, it was delayed again
    # by a chain below the gate, whose clock pin then came 300 ps early and
    # left its enable path 111 ps short (run 24c).
    if {[lindex $key 1] eq "free" && [gate_above [$block findInst [lindex $key 0]]] ne ""} {
      continue
    }
    if {[info exists pulled($key)]} {
      continue
    }
    set pulled($key) 1
    set pin [group_pin $block $key]
    set pin_inst [[$pin getInst] getName]
    set pin_arrival [get_property [sta::find_pin "$pin_inst/[[$pin getMTerm] getName]"] arrival_max_rise]
    set wanted [expr {$pin_arrival - ($latest - $limit) - $margin}]
    lassign [$pin getAvgXY] found px py
    set driver_inst [[net_driver [$pin getNet]] getInst]

    set best ""
    set best_arrival $pin_arrival
    foreach tap $taps {
      lassign $tap x y arrival name
      if {$tap_use($name) >= $per_tap || $name eq [$driver_inst getName]} {
        continue
      }
      if {abs($x - $px) + abs($y - $py) > $reach} {
        continue
      }
      # the earliest in reach, or the nearest one that is early enough
      if {$arrival <= $wanted} {
        if {$best eq "" || $best_arrival > $wanted ||
            abs($x - $px) + abs($y - $py) < $best_distance} {
          set best $name
          set best_arrival $arrival
          set best_distance [expr {abs($x - $px) + abs($y - $py)}]
        }
      } elseif {$best_arrival > $wanted && $arrival < $best_arrival - $margin} {
        set best $name
        set best_arrival $arrival
        set best_distance [expr {abs($x - $px) + abs($y - $py)}]
      }
    }
    if {$best eq ""} {
      continue
    }
    set tap_net [[[$block findInst $best] findITerm Y] getNet]
    $pin disconnect
    $pin connect $tap_net
    incr tap_use($best)
    incr moved
    set gained [expr {$gained + $pin_arrival - $best_arrival}]
  }

  # rail ends that feed nothing
  set unused 0
  foreach name [lreverse $rails] {
    set inst [$block findInst $name]
    set output [[$inst findITerm Y] getNet]
    if {[llength [$output getITerms]] == 1} {
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $output
      incr unused
    }
  }
  if {$unused > 0} {
    puts "clock_balance: $unused unused rail buffers removed"
  }

  estimate_parasitics -placement
  set groups [measure_groups $block]
  set latest 0.0
  set earliest 1e9
  dict for {key span} $groups {
    set latest   [expr {max($latest, [lindex $span 1])}]
    set earliest [expr {min($earliest, [lindex $span 0])}]
  }
  puts [format "clock_balance: %d late groups moved to earlier taps (%.0f ps ahead on average),\
 sinks from %.1f to %.1f ps" $moved [expr {$moved ? $gained / $moved : 0}] $earliest $latest]
  report_late_groups $groups
}

# CLOCK_BALANCE_EARLY lists groups that are kept ahead of the others on
# purpose, as pairs of a name pattern and the lead in ps
proc group_target {key target} {
  if {[info exists ::env(CLOCK_BALANCE_EARLY)]} {
    foreach {pattern lead} $::env(CLOCK_BALANCE_EARLY) {
      if {[string match $pattern [lindex $key 0]]} {
        return [expr {$target - $lead}]
      }
    }
  }
  return $target
}

# The groups are fixed from here on. Chains change the spreads, and a gate
# that became one group in a later pass took a chain of its own above the
# chains of its branches, which then could not be taken out again.
set ::freeze_groups 1
set groups [measure_groups $block]

set target 0.0
dict for {key span} $groups {
  set lead [expr {$latest - [group_target $key $latest]}]
  set target [expr {max($target, [lindex $span 1] + $lead)}]
}
puts [format "clock_balance: target %.1f ps for the latest sink" $target]

# Each cell is counted at CLOCK_BALANCE_STEP_PS, at least what one chain cell
# adds, and a group takes 80% of the cells that its shortfall asks for, so
# the chains approach the target from below over the passes. The delay of a
# single cell measured in place (9 ps ahead of a gate, where the cell also
# unloads the net above it) is not what further cells of a chain add, and
# chains counted with it overshot by up to 80 ps.
set step $::env(CLOCK_BALANCE_STEP_PS)

# Chain cells that took a group past the target come out again, the last
# one first, so that a chain that overshot does not set the level for the
# next pass.
proc undelay_group {block key count} {
  set pin [group_pin $block $key]
  set removed 0
  while {$removed < $count} {
    set driver [net_driver [$pin getNet]]
    if {$driver eq "" || ![string match clock_balance_* [[$driver getInst] getName]]} {
      break
    }
    set cell [$driver getInst]
    set output [$pin getNet]
    set input [[$cell findITerm A] getNet]
    $pin disconnect
    $pin connect $input
    odb::dbInst_destroy $cell
    odb::dbNet_destroy $output
    incr removed
  }
  return $removed
}

# A chain cell adds about 21 ps at SS where it sits alone, but up to 40 ps
# in the dense south strip, where the legalizer spreads a chain out. Each
# group therefore takes its own step from what its last cells added.
#
# A group past the target by half its step or more loses as many cells as
# bring it nearest the target, and takes no cells after that. Cells only came
# out past a whole step before, and in run 24's last tree step (24f) chains
# that sibling chains had made later by 15 to 20 ps stayed there: the latest
# sink ended 20.3 ps past the target (576.9 against 556.6 ps).
set group_step {}
set settled {}
for {set pass 1} {$pass <= 8} {incr pass} {
  set added 0
  set removed 0
  set changed {}
  dict for {key span} $groups {
    set own [expr {[dict exists $group_step $key] ? [dict get $group_step $key] : $step}]
    set short [expr {[group_target $key $target] - [lindex $span 1]}]
    if {$adaptive && $short <= -0.5 * $own} {
      set count [undelay_group $block $key [expr {int(floor(-$short / $own + 0.5))}]]
      if {$count > 0} {
        incr removed $count
        dict set changed $key [list [expr {-$count}] [lindex $span 1]]
        dict set settled $key 1
      }
      continue
    }
    if {$short < 0.6 * $own || [dict exists $settled $key]} {
      continue
    }
    set cells [expr {max(1, int(floor(0.8 * $short / $own)))}]
    delay_group $block $key $master $cells
    incr added $cells
    dict set changed $key [list $cells [lindex $span 1]]
  }
  if {$added == 0 && $removed == 0} {
    break
  }
  detailed_placement
  estimate_parasitics -placement
  set groups [measure_groups $block]
  dict for {key change} $changed {
    lassign $change cells before
    if {$adaptive && [dict exists $groups $key]} {
      set measured [expr {([lindex [dict get $groups $key] 1] - $before) / $cells}]
      dict set group_step $key [expr {min(60.0, max(15.0, $measured))}]
    }
  }
  set latest 0.0
  set earliest 1e9
  dict for {key span} $groups {
    set latest   [expr {max($latest, [lindex $span 1])}]
    set earliest [expr {min($earliest, [lindex $span 0])}]
  }
  puts [format "clock_balance: pass %d, %d cells added, %d removed, sinks from %.1f to %.1f ps" \
          $pass $added $removed $earliest $latest]
  report_late_groups $groups
}
