# ---------------------------------------------------------------------------
# power_audit.tcl : clock roots and hold loops of the registers
# ---------------------------------------------------------------------------

read_db $::env(IN_ODB)
set block [ord::get_db_block]
set out [open $::env(AUDIT_MAP) w]

# Pin names as the activity file spells them
proc pin_key {iterm} {
  set name [string map {\\ {} / .} [[$iterm getInst] getName]]
  return "$name.[[$iterm getMTerm] getName]"
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  return ""
}

proc is_repeater {master} {
  return [regexp {^(BUF|INV|HB)} [$master getName]]
}

# Driver of a net and, through buffers and inverters, its source
proc source_fields {net} {
  set driver [driver_of $net]
  if {$driver eq ""} {
    set bterms [$net getBTerms]
    if {[llength $bterms] > 0} { return [list port:[[lindex $bterms 0] getName] port:[[lindex $bterms 0] getName] 0] }
    return [list none none 0]
  }
  set first [pin_key $driver]
  set inversions 0
  for {set depth 0} {$depth < 40} {incr depth} {
    set inst [$driver getInst]
    if {![is_repeater [$inst getMaster]]} break
    if {[string match INV* [[$inst getMaster] getName]]} { incr inversions }
    set input [$inst findITerm A]
    if {$input eq "NULL" || [$input getNet] eq "NULL"} break
    set next [driver_of [$input getNet]]
    if {$next eq ""} {
      set bterms [[$input getNet] getBTerms]
      if {[llength $bterms] > 0} { return [list $first port:[[lindex $bterms 0] getName] [expr {$inversions % 2}]] }
      break
    }
    set driver $next
  }
  return [list $first [pin_key $driver] [expr {$inversions % 2}]]
}

# Clock source of a register: the clock gate above it, or the port
proc clock_root {net} {
  for {set depth 0} {$depth < 60} {incr depth} {
    set driver [driver_of $net]
    if {$driver eq ""} { return "port" }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} { return "icg:[$inst getName]" }
    if {![is_repeater [$inst getMaster]]} { return "other:[$inst getName]" }
    set net [[$inst findITerm A] getNet]
  }
  return "unresolved"
}

# Path of logic cells from a flop's QN back into its own D
proc hold_loop {flop} {
  set qn [[$flop findITerm QN] getNet]
  set d  [[$flop findITerm D] getNet]
  if {$qn eq "NULL" || $d eq "NULL"} { return "" }
  set frontier [list [list $d {}]]
  for {set depth 0} {$depth <= 4} {incr depth} {
    set next {}
    foreach item $frontier {
      lassign $item net path
      if {$net eq $qn} { return $path }
      set driver [driver_of $net]
      if {$driver eq ""} continue
      set inst [$driver getInst]
      set master [$inst getMaster]
      if {[$master isBlock] || [$master findMTerm CLK] ne "NULL"} continue
      if {[regexp {^(XOR|XNOR|MAJ|HA|FA)} [$master getName]]} continue
      foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
        lappend next [list [$iterm getNet] [concat $path [list $inst]]]
      }
    }
    set frontier $next
  }
  return ""
}

set written [dict create]
proc write_cell {inst} {
  global out written
  if {[dict exists $written $inst]} return
  dict set written $inst 1
  set fields [list cell [$inst getName] [[$inst getMaster] getName]]
  set output ""
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} { set output [[$iterm getNet] getName] }
  }
  lappend fields $output
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
    set net [$iterm getNet]
    lassign [source_fields $net] first source inverted
    lappend fields "[[$iterm getMTerm] getName]|[$net getName]|$first|$source|$inverted"
  }
  puts $out [join $fields \t]
}

# Logic cells that drive the inputs of a cell, up to a depth that counts
# no buffer or inverter
proc write_fanin {inst depth} {
  if {$depth == 0} return
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
    set driver [driver_of [$iterm getNet]]
    for {set step 0} {$step < 40 && $driver ne ""} {incr step} {
      set source [$driver getInst]
      if {![is_repeater [$source getMaster]]} break
      set input [$source findITerm A]
      set driver [expr {$input eq "NULL" || [$input getNet] eq "NULL" ? "" : [driver_of [$input getNet]]}]
    }
    if {$driver eq ""} continue
    set master [$source getMaster]
    if {[$master isBlock] || [$master findMTerm CLK] ne "NULL" || [$master getType] ne "CORE"} continue
    if {[is_repeater $master]} continue
    write_cell $source
    write_fanin $source [expr {$depth - 1}]
  }
}

# Registers
set flops 0
set loops 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![string match SDFH* [$master getName]]} continue
  incr flops
  set root [clock_root [[$inst findITerm CLK] getNet]]
  set data [[$inst findITerm D] getNet]
  set data_driver [expr {$data eq "NULL" ? "" : [driver_of $data]}]
  set data_source [expr {$data_driver eq "" ? "none" : [pin_key $data_driver]}]
  puts $out [join [list flop [$inst getName] $root $data_source] \t]
  if {$root ne "port"} continue
  set path [hold_loop $inst]
  if {$path eq ""} continue
  incr loops
  set names {}
  foreach cell $path {
    lappend names [$cell getName]
    write_cell $cell
    write_fanin $cell 4
  }
  puts $out [join [list loop [$inst getName] [[[$inst findITerm QN] getNet] getName] \
    [[[$inst findITerm D] getNet] getName] {*}$names] \t]
}

# Clock gates with their enable source
set gates 0
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} continue
  incr gates
  lassign [source_fields [[$inst findITerm ENA] getNet]] first source inverted
  puts $out [join [list icg [$inst getName] $source $inverted] \t]
}
close $out

if {$flops == 0 || $gates == 0} {
  puts "FAIL $::env(IN_ODB) has $flops SDFH flops and $gates clock gates"
  exit 1
}
puts "flops $flops, ungated with a hold loop $loops, clock gates $gates"
