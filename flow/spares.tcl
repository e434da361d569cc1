# ---------------------------------------------------------------------------
# spares.tcl : spare-cell clusters on a grid after global placement
# ---------------------------------------------------------------------------

# Hooks are sourced inside a procedure
global block keepouts bins bin_size core_box

source $::env(FDL_SPARE_CONFIG)

set block    [ord::get_db_block]
set core     [$block getCoreArea]
set core_box [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]]
set prefix   $spare_prefix

if {[llength [lsearch -all -inline [lmap inst [$block getInsts] {$inst getName}] ${prefix}*]] > 0} {
  utl::error FLW 1200 "The block holds spare cells already."
}

# ---------------------------------------------------------------------------
# Keep-outs
# ---------------------------------------------------------------------------
# Macros with their clearance, the fixed slice and broadcast registers, and
# the port-gate region, in 5 um bins for the search below
set bin_size [ord::microns_to_dbu 5.0]
set keepouts {}
set bins [dict create]

proc add_keepout {x0 y0 x1 y1} {
  global keepouts bins bin_size
  set index [llength $keepouts]
  lappend keepouts [list $x0 $y0 $x1 $y1]
  for {set bx [expr {$x0 / $bin_size}]} {$bx <= $x1 / $bin_size} {incr bx} {
    for {set by [expr {$y0 / $bin_size}]} {$by <= $y1 / $bin_size} {incr by} {
      dict lappend bins "$bx,$by" $index
    }
  }
}

set macro_margin [ord::microns_to_dbu $spare_macro_clearance]
set slice_margin [ord::microns_to_dbu $spare_slice_clearance]
set macro_boxes {}
set registers {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set box    [$inst getBBox]
  if {[$master isBlock]} {
    add_keepout [expr {[$box xMin] - $macro_margin}] [expr {[$box yMin] - $macro_margin}] \
                [expr {[$box xMax] + $macro_margin}] [expr {[$box yMax] + $macro_margin}]
    lappend macro_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    continue
  }
  if {[$inst getPlacementStatus] eq "FIRM"} {
    add_keepout [expr {[$box xMin] - $slice_margin}] [expr {[$box yMin] - $slice_margin}] \
                [expr {[$box xMax] + $slice_margin}] [expr {[$box yMax] + $slice_margin}]
  }
  if {[$master findMTerm CLK] eq "NULL" || [$master findMTerm GCLK] ne "NULL"} {
    continue
  }
  lappend registers [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
foreach region [$block getRegions] {
  foreach box [$region getBoundaries] {
    add_keepout [$box xMin] [$box yMin] [$box xMax] [$box yMax]
  }
}

# ---------------------------------------------------------------------------
# Cluster places
# ---------------------------------------------------------------------------
set box_width  [ord::microns_to_dbu $spare_box_width]
set box_height [ord::microns_to_dbu $spare_box_height]
set edge       [ord::microns_to_dbu $spare_edge_clearance]

proc box_free {x y width height edge} {
  global keepouts bins bin_size core_box
  lassign $core_box cx0 cy0 cx1 cy1
  set x0 [expr {$x - $width / 2}]
  set y0 [expr {$y - $height / 2}]
  set x1 [expr {$x0 + $width}]
  set y1 [expr {$y0 + $height}]
  if {$x0 < $cx0 + $edge || $x1 > $cx1 - $edge || $y0 < $cy0 + $edge || $y1 > $cy1 - $edge} {
    return 0
  }
  for {set bx [expr {$x0 / $bin_size}]} {$bx <= $x1 / $bin_size} {incr bx} {
    for {set by [expr {$y0 / $bin_size}]} {$by <= $y1 / $bin_size} {incr by} {
      if {![dict exists $bins "$bx,$by"]} {
        continue
      }
      foreach index [dict get $bins "$bx,$by"] {
        lassign [lindex $keepouts $index] kx0 ky0 kx1 ky1
        if {$x0 < $kx1 && $x1 > $kx0 && $y0 < $ky1 && $y1 > $ky0} {
          return 0
        }
      }
    }
  }
  return 1
}

# The nearest free place within the nudge, searched in rings of equal
# Manhattan distance in a fixed order
set step  [ord::microns_to_dbu $spare_nudge_step]
set reach [expr {int($spare_nudge / $spare_nudge_step)}]
proc nearest_free {x y} {
  upvar 1 step step reach reach box_width width box_height height edge edge
  for {set distance 0} {$distance <= $reach} {incr distance} {
    for {set dx [expr {-$distance}]} {$dx <= $distance} {incr dx} {
      set rest [expr {$distance - abs($dx)}]
      foreach dy [lsort -unique -integer [list [expr {-$rest}] $rest]] {
        set px [expr {$x + $dx * $step}]
        set py [expr {$y + $dy * $step}]
        if {[box_free $px $py $width $height $edge]} {
          return [list $px $py]
        }
      }
    }
  }
  return {}
}

lassign $core_box cx0 cy0 cx1 cy1
set pitch_x [ord::microns_to_dbu $spare_pitch_x]
set pitch_y [ord::microns_to_dbu $spare_pitch_y]
set grid_x  {}
for {set x [expr {$cx0 + [ord::microns_to_dbu $spare_offset_x]}]} {$x < $cx1} {incr x $pitch_x} {
  lappend grid_x $x
}
set grid_y {}
for {set y [expr {$cy0 + [ord::microns_to_dbu $spare_offset_y]}]} {$y < $cy1} {incr y $pitch_y} {
  lappend grid_y $y
}

set points {}
set dropped_room 0
for {set row 0} {$row < [llength $grid_y]} {incr row} {
  for {set column 0} {$column < [llength $grid_x]} {incr column} {
    set place [nearest_free [lindex $grid_x $column] [lindex $grid_y $row]]
    if {$place eq ""} {
      incr dropped_room
    } else {
      lappend points [list [format r%02dc%02d $row $column] {*}$place]
    }
  }
}

# Channels between macro columns, one point a grid row above the macros
set columns [lsort -integer -index 0 [lsort -unique [lmap box $macro_boxes {list [lindex $box 0] [lindex $box 2]}]]]
set channels {}
set column_end [lindex $columns 0 1]
foreach column [lrange $columns 1 end] {
  lassign $column x0 x1
  if {$x0 - $column_end >= [ord::microns_to_dbu $spare_channel_width]} {
    lappend channels [expr {($column_end + $x0) / 2}]
  }
  set column_end [expr {max($column_end, $x1)}]
}
set macro_bottom [tcl::mathfunc::min {*}[lmap box $macro_boxes {lindex $box 1}]]
set near_x [ord::microns_to_dbu 4.0]
for {set row 0} {$row < [llength $grid_y]} {incr row} {
  set y [lindex $grid_y $row]
  if {$y <= $macro_bottom} {
    continue
  }
  for {set channel 0} {$channel < [llength $channels]} {incr channel} {
    set x [lindex $channels $channel]
    set taken 0
    foreach point $points {
      if {abs([lindex $point 1] - $x) < $near_x && abs([lindex $point 2] - $y) < $pitch_y / 2} {
        set taken 1
      }
    }
    if {$taken} {
      continue
    }
    set place [nearest_free $x $y]
    if {$place ne ""} {
      lappend points [list [format r%02dh%02d $row $channel] {*}$place]
    } else {
      incr dropped_room
    }
  }
}

# A point with no register within reach serves no fix
set reach_dbu [ord::microns_to_dbu $spare_reach]
set clusters {}
set dropped_far 0
foreach point $points {
  lassign $point name x y
  set near 0
  foreach register $registers {
    if {hypot([lindex $register 0] - $x, [lindex $register 1] - $y) <= $reach_dbu} {
      set near 1
      break
    }
  }
  if {$near} {
    lappend clusters $point
  } else {
    incr dropped_far
  }
}

# ---------------------------------------------------------------------------
# Cells
# ---------------------------------------------------------------------------
set db        [ord::get_db]
set clock_port [$block findBTerm $spare_clock_port]
if {$clock_port eq "NULL" || [$clock_port getNet] eq "NULL"} {
  utl::error FLW 1201 "No clock port $spare_clock_port."
}
set clock_net [$clock_port getNet]
set tie_master [$db findMaster $spare_tie_master]
set tie_pin    [lindex [lmap mterm [$tie_master getMTerms] {
  if {[$mterm getSigType] eq "SIGNAL"} {$mterm getName} else continue
}] 0]
set row_height [ord::microns_to_dbu 0.27]
set site_width [ord::microns_to_dbu 0.054]

set cells 0
set held_objects {}
foreach cluster $clusters {
  lassign $cluster name x y
  set names {}

  # Cells in the box's rows, west to east, snapped to rows and sites
  set left    [expr {$x - $box_width / 2}]
  set bottom  [expr {(($y - $box_height / 2 - $cy0) / $row_height) * $row_height + $cy0}]
  set cursor  $left
  set box_row 0
  set members {}
  for {set tie 0} {$tie < $spare_ties} {incr tie} {
    lappend members [list tie $tie $spare_tie_master]
  }
  foreach {function master count} $spare_mix {
    for {set index 0} {$index < $count} {incr index} {
      lappend members [list $function $index $master]
    }
  }

  set tie_nets {}
  set inputs {}
  set held {}
  foreach member $members {
    lassign $member function index master_name
    set master [$db findMaster $master_name]
    if {$master eq "NULL"} {
      utl::error FLW 1202 "No cell $master_name in the libraries."
    }
    set inst [odb::dbInst_create $block $master ${prefix}${name}_${function}_$index]
    set width [$master getWidth]
    if {$cursor + $width > $left + $box_width} {
      incr box_row
      set cursor $left
    }
    set cell_x [expr {(($cursor - $cx0) / $site_width) * $site_width + $cx0}]
    $inst setLocation $cell_x [expr {$bottom + $box_row * $row_height}]
    $inst setPlacementStatus PLACED
    set cursor [expr {$cell_x + $width}]
    incr cells

    if {$function eq "tie"} {
      set net [odb::dbNet_create $block ${prefix}${name}_low_$index]
      odb::dbITerm_connect [$inst findITerm $tie_pin] $net
      lappend tie_nets $net
      lappend held $inst
      continue
    }
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] ni {SIGNAL CLOCK} || [$mterm getIoType] ne "INPUT"} {
        continue
      }
      if {$function eq "flop" && [$mterm getName] eq "CLK"} {
        odb::dbITerm_connect [$inst findITerm CLK] $clock_net
      } else {
        lappend inputs [$inst findITerm [$mterm getName]]
      }
    }

    # The tree builder stops on a dont_touch sink, so flops stay free
    if {$function ne "flop"} {
      lappend held $inst
    }
  }

  # Inputs shared evenly between the cluster's ties
  set share [expr {([llength $inputs] + $spare_ties - 1) / $spare_ties}]
  for {set index 0} {$index < [llength $inputs]} {incr index} {
    odb::dbITerm_connect [lindex $inputs $index] [lindex $tie_nets [expr {$index / $share}]]
  }
  lappend held_objects {*}$held {*}$tie_nets
}

# Global connection skips dont_touch cells, so supplies come first
global_connect
foreach object $held_objects {
  $object setDoNotTouch 1
}

utl::info FLW 1203 "[llength $clusters] spare clusters, $cells cells; $dropped_room grid points found no room,\
  $dropped_far had no register within $spare_reach um."
