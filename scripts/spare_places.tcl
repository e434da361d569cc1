# ---------------------------------------------------------------------------
# spare_places.tcl : spare clusters and their centres
# ---------------------------------------------------------------------------

# Run by openroad with SPARES_ODB; prints one line a cluster: its name, the
# centre of its cells in um and its cell count
read_db $::env(SPARES_ODB)
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

set clusters [dict create]
foreach inst [$block getInsts] {
  if {[regexp {^spare_([a-z0-9]+)_[a-z0-9]+_[0-9]+$} [$inst getName] -> cluster]} {
    set box [$inst getBBox]
    dict lappend clusters $cluster [list [expr {([$box xMin] + [$box xMax]) / 2.0}] \
                                         [expr {([$box yMin] + [$box yMax]) / 2.0}]]
  }
}
if {[dict size $clusters] == 0} {
  puts "FAIL no spare cells in $::env(SPARES_ODB)"
  exit 1
}
foreach cluster [lsort [dict keys $clusters]] {
  set cells [dict get $clusters $cluster]
  set x [expr {[tcl::mathop::+ {*}[lmap cell $cells {lindex $cell 0}]] / [llength $cells] / $dbu}]
  set y [expr {[tcl::mathop::+ {*}[lmap cell $cells {lindex $cell 1}]] / [llength $cells] / $dbu}]
  puts [format "SPARE %-8s %7.1f %7.1f %3d" $cluster $x $y [llength $cells]]
}
