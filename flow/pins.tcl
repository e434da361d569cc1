# ---------------------------------------------------------------------------
# pins.tcl : port pins by bus and edge
# ---------------------------------------------------------------------------

set block [ord::get_db_block]
set die   [$block getDieArea]
set die_x0 [ord::dbu_to_microns [$die xMin]]
set die_y0 [ord::dbu_to_microns [$die yMin]]
set die_x1 [ord::dbu_to_microns [$die xMax]]
set die_y1 [ord::dbu_to_microns [$die yMax]]

# Bits in order, least significant first
proc bus_pins {bus width} {
  set names {}
  for {set bit 0} {$bit < $width} {incr bit} {
    lappend names "$bus\[$bit\]"
  }
  return $names
}

# Spread pins evenly over a span of one edge, each on an M4 or M5 track
# (0.048 um pitch, 0.012 um offset). A pin's location is its centre, so it
# stands half its length inside the die.
proc place_edge {names edge from to} {
  set die    [[ord::get_db_block] getDieArea]
  set die_x0 [ord::dbu_to_microns [$die xMin]]
  set die_y0 [ord::dbu_to_microns [$die yMin]]
  set die_x1 [ord::dbu_to_microns [$die xMax]]
  set pitch [expr {($to - $from) / [llength $names]}]
  if {$pitch < 0.096} {
    utl::error FLW 910 "[llength $names] pins do not fit between $from and $to um on the $edge edge."
  }
  set position [expr {$from + $pitch / 2}]
  foreach name $names {
    if {[[ord::get_db_block] findBTerm $name] eq "NULL"} {
      utl::error FLW 911 "Port $name not found."
    }
    set track [expr {0.012 + round(($position - 0.012) / 0.048) * 0.048}]
    switch $edge {
      south { place_pin -pin_name $name -layer M5 -location [list $track [expr {$die_y0 + 0.12}]] -pin_size {0.024 0.240} }
      west  { place_pin -pin_name $name -layer M4 -location [list [expr {$die_x0 + 0.12}] $track] -pin_size {0.240 0.024} }
      east  { place_pin -pin_name $name -layer M4 -location [list [expr {$die_x1 - 0.12}] $track] -pin_size {0.240 0.024} }
    }
    set position [expr {$position + $pitch}]
  }
}

# ---------------------------------------------------------------------------
# South edge
# ---------------------------------------------------------------------------
# Sample stream in the west half and history stream in the east half. The
# clock enters at the centre, between reset and scan in a 20 um gap. Both
# handshakes sit next to the reset, because each is gated by it within the
# cycle.
set centre [expr {($die_x0 + $die_x1) / 2}]
set gap    10.0

place_edge [concat [bus_pins smp_data 160] smp_valid smp_ready] south \
  [expr {$die_x0 + 4.0}] [expr {$centre - $gap}]
place_edge [concat [bus_pins scan_in 8] scan_en rst_n] south \
  [expr {$centre - $gap}] [expr {$centre - 0.5}]
place_edge clk south [expr {$centre - 0.5}] [expr {$centre + 0.5}]
place_edge [bus_pins scan_out 8] south [expr {$centre + 0.5}] [expr {$centre + $gap}]
place_edge [concat hist_valid hist_ready [bus_pins hist_data 96]] south \
  [expr {$centre + $gap}] [expr {$die_x1 - 4.0}]

# ---------------------------------------------------------------------------
# West and east edges
# ---------------------------------------------------------------------------
# The broadcast enters west and leaves east at the same heights, in the
# lower 60 um below the macro band
set broadcast_top [expr {min($die_y0 + 60.0, $die_y1 - 86.0 - 4.0)}]

place_edge [concat bcast_in_valid [bus_pins bcast_in_data 256]] west \
  [expr {$die_y0 + 2.0}] $broadcast_top
place_edge [concat bcast_out_valid [bus_pins bcast_out_data 256]] east \
  [expr {$die_y0 + 2.0}] $broadcast_top
