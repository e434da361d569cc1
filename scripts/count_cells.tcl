# ---------------------------------------------------------------------------
# count_cells.tcl : routed cells by unit and by kind
# ---------------------------------------------------------------------------

read_db $::env(IN_ODB)
set block [ord::get_db_block]

proc module_of {name} {
  set name [string map {\\ {}} $name]
  if {[regexp {^g_lane\[[0-9]+\]\.} $name]} { return lanes }
  if {[regexp {^(u_[a-z_]+)\.} $name -> m]} { return $m }
  return ""
}
proc class_of {name} {
  if {[regexp {^_[0-9]+_$} $name]} { return synthesis }
  if {[regexp {^hold[0-9]+$} $name]} { return "hold buffers" }
  if {[regexp {^(clkbuf_|sram_clock_|clock_balance|clock_lone|clkload)} $name]} { return "clock tree" }
  if {[regexp {^(input|output)[0-9]+$} $name]} { return "port buffers" }
  if {[regexp {^scan_buffer_} $name]} { return "scan port buffers" }
  if {[regexp {^spare_} $name]} { return "spare cells" }
  if {[regexp {^(place|rebuffer|wire|clone|split|max_)[0-9_]*} $name]} { return "repair buffers" }
  return other
}

set total 0
set module [dict create]
set flops  [dict create]
set named  [dict create]
set classes [dict create]
set queue {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    dict set module $inst [module_of [$inst getName]]
    lappend queue $inst
    continue
  }
  if {[$master getType] ne "CORE"} continue
  incr total
  set name [$inst getName]
  set m [module_of $name]
  if {$m ne ""} {
    dict set module $inst $m
    dict incr named $m
    if {[string match SDFH* [$master getName]]} { dict incr flops $m }
    if {[$master findMTerm CLK] ne "NULL"} { lappend queue $inst }
  } else {
    dict incr classes [class_of $name]
    if {[$master findMTerm CLK] ne "NULL" && ![string match spare_* $name]} { puts "unnamed clocked cell $name" }
  }
}

# Backward from every register, clock gate and macro, level by level, so
# each unnamed cell goes to the nearest register it feeds
set assigned [dict create]
while {[llength $queue] > 0} {
  set next {}
  foreach inst $queue {
    set m [dict get $module $inst]
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal]} continue
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} continue
      foreach driver [$net getITerms] {
        if {![$driver isOutputSignal]} continue
        set source [$driver getInst]
        if {[dict exists $module $source]} continue
        set smaster [$source getMaster]
        if {[$smaster isBlock] || [$smaster findMTerm CLK] ne "NULL"} continue
        dict set module $source $m
        if {[class_of [$source getName]] eq "synthesis"} { dict incr assigned $m }
        lappend next $source
      }
    }
  }
  set queue $next
}

# Inverters on a flop's QN
set qn_inverters 0
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  set net [[$inst findITerm QN] getNet]
  if {$net eq "NULL"} continue
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [string match INV* [[[$iterm getInst] getMaster] getName]]} {
      incr qn_inverters
    }
  }
}

puts "cells (CORE masters): $total"
puts "classes of unnamed cells: $classes"
set unassigned [expr {[dict get $classes synthesis] - [tcl::mathop::+ {*}[dict values $assigned]]}]
puts [format "%-20s %8s %8s %8s %8s" module named flops unnamed total]
foreach m [lsort [dict keys $named]] {
  set a [expr {[dict exists $assigned $m] ? [dict get $assigned $m] : 0}]
  set f [expr {[dict exists $flops $m] ? [dict get $flops $m] : 0}]
  puts [format "%-20s %8d %8d %8d %8d" $m [dict get $named $m] $f $a [expr {[dict get $named $m] + $a}]]
}
puts "synthesis cells feeding no register or macro: $unassigned"
puts "inverters on QN: $qn_inverters"

# Unit or kind of every cell, for the power split by unit
if {[info exists ::env(UNIT_MAP)] && $::env(UNIT_MAP) ne ""} {
  set map [open $::env(UNIT_MAP) w]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$inst getName]
    set class [class_of $name]
    if {[$master isBlock]} {
      set unit "SRAM macros"
    } elseif {[$master getType] ne "CORE"} {
      set unit "taps, end caps and fill"
    } elseif {[module_of $name] ne ""} {
      set unit [module_of $name]
    } elseif {$class ne "synthesis"} {
      set unit $class
    } elseif {[dict exists $module $inst]} {
      set unit [dict get $module $inst]
    } else {
      set unit "logic that feeds only ports"
    }
    puts $map "$name\t$unit"
  }
  close $map
}
