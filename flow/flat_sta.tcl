# ============================================================================
# flat_sta.tcl : flat timing of the top with partition netlists
# ============================================================================
set project [file normalize [file join [file dirname [info script]] ..]]

proc stop {message} {
  puts "flat_sta: FAIL $message"
  exit 1
}

proc setting {name {default ""}} {
  if {[info exists ::env($name)] && [string trim $::env($name)] ne ""} {
    return [string trim $::env($name)]
  }
  if {$default eq ""} {
    stop "setting $name missing"
  }
  return $default
}

proc need_file {path} {
  if {![file readable $path]} {
    stop "file $path missing"
  }
  return $path
}

proc note {text} {
  puts "flat_sta: $text"
  set handle [open $::report a]
  puts $handle $text
  close $handle
}

# ============================================================================
# Settings
# ============================================================================
# Settings come from the environment. FLAT_SKIP_SPEF=1 and FLAT_CLOCKS=ideal
# are only for netlists that have no routing or no clock tree yet.

set corner    [setting FLAT_CORNER]
set mode      [setting SIGNOFF_MODE func]
set skip_spef [setting FLAT_SKIP_SPEF 0]
set clocks    [setting FLAT_CLOCKS propagated]
set report    [setting FLAT_REPORT]

if {$corner ni {slow fast}} {
  stop "FLAT_CORNER $corner is neither slow nor fast"
}
if {$mode ni {func shift}} {
  stop "SIGNOFF_MODE $mode is neither func nor shift"
}
if {$clocks ni {propagated ideal}} {
  stop "FLAT_CLOCKS $clocks is neither propagated nor ideal"
}

set top_netlist       [need_file [setting TOP_NETLIST]]
set partition_netlist [need_file [setting PARTITION_NETLIST]]
if {!$skip_spef} {
  set top_spef       [need_file [setting TOP_SPEF]]
  set partition_spef [need_file [setting PARTITION_SPEF]]
}
set sdc [need_file $project/flow/sdc/repack.sdc]

file mkdir [file dirname $report]
close [open $report w]

# ============================================================================
# Libraries
# ============================================================================
# Both SRAMs have only a typical view, so it serves both corners. The
# partition's own Liberty view must stay out, because its netlist takes the
# place of that cell.

set library_dir [setting FLOW_HOME]/platforms/asap7/lib/NLDM
set process     [dict get {slow SS fast FF} $corner]

set libraries {}
foreach vt {L R SL} {
  lappend libraries \
    $library_dir/asap7sc7p5t_AO_${vt}VT_${process}_nldm_211120.lib.gz \
    $library_dir/asap7sc7p5t_INVBUF_${vt}VT_${process}_nldm_220122.lib.gz \
    $library_dir/asap7sc7p5t_OA_${vt}VT_${process}_nldm_211120.lib.gz \
    $library_dir/asap7sc7p5t_SEQ_${vt}VT_${process}_nldm_220123.lib \
    $library_dir/asap7sc7p5t_SIMPLE_${vt}VT_${process}_nldm_211120.lib.gz
}
lappend libraries $library_dir/fakeram_256x64.lib $library_dir/fakeram7_256x32.lib

# The kit's cells carry timing groups from output ports, which OpenSTA
# rejects with one warning each
sta::suppress_msg 1212

foreach library $libraries {
  read_liberty [need_file $library]
}

# ============================================================================
# Netlists and link
# ============================================================================
# Tap, filler and decap cells have no Liberty view, so the link makes them
# black boxes. Each missing cell is reported once below instead of once for
# every instance, and only a black box that connects to a net fails.

read_verilog $top_netlist
read_verilog $partition_netlist
sta::suppress_msg 199
if {![link_design repack]} {
  stop "link of repack"
}

set physical {}
set unlinked {}
set clock_gates {}
foreach instance [sta::network_leaf_instances] {
  if {[$instance liberty_cell] ne "NULL"} {
    if {[string match ICG* [get_name [$instance cell]]]} {
      lappend clock_gates $instance
    }
    continue
  }
  set cell [get_name [$instance cell]]
  set pins [$instance pin_iterator]
  set connected [$pins has_next]
  $pins finish
  if {$connected} {
    dict lappend unlinked $cell [get_full_name $instance]
  } else {
    dict incr physical $cell
  }
}
dict for {cell names} $unlinked {
  puts "flat_sta: cell $cell has no Liberty view, [llength $names] instances ([lindex $names 0] ...)"
}
if {[dict size $unlinked]} {
  stop "unlinked instances of [join [dict keys $unlinked] {, }]"
}

set partitions {u_part0 u_part1 u_part2 u_part3}
foreach name $partitions {
  set instance [sta::find_instance $name]
  if {$instance eq "NULL"} {
    stop "instance $name missing from the top netlist"
  }
  if {[$instance is_leaf]} {
    stop "$name is a leaf cell, so the partition netlist was not linked"
  }
}

set leaf_count [sta::network_leaf_instance_count]
note "design repack, corner $corner, mode $mode, $leaf_count leaf instances"
note "top netlist $top_netlist"
note "partition netlist $partition_netlist"
dict for {cell count} $physical {
  note "physical only, not timed: $count $cell"
}

# ============================================================================
# Parasitics
# ============================================================================
# Each SPEF must name its own level and annotate some drivers that were bare
# before it was read, so a file of the wrong level or an empty one is caught.

proc spef_design {path} {
  set handle [open $path]
  set header [read $handle 4096]
  close $handle
  if {![regexp -line {^\*DESIGN\s+"([^"]*)"} $header -> design]} {
    return ""
  }
  return $design
}

proc unannotated_drivers {{kind ""}} {
  sta::redirect_string_begin
  report_parasitic_annotation
  set text [sta::redirect_string_end]
  if {![regexp "Found (\\d+) ${kind}unannotated drivers" $text -> count]} {
    stop "parasitic annotation report not understood: $text"
  }
  return $count
}

if {$skip_spef} {
  note "SPEF skipped, wires have no parasitics"
} else {
  set bare [unannotated_drivers]
  set reads [list {} $top_spef]
  foreach name $partitions {
    lappend reads $name $partition_spef
  }
  foreach {path spef} $reads {
    set expected [expr {$path eq "" ? "repack" : "lane_partition"}]
    if {[spef_design $spef] ne $expected} {
      stop "SPEF $spef is of design '[spef_design $spef]', not $expected"
    }
    set scope [expr {$path eq "" ? {} : [list -path $path]}]
    if {[catch {read_spef {*}$scope $spef} message]} {
      stop "SPEF $spef unreadable ($message)"
    }
    set left [unannotated_drivers]
    set place [expr {$path eq "" ? "top" : $path}]
    if {$left >= $bare} {
      stop "SPEF $spef annotates nothing at $place"
    }
    note "SPEF $spef at $place annotates [expr {$bare - $left}] drivers"
    set bare $left
  }
  note "unannotated drivers left $bare"
  # The drivers left without parasitics, grouped by their first name part
  if {$bare > 0} {
    sta::redirect_string_begin
    report_parasitic_annotation -report_unannotated
    set text [sta::redirect_string_end]
    set groups [dict create]
    foreach line [split $text "\n"] {
      set word [lindex [string trim $line] 0]
      if {$word ne "Found" && ([string match "*/*" $word] || [regexp {^[A-Za-z_].*[^:]$} $word])} {
        dict incr groups [lindex [split $word /] 0]
      }
    }
    foreach {group count} [lrange [lsort -stride 2 -index 1 -integer -decreasing $groups] 0 19] {
      note "  unannotated under $group: $count"
    }
  }
  note "partially annotated drivers [unannotated_drivers {partially }]"
}

# ============================================================================
# Constraints
# ============================================================================
# The SDC measures its port budgets from the mean register clock arrival
# when clock_tree_built is set, which only makes sense with a tree.

if {$clocks eq "propagated"} {
  set clock_tree_built 1
}
read_sdc $sdc

# repack.sdc sees the partitions as black boxes and derates only the link
# SRAM. The record SRAMs inside them have a typical view alone as well, so
# they take the same 10% here, as in lane_partition.sdc.
set record_sram_cells [get_lib_cells -quiet */fakeram_256x64]
set record_srams [get_cells -quiet -hierarchical -filter "ref_name == fakeram_256x64"]
if {![llength $record_sram_cells] || ![llength $record_srams]} {
  stop "no fakeram_256x64 to derate"
}
set_timing_derate -early 0.90 -cell_delay $record_sram_cells
set_timing_derate -late  1.10 -cell_delay $record_sram_cells
note "record SRAMs derated by 10%: [llength $record_srams] fakeram_256x64"

# OpenSTA takes a clock gate whose test enable is held at 1 as passing no
# clock edge, which leaves every gated register unclocked in shift. There
# the enable is held on the scan flops' own SE pins instead, which keeps the
# gates open to the clock as they are in silicon.
if {$mode eq "shift"} {
  unset_case_analysis [get_ports scan_en]
  set scan_enables {}
  foreach cell [get_cells -hierarchical -filter "ref_name =~ SDFH*"] {
    lappend scan_enables [get_pins [get_full_name $cell]/SE]
  }
  set_case_analysis 1 $scan_enables
}
if {$clocks eq "propagated"} {
  set_propagated_clock [all_clocks]
} else {
  note "clocks ideal, no clock tree in these netlists"
}
note "constraints $sdc"

# ============================================================================
# Constraint check
# ============================================================================
# Every finding of check_setup is listed. OpenSTA calls an endpoint
# unconstrained when no clocked path reaches it, which includes the reset
# synchronizers that only the set_max_delay bound from rst_n and ring_rst_n
# covers. An endpoint fails the run only if no bounded setup path ends there,
# because its paths would be missing from the figures below.

sta::redirect_string_begin
set clean [check_setup -verbose]
set findings [sta::redirect_string_end]
note "check_setup [expr {$clean ? "clean" : "findings"}]"
if {!$clean} {
  note [string trimright $findings]
}

set bounded {}
set unconstrained {}
foreach finding [sta::check_timing_cmd 0 0 0 0 1 0 0] {
  foreach name [lrange $finding 1 end] {
    set pin [sta::find_pin $name]
    if {$pin eq "NULL"} {
      set pin [get_ports -quiet $name]
    }
    set ends {}
    if {$pin ne ""} {
      set ends [find_timing_paths -path_delay max -to $pin]
    }
    if {[llength $ends] && ![[lindex $ends 0] is_unconstrained]} {
      lappend bounded $name
    } else {
      lappend unconstrained $name
    }
  }
}
if {[llength $bounded]} {
  note "endpoints timed only by a delay bound: [llength $bounded]"
}
if {[llength $unconstrained]} {
  stop "[llength $unconstrained] unconstrained endpoints ([lindex $unconstrained 0] ...)"
}
note "unconstrained endpoints 0"

# ============================================================================
# Slack
# ============================================================================
# Setup is judged at slow, hold at slow and at fast, in either mode
set sides [dict get {slow {max min} fast {min}} $corner]
set check_of {max setup min hold}

set verdicts {}
set crossings {}
foreach side $sides {
  set check [dict get $check_of $side]
  set wns [sta::time_sta_ui [sta::worst_slack_cmd $side]]
  set tns [sta::time_sta_ui [sta::total_negative_slack_cmd $side]]
  note [format "%s wns %.1f ps tns %.1f ps" $check [expr {min($wns, 0.0)}] $tns]
  note [format "%s worst slack %.1f ps" $check $wns]
  lappend verdicts $side $wns $tns

  # Worst path per direction of each partition boundary
  foreach name $partitions {
    foreach direction {input output} {
      set pins [get_pins -quiet $name/* -filter "direction == $direction"]
      set ends [find_timing_paths -path_delay $side -through $pins -group_path_count 1]
      if {[llength $ends] == 0} {
        note "$name $direction pins: no constrained $check path"
        continue
      }
      set end [lindex $ends 0]
      set slack [sta::time_sta_ui [$end slack]]
      note [format "%s %-6s pins worst %s slack %.1f ps to %s" $name $direction $check $slack \
        [get_full_name [$end pin]]]
      lappend crossings $side $name $direction $pins
    }
  }
}

# ============================================================================
# Clock insertion over both levels
# ============================================================================
# With the partition netlists in place, every register, clock gate and SRAM
# of clk is a sink here, so the insertion and skew need no partition view.
# All of them act on the rising edge at their pin.

proc latest_clock_arrival {pin clock} {
  set found ""
  set vertex [lindex [$pin vertices] 0]
  set paths [$vertex path_iterator rise max]
  while {[$paths has_next]} {
    set path [$paths next]
    if {![regexp " $clock (\[v^\]) \\(clock prop\\)" [$path tag] -> mark]} {
      continue
    }
    set edge [expr {$mark eq "^" ? "rise" : "fall"}]
    set time [expr {[$path arrival] - [[sta::find_clock $clock] time $edge]}]
    if {$found eq "" || $time > $found} {
      set found $time
    }
  }
  $paths finish
  return $found
}

if {$clocks eq "propagated"} {
  set registers [all_registers -clock_pins]
  set gate_pins {}
  foreach instance $clock_gates {
    set pins [$instance pin_iterator]
    while {[$pins has_next]} {
      set pin [$pins next]
      if {[sta::is_clock $pin] && [get_property $pin direction] eq "input"} {
        lappend gate_pins $pin
      }
    }
    $pins finish
  }

  # Clock gates count for insertion, not for skew
  set latest {}
  set earliest {}
  foreach {group pins} [list register $registers gate $gate_pins] {
    foreach pin $pins {
      set arrival [latest_clock_arrival $pin clk]
      if {$arrival eq ""} {
        continue
      }
      if {![llength $latest] || $arrival > [lindex $latest 0]} {
        set latest [list $arrival [get_full_name $pin]]
      }
      if {$group eq "register" && (![llength $earliest] || $arrival < [lindex $earliest 0])} {
        set earliest [list $arrival [get_full_name $pin]]
      }
    }
  }
  if {![llength $latest] || ![llength $earliest]} {
    stop "clk reaches no register"
  }
  note [format "clk insertion %.1f ps at %s" [expr {1e12 * [lindex $latest 0]}] [lindex $latest 1]]
  note [format "clk earliest register %.1f ps at %s" [expr {1e12 * [lindex $earliest 0]}] [lindex $earliest 1]]
  note [format "clk skew %.1f ps" [expr {1e12 * ([lindex $latest 0] - [lindex $earliest 0])}]]
}

# ============================================================================
# Path reports
# ============================================================================
set format {-format full_clock_expanded -fields {slew cap fanout} -digits 1}

foreach side $sides {
  set check [dict get $check_of $side]
  note "Worst $check paths"
  report_checks -path_delay $side -group_path_count 10 -sort_by_slack {*}$format >> $report
}

foreach {side name direction pins} $crossings {
  note "Worst [dict get $check_of $side] path through the $direction pins of $name"
  report_checks -path_delay $side -through $pins {*}$format >> $report
}

note "report $report"

# ============================================================================
# Verdict
# ============================================================================
# Setup binds at slow, hold at slow and fast, in either mode. A run that
# finds no path of a kind that it judges has judged nothing.
set failed 0
foreach {side wns tns} $verdicts {
  set check [dict get $check_of $side]
  if {[llength [find_timing_paths -path_delay $side -group_path_count 1]] == 0} {
    stop "no constrained $check path at $corner in $mode"
  }
  set verdict [format "%s worst slack %.1f ps, tns %.1f ps, at %s in %s" $check $wns $tns $corner $mode]
  if {$wns < 0} {
    note "FAIL $verdict"
    set failed 1
  } else {
    note "pass $verdict"
  }
}
exit $failed
