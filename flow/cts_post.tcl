# ---------------------------------------------------------------------------
# cts_post.tcl : SRAM clocks on the register tree, then repair
# ---------------------------------------------------------------------------

global sram_clock_pins

# ---------------------------------------------------------------------------
# SRAM clock pins
# ---------------------------------------------------------------------------
# Each SRAM gets a clock buffer beside its clock pins, fed from the nearest
# leaf of the register tree that clocks flops straight from the clock port.
# Leaves behind a clock gate are passed over, because the SRAMs must see
# every edge. The buffer keeps the leaf's long wire off the pins.
set block  [ord::get_db_block]
set root   [[$block findBTerm clk] getNet]

proc is_ungated {net root} {
  while {$net ne $root} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
      return 0
    }
    set net [[$driver findITerm A] getNet]
  }
  return 1
}

set leaves {}
foreach inst [$block getInsts] {
  if {![string match BUF* [[$inst getMaster] getName]]} {
    continue
  }
  set net [[$inst findITerm Y] getNet]
  if {$net eq "NULL" || [$net getSigType] ne "CLOCK"} {
    continue
  }
  foreach iterm [$net getITerms] {
    if {[string match SDFH* [[[$iterm getInst] getMaster] getName]]} {
      if {[is_ungated $net $root]} {
        lassign [$inst getLocation] x y
        lappend leaves [list $net $x $y]
      }
      break
    }
  }
}
if {[llength $leaves] == 0} {
  utl::error FLW 992 "No ungated register tree leaves found."
}

set by_macro [dict create]
foreach pin $sram_clock_pins {
  lassign $pin inst_name pin_name
  dict lappend by_macro $inst_name $pin_name
}

set buffer_master [[ord::get_db] findMaster BUFx6f_ASAP7_75t_L]
set index 0
dict for {inst_name pin_names} $by_macro {
  set macro [$block findInst $inst_name]
  set box   [[$macro findITerm [lindex $pin_names 0]] getBBox]
  set best  ""
  set least 0
  foreach leaf $leaves {
    lassign $leaf net x y
    set distance [expr {abs($x - [$box xMin]) + abs($y - [$box yMin])}]
    if {$best eq "" || $distance < $least} {
      set best  $net
      set least $distance
    }
  }

  set net    [odb::dbNet_create $block "sram_clock_$index"]
  set buffer [odb::dbInst_create $block $buffer_master "sram_clock_buffer_$index"]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $best
  [$buffer findITerm Y] connect $net
  foreach pin_name $pin_names {
    [$macro findITerm $pin_name] connect $net
  }
  $buffer setLocation [$box xMin] [$box yMin]
  $buffer setPlacementStatus PLACED
  utl::info FLW 993 "$inst_name [join $pin_names /] buffered from [$best getName], [ord::dbu_to_microns $least] um away."
  incr index
}
detailed_placement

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

repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_metrics 4 "cts after repair"
