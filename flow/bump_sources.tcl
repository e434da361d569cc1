# ---------------------------------------------------------------------------
# bump_sources.tcl : IR-drop feed points under the bump pads
# ---------------------------------------------------------------------------

# Run by openroad with BUMPS_ODB (a database with the grid) and BUMPS_TOML
# (the file to write). Each bump is a 16 um pad on M9 where its rail's M8
# and M9 straps cross, and it feeds the grid at points along the M9 strap
# under the pad, one every 2 um.
read_db $::env(BUMPS_ODB)
set block [ord::get_db_block]
set pad   16.0
set step  2.0

proc straps {net layer} {
  set found {}
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {![$wire isVia] && [[$wire getTechLayer] getName] eq $layer} {
        lappend found [list [ord::dbu_to_microns [$wire xMin]] [ord::dbu_to_microns [$wire yMin]] \
                            [ord::dbu_to_microns [$wire xMax]] [ord::dbu_to_microns [$wire yMax]]]
      }
    }
  }
  return $found
}

set out [open $::env(BUMPS_TOML) w]
puts $out "# [string repeat - 75]"
puts $out "# [file tail $::env(BUMPS_TOML)] : IR-drop feed points, written by flow/bump_sources.tcl"
puts $out "# [string repeat - 75]"
puts $out ""
puts $out "\[power\]"
foreach name {VDD VSS} {
  set net    [$block findNet $name]
  set points {}
  foreach column [straps $net M9] {
    lassign $column x0 y0 x1 y1
    set x [expr {($x0 + $x1) / 2}]
    foreach row [straps $net M8] {
      lassign $row rx0 ry0 rx1 ry1
      set y [expr {($ry0 + $ry1) / 2}]
      if {$x < $rx0 || $x > $rx1 || $y < $y0 || $y > $y1} {
        continue
      }
      for {set offset [expr {-$pad / 2}]} {$offset <= $pad / 2} {set offset [expr {$offset + $step}]} {
        set point [expr {$y + $offset}]
        if {$point >= $y0 && $point <= $y1} {
          lappend points [format {["M9", %.3f, %.3f]} $x $point]
        }
      }
    }
  }
  if {[llength $points] == 0} {
    utl::error FLW 995 "No bump on $name."
  }
  puts $out "sources.$name = \[\n  [join $points ",\n  "]\n\]"
  utl::info FLW 996 "$name: [llength $points] feed points."
}
close $out
