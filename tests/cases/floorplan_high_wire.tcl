# ---------------------------------------------------------------------------
# floorplan_high_wire.tcl : copy of a layout with a signal wire on M8
# ---------------------------------------------------------------------------

# Gives the net of smp_valid (replacing any wire it has) a 10 um segment on
# M8, which the check must name as a net routed above M7
read_db $::env(IN_ODB)

set block [ord::get_db_block]
set net   [[$block findBTerm smp_valid] getNet]
if {[$net getWire] ne "NULL"} {
  odb::dbWire_destroy [$net getWire]
}
set wire    [odb::dbWire_create $net]
set encoder [odb::dbWireEncoder]
$encoder begin $wire
$encoder newPath [[ord::get_db_tech] findLayer M8] ROUTED
$encoder addPoint [ord::microns_to_dbu 20.0] [ord::microns_to_dbu 20.0]
$encoder addPoint [ord::microns_to_dbu 30.0] [ord::microns_to_dbu 20.0]
$encoder end

write_db $::env(OUT_ODB)
