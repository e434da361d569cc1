# ---------------------------------------------------------------------------
# outline.tcl : frozen die and core, with the start utilization
# ---------------------------------------------------------------------------

set block [ord::get_db_block]
set db    [ord::get_db]

# Dead logic would be counted in the outline, and the floorplan step removes
# it only later
eliminate_dead_logic

# ---------------------------------------------------------------------------
# Area with scan flops
# ---------------------------------------------------------------------------
# The flops are swapped to scan flops after the floorplan, so the outline
# counts each one at its scan twin's area.
set cell_area  0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[regsub {^DFFHQN(x[0-9]_ASAP7_75t_[A-Z]+)$} [$master getName] {SDFH\1} scan_name]} {
    set master [$db findMaster $scan_name]
    if {$master eq "NULL"} {
      utl::error FLW 901 "No scan flop $scan_name for [$inst getName]."
    }
  }
  set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

# ---------------------------------------------------------------------------
# Core and die
# ---------------------------------------------------------------------------
# The outline was frozen with the RTL: 53% starting utilization at 1.5:1
# from the netlist of the freeze. Later netlists keep it, so the start
# utilization is reported and no longer sets the core.
set core_width  $::env(FDL_CORE_WIDTH)
set core_height $::env(FDL_CORE_HEIGHT)
set margin      $::env(FDL_CORE_MARGIN)
set die_width   [expr {$core_width + 2 * $margin}]
set die_height  [expr {$core_height + 2 * $margin}]

set ::env(DIE_AREA)  [format "0 0 %.3f %.3f" $die_width $die_height]
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $margin $margin \
                        [expr {$margin + $core_width}] [expr {$margin + $core_height}]]

utl::info FLW 900 [format "Outline: cells %.1f um2 with scan flops, macros %.1f um2, frozen core %.3f x %.3f um, start utilization %.2f%%" \
                     $cell_area $macro_area $core_width $core_height \
                     [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]
