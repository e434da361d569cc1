# ---------------------------------------------------------------------------
# cts_pre.tcl : clock wire model, SRAM clock pins, gates by region
# ---------------------------------------------------------------------------

# Hooks are sourced inside a procedure
global sram_clock_pins spare_clock_pins gate_span_um gate_sinks group_minimum drive_master

# The clock wires are estimated as M5, where the platform's single clock
# wire estimate is over twice the real resistance. The router is not held
# to it: run 15's tree took 20,290 um of wire, 62% of it on M2 to M4 (the
# short leaf nets) and the rest on M5 and M6. Its registers arrived 0.7 to
# 15.6 ps earlier than this estimate, which the ECO round's clock step
# (flow/eco_clock.tcl) balances again on the extracted wires.
set_wire_rc -clock -layer M5

set block [ord::get_db_block]

# ---------------------------------------------------------------------------
# SRAM clock pins
# ---------------------------------------------------------------------------
# The tree builder would give the SRAMs a tree of their own, clocked well
# ahead of the flops. Their clock pins leave the clock net here and join
# the register tree once it is built. A macro clock pin behind its own
# clock gate leaves the tree with the gate's clock pin, and the gate is
# placed beside the macro pin first, so that the chain ends there. Each
# entry is the macro, the cell and the pin that the chain will drive.
set clock_net [[$block findBTerm clk] getNet]
set sram_clock_pins {}
set macro_gates     {}
set edge_gap        [ord::microns_to_dbu 2.5]
set drive_master    [[ord::get_db] findMaster $::env(CTS_BUF_LIST)]
if {$drive_master eq "NULL"} {
  utl::error FLW 983 "No master $::env(CTS_BUF_LIST) for the macro clock drivers."
}
foreach iterm [$clock_net getITerms] {
  set inst [$iterm getInst]
  if {[[$inst getMaster] isBlock]} {
    lappend sram_clock_pins [list [$inst getName] [$inst getName] [[$iterm getMTerm] getName]]
    $iterm disconnect
    continue
  }
  if {[[$iterm getMTerm] getName] ne "CLK" || [[$inst getMaster] findMTerm GCLK] eq "NULL"} {
    continue
  }
  set gated_net [[$inst findITerm GCLK] getNet]
  if {$gated_net eq "NULL"} {
    continue
  }
  set macro_pins {}
  foreach sink [$gated_net getITerms] {
    if {[$sink isInputSignal] && [[[$sink getInst] getMaster] isBlock]} {
      lappend macro_pins $sink
    }
  }
  if {[llength $macro_pins] == 0} {
    continue
  }
  if {[llength $macro_pins] != [llength [$gated_net getITerms]] - 1} {
    utl::error FLW 984 "Clock gate [$inst getName] drives a macro and other cells."
  }

  # Beside the macro's pin edge, level with the clock pin
  set pin   [lindex $macro_pins 0]
  set macro [$pin getInst]
  set box   [$pin getBBox]
  set outer [$macro getBBox]
  if {[$box xMin] > ([$outer xMin] + [$outer xMax]) / 2} {
    set x [expr {[$outer xMax] + $edge_gap}]
  } else {
    set x [expr {[$outer xMin] - $edge_gap - [[$inst getMaster] getWidth]}]
  }
  $inst setLocation $x [$box yMin]
  $inst setPlacementStatus PLACED

  # ICGx1 takes about 130 ps into a macro clock pin at SS, with a 270 ps
  # edge, and repair may not resize it. A tree buffer beside it drives the
  # pins instead.
  set drive     [odb::dbInst_create $block $drive_master "sram_clock_[$inst getName]_drive"]
  set drive_net [odb::dbNet_create $block "sram_clock_[$inst getName]_drive_net"]
  $drive_net setSigType CLOCK
  $gated_net setSigType CLOCK
  [$drive findITerm A] connect $gated_net
  [$drive findITerm Y] connect $drive_net
  foreach sink $macro_pins {
    $sink disconnect
    $sink connect $drive_net
  }
  $drive setLocation $x [$box yMin]
  $drive setPlacementStatus PLACED
  lappend sram_clock_pins [list [$macro getName] [$inst getName] CLK]
  lappend macro_gates $inst
  $iterm disconnect
}
if {[llength $sram_clock_pins] == 0} {
  utl::error FLW 990 "No SRAM clock pins on [$clock_net getName]."
}
utl::info FLW 991 "[llength $sram_clock_pins] SRAM clock pins taken off the tree, [llength $macro_gates] of them behind a gate."

# ---------------------------------------------------------------------------
# Spare flops
# ---------------------------------------------------------------------------
# Spare flops leave the clock net too and join the nearest leaf net once the
# tree is built, so that the builder sees the design's registers alone. As
# sinks they gave the tree leaf nets of their own and moved the latest
# register from 297.0 to 301.9 ps (scratch tree step, Design Plan section 13).
set spare_clock_pins {}
foreach iterm [$clock_net getITerms] {
  if {[string match spare_*_flop_* [[$iterm getInst] getName]]} {
    lappend spare_clock_pins $iterm
  }
}
foreach iterm $spare_clock_pins {
  $iterm disconnect
}
set spare_clock_pins [lmap iterm $spare_clock_pins {[$iterm getInst] getName}]
utl::info FLW 1204 "[llength $spare_clock_pins] spare flops taken off the tree."

# ---------------------------------------------------------------------------
# Clock gates by region
# ---------------------------------------------------------------------------
# A gate whose registers spread wider than the span, or number more than
# one level of leaf buffers serves, gets a copy for each group of them.
# Every copy shares the gate's clock, enable and test enable, so the
# netlist stays equivalent, and stands at the centre of its own group.
# One wide tree below a gate set the latest registers of run 06 (lane 0's
# gate also clocks seven control flops far east of its slice).
set gate_span_um  $::env(FDL_GATE_SPAN_UM)
set gate_sinks    $::env(FDL_GATE_SINKS)
set group_minimum 4

# Registers are cut in two along the longer side of their box, where the
# two groups spread least, until every group fits
proc region_groups {sinks} {
  global gate_span_um gate_sinks group_minimum
  set xs {}
  set ys {}
  foreach sink $sinks {
    lappend xs [lindex $sink 1]
    lappend ys [lindex $sink 2]
  }
  set width  [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set count  [llength $sinks]
  set span   [ord::dbu_to_microns [expr {max($width, $height)}]]
  if {($span <= $gate_span_um && $count <= $gate_sinks) || $count < 2 * $group_minimum} {
    return [list $sinks]
  }

  set axis    [expr {$width >= $height ? 1 : 2}]
  set sorted  [lsort -integer -index $axis $sinks]
  set sum     0.0
  set square  0.0
  set sums    {0.0}
  foreach sink $sorted {
    set value  [expr {double([lindex $sink $axis])}]
    set sum    [expr {$sum + $value}]
    set square [expr {$square + $value * $value}]
    lappend sums $sum
  }
  set best_cut  $group_minimum
  set best_cost Inf
  for {set cut $group_minimum} {$cut <= $count - $group_minimum} {incr cut} {
    set low  [lindex $sums $cut]
    set high [expr {$sum - $low}]
    set cost [expr {$square - $low * $low / $cut - $high * $high / ($count - $cut)}]
    if {$cost < $best_cost} {
      set best_cost $cost
      set best_cut  $cut
    }
  }
  return [concat [region_groups [lrange $sorted 0 [expr {$best_cut - 1}]]] \
                 [region_groups [lrange $sorted $best_cut end]]]
}

proc place_at_centre {inst group} {
  set x 0
  set y 0
  foreach sink $group {
    incr x [lindex $sink 1]
    incr y [lindex $sink 2]
  }
  $inst setLocation [expr {$x / [llength $group]}] [expr {$y / [llength $group]}]
  $inst setPlacementStatus PLACED
}

# Spare clock gates are dont_touch and drive nothing (Design Plan, section 13)
set gates {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] findMTerm GCLK] ne "NULL" && $inst ni $macro_gates && ![$inst isDoNotTouch]} {
    lappend gates $inst
  }
}
set gates_split 0
set copies      0
foreach gate $gates {
  set gated_net [[$gate findITerm GCLK] getNet]
  set sinks {}
  foreach iterm [$gated_net getITerms] {
    if {[$iterm isInputSignal]} {
      lassign [[$iterm getInst] getLocation] x y
      lappend sinks [list $iterm $x $y]
    }
  }
  if {[llength $sinks] == 0} {
    utl::error FLW 986 "Clock gate [$gate getName] drives no register."
  }

  # The largest group keeps the gate
  set groups [lsort -decreasing -command {apply {{a b} {expr {[llength $a] - [llength $b]}}}} \
                [region_groups $sinks]]
  place_at_centre $gate [lindex $groups 0]
  if {[llength $groups] > 1} {
    incr gates_split
  }

  set index 0
  foreach group [lrange $groups 1 end] {
    incr index
    set copy [odb::dbInst_create $block [$gate getMaster] "[$gate getName]_region_$index"]
    foreach pin {CLK ENA SE} {
      set net [[$gate findITerm $pin] getNet]
      if {$net eq "NULL"} {
        utl::error FLW 987 "Clock gate [$gate getName] has no net on $pin."
      }
      [$copy findITerm $pin] connect $net
    }
    set copy_net [odb::dbNet_create $block "[$gated_net getName]_region_$index"]
    $copy_net setSigType [$gated_net getSigType]
    [$copy findITerm GCLK] connect $copy_net
    foreach sink $group {
      set iterm [lindex $sink 0]
      $iterm disconnect
      $iterm connect $copy_net
    }
    place_at_centre $copy $group
    incr copies
  }
}
detailed_placement
utl::info FLW 985 "[llength $gates] clock gates, $gates_split split by region into $copies more."
