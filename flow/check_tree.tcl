# ============================================================================
# check_tree.tcl : clock tree insertion, skew, slew and leaf buffers
# ============================================================================
set project [file normalize [file join [file dirname [info script]] ..]]

# ============================================================================
# Limits
# ============================================================================
# Insertion binds at SS. Skew binds at SS and at FF, where the BUFx2 balance
# chains lose more of their delay than the wire-bound tree stages and the
# groups drift apart. Clock pin slew binds at typical. At any other corner
# the figure is printed without a verdict.
set insertion_limit(lane_partition) 350
set insertion_limit(repack)         595
set insertion_corners               {slow}
set skew_limit                      100
set skew_corners                    {slow fast}
set slew_limit                      60
set slew_corners                    {typical}
set slvt_share_limit                28.0
set record_srams                    8
set link_srams                      1

# ============================================================================
# Results
# ============================================================================
set failed 0

proc figure {name value limit ok} {
  if {!$ok} {
    incr ::failed
  }
  puts [format "check_tree: %-36s %-12s %-12s %s" $name $value $limit [expr {$ok ? "pass" : "FAIL"}]]
}

# A limit that binds at another corner is reported, never passed
proc judge {name value limit corners} {
  if {$::corner in $corners} {
    figure $name $value $limit [expr {$value <= $limit}]
  } else {
    puts [format "check_tree: %-36s %-12s %-12s %s" $name $value - "not judged, limit $limit at [join $corners { and }]"]
  }
}

proc finish {} {
  puts "check_tree: [expr {$::failed ? "$::failed FAIL" : "all pass"}]"
  exit [expr {$::failed > 0}]
}

proc missing {name what} {
  figure $name missing $what 0
  finish
}

proc setting {name {default ""}} {
  if {[info exists ::env($name)] && [string trim $::env($name)] ne ""} {
    return [string trim $::env($name)]
  }
  if {$default eq ""} {
    missing "setting $name" "set"
  }
  return $default
}

proc need_file {path} {
  if {![file readable $path]} {
    missing "file $path" readable
  }
  return $path
}

proc picoseconds {seconds} {
  return [format %.1f [expr {$seconds * 1e12}]]
}

# ============================================================================
# Settings
# ============================================================================
# Settings come from the environment. Without TREE_SPEF the wires are
# estimated from the placement.

set database [need_file [setting TREE_DATABASE]]
set corner   [setting TREE_CORNER]
set mode     [setting SIGNOFF_MODE func]
set spef     [setting TREE_SPEF none]

if {$corner ni {slow typical fast}} {
  missing "TREE_CORNER $corner" "slow, typical or fast"
}
if {$mode ni {func shift}} {
  missing "SIGNOFF_MODE $mode" "func or shift"
}
if {$spef ne "none"} {
  need_file $spef
}

# ============================================================================
# Database and libraries
# ============================================================================
# The level is read from the database, because the top also needs the
# partition's timing view of the same corner.

if {[catch {read_db $database} message]} {
  missing "database $database" "readable ($message)"
}
set block [ord::get_db_block]
if {$block eq "NULL"} {
  missing "block in $database" present
}
set level [$block getName]
if {$level ni {lane_partition repack}} {
  missing "level $level" "lane_partition or repack"
}

set platform    [setting FLOW_HOME]/platforms/asap7
set library_dir $platform/lib/NLDM
set process     [dict get {slow SS typical TT fast FF} $corner]

set libraries {}
foreach vt {L R SL} {
  lappend libraries \
    $library_dir/asap7sc7p5t_AO_${vt}VT_${process}_nldm_211120.lib.gz \
    $library_dir/asap7sc7p5t_INVBUF_${vt}VT_${process}_nldm_220122.lib.gz \
    $library_dir/asap7sc7p5t_OA_${vt}VT_${process}_nldm_211120.lib.gz \
    $library_dir/asap7sc7p5t_SEQ_${vt}VT_${process}_nldm_220123.lib \
    $library_dir/asap7sc7p5t_SIMPLE_${vt}VT_${process}_nldm_211120.lib.gz
}
if {$level eq "lane_partition"} {
  lappend libraries $library_dir/fakeram_256x64.lib
} else {
  set partition_views [setting PARTITION_VIEWS]
  set partition_view  $partition_views/lane_partition_$corner.lib
  lappend libraries $library_dir/fakeram7_256x32.lib $partition_view
}

source $platform/liberty_suppressions.tcl
foreach library $libraries {
  read_liberty [need_file $library]
}

# ============================================================================
# Constraints and parasitics
# ============================================================================
# clock_tree_built makes the SDC count its port budgets from the mean clock
# arrival of the tree.

set clock_tree_built 1
read_sdc [need_file $project/flow/sdc/$level.sdc]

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

# Clock wires are estimated as in the level's flow: on the tree's own layer,
# or at the top with the figures that matched run 12's extraction
if {![info exists ::env(PLATFORM_DIR)]} {
  set ::env(PLATFORM_DIR) $platform
}
if {[file readable $project/flow/$level/set_rc.tcl]} {
  source $project/flow/$level/set_rc.tcl
} else {
  source [need_file $project/flow/set_rc.tcl]
}

if {$spef eq "none"} {
  estimate_parasitics -placement
  set parasitics "placement estimate"
} else {
  if {[catch {read_spef $spef} message]} {
    missing "SPEF $spef" "readable ($message)"
  }
  set parasitics $spef
}
set_propagated_clock [all_clocks]

puts "check_tree: $level at $corner, mode $mode, parasitics $parasitics"
puts "check_tree: database $database"

# ============================================================================
# Partition tree from its view
# ============================================================================
# A partition's internal insertion is the clock tree arc of its view's clk
# pin, the longest for max_clock_tree_path and the shortest for min. Each
# partition then counts as two sinks, its earliest and its latest register.

set partition_tree {}
if {$level eq "repack"} {
  set handle [open $partition_view]
  set text   [read $handle]
  close $handle
  if {![regexp {time_unit\s*:\s*"1ps"} [string range $text 0 4095]]} {
    missing "time unit of $partition_view" 1ps
  }
  set start [string first {pin("clk")} $text]
  if {$start < 0} {
    missing "clk pin in $partition_view" present
  }
  set stop [string first "\n    pin(" $text [expr {$start + 1}]]
  set clock_pin [string range $text $start [expr {$stop < 0 ? "end" : $stop}]]
  foreach side {min max} {
    if {![regexp "timing_type\\s*:\\s*${side}_clock_tree_path;\\s*cell_rise\\(\\w+\\)\\s*\\{(\[^\}\]*)\\}" \
          $clock_pin -> table]} {
      continue
    }
    regexp {values\(([^)]*)\)} $table -> values
    set numbers [regexp -all -inline {[-0-9.eE]+} [string map {\" " " , " " \\ " "} $values]]
    dict set partition_tree $side [tcl::mathfunc::$side {*}$numbers]
  }
  if {[dict size $partition_tree] != 2} {
    figure partition_view_tree_arc missing "min and max" 0
  } else {
    figure partition_tree_min_ps [format %.1f [dict get $partition_tree min]] none 1
    figure partition_tree_max_ps [format %.1f [dict get $partition_tree max]] none 1
  }
}

# ============================================================================
# Sinks
# ============================================================================
# A sink is the clock pin of a flop, clock gate or macro (SRAM, and the
# partitions at the top) that clk reaches. Every sink in this design acts on
# the rising edge at its pin, so the rising arrival is measured.

proc clock_arrivals {pin} {
  set found {}
  set vertex [lindex [$pin vertices] 0]
  foreach side {min max} {
    set paths [$vertex path_iterator rise $side]
    while {[$paths has_next]} {
      set path [$paths next]
      if {![regexp { (\S+) ([v^]) \(clock prop\)} [$path tag] -> clock mark]} {
        continue
      }
      set edge [expr {$mark eq "^" ? "rise" : "fall"}]
      set time [expr {[$path arrival] - [[sta::find_clock $clock] time $edge]}]
      if {[dict exists $found $clock $side]} {
        set time [tcl::mathfunc::$side $time [dict get $found $clock $side]]
      }
      dict set found $clock $side $time
    }
    $paths finish
  }
  return $found
}

sta::worst_slack_cmd max

# Pins are gathered through the timer, because a lookup by name scans the
# whole flat database at the top
set candidates [all_registers -clock_pins]
set gates [get_cells -quiet * -filter "ref_name =~ ICG*"]
if {[llength $gates]} {
  lappend candidates {*}[get_pins -of_objects $gates -filter "direction == input"]
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend candidates {*}[get_pins -of_objects [get_cells [$inst getName]] -filter "direction == input"]
  }
}

# A register clock pin that no clock reaches has lost its tree, for example
# behind a clock gate whose arc the mode's constants disable
set sinks {}
set unclocked {}
foreach pin $candidates {
  if {[dict exists $sinks $pin]} {
    continue
  }
  set arrivals [clock_arrivals $pin]
  if {[dict exists $arrivals clk]} {
    dict set sinks $pin [dict get $arrivals clk]
  } elseif {[dict size $arrivals] == 0 && [get_property $pin is_register_clock]} {
    lappend unclocked [get_full_name $pin]
  }
}

if {[dict size $sinks] == 0} {
  missing "sinks of clk" "at least one"
}
figure unclocked_register_pins [llength $unclocked] 0 [expr {[llength $unclocked] == 0}]
if {[llength $unclocked]} {
  puts "check_tree: first unclocked register pin [lindex $unclocked 0]"
}

# ============================================================================
# Insertion delay and skew
# ============================================================================
# A partition at the top adds its own tree to the arrival at its clk pin,
# once with the shortest and once with the longest internal insertion.
# Clock gates count for insertion but not for skew, because their clock pin
# sits ahead of their own flops by the gate and its subtree.

set register_arrivals {}
set gate_arrivals {}
set latest_pin ""
set latest 0.0
set earliest_pin ""
set earliest 0.0
dict for {pin times} $sinks {
  set arrival [dict get $times max]
  set cell [get_name [[$pin instance] cell]]
  set name [get_full_name $pin]
  if {$cell eq "lane_partition" && [dict size $partition_tree] == 2} {
    set early [expr {$arrival + 1e-12 * [dict get $partition_tree min]}]
    set arrival [expr {$arrival + 1e-12 * [dict get $partition_tree max]}]
    lappend register_arrivals $early
    set name "$name (with its tree)"

    # the partition's earliest register can be the earliest of all
    if {$earliest_pin eq "" || $early < $earliest} {
      set earliest $early
      set earliest_pin $name
    }
  }
  if {[string match ICG* $cell]} {
    lappend gate_arrivals $arrival
  } else {
    lappend register_arrivals $arrival
    if {$earliest_pin eq "" || $arrival < $earliest} {
      set earliest $arrival
      set earliest_pin $name
    }
  }
  if {$latest_pin eq "" || $arrival > $latest} {
    set latest $arrival
    set latest_pin $name
  }
}

set insertion     [picoseconds $latest]
set skew          [picoseconds [expr {[tcl::mathfunc::max {*}$register_arrivals] - $earliest}]]
set all_earliest  [tcl::mathfunc::min $earliest {*}$gate_arrivals]
set skew_of_gates [picoseconds [expr {$latest - $all_earliest}]]

figure clock_sinks [dict size $sinks] none 1
figure clock_gates [llength $gate_arrivals] none 1
judge insertion_delay_ps $insertion $insertion_limit($level) $insertion_corners
puts "check_tree: latest sink $latest_pin"
judge skew_ps $skew $skew_limit $skew_corners
puts "check_tree: earliest sink $earliest_pin, [picoseconds $earliest] ps"
figure skew_with_clock_gates_ps $skew_of_gates none 1

# ============================================================================
# Clock pin slew
# ============================================================================
set worst_slew 0.0
set worst_slew_pin ""
dict for {pin times} $sinks {
  set slew [get_property $pin slew_max]
  if {$slew > $worst_slew} {
    set worst_slew $slew
    set worst_slew_pin [get_full_name $pin]
  }
}
judge clock_pin_slew_ps [format %.1f $worst_slew] $slew_limit $slew_corners
puts "check_tree: worst slew at $worst_slew_pin"

# ============================================================================
# Threshold voltage mix
# ============================================================================
set logic_cells 0
set slvt_cells  0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] ne "CORE" || [$master isFiller]} {
    continue
  }
  incr logic_cells
  if {[string match *_ASAP7_75t_SL [$master getName]]} {
    incr slvt_cells
  }
}
set slvt_share [format %.1f [expr {100.0 * $slvt_cells / max($logic_cells, 1)}]]
figure slvt_share_pct $slvt_share $slvt_share_limit [expr {$slvt_share <= $slvt_share_limit}]

# ============================================================================
# SRAM leaf buffers
# ============================================================================
# Each SRAM clock pin must hang on a buffer of its own that clocks no flop
# or clock gate, so that the SRAM sees the insertion delay of the flops
# around it.

set sram_count [expr {$level eq "lane_partition" ? $record_srams : $link_srams}]
set srams 0
set own_leaf 0
set shared {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock] || ![string match fakeram* [$master getName]]} {
    continue
  }
  incr srams
  set net [[$inst findITerm clk] getNet]
  set driver ""
  set flops 0
  if {$net ne "NULL"} {
    if {[llength [$net getBTerms]]} {
      set driver "port [[lindex [$net getBTerms] 0] getName]"
    }
    foreach iterm [$net getITerms] {
      set other [[$iterm getInst] getMaster]
      if {[$iterm isOutputSignal]} {
        set driver [$other getName]
      } elseif {[$other isSequential] && ![$other isBlock]} {
        incr flops
      }
    }
  }
  if {[string match BUF* $driver] && $flops == 0} {
    incr own_leaf
  } else {
    lappend shared "[$inst getName] ([expr {$driver eq "" ? "no driver" : $driver}], $flops flops)"
  }
}
figure sram_clock_pins $srams $sram_count [expr {$srams == $sram_count}]
figure sram_own_leaf_buffers $own_leaf $sram_count [expr {$own_leaf == $sram_count}]
foreach item $shared {
  puts "check_tree: no own leaf buffer at $item"
}

finish
