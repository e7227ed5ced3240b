# ============================================================================
# steering_place.tcl : steering drive registers beside their partition pins
# ============================================================================
# After global placement each steering drive register (lane select, slot and
# valid of one position) is moved beside the partition pin that it drives,
# 3 um into the spine. Position k belongs to partition k / 8 and takes select
# bits 5k to 5k + 4, slot bits 6k to 6k + 5 and valid bit k. Small regions
# for them made the global placer diverge (GPL-0305), so they are placed here
# and only legalized later.

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set inset [expr {round(3.0 * $dbu)}]

set field_width {sel 5 slot 6 valid 1}
set moved 0
foreach inst [$block getInsts] {
  set name [string map {\\ {}} [$inst getName]]
  if {![regexp {^u_spill_ingress/part_spill_(sel|slot|valid)\[([0-9]+)\]} $name -> field bit]} {
    continue
  }
  set width     [dict get $field_width $field]
  set partition [expr {$bit / ($width * 8)}]
  set local     [expr {$bit - $partition * $width * 8}]
  set target    [$block findInst u_part$partition]
  if {$target eq "NULL"} {
    error "steering_place: no partition u_part$partition for $name"
  }
  set pin [$target findITerm "spill_${field}\[$local\]"]
  if {$pin eq "NULL"} {
    error "steering_place: u_part$partition has no pin spill_${field}\[$local\]"
  }
  lassign [$pin getAvgXY] found pin_x pin_y
  set box [$target getBBox]
  set centre [expr {([$box xMin] + [$box xMax]) / 2}]
  if {$pin_x > $centre} {
    set x [expr {[$box xMax] + $inset}]
  } else {
    set x [expr {[$box xMin] - $inset - [[$inst getMaster] getWidth]}]
  }
  $inst setLocation $x $pin_y
  $inst setPlacementStatus PLACED
  incr moved
}
if {$moved == 0} {
  error "steering_place: no steering drive registers found"
}
puts "steering_place: $moved steering drive registers moved beside their partition pins"
