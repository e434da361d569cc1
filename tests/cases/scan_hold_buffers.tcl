# ---------------------------------------------------------------------------
# scan_hold_buffers.tcl : copy of a database with planted scan hold buffers
# ---------------------------------------------------------------------------

# One BUFx2 named as a hold buffer goes in front of each of the first
# HOLD_COUNT scan inputs, as hold repair names its own
read_db $::env(IN_ODB)
set block  [ord::get_db_block]
set master [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
set count  $::env(HOLD_COUNT)

set planted 0
foreach inst [$block getInsts] {
  if {$planted == $count} {
    break
  }
  set si [$inst findITerm SI]
  if {$si eq "NULL" || [$si getNet] eq "NULL"} {
    continue
  }
  set buffer [odb::dbInst_create $block $master "hold[expr {9000000 + $planted}]"]
  set net    [odb::dbNet_create $block "scan_hold_fault_$planted"]
  [$buffer findITerm A] connect [$si getNet]
  $si disconnect
  $si connect $net
  [$buffer findITerm Y] connect $net
  $buffer setLocation {*}[$inst getLocation]
  $buffer setPlacementStatus PLACED
  incr planted
}
if {$planted != $count} {
  error "only $planted of $count scan inputs found"
}
write_db $::env(OUT_ODB)
