# ---------------------------------------------------------------------------
# check_clock_tree.tcl : clock skew and insertion delay at SS
# ---------------------------------------------------------------------------

# Run by openroad with CLOCK_ODB (a database with its tree built),
# CLOCK_SDC (the functional mode) and CLOCK_SPEF (extracted parasitics, or
# empty to estimate them from placement)

set skew_target_ps      30.0
set insertion_target_ps 300.0

set faults 0
proc fault {message} {
  global faults
  if {$faults < 40} {
    puts "FAIL $message"
  }
  incr faults
}

# ---------------------------------------------------------------------------
# Slow corner
# ---------------------------------------------------------------------------
source $::env(FLOW_HOME)/platforms/asap7/liberty_suppressions.tcl
set library_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
# RVT cells come from the threshold-voltage ECO round
foreach vt {LVT RVT SLVT} {
  foreach file [glob $library_dir/asap7sc7p5t_*_${vt}_SS_nldm_*.lib*] {
    if {![string match *FAKE* $file]} {
      read_liberty $file
    }
  }
}
foreach macro {fakeram7_256x256 fakeram_256x128 fakeregfile_128x64} {
  read_liberty $library_dir/$macro.lib
}
read_db $::env(CLOCK_ODB)
set block [ord::get_db_block]

# ---------------------------------------------------------------------------
# Tree structure
# ---------------------------------------------------------------------------
# From the clock port through buffers, inverters and clock gates to the
# sinks. A sink is a register's CLK pin or a macro's pin. Each sink keeps
# the clock gates on its path.
set cell_kinds [dict create]
proc cell_kind {master} {
  global cell_kinds
  set name [$master getName]
  if {![dict exists $cell_kinds $name]} {
    set cell [get_lib_cells -quiet */$name]
    if {[$master isBlock]} {
      set kind macro
    } elseif {$cell eq ""} {
      set kind none
    } elseif {[$cell is_buffer] || [$cell is_inverter]} {
      set kind buffer
    } elseif {[$master findMTerm GCLK] ne "NULL"} {
      set kind gate
    } elseif {[$master findMTerm CLK] ne "NULL"} {
      set kind register
    } else {
      set kind logic
    }
    dict set cell_kinds $name $kind
  }
  return [dict get $cell_kinds $name]
}

set clock_port [$block findBTerm clk]
if {$clock_port eq "NULL" || [$clock_port getNet] eq "NULL"} {
  puts "FAIL the database has no clock port clk"
  puts "CLOCK TREE CHECK FAILED"
  exit 1
}

set sinks   [dict create]
set buffers 0
set gates   0
set queue   [list [list [$clock_port getNet] {}]]
set gate_insts [dict create]
while {[llength $queue] > 0} {
  set queue [lassign $queue item]
  lassign $item net path_gates
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set pin  [[$iterm getMTerm] getName]
    set name "[string map {\\ {}} [$inst getName]]/$pin"
    switch [cell_kind [$inst getMaster]] {
      macro {
        dict set sinks $name [list macro $path_gates]
      }
      register {
        if {$pin ne "CLK"} {
          fault "the clock reaches $name, not a clock pin"
        } else {
          dict set sinks $name [list register $path_gates]
        }
      }
      buffer {
        incr buffers
        foreach term [$inst getITerms] {
          if {[$term isOutputSignal] && [$term getNet] ne "NULL"} {
            lappend queue [list [$term getNet] $path_gates]
          }
        }
      }
      gate {
        if {$pin ne "CLK"} {
          fault "the clock reaches $name, not a clock pin"
          continue
        }
        incr gates
        dict set gate_insts [string map {\\ {}} [$inst getName]] $inst
        lappend queue [list [[$inst findITerm GCLK] getNet] \
                         [concat $path_gates [list [string map {\\ {}} [$inst getName]]]]]
      }
      default {
        fault "the clock reaches $name ([[$inst getMaster] getName]), which is no buffer, gate or register"
      }
    }
  }
}

# Every register and every macro clock pin must be reached
set registers 0
set macro_pins 0
foreach inst [$block getInsts] {
  set kind [cell_kind [$inst getMaster]]
  if {$kind eq "register"} {
    incr registers
    set name "[string map {\\ {}} [$inst getName]]/CLK"
    if {![dict exists $sinks $name]} {
      fault "$name is not on the clock tree"
    }
  }
}

# A macro clock pin may stand behind one gate of its own, which clocks
# nothing but that macro, through buffers
proc own_gate {name gate} {
  global gate_insts
  set macro [lindex [split $name /] 0]
  set queue [list [[[dict get $gate_insts $gate] findITerm GCLK] getNet]]
  while {[llength $queue] > 0} {
    set queue [lassign $queue net]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[cell_kind [$inst getMaster]] eq "buffer"} {
        foreach term [$inst getITerms] {
          if {[$term isOutputSignal] && [$term getNet] ne "NULL"} {
            lappend queue [$term getNet]
          }
        }
      } elseif {[string map {\\ {}} [$inst getName]] ne $macro} {
        return 0
      }
    }
  }
  return 1
}

dict for {name sink} $sinks {
  lassign $sink kind path_gates
  if {$kind eq "macro"} {
    incr macro_pins
    if {[llength $path_gates] > 1 || ([llength $path_gates] == 1 && ![own_gate $name [lindex $path_gates 0]])} {
      fault "macro clock $name is behind the clock gate [lindex $path_gates end], which also clocks other cells"
    }
  }
}
if {$macro_pins == 0} {
  fault "no macro clock pin is on the clock tree"
}
if {$buffers == 0} {
  fault "no clock tree: clk reaches its sinks through no buffer"
}
puts "Tree: $buffers buffers and inverters, $gates clock gates, $registers registers, $macro_pins macro clock pins"

# ---------------------------------------------------------------------------
# Arrivals
# ---------------------------------------------------------------------------
# The SDC places port delays against the built tree
set ::clock_tree_built 1
read_sdc $::env(CLOCK_SDC)
set_propagated_clock [all_clocks]

if {$::env(CLOCK_SPEF) ne ""} {
  read_spef $::env(CLOCK_SPEF)
  puts "Parasitics:      extracted, $::env(CLOCK_SPEF)"
} else {
  source flow/rc.tcl
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
  puts "Parasitics:      estimated from placement, clock wires on M5"
}
report_worst_slack -max -digits 1

# Late arrivals of the rising edge, with the SDC's derates
set to_ps [expr {[sta::unit_scale time] / 1e-12}]
set arrivals [dict create]
dict for {name sink} $sinks {
  set pin [get_pins -quiet $name]
  set arrival ""
  if {$pin ne ""} {
    set arrival [get_property $pin arrival_max_rise]
  }
  if {![string is double -strict $arrival] || abs($arrival) > 1e9} {
    fault "no clock arrival at $name"
    continue
  }
  dict set arrivals $name [expr {$arrival * $to_ps}]
}
if {[dict size $arrivals] == 0} {
  puts "FAIL no sink has a clock arrival"
  puts "CLOCK TREE CHECK FAILED"
  exit 1
}

set sorted   [lsort -real -stride 2 -index 1 $arrivals]
lassign [lrange $sorted 0 1] earliest_name earliest
lassign [lrange $sorted end-1 end] latest_name latest
set mean     [expr {[tcl::mathop::+ {*}[dict values $arrivals]] / [dict size $arrivals]}]
set skew     [expr {$latest - $earliest}]

# Registers alone, for comparison with the tree builder's own report
set register_arrivals {}
dict for {name arrival} $arrivals {
  if {[lindex [dict get $sinks $name] 0] eq "register"} {
    lappend register_arrivals $arrival
  }
}
if {[llength $register_arrivals] > 0} {
  set low  [tcl::mathfunc::min {*}$register_arrivals]
  set high [tcl::mathfunc::max {*}$register_arrivals]
  puts [format "Registers:       %.1f to %.1f ps, spread %.1f ps" $low $high [expr {$high - $low}]]
}

puts [format "Insertion delay: earliest %.1f ps, mean %.1f ps, latest %.1f ps (target %.0f ps)" \
        $earliest $mean $latest $insertion_target_ps]
puts [format "Skew:            %.1f ps (target %.0f ps)" $skew $skew_target_ps]
puts "Earliest sink:   $earliest_name"
puts "Latest sink:     $latest_name"
dict for {name sink} $sinks {
  if {[lindex $sink 0] eq "macro" && [dict exists $arrivals $name]} {
    puts [format "Macro clock:     %-48s %.1f ps" $name [dict get $arrivals $name]]
  }
}

if {$latest > $insertion_target_ps} {
  fault [format "insertion delay %.1f ps is over the target of %.0f ps" $latest $insertion_target_ps]
}
if {$skew > $skew_target_ps} {
  fault [format "skew %.1f ps is over the target of %.0f ps" $skew $skew_target_ps]
}

# ---------------------------------------------------------------------------
# Verdict
# ---------------------------------------------------------------------------
if {$faults > 0} {
  puts "CLOCK TREE CHECK FAILED: $faults faults"
  exit 1
}
puts "CLOCK TREE CHECK PASSED"
