# ============================================================================
# pin_tracks.tcl : ports that share a position move to a free track
# ============================================================================
# Run before global routing, which stops on two pins in one place (GRT-0080).
# The top's east channel holds the 260 scan ports in 8 um on M4 and M6, and
# the floorplan's even split put 130 of them on M6, which has 125 tracks
# there. Each signal port after the first on a position moves to the free
# track nearest to it on the same edge, on its own layer or another of the
# same direction (M3 to M7), within the span of that edge's pins.

set block [ord::get_db_block]
set tech  [[ord::get_db] getTech]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]

proc pin_edge {box die} {
  set xc [expr {([$box xMin] + [$box xMax]) / 2}]
  set yc [expr {([$box yMin] + [$box yMax]) / 2}]
  set distances [list \
    west  [expr {$xc - [$die xMin]}] east  [expr {[$die xMax] - $xc}] \
    south [expr {$yc - [$die yMin]}] north [expr {[$die yMax] - $yc}]]
  set best ""
  foreach {edge distance} $distances {
    if {$best eq "" || $distance < $best_distance} {
      set best $edge
      set best_distance $distance
    }
  }
  return $best
}

# Pins by edge, layer and position along the edge
set pins {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [[$box getTechLayer] getName]
      set edge  [pin_edge $box $die]
      if {$edge in {west east}} {
        set along [expr {([$box yMin] + [$box yMax]) / 2}]
      } else {
        set along [expr {([$box xMin] + [$box xMax]) / 2}]
      }
      lappend pins [list [$bterm getName] $edge $layer $along]
    }
  }
}

set used {}
set span {}
foreach pin $pins {
  lassign $pin name edge layer along
  dict lappend used "$edge $layer" $along
  if {![dict exists $span $edge]} {
    dict set span $edge [list $along $along]
  }
  lassign [dict get $span $edge] low high
  dict set span $edge [list [expr {min($low, $along)}] [expr {max($high, $along)}]]
}

set moved 0
set seen {}
foreach pin $pins {
  lassign $pin name edge layer along
  set key "$edge $layer $along"
  if {![dict exists $seen $key]} {
    dict set seen $key $name
    continue
  }
  set direction [[$tech findLayer $layer] getDirection]
  set candidates [list $layer]
  foreach other [$tech getLayers] {
    if {[$other getType] eq "ROUTING" && [$other getDirection] eq $direction &&
        [$other getName] ne $layer && [$other getRoutingLevel] >= 3 &&
        [$other getRoutingLevel] <= 7} {
      lappend candidates [$other getName]
    }
  }
  lassign [dict get $span $edge] low high
  set best ""
  foreach candidate $candidates {
    set grid [$block findTrackGrid [$tech findLayer $candidate]]
    set tracks [expr {$edge in {west east} ? [$grid getGridY] : [$grid getGridX]}]
    set taken [expr {[dict exists $used "$edge $candidate"] ? [dict get $used "$edge $candidate"] : {}}]
    foreach track $tracks {
      if {$track < $low || $track > $high || $track in $taken} {
        continue
      }
      set distance [expr {abs($track - $along)}]
      if {$best eq "" || $distance < $best_distance} {
        set best [list $candidate $track]
        set best_distance $distance
      }
    }
  }
  if {$best eq ""} {
    error "pin_tracks: no free track for $name on the $edge edge"
  }
  lassign $best new_layer track
  set width [expr {[[$tech findLayer $new_layer] getWidth] / double($dbu)}]
  set length 0.3
  set at [expr {$track / double($dbu)}]
  switch $edge {
    west  { set location [list [expr {[$die xMin] / double($dbu) + $length / 2}] $at]; set size [list $length $width] }
    east  { set location [list [expr {[$die xMax] / double($dbu) - $length / 2}] $at]; set size [list $length $width] }
    south { set location [list $at [expr {[$die yMin] / double($dbu) + $length / 2}]]; set size [list $width $length] }
    north { set location [list $at [expr {[$die yMax] / double($dbu) - $length / 2}]]; set size [list $width $length] }
  }
  place_pin -pin_name $name -layer $new_layer -location $location -pin_size $size
  dict lappend used "$edge $new_layer" $track
  dict set seen "$edge $new_layer $track" $name
  incr moved
  puts [format "pin_tracks: %s moved from %s at %.3f um to %s at %.3f um" $name $layer \
          [expr {$along / double($dbu)}] $new_layer $at]
}
puts "pin_tracks: $moved ports moved"
