# ---------------------------------------------------------------------------
# views_check_lef.tcl : LEF abstract read back against the database
# ---------------------------------------------------------------------------

# Run by openroad with VIEWS_ODB and VIEWS_LEF

foreach name {VIEWS_ODB VIEWS_LEF} {
  if {![info exists ::env($name)] || ![file isfile $::env($name)]} {
    puts "FAIL no file for $name"
    puts "LEF CHECK FAILED"
    exit 1
  }
}

read_db $::env(VIEWS_ODB)
set block [ord::get_db_block]
read_lef -library $::env(VIEWS_LEF)

set failures {}
proc fail {text} {
  global failures
  lappend failures $text
  puts "FAIL $text"
}

set master [[ord::get_db] findMaster fdl_unit]
if {$master eq "NULL"} {
  puts "FAIL $::env(VIEWS_LEF) holds no macro fdl_unit"
  puts "LEF CHECK FAILED"
  exit 1
}

# ---------------------------------------------------------------------------
# Outline
# ---------------------------------------------------------------------------
set die [$block getDieArea]
set width  [expr {[$die xMax] - [$die xMin]}]
set height [expr {[$die yMax] - [$die yMin]}]
if {[$master getType] ne "BLOCK"} {
  fail "the macro is of class [$master getType], not BLOCK"
}
if {[$master getWidth] != $width || [$master getHeight] != $height} {
  fail "the macro is [$master getWidth] x [$master getHeight], the die $width x $height"
}

# ---------------------------------------------------------------------------
# Signal pins
# ---------------------------------------------------------------------------
# Each port must have a pin of the same name, direction and use, with the
# same shapes on the same layers as placed in the database
proc shapes {boxes} {
  set found {}
  foreach box $boxes {
    lappend found [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  return [lsort $found]
}

proc edge {shape width height} {
  lassign $shape layer x1 y1 x2 y2
  if {$x1 == 0} { return west }
  if {$x2 == $width} { return east }
  if {$y1 == 0} { return south }
  if {$y2 == $height} { return north }
  return inside
}

set signals 0
set by_edge {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  set mterm [$master findMTerm $name]
  if {$mterm eq "NULL"} {
    fail "port $name has no pin"
    continue
  }
  if {[$mterm getIoType] ne [$bterm getIoType]} {
    fail "pin $name is [$mterm getIoType], the port [$bterm getIoType]"
  }
  if {[$mterm getSigType] ne [$bterm getSigType]} {
    fail "pin $name is of use [$mterm getSigType], the port [$bterm getSigType]"
  }
  set pin_shapes {}
  foreach mpin [$mterm getMPins] {
    lappend pin_shapes {*}[shapes [$mpin getGeometry]]
  }
  set pin_shapes [lsort $pin_shapes]
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  incr signals
  set port_shapes {}
  foreach bpin [$bterm getBPins] {
    lappend port_shapes {*}[shapes [$bpin getBoxes]]
  }
  set port_shapes [lsort $port_shapes]
  if {$pin_shapes ne $port_shapes} {
    fail "pin $name has shapes {$pin_shapes}, the port {$port_shapes}"
    continue
  }
  foreach shape $pin_shapes {
    dict incr by_edge "[edge $shape $width $height] [lindex $shape 0]"
  }
}
foreach mterm [$master getMTerms] {
  if {[$block findBTerm [$mterm getName]] eq "NULL"} {
    fail "pin [$mterm getName] is no port of the database"
  }
}

# ---------------------------------------------------------------------------
# Supply pins
# ---------------------------------------------------------------------------
# Each supply pin must cover every M8 and M9 strap of its net, and nothing
# else
set supplies 0
foreach name {VDD VSS} {
  set mterm [$master findMTerm $name]
  if {$mterm eq "NULL"} {
    continue
  }
  incr supplies
  set pin_shapes {}
  foreach mpin [$mterm getMPins] {
    lappend pin_shapes {*}[shapes [$mpin getGeometry]]
  }
  set strap_shapes {}
  foreach swire [[$block findNet $name] getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] in {M8 M9}} {
        lappend strap_shapes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  if {[lsort $pin_shapes] ne [lsort $strap_shapes]} {
    fail "pin $name has [llength $pin_shapes] shapes, its net [llength $strap_shapes] straps on M8 and M9"
    continue
  }
  set layers {}
  foreach shape $pin_shapes {
    dict incr layers [lindex $shape 0]
  }
  puts "Supply $name: [join [lmap {layer count} $layers {string cat "$count on $layer"}] {, }]"
}

# ---------------------------------------------------------------------------
# Obstructions
# ---------------------------------------------------------------------------
set obstructed {}
foreach box [$master getObstructions] {
  lappend obstructed [[$box getTechLayer] getName]
}
set obstructed [lsort -dictionary -unique $obstructed]
if {$obstructed ne {M1 M2 M3 M4 M5 M6 M7}} {
  fail "obstructions on {$obstructed}, not on M1 to M7"
}

# ---------------------------------------------------------------------------
# Verdict
# ---------------------------------------------------------------------------
puts "Ports: $signals signal pins and $supplies supply pins read back from $::env(VIEWS_LEF)"
foreach key [lsort [dict keys $by_edge]] {
  puts [format "  %-14s %4d" $key [dict get $by_edge $key]]
}
puts "Obstructions: [join $obstructed {, }]"
if {[llength $failures] > 0} {
  puts "LEF CHECK FAILED"
  exit 1
}
puts "LEF CHECK PASSED"
