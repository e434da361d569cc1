# ---------------------------------------------------------------------------
# floorplan_moved_macro.tcl : copy of a placement with a narrowed channel
# ---------------------------------------------------------------------------

# Moves ring_ram_1 4 um west, so its channel to ring_ram_0 is 6 um
read_db $::env(IN_ODB)

foreach inst [[ord::get_db_block] getInsts] {
  if {[string match *ring_ram_1* [$inst getName]] && [[$inst getMaster] isBlock]} {
    lassign [$inst getLocation] x y
    $inst setPlacementStatus PLACED
    $inst setLocation [expr {$x - [ord::microns_to_dbu 4.0]}] $y
    $inst setPlacementStatus LOCKED
  }
}

write_db $::env(OUT_ODB)
