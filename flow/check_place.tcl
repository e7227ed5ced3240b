# ============================================================================
# check_place.tcl : placed database against its constraints and supplies
# ============================================================================
# Run through ORFS (make run RUN_SCRIPT=...). CHECK_STAGE names the database.
# The Makefile also fails the run on any "not found" warning in its log, which
# is how OpenSTA reports a constraint that matches nothing.

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl

set stage $::env(CHECK_STAGE)
set database $::env(RESULTS_DIR)/$stage.odb
if {![file exists $database]} {
  puts "check_place: FAIL missing $database"
  exit 1
}
read_db $database
read_sdc $::env(SDC_FILE)

set failures 0
set passes 0
proc verdict {name ok detail} {
  global failures passes
  if {$ok} {
    incr passes
    puts "check_place: pass $name $detail"
  } else {
    incr failures
    puts "check_place: FAIL $name $detail"
  }
}

# ============================================================================
# Timing constraints
# ============================================================================
sta::redirect_string_begin
check_setup -verbose -unconstrained_endpoints -multiple_clock -no_clock -loops -generated_clocks
set setup_text [string trim [sta::redirect_string_end]]
verdict constraints [expr {$setup_text eq ""}] $setup_text

# ============================================================================
# Placement and macros
# ============================================================================
set block [ord::get_db_block]
sta::redirect_string_begin
set placement_ok [expr {![catch {check_placement -verbose} message]}]
set placement_text [string trim [sta::redirect_string_end]]
verdict placement $placement_ok "$placement_text [expr {$placement_ok ? {} : $message}]"

set core [$block getCoreArea]
set bad_macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  set inside [expr {[$box xMin] >= [$core xMin] && [$box yMin] >= [$core yMin] &&
                    [$box xMax] <= [$core xMax] && [$box yMax] <= [$core yMax]}]
  if {![$inst isFixed] || !$inside} {
    lappend bad_macros [$inst getName]
  }
}
verdict macros [expr {[llength $bad_macros] == 0}] "not fixed or outside the core: $bad_macros"

# ============================================================================
# Supplies
# ============================================================================
set floating {}
foreach inst [$block getInsts] {
  foreach term [$inst getITerms] {
    set type [[$term getMTerm] getSigType]
    if {$type ni {POWER GROUND}} {
      continue
    }
    if {[$term getNet] eq "NULL"} {
      lappend floating "[$inst getName]/[[$term getMTerm] getName]"
    }
  }
}
verdict supply_pins [expr {[llength $floating] == 0}] "[llength $floating] unconnected [lrange $floating 0 9]"

foreach net {VDD VSS} {
  set ok [expr {![catch {check_power_grid -net $net} message]}]
  verdict grid_$net $ok [expr {$ok ? {} : $message}]
}

puts "check_place: $passes passed, $failures failed"
if {$failures > 0} {
  exit 1
}
