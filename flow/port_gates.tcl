# ---------------------------------------------------------------------------
# port_gates.tcl : gates between ports held beside their pins
# ---------------------------------------------------------------------------

# A path from an input port to an output port has only what the two port
# budgets leave of the cycle (170 ps from the reset into the handshakes).
# Its gates are kept in a region over the pins, or the placer pulls them
# towards their registers and the path gets long wires and buffers.
set block [ord::get_db_block]

set from_inputs [dict create]
foreach inst [get_fanout -from [all_inputs -no_clocks] -flat -only_cells] {
  dict set from_inputs [get_full_name $inst] 1
}

set gates {}
set pins  {}
foreach output [all_outputs] {
  set found 0
  foreach inst [get_fanin -to $output -flat -only_cells] {
    set db_inst [sta::sta_to_db_inst $inst]
    if {$db_inst eq "NULL" || ![dict exists $from_inputs [get_full_name $inst]]} {
      continue
    }
    set master [$db_inst getMaster]
    if {![$master isBlock] && ![regexp {^(SDF|DFF|ICG)} [$master getName]]} {
      lappend gates $db_inst
      set found 1
    }
  }
  if {$found} {
    lappend pins [get_full_name $output]
    foreach start [get_fanin -to $output -flat -startpoints_only] {
      if {[$start is_top_level_port]} {
        lappend pins [get_full_name $start]
      }
    }
  }
}
# Sorted by name: the objects' handles hold their addresses, and sorting by
# them put the region's two gates in one order in run 32 and in the other in
# run 34 (the same placement otherwise)
set gates [lmap name [lsort -unique [lmap inst $gates {$inst getName}]] {$block findInst $name}]

if {[llength $gates] == 0} {
  utl::info FLW 975 "No gates between ports."
} else {
  set core [$block getCoreArea]
  set x0 [$core xMax]
  set x1 [$core xMin]
  set y0 [$core yMax]
  set y1 [$core yMin]
  foreach name [lsort -unique $pins] {
    set box [[lindex [[$block findBTerm $name] getBPins] 0] getBBox]
    set x0 [expr {min($x0, [$box xMin])}]
    set x1 [expr {max($x1, [$box xMax])}]
    set y0 [expr {min($y0, [$box yMin])}]
    set y1 [expr {max($y1, [$box yMax])}]
  }

  # Widened by 4 um and 8 um deep into the core, within the core
  set margin [ord::microns_to_dbu 4.0]
  set depth  [ord::microns_to_dbu 8.0]
  set x0 [expr {max([$core xMin], $x0 - $margin)}]
  set x1 [expr {min([$core xMax], $x1 + $margin)}]
  set y0 [expr {max([$core yMin], $y0 - $depth)}]
  set y1 [expr {min([$core yMax], $y1 + $depth)}]

  set region [odb::dbRegion_create $block port_gates]
  odb::dbBox_create $region $x0 $y0 $x1 $y1
  set group [odb::dbGroup_create $region port_gates]
  foreach inst $gates {
    $group addInst $inst
  }
  utl::info FLW 976 "[llength $gates] gates between [llength [lsort -unique $pins]] ports held in\
    ([ord::dbu_to_microns $x0], [ord::dbu_to_microns $y0]) to ([ord::dbu_to_microns $x1], [ord::dbu_to_microns $y1])."
}
