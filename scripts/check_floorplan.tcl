# ---------------------------------------------------------------------------
# check_floorplan.tcl : floorplan and scan targets on a placed database
# ---------------------------------------------------------------------------

# Run by openroad with FLOORPLAN_ODB (the database before placement),
# PLACED_ODB (placed or later) and SETTINGS (the flow's config.mk). The pins
# are held to PIN_ORDER, flow/pin_order.csv unless given.

set faults 0
proc fault {message} {
  global faults
  puts "FAIL $message"
  incr faults
}

proc near {value target tolerance} {
  expr {abs($value - $target) <= $tolerance}
}

proc load_block {path} {
  set db [odb::dbDatabase_create]
  odb::read_db $db $path
  return [[$db getChip] getBlock]
}

# ---------------------------------------------------------------------------
# Settings
# ---------------------------------------------------------------------------
set settings [dict create]
set file [open $::env(SETTINGS)]
foreach line [split [read $file] "\n"] {
  if {[regexp {^\s*(?:export\s+)?([A-Z_0-9]+)\s*\??=\s*(.*?)\s*$} $line -> name value]} {
    dict set settings $name $value
  }
}
close $file

foreach {name target} {FDL_UTILIZATION 53 FDL_ASPECT_RATIO 1.5 MAX_ROUTING_LAYER M7} {
  if {![dict exists $settings $name]} {
    fault "setting $name is missing"
  } elseif {[dict get $settings $name] ne $target} {
    fault "setting $name is [dict get $settings $name], the target is $target"
  }
}
if {![dict exists $settings MIN_ROUTING_LAYER] || [dict get $settings MIN_ROUTING_LAYER] ni {M1 M2}} {
  fault "setting MIN_ROUTING_LAYER is not M1 or M2"
}

# ---------------------------------------------------------------------------
# Start utilization and outline
# ---------------------------------------------------------------------------
# The start is the database after the scan swap, before placement adds
# buffers. Taps are not counted.
set block  [load_block $::env(FLOORPLAN_ODB)]
set scale  [expr {double([$block getDbUnitsPerMicron])}]
set core   [$block getCoreArea]
set die    [$block getDieArea]
set core_w [expr {[$core dx] / $scale}]
set core_h [expr {[$core dy] / $scale}]
set area   0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] ne "CORE_WELLTAP"} {
    set area [expr {$area + [$master getWidth] * [$master getHeight] / $scale / $scale}]
  }
}
set utilization [expr {100.0 * $area / ($core_w * $core_h)}]
set aspect      [expr {$core_w / $core_h}]
set die_aspect  [expr {double([$die dx]) / [$die dy]}]
puts [format "Start utilization %.2f%%, core %.3f x %.3f um, aspect %.3f (die %.3f)" \
        $utilization $core_w $core_h $aspect $die_aspect]
# The outline is frozen (Design Plan, section 12), drawn for 53% with the
# netlist of the RTL freeze. A later netlist must fit it at no more.
if {![near $core_w 237.924 0.001] || ![near $core_h 158.490 0.001] ||
    ![near [expr {[$die dx] / $scale}] 240.084 0.001] || ![near [expr {[$die dy] / $scale}] 160.650 0.001]} {
  fault [format "core %.3f x %.3f um is not the frozen 237.924 x 158.490 um" $core_w $core_h]
}
if {$utilization > 53.5} {
  fault [format "start utilization is %.2f%%, over the frozen outline's 53%%" $utilization]
}
if {![near $aspect 1.5 0.01] || ![near $die_aspect 1.5 0.03]} {
  fault [format "aspect is %.3f (die %.3f), the target is 1.5" $aspect $die_aspect]
}

# ---------------------------------------------------------------------------
# Macros
# ---------------------------------------------------------------------------
# Each macro with its orientation, whether it touches the north edge, and
# its west neighbour with the least channel between them
set plan {
  ring_ram_0  fakeram7_256x256   MY 1 {}          0
  ring_ram_1  fakeram7_256x256   MY 1 ring_ram_0  10.0
  ring_ram_2  fakeram7_256x256   MY 1 ring_ram_1  10.0
  coef_ram    fakeram_256x128    R0 1 ring_ram_2  14.0
  state_ram_0 fakeregfile_128x64 MY 1 coef_ram    0
  state_ram_1 fakeregfile_128x64 MY 0 coef_ram    0
  state_ram_2 fakeregfile_128x64 R0 1 state_ram_0 10.0
  state_ram_3 fakeregfile_128x64 R0 0 state_ram_1 10.0
}
set block [load_block $::env(PLACED_ODB)]
set core  [$block getCoreArea]
set halo  [expr {2.0 * $scale}]

set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
if {[llength $macros] != 8} {
  fault "[llength $macros] macros, the plan has 8"
}

set boxes [dict create]
foreach {name master orientation north neighbour channel} $plan {
  set found {}
  foreach inst $macros {
    if {[string match "*$name*" [$inst getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    fault "[llength $found] macros match $name"
    continue
  }
  set inst [lindex $found 0]
  set box  [$inst getBBox]
  dict set boxes $name $box
  if {[[$inst getMaster] getName] ne $master} {
    fault "$name is a [[$inst getMaster] getName], the plan has $master"
  }
  if {[$inst getOrient] ne $orientation} {
    fault "$name is placed [$inst getOrient], the plan has $orientation"
  }
  set gap [expr {([$core yMax] - [$box yMax]) / $scale}]
  if {$north && $gap > 0.1} {
    fault "$name stands $gap um below the north edge"
  }
  if {$neighbour ne "" && [dict exists $boxes $neighbour]} {
    set gap [expr {([$box xMin] - [[dict get $boxes $neighbour] xMax]) / $scale}]
    if {$gap < $channel - 0.1} {
      fault "$name is $gap um east of $neighbour, the plan has $channel um"
    }
  }
}

# No standard cell inside a macro's 2 um halo
set intruders 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} {
    continue
  }
  set box [$inst getBBox]
  foreach macro $macros {
    set keep [$macro getBBox]
    if {[$box xMin] < [$keep xMax] + $halo - 1 && [$keep xMin] - $halo + 1 < [$box xMax] &&
        [$box yMin] < [$keep yMax] + $halo - 1 && [$keep yMin] - $halo + 1 < [$box yMax]} {
      incr intruders
    }
  }
}
if {$intruders > 0} {
  fault "$intruders cells lie inside a macro halo"
}

# ---------------------------------------------------------------------------
# Pins
# ---------------------------------------------------------------------------
# Each bus on its edge, in bit order, the broadcast in and out at the same
# heights below the macro band
set die      [$block getDieArea]
set centre   [expr {([$die xMin] + [$die xMax]) / 2.0}]
set band     [expr {[$core yMax] - 86.0 * $scale}]

proc pin_box {block name} {
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL" || [llength [$bterm getBPins]] != 1} {
    return ""
  }
  set boxes [[lindex [$bterm getBPins] 0] getBoxes]
  if {[llength $boxes] != 1} {
    return ""
  }
  return [lindex $boxes 0]
}

proc bus {name width args} {
  set names {}
  for {set bit 0} {$bit < $width} {incr bit} {
    lappend names "$name\[$bit\]"
  }
  concat $names $args
}

set groups [list \
  south_west [bus smp_data 160 smp_valid smp_ready] \
  south_east [bus hist_data 96 hist_valid hist_ready] \
  south_centre [concat clk rst_n scan_en [bus scan_in 8] [bus scan_out 8]] \
  west [concat bcast_in_valid [bus bcast_in_data 256]] \
  east [concat bcast_out_valid [bus bcast_out_data 256]]]

foreach {side names} $groups {
  set last ""
  foreach name $names {
    set box [pin_box $block $name]
    if {$box eq ""} {
      fault "pin $name is not placed as one box"
      continue
    }
    set x [expr {([$box xMin] + [$box xMax]) / 2.0}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0}]
    switch $side {
      south_west   { set good [expr {[$box yMin] == [$die yMin] && $x < $centre}] }
      south_east   { set good [expr {[$box yMin] == [$die yMin] && $x > $centre}] }
      south_centre { set good [expr {[$box yMin] == [$die yMin] && abs($x - $centre) < 15.0 * $scale}] }
      west         { set good [expr {[$box xMin] == [$die xMin] && $y < 60.0 * $scale && $y < $band}] }
      east         { set good [expr {[$box xMax] == [$die xMax] && $y < 60.0 * $scale && $y < $band}] }
    }
    if {!$good} {
      fault "pin $name is off its place ($side)"
    }
    if {$side ne "south_centre" && [string match {*\[*} $name]} {
      set position [expr {$side in {west east} ? $y : $x}]
      if {$last ne "" && $position <= $last} {
        fault "pin $name is out of bit order"
      }
      set last $position
    }
  }
}

# Units abut west to east, so every broadcast pin must leave on the layer
# and at the height at which it enters
set pairs {bcast_in_valid bcast_out_valid}
for {set bit 0} {$bit < 256} {incr bit} {
  lappend pairs "bcast_in_data\[$bit\]" "bcast_out_data\[$bit\]"
}
foreach {west east} $pairs {
  set west_box [pin_box $block $west]
  set east_box [pin_box $block $east]
  if {$west_box eq "" || $east_box eq ""} {
    continue
  }
  if {[$west_box yMin] != [$east_box yMin] || [$west_box yMax] != [$east_box yMax] ||
      [[$west_box getTechLayer] getName] ne [[$east_box getTechLayer] getName]} {
    fault "broadcast pin $west enters and $east leaves at different heights or layers"
  }
}

# ---------------------------------------------------------------------------
# Pin order file
# ---------------------------------------------------------------------------
# Every signal pin on the edge, layer and centre of its row. The tolerance
# of 5 nm is a tenth of a track, so a pin moved by one track fails.
set pin_order     [expr {[info exists ::env(PIN_ORDER)] ? $::env(PIN_ORDER) : "flow/pin_order.csv"}]
set pin_header    port,bus,bit,edge,layer,x_um,y_um,width_um,height_um
set pin_tolerance 0.005
set listed        [dict create]

if {[catch {open $pin_order} file]} {
  fault "no pin order file $pin_order"
  set lines {}
} else {
  set lines [split [read $file] "\n"]
  close $file
}

set number 0
set header ""
foreach line $lines {
  incr number
  set line [string trim $line]
  if {$line eq "" || [string index $line 0] eq "#"} {
    continue
  }
  if {$header eq ""} {
    set header $line
    if {$header ne $pin_header} {
      fault "line $number of $pin_order is not the header $pin_header"
      break
    }
    continue
  }

  set fields [split $line ,]
  lassign $fields port bus bit edge layer x y
  set name [expr {$bit eq "" ? $bus : "$bus\[$bit\]"}]
  if {[llength $fields] != 9 || $name ne $port || $edge ni {south west east north} ||
      ![string is double -strict $x] || ![string is double -strict $y]} {
    fault "line $number of $pin_order is not a pin: $line"
    continue
  }
  if {[dict exists $listed $port]} {
    fault "pin $port is listed twice in $pin_order"
    continue
  }
  dict set listed $port $number

  set box [pin_box $block $port]
  if {$box eq ""} {
    fault "pin $port is not placed as one box"
    continue
  }
  if {[[$box getTechLayer] getName] ne $layer} {
    fault "pin $port is on [[$box getTechLayer] getName], the pin order has $layer"
  }
  switch $edge {
    south { set on_edge [expr {[$box yMin] == [$die yMin]}] }
    north { set on_edge [expr {[$box yMax] == [$die yMax]}] }
    west  { set on_edge [expr {[$box xMin] == [$die xMin]}] }
    east  { set on_edge [expr {[$box xMax] == [$die xMax]}] }
  }
  if {!$on_edge} {
    fault "pin $port is off the $edge edge of the pin order"
  }
  set pin_x [expr {([$box xMin] + [$box xMax]) / 2.0 / $scale}]
  set pin_y [expr {([$box yMin] + [$box yMax]) / 2.0 / $scale}]
  if {abs($pin_x - $x) > $pin_tolerance || abs($pin_y - $y) > $pin_tolerance} {
    fault [format "pin %s is at %.3f, %.3f um, the pin order has %.3f, %.3f um" $port $pin_x $pin_y $x $y]
  }
}
if {[llength $lines] > 0 && $header eq ""} {
  fault "$pin_order has no header"
}

set signal_pins 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  incr signal_pins
  if {$header eq $pin_header && ![dict exists $listed [$bterm getName]]} {
    fault "pin [$bterm getName] has no row in $pin_order"
  }
}
puts "Pin order: $signal_pins signal pins, [dict size $listed] rows in $pin_order, tolerance $pin_tolerance um"

# ---------------------------------------------------------------------------
# Routing layers
# ---------------------------------------------------------------------------
# Signal wires and pins stay on M1 to M7. Before routing only the pins are
# judged.
set allowed {M1 M2 M3 M4 M5 M6 M7}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  foreach pin [$bterm getBPins] {
    foreach shape [$pin getBoxes] {
      if {[[$shape getTechLayer] getName] ni $allowed} {
        fault "pin [$bterm getName] is on [[$shape getTechLayer] getName]"
      }
    }
  }
}
# Each routed path is walked shape by shape: a via up to M8 shows as the
# next shape's layer
set high 0
set path_itr [odb::dbWirePathItr]
set path     [odb::dbWirePath]
set step     [odb::dbWirePathShape]
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND} || [$net getWire] eq "NULL"} {
    continue
  }
  set layers {}
  $path_itr begin [$net getWire]
  while {[$path_itr getNextPath $path]} {
    lappend layers [[$path cget -layer] getName]
    while {[$path_itr getNextShape $step]} {
      lappend layers [[$step cget -layer] getName]
    }
  }
  foreach layer [lsort -unique $layers] {
    if {$layer ni $allowed} {
      incr high
      break
    }
  }
}
if {$high > 0} {
  fault "$high signal nets are routed above M7"
}

# ---------------------------------------------------------------------------
# Scan chains
# ---------------------------------------------------------------------------
# Each chain is traced from its scan input through buffers and flops to its
# scan output. Every scan flop must lie on exactly one chain.
proc scan_loads {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set cell [[$inst getMaster] getName]
    set pin  [[$iterm getMTerm] getName]
    if {[string match SDFH* $cell] && $pin eq "SI"} {
      lappend found [list flop $inst]
    } elseif {[regexp {^(BUF|HB)} $cell]} {
      set next [[$inst findITerm Y] getNet]
      if {$next ne "NULL"} {
        lappend found {*}[scan_loads $next]
      }
    }
  }
  foreach bterm [$net getBTerms] {
    if {[string match {scan_out*} [$bterm getName]]} {
      lappend found [list port [$bterm getName]]
    }
  }
  return $found
}

# A spare flop joins a chain only once a change uses it (Design Plan,
# section 13)
set scan_flops 0
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set output [[$inst findITerm QN] getNet]
  if {[string match spare_*_flop_* [$inst getName]] && ($output eq "NULL" || [llength [$output getITerms]] < 2)} {
    continue
  }
  incr scan_flops
}

set lengths {}
set seen [dict create]
for {set chain 0} {$chain < 8} {incr chain} {
  set bterm [$block findBTerm "scan_in\[$chain\]"]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    fault "scan_in\[$chain\] is missing"
    continue
  }
  set net    [$bterm getNet]
  set length 0
  set end    ""
  while {$end eq ""} {
    set loads [scan_loads $net]
    if {[llength $loads] != 1} {
      fault "chain $chain forks or stops after $length flops ([llength $loads] scan loads)"
      break
    }
    lassign [lindex $loads 0] kind target
    if {$kind eq "port"} {
      set end $target
      break
    }
    if {[dict exists $seen $target]} {
      fault "chain $chain meets a flop twice"
      break
    }
    dict set seen $target $chain
    incr length
    set net [[$target findITerm QN] getNet]
  }
  if {$end ne "" && $end ne "scan_out\[$chain\]"} {
    fault "chain $chain ends at $end"
  }
  lappend lengths $length
}
puts "Scan chains: [llength $lengths] traced, lengths $lengths, $scan_flops scan flops"
if {[dict size $seen] != $scan_flops} {
  fault "[expr {$scan_flops - [dict size $seen]}] scan flops are on no chain"
}
if {[llength $lengths] == 8 && [tcl::mathfunc::max {*}$lengths] > 1.05 * [tcl::mathfunc::min {*}$lengths] + 1} {
  fault "chain lengths $lengths are not about equal"
}

# ---------------------------------------------------------------------------
# Verdict
# ---------------------------------------------------------------------------
if {$faults > 0} {
  puts "FLOORPLAN CHECK FAILED: $faults faults"
  exit 1
}
puts "FLOORPLAN CHECK PASSED"
