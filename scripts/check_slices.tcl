# ---------------------------------------------------------------------------
# check_slices.tcl : sliced registers in their columns and bit order
# ---------------------------------------------------------------------------

# Run by openroad with SLICE_ODB (placed or routed database) and
# SLICE_CONFIG (the slice plan that the placement script reads)

set faults 0
proc fault {message} {
  global faults
  if {$faults < 40} {
    puts "FAIL $message"
  }
  incr faults
}

source $::env(SLICE_CONFIG)
read_db $::env(SLICE_ODB)

set block     [ord::get_db_block]
set core      [$block getCoreArea]
set core_x0   [ord::dbu_to_microns [$core xMin]]
set core_y0   [ord::dbu_to_microns [$core yMin]]
set core_x1   [ord::dbu_to_microns [$core xMax]]
set site      [[lindex [$block getRows] 0] getSite]
set site_w    [ord::dbu_to_microns [$site getWidth]]
set row_h     [ord::dbu_to_microns [$site getHeight]]

# ---------------------------------------------------------------------------
# Registers by path and bit
# ---------------------------------------------------------------------------
# Every cell with a clock pin counts, whatever its master, so a flop that
# lost its scan twin or its name is still judged. Synthesis appends a cell
# suffix to the register bit name.
set flops [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] findMTerm CLK] eq "NULL"} {
    continue
  }
  set name [string map {\\ {}} [$inst getName]]
  if {[regexp {^(.*)\[([0-9]+)\](\$_[A-Z0-9_]+_)?$} $name -> path bit]} {
    dict set flops $path $bit $inst
  } elseif {[regexp {^(.*?)(\$_[A-Z0-9_]+_)?$} $name -> path]} {
    dict set flops $path 0 $inst
  }
}

proc row_y {y} {
  global core_y0 row_h
  set index [expr {round(($y - $core_y0) / $row_h)}]
  return [ord::microns_to_dbu [expr {$core_y0 + $index * $row_h}]]
}

proc um {dbu} {
  format %.3f [ord::dbu_to_microns $dbu]
}

# One register: every bit fixed, all in one column that starts inside the
# span [x0, x1) um, bit b at the row 2b rows above y0. Synthesis drops bits
# that are constant, so gaps in the bits are allowed.
proc check_register {path x0 x1 y0} {
  global flops row_h
  if {![dict exists $flops $path]} {
    fault "$path has no flops"
    return 0
  }
  set bits    [dict get $flops $path]
  set columns [lsort -unique [lmap inst [dict values $bits] {lindex [$inst getLocation] 0}]]
  if {[llength $columns] > 1} {
    fault "$path stands in [llength $columns] columns, x = [lmap x $columns {um $x}] um"
  }
  foreach x $columns {
    if {$x < [ord::microns_to_dbu $x0] || $x >= [ord::microns_to_dbu $x1]} {
      fault "$path stands at x = [um $x] um, outside its column from [format %.3f $x0] to [format %.3f $x1] um"
    }
  }
  dict for {bit inst} $bits {
    set y       [lindex [$inst getLocation] 1]
    set planned [row_y [expr {$y0 + 2 * $bit * $row_h}]]
    if {![$inst isFixed]} {
      fault "$path\[$bit\] is [$inst getPlacementStatus], not fixed"
    }
    if {$y != $planned} {
      fault "$path\[$bit\] is at y = [um $y] um, its row is at [um $planned] um"
    }
  }
  return [dict size $bits]
}

# The placement script rounds a column's start to the site grid and may
# move it east to a free site, never into the next column
proc column_span {x step} {
  global site_w
  set start [expr {round($x / $site_w) * $site_w}]
  return [list $start [expr {$start + $step}]]
}

# ---------------------------------------------------------------------------
# Lane slices
# ---------------------------------------------------------------------------
set lanes 0
while {[dict exists $flops [format $slice_lane_path $lanes].[lindex $slice_lane_registers 0]]} {
  incr lanes
}
if {$lanes == 0} {
  fault "no lane matches [format $slice_lane_path 0].[lindex $slice_lane_registers 0]"
}

set step       [expr {double($slice_lane_pitch) / [llength $slice_lane_registers]}]
set y0         [expr {$core_y0 + $slice_bottom}]
set lane_group [expr {[llength $slice_lane_registers] * $step}]
set lanes_x0   [expr {($core_x0 + $core_x1 - $lanes * $slice_lane_pitch) / 2}]

for {set lane 0} {$lane < $lanes} {incr lane} {
  set x     [expr {$lanes_x0 + $lane * $slice_lane_pitch + ($slice_lane_pitch - $lane_group) / 2}]
  set count 0
  foreach register $slice_lane_registers {
    incr count [check_register [format $slice_lane_path $lane].$register {*}[column_span $x $step] $y0]
    set x [expr {$x + $step}]
  }
  puts [format "Lane %d:           %2d registers, %4d flops" $lane [llength $slice_lane_registers] $count]
}

# ---------------------------------------------------------------------------
# Interpolator slices
# ---------------------------------------------------------------------------
set columns [llength [concat {*}$slice_interp_paths]]
set x       [expr {$lanes_x0 - $columns * $step}]
set phase   0
foreach slice $slice_interp_paths {
  set count 0
  foreach path $slice {
    incr count [check_register $path {*}[column_span $x $step] $y0]
    set x [expr {$x + $step}]
  }
  puts [format "Interpolator %d:   %2d registers, %4d flops" $phase [llength $slice] $count]
  incr phase
}

# ---------------------------------------------------------------------------
# Broadcast stage columns
# ---------------------------------------------------------------------------
# Each bit stands on the row of its port pin, fixed, in the two columns
# next to its edge. The script puts them 1 um in, about 4 um wide in all.
set edge_band 5.0

proc check_stage {name data valid port_data port_valid edge} {
  global flops block edge_band
  if {![dict exists $flops $data] || ![dict exists $flops $valid]} {
    fault "$name stage has no flops $data or $valid"
    return
  }
  set bits [dict create]
  dict for {bit inst} [dict get $flops $data] {
    dict set bits $inst "$port_data\[$bit\]"
  }
  dict set bits [dict get $flops $valid 0] $port_valid

  dict for {inst port} $bits {
    set bterm [$block findBTerm $port]
    if {$bterm eq "NULL"} {
      fault "port $port is missing"
      continue
    }
    set pin  [[lindex [$bterm getBPins] 0] getBBox]
    set row  [row_y [ord::dbu_to_microns [expr {([$pin yMin] + [$pin yMax]) / 2}]]]
    set flop [string map {\\ {}} [$inst getName]]
    set box  [$inst getBBox]
    lassign [$inst getLocation] x y
    if {![$inst isFixed]} {
      fault "$flop is [$inst getPlacementStatus], not fixed"
    }
    if {$y != $row} {
      fault "$flop is at y = [um $y] um, the row of $port is at [um $row] um"
    }
    set distance [ord::dbu_to_microns [expr {max(abs([$box xMin] - $edge), abs([$box xMax] - $edge))}]]
    if {$distance > $edge_band} {
      fault "$flop reaches [format %.3f $distance] um from its edge, more than $edge_band um"
    }
  }
  puts [format "Broadcast %-5s    %4d flops" $name [dict size $bits]]
}

check_stage west {*}$slice_broadcast_west bcast_in_data bcast_in_valid [$core xMin]
check_stage east {*}$slice_broadcast_east bcast_out_data bcast_out_valid [$core xMax]

# ---------------------------------------------------------------------------
# Verdict
# ---------------------------------------------------------------------------
if {$faults > 0} {
  puts "SLICE CHECK FAILED: $faults faults"
  exit 1
}
puts "SLICE CHECK PASSED"
