# ============================================================================
# pre_final_report.tcl : strap resistance, net names apart from instances
# ============================================================================
# The platform gives M8 and M9 no resistance, and the top's grid ends there,
# so the final report's drop analysis stops (PSM-0021). They take the values
# of the kit's extraction rules.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

# A net may not share an instance's name in the written netlist. Run 11's
# clock tree step gave the partitions' clock delay buffers and their output
# nets one name (12 nets), so those nets take a suffix here.
set block [ord::get_db_block]
set renamed 0
foreach net [$block getNets] {
  set name [$net getName]
  if {[$block findInst $name] ne "NULL"} {
    $net rename "${name}_net"
    incr renamed
  }
}
puts "pre_final_report: $renamed nets renamed apart from instances"

# The final report ties the supply pins of the cells that the tree step and
# the repairs added (global_connect), but global_connect passes over
# instances marked dont_touch, and the tree step marks the clock tree's
# buffers so (post_cts.tcl, CLOCK_TREE_FIRM). Run 29's routed top had 4,996
# such buffers with VDD and VSS on no net. They are tied here with the mark
# lifted for the call, and marked again.
set held {}
foreach inst [$block getInsts] {
  if {[$inst isDoNotTouch]} {
    lappend held $inst
    $inst setDoNotTouch 0
  }
}
global_connect
foreach inst $held {
  $inst setDoNotTouch 1
}
set floating 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      incr floating
    }
  }
}
puts "pre_final_report: supplies tied on [llength $held] dont_touch cells, $floating supply pins left on no net"
if {$floating > 0} {
  error "pre_final_report: $floating supply pins are on no net"
}
