# ---------------------------------------------------------------------------
# slices.tcl : datapath registers in bit-ordered columns
# ---------------------------------------------------------------------------

# Hooks are sourced inside a procedure
global block core_y0 core_x0 core_x1 site_width row_height flops rows taken slice_column_step

source $::env(FDL_SLICE_CONFIG)

set block      [ord::get_db_block]
set core       [$block getCoreArea]
set core_x0    [ord::dbu_to_microns [$core xMin]]
set core_y0    [ord::dbu_to_microns [$core yMin]]
set core_x1    [ord::dbu_to_microns [$core xMax]]
set site_width 0.054
set row_height 0.27

# ---------------------------------------------------------------------------
# Flops by register and bit
# ---------------------------------------------------------------------------
# Synthesis appends a cell suffix to each flop's register bit name
set flops [dict create]
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set name [string map {\\ {}} [$inst getName]]
  if {[regexp {^(.*)\[([0-9]+)\](\$_[A-Z0-9_]+_)?$} $name -> path bit]} {
    dict set flops $path $bit $inst
  } elseif {[regexp {^(.*?)(\$_[A-Z0-9_]+_)?$} $name -> path]} {
    dict set flops $path 0 $inst
  }
}

proc register_bits {path} {
  global flops
  if {![dict exists $flops $path]} {
    utl::error FLW 950 "No flops of register $path."
  }
  return [dict get $flops $path]
}

# ---------------------------------------------------------------------------
# Rows and the cells already fixed in them
# ---------------------------------------------------------------------------
set rows [dict create]
foreach row [$block getRows] {
  set box [$row getBBox]
  dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] [$row getOrient]]
}

set taken [dict create]
foreach inst [$block getInsts] {
  if {[$inst isFixed] && ![[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    dict lappend taken [$box yMin] [list [$box xMin] [$box xMax]]
  }
}

proc row_y {y} {
  global core_y0 row_height
  set index [expr {round(($y - $core_y0) / $row_height)}]
  return [ord::microns_to_dbu [expr {$core_y0 + $index * $row_height}]]
}

# The row segment holding x0..x1 at y, or an empty string
proc row_at {y x0 x1} {
  global rows
  if {![dict exists $rows $y]} {
    return ""
  }
  foreach segment [dict get $rows $y] {
    lassign $segment left right orient
    if {$x0 >= $left && $x1 <= $right} {
      return $orient
    }
  }
  return ""
}

proc is_free {y x0 x1} {
  global taken
  if {[row_at $y $x0 $x1] eq ""} {
    return 0
  }
  if {[dict exists $taken $y]} {
    foreach span [dict get $taken $y] {
      lassign $span left right
      if {$x0 < $right && $left < $x1} {
        return 0
      }
    }
  }
  return 1
}

# First x from x on, east or west, where a cell of this width is free in
# every row
proc free_column {x width ys {direction 1}} {
  global site_width core_x0 core_x1
  set x    [ord::microns_to_dbu [expr {round($x / $site_width) * $site_width}]]
  set step [expr {$direction * [ord::microns_to_dbu $site_width]}]
  while {$x >= [ord::microns_to_dbu $core_x0] && $x + $width <= [ord::microns_to_dbu $core_x1]} {
    set free 1
    foreach y $ys {
      if {![is_free $y $x [expr {$x + $width}]]} {
        set free 0
        break
      }
    }
    if {$free} {
      return $x
    }
    incr x $step
  }
  utl::error FLW 951 "No free column from [ord::dbu_to_microns $x] um on."
}

proc fix_flop {inst x y} {
  global taken
  set width [[$inst getMaster] getWidth]
  $inst setOrient [row_at $y $x [expr {$x + $width}]]
  $inst setLocation $x $y
  $inst setPlacementStatus FIRM
  dict lappend taken $y [list $x [expr {$x + $width}]]
}

# One register in one column, bit 0 at y0 and two rows per bit
proc place_register {path x y0} {
  global row_height
  set bits  [register_bits $path]
  set width 0
  set ys    {}
  dict for {bit inst} $bits {
    set width [expr {max($width, [[$inst getMaster] getWidth])}]
    lappend ys [row_y [expr {$y0 + 2 * $bit * $row_height}]]
  }
  set column [free_column $x $width $ys]
  dict for {bit inst} $bits {
    fix_flop $inst $column [row_y [expr {$y0 + 2 * $bit * $row_height}]]
  }
  return [dict size $bits]
}

# ---------------------------------------------------------------------------
# Lane and interpolator slices
# ---------------------------------------------------------------------------
set lanes 0
while {[dict exists $flops [format $slice_lane_path $lanes].[lindex $slice_lane_registers 0]]} {
  incr lanes
}
if {$lanes == 0} {
  utl::error FLW 952 "No lanes match [format $slice_lane_path 0]."
}

# Columns stand at an even step across the lane pitch, with room for at
# least a thin cell between them
set slice_column_step [expr {$slice_lane_pitch / [llength $slice_lane_registers]}]
set widest 0
foreach register $slice_lane_registers {
  dict for {bit inst} [register_bits [format $slice_lane_path 0].$register] {
    set widest [expr {max($widest, [ord::dbu_to_microns [[$inst getMaster] getWidth]])}]
  }
}
if {$slice_column_step < $widest + 0.2} {
  utl::error FLW 956 "[llength $slice_lane_registers] register columns do not fit a $slice_lane_pitch um lane."
}

set y0         [expr {$core_y0 + $slice_bottom}]
set lane_group [expr {[llength $slice_lane_registers] * $slice_column_step}]
set lanes_x0   [expr {($core_x0 + $core_x1 - $lanes * $slice_lane_pitch) / 2}]
set placed     0

for {set lane 0} {$lane < $lanes} {incr lane} {
  set x [expr {$lanes_x0 + $lane * $slice_lane_pitch + ($slice_lane_pitch - $lane_group) / 2}]
  foreach register $slice_lane_registers {
    incr placed [place_register [format $slice_lane_path $lane].$register $x $y0]
    set x [expr {$x + $slice_column_step}]
  }
}

set columns [llength [concat {*}$slice_interp_paths]]
set x [expr {$lanes_x0 - $columns * $slice_column_step}]
if {$x < $core_x0 + 2 * $slice_column_step} {
  utl::error FLW 953 "Interpolator slices do not fit west of the lanes."
}
foreach slice $slice_interp_paths {
  foreach path $slice {
    incr placed [place_register $path $x $y0]
    set x [expr {$x + $slice_column_step}]
  }
}

# ---------------------------------------------------------------------------
# Broadcast stage columns
# ---------------------------------------------------------------------------
# Each bit stands at the height of its port, stage 1 by the west pins and
# stage 2 by the east pins. Neighbouring bits can share a row, so a stage
# takes two columns, odd bits in the inner one.
proc place_stage {data valid port_data port_valid x direction} {
  global block
  set bits [dict create]
  dict for {bit inst} [register_bits $data] {
    dict set bits $inst "$port_data\[$bit\]"
  }
  dict set bits [dict get [register_bits $valid] 0] $port_valid

  set width 0
  set rows  [dict create]
  dict for {inst port} $bits {
    set pin [[$block findBTerm $port] getBBox]
    set y   [row_y [ord::dbu_to_microns [expr {([$pin yMin] + [$pin yMax]) / 2}]]]
    dict set rows $inst $y
    set width [expr {max($width, [[$inst getMaster] getWidth])}]
  }

  set ys     [lsort -unique [dict values $rows]]
  set outer  [free_column $x $width $ys $direction]
  set inner  [free_column [expr {[ord::dbu_to_microns $outer] + $direction * ([ord::dbu_to_microns $width] + 0.5)}] \
                $width $ys $direction]
  set placed 0
  dict for {inst port} $bits {
    set y [dict get $rows $inst]
    set columns [list $outer $inner]
    if {[regexp {[13579]\]$} $port]} {
      set columns [list $inner $outer]
    }
    foreach column $columns {
      if {[is_free $y $column [expr {$column + $width}]]} {
        fix_flop $inst $column $y
        incr placed
        break
      }
    }
    if {![$inst isPlaced]} {
      utl::error FLW 954 "No room for [$inst getName] beside port $port."
    }
  }
  return $placed
}

incr placed [place_stage {*}$slice_broadcast_west bcast_in_data bcast_in_valid \
               [expr {$core_x0 + 1.0}] 1]
incr placed [place_stage {*}$slice_broadcast_east bcast_out_data bcast_out_valid \
               [expr {$core_x1 - 1.0 - 1.7}] -1]

utl::info FLW 955 "Slices: $placed flops fixed in $lanes lanes, the interpolator and the broadcast stages."
