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
