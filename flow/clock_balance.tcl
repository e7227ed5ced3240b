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
# A group is the clock pin of a gate, or the registers and macros that one
# clock net drives directly. Its sinks are the register and macro clock pins
# below it.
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

proc group_of {iterm} {
  set net [$iterm getNet]
  set first [list [$net getName] direct]
  while {1} {
    set driver [net_driver $net]
    if {$driver eq ""} {
      return $first
    }
    set inst [$driver getInst]
    if {[is_clock_gate $inst]} {
      return [list [$inst getName] gate]
    }
    if {![is_clock_buffer $inst]} {
      return $first
    }
    set net [[$inst findITerm A] getNet]
    if {$net eq "NULL"} {
      return $first
    }
  }
}

proc sink_arrival {iterm} {
  set inst [$iterm getInst]
  set pin [sta::find_pin "[$inst getName]/[[$iterm getMTerm] getName]"]
  return [get_property $pin arrival_max_rise]
}

proc measure_groups {block} {
  sta::worst_slack -max
  set groups {}
  foreach iterm [clock_sink_iterms $block] {
    set key [group_of $iterm]
    set arrival [sink_arrival $iterm]
    if {$arrival eq "" || $arrival eq "INF" || $arrival eq "-INF"} {
      error "clock_balance: no clock arrival at [[$iterm getInst] getName]"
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
# The chain is fed from the group's clock net and drives the gate's clock pin,
# or the registers and macros on that net.
proc group_pins {block key} {
  lassign $key name kind
  if {$kind eq "gate"} {
    return [list [[$block findInst $name] findITerm CLK]]
  }
  set pins {}
  foreach iterm [[$block findNet $name] getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && ![is_clock_gate $inst] && ![is_clock_buffer $inst]} {
      lappend pins $iterm
    }
  }
  return $pins
}

proc delay_group {block key master count} {
  global balance_index
  set pins [group_pins $block $key]
  set net [[lindex $pins 0] getNet]
  set sum_x 0
  set sum_y 0
  foreach iterm $pins {
    lassign [$iterm getAvgXY] found x y
    incr sum_x $x
    incr sum_y $y
  }
  set x [expr {$sum_x / [llength $pins]}]
  set y [expr {$sum_y / [llength $pins]}]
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
  foreach iterm $pins {
    $iterm disconnect
    $iterm connect $net
  }
  # a direct group keeps its key for the next pass
  if {[lindex $key 1] eq "direct"} {
    return [list [$net getName] direct]
  }
  return $key
}

# ----------------------------------------------------------------------------
# Balance
# ----------------------------------------------------------------------------
set balance_index 0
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
set order {}
dict for {key span} $groups {
  lappend order [list [lindex $span 1] [lindex $span 0] [lindex $span 2] [lindex $key 0]]
}
foreach row [lrange [lsort -real -decreasing -index 0 $order] 0 7] {
  puts [format "clock_balance: late group %-60s %4d sinks, %.1f to %.1f ps" \
          [lindex $row 3] [lindex $row 2] [lindex $row 1] [lindex $row 0]]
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

set target 0.0
dict for {key span} $groups {
  set lead [expr {$latest - [group_target $key $latest]}]
  set target [expr {max($target, [lindex $span 1] + $lead)}]
}
puts [format "clock_balance: target %.1f ps for the latest sink" $target]

# The step of one chain cell is measured on the first pass, which delays every
# group that ends more than 25 ps early by one cell. Later passes give each
# group the whole cells that still fit below its target, so that no group
# overshoots it.
set step 0.0

for {set pass 1} {$pass <= 4} {incr pass} {
  set added 0
  dict for {key span} $groups {
    set short [expr {[group_target $key $target] - [lindex $span 1]}]
    if {$step == 0.0} {
      set cells [expr {$short > 25.0 ? 1 : 0}]
    } else {
      set cells [expr {int(floor(($short + 2.0) / $step))}]
    }
    if {$cells < 1} {
      continue
    }
    delay_group $block $key $master $cells
    incr added $cells
  }
  if {$added == 0} {
    break
  }
  detailed_placement
  estimate_parasitics -placement
  set before $groups
  set groups [measure_groups $block]
  if {$step == 0.0} {
    set steps {}
    dict for {key span} $groups {
      if {[lindex $key 1] eq "gate" && [dict exists $before $key]} {
        lappend steps [expr {[lindex $span 1] - [lindex [dict get $before $key] 1]}]
      }
    }
    if {[llength $steps] == 0} {
      error "clock_balance: no step measured"
    }
    set step [lindex [lsort -real $steps] [expr {[llength $steps] / 2}]]
    puts [format "clock_balance: one %s adds %.1f ps (median of %d gates)" \
            $::env(CLOCK_BALANCE_CELL) $step [llength $steps]]
  }
  set latest 0.0
  set earliest 1e9
  dict for {key span} $groups {
    set latest   [expr {max($latest, [lindex $span 1])}]
    set earliest [expr {min($earliest, [lindex $span 0])}]
  }
  puts [format "clock_balance: pass %d, %d cells added, sinks from %.1f to %.1f ps" \
          $pass $added $earliest $latest]
}
