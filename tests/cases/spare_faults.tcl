# ---------------------------------------------------------------------------
# spare_faults.tcl : copy of a database with three spare faults
# ---------------------------------------------------------------------------

# In three different clusters: a NAND2 resized, an XOR2 input left open,
# and an inverter driving the cluster's buffer
read_db $::env(IN_ODB)
set db    [ord::get_db]
set block [ord::get_db_block]

proc spares_of {function} {
  global block
  return [lsort [lmap inst [$block getInsts] {
    if {[string match spare_*_${function}_0 [$inst getName]]} {$inst getName} else continue
  }]]
}

set nand [$block findInst [lindex [spares_of nand2] 0]]
$nand setDoNotTouch 0
$nand swapMaster [$db findMaster NAND2x2_ASAP7_75t_L]

set xor [$block findInst [lindex [spares_of xor2] 1]]
$xor setDoNotTouch 0
[[$xor findITerm A] getNet] setDoNotTouch 0
[$xor findITerm A] disconnect

set inverter [$block findInst [lindex [spares_of inv] 2]]
regexp {^(spare_[a-z0-9]+)_} [$inverter getName] -> cluster
set buffer [$block findInst ${cluster}_buf_0]
$inverter setDoNotTouch 0
$buffer setDoNotTouch 0
[[$buffer findITerm A] getNet] setDoNotTouch 0
set net [odb::dbNet_create $block spare_fault_net]
[$buffer findITerm A] disconnect
[$inverter findITerm Y] connect $net
[$buffer findITerm A] connect $net

puts "Faults in [$nand getName], [$xor getName], [$inverter getName]"
write_db $::env(OUT_ODB)
