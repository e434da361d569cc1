# ---------------------------------------------------------------------------
# bump_sources.tcl : IR-drop feed points under the bump pads
# ---------------------------------------------------------------------------

# Run by openroad with BUMPS_ODB (a database with the grid) and BUMPS_TOML
# (the file to write). Each bump is a 16 um pad on M9 at a point of the
# bump plan, and it feeds the grid at points along each of its rail's M9
# straps under the pad, one every 2 um.
read_db $::env(BUMPS_ODB)
source [file join [file dirname [info script]] bump_plan.tcl]
set step 2.0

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
  set bumps  0
  foreach centre [bump_centres $name] {
    lassign $centre bump_x bump_y
    set fed 0
    foreach column [straps $net M9] {
      lassign $column x0 y0 x1 y1
      set x [expr {($x0 + $x1) / 2}]
      if {abs($x - $bump_x) > $bump_pad / 2} {
        continue
      }
      for {set offset [expr {-$bump_pad / 2}]} {$offset <= $bump_pad / 2} {set offset [expr {$offset + $step}]} {
        set point [expr {$bump_y + $offset}]
        if {$point >= $y0 && $point <= $y1} {
          lappend points [format {["M9", %.3f, %.3f]} $x $point]
          incr fed
        }
      }
    }
    if {$fed == 0} {
      utl::error FLW 997 "No $name strap on M9 under the bump at $bump_x, $bump_y um."
    }
    incr bumps
  }
  if {[llength $points] == 0} {
    utl::error FLW 995 "No bump on $name."
  }
  puts $out "sources.$name = \[\n  [join $points ",\n  "]\n\]"
  utl::info FLW 996 "$name: $bumps bumps, [llength $points] feed points."
}
close $out
