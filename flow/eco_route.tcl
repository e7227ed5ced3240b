# ============================================================================
# eco_route.tcl : detailed routing, fill and supplies after the ECO repair
# ============================================================================
# Run through ORFS (make run RUN_SCRIPT=...) in the ECO's flow variant, after
# eco.tcl. It reads that step's 5_4_eco_placed.odb, whose changed nets have no
# wires, routes them in detail, repairs antennas, fills the rows
# and connects the supplies, and writes 6_1_fill.odb with the constraints of
# the routed stage it started from (ECO_SDC), for ORFS's final report and GDS.

source $::env(SCRIPTS_DIR)/util.tcl
# Liberty gives the timer the cells, whose instances the padding names
source $::env(SCRIPTS_DIR)/read_liberty.tcl

if {![file exists $::env(ECO_SDC)]} {
  error "eco_route: ECO_SDC $::env(ECO_SDC) does not exist"
}
read_db $::env(RESULTS_DIR)/5_4_eco_placed.odb
set block [ord::get_db_block]

set_placement_padding -global \
  -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
set_routing_layers -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

set route_args ""
append_env_var route_args dbProcessNode -db_process_node 1
append_env_var route_args VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
append_env_var route_args VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
append_env_var route_args DISABLE_VIA_GEN -disable_via_gen 0
append_env_var route_args DETAILED_ROUTE_END_ITERATION -droute_end_iter 1
set route_args [concat $route_args [list -verbose 1 \
  -output_drc $::env(REPORTS_DIR)/eco_route_drc.rpt \
  -output_maze $::env(RESULTS_DIR)/eco_maze.log]]

# ----------------------------------------------------------------------------
# A pin without an access point
# ----------------------------------------------------------------------------
# Detailed routing can stop (DRT-1231) on a pin that it finds no access point
# for. In run 12 that was the SE pin of a scan flop whose D and SI nets were
# rerouted, on every attempt, whether its own net was rerouted or not and with
# the ECO's new cells kept a site away, while the same flop, neighbours and
# pin had routed in run 11. Such a cell is moved to another legal place, with
# every other cell held, and all its nets are routed again; up to three times.
# The pin's name is only in the message, which the run's log holds.
proc eco_unreachable_pins {} {
  set handle [open "$::env(LOG_DIR)/$::env(RUN_LOG_NAME_STEM).log"]
  set pins [regexp -all -inline {Pin (\S+) does not have access point} [read $handle]]
  close $handle
  return [lsort -unique [dict values $pins]]
}
proc eco_find_inst {name} {
  set block [ord::get_db_block]
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    set inst [$block findInst [string map {\\ {}} $name]]
  }
  if {$inst eq "NULL"} {
    error "eco_route: no instance $name"
  }
  return $inst
}
proc eco_move_and_reroute {insts} {
  set block [ord::get_db_block]
  set locked {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && $inst ni $insts} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  set padded {}
  foreach inst $insts {
    lappend padded [sta::find_instance [$inst getName]]
  }
  set_placement_padding -instances $padded -left 2 -right 2
  global_route -start_incremental
  detailed_placement {*}[env_var_or_empty DETAIL_PLACEMENT_ARGS]
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  set nets {}
  foreach inst $insts {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
        continue
      }
      # reconnecting a pin marks its net for the incremental global route
      $iterm disconnect
      $iterm connect $net
      lappend nets $net
    }
    puts "eco_route: [$inst getName] moved to [$inst getLocation]"
  }
  global_route -end_incremental -allow_congestion
  foreach net [lsort -unique $nets] {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  check_placement
}

set attempt 0
set seen {}
while {[catch {log_cmd detailed_route {*}$route_args} message]} {
  if {![string match *DRT-1231* $message] || [incr attempt] > 3} {
    error $message
  }
  set insts {}
  foreach pin [eco_unreachable_pins] {
    if {$pin ni $seen} {
      lappend seen $pin
      lappend insts [eco_find_inst [string range $pin 0 [expr {[string last / $pin] - 1}]]]
      puts "eco_route: $pin has no access point"
    }
  }
  if {[llength $insts] == 0} {
    error "eco_route: DRT-1231 again on pins already moved"
  }
  eco_move_and_reroute [lsort -unique $insts]
}
orfs_write_db $::env(RESULTS_DIR)/5_5_eco_routed.odb

# ----------------------------------------------------------------------------
# Antennas, fill, supplies
# ----------------------------------------------------------------------------
set iteration 0
while {[check_antennas] && $iteration < $::env(MAX_REPAIR_ANTENNAS_ITER_DRT)} {
  repair_antennas
  detailed_route {*}$route_args
  incr iteration
}
check_antennas -report_file $::env(REPORTS_DIR)/eco_antennas.log

filler_placement $::env(FILL_CELLS)
check_placement
global_connect

if {![design_is_routed]} {
  error "eco_route: the design has unrouted nets"
}

orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
file copy -force $::env(ECO_SDC) $::env(RESULTS_DIR)/6_1_fill.sdc
file copy -force $::env(ECO_SDC) $::env(RESULTS_DIR)/5_route.sdc
