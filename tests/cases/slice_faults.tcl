# ---------------------------------------------------------------------------
# slice_faults.tcl : copy of a database with misplaced slice registers
# ---------------------------------------------------------------------------

# Three faults: bits 3 and 4 of lane 1's acc1_q trade places, lane 4's
# coef_q moves one column east, and bit 0 of the interpolator's result_q
# is no longer fixed
read_db $::env(IN_ODB)
set block [ord::get_db_block]

proc register_bits {pattern} {
  set bits [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp "^$pattern\\\[(\[0-9\]+)\\\]" [string map {\\ {}} [$inst getName]] -> bit]} {
      dict set bits $bit $inst
    }
  }
  if {[dict size $bits] == 0} {
    error "no flops match $pattern"
  }
  return $bits
}

proc move {inst x y} {
  set status [$inst getPlacementStatus]
  $inst setPlacementStatus PLACED
  $inst setLocation $x $y
  $inst setPlacementStatus $status
}

set accumulator [register_bits {g_lane\[1\]\.u_lane\.acc1_q}]
set low  [dict get $accumulator 3]
set high [dict get $accumulator 4]
lassign [$low getLocation] low_x low_y
lassign [$high getLocation] high_x high_y
move $low $high_x $high_y
move $high $low_x $low_y

# One column is the lane pitch over its 13 registers, 24 / 13 um
set step [ord::microns_to_dbu [expr {24.0 / 13}]]
dict for {bit inst} [register_bits {g_lane\[4\]\.u_lane\.coef_q}] {
  lassign [$inst getLocation] x y
  move $inst [expr {$x + $step}] $y
}

[dict get [register_bits {u_interp\.result_q}] 0] setPlacementStatus PLACED

write_db $::env(OUT_ODB)
