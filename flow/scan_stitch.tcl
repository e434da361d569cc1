# ---------------------------------------------------------------------------
# scan_stitch.tcl : eight scan chains stitched by location
# ---------------------------------------------------------------------------

# Hooks are sourced inside a procedure
global block buffer_master

set block  [ord::get_db_block]
set db     [ord::get_db]
set chains 8

# ---------------------------------------------------------------------------
# Chain order
# ---------------------------------------------------------------------------
# The scan flops are cut into eight vertical strips of equal count, west to
# east. Each chain climbs the west half of its strip and comes down the east
# half, so it starts and ends near the south edge, where the scan pins are.
set flops {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    lassign [$inst getLocation] x y
    lappend flops [list $inst $x $y]
  }
}
if {[llength $flops] < $chains} {
  utl::error FLW 980 "Only [llength $flops] scan flops for $chains chains."
}
set flops [lsort -integer -index 1 $flops]

set orders {}
set total  [llength $flops]
for {set chain 0} {$chain < $chains} {incr chain} {
  set strip [lrange $flops [expr {$chain * $total / $chains}] [expr {($chain + 1) * $total / $chains - 1}]]
  set half  [expr {[llength $strip] / 2}]
  set up    [lsort -integer -index 2 [lrange $strip 0 [expr {$half - 1}]]]
  set down  [lsort -integer -decreasing -index 2 [lrange $strip $half end]]
  lappend orders [lmap flop [concat $up $down] {lindex $flop 0}]
}

# ---------------------------------------------------------------------------
# Chain ends
# ---------------------------------------------------------------------------
# The last flop of a chain drives a scan output, so it must not be a port
# register, whose timing the port budgets need. The nearest other flop from
# the chain's end takes its place.
proc is_port_register {inst} {
  set name [$inst getName]
  set ends [concat [get_fanout -flat -endpoints_only -from [get_pins $name/QN]] \
              [get_fanin -flat -startpoints_only -to [get_pins $name/D]]]
  foreach pin $ends {
    if {[$pin is_top_level_port]} {
      return 1
    }
  }
  return 0
}

set stitched {}
foreach order $orders {
  for {set index [expr {[llength $order] - 1}]} {$index >= 0} {incr index -1} {
    if {![is_port_register [lindex $order $index]]} {
      break
    }
  }
  if {$index < 0} {
    utl::error FLW 981 "A chain holds only port registers."
  }
  lappend stitched [concat [lreplace $order $index $index] [list [lindex $order $index]]]
}

# ---------------------------------------------------------------------------
# Connections
# ---------------------------------------------------------------------------
# Each scan port gets a buffer beside its pin, as every port does
set buffer_master [$db findMaster BUFx2_ASAP7_75t_L]

proc port_buffer {port input_net output_net} {
  global block buffer_master
  set bterm [$block findBTerm $port]
  set pin   [[lindex [$bterm getBPins] 0] getBBox]
  # No brackets in the name: a net or cell named with bare brackets reads as a
  # bus bit, so the extracted SPEF (which escapes them) no longer matches it
  set inst  [odb::dbInst_create $block $buffer_master "scan_buffer_[string map {\[ _ \] {}} $port]"]
  [$inst findITerm A] connect $input_net
  [$inst findITerm Y] connect $output_net
  $inst setLocation [$pin xMin] [expr {[$pin yMax] + 1000}]
  $inst setPlacementStatus PLACED
}

set chain 0
foreach order $stitched {
  set scan_in  [$block findBTerm "scan_in\[$chain\]"]
  set scan_out [$block findBTerm "scan_out\[$chain\]"]

  set head [odb::dbNet_create $block "scan_head_$chain"]
  port_buffer "scan_in\[$chain\]" [$scan_in getNet] $head
  set previous $head
  foreach inst $order {
    [$inst findITerm SI] connect $previous
    set previous [[$inst findITerm QN] getNet]
  }

  # The RTL ties the scan output low until the chain is stitched
  set tied [$scan_out getNet]
  $scan_out disconnect
  foreach iterm [$tied getITerms] {
    set tie [$iterm getInst]
    if {[string match TIELO* [[$tie getMaster] getName]]} {
      odb::dbInst_destroy $tie
    }
  }
  if {[llength [$tied getITerms]] == 0} {
    odb::dbNet_destroy $tied
  }
  set tail [odb::dbNet_create $block "scan_tail_$chain"]
  $scan_out connect $tail
  port_buffer "scan_out\[$chain\]" $previous $tail

  utl::info FLW 982 "Scan chain $chain: [llength $order] flops, ends at [[lindex $order end] getName]."
  incr chain
}
