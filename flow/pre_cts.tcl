# ============================================================================
# pre_cts.tcl : clock gates resized, SRAM clock pins held out
# ============================================================================
# The flow erases DETAIL_PLACEMENT_ARGS, a placement setting, before the tree
# step, so each legalization here and in post_cts.tcl had the stock reach
# (500 sites by 100 rows, about 27 um). A level that sets
# CTS_DETAIL_PLACEMENT_ARGS gives them its own.
if {[info exists ::env(CTS_DETAIL_PLACEMENT_ARGS)]} {
  set ::env(DETAIL_PLACEMENT_ARGS) $::env(CTS_DETAIL_PLACEMENT_ARGS)
}

# The RTL instantiates the smallest clock gate. Below it the tree builder
# then needs two buffer levels for a 64-bit bank, which puts the gated flops
# about 100 ps behind the others, so the gates are resized to the level's
# CLOCK_GATE_CELL first.
if {[info exists ::env(CLOCK_GATE_CELL)]} {
  set gate_master [[ord::get_db] findMaster $::env(CLOCK_GATE_CELL)]
  if {$gate_master eq "NULL"} {
    error "pre_cts: no master $::env(CLOCK_GATE_CELL)"
  }
  set gates 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]]} {
      $inst swapMaster $gate_master
      incr gates
    }
  }
  puts "pre_cts: $gates clock gates resized to $::env(CLOCK_GATE_CELL)"
}

# A clock gate whose registers spread wider than CLOCK_GATE_SPAN_UM is
# cloned, one clone for each slice of that width along the longer side of
# its registers' box, each with the gate's clock, enable and test enable.
# At the top the refill egress gates fed registers across the whole south
# strip (330 um), and their trees put those registers up to 300 ps apart.
if {[info exists ::env(CLOCK_GATE_SPAN_UM)]} {
  set block [ord::get_db_block]
  set span  [expr {$::env(CLOCK_GATE_SPAN_UM) * [$block getDbUnitsPerMicron]}]
  set clones 0
  set cloned 0
  foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} {
      continue
    }
    set gated [[$inst findITerm GCLK] getNet]
    if {$gated eq "NULL"} {
      continue
    }
    set sinks {}
    foreach iterm [$gated getITerms] {
      if {[$iterm isInputSignal]} {
        lassign [$iterm getAvgXY] found x y
        lappend sinks [list $x $y $iterm]
      }
    }
    if {[llength $sinks] < 2} {
      continue
    }
    set xs [lmap sink $sinks {lindex $sink 0}]
    set ys [lmap sink $sinks {lindex $sink 1}]
    set width  [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set axis [expr {$width >= $height ? 0 : 1}]
    set extent [expr {max($width, $height)}]
    if {$extent <= $span} {
      continue
    }
    set slices [expr {int(ceil(double($extent) / $span))}]
    set sinks [lsort -integer -index $axis $sinks]
    set size [expr {int(ceil(double([llength $sinks]) / $slices))}]
    # The gate keeps the first slice, each clone takes one of the others
    for {set slice 1} {$slice < $slices} {incr slice} {
      set members [lrange $sinks [expr {$slice * $size}] [expr {($slice + 1) * $size - 1}]]
      if {[llength $members] == 0} {
        continue
      }
      set clone [odb::dbInst_create $block [$inst getMaster] "[$inst getName]_clone_$slice"]
      foreach pin {CLK ENA SE} {
        [$clone findITerm $pin] connect [[$inst findITerm $pin] getNet]
      }
      set net [odb::dbNet_create $block "[$gated getName]_clone_$slice"]
      $net setSigType CLOCK
      [$clone findITerm GCLK] connect $net
      set sum_x 0
      set sum_y 0
      foreach member $members {
        lassign $member x y iterm
        $iterm disconnect
        $iterm connect $net
        incr sum_x $x
        incr sum_y $y
      }
      $clone setLocation [expr {$sum_x / [llength $members]}] [expr {$sum_y / [llength $members]}]
      $clone setPlacementStatus PLACED
      incr clones
    }
    incr cloned
  }
  puts "pre_cts: $cloned clock gates wider than $::env(CLOCK_GATE_SPAN_UM) um cloned into $clones more"
}

# The regions only guide placement. The legalizer keeps the cells of no group
# out of them, which stopped the tree step on clock buffers that the tree
# builder put in the overflow engine's region (DPL-0036, in the flow's own
# legalization right after the tree). The placed cells stay where they are,
# and the regions are removed.
set block [ord::get_db_block]
set regions 0
foreach group [$block getGroups] {
  set region [$group getRegion]
  if {$region ne "NULL"} {
    odb::dbGroup_destroy $group
    odb::dbRegion_destroy $region
    incr regions
  }
}
puts "pre_cts: $regions placement regions removed"
detailed_placement {*}[env_var_or_empty DETAIL_PLACEMENT_ARGS]

# The tree builder puts macros and clock gates on a tree of their own and
# delays the flop tree behind it by the macros' insertion delay, but not the
# flops behind the clock gates: at the top, with the partitions' 308 ps on
# that tree, the gated flops were clocked 280 ps before the others. The
# macros' clock pins are therefore disconnected here, so that the tree holds
# only flops and clock gates. post_cts.tcl joins the SRAMs to the flop tree
# and feeds the partitions from the clock root, delayed by what their own
# trees leave to balance.

set ::sram_clock_nets {}
set ::partition_clock_nets {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    continue
  }
  set pin [$inst findITerm clk]
  if {$pin eq "NULL" || [$pin getNet] eq "NULL"} {
    error "pre_cts: macro [$inst getName] has no connected clk pin"
  }
  if {[string match fakeram* [$master getName]]} {
    dict set ::sram_clock_nets [$inst getName] [[$pin getNet] getName]
  } else {
    dict set ::partition_clock_nets [$inst getName] [[$pin getNet] getName]
  }
  $pin disconnect
}
puts "pre_cts: [dict size $::sram_clock_nets] SRAM and\
 [dict size $::partition_clock_nets] partition clock pins held out of the tree"
