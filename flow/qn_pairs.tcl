# ---------------------------------------------------------------------------
# qn_pairs.tcl : inverter pairs around QN-only flops removed
# ---------------------------------------------------------------------------

if {[info exists ::env(IN_ODB)]} {
  read_db $::env(IN_ODB)
}
set block [ord::get_db_block]

# ---------------------------------------------------------------------------
# Sliced registers
# ---------------------------------------------------------------------------
# A flipped flop must be renamed, or equivalence pairs it with its register
# by name and finds every bit inverted. The slice placement finds registers
# by name, so sliced registers are left as they are.
source $::env(FDL_SLICE_CONFIG)
set sliced {}
foreach path [concat $slice_broadcast_west $slice_broadcast_east {*}$slice_interp_paths \
                [lmap register $slice_lane_registers {string cat $slice_lane_path . $register}]] {
  lappend sliced [string map {%d * [ \\[ ] \\]} $path]
}

proc sole_inverter {net direction} {
  if {$net eq "NULL" || [$net isDoNotTouch] || [llength [$net getBTerms]] > 0} {
    return NULL
  }
  set iterms [$net getITerms]
  if {[llength $iterms] != 2} {
    return NULL
  }
  foreach iterm $iterms {
    set inst [$iterm getInst]
    if {[regexp {^INVx} [[$inst getMaster] getName]] && ![$inst isDoNotTouch]
        && [[$iterm getMTerm] getIoType] eq $direction} {
      return $inst
    }
  }
  return NULL
}

# ---------------------------------------------------------------------------
# Candidates
# ---------------------------------------------------------------------------
# A flop qualifies when its D net is driven by an inverter with no other
# load and its QN net feeds one inverter and nothing else. Scan flops
# qualify only while their scan input is open, because a stitched QN also
# drives the next flop's SI.
set candidates {}
set unnamed    0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![regexp {^(DFFHQN|SDFH)x} $master] || [$inst isDoNotTouch]} {
    continue
  }
  set path [string map {\\ {}} [$inst getName]]
  regsub {(\[[0-9]+\])?(\$_[A-Z0-9_]+_)?$} $path {} path
  set sliced_register 0
  foreach pattern $sliced {
    if {[string match $pattern $path]} {
      set sliced_register 1
    }
  }
  if {$sliced_register} {
    continue
  }

  set scan_in [$inst findITerm SI]
  if {$scan_in ne "NULL" && [$scan_in getNet] ne "NULL"} {
    continue
  }

  set d_net  [[$inst findITerm D] getNet]
  set qn_net [[$inst findITerm QN] getNet]
  set first  [sole_inverter $d_net OUTPUT]
  set second [sole_inverter $qn_net INPUT]
  if {$first eq "NULL" || $second eq "NULL" || $first eq $second} {
    continue
  }
  set in_net  [[$first findITerm A] getNet]
  set out_net [[$second findITerm Y] getNet]
  if {$in_net eq "NULL" || $out_net eq "NULL" || $in_net eq $out_net} {
    continue
  }
  # The flop's old Q must keep a name from the RTL: the comparison with the
  # RTL pairs a renamed, inverted flop with its register through the name of
  # the net that QN drives. A numbered net (_123_, net123) carries none, and
  # such a flop stays as it is.
  if {[regexp {^(_[0-9]+_|net[0-9]+)$} [$out_net getName]]} {
    incr unnamed
    continue
  }
  lappend candidates [list $inst $first $second]
}

# ---------------------------------------------------------------------------
# Selection
# ---------------------------------------------------------------------------
# In a shift chain (flop, inverter, flop) one inverter can be the second of
# one flop and the first of the next. Walking each chain from its head and
# taking every flop whose inverters are both still free takes every other
# flop, which is the most a chain allows.
set by_first [dict create]
foreach candidate $candidates {
  dict set by_first [lindex $candidate 1] $candidate
}
set has_previous [dict create]
foreach candidate $candidates {
  set second [lindex $candidate 2]
  if {[dict exists $by_first $second]} {
    dict set has_previous [lindex [dict get $by_first $second] 0] 1
  }
}

set order {}
set visited [dict create]
foreach candidate $candidates {
  if {[dict exists $has_previous [lindex $candidate 0]]} {
    continue
  }
  while {![dict exists $visited [lindex $candidate 0]]} {
    dict set visited [lindex $candidate 0] 1
    lappend order $candidate
    set second [lindex $candidate 2]
    if {![dict exists $by_first $second]} {
      break
    }
    set candidate [dict get $by_first $second]
  }
}

# Rings of flops have no head and are taken in any order
foreach candidate $candidates {
  if {![dict exists $visited [lindex $candidate 0]]} {
    lappend order $candidate
  }
}

set used     [dict create]
set selected {}
foreach candidate $order {
  lassign $candidate inst first second
  if {[dict exists $used $first] || [dict exists $used $second]} {
    continue
  }
  dict set used $first 1
  dict set used $second 1
  lappend selected $candidate
}

# ---------------------------------------------------------------------------
# Rewiring
# ---------------------------------------------------------------------------
# The flop takes the first inverter's input as D and drives the second
# inverter's output net from QN, so it stores the inverted value and QN
# carries the old Q. The second inverter's output net is kept because it can
# carry a port or the register's name.
set rewired {}
foreach candidate $selected {
  lassign $candidate inst first second
  set d_iterm  [$inst findITerm D]
  set qn_iterm [$inst findITerm QN]
  set d_net    [$d_iterm getNet]
  set qn_net   [$qn_iterm getNet]
  set in_net   [[$first findITerm A] getNet]
  set out_net  [[$second findITerm Y] getNet]

  $d_iterm disconnect
  $qn_iterm disconnect
  odb::dbInst_destroy $first
  odb::dbInst_destroy $second
  odb::dbNet_destroy $d_net
  odb::dbNet_destroy $qn_net
  $d_iterm connect $in_net
  $qn_iterm connect $out_net
  lappend rewired $in_net $out_net

  # Register name with _n, before the bit index
  set name [$inst getName]
  if {![regsub {^(.*?)((\\\[[0-9]+\\\])?\$_[A-Z0-9_]+_)$} $name {\1_n\2} new_name]} {
    set new_name ${name}_n
  }
  if {![$inst rename $new_name]} {
    utl::error FLW 930 "Cannot rename $name to $new_name, the name is taken."
  }
}

# ---------------------------------------------------------------------------
# Drivers of the rewired nets
# ---------------------------------------------------------------------------
set faults 0
foreach net [lsort -unique $rewired] {
  set drivers 0
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getIoType] in {OUTPUT INOUT}} {
      incr drivers
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] in {INPUT INOUT}} {
      incr drivers
    }
  }
  if {$drivers != 1} {
    utl::warn FLW 931 "Net [$net getName] has $drivers drivers after rewiring."
    incr faults
  }
}
if {$faults > 0} {
  utl::error FLW 932 "$faults rewired nets have no driver or several."
}

# ---------------------------------------------------------------------------
# Report
# ---------------------------------------------------------------------------
set units [dict create]
foreach candidate $selected {
  set name [string map {\\ {}} [[lindex $candidate 0] getName]]
  set unit [lindex [split $name .] 0]
  if {$unit eq $name} {
    set unit top
  }
  dict incr units $unit
}
dict for {unit count} [lsort -stride 2 -index 0 $units] {
  utl::info FLW 933 [format "QN pairs: %-28s %5d flops" $unit $count]
}

if {[info exists ::env(QN_PAIRS_LIST)]} {
  set list_file [open $::env(QN_PAIRS_LIST) w]
  foreach candidate $selected {
    puts $list_file [string map {\\ {}} [[lindex $candidate 0] getName]]
  }
  close $list_file
}

utl::info FLW 934 "QN pairs: [llength $candidates] flops qualify, [llength $selected] flipped,\
  [expr {2 * [llength $selected]}] inverters removed; $unnamed left with a numbered Q net."

if {[info exists ::env(OUT_ODB)]} {
  write_db $::env(OUT_ODB)
}
