# ============================================================================
# regions.tcl : cells added inside a unit's region join its group
# ============================================================================
# The legalizer keeps cells of no group out of every region, so a cell that
# was added inside a unit's region (a leaf, repair or hold buffer) joins that
# region's group before each legalization.
proc join_region_groups {} {
  set block [ord::get_db_block]
  set regions {}
  foreach group [$block getGroups] {
    set region [$group getRegion]
    if {$region ne "NULL"} {
      lappend regions $group [$region getBoundaries]
    }
  }
  set joined 0
  foreach inst [$block getInsts] {
    if {[$inst getGroup] ne "NULL" || [[$inst getMaster] isBlock] || [$inst isFixed]} {
      continue
    }
    lassign [$inst getLocation] x y
    foreach {group boxes} $regions {
      foreach box $boxes {
        if {$x >= [$box xMin] && $x < [$box xMax] && $y >= [$box yMin] && $y < [$box yMax]} {
          $group addInst $inst
          incr joined
          break
        }
      }
      if {[$inst getGroup] ne "NULL"} {
        break
      }
    }
  }
  return $joined
}
