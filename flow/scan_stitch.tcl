# ============================================================================
# scan_stitch.tcl : scan chains stitched by placed location
# ============================================================================
# Run once the clock tree is built. SCAN_CHAIN_SPEC lists, for each clock
# port, the first chain index and the number of chains (e.g. "clk 64 64
# ring_clk 134 1"). Chain n runs from port scan_in[n] to port scan_out[n].
# SDFH drives only QN, so each flop's QN feeds the next flop's SI and the
# chain inverts at every stage.

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set band  [expr {int($::env(SCAN_BAND_UM) * $dbu)}]
set limit $::env(SCAN_CHAIN_LIMIT)

# ----------------------------------------------------------------------------
# Clock root of each scan flop
# ----------------------------------------------------------------------------
# The clock is traced back through clock gates and buffers to its port.
proc clock_root {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 64} {incr depth} {
    if {$net eq "NULL"} {
      return ""
    }
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    set clock_pin [$inst findITerm CLK]
    if {$clock_pin eq "NULL"} {
      set clock_pin [$inst findITerm A]
    }
    if {$clock_pin eq "NULL"} {
      return ""
    }
    set net [$clock_pin getNet]
  }
  return ""
}

set flops_by_clock {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set root [clock_root [$inst findITerm CLK]]
  if {$root eq ""} {
    error "scan_stitch: no clock port found for [$inst getName]"
  }
  dict lappend flops_by_clock $root $inst
}

# ----------------------------------------------------------------------------
# Serpentine order
# ----------------------------------------------------------------------------
# Flops are taken leaf by leaf of the clock tree, so that neighbours on a
# chain share a clock net and their shift paths need no hold repair. Leaves
# and the flops of a leaf are ordered along horizontal bands, left to right in
# even bands and right to left in odd ones, and the order is cut into equal
# pieces.
proc serpentine_key {x y band} {
  set row [expr {$y / $band}]
  if {$row % 2} {
    set x [expr {-$x}]
  }
  return [list $row $x]
}

proc serpentine_less {a b} {
  lassign $a row_a x_a
  lassign $b row_b x_b
  if {$row_a != $row_b} {
    return [expr {$row_a < $row_b ? -1 : 1}]
  }
  return [expr {$x_a < $x_b ? -1 : ($x_a > $x_b ? 1 : 0)}]
}

# Where SCAN_LATEST_FIRST is set, the leaves of each chain are then taken
# latest clock first, so that every shift path between leaves launches no
# earlier than it captures. At the top, chains ordered by place alone joined
# leaves up to 200 ps apart and left hold misses that repair could not fix.
proc clock_arrival {inst} {
  return [get_property [sta::find_pin [$inst getName]/CLK] arrival_max_rise]
}

proc latest_leaf_first {members} {
  set leaves {}
  foreach inst $members {
    dict lappend leaves [[[$inst findITerm CLK] getNet] getName] $inst
  }
  set keyed {}
  dict for {leaf flops} $leaves {
    set total 0.0
    foreach inst $flops {
      set total [expr {$total + [clock_arrival $inst]}]
    }
    lappend keyed [list [expr {$total / [llength $flops]}] $flops]
  }
  set ordered {}
  foreach leaf [lsort -real -decreasing -index 0 $keyed] {
    lappend ordered {*}[lindex $leaf 1]
  }
  return $ordered
}

proc first_sync_stage {inst} {
  return [string match */stage1* [$inst getName]]
}

# ----------------------------------------------------------------------------
# Connections
# ----------------------------------------------------------------------------
# A port that the RTL tied low loses its tie cell.
proc port_net {block name} {
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "scan_stitch: no port $name"
  }
  return $bterm
}

proc drop_tie {net} {
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[string match TIE* [[$inst getMaster] getName]]} {
      odb::dbInst_destroy $inst
    }
  }
  if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
    odb::dbNet_destroy $net
  }
}

set latest_first [expr {[info exists ::env(SCAN_LATEST_FIRST)] && $::env(SCAN_LATEST_FIRST)}]
if {$latest_first} {
  set_propagated_clock [all_clocks]
  estimate_parasitics -placement
  sta::worst_slack -max
}

set spec $::env(SCAN_CHAIN_SPEC)
set chain_report {}
foreach {clock first count} $spec {
  if {![dict exists $flops_by_clock $clock]} {
    error "scan_stitch: no scan flops on clock $clock"
  }
  set flops [dict get $flops_by_clock $clock]
  dict unset flops_by_clock $clock

  set leaves {}
  foreach inst $flops {
    dict lappend leaves [[[$inst findITerm CLK] getNet] getName] $inst
  }

  set keyed_leaves {}
  dict for {leaf members} $leaves {
    set sum_x 0
    set sum_y 0
    set keyed {}
    foreach inst $members {
      lassign [$inst getLocation] x y
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
      lappend keyed [list [serpentine_key $x $y $band] $inst]
    }
    set size [llength $members]
    set centre [serpentine_key [expr {$sum_x / $size}] [expr {$sum_y / $size}] $band]
    lappend keyed_leaves [list $centre [lsort -command serpentine_less -index 0 $keyed]]
  }

  set ordered {}
  foreach leaf [lsort -command serpentine_less -index 0 $keyed_leaves] {
    foreach item [lindex $leaf 1] {
      lappend ordered [lindex $item 1]
    }
  }

  # Where SCAN_END_NEAR_PORT is set, each chain ends on the free flop nearest
  # its scan_out port. The ports are timed in function mode too (40% of the
  # period), and at the top chains cut from the serpentine order ended up to
  # 300 um from the east channel that holds the ports (run 20: scan_out[72]
  # at -139 ps after global routing).
  set terminals {}
  if {[info exists ::env(SCAN_END_NEAR_PORT)] && $::env(SCAN_END_NEAR_PORT)} {
    set candidates {}
    foreach inst $ordered {
      if {![first_sync_stage $inst]} {
        lappend candidates $inst
      }
    }
    for {set chain 0} {$chain < $count} {incr chain} {
      set box [[port_net $block "scan_out\[[expr {$first + $chain}]\]"] getBBox]
      set port_x [expr {([$box xMin] + [$box xMax]) / 2}]
      set port_y [expr {([$box yMin] + [$box yMax]) / 2}]
      set best ""
      set best_distance 0
      foreach inst $candidates {
        lassign [$inst getLocation] x y
        set distance [expr {abs($x - $port_x) + abs($y - $port_y)}]
        if {$best eq "" || $distance < $best_distance} {
          set best $inst
          set best_distance $distance
        }
      }
      set candidates [lsearch -all -inline -not -exact $candidates $best]
      lappend terminals $best
    }
    foreach inst $terminals {
      set ordered [lsearch -all -inline -not -exact $ordered $inst]
    }
  }

  set total [expr {[llength $ordered] + [llength $terminals]}]
  set length [expr {($total + $count - 1) / $count}]
  if {$length > $limit} {
    error "scan_stitch: $total flops on $clock need chains of $length, over $limit"
  }

  for {set chain 0} {$chain < $count} {incr chain} {
    set body_length [expr {[llength $terminals] ? $length - 1 : $length}]
    set members [lrange $ordered [expr {$chain * $body_length}] [expr {($chain + 1) * $body_length - 1}]]
    if {[llength $members] == 0} {
      error "scan_stitch: chain [expr {$first + $chain}] on $clock is empty"
    }
    if {$latest_first} {
      set members [latest_leaf_first $members]
    }
    if {[llength $terminals]} {
      lappend members [lindex $terminals $chain]
    }

    # A chain never ends on the first stage of a synchronizer
    if {[first_sync_stage [lindex $members end]]} {
      set members [lreplace $members end-1 end [lindex $members end] [lindex $members end-1]]
    }

    set index [expr {$first + $chain}]
    set scan_in [port_net $block "scan_in\[$index\]"]
    set scan_out [port_net $block "scan_out\[$index\]"]

    set in_net [$scan_in getNet]
    if {$in_net eq "NULL"} {
      set in_net [odb::dbNet_create $block "scan_in\[$index\]"]
      $scan_in connect $in_net
    }

    set previous $in_net
    foreach inst $members {
      set si [$inst findITerm SI]
      $si disconnect
      $si connect $previous
      set previous [[$inst findITerm QN] getNet]
      if {$previous eq "NULL"} {
        set previous [odb::dbNet_create $block "[$inst getName]_scan_qn"]
        [$inst findITerm QN] connect $previous
      }
    }

    set old_net [$scan_out getNet]
    $scan_out disconnect
    if {$old_net ne "NULL"} {
      drop_tie $old_net
    }
    $scan_out connect $previous
    lappend chain_report [list $index $clock [llength $members]]
  }
}

if {[dict size $flops_by_clock] > 0} {
  error "scan_stitch: scan flops on clocks without chains: [dict keys $flops_by_clock]"
}

set lengths {}
foreach item $chain_report {
  lappend lengths [lindex $item 2]
}
puts "scan_stitch: [llength $chain_report] chains, [tcl::mathop::+ {*}$lengths] flops,\
 longest [tcl::mathfunc::max {*}$lengths], shortest [tcl::mathfunc::min {*}$lengths]"
