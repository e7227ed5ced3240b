# ============================================================================
# late_eco.tcl : late change as new cells on the routed partition
# ============================================================================

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl

foreach var {LATE_START LATE_SYNTH} {
  if {![env_var_exists_and_non_empty $var]} {
    error "late_eco: $var is not set"
  }
}
foreach var {LATE_START LATE_SYNTH} {
  if {![file exists $::env($var)]} {
    error "late_eco: $var $::env($var) does not exist"
  }
}
read_db $::env(LATE_START)
set block [ord::get_db_block]
set db [ord::get_db]

# The patched netlist is read into a database of its own. Both netlists come
# from the same synthesis script, so their registers, macros, ports and RTL
# wires carry the same names, escaped brackets included. The patch's own logic
# sits in late_change submodules (late_split.tcl).
set patched_db [odb::dbDatabase_create]
odb::read_db $patched_db $::env(LATE_SYNTH)
set patched [[$patched_db getChip] getBlock]

set report [open $::env(REPORTS_DIR)/late_eco.rpt w]
proc note {text} {
  puts "late_eco: $text"
  puts $::report $text
  flush $::report
}

# ============================================================================
# Names
# ============================================================================
# Yosys and ABC number their own nets and cells (_1234_), and the flow's
# repair names its buffers and nets (net1234). Such a name says nothing about
# function, and the same name can mean different logic in the two netlists.
proc internal_name {name} {
  set leaf [lindex [split $name /] end]
  return [expr {[regexp {^_[0-9]+_$} $leaf]
                || [regexp {^(net|place|hold|rebuffer|split|wire|input|output|load_slew|max_length)[0-9]+$} $leaf]
                || [string match clknet_* $leaf] || [string first {$} $leaf] >= 0}]
}

# A register keeps its RTL name. The suffix after $ names the mapped cell
# type, which an added enable changes ($_DFF_P_ to $_DFFE_PP_).
proc register_name {name} {
  regsub {\$_[A-Z0-9_]+_$} $name {} name
  return $name
}

# A copied cell or net drops the late_change level from its name. Yosys
# numbers each module apart, so a number keeps the level it came from.
proc late_name {name} {
  set path {}
  set prefix late
  foreach part [split $name /] {
    if {[string match *late_change* $part]} {
      set prefix late_change
    } else {
      lappend path $part
    }
  }
  set leaf [lindex $path end]
  if {[regexp {^_([0-9]+)_$} $leaf -> number]} {
    set leaf ${prefix}_$number
  }
  return [join [lreplace $path end end $leaf] /]
}

proc in_change {inst} {
  return [expr {[lsearch -glob [split [$inst getName] /] *late_change*] >= 0}]
}

proc is_register {inst} {
  set master [$inst getMaster]
  return [expr {[$master isSequential] || [$master isBlock]}]
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc net_sinks {net} {
  set sinks {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend sinks $iterm
    }
  }
  return $sinks
}

# Registers and macros of the routed partition by RTL name
set frozen_registers [dict create]
foreach inst [$block getInsts] {
  if {[is_register $inst]} {
    dict set frozen_registers [register_name [$inst getName]] $inst
  }
}

# ============================================================================
# Taps into the routed partition
# ============================================================================
# A net of the patched netlist is found in the routed one, or its driver is
# copied there and its inputs are found in turn. Ports are tapped behind
# their input buffer, registers and macros at the same pin of the same
# instance, and RTL wires by name.
set net_map   [dict create]
set new_insts {}
set new_nets  {}
set taps      [dict create]

proc tap {kind patched_net frozen_net} {
  dict set ::net_map [$patched_net getName] $frozen_net
  dict incr ::taps $kind
  return $frozen_net
}

# A port is tapped at the end of its buffer chain (input and hold buffers),
# so that the chain stays in front of the new logic
proc port_net {port} {
  set net [[$::block findBTerm $port] getNet]
  while {1} {
    set sinks [net_sinks $net]
    if {[llength $sinks] != 1} {
      return $net
    }
    set buffer [[lindex $sinks 0] getInst]
    if {![string match BUF* [[$buffer getMaster] getName]]} {
      return $net
    }
    set net [[$buffer findITerm Y] getNet]
  }
}

proc buffer_source {net} {
  while {1} {
    set driver [net_driver $net]
    if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
      return $net
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
}

proc frozen_net {patched_net} {
  set name [$patched_net getName]
  if {[dict exists $::net_map $name]} {
    return [dict get $::net_map $name]
  }

  # Input port
  foreach bterm [$patched_net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      if {[$::block findBTerm [$bterm getName]] eq "NULL"} {
        error "late_eco: the routed partition has no port [$bterm getName]"
      }
      return [tap port $patched_net [port_net [$bterm getName]]]
    }
  }

  set driver [net_driver $patched_net]
  if {$driver eq "NULL"} {
    error "late_eco: net $name of the patched netlist has no driver"
  }
  set driver_inst [$driver getInst]
  set pin [[$driver getMTerm] getName]

  # Register or macro output. The same pin of the same register has the same
  # polarity (QN in both netlists).
  if {[is_register $driver_inst]} {
    set register [register_name [$driver_inst getName]]
    if {![dict exists $::frozen_registers $register]} {
      error "late_eco: the routed partition has no register $register"
    }
    set iterm [[dict get $::frozen_registers $register] findITerm $pin]
    if {$iterm eq "NULL"} {
      error "late_eco: $register has no pin $pin in the routed partition"
    }
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $::block "[[$iterm getInst] getName]_$pin"]
      $iterm connect $net
      lappend ::new_nets $net
    }
    return [tap [expr {[[$driver_inst getMaster] isBlock] ? "macro" : "register"}] $patched_net $net]
  }

  # RTL wire. A name on a register's QN would carry the inverse of the wire,
  # so that is refused in either netlist.
  if {![internal_name $name]} {
    set net [$::block findNet $name]
    if {$net ne "NULL"} {
      foreach candidate [list $patched_net $net] {
        set source [net_driver $candidate]
        if {$source eq "NULL" || ([is_register [$source getInst]] && [[$source getMTerm] getName] eq "QN")} {
          error "late_eco: wire $name is not driven as a plain signal"
        }
      }
      return [tap wire $patched_net $net]
    }
  }

  # A net that feeds an unchanged register or macro carries that pin's
  # function, so the routed partition has it at the same pin, in front of
  # any buffers. The flow's buffer removal renamed some RTL wires
  # (lane_select bits among them).
  foreach sink [net_sinks $patched_net] {
    set load [$sink getInst]
    set pin_name [[$sink getMTerm] getName]
    set register [register_name [$load getName]]
    if {![is_register $load] || [dict exists $::endpoints [list $register $pin_name]]
        || ![dict exists $::frozen_registers $register]} {
      continue
    }
    set iterm [[dict get $::frozen_registers $register] findITerm $pin_name]
    if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
      return [tap load $patched_net [buffer_source [$iterm getNet]]]
    }
  }

  # Logic of the change: copy the driver
  set copy_name [late_name [$driver_inst getName]]
  if {[$::block findInst $copy_name] ne "NULL"} {
    error "late_eco: instance $copy_name exists already"
  }
  set master [$::db findMaster [[$driver_inst getMaster] getName]]
  if {$master eq "NULL"} {
    error "late_eco: no master [[$driver_inst getMaster] getName]"
  }
  set copy [odb::dbInst_create $::block $master $copy_name]
  lappend ::new_insts $copy

  set net_name [late_name $name]
  set net [odb::dbNet_create $::block $net_name]
  if {$net eq "NULL"} {
    error "late_eco: net $net_name exists already"
  }
  lappend ::new_nets $net
  [$copy findITerm $pin] connect $net
  dict set ::net_map $name $net

  foreach iterm [$driver_inst getITerms] {
    set input [$iterm getNet]
    if {![$iterm isInputSignal] || $input eq "NULL"} {
      continue
    }
    [$copy findITerm [[$iterm getMTerm] getName]] connect [frozen_net $input]
  }
  return $net
}

# ============================================================================
# Incremental routing
# ============================================================================
# Opened before the first edit, as in the top's ECO, so that the router sees
# every net that the edits create
set_routing_layers -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
remove_fillers
global_route -start_incremental

# ============================================================================
# Changed registers
# ============================================================================
# The registers and macro pins that the patch's logic reaches, through any
# logic between, take the copy of their patched data input. Every other pin
# (clock, scan) stays as routed.
set endpoints [dict create]
set seen [dict create]
set pending {}
foreach inst [$patched getInsts] {
  if {[in_change $inst]} {
    lappend pending $inst
    dict set seen [$inst getName] 1
  }
}
set change_cells [llength $pending]
while {[llength $pending] > 0} {
  set inst [lindex $pending 0]
  set pending [lrange $pending 1 end]
  foreach output [$inst getITerms] {
    set net [$output getNet]
    if {![$output isOutputSignal] || $net eq "NULL"} {
      continue
    }
    if {[llength [$net getBTerms]] > 0} {
      error "late_eco: the patch reaches port [[lindex [$net getBTerms] 0] getName]"
    }
    foreach sink [net_sinks $net] {
      set load [$sink getInst]
      if {[is_register $load]} {
        dict set endpoints [list [register_name [$load getName]] [[$sink getMTerm] getName]] $sink
      } elseif {![dict exists $seen [$load getName]]} {
        dict set seen [$load getName] 1
        lappend pending $load
      }
    }
  }
}
if {$change_cells == 0 || [dict size $endpoints] == 0} {
  error "late_eco: the patched netlist has no late_change logic that reaches a register"
}

set old_nets {}
set old_net_names {}
set changed 0
dict for {endpoint sink} $endpoints {
  lassign $endpoint register pin_name
  if {![dict exists $frozen_registers $register]} {
    error "late_eco: the routed partition has no register $register"
  }
  set pin [[dict get $frozen_registers $register] findITerm $pin_name]
  set data [frozen_net [$sink getNet]]
  set old [$pin getNet]
  if {$old eq $data} {
    continue
  }
  $pin disconnect
  $pin connect $data
  lappend old_nets [$old getName]
  lappend old_net_names [$old getName]
  incr changed
}
note "patched cells in late_change $change_cells, register pins reached [dict size $endpoints],\
 reconnected $changed"
note "cells copied from the patched netlist [llength $new_insts]"
dict for {kind count} $taps {
  note [format "taps %-8s %5d" $kind $count]
}

# ============================================================================
# Dead logic
# ============================================================================
# The old data nets lose their register. Logic left with no load (the
# flow's hold buffers in front of a register) is removed.
set removed {}
while {[llength $old_nets] > 0} {
  set name [lindex $old_nets 0]
  set old_nets [lrange $old_nets 1 end]
  set net [$block findNet $name]
  if {$net eq "NULL" || [llength [net_sinks $net]] > 0 || [llength [$net getBTerms]] > 0} {
    continue
  }
  set driver [net_driver $net]
  if {$driver ne "NULL" && [is_register [$driver getInst]]} {
    continue
  }
  if {$driver ne "NULL"} {
    set inst [$driver getInst]
    foreach iterm [$inst getITerms] {
      set input [$iterm getNet]
      if {[$iterm isInputSignal] && $input ne "NULL" && [$input getSigType] ni {POWER GROUND}} {
        lappend old_nets [$input getName]
        lappend old_net_names [$input getName]
      }
    }
    lappend removed "[$inst getName] [[$inst getMaster] getName]"
    odb::dbInst_destroy $inst
  }
  if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
    odb::dbNet_destroy $net
  }
}
note "cells removed as dead [llength $removed]"

set new_net_names {}
foreach net $new_nets {
  lappend new_net_names [$net getName]
}

# ============================================================================
# First places of the new cells
# ============================================================================
# Each new cell starts at the mean of the pins on its nets, so the legalizer
# puts it in the nearest free site to its loads. Nets of more than
# late_spread_pins pins (a forward select reaches 64 mux cells, the held read
# address every position) are left out of the mean, because they pull a cell
# towards the middle of their spread and away from the read buffer. In run 18
# the compare and select cells of position 7 ended 30 to 70 um from the read
# buffer that they feed. Cells that see only new cells or wide nets are
# placed in later passes, and every new cell is then moved to the mean of its
# neighbours a few times over.
set late_spread_pins 16

proc pin_point {iterm} {
  if {[[$iterm getInst] getPlacementStatus] eq "NONE"} {
    return {}
  }
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    set box [[$iterm getInst] getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
  return [list $x $y]
}

proc neighbour_mean {inst narrow} {
  set xs {}
  set ys {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    if {$narrow && [llength [$net getITerms]] + [llength [$net getBTerms]] > $::late_spread_pins} {
      continue
    }
    foreach other [$net getITerms] {
      if {[$other getInst] ne $inst} {
        set point [pin_point $other]
        if {$point ne {}} {
          lappend xs [lindex $point 0]
          lappend ys [lindex $point 1]
        }
      }
    }
    foreach bterm [$net getBTerms] {
      set box [$bterm getBBox]
      lappend xs [$box xMin]
      lappend ys [$box yMin]
    }
  }
  if {[llength $xs] == 0} {
    return {}
  }
  return [list [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}] \
               [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]]
}

set core [$block getCoreArea]
proc put_inst {inst point} {
  lassign $point x y
  set x [expr {min(max($x, [$::core xMin]), [$::core xMax] - [[$inst getMaster] getWidth])}]
  set y [expr {min(max($y, [$::core yMin]), [$::core yMax] - [[$inst getMaster] getHeight])}]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}

set unplaced $new_insts
foreach narrow {1 0} {
  for {set pass 0} {$pass < 10 && [llength $unplaced] > 0} {incr pass} {
    set waiting {}
    foreach inst $unplaced {
      set point [neighbour_mean $inst $narrow]
      if {$point eq {}} {
        lappend waiting $inst
      } else {
        put_inst $inst $point
      }
    }
    set unplaced $waiting
  }
}
if {[llength $unplaced] > 0} {
  error "late_eco: [llength $unplaced] new cells have no placed neighbour"
}

for {set pass 0} {$pass < 5} {incr pass} {
  foreach inst $new_insts {
    set point [neighbour_mean $inst 1]
    if {$point ne {}} {
      put_inst $inst $point
    }
  }
}

# ============================================================================
# Constraints and parasitics
# ============================================================================
# As in the flow after the clock tree: scan_en left free, so that hold repair
# sees the shift paths, whose setup belongs to the 10 ns shift period.
set ::clock_tree_built 1
read_sdc $::env(PROJECT_SDC_FILE)
unset_case_analysis [get_ports scan_en]
set_false_path -setup -from [get_ports scan_en]
set_false_path -setup -to [get_pins -hierarchical */SI]
set_propagated_clock [all_clocks]
source $::env(SET_RC_TCL)

# Every net takes the placement estimate, old nets included, and the
# estimate is taken again after each legalization. Run 18 read the routed
# partition's extraction for the old nets and gave each new net only the
# capacitance of its first place, so the repair judged the change at
# +15.1 ps before the legalizer moved its cells, and the routed change
# missed setup by 575 ps. Estimates and extraction can't be mixed (EST-0104).
# On run 17's routed partition the estimate gives -4.4 ps on one endpoint
# (the enable of u_spill_gate from spill_valid) against +15.9 ps extracted.
proc late_timing {stage} {
  estimate_parasitics -placement
  set setup [sta::worst_slack -max -corner slow]
  set hold  [sta::worst_slack -min -corner fast]
  note [format "timing %-8s setup %7.1f ps  hold %6.1f ps  slew %5d  cap %4d" $stage \
          $setup $hold [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]
}

# ============================================================================
# Legalization
# ============================================================================
# Master and place of every cell of the routed partition, before any move
proc inst_key {inst} {
  return [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}

set new_names [dict create]
foreach inst $new_insts {
  dict set new_names [$inst getName] 1
}
set inst_before [dict create]
foreach inst [$block getInsts] {
  if {![dict exists $new_names [$inst getName]]} {
    dict set inst_before [$inst getName] [inst_key $inst]
  }
}

proc changed_insts {} {
  set changed {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {![dict exists $::inst_before $name] || [dict get $::inst_before $name] ne [inst_key $inst]} {
      lappend changed $inst
    }
  }
  return $changed
}

set_dont_use $::env(DONT_USE_CELLS)
set_placement_padding -global \
  -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)

# New, resized and moved cells are legalized with every other cell locked.
# They keep one site clear on each side, as in the top's ECO, where abutted
# hold buffers left a scan flop's SE pin without an access point (DRT-1231).
# The rows beside the read buffers of positions 1, 3, 5 and 7, between the
# two SRAM columns, are nearly full. Where the padding finds no room the
# cells are legalized without it, and where that fails too the unchanged
# logic cells may make room. Registers and cells on a clock net stay locked.
proc late_legalize {stage} {
  set changed [changed_insts]
  set changed_names [dict create]
  foreach inst $changed {
    dict set changed_names [$inst getName] 1
  }
  set locked {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![dict exists $changed_names [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  set padded {}
  foreach inst $changed {
    lappend padded [sta::find_instance [$inst getName]]
  }
  set_placement_padding -instances $padded -left 1 -right 1

  if {[catch {detailed_placement {*}[env_var_or_empty DETAIL_PLACEMENT_ARGS]}]} {
    set_placement_padding -instances $padded -left 0 -right 0
    set freed 0
    foreach inst $locked {
      if {[[$inst getMaster] isSequential]} {
        continue
      }
      set on_clock 0
      foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
          set on_clock 1
        }
      }
      if {!$on_clock} {
        $inst setPlacementStatus PLACED
        incr freed
      }
    }
    note "legalization $stage with padding failed; $freed unchanged logic cells may move"
    detailed_placement {*}[env_var_or_empty DETAIL_PLACEMENT_ARGS]
  }
  foreach inst $locked {
    if {[$inst getPlacementStatus] eq "LOCKED"} {
      $inst setPlacementStatus PLACED
    }
  }
  check_placement
  late_timing $stage
}

late_timing edit
late_legalize placed

# ============================================================================
# Repair
# ============================================================================
# Two rounds of repair on the legalized change. The second one repairs what
# the legalization of the first one's buffers moved.
foreach round {1 2} {
  repair_design_helper
  late_timing design$round

  repair_timing_helper -setup -skip_buffer_removal
  late_timing setup$round

  repair_timing_helper -hold
  late_timing hold$round

  late_legalize legal$round
}
set changed_insts [changed_insts]

# ============================================================================
# Nets to route again
# ============================================================================
set reroute [dict create]
foreach inst $changed_insts {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      dict set reroute [$net getName] 1
    }
  }
}
foreach name $new_net_names {
  dict set reroute $name 1
}
foreach name $old_net_names {
  if {[$block findNet $name] ne "NULL"} {
    dict set reroute $name 1
  }
}
set destroyed 0
foreach name [dict keys $reroute] {
  set net [$block findNet $name]
  if {$net ne "NULL" && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr destroyed
  }
}

set added   [dict create]
set resized [dict create]
foreach inst $changed_insts {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  if {![dict exists $inst_before $name]} {
    dict incr added $master
  } elseif {[lindex [dict get $inst_before $name] 0] ne $master} {
    dict incr resized $master
  }
}
note "cells added [tcl::mathop::+ 0 {*}[dict values $added]],\
 resized [tcl::mathop::+ 0 {*}[dict values $resized]],\
 moved or resized [llength $changed_insts]"
foreach master [lsort [dict keys $added]] {
  puts $report [format "  added   %-28s %5d" $master [dict get $added $master]]
}
foreach master [lsort [dict keys $resized]] {
  puts $report [format "  resized %-28s %5d" $master [dict get $resized $master]]
}
note "nets to route [dict size $reroute], $destroyed of them with wires destroyed"

# Every net keeps its guides, so detailed routing keeps the wires of the
# untouched nets (a net without guides loses its wires there)
global_route -end_incremental -allow_congestion -verbose \
  -congestion_report_file $::env(REPORTS_DIR)/late_congestion.rpt

foreach line $removed {
  puts $report "  removed $line"
}
# A short net of the change can come out of the incremental route without
# guides (17 in the development run on run 09, each within a few microns),
# and detailed routing leaves such a net open. It gets guides on M1 to M3
# over its pins and 2 um around them.
set tech [[ord::get_db] getTech]
set micron [$block getDbUnitsPerMicron]
set margin [expr {2 * $micron}]
set guided 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND} || [$net getWire] ne "NULL" || [llength [$net getGuides]] > 0
      || [llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
    continue
  }
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    set box [$iterm getBBox]
    lappend xs [$box xMin] [$box xMax]
    lappend ys [$box yMin] [$box yMax]
  }
  set area [odb::Rect]
  $area init [expr {[tcl::mathfunc::min {*}$xs] - $margin}] [expr {[tcl::mathfunc::min {*}$ys] - $margin}] \
             [expr {[tcl::mathfunc::max {*}$xs] + $margin}] [expr {[tcl::mathfunc::max {*}$ys] + $margin}]
  foreach {layer via} {M1 M2 M2 M3 M3 M3} {
    odb::dbGuide_create $net [$tech findLayer $layer] [$tech findLayer $via] $area 0
  }
  incr guided
}
note "nets given guides over their pins $guided"

close $report
orfs_write_db $::env(RESULTS_DIR)/5_4_eco_placed.odb
