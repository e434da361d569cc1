# ---------------------------------------------------------------------------
# views_sdc.tcl : one mode's constraints written out with numbers only
# ---------------------------------------------------------------------------

# Run by openroad from the project root with VIEWS_ODB, VIEWS_LIBS,
# VIEWS_SPEF, VIEWS_MODE_SDC and VIEWS_SDC

foreach name {VIEWS_ODB VIEWS_LIBS VIEWS_SPEF VIEWS_MODE_SDC VIEWS_SDC} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    utl::error FLW 1120 "$name is not set."
  }
}
foreach file [list $::env(VIEWS_ODB) $::env(VIEWS_SPEF) $::env(VIEWS_MODE_SDC) {*}$::env(VIEWS_LIBS)] {
  if {![file isfile $file]} {
    utl::error FLW 1121 "No file $file."
  }
}

suppress_message STA 1212
foreach lib $::env(VIEWS_LIBS) {
  read_liberty $lib
}
read_db $::env(VIEWS_ODB)
read_spef $::env(VIEWS_SPEF)

# The port budgets are set against a register near the mean clock arrival,
# which the mode's SDC finds by timing the routed tree
set ::clock_tree_built 1
read_sdc $::env(VIEWS_MODE_SDC)

write_sdc -no_timestamp $::env(VIEWS_SDC)
if {![file isfile $::env(VIEWS_SDC)] || [file size $::env(VIEWS_SDC)] == 0} {
  utl::error FLW 1122 "write_sdc wrote no $::env(VIEWS_SDC)."
}
puts "VIEWS: wrote $::env(VIEWS_SDC)"
