# ---------------------------------------------------------------------------
# bump_plan.tcl : bump grid of both rails on the core
# ---------------------------------------------------------------------------

# Each rail has bumps on a 50 um square grid, the two rails offset by 25 um
# in both directions, centred on the core. VSS takes the first row and
# column. Offsets are from the core's lower left corner to the bump centre.
set block   [ord::get_db_block]
set core    [$block getCoreArea]
set core_x0 [ord::dbu_to_microns [$core xMin]]
set core_y0 [ord::dbu_to_microns [$core yMin]]
set core_x1 [ord::dbu_to_microns [$core xMax]]
set core_y1 [ord::dbu_to_microns [$core yMax]]
set core_w  [expr {$core_x1 - $core_x0}]
set core_h  [expr {$core_y1 - $core_y0}]

set bump_step   25.0
set bump_pad    16.0
set strap_width 1.6
set columns     [expr {int(($core_w - $strap_width) / $bump_step)}]
set rows        [expr {int(($core_h - $strap_width) / $bump_step)}]
set m9_offset   [expr {($core_w - $columns * $bump_step - $strap_width) / 2}]
set m8_offset   [expr {($core_h - $rows * $bump_step - $strap_width) / 2}]

# Bump centres of one rail, in um
proc bump_centres {net} {
  global core_x0 core_y0 core_x1 core_y1 bump_step m9_offset m8_offset
  set shift   [expr {$net eq "VSS" ? 0 : 1}]
  set centres {}
  for {set x [expr {$core_x0 + $m9_offset + $shift * $bump_step}]} {$x < $core_x1} \
      {set x [expr {$x + 2 * $bump_step}]} {
    for {set y [expr {$core_y0 + $m8_offset + $shift * $bump_step}]} {$y < $core_y1} \
        {set y [expr {$y + 2 * $bump_step}]} {
      lappend centres [list $x $y]
    }
  }
  return $centres
}
