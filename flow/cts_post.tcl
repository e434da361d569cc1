# ---------------------------------------------------------------------------
# cts_post.tcl : tree balance, SRAM clocks, then timing repair
# ---------------------------------------------------------------------------

# Hooks are sourced inside a procedure, so what the procedures below share
# is global
global sram_clock_pins spare_clock_pins block clock_root delay_master tree_master inserted
global arrivals spans latest window_ps
global taps stage_ps stage_um band_floor changes blocked across_ps_um gate_ps

set block      [ord::get_db_block]
set clock_root [[$block findBTerm clk] getNet]
set inserted   0

# Cells that the balance inserts, and the buffer of the tree itself
set delay_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
set tree_master  ""
foreach iterm [$clock_root getITerms] {
  if {[$iterm isInputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]]} {
    set tree_master [[$iterm getInst] getMaster]
  }
}
if {$delay_master eq "NULL" || $tree_master eq ""} {
  utl::error FLW 992 "No delay cell or clock tree buffer found."
}

# ---------------------------------------------------------------------------
# Tree walk
# ---------------------------------------------------------------------------
proc plain_name {inst} {
  return [string map {\\ {}} [$inst getName]]
}

# A clock pin is a sink (register or SRAM), a buffer, a clock gate or other
proc clock_kind {iterm} {
  set inst   [$iterm getInst]
  set master [$inst getMaster]
  if {[$master isBlock]} {
    return sink
  }
  if {[$master findMTerm GCLK] ne "NULL"} {
    return gate
  }
  if {[string match BUF* [$master getName]]} {
    return buffer
  }
  if {[[$iterm getMTerm] getName] eq "CLK"} {
    return sink
  }
  return other
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      return [$iterm getNet]
    }
  }
  return ""
}

# Late arrival at a sink, which the slow corner gives
proc sink_arrival {iterm} {
  set name  "[plain_name [$iterm getInst]]/[[$iterm getMTerm] getName]"
  set value [get_property [get_pins $name] arrival_max_rise]
  if {![string is double -strict $value] || abs($value) > 1e6} {
    utl::error FLW 998 "No clock arrival at $name."
  }
  return $value
}

# Earliest and latest register and SRAM pin below a net. Every buffer and
# gate input below it is recorded in spans with the same for its own sinks
# and its output net, and every sink in arrivals.
proc subtree_span {net} {
  global arrivals spans
  set span {1e9 -1e9 1e9 -1e9}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    switch [clock_kind $iterm] {
      sink {
        set value [sink_arrival $iterm]
        dict set arrivals $iterm $value
        set span [merge_spans $span [sink_span $iterm $value]]
      }
      buffer -
      gate {
        set below [output_net $inst]
        if {$below eq ""} {
          continue
        }
        set child [subtree_span $below]
        if {[lindex $child 0] > [lindex $child 1] && [lindex $child 2] > [lindex $child 3]} {
          continue
        }
        dict set spans $iterm [list {*}$child $below]
        set span [merge_spans $span $child]
      }
    }
  }
  return $span
}

# Span of one sink: register low and high, then SRAM low and high
proc sink_span {iterm value} {
  if {[[[$iterm getInst] getMaster] isBlock]} {
    return [list 1e9 -1e9 $value $value]
  }
  return [list $value $value 1e9 -1e9]
}

proc merge_spans {a b} {
  lassign $a a_low a_high a_sram_low a_sram_high
  lassign $b b_low b_high b_sram_low b_sram_high
  return [list [expr {min($a_low, $b_low)}] [expr {max($a_high, $b_high)}] \
               [expr {min($a_sram_low, $b_sram_low)}] [expr {max($a_sram_high, $b_sram_high)}]]
}

# Earliest sink, latest sink and latest register
proc measure {} {
  global clock_root arrivals spans
  estimate_parasitics -placement
  set arrivals [dict create]
  set spans    [dict create]
  lassign [subtree_span $clock_root] low high sram_low sram_high
  return [list [expr {min($low, $sram_low)}] [expr {max($high, $sram_high)}] $high]
}

# Nets that reach the port through buffers alone, with the arrival at
# their driver
proc ungated_nets {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [clock_kind $iterm] eq "buffer"} {
      set inst  [$iterm getInst]
      set below [output_net $inst]
      if {$below eq ""} {
        continue
      }
      set arrival [get_property [get_pins "[plain_name $inst]/Y"] arrival_max_rise]
      lassign [$inst getLocation] x y
      lappend found [list $below $arrival $x $y]
      lappend found {*}[ungated_nets $below]
    }
  }
  return $found
}

# A buffer in front of one clock pin
proc insert_clock_buffer {iterm master x y prefix} {
  global block inserted
  set net    [odb::dbNet_create $block "${prefix}_net_$inserted"]
  set buffer [odb::dbInst_create $block $master "${prefix}_$inserted"]
  $net setSigType CLOCK
  [$buffer findITerm A] connect [$iterm getNet]
  $iterm disconnect
  $iterm connect $net
  [$buffer findITerm Y] connect $net
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  incr inserted
  return $buffer
}

proc remove_clock_buffer {buffer} {
  set above [[$buffer findITerm A] getNet]
  set below [output_net $buffer]
  if {$below ne ""} {
    foreach iterm [$below getITerms] {
      if {[$iterm getInst] ne $buffer} {
        $iterm disconnect
        $iterm connect $above
      }
    }
  }
  odb::dbInst_destroy $buffer
  if {$below ne ""} {
    odb::dbNet_destroy $below
  }
}

# ---------------------------------------------------------------------------
# Delay buffers of the tree builder
# ---------------------------------------------------------------------------
# The builder balances the mean arrival of each gated tree and pads whole
# branches with buffers, which left the accumulator gates 25 ps after their
# own lanes. Its delay buffers are taken out, and the branches are balanced
# below against the arrival of every sink.
set removed 0
foreach inst [$block getInsts] {
  if {[string match delaybuf_* [$inst getName]]} {
    remove_clock_buffer $inst
    incr removed
  }
}
# A register or gate that the builder hung on a net between tree levels,
# far from its buffer, gets a tree buffer of its own beside it. Run 29 left
# a lone broadcast flop 120 um from a level-3 buffer, with an 80 ps clock
# edge at TT against sign-off's 60 ps.
set lone_um 40.0
set lone    {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  set driver ""
  set feeds_buffers 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    } elseif {[clock_kind $iterm] eq "buffer"} {
      set feeds_buffers 1
    }
  }
  if {$driver eq "" || !$feeds_buffers || ![string match BUF* [[$driver getMaster] getName]]} {
    continue
  }
  lassign [$driver getLocation] driver_x driver_y
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal] || [clock_kind $iterm] eq "buffer" || [[[$iterm getInst] getMaster] isBlock]} {
      continue
    }
    lassign [[$iterm getInst] getLocation] x y
    if {[ord::dbu_to_microns [expr {abs($x - $driver_x) + abs($y - $driver_y)}]] > $lone_um} {
      lappend lone [list $iterm $x $y]
    }
  }
}
foreach sink $lone {
  lassign $sink iterm x y
  insert_clock_buffer $iterm $tree_master $x $y clock_lone
}
if {[llength $lone] > 0} {
  detailed_placement
}
utl::info FLW 982 "[llength $lone] sinks far from a tree net's buffer given a buffer of their own."
lassign [measure] earliest latest_sink latest
utl::info FLW 994 [format "%d delay buffers of the tree builder removed, registers %.1f to %.1f ps." \
                     $removed $earliest $latest]

# ---------------------------------------------------------------------------
# Spare flops
# ---------------------------------------------------------------------------
# Each spare flop joins the leaf net of the register nearest to it, gated or
# not, ahead of the balance, which then treats it as any other register. A
# flop left unused has its QN open, so its clock enable does not matter; a
# fix that uses it moves its clock pin to the leaf net it needs. Ungated
# leaves alone lay up to 75 um away and cost 382 more delay cells.
proc leaf_sinks {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set kind [clock_kind $iterm]
    if {$kind eq "buffer" || $kind eq "gate"} {
      set below [output_net [$iterm getInst]]
      if {$below ne ""} {
        lappend found {*}[leaf_sinks $below]
      }
    } elseif {$kind eq "sink" && ![[[$iterm getInst] getMaster] isBlock]} {
      lassign [[$iterm getInst] getLocation] x y
      lappend found [list $net $x $y]
    }
  }
  return $found
}

set leaves [leaf_sinks $clock_root]
if {[llength $spare_clock_pins] > 0 && [llength $leaves] == 0} {
  utl::error FLW 1205 "No leaf net for the spare flops."
}
set spare_reach 0
foreach name $spare_clock_pins {
  set inst [$block findInst $name]
  lassign [$inst getLocation] flop_x flop_y
  set nearest ""
  foreach leaf $leaves {
    lassign $leaf net x y
    set distance [expr {abs($x - $flop_x) + abs($y - $flop_y)}]
    if {$nearest eq "" || $distance < [lindex $nearest 1]} {
      set nearest [list $net $distance]
    }
  }
  [$inst findITerm CLK] connect [lindex $nearest 0]
  set spare_reach [expr {max($spare_reach, [lindex $nearest 1])}]
}
utl::info FLW 1206 [format "%d spare flops on leaf nets, at most %.1f um from a register of the net." \
                      [llength $spare_clock_pins] [ord::dbu_to_microns $spare_reach]]

# ---------------------------------------------------------------------------
# SRAM clock pins
# ---------------------------------------------------------------------------
# The SRAM clock pins stand at the north edge, 120 to 160 um above the port
# and far from any register leaf. Each SRAM gets its own chain of tree
# buffers, every 60 um along the channel beside it, from the tree net whose
# arrival leaves the chain ending early. A chain that ends late is built
# again from an earlier net, and the balance below delays the early ones.
# A chain into a macro's own clock gate ends at the gate, and its goal
# allows for the gate's delay to the macro pin.
set stage_ps  30.0
set gate_ps   40.0
set stage_um  60.0
set chain_gap 15.0
# Cost of a micron of chain across the band, in ps of early arrival
set across_ps_um 1.0

set band_floor 1e9
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set band_floor [expr {min($band_floor, [[$inst getBBox] yMin])}]
  }
}
set band_floor [expr {$band_floor - [ord::microns_to_dbu 3]}]

set by_macro [dict create]
foreach pin $sram_clock_pins {
  lassign $pin macro_name inst_name pin_name
  dict lappend by_macro $macro_name [list $inst_name $pin_name]
}

# Macro clock pins at the end of a chain, through the macro's clock gates
proc chain_sinks {pins} {
  global block
  set found {}
  foreach pin $pins {
    lassign $pin inst_name pin_name
    set inst [$block findInst $inst_name]
    if {[[$inst getMaster] isBlock]} {
      lappend found "[plain_name $inst]/$pin_name"
      continue
    }
    set queue [list [[$inst findITerm GCLK] getNet]]
    while {[llength $queue] > 0} {
      set queue [lassign $queue net]
      foreach sink [$net getITerms] {
        if {![$sink isInputSignal]} {
          continue
        }
        if {[[[$sink getInst] getMaster] isBlock]} {
          lappend found "[plain_name [$sink getInst]]/[[$sink getMTerm] getName]"
        } elseif {[output_net [$sink getInst]] ne ""} {
          lappend queue [output_net [$sink getInst]]
        }
      }
    }
  }
  return $found
}

proc chain_arrival {pins} {
  set latest -1e9
  foreach name [chain_sinks $pins] {
    set latest [expr {max($latest, [get_property [get_pins $name] arrival_max_rise])}]
  }
  return $latest
}
set taps [ungated_nets $clock_root]

proc build_chain {macro pins goal} {
  global block taps tree_master stage_ps stage_um band_floor across_ps_um gate_ps
  lassign [lindex $pins 0] first_name first_pin
  set first  [$block findInst $first_name]
  set box    [[$first findITerm $first_pin] getBBox]
  set side   [expr {[$box xMin] > ([[$macro getBBox] xMin] + [[$macro getBBox] xMax]) / 2 ? 1 : -1}]
  set end_x  [expr {[$box xMin] + $side * [ord::microns_to_dbu 2]}]
  set end_y  [$box yMin]
  set extra  0.0
  if {$first ne $macro} {
    set end_x [$box xMin]
    set extra $gate_ps
  }

  # Tap whose chain ends nearest the goal, counting one stage per 60 um,
  # and whose leg across the band below the macros is short. That band
  # carries the logic's horizontal wires at full capacity, and chains laid
  # across it were detoured by global routing (run 15: the first stages of
  # state_ram_3 and the coefficient SRAM took 122.6 and 107.5 um of wire
  # for 42 and 40 um, with 27.7 and 20.9 ps of wire delay against 4.6 and
  # 4.2 ps estimated). A chain may end early, since the balance below
  # delays it with cells in place, but not late.
  set best ""
  set best_cost 1e9
  foreach tap $taps {
    lassign $tap net arrival x y
    set across [ord::dbu_to_microns [expr {abs($end_x - $x)}]]
    set length [expr {abs($y - $band_floor) + abs($end_x - $x) + abs($end_y - $band_floor)}]
    set stages [expr {1 + int(ceil([ord::dbu_to_microns $length] / $stage_um))}]
    set error  [expr {$arrival + $stages * $stage_ps + $extra - $goal}]
    set cost   [expr {($error > 0 ? 4.0 * $error : -$error) + $across_ps_um * $across}]
    if {$cost < $best_cost} {
      set best      [list $net $x $y $stages $across $error]
      set best_cost $cost
    }
  }
  lassign $best net x y stages across error
  utl::info FLW 989 [format "%s: tap %s, %d stages, %.1f um across, %+.1f ps from the goal." \
                       [plain_name $macro] [$net getName] $stages $across $error]

  # Down or up to the band floor, across to the channel, then along it
  set points [list [list $x $y] [list $x $band_floor] [list $end_x $band_floor] [list $end_x $end_y]]
  set total 0
  foreach a [lrange $points 0 end-1] b [lrange $points 1 end] {
    set total [expr {$total + abs([lindex $b 0] - [lindex $a 0]) + abs([lindex $b 1] - [lindex $a 1])}]
  }

  set chain_net [odb::dbNet_create $block "sram_clock_[plain_name $macro]_net_$stages"]
  $chain_net setSigType CLOCK
  foreach pin $pins {
    lassign $pin inst_name pin_name
    set iterm [[$block findInst $inst_name] findITerm $pin_name]
    $iterm disconnect
    $iterm connect $chain_net
  }
  set cells {}
  for {set k $stages} {$k >= 1} {incr k -1} {
    # Buffer k stands a fraction k/stages along the path
    set walk [expr {$total * $k / $stages}]
    set at   [lindex $points 0]
    foreach a [lrange $points 0 end-1] b [lrange $points 1 end] {
      set leg [expr {abs([lindex $b 0] - [lindex $a 0]) + abs([lindex $b 1] - [lindex $a 1])}]
      if {$walk <= $leg} {
        set fraction [expr {$leg == 0 ? 0.0 : double($walk) / $leg}]
        set at [list [expr {int([lindex $a 0] + $fraction * ([lindex $b 0] - [lindex $a 0]))}] \
                     [expr {int([lindex $a 1] + $fraction * ([lindex $b 1] - [lindex $a 1]))}]]
        break
      }
      set walk [expr {$walk - $leg}]
      set at $b
    }
    set cell [odb::dbInst_create $block $tree_master "sram_clock_[plain_name $macro]_$k"]
    [$cell findITerm Y] connect $chain_net
    set chain_net [odb::dbNet_create $block "sram_clock_[plain_name $macro]_net_[expr {$k - 1}]"]
    $chain_net setSigType CLOCK
    [$cell findITerm A] connect $chain_net
    $cell setLocation {*}$at
    $cell setPlacementStatus PLACED
    lappend cells $cell
  }

  # The first net of the chain is the tap itself
  foreach iterm [$chain_net getITerms] {
    $iterm disconnect
    $iterm connect $net
  }
  odb::dbNet_destroy $chain_net
  return $cells
}

proc remove_chain {macro pins cells} {
  global block
  set tap [[[lindex $cells end] findITerm A] getNet]
  foreach pin $pins {
    lassign $pin inst_name pin_name
    set iterm [[$block findInst $inst_name] findITerm $pin_name]
    $iterm disconnect
    $iterm connect $tap
  }
  foreach cell $cells {
    set below [output_net $cell]
    odb::dbInst_destroy $cell
    if {$below ne "" && [$below getITermCount] == 0} {
      odb::dbNet_destroy $below
    }
  }
}

set chains [dict create]
set goals  [dict create]
dict for {inst_name pins} $by_macro {
  dict set goals  $inst_name [expr {$latest - $chain_gap}]
  dict set chains $inst_name [build_chain [$block findInst $inst_name] $pins [dict get $goals $inst_name]]
}
for {set attempt 0} {$attempt < 3} {incr attempt} {
  detailed_placement
  estimate_parasitics -placement
  set late 0
  dict for {inst_name pins} $by_macro {
    set macro   [$block findInst $inst_name]
    set arrival [chain_arrival $pins]
    if {$arrival > $latest} {
      remove_chain $macro $pins [dict get $chains $inst_name]
      dict set goals  $inst_name [expr {[dict get $goals $inst_name] - ($arrival - $latest) - $chain_gap}]
      dict set chains $inst_name [build_chain $macro $pins [dict get $goals $inst_name]]
      incr late
    }
  }
  if {$late == 0} {
    break
  }
}
dict for {inst_name cells} $chains {
  utl::info FLW 993 "[string map {\\ {}} $inst_name] clocked through a chain of [llength $cells] buffers."
}

# ---------------------------------------------------------------------------
# Balance
# ---------------------------------------------------------------------------
# Every register and SRAM is brought within the window below the latest
# register. A delay cell (about 25 ps) goes in front of the highest buffer,
# gate or lone sink whose sinks can all take it whole. The rest is trimmed
# in steps of about 5 ps, by giving such a buffer the LVT twin of its SLVT
# cell. The arrivals are measured after each round, and a change that left
# its sinks past the latest register is undone and not tried again there.
set window_ps 15.0
set changes   {}
set blocked   [dict create]

# Room a change has below the latest register, and whether its sinks reach
# below the window
proc headroom {span} {
  global latest
  lassign $span low high sram_low sram_high
  return [expr {$latest - max($high, $sram_high)}]
}

proc needs_delay {span} {
  global latest window_ps
  lassign $span low high sram_low sram_high
  return [expr {min($low, $sram_low) < $latest - $window_ps}]
}

proc balance {net step action} {
  global spans arrivals changes blocked
  set count 0
  foreach iterm [$net getITerms] {
    if {[dict exists $spans $iterm]} {
      set span  [lrange [dict get $spans $iterm] 0 3]
      set below [lindex [dict get $spans $iterm] 4]
    } elseif {[dict exists $arrivals $iterm] && $action eq "add_delay_cell"} {
      set span  [sink_span $iterm [dict get $arrivals $iterm]]
      set below ""
    } else {
      continue
    }
    if {![needs_delay $span]} {
      continue
    }
    set undo ""
    if {[headroom $span] >= $step && ![dict exists $blocked $iterm]} {
      set undo [$action $iterm]
    }
    if {$undo ne ""} {
      lappend changes [list $iterm $undo]
      incr count
    } elseif {$below ne ""} {
      incr count [balance $below $step $action]
    }
  }
  return $count
}

proc add_delay_cell {iterm} {
  global delay_master
  lassign [[$iterm getInst] getLocation] x y
  set buffer [insert_clock_buffer $iterm $delay_master $x $y clock_balance]
  return [list remove_clock_buffer $buffer]
}

proc slower_twin {iterm} {
  set inst   [$iterm getInst]
  set master [$inst getMaster]
  if {![string match BUF*_SL [$master getName]]} {
    return ""
  }
  set twin [[ord::get_db] findMaster "[string range [$master getName] 0 end-2]L"]
  if {$twin eq "NULL"} {
    return ""
  }
  $inst swapMaster $twin
  return [list $inst swapMaster $master]
}

# Changes whose sinks went past the latest register
proc undo_late {list} {
  global spans arrivals blocked
  set undone 0
  foreach change $list {
    lassign $change iterm undo
    if {[dict exists $spans $iterm]} {
      set span [lrange [dict get $spans $iterm] 0 3]
    } elseif {[dict exists $arrivals $iterm]} {
      set span [sink_span $iterm [dict get $arrivals $iterm]]
    } else {
      continue
    }
    if {[headroom $span] < -1.0} {
      {*}$undo
      dict set blocked $iterm 1
      incr undone
    }
  }
  return $undone
}

set rounds 0
set total  [dict create add_delay_cell 0 slower_twin 0]
foreach {step action} {25.0 add_delay_cell 5.0 slower_twin} {
  for {set round 0} {$round < 8} {incr round} {
    measure
    if {[undo_late $changes] > 0} {
      measure
    }
    set changes {}
    set changed [balance $clock_root $step $action]
    if {$changed == 0} {
      break
    }
    dict incr total $action $changed
    incr rounds

    # The delay cells stand on the cells they feed until they are legalized
    detailed_placement
  }
}
measure
if {[undo_late $changes] > 0} {
  measure
}

# The tree is held in place from here on. Legalizing around the hold
# buffers otherwise pulls the delay cells apart and makes them slower.
set held 0
foreach inst [$block getInsts] {
  set below [output_net $inst]
  if {$below ne "" && [$below getSigType] eq "CLOCK"} {
    $inst setPlacementStatus FIRM
    incr held
  }
}
lassign [subtree_span $clock_root] low high sram_low sram_high
set earliest [expr {min($low, $sram_low)}]
set latest   [expr {max($high, $sram_high)}]
utl::info FLW 997 [format "Balance: %d delay cells and %d LVT twins in %d rounds, %d tree cells held, sinks %.1f to %.1f ps." \
                     [dict get $total add_delay_cell] [dict get $total slower_twin] $rounds $held $earliest $latest]
source flow/scan_restitch.tcl

# ---------------------------------------------------------------------------
# Timing repair
# ---------------------------------------------------------------------------
# The port budgets follow the built tree, so the SDC is read again first
set ::clock_tree_built 1
read_sdc $::env(FDL_SDC_FILE)
estimate_parasitics -placement

# Tree and worst paths before repair
report_clock_skew -digits 1
report_clock_latency -digits 1
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

repair_timing_helper -setup

# The kit's HB delay cells are freed for hold repair alone: one HB4xp67
# replaces a chain of BUFx2 (5,548 to 3,381 hold buffers, run 22), while
# port buffering and repair elsewhere would take them as plain buffers.
set hold_cells [get_lib_cells */HB*xp67_ASAP7_75t_*]
unset_dont_use $hold_cells
repair_timing_helper -hold
set_dont_use $hold_cells

detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_metrics 4 "cts after repair"
