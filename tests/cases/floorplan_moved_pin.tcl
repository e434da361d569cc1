# ---------------------------------------------------------------------------
# floorplan_moved_pin.tcl : copy of a placement with one pin moved
# ---------------------------------------------------------------------------

# Moves hist_data[40] one M5 track (0.048 um) east. It stays on the south
# edge and in bit order, so only the pin order file can show it.
read_db $::env(IN_ODB)

set bterm [[ord::get_db_block] findBTerm {hist_data[40]}]
set pin   [lindex [$bterm getBPins] 0]
set box   [lindex [$pin getBoxes] 0]
set layer [$box getTechLayer]
set shift [ord::microns_to_dbu 0.048]
lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x0 y0 x1 y1

odb::dbBPin_destroy $pin
set pin [odb::dbBPin_create $bterm]
odb::dbBox_create $pin $layer [expr {$x0 + $shift}] $y0 [expr {$x1 + $shift}] $y1
$pin setPlacementStatus FIRM

write_db $::env(OUT_ODB)
