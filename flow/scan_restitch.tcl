# ---------------------------------------------------------------------------
# scan_restitch.tcl : scan chains stitched again along the clock tree
# ---------------------------------------------------------------------------

# Sourced by flow/cts_post.tcl after the balance and before timing repair,
# inside its procedure, so what the procedures below share is global
global scan_block tree_flops tree_children tree_sums flop_arrival flop_launch
global block_limit blocks

set scan_block [ord::get_db_block]
set chain_count 8

# A hop between flops on different clock nets sees the skew between them and
# the derate of their clock paths below the common point, about 16% of it at
# FF after reconvergence credit. On run 25's tree 2,705 of 5,620 such hops
# took a hold buffer and none of the 2,004 hops within one clock net did, so
# the chains now follow the tree and leave a clock net only once it is done.
# Subtrees of at most this many flops are kept whole within a chain.
set block_limit 150

# ---------------------------------------------------------------------------
# Clock tree
# ---------------------------------------------------------------------------
# From the clock port through buffers and clock gates to the scan flops.
# Each net keeps the flops that it clocks and the nets below it.
proc instance_name {inst} {
  return [string map {\\ {}} [$inst getName]]
}

proc tree_walk {net} {
  global tree_flops tree_children
  dict set tree_flops    $net {}
  dict set tree_children $net {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst   [$iterm getInst]
    set master [$inst getMaster]
    if {[$master isBlock]} {
      continue
    }
    if {[$master findMTerm SI] ne "NULL"} {
      if {[[$iterm getMTerm] getName] eq "CLK" && ![string match spare_* [$inst getName]]} {
        dict lappend tree_flops $net $inst
      }
      continue
    }
    if {![string match BUF* [$master getName]] && [$master findMTerm GCLK] eq "NULL"} {
      continue
    }
    foreach output [$inst getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
        dict lappend tree_children $net [$output getNet]
        tree_walk [$output getNet]
      }
    }
  }
}

set tree_flops    [dict create]
set tree_children [dict create]
set clock_net     [[$scan_block findBTerm clk] getNet]
tree_walk $clock_net

# Early arrivals at FF: the clock at CLK and the launch at QN
set flop_arrival [dict create]
set flop_launch  [dict create]
# Spare flops (Design Plan, section 13) stay out of the chains
set scan_flops   0
foreach inst [$scan_block getInsts] {
  if {[[$inst getMaster] findMTerm SI] ne "NULL" && ![string match spare_* [$inst getName]]} {
    incr scan_flops
  }
}
dict for {net insts} $tree_flops {
  foreach inst $insts {
    set name    [instance_name $inst]
    set arrival [get_property [get_pins $name/CLK] arrival_min_rise]
    set qn      [get_pins $name/QN]
    set launch  [expr {min([get_property $qn arrival_min_rise], [get_property $qn arrival_min_fall])}]
    if {abs($arrival) > 1e6 || abs($launch) > 1e6} {
      utl::error FLW 1162 "No clock or QN arrival at $name."
    }
    dict set flop_arrival $inst $arrival
    dict set flop_launch  $inst $launch
  }
}
if {[dict size $flop_arrival] != $scan_flops} {
  utl::error FLW 1163 "[expr {$scan_flops - [dict size $flop_arrival]}] of $scan_flops scan flops are not on the clock tree."
}

# Flop count and location sums below each net
proc tree_sum {net} {
  global tree_flops tree_children tree_sums
  set count 0
  set x     0
  set y     0
  foreach inst [dict get $tree_flops $net] {
    lassign [$inst getLocation] inst_x inst_y
    incr count
    incr x $inst_x
    incr y $inst_y
  }
  foreach child [dict get $tree_children $net] {
    lassign [tree_sum $child] child_count child_x child_y
    incr count $child_count
    incr x     $child_x
    incr y     $child_y
  }
  dict set tree_sums $net [list $count $x $y]
  return [list $count $x $y]
}
set tree_sums [dict create]
tree_sum $clock_net

# ---------------------------------------------------------------------------
# Order within a subtree
# ---------------------------------------------------------------------------
# The flops of one clock net are entered at the one whose clock arrives
# first and left at the one whose QN switches last, which gives the hops to
# and from the next net the most hold slack. Between them the walk takes
# the nearest flop.
proc distance {inst x y} {
  lassign [$inst getLocation] inst_x inst_y
  return [expr {abs($inst_x - $x) + abs($inst_y - $y)}]
}

proc leaf_order {insts} {
  global flop_arrival flop_launch
  if {[llength $insts] < 2} {
    return $insts
  }
  set last [lindex $insts 0]
  foreach inst $insts {
    if {[dict get $flop_launch $inst] > [dict get $flop_launch $last]} {
      set last $inst
    }
  }
  set rest  [lsearch -all -inline -not -exact $insts $last]
  set first [lindex $rest 0]
  foreach inst $rest {
    if {[dict get $flop_arrival $inst] < [dict get $flop_arrival $first]} {
      set first $inst
    }
  }
  set left  [lsearch -all -inline -not -exact $rest $first]
  set order [list $first]
  while {[llength $left] > 0} {
    lassign [[lindex $order end] getLocation] x y
    set best [lindex $left 0]
    foreach inst $left {
      if {[distance $inst $x $y] < [distance $best $x $y]} {
        set best $inst
      }
    }
    lappend order $best
    set left [lsearch -all -inline -not -exact $left $best]
  }
  lappend order $last
  return $order
}

proc centre {net} {
  global tree_sums
  lassign [dict get $tree_sums $net] count x y
  return [list [expr {$x / $count}] [expr {$y / $count}]]
}

proc group_centre {insts} {
  set x 0
  set y 0
  foreach inst $insts {
    lassign [$inst getLocation] inst_x inst_y
    incr x $inst_x
    incr y $inst_y
  }
  return [list [expr {$x / [llength $insts]}] [expr {$y / [llength $insts]}]]
}

# Depth first below a net: its own flops and each subtree in turn, the
# nearest next, so that neighbours in the chain have the latest common
# point in the tree that the chain allows
proc tree_order {net x y} {
  global tree_flops tree_children tree_sums
  set items {}
  if {[llength [dict get $tree_flops $net]] > 0} {
    lappend items [list flops [dict get $tree_flops $net] [group_centre [dict get $tree_flops $net]]]
  }
  foreach child [dict get $tree_children $net] {
    if {[lindex [dict get $tree_sums $child] 0] > 0} {
      lappend items [list net $child [centre $child]]
    }
  }
  set order {}
  while {[llength $items] > 0} {
    set best      0
    set best_cost Inf
    for {set index 0} {$index < [llength $items]} {incr index} {
      lassign [lindex $items $index 2] item_x item_y
      set cost [expr {abs($item_x - $x) + abs($item_y - $y)}]
      if {$cost < $best_cost} {
        set best      $index
        set best_cost $cost
      }
    }
    lassign [lindex $items $best] kind item
    set items [lreplace $items $best $best]
    if {$kind eq "flops"} {
      lappend order {*}[leaf_order $item]
    } else {
      lappend order {*}[tree_order $item $x $y]
    }
    lassign [[lindex $order end] getLocation] x y
  }
  return $order
}

# ---------------------------------------------------------------------------
# Chain order
# ---------------------------------------------------------------------------
# Subtrees of at most block_limit flops, and the flops of a larger net
# itself, are the blocks. Blocks are taken west to east and cut into eight
# strips of equal count, and each chain climbs the west half of its strip
# and comes down the east half, as the first stitch does with single flops.
proc collect_blocks {net} {
  global tree_flops tree_children tree_sums block_limit blocks
  set count [lindex [dict get $tree_sums $net] 0]
  if {$count == 0} {
    return
  }
  if {$count <= $block_limit} {
    lassign [centre $net] x y
    lappend blocks [list $x $y [tree_order $net $x $y]]
    return
  }
  set own [dict get $tree_flops $net]
  if {[llength $own] > 0} {
    lassign [group_centre $own] x y
    lappend blocks [list $x $y [leaf_order $own]]
  }
  foreach child [dict get $tree_children $net] {
    collect_blocks $child
  }
}
set blocks {}
collect_blocks $clock_net

set sequence {}
set index    0
foreach block_entry [lsort -integer -index 0 $blocks] {
  foreach inst [lindex $block_entry 2] {
    lappend sequence [list $index $inst]
  }
  incr index
}
set total [llength $sequence]
if {$total != $scan_flops} {
  utl::error FLW 1164 "The tree order holds $total of $scan_flops scan flops."
}

set orders {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set strip [lrange $sequence [expr {$chain * $total / $chain_count}] [expr {($chain + 1) * $total / $chain_count - 1}]]

  # Runs of one block; a block cut by the strip boundary gives two runs
  set pieces {}
  set piece  {}
  set owner  -1
  foreach entry $strip {
    lassign $entry block_index inst
    if {$block_index != $owner && [llength $piece] > 0} {
      lappend pieces [concat [group_centre $piece] [list $piece]]
      set piece {}
    }
    set owner $block_index
    lappend piece $inst
  }
  lappend pieces [concat [group_centre $piece] [list $piece]]

  set west  {}
  set east  {}
  set count 0
  foreach piece [lsort -integer -index 0 $pieces] {
    if {2 * $count < [llength $strip]} {
      lappend west $piece
    } else {
      lappend east $piece
    }
    incr count [llength [lindex $piece 2]]
  }
  set order {}
  foreach piece [concat [lsort -integer -index 1 $west] [lsort -integer -decreasing -index 1 $east]] {
    lappend order {*}[lindex $piece 2]
  }
  lappend orders $order
}

# ---------------------------------------------------------------------------
# Chain ends
# ---------------------------------------------------------------------------
# The last flop of a chain drives a scan output, so it must not be a port
# register, whose timing the port budgets need. The nearest other flop from
# the chain's end takes its place.
proc is_port_register {inst} {
  set name [instance_name $inst]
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
    utl::error FLW 1165 "A chain holds only port registers."
  }
  lappend stitched [concat [lreplace $order $index $index] [list [lindex $order $index]]]
}

# ---------------------------------------------------------------------------
# Connections
# ---------------------------------------------------------------------------
# The scan port buffers of the first stitch stay. The head net is found
# forward from scan_in through buffers, and the input that leads to
# scan_out backward from it.
proc is_buffer {inst} {
  return [regexp {^(BUF|HB)} [[$inst getMaster] getName]]
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

set heads {}
set tails {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set net  [[$scan_block findBTerm "scan_in\[$chain\]"] getNet]
  set head ""
  for {set depth 0} {$depth < 8 && $head eq ""} {incr depth} {
    set next ""
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      if {[[$iterm getMTerm] getName] eq "SI"} {
        set head $net
      } elseif {[is_buffer [$iterm getInst]]} {
        set next [[[$iterm getInst] findITerm Y] getNet]
      }
    }
    if {$next eq "" || $next eq "NULL"} {
      break
    }
    set net $next
  }
  if {$head eq ""} {
    utl::error FLW 1166 "No scan input is reached from scan_in\[$chain\]."
  }
  lappend heads $head

  set net  [[$scan_block findBTerm "scan_out\[$chain\]"] getNet]
  set tail ""
  for {set depth 0} {$depth < 8 && $tail eq ""} {incr depth} {
    set driver [net_driver $net]
    if {$driver eq "" || ![is_buffer [$driver getInst]]} {
      break
    }
    set input [[$driver getInst] findITerm A]
    set net   [$input getNet]
    set source [net_driver $net]
    if {$source ne "" && [[[$source getInst] getMaster] findMTerm SI] ne "NULL"} {
      set tail $input
    }
  }
  if {$tail eq ""} {
    utl::error FLW 1167 "No buffer from a scan flop leads to scan_out\[$chain\]."
  }
  lappend tails $tail
}

# Every scan input is cut and joined again in the new order
set old_nets [dict create]
dict for {inst arrival} $flop_arrival {
  set si [$inst findITerm SI]
  if {[$si getNet] ne "NULL"} {
    dict set old_nets [$si getNet] 1
    $si disconnect
  }
}

set leaf_hops  0
set later_hops 0
foreach order $stitched head $heads tail $tails {
  set previous $head
  set previous_inst ""
  foreach inst $order {
    [$inst findITerm SI] connect $previous
    if {$previous_inst ne ""} {
      if {[[$inst findITerm CLK] getNet] eq [[$previous_inst findITerm CLK] getNet]} {
        incr leaf_hops
      } elseif {[dict get $flop_arrival $inst] > [dict get $flop_arrival $previous_inst]} {
        incr later_hops
      }
    }
    set previous [[$inst findITerm QN] getNet]
    if {$previous eq "NULL"} {
      utl::error FLW 1168 "[instance_name $inst] has no net on QN."
    }
    set previous_inst $inst
  }
  $tail disconnect
  $tail connect $previous
}

# Buffers that only fed the old scan inputs go, with their nets
set removed 0
set queue   [dict keys $old_nets]
while {[llength $queue] > 0} {
  set next {}
  foreach net $queue {
    set loads [llength [$net getBTerms]]
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        incr loads
      }
    }
    set driver [net_driver $net]
    if {$loads > 0 || $driver eq "" || ![is_buffer [$driver getInst]]} {
      continue
    }
    set above [[[$driver getInst] findITerm A] getNet]
    odb::dbInst_destroy [$driver getInst]
    odb::dbNet_destroy $net
    incr removed
    if {$above ne "NULL"} {
      lappend next $above
    }
  }
  set queue $next
}

set chain 0
foreach order $stitched {
  utl::info FLW 1160 "Scan chain $chain: [llength $order] flops, ends at [instance_name [lindex $order end]]."
  incr chain
}
set hops [expr {$scan_flops - $chain_count}]
utl::info FLW 1161 [format "Scan chains stitched along the tree: %d blocks, %d of %d hops within one clock net, %d to a later clock at FF, %d buffers removed." \
                      [llength $blocks] $leaf_hops $hops $later_hops $removed]
