# ---------------------------------------------------------------------------
# slvt_swapped.tcl : copy of a database with 40% SLVT cells
# ---------------------------------------------------------------------------

# LVT cells are swapped to their SLVT twins, which share the footprint,
# until 40% of the standard cells are SLVT. Taps have no signal pins and
# are not counted.
read_db $::env(IN_ODB)
set db    [ord::get_db]
set block [ord::get_db_block]

set cells {}
set slvt  0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name   [$master getName]
  set signals 0
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ni {POWER GROUND}} {
      incr signals
    }
  }
  if {$signals == 0} {
    continue
  }
  if {[string match *_ASAP7_75t_SL $name]} {
    incr slvt
  } elseif {[string match *_ASAP7_75t_L $name]} {
    lappend cells $inst
  }
}

set target [expr {int(0.40 * ([llength $cells] + $slvt))}]
foreach inst $cells {
  if {$slvt >= $target} {
    break
  }
  set twin [$db findMaster [regsub {_L$} [[$inst getMaster] getName] _SL]]
  if {$twin ne "NULL"} {
    $inst swapMaster $twin
    incr slvt
  }
}

write_db $::env(OUT_ODB)
