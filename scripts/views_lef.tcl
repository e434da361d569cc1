# ---------------------------------------------------------------------------
# views_lef.tcl : LEF abstract of the routed block
# ---------------------------------------------------------------------------

# Run by openroad with VIEWS_ODB, VIEWS_LEF and VIEWS_HEADER (one line of
# text, written as the view's opening comment)

foreach name {VIEWS_ODB VIEWS_LEF VIEWS_HEADER} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    utl::error FLW 1110 "$name is not set."
  }
}
if {![file isfile $::env(VIEWS_ODB)]} {
  utl::error FLW 1111 "No database $::env(VIEWS_ODB)."
}

read_db $::env(VIEWS_ODB)
set block [ord::get_db_block]

# ---------------------------------------------------------------------------
# Supply pins
# ---------------------------------------------------------------------------
# The supply terminals carry only the M9 straps. The M8 straps are added as
# pins too, in this session only, so that the integrating level can join
# the grid on either layer.
foreach name {VDD VSS} {
  set net [$block findNet $name]
  if {$net eq "NULL" || [$net get1stBTerm] eq "NULL"} {
    utl::error FLW 1112 "No supply port $name."
  }
  set bterm [$net get1stBTerm]
  set straps 0
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne "M8"} {
        continue
      }
      set pin [odb::dbBPin_create $bterm]
      odb::dbBox_create $pin [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]
      $pin setPlacementStatus FIRM
      incr straps
    }
  }
  if {$straps == 0} {
    utl::error FLW 1113 "$name has no M8 strap."
  }
  puts "VIEWS: $name pins on M8, $straps straps added"
}

# ---------------------------------------------------------------------------
# Abstract
# ---------------------------------------------------------------------------
set raw $::env(VIEWS_LEF).raw
write_abstract_lef -bloat_occupied_layers $raw

# Every occupied layer is written as one obstruction over the block. Only
# M1 to M7 are kept. M8 and M9 hold nothing but the supply straps, which
# are pins, and the implant layers are no concern of the integrating router.
set source [open $raw r]
set lines [split [string trimright [read $source] "\n"] "\n"]
close $source

set kept {}
set in_obstruction 0
set keep_layer 1
foreach line $lines {
  if {[regexp {^\s*OBS\s*$} $line]} {
    set in_obstruction 1
  } elseif {$in_obstruction && [regexp {^\s*END\s*$} $line]} {
    set in_obstruction 0
    set keep_layer 1
  } elseif {$in_obstruction && [regexp {^\s*LAYER\s+(\S+)\s*;} $line -> layer]} {
    set keep_layer [regexp {^M[1-7]$} $layer]
  }
  if {$keep_layer} {
    lappend kept $line
  }
}

set target [open $::env(VIEWS_LEF) w]
puts $target "# $::env(VIEWS_HEADER)"
puts $target [join $kept "\n"]
close $target
file delete $raw
puts "VIEWS: wrote $::env(VIEWS_LEF)"
