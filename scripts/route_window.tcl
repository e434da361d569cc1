# ---------------------------------------------------------------------------
# route_window.tcl : first detailed-route pass on a window of the block
# ---------------------------------------------------------------------------

# Run by openroad with ROUTE_WINDOW_DB (a globally routed database with its
# guides), ROUTE_WINDOW_BOX ("x0 y0 x1 y1" in um), ROUTE_WINDOW_DIR and
# ROUTE_WINDOW_THREADS. Instances whose centres lie outside the box are
# removed, and so is every signal net with a pin outside it; the nets left keep
# their global-route guides. The router then runs its first pass alone
# (-droute_end_iter 0) and writes its markers to ROUTE_WINDOW_DIR/markers.rpt.
# The window holds about a third of the block's cells at a third of the
# memory of a full route, so that placement and global-route changes can be
# judged on the first pass beside a full run. Nets that leave the window are
# not routed, so the window's markers near its edges read low: count them in
# an inner box (scripts/route_markers.py).

foreach name {ROUTE_WINDOW_DB ROUTE_WINDOW_BOX ROUTE_WINDOW_DIR ROUTE_WINDOW_THREADS} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    utl::error FLW 1130 "$name is not set."
  }
}
if {![file isfile $::env(ROUTE_WINDOW_DB)]} {
  utl::error FLW 1131 "No database $::env(ROUTE_WINDOW_DB)."
}
if {[llength $::env(ROUTE_WINDOW_BOX)] != 4} {
  utl::error FLW 1132 "ROUTE_WINDOW_BOX must be x0 y0 x1 y1 in um."
}
set out $::env(ROUTE_WINDOW_DIR)
file mkdir $out

read_db $::env(ROUTE_WINDOW_DB)
set block [ord::get_db_block]
if {![grt::have_routes]} {
  utl::error FLW 1133 "$::env(ROUTE_WINDOW_DB) has no global-route guides."
}
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
lassign [lmap v $::env(ROUTE_WINDOW_BOX) {expr {round($v * $dbu)}}] X0 Y0 X1 Y1

proc inside {box} {
  upvar X0 X0 Y0 Y0 X1 X1 Y1 Y1
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  expr {$x >= $X0 && $x <= $X1 && $y >= $Y0 && $y <= $Y1}
}

set kept [dict create]
foreach inst [$block getInsts] {
  if {[inside [$inst getBBox]]} {
    dict set kept [$inst getName] 1
  }
}
set nets_kept 0
set nets_removed 0
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  set keep [expr {[llength [$net getITerms]] + [llength [$net getBTerms]] >= 2}]
  foreach iterm [$net getITerms] {
    if {![dict exists $kept [[$iterm getInst] getName]]} {
      set keep 0
      break
    }
  }
  foreach bterm [$net getBTerms] {
    if {![inside [$bterm getBBox]]} {
      set keep 0
    }
  }
  if {$keep} {
    incr nets_kept
  } else {
    odb::dbNet_destroy $net
    incr nets_removed
  }
}
set insts_removed 0
foreach inst [$block getInsts] {
  if {![dict exists $kept [$inst getName]]} {
    odb::dbInst_destroy $inst
    incr insts_removed
  }
}
puts "ROUTE WINDOW: [dict size $kept] instances and $nets_kept nets kept,\
  $insts_removed instances and $nets_removed nets removed"
if {$nets_kept == 0} {
  utl::error FLW 1134 "The window holds no net."
}

# One line per instance for route_markers.py: name, master, box in dbu
set f [open $out/instances.txt w]
foreach inst [$block getInsts] {
  set b [$inst getBBox]
  puts $f "[$inst getName] [[$inst getMaster] getName] [$b xMin] [$b yMin] [$b xMax] [$b yMax]"
}
close $f

set_thread_count $::env(ROUTE_WINDOW_THREADS)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
detailed_route -output_drc $out/markers.rpt -droute_end_iter 0 -verbose 1
if {![file isfile $out/markers.rpt]} {
  utl::error FLW 1135 "The router wrote no marker report."
}
puts "ROUTE WINDOW: first pass done, [drt::detailed_route_num_drvs] markers"
