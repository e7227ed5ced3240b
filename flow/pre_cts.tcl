# ============================================================================
# pre_cts.tcl : clock gates resized, SRAM clock pins held out
# ============================================================================
# The RTL instantiates the smallest clock gate. Below it the tree builder
# then needs two buffer levels for a 64-bit bank, which puts the gated flops
# about 100 ps behind the others, so the gates are resized to the level's
# CLOCK_GATE_CELL first.
if {[info exists ::env(CLOCK_GATE_CELL)]} {
  set gate_master [[ord::get_db] findMaster $::env(CLOCK_GATE_CELL)]
  if {$gate_master eq "NULL"} {
    error "pre_cts: no master $::env(CLOCK_GATE_CELL)"
  }
  set gates 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]]} {
      $inst swapMaster $gate_master
      incr gates
    }
  }
  detailed_placement
  puts "pre_cts: $gates clock gates resized to $::env(CLOCK_GATE_CELL)"
}

# The tree builder puts macros on a tree of their own, which clocks them well
# ahead of the flops around them. Their clock pins are disconnected here and
# joined to the flop tree by post_cts.tcl.

set ::sram_clock_nets {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock] || ![string match fakeram* [$master getName]]} {
    continue
  }
  set pin [$inst findITerm clk]
  dict set ::sram_clock_nets [$inst getName] [[$pin getNet] getName]
  $pin disconnect
}
puts "pre_cts: [dict size $::sram_clock_nets] SRAM clock pins held out of the tree"
