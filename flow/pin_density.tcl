# ============================================================================
# pin_density.tcl : cell pins per um2 of a placed or routed level
# ============================================================================
# A report, not a check. Detailed routing of runs 22 and 24 could not clear its
# markers where the allocator's steering packed 20 to 31 cell pins per um2
# against the west partitions' pin edge, while run 12 routed as many pins in
# the middle of the spine. The report gives, for DENSITY_DATABASE:
#   - the standard cells' pins in 10 um bins: the densest bins and the number
#     of bins over 1,500 to 3,000 pins;
#   - for each block instance (the partitions), its pins per um2 in strips
#     4 um wide and 20 um high beside its edge that faces the core's centre,
#     from the edge inwards, with the densest strip.
# Each cell counts at its centre.

read_db $::env(DENSITY_DATABASE)
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]
set centre_x [expr {([$core xMin] + [$core xMax]) / 2.0 / $dbu}]

set bin 10.0
set strip_w 4.0
set strip_h 20.0
set strips 4

set cells {}
set blocks {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    if {[$master getName] eq "lane_partition"} {
      lappend blocks $inst
    }
    continue
  }
  if {[$master getType] ne "CORE"} {
    continue
  }
  set box [$inst getBBox]
  lappend cells [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] \
                      [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}] \
                      [llength [$inst getITerms]]]
}
if {[llength $cells] == 0} {
  error "pin_density: no standard cells in $::env(DENSITY_DATABASE)"
}

# 10 um bins
array set bins {}
foreach cell $cells {
  lassign $cell x y pins
  set key "[expr {int($x / $bin)}],[expr {int($y / $bin)}]"
  if {![info exists bins($key)]} {
    set bins($key) 0
  }
  incr bins($key) $pins
}
set rows {}
foreach key [array names bins] {
  lappend rows [list $key $bins($key)]
}
set rows [lsort -integer -decreasing -index 1 $rows]
puts [format "pin_density: %d cells, %d bins of %.0f um" [llength $cells] [llength $rows] $bin]
foreach limit {1500 2000 2500 3000} {
  set over 0
  foreach row $rows {
    if {[lindex $row 1] > $limit} {
      incr over
    }
  }
  puts [format "pin_density: bins over %d pins: %d" $limit $over]
}
foreach row [lrange $rows 0 9] {
  lassign $row key pins
  lassign [split $key ,] bx by
  puts [format "pin_density: bin x %.0f y %.0f um: %d pins, %.1f per um2" \
          [expr {$bx * $bin}] [expr {$by * $bin}] $pins [expr {$pins / ($bin * $bin)}]]
}

# Strips beside each partition's spine edge
foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $blocks] {
  set box [$inst getBBox]
  set lx [expr {[$box xMin] / double($dbu)}]
  set ux [expr {[$box xMax] / double($dbu)}]
  set ly [expr {[$box yMin] / double($dbu)}]
  set uy [expr {[$box yMax] / double($dbu)}]
  set west [expr {$ux <= $centre_x}]
  set edge [expr {$west ? $ux : $lx}]
  set slices [expr {int(ceil(($uy - $ly) / $strip_h))}]
  array unset count
  array set count {}
  foreach cell $cells {
    lassign $cell x y pins
    set d [expr {$west ? $x - $edge : $edge - $x}]
    if {$d < 0 || $d >= $strips * $strip_w || $y < $ly || $y >= $uy} {
      continue
    }
    set key "[expr {int($d / $strip_w)}],[expr {int(($y - $ly) / $strip_h)}]"
    if {![info exists count($key)]} {
      set count($key) 0
    }
    incr count($key) $pins
  }
  set densest 0.0
  set where ""
  for {set s 0} {$s < $strips} {incr s} {
    set line [format "pin_density: %s %4.0f to %2.0f um from the edge:" [$inst getName] \
                [expr {$s * $strip_w}] [expr {($s + 1) * $strip_w}]]
    for {set j 0} {$j < $slices} {incr j} {
      set pins [expr {[info exists count($s,$j)] ? $count($s,$j) : 0}]
      set density [expr {$pins / ($strip_w * $strip_h)}]
      append line [format " %4.1f" $density]
      if {$density > $densest} {
        set densest $density
        set where [format "%.0f to %.0f um from the edge, y %.0f to %.0f um" \
                     [expr {$s * $strip_w}] [expr {($s + 1) * $strip_w}] \
                     [expr {$ly + $j * $strip_h}] [expr {min($uy, $ly + ($j + 1) * $strip_h)}]]
      }
    }
    puts $line
  }
  puts [format "pin_density: %s densest strip %.1f pins per um2, %s" [$inst getName] $densest $where]
}
