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

proc group_of {iterm} {
  set free ""
  set net [$iterm getNet]
  while {1} {
    set driver [net_driver $net]
    if {$driver eq ""} {
      break
    }
    set inst [$driver getInst]
    if {[is_clock_gate $inst]} {
      return [list [$inst getName] gate]
    }
    if {![is_clock_buffer $inst] || [gate_below $inst] || [string match clock_balance_* [$inst getName]]} {
      break
    }
    set free $inst
    set net [[$inst findITerm A] getNet]
    if {$net eq "NULL"} {
      break
    }
  }
  if {$free eq ""} {
    error "clock_balance: [[$iterm getInst] getName] is clocked by neither a gate nor a buffer"
  }
  return [list [$free getName] free]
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
  global gate_below_memo
  array unset gate_below_memo
  sta::worst_slack -max
  set groups {}
  foreach iterm [clock_sink_iterms $block] {
    if {[root_port $iterm] ne $::env(CLOCK_BALANCE_ROOT)} {
      continue
    }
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
# The chain is fed from the net ahead of the group's input pin and drives
# that pin alone.
proc group_pin {block key} {
  lassign $key name kind
  set inst [$block findInst $name]
  if {$kind eq "gate"} {
    return [$inst findITerm CLK]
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

# Each cell is counted at CLOCK_BALANCE_STEP_PS, at least what one chain cell
# adds, and a group takes 80% of the cells that its shortfall asks for, so
# the chains approach the target from below over the passes. The delay of a
# single cell measured in place (9 ps ahead of a gate, where the cell also
# unloads the net above it) is not what further cells of a chain add, and
# chains counted with it overshot by up to 80 ps.
set step $::env(CLOCK_BALANCE_STEP_PS)

for {set pass 1} {$pass <= 8} {incr pass} {
  set added 0
  dict for {key span} $groups {
    set short [expr {[group_target $key $target] - [lindex $span 1]}]
    if {$short < 0.6 * $step} {
      continue
    }
    set cells [expr {max(1, int(floor(0.8 * $short / $step)))}]
    delay_group $block $key $master $cells
    incr added $cells
  }
  if {$added == 0} {
    break
  }
  detailed_placement
  estimate_parasitics -placement
  set groups [measure_groups $block]
  set latest 0.0
  set earliest 1e9
  dict for {key span} $groups {
    set latest   [expr {max($latest, [lindex $span 1])}]
    set earliest [expr {min($earliest, [lindex $span 0])}]
  }
  puts [format "clock_balance: pass %d, %d cells added, sinks from %.1f to %.1f ps" \
          $pass $added $earliest $latest]
}
