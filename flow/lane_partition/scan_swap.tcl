# ============================================================================
# scan_swap.tcl : replace every flop by its scan twin
# ============================================================================
# DFFHQNxN becomes SDFHxN of the same Vt. Both drive only QN, so the data
# nets stay as they are.
# SE joins scan_en. SI is tied to the flop's own QN until the chains are
# stitched after placement, which keeps every input driven and timed.

set block [ord::get_db_block]
set db    [ord::get_db]

set scan_enable [[$block findBTerm scan_en] getNet]
if {$scan_enable eq "NULL"} {
  error "scan_swap: port scan_en has no net"
}

# Collect first, since the swap destroys instances
set flops  {}
set others {}
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {[regexp {^DFFHQNx(\d)_ASAP7_75t_(L|R|SL)$} $name -> drive flavor]} {
    lappend flops [list $inst "SDFHx${drive}_ASAP7_75t_${flavor}"]
  } elseif {![[$inst getMaster] isBlock] && [[$inst getMaster] isSequential]} {
    dict incr others $name
  }
}

foreach flop $flops {
  lassign $flop inst scan_name
  set scan_master [$db findMaster $scan_name]
  if {$scan_master eq "NULL"} {
    error "scan_swap: no master $scan_name"
  }

  # The scan master has more pins, so odb can't swap it in place. The new
  # instance takes the old one's name and nets.
  set inst_name [$inst getName]
  set nets {}
  foreach pin {D CLK QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst

  set scan_inst [odb::dbInst_create $block $scan_master $inst_name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$scan_inst findITerm $pin] connect $net
    }
  }
  [$scan_inst findITerm SE] connect $scan_enable
  if {[dict get $nets QN] ne "NULL"} {
    [$scan_inst findITerm SI] connect [dict get $nets QN]
  }
}

# Clock gates are the only other sequential cells the RTL may hold
dict for {name number} $others {
  if {![string match ICG* $name]} {
    error "scan_swap: $number instances of $name have no scan twin"
  }
}

puts "scan_swap: [llength $flops] flops replaced by SDFH, other sequential cells: $others"
