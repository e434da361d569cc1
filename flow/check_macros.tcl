# ---------------------------------------------------------------------------
# check_macros.tcl : macros fixed, inside the core, apart
# ---------------------------------------------------------------------------

set block  [ord::get_db_block]
set core   [$block getCoreArea]
set grid   [[ord::get_db_tech] getManufacturingGrid]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}

if {[llength $macros] != 8} {
  utl::error FLW 940 "Found [llength $macros] macros, expected 8."
}

set faults 0
foreach inst $macros {
  set name [$inst getName]
  set box  [$inst getBBox]
  if {![$inst isFixed]} {
    utl::warn FLW 941 "$name is not fixed."
    incr faults
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
      [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    utl::warn FLW 942 "$name is not inside the core."
    incr faults
  }
  if {[$box xMin] % $grid || [$box yMin] % $grid} {
    utl::warn FLW 943 "$name is off the manufacturing grid."
    incr faults
  }
  foreach other $macros {
    set other_box [$other getBBox]
    if {$other ne $inst &&
        [$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
        [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      utl::warn FLW 944 "$name overlaps [$other getName]."
      incr faults
    }
  }
}

if {$faults > 0} {
  utl::error FLW 945 "$faults macro placement faults."
}
utl::info FLW 946 "Macros: [llength $macros] fixed inside the core, on grid, apart."
