# ---------------------------------------------------------------------------
# check_grid.tcl : supply pins connected and grid in one piece
# ---------------------------------------------------------------------------

set block  [ord::get_db_block]
set floating 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      utl::warn FLW 960 "[$inst getName]/[[$iterm getMTerm] getName] is on no supply net."
      incr floating
    }
  }
}
if {$floating > 0} {
  utl::error FLW 961 "$floating supply pins are on no supply net."
}

# Before placement only the fixed cells are held to the grid
set stage_args {}
foreach inst [$block getInsts] {
  if {![$inst isPlaced]} {
    set stage_args -floorplanning
    break
  }
}
foreach net {VDD VSS} {
  check_power_grid -net $net {*}$stage_args
}
