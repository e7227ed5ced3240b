# ============================================================================
# pre_global_route.tcl : ports on free tracks, clock nets without NDRs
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
