# ---------------------------------------------------------------------------
# scan_chains.tcl : chain order and netlist for the shift test
# ---------------------------------------------------------------------------

# Run by openroad with SCAN_ODB (the database) and SCAN_DIR (output folder)

set faults 0
proc fault {message} {
  global faults
  puts "FAIL $message"
  incr faults
}

# ---------------------------------------------------------------------------
# Libraries and database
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
read_db $::env(SCAN_ODB)

set block [ord::get_db_block]
set out   $::env(SCAN_DIR)
file mkdir $out

# ---------------------------------------------------------------------------
# Registers
# ---------------------------------------------------------------------------
# Every standard cell with a CLK input is a scan flop (it has SI), a clock
# gate, an unused spare flop or a register that no chain can reach. A spare
# flop (Design Plan, section 13) stays out of the chains while its QN is open
# and is a scan flop like any other once a change uses it.
set scan_flops  0
set clock_gates 0
set spare_flops 0
set plain       {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master findMTerm CLK] eq "NULL"} {
    continue
  }
  if {[string match spare_*_flop_* [$inst getName]]} {
    set output [[$inst findITerm QN] getNet]
    if {$output eq "NULL" || [llength [$output getITerms]] < 2} {
      incr spare_flops
      continue
    }
  }
  if {[$master findMTerm SI] ne "NULL"} {
    incr scan_flops
  } elseif {[string match ICG* [$master getName]]} {
    incr clock_gates
  } else {
    lappend plain [$inst getName]
  }
}
if {[llength $plain] > 0} {
  fault "[llength $plain] registers are not scan flops, first [lindex $plain 0]"
}

# ---------------------------------------------------------------------------
# Chain trace
# ---------------------------------------------------------------------------
# From a net, follow buffers and inverters to the scan inputs and scan
# outputs that it reaches, counting the inversions on the way
set cell_kinds [dict create]
proc cell_kind {master} {
  global cell_kinds
  set name [$master getName]
  if {![dict exists $cell_kinds $name]} {
    set cell [get_lib_cells -quiet */$name]
    if {$cell eq ""} {
      set kind none
    } elseif {[$cell is_buffer]} {
      set kind buffer
    } elseif {[$cell is_inverter]} {
      set kind inverter
    } else {
      set kind logic
    }
    dict set cell_kinds $name $kind
  }
  return [dict get $cell_kinds $name]
}

proc scan_loads {net inversions depth} {
  if {$depth > 64} {
    fault "buffer path from [$net getName] is deeper than 64 cells"
    return {}
  }
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst   [$iterm getInst]
    set master [$inst getMaster]
    if {[$master isBlock]} {
      continue
    }
    if {[[$iterm getMTerm] getName] eq "SI"} {
      lappend found [list flop $inst $inversions]
      continue
    }
    switch [cell_kind $master] {
      buffer   {set step 0}
      inverter {set step 1}
      none     {
        fault "[$inst getName] ([$master getName]) has no Liberty cell"
        continue
      }
      default  {continue}
    }
    foreach output [$inst getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
        lappend found {*}[scan_loads [$output getNet] [expr {$inversions + $step}] [expr {$depth + 1}]]
      }
    }
  }
  foreach bterm [$net getBTerms] {
    if {[string match {scan_out*} [$bterm getName]]} {
      lappend found [list port [$bterm getName] $inversions]
    }
  }
  return $found
}

set chains 0
while {[$block findBTerm "scan_in\[$chains\]"] ne "NULL"} {
  incr chains
}
if {$chains == 0} {
  fault "the database has no scan_in port"
}

set args  [list +chains=$chains]
set order [open $out/chains.txt w]
set seen  [dict create]
for {set chain 0} {$chain < $chains} {incr chain} {
  set net        [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set length     0
  set inversions 0
  set end        ""
  while {$net ne "NULL"} {
    set loads [scan_loads $net 0 0]
    if {[llength $loads] != 1} {
      fault "chain $chain: net [$net getName] after $length flops reaches [llength $loads] scan inputs"
      break
    }
    lassign [lindex $loads 0] kind target path_inversions
    incr inversions $path_inversions
    if {$kind eq "port"} {
      set end $target
      break
    }
    if {[dict exists $seen [$target getName]]} {
      fault "chain $chain: [$target getName] is met a second time"
      break
    }
    dict set seen [$target getName] $chain
    puts $order "$chain $length [$target getName]"
    incr length
    # SDFH has only QN, so each flop inverts
    incr inversions
    set net [[$target findITerm QN] getNet]
  }
  if {$end ne "scan_out\[$chain\]"} {
    fault "chain $chain ends at '$end', not at scan_out\[$chain\]"
  }
  set invert [expr {$inversions % 2}]
  puts [format "Chain %d: %5d flops, %s" $chain $length [expr {$invert ? "inverting" : "not inverting"}]]
  lappend args +length$chain=$length +invert$chain=$invert
}
close $order

if {[dict size $seen] != $scan_flops} {
  fault "[expr {$scan_flops - [dict size $seen]}] of $scan_flops scan flops are on no chain"
}
puts "Scan flops: $scan_flops on $chains chains, $clock_gates clock gates, $spare_flops spare flops"

# ---------------------------------------------------------------------------
# Netlist
# ---------------------------------------------------------------------------
# Taps, fill and decap have no signal pins and are left out
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    set signals 0
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] ni {POWER GROUND}} {
        incr signals
      }
    }
    if {$signals == 0} {
      lappend physical [$master getName]
    }
  }
}
write_verilog -remove_cells $physical $out/fdl_unit.v

set file [open $out/chains.args w]
puts $file [join $args " "]
close $file

if {$faults > 0} {
  puts "SCAN CHAINS FAILED: $faults faults"
  exit 1
}
puts "SCAN CHAINS TRACED"
