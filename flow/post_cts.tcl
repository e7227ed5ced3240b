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

  # The legalizer keeps cells of no group out of every region, so a buffer
  # beside an SRAM inside a unit's region joins that region's group
  foreach group [$block getGroups] {
    set region [$group getRegion]
    if {$region eq "NULL"} {
      continue
    }
    foreach box [$region getBoundaries] {
      if {$buffer_x >= [$box xMin] && $buffer_x <= [$box xMax] && $pin_y >= [$box yMin] && $pin_y <= [$box yMax]} {
        $group addInst $buffer
      }
    }
  }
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
repair_design_helper
detailed_placement {*}[env_var_or_empty DETAIL_PLACEMENT_ARGS]
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Timing repair
# ----------------------------------------------------------------------------
# The input banks of the partition need about 4,600 hold buffers, more than
# the repair's stock cap of 20% of the instances
repair_timing_helper -max_buffer_percent 30
detailed_placement {*}[env_var_or_empty DETAIL_PLACEMENT_ARGS]
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
