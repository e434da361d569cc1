# ---------------------------------------------------------------------------
# eco_local_route.tcl : route listed nets on a routed database
# ---------------------------------------------------------------------------

foreach name {ECO_IN_ODB ECO_NETS ECO_OUT_ODB REPORTS_DIR} {
  if { ![info exists ::env($name)] || $::env($name) eq "" } {
    error "ECO: $name is not set"
  }
}
foreach name {ECO_IN_ODB ECO_NETS} {
  if { ![file exists $::env($name)] } {
    error "ECO: $name names $::env($name), which does not exist"
  }
}
file mkdir $::env(REPORTS_DIR)

# The held route's work folder and scratch log
set ::env(RESULTS_DIR) [file dirname [file normalize $::env(ECO_OUT_ODB)]]
if { ![info exists ::env(LOG_DIR)] } {
  set ::env(LOG_DIR) $::env(REPORTS_DIR)
}
if { ![info exists ::env(OPENROAD_EXE)] } {
  set ::env(OPENROAD_EXE) [lindex [auto_execok openroad] 0]
}

read_db $::env(ECO_IN_ODB)
set block [ord::get_db_block]

# Changed nets, one name a line
set list_file [open $::env(ECO_NETS) r]
set changed_nets {}
foreach line [split [read $list_file] \n] {
  set name [string trim $line]
  if { $name ne "" && ![string match "#*" $name] } {
    lappend changed_nets $name
  }
}
close $list_file
puts "ECO: [llength $changed_nets] changed nets read from $::env(ECO_NETS)"

source [file join [file dirname [info script]] eco_route.tcl]

write_db $::env(ECO_OUT_ODB)
puts "ECO: wrote $::env(ECO_OUT_ODB)"
