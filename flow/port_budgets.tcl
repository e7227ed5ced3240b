# ============================================================================
# port_budgets.tcl : partition port budgets from the routed top
# ============================================================================
set project [file normalize [file join [file dirname [info script]] ..]]

proc stop {message} {
  puts "port_budgets: FAIL $message"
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

# ============================================================================
# Settings
# ============================================================================
set top_netlist       [need_file [setting TOP_NETLIST]]
set top_spef          [need_file [setting TOP_SPEF]]
set partition_liberty [need_file [setting PARTITION_LIBERTY]]
set partition_netlist [need_file [setting PARTITION_NETLIST]]
set partition_spef    [need_file [setting PARTITION_SPEF]]
set output_dir        [setting BUDGET_DIR]
set tolerance         [setting BUDGET_GROUP_PS 5]
set source_run        [setting BUDGET_RUN]

set partitions {u_part0 u_part1 u_part2 u_part3}
file mkdir $output_dir

# ============================================================================
# Libraries at SS
# ============================================================================
# Both SRAMs have only a typical view, which serves the slow corner as well
set library_dir [setting FLOW_HOME]/platforms/asap7/lib/NLDM

set libraries {}
foreach vt {L R SL} {
  lappend libraries \
    $library_dir/asap7sc7p5t_AO_${vt}VT_SS_nldm_211120.lib.gz \
    $library_dir/asap7sc7p5t_INVBUF_${vt}VT_SS_nldm_220122.lib.gz \
    $library_dir/asap7sc7p5t_OA_${vt}VT_SS_nldm_211120.lib.gz \
    $library_dir/asap7sc7p5t_SEQ_${vt}VT_SS_nldm_220123.lib \
    $library_dir/asap7sc7p5t_SIMPLE_${vt}VT_SS_nldm_211120.lib.gz
}
lappend libraries $library_dir/fakeram_256x64.lib $library_dir/fakeram7_256x32.lib $partition_liberty

# The kit's cells carry timing groups from output ports, one warning each
sta::suppress_msg 1212

foreach library $libraries {
  read_liberty [need_file $library]
}

# ============================================================================
# Top with the partition's slow view
# ============================================================================
# Tap, filler and decap cells have no Liberty view and link as black boxes
read_verilog $top_netlist
sta::suppress_msg 199
if {![link_design repack]} {
  stop "link of repack"
}
foreach name $partitions {
  set instance [sta::find_instance $name]
  if {$instance eq "NULL" || ![$instance is_leaf] || [get_name [$instance cell]] ne "lane_partition"} {
    stop "$name is not a placement of the lane_partition Liberty cell"
  }
}

proc spef_design {path} {
  set handle [open $path]
  set header [read $handle 4096]
  close $handle
  regexp -line {^\*DESIGN\s+"([^"]*)"} $header -> design
  return [expr {[info exists design] ? $design : ""}]
}

if {[spef_design $top_spef] ne "repack"} {
  stop "SPEF $top_spef is not of repack"
}
read_spef $top_spef

# The SDC counts its port budgets from the tree when clock_tree_built is set
set ::env(SIGNOFF_MODE) func
set clock_tree_built 1
read_sdc $project/flow/sdc/repack.sdc
set_propagated_clock [all_clocks]

puts "port_budgets: top $top_netlist with $top_spef, partition view $partition_liberty"

# ============================================================================
# Arrival and required time at every partition pin
# ============================================================================
# An input counts from the earliest clock at the partition's clk pin, which
# captures it, and an output from the latest, which launches it. The top's
# uncertainty and derates are inside both figures.

proc worst_arrival {pin} {
  set worst ""
  foreach edge {rise fall} {
    set arrival [get_property $pin arrival_max_$edge]
    if {![string is double -strict $arrival] || abs($arrival) > 1e20} {
      continue
    }
    if {$worst eq "" || $arrival > $worst} {
      set worst $arrival
    }
  }
  return $worst
}

set input_names {}
set output_names {}
foreach name $partitions {
  set clock_pin [get_pins $name/clk]
  set capture [get_property $clock_pin arrival_min_rise]
  set launch  [get_property $clock_pin arrival_max_rise]
  if {![string is double -strict $capture] || ![string is double -strict $launch]} {
    stop "no clock arrival at $name/clk"
  }
  puts [format "port_budgets: %s clk pin at %.1f ps earliest, %.1f ps latest" $name $capture $launch]

  # The view lists the supply pins as plain inputs
  foreach pin [get_pins $name/* -filter "direction == input"] {
    set port [get_property $pin lib_pin_name]
    if {$port in {clk VDD VSS}} {
      continue
    }
    set arrival [worst_arrival $pin]
    if {$arrival eq ""} {
      set input($name,$port) ""
    } else {
      set input($name,$port) [expr {$arrival - $capture}]
    }
    dict set input_names $port 1
  }

  foreach pin [get_pins $name/* -filter "direction == output"] {
    set port [get_property $pin lib_pin_name]
    set ends [find_timing_paths -path_delay max -from $clock_pin -through $pin -group_path_count 1]
    set output($name,$port) ""
    if {[llength $ends] && ![[lindex $ends 0] is_unconstrained]} {
      set end [lindex $ends 0]
      set slack [sta::time_sta_ui [$end slack]]
      set start [[$end path] start_path]
      if {abs($slack) < 1e20} {
        set output($name,$port) [expr {[sta::time_sta_ui [$start arrival]] + $slack - $launch}]
      }
    }
    dict set output_names $port 1
  }
}

# ============================================================================
# Worst of the four placements
# ============================================================================
# The latest input arrival and the earliest output required time
foreach {kind names} [list input $input_names output $output_names] {
  foreach port [dict keys $names] {
    set worst ""
    set where ""
    foreach name $partitions {
      set value [set ${kind}($name,$port)]
      if {$value eq ""} {
        continue
      }
      if {$worst eq "" || ($kind eq "input" && $value > $worst) || ($kind eq "output" && $value < $worst)} {
        set worst $value
        set where $name
      }
    }
    set ${kind}_worst($port) [list $worst $where]
  }
}

# ============================================================================
# Partition's own mean clock arrival
# ============================================================================
# The partition's SDC counts its budgets from the mean clock arrival at its
# registers, so the figures above are moved by that mean at SS. The partition
# netlist is linked only now, because its module would otherwise stand in
# for the Liberty cell in the top.
if {[spef_design $partition_spef] ne "lane_partition"} {
  stop "SPEF $partition_spef is not of lane_partition"
}
read_verilog $partition_netlist
if {![link_design lane_partition]} {
  stop "link of lane_partition"
}
read_spef $partition_spef
read_sdc $project/flow/sdc/lane_partition.sdc
set_propagated_clock [all_clocks]

set mean   [mean_clock_arrival clk]
set clock_period [sta::time_sta_ui [[sta::find_clock clk] period]]
if {$mean <= 0} {
  stop "no clock tree in $partition_netlist"
}
puts [format "port_budgets: partition mean clock arrival %.1f ps at SS, period %.1f ps" $mean $clock_period]

# The top's required times already hold its setup uncertainty, and the
# partition's SDC takes its own again, so it is added back to each output
set uncertainty 30.0

# ============================================================================
# Groups
# ============================================================================
# A bus is constrained as one when every bit's worst-of-four figure lies
# within the tolerance of the others, at the worst bit. Otherwise each bit
# gets its own line. Delays are rounded up to whole ps.
proc bus_of {port} {
  regsub {\[[0-9]+\]$} $port "" bus
  return $bus
}

proc delay_of {kind value} {
  global mean clock_period uncertainty
  if {$kind eq "input"} {
    return [expr {$value - $mean}]
  }
  return [expr {$clock_period - $uncertainty - ($value - $mean)}]
}

set groups {}
foreach {kind names} [list input $input_names output $output_names] {
  foreach port [lsort -dictionary [dict keys $names]] {
    dict lappend groups [list $kind [bus_of $port]] $port
  }
}

set lines {}
set rows {}
set unconstrained {}
foreach key [dict keys $groups] {
  lassign $key kind bus
  set ports [dict get $groups $key]
  set delays {}
  set figures {}
  set places {}
  foreach port $ports {
    lassign [set ${kind}_worst($port)] value where
    if {$value eq ""} {
      lappend unconstrained $port
      continue
    }
    lappend delays $port [delay_of $kind $value]
    lappend figures $value
    lappend places $where
  }
  if {![llength $figures]} {
    continue
  }
  set values [dict values $delays]
  set high [tcl::mathfunc::max {*}$values]
  set low  [tcl::mathfunc::min {*}$values]
  set command [dict get {input set_input_delay output set_output_delay} $kind]
  if {$high - $low <= $tolerance} {
    set target [expr {[llength $ports] > 1 ? "$bus*" : $bus}]
    lappend lines [format "%-16s {*}\$outside -max %4d \[get_ports {%s}\]" $command \
      [expr {int(ceil($high))}] $target]
  } else {
    foreach {port delay} $delays {
      lappend lines [format "%-16s {*}\$outside -max %4d \[get_ports {%s}\]" $command \
        [expr {int(ceil($delay))}] $port]
    }
  }
  set edge [expr {$kind eq "input" ? [tcl::mathfunc::max {*}$figures] : [tcl::mathfunc::min {*}$figures]}]
  set worst_place [lindex $places [lsearch -exact $figures $edge]]
  lappend rows [list $kind $bus [llength $figures] $worst_place $edge $high [expr {$high - $low}]]
}
if {[llength $unconstrained]} {
  puts "port_budgets: no timed path at [join $unconstrained {, }], left out"
}

# ============================================================================
# Partition SDC
# ============================================================================
# The clock, derates, test mode and drivers are those of the partition's own
# SDC, up to its port budgets, which are replaced by the measured ones
set handle [open $project/flow/sdc/lane_partition.sdc]
set text [read $handle]
close $handle
set first [string first "\nsource " $text]
set last  [string first "# Port budgets" $text]
if {$first < 0 || $last < 0} {
  stop "lane_partition.sdc has no sdc.tcl source line or no Port budgets section"
}
set last [string last "# ====" $text $last]
set preamble [string range $text $first+1 [expr {[string last "\n" $text $last] - 1}]]
set rule [string repeat = 76]

set sdc_file $output_dir/lane_partition_budgets.sdc
set handle [open $sdc_file w]
puts $handle "# $rule"
puts $handle "# lane_partition_budgets.sdc : partition budgets measured on the top"
puts $handle "# $rule"
puts $handle "# Generated by flow/port_budgets.tcl from [file tail $top_netlist] and"
puts $handle "# [file tail $top_spef] of the top ($source_run) at SS in func mode. Times in ps."
puts $handle ""
puts $handle [string trimright $preamble]
puts $handle ""
puts $handle "# $rule"
puts $handle "# Port budgets"
puts $handle "# $rule"
puts $handle "# Worst of u_part0 to u_part3, against the mean register clock arrival"
puts $handle [format "# (%.1f ps at SS). A bus takes one line when its bits lie within %s ps." $mean $tolerance]
puts $handle "# Minimum delays are not measured here and stay at 0."
puts $handle "if {\$mode ne \"func\"} {"
puts $handle "  error \"lane_partition_budgets.sdc: func mode only, shift is in lane_partition.sdc\""
puts $handle "}"
puts $handle "set outside \[at_mean_arrival clk\]"
puts $handle ""
foreach line $lines {
  puts $handle $line
}
puts $handle ""
puts $handle "set_input_delay  {*}\$outside -min 0 \[all_inputs -no_clocks\]"
puts $handle "set_output_delay {*}\$outside -min 0 \[all_outputs\]"
close $handle

# ============================================================================
# Table for the integration notes
# ============================================================================
# Input arrival and output required time at the clk pin, and the delay
# outside the partition as its SDC counts it, against the partition's own
# budgets (lane_partition.toml)
proc budget_of {kind bus} {
  if {[string match scan_* $bus]} {
    return [expr {0.4 * $::clock_period}]
  }
  if {$bus eq "spill_valid"} {
    return 450.0
  }
  return 600.0
}

set table_file $output_dir/lane_partition_budgets.rst
set handle [open $table_file w]
set border "=================  ====  =========  ========  ========  ========  ======  ======"
puts $handle $border
puts $handle "Ports              Bits  Worst at   At clk    Outside   Budget    Margin  Spread"
puts $handle "                                    pin (ps)  (ps)      (ps)      (ps)    (ps)"
puts $handle $border
foreach row [lsort -index 0 [lsort -index 1 $rows]] {
  lassign $row kind bus bits place edge outside spread
  set budget [budget_of $kind $bus]
  puts $handle [format "%-17s  %4d  %-9s  %8.1f  %8.1f  %8.1f  %6.1f  %6.1f" \
    "``$bus``" $bits $place $edge $outside $budget [expr {$budget - $outside}] $spread]
}
puts $handle $border
close $handle

puts "port_budgets: SDC $sdc_file ([llength $lines] delay lines)"
puts "port_budgets: table $table_file"
set handle [open $table_file]
puts [read $handle]
close $handle
exit 0
