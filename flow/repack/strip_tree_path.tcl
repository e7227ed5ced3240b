# ============================================================================
# strip_tree_path.tcl : drop clock tree arcs from a placed view
# ============================================================================
# The partition is placed but has no clock tree, so write_timing_model takes
# its unbuffered clock net (about 3.3 ns at the slow corner) as the clk pin's
# clock tree path. The top then shifts every partition output by that much
# and checks no partition path. Those arcs are removed, so that the view
# matches the ideal clock that its other arcs were measured with.
#
# Usage: tclsh strip_tree_path.tcl IN.lib OUT.lib

lassign $argv source target

set file  [open $source]
set lines [split [read $file] \n]
close $file

set kept    {}
set group   {}
set depth   0
set dropped 0
foreach line $lines {
  if {$depth == 0 && [regexp {^\s*timing\(\)\s*\{} $line]} {
    set group [list $line]
    set depth 1
    continue
  }
  if {$depth == 0} {
    lappend kept $line
    continue
  }

  lappend group $line
  incr depth [regexp -all {\{} $line]
  incr depth [expr {-[regexp -all {\}} $line]}]
  if {$depth == 0} {
    if {[regexp {timing_type\s*:\s*(min|max)_clock_tree_path} [join $group \n]]} {
      incr dropped
    } else {
      lappend kept {*}$group
    }
  }
}

if {$dropped != 2} {
  error "strip_tree_path: expected 2 clock tree arcs in $source, found $dropped"
}

set file [open $target w]
puts -nonewline $file [join $kept \n]
close $file
