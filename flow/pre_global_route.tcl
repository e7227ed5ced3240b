# ============================================================================
# pre_global_route.tcl : free port tracks, plain clock nets, layer margins
# ============================================================================
source [file join [file dirname [info script]] pin_tracks.tcl]

# The tree builder gives its nets a non-default rule (double spacing). At the
# top, with 1,908 clock nets, global routing met overflow and then dropped the
# rules one net at a time, each with another pass over the whole design: 13 of
# 30 passes took an hour in run 10. The clock nets are routed on the default
# rule instead.
set cleared 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getNonDefaultRule] ne "NULL"} {
    $net setNonDefaultRule NULL
    incr cleared
  }
}
puts "pre_global_route: non-default rule taken off $cleared nets"

# The platform keeps 25% of every layer in reserve. M5 and M7 carry no cell
# pins above the rows, so GRT_LAYER_ADJUSTMENTS can lower their reserve.
if {[info exists ::env(GRT_LAYER_ADJUSTMENTS)]} {
  foreach {layer adjustment} $::env(GRT_LAYER_ADJUSTMENTS) {
    set_global_routing_layer_adjustment $layer $adjustment
    puts "pre_global_route: $layer keeps [expr {round($adjustment * 100)}]% in reserve"
  }
}

# ----------------------------------------------------------------------------
# Repair after global routing
# ----------------------------------------------------------------------------
# The flow repairs setup and hold after global routing in one call with no
# iteration limit. On run 20 setup repair stayed at -139.2 ps for 420
# iterations (40 minutes), so with GRT_SETUP_ITERATIONS set it stops after
# that many, and hold repair follows as its own call.
#
# The hold repair of run 20's second attempt fixed 2,153 endpoints down to
# -51 ps of total slack in its first 950 iterations (about 1,180 buffers),
# and then kept adding buffers for one scan input (-19.4 ps) that it never
# changed, until the incremental global route after it failed with GRT-0232.
# -max_iterations did not end it (run 22). GRT_HOLD_ITERATIONS = 0 leaves
# hold to the routed-database ECO stage (eco.tcl), which reads extracted
# parasitics; any other value is passed to the hold repair as its limit.
if {[info exists ::env(GRT_SETUP_ITERATIONS)]} {
  rename repair_timing_helper flow_repair_timing_helper
  proc repair_timing_helper {args} {
    if {[llength $args] > 0} {
      return [flow_repair_timing_helper {*}$args]
    }
    flow_repair_timing_helper -setup -max_iterations $::env(GRT_SETUP_ITERATIONS)

    # Setup repair resizes drivers and leaves slew and capacitance
    # violations behind it (run 22: 661 slew pins in the stage's report).
    # GRT_REPAIR_DESIGN_AGAIN = 1 repairs them here, before the incremental
    # route, rather than on the routed database.
    if {[info exists ::env(GRT_REPAIR_DESIGN_AGAIN)] && $::env(GRT_REPAIR_DESIGN_AGAIN)} {
      repair_design_helper
    }
    if {![info exists ::env(GRT_HOLD_ITERATIONS)]} {
      flow_repair_timing_helper -hold
    } elseif {$::env(GRT_HOLD_ITERATIONS) > 0} {
      flow_repair_timing_helper -hold -max_iterations $::env(GRT_HOLD_ITERATIONS)
    } else {
      puts "pre_global_route: no hold repair here (GRT_HOLD_ITERATIONS 0)"
    }
  }
}
