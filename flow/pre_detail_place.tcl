# ============================================================================
# pre_detail_place.tcl : region groups, input buffers, padding
# ============================================================================
# Placement adds port buffers and repair buffers after the floorplan made the
# regions. Those that the global placer put inside a region would otherwise
# have to leave it, and the overflow pins' buffers at the north edge lay
# deeper in the overflow engine's region than the legalizer reaches
# (DPL-0036 on 139 of them).
source [file join [file dirname [info script]] regions.tcl]
puts "pre_detail_place: [join_region_groups] cells joined a region"

source [file join [file dirname [info script]] repack partition_inputs.tcl]
puts "pre_detail_place: [isolate_stacked_inputs BUFx2_ASAP7_75t_L 2.5 1.5 8] partition inputs buffered"

# Repair buffers that the placer left over a partition, beyond the
# legalizer's reach from the spine rows (DPL-0036 on a scan input buffer
# 18 um inside u_part2 in run 14), are moved to the partition's spine edge at
# their height.
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]
set spine_x [expr {([$core xMin] + [$core xMax]) / 2}]
set clearance [expr {round(2.5 * $dbu)}]
set partition_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "lane_partition"} {
    lappend partition_boxes [$inst getBBox]
  }
}
set moved 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || [$inst isFixed]} {
    continue
  }
  lassign [$inst getLocation] x y
  foreach box $partition_boxes {
    if {$x >= [$box xMin] && $x < [$box xMax] && $y >= [$box yMin] && $y < [$box yMax]} {
      if {[$box xMax] <= $spine_x} {
        set x [expr {[$box xMax] + $clearance}]
      } else {
        set x [expr {[$box xMin] - $clearance - [[$inst getMaster] getWidth]}]
      }
      $inst setLocation $x $y
      incr moved
      break
    }
  }
}
puts "pre_detail_place: $moved cells moved off the partitions to the spine edge"

# ----------------------------------------------------------------------------
# Padding of pin-dense logic
# ----------------------------------------------------------------------------
# PLACE_PAD_INSTANCES lists name patterns whose cells the legalizer keeps
# PLACE_PAD_SITES sites apart on each side. The allocator's steering and
# rank logic packed about 25 cell pins per um2 into the spine's edges, and
# detailed routing of run 22 could not reach them (end-of-line and short
# markers on M2 to M4 with no global overflow).
if {[info exists ::env(PLACE_PAD_INSTANCES)]} {
  set padded 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || [$inst isFixed]} {
      continue
    }
    # Where PLACE_PAD_MIN_PINS is set, only cells with at least that many
    # signal pins are padded
    if {[info exists ::env(PLACE_PAD_MIN_PINS)]} {
      set signal_pins 0
      foreach mterm [[$inst getMaster] getMTerms] {
        if {[$mterm getSigType] ni {POWER GROUND}} {
          incr signal_pins
        }
      }
      if {$signal_pins < $::env(PLACE_PAD_MIN_PINS)} {
        continue
      }
    }
    foreach pattern $::env(PLACE_PAD_INSTANCES) {
      if {[string match $pattern [$inst getName]]} {
        dpl::set_padding_inst $inst $::env(PLACE_PAD_SITES) $::env(PLACE_PAD_SITES)
        incr padded
        break
      }
    }
  }
  puts "pre_detail_place: $padded cells padded by $::env(PLACE_PAD_SITES) sites on each side"
}
