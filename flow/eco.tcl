# ============================================================================
# eco.tcl : slew, capacitance, setup and hold repair on a routed database
# ============================================================================
# Run through ORFS (make run RUN_SCRIPT=...) in a FLOW_VARIANT of its own, so
# that its results land beside, not over, the routed stage it starts from:
#   ECO_START      the routed and filled database (6_final.odb)
#   ECO_SPEF       its extracted parasitics (6_final.spef of the same run)
#   ECO_DRC_REPORT the routed stage's DRC report, whose nets are routed
#                  again even if no pin changed (a short that detailed
#                  routing left); optional
# It writes 5_4_eco_placed.odb of the variant, which eco_route.tcl routes.
#
# One round, as for a metal and placement ECO: remove the fillers, open an
# incremental global route, repair with the extracted parasitics, legalize only
# the new and resized cells, destroy the wires of every net whose pins changed
# or moved and close the global route.

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl

foreach var {ECO_START ECO_SPEF} {
  if {![file exists $::env($var)]} {
    error "eco: $var $::env($var) does not exist"
  }
}
read_db $::env(ECO_START)
set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Constraints and parasitics
# ----------------------------------------------------------------------------
# The constraints are the source SDC read with the tree built, as after the
# clock tree step (post_cts.tcl): scan_en is left free, so that hold repair
# also sees the shift paths into the scan inputs, whose setup belongs to the
# shift mode's 10 ns period.
set ::clock_tree_built 1
read_sdc $::env(PROJECT_SDC_FILE)
unset_case_analysis [get_ports scan_en]
set_false_path -setup -from [get_ports scan_en]
set_false_path -setup -to [get_pins -hierarchical */SI]
set_propagated_clock [all_clocks]
source $::env(SET_RC_TCL)

# One extraction serves both corners, as in the flow's final report, but it
# is read for each corner, so that the fast corner's hold sees it too.
foreach corner $::env(CORNERS) {
  log_cmd read_spef -corner $corner $::env(ECO_SPEF)
}

proc eco_report {stage} {
  set setup [sta::worst_slack -max -corner slow]
  set hold  [sta::worst_slack -min -corner fast]
  puts [format "eco %-8s setup %7.1f ps  hold %6.1f ps  slew %5d  cap %4d" $stage \
          $setup $hold [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]
}
eco_report start

# ----------------------------------------------------------------------------
# What the repair may change
# ----------------------------------------------------------------------------
# Each instance's master and place, and each net's pins, before the repair
proc inst_key {inst} {
  return [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}
proc net_key {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  return [lsort $pins]
}
set inst_before [dict create]
foreach inst [$block getInsts] {
  dict set inst_before [$inst getName] [inst_key $inst]
}
set net_before [dict create]
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} {
    dict set net_before [$net getName] [net_key $net]
  }
}

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------
# The flow's cell bars, padding and routing layers, as in its own stages
set_dont_use $::env(DONT_USE_CELLS)
set_placement_padding -global \
  -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
set_routing_layers -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# Where the level sets ECO_FULL_GLOBAL_ROUTE to 1, the nets that the repair
# changes get their guides from one global route after it (below) instead of
# the incremental pair. The incremental route rebuilds the grid's usage from
# the routed wires, whose overflow cannot reach zero, and keeps iterating: on
# run 29's top (7,760 nets) it had not ended after 1 h 20 min, and it does not
# honour -congestion_iterations. A global route of the same database routes
# only the nets without wires (9,324 there) within its bounded extra
# iterations, in 19 minutes, and every other net keeps its guides.
set eco_full_global_route [env_var_equals ECO_FULL_GLOBAL_ROUTE 1]

remove_fillers
if {!$eco_full_global_route} {
  global_route -start_incremental
}

# The flow's port buffering skips inputs under case analysis (test_mode), so
# such a port that still meets a logic cell directly gets a buffer beside its
# pin here; run 11 left test_mode's wire to both reset synchronizers at
# 600 ps of slew. Clock ports are left to the tree.
set port_buffer [[ord::get_db] findMaster BUFx4_ASAP7_75t_R]
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {[$bterm getIoType] ne "INPUT" || $net eq "NULL" || [$bterm getName] in $clock_ports} {
    continue
  }
  set direct 0
  foreach iterm [$net getITerms] {
    set master [[$iterm getInst] getMaster]
    if {![$master isBlock] && ![string match BUF* [$master getName]]} {
      set direct 1
    }
  }
  if {!$direct} {
    continue
  }
  set name [string map {[ _ ] {}} [$bterm getName]]
  set buffer [odb::dbInst_create $block $port_buffer "${name}_eco_port_buffer"]
  set inner [odb::dbNet_create $block "${name}_eco_port"]
  foreach iterm [$net getITerms] {
    $iterm disconnect
    $iterm connect $inner
  }
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $inner
  set box [$bterm getBBox]
  set core [$block getCoreArea]
  $buffer setLocation [expr {min(max([$box xMin], [$core xMin]), [$core xMax] - [[$buffer getMaster] getWidth])}] \
    [expr {min(max([$box yMin], [$core yMin]), [$core yMax] - [[$buffer getMaster] getHeight])}]
  $buffer setPlacementStatus PLACED
  puts "eco: input [$bterm getName] buffered beside its pin"
}

# Slew and capacitance at the slow corner, with the flow's margins
repair_design_helper
eco_report design

# Setup at the slow corner with the flow's margin (SETUP_SLACK_MARGIN). The
# SDC read above places the port budgets on the routed clock tree, as
# sign-off does, while the flow's own repair after global routing kept the
# reference pin chosen at the tree step (partition run 16: +8.7 ps in the
# flow's report, -1.1 ps at sign-off on one input bit).
#
# On the late change's layout the repair stopped with RSZ-0074 on an
# unchanged net of 18 pins whose global route it could not rebuild (found
# route to 1 pin of 17). Setup repair then ends where it stopped, and hold
# repair, legalization and the reroute go on.
if {[catch {repair_timing_helper -setup} message]} {
  puts "eco: setup repair stopped: $message"
}
eco_report setup

# Hold at the fast corner with the flow's margin (HOLD_SLACK_MARGIN, in ps),
# without giving up setup. Where the level sets HOLD_DELAY_CELLS, as for its
# tree step (post_cts.tcl), the repair may use those delay cells too: at the
# top, chains of BUFx2 keep about half of their SS delay at FF, and run 24's
# tree step left -40.7 ps on them, where a repair with the HB cells reached
# -8.1 ps. The partition sets none, and its repair is as before.
if {[info exists ::env(HOLD_DELAY_CELLS)]} {
  unset_dont_use $::env(HOLD_DELAY_CELLS)
}
repair_timing_helper -hold
if {[info exists ::env(HOLD_DELAY_CELLS)]} {
  set_dont_use $::env(HOLD_DELAY_CELLS)
}
eco_report hold

# ----------------------------------------------------------------------------
# Cells under a cluster of DRC markers
# ----------------------------------------------------------------------------
# Where the level sets ECO_SPREAD_MARKERS, the routed stage's DRC report is
# binned into square tiles of ECO_SPREAD_TILE um. The logic cells whose
# centre lies in a tile with at least that many markers are moved away from
# the centre of their group of touching tiles by ECO_SPREAD_FACTOR, and are
# then legalized with ECO_SPREAD_SITES sites clear on each side, so that
# their pins and the wires that end on them spread over a larger area; each
# of their nets is routed again (below). Registers, cells on a clock net and
# fixed cells stay where they are.
proc eco_spread_cells {block report} {
  set tile   [expr {double($::env(ECO_SPREAD_TILE))}]
  set factor [expr {double($::env(ECO_SPREAD_FACTOR))}]
  set dbu    [$block getDbUnitsPerMicron]
  set counts [dict create]
  set handle [open $report]
  foreach line [split [read $handle] "\n"] {
    if {[regexp {bbox = \(\s*([-0-9.]+),\s*([-0-9.]+)\s*\) - \(\s*([-0-9.]+),\s*([-0-9.]+)\s*\)} \
           $line -> x0 y0 x1 y1]} {
      dict incr counts [list [expr {int(floor(($x0 + $x1) / 2.0 / $tile))}] \
                             [expr {int(floor(($y0 + $y1) / 2.0 / $tile))}]]
    }
  }
  close $handle
  # Tiles over the bar, grouped where they touch (edge or corner)
  set group [dict create]
  set groups 0
  dict for {key markers} $counts {
    if {$markers < $::env(ECO_SPREAD_MARKERS) || [dict exists $group $key]} {
      continue
    }
    incr groups
    set queue [list $key]
    dict set group $key $groups
    while {[llength $queue] > 0} {
      set queue [lassign $queue current]
      lassign $current i j
      puts [format "eco: %d DRC markers in the tile at x %.1f um, y %.1f um (group %d)" \
              [dict get $counts $current] [expr {$i * $tile}] [expr {$j * $tile}] $groups]
      foreach di {-1 0 1} {
        foreach dj {-1 0 1} {
          set next [list [expr {$i + $di}] [expr {$j + $dj}]]
          if {[dict exists $counts $next] && ![dict exists $group $next]
              && [dict get $counts $next] >= $::env(ECO_SPREAD_MARKERS)} {
            dict set group $next $groups
            lappend queue $next
          }
        }
      }
    }
  }
  # The cells of each group and their centre
  set cells {}
  set members [dict create]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master isSequential] || [$master getType] ne "CORE"
        || [$inst getPlacementStatus] ne "PLACED"} {
      continue
    }
    set on_clock 0
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
        set on_clock 1
      }
    }
    set box [$inst getBBox]
    set key [list [expr {int(floor(([$box xMin] + [$box xMax]) / 2.0 / $dbu / $tile))}] \
                  [expr {int(floor(([$box yMin] + [$box yMax]) / 2.0 / $dbu / $tile))}]]
    if {$on_clock || ![dict exists $group $key]} {
      continue
    }
    lappend cells $inst
    dict lappend members [dict get $group $key] $inst
  }
  dict for {id insts} $members {
    set sx 0.0
    set sy 0.0
    foreach inst $insts {
      set box [$inst getBBox]
      set sx [expr {$sx + ([$box xMin] + [$box xMax]) / 2.0}]
      set sy [expr {$sy + ([$box yMin] + [$box yMax]) / 2.0}]
    }
    set cx [expr {$sx / [llength $insts]}]
    set cy [expr {$sy / [llength $insts]}]
    foreach inst $insts {
      lassign [$inst getLocation] x y
      $inst setLocation [expr {round($cx + $factor * ($x - $cx))}] [expr {round($cy + $factor * ($y - $cy))}]
    }
    puts [format "eco: group %d, %d cells about (%.1f, %.1f) um moved out by %.2f" $id \
            [llength $insts] [expr {$cx / $dbu}] [expr {$cy / $dbu}] $factor]
  }
  puts "eco: [llength $cells] cells in [dict size $group] tiles are legalized again\
 $::env(ECO_SPREAD_SITES) sites apart"
  return $cells
}

# ----------------------------------------------------------------------------
# Legalize the new, resized and spread cells only
# ----------------------------------------------------------------------------
set spread {}
if {[env_var_exists_and_non_empty ECO_SPREAD_MARKERS] && [env_var_exists_and_non_empty ECO_DRC_REPORT]} {
  set spread [eco_spread_cells $block $::env(ECO_DRC_REPORT)]
}
set changed_insts {}
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $inst_before $name] || [dict get $inst_before $name] ne [inst_key $inst]} {
    lappend changed_insts $inst
  } elseif {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
# New and resized cells keep one site clear on each side. Abutted against the
# flops whose D and SI they delay, run 12's hold buffers left a scan flop's SE
# pin without an access point (DRT-1231), twice, even with its net rerouted.
set padded {}
foreach inst $changed_insts {
  lappend padded [sta::find_instance [$inst getName]]
}
set_placement_padding -instances $padded -left 1 -right 1
if {[llength $spread] > 0} {
  set spread_names {}
  foreach inst $spread {
    lappend spread_names [sta::find_instance [$inst getName]]
  }
  set_placement_padding -instances $spread_names \
    -left $::env(ECO_SPREAD_SITES) -right $::env(ECO_SPREAD_SITES)
}
# Where the free sites are too few for the padding (the late change's 4,400
# cells in the partition), the cells are legalized without it.
# Where that fails too, the unchanged logic cells nearby may make room: the
# registers and every cell on a clock net stay locked.
if {[catch {detailed_placement {*}[env_var_or_empty DETAIL_PLACEMENT_ARGS]}]} {
  puts "eco: legalization with padding failed; retried without it"
  set_placement_padding -instances $padded -left 0 -right 0
  if {[catch {detailed_placement {*}[env_var_or_empty DETAIL_PLACEMENT_ARGS]}]} {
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
    puts "eco: legalization failed again; $freed unchanged logic cells may move"
    detailed_placement {*}[env_var_or_empty DETAIL_PLACEMENT_ARGS]
  }
}
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement

# ----------------------------------------------------------------------------
# Nets to route again
# ----------------------------------------------------------------------------
# A net is routed again if its pins changed, or if one of its instances is
# new, resized or moved (the legalizer may move a new cell's neighbours only
# if they were not locked, and they were).
set reroute [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $inst_before $name] || [dict get $inst_before $name] ne [inst_key $inst]} {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        dict set reroute [$net getName] 1
      }
    }
  }
}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$net getName]
  if {![dict exists $net_before $name] || [dict get $net_before $name] ne [net_key $net]} {
    dict set reroute $name 1
  }
}
# Nets named in the routed stage's last DRC report (a short that detailed
# routing left) are routed again too
if {[env_var_exists_and_non_empty ECO_DRC_REPORT]} {
  set handle [open $::env(ECO_DRC_REPORT)]
  set markers 0
  foreach line [split [read $handle] "\n"] {
    if {[string match "violation type:*" $line]} {
      incr markers
    }
    foreach {-> name} [regexp -all -inline {net:(\S+)} $line] {
      # The database keeps a bus bit's brackets escaped, as the report does
      set net [$block findNet $name]
      if {$net eq "NULL"} {
        set net [$block findNet [string map {\\ {}} $name]]
      }
      if {$net eq "NULL"} {
        error "eco: $::env(ECO_DRC_REPORT) names no net $name"
      }
      set name [$net getName]
      dict set reroute $name 1
      puts "eco: $name is in the routed stage's DRC report"
    }
  }
  close $handle
  puts "eco: $markers DRC markers in $::env(ECO_DRC_REPORT)"
}
set destroyed 0
foreach name [dict keys $reroute] {
  set net [$block findNet $name]
  if {$net ne "NULL" && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr destroyed
  }
}
puts "eco: [llength $changed_insts] instances new, resized or moved;\
 [dict size $reroute] nets to route, $destroyed of them with wires destroyed"

# The grid's usage is rebuilt from the routed wires, which fill some cells past
# the global router's own capacity, so it reports congestion that detailed
# routing has already met; only the nets above get new guides.
if {$eco_full_global_route} {
  global_route -allow_congestion -verbose -congestion_iterations 30 \
    -congestion_report_file $::env(REPORTS_DIR)/eco_congestion.rpt
} else {
  global_route -end_incremental -allow_congestion -verbose \
    -congestion_report_file $::env(REPORTS_DIR)/eco_congestion.rpt
}

# Every net keeps its guides: detailed routing takes the wires of the nets
# that have guides as they are, and routes those without wires. A net without
# guides loses its wires there (run 12's first route kept guides only for the
# changed nets and came back with 144,700 nets unrouted).
orfs_write_db $::env(RESULTS_DIR)/5_4_eco_placed.odb
