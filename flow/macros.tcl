# ---------------------------------------------------------------------------
# macros.tcl : north band of SRAM macros
# ---------------------------------------------------------------------------

set block [ord::get_db_block]
set core  [$block getCoreArea]
set core_x0 [ord::dbu_to_microns [$core xMin]]
set core_y1 [ord::dbu_to_microns [$core yMax]]

# One macro by master and instance name, or an error
proc find_macro {master pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master && [string match $pattern [$inst getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    utl::error FLW 930 "[llength $found] instances of $master match $pattern, expected one."
  }
  return [lindex $found 0]
}

# place_macro moves a macro onto the routing tracks, up or down by up to
# half a track, so the band is laid out one M4 track below the core edge
proc place {inst x y orientation} {
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
}

# ---------------------------------------------------------------------------
# Band layout
# ---------------------------------------------------------------------------
# From west to east: the three ring buffers with their pins east, each with
# a channel for its capture and write staging. The coefficient macro faces
# the third channel, which is wider for both. The state macros stand in two
# columns that face one shared channel.
set ring_width   33.25
set coef_width   16.72
set state_width  8.36
set state_height 33.6
set band_height  84.0
set channel      10.0
set shared       14.0
set gap          2.0
set track        0.048

set x $core_x0
set y [expr {$core_y1 - $track - $band_height}]
foreach index {0 1 2} {
  place [find_macro fakeram7_256x256 "*ring_ram_$index*"] $x $y MY
  set x [expr {$x + $ring_width + ($index < 2 ? $channel : $shared)}]
}

place [find_macro fakeram_256x128 "*coef_ram*"] $x $y R0
set x [expr {$x + $coef_width + $gap}]

set top    [expr {$core_y1 - $track - $state_height}]
set bottom [expr {$top - $state_height - $gap}]
place [find_macro fakeregfile_128x64 "*state_ram_0*"] $x $top    MY
place [find_macro fakeregfile_128x64 "*state_ram_1*"] $x $bottom MY
set x [expr {$x + $state_width + $channel}]
place [find_macro fakeregfile_128x64 "*state_ram_2*"] $x $top    R0
place [find_macro fakeregfile_128x64 "*state_ram_3*"] $x $bottom R0
