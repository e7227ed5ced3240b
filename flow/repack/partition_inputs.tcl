# ============================================================================
# partition_inputs.tcl : buffers for inputs shared by stacked partitions
# ============================================================================
# A net that feeds the same input of both partitions on one side runs between
# two pins on one vertical line, 190 um apart. The global router takes that
# line inside the partitions, where M1 to M6 are blocked, and run 10's first
# pass left about 70,000 overflow there on a 140 um spine. Each such pin gets a
# buffer of its own beside it in the spine, so the shared net stays in the
# spine and only a short stub reaches each pin. The buffers of one net share
# a column, and the nets take columns in turn from the spine's edge inwards,
# so that their vertical wires spread over several gcells.

proc partition_side_row {inst spine_x} {
  set box [$inst getBBox]
  set side [expr {[$box xMax] <= $spine_x ? "west" : "east"}]
  return [list $side [$box yMin]]
}

proc isolate_stacked_inputs {master_name offset_um step_um columns} {
  set block  [ord::get_db_block]
  set dbu    [$block getDbUnitsPerMicron]
  set master [[ord::get_db] findMaster $master_name]
  if {$master eq "NULL"} {
    error "partition_inputs: no master $master_name"
  }
  set core    [$block getCoreArea]
  set spine_x [expr {([$core xMin] + [$core xMax]) / 2}]
  # The clock nets are left to the tree, which drives each partition's clock
  # pin from its port
  set clock_ports {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      lappend clock_ports [get_full_name $source]
    }
  }

  set buffered 0
  set shared {west 0 east 0}
  foreach net [$block getNets] {
    if {[$net getSigType] ne "SIGNAL"} {
      continue
    }
    set clock_net 0
    foreach bterm [$net getBTerms] {
      if {[$bterm getName] in $clock_ports} {
        set clock_net 1
      }
    }
    if {$clock_net} {
      continue
    }
    set by_side {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {![[$inst getMaster] isBlock] || [[$inst getMaster] getName] ne "lane_partition" ||
          ![$iterm isInputSignal]} {
        continue
      }
      lassign [partition_side_row $inst $spine_x] side row
      dict lappend by_side $side [list $row $iterm]
    }
    dict for {side pins} $by_side {
      set rows [lsort -unique [lmap pin $pins {lindex $pin 0}]]
      if {[llength $rows] < 2} {
        continue
      }
      set column [expr {[dict get $shared $side] % $columns}]
      dict incr shared $side
      set offset [expr {round(($offset_um + $column * $step_um) * $dbu)}]
      foreach pin $pins {
        set iterm [lindex $pin 1]
        set inst  [$iterm getInst]
        # Brackets in the middle of a name do not survive a netlist round trip
        set name [string map {[ _ ] {}} "[$inst getName]_[[$iterm getMTerm] getName]"]
        set buffer [odb::dbInst_create $block $master "${name}_input_buffer"]
        set stub   [odb::dbNet_create $block "${name}_input"]
        $iterm disconnect
        [$buffer findITerm A] connect $net
        [$buffer findITerm Y] connect $stub
        $iterm connect $stub
        lassign [$iterm getAvgXY] found x y
        set x [expr {$side eq "west" ? $x + $offset : $x - $offset - [$master getWidth]}]
        $buffer setLocation $x $y
        $buffer setPlacementStatus PLACED
        incr buffered
      }
    }
  }
  return $buffered
}
