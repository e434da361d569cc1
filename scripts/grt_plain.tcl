# ---------------------------------------------------------------------------
# grt_plain.tcl : global route of the tree database, without repair
# ---------------------------------------------------------------------------

# Run by openroad with GRT_PLAIN_DB (the tree database), GRT_PLAIN_OUT (the
# database written) and GRT_PLAIN_THREADS. It takes the layer adjustments of
# flow/grt_layers.tcl, then those of GRT_PLAIN_ADJUST ("layer value ..."),
# and with GRT_PLAIN_PAD > 0 it first legalizes again with that many sites of
# padding each side of every cell. The flow's repair after global routing is
# left out, so that variants of one database are routed alike; the result
# feeds scripts/route_window.tcl.

foreach name {GRT_PLAIN_DB GRT_PLAIN_OUT GRT_PLAIN_THREADS} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    utl::error FLW 1140 "$name is not set."
  }
}
foreach {name default} {GRT_PLAIN_ADJUST "" GRT_PLAIN_PAD 0} {
  if {![info exists ::env($name)]} {
    set ::env($name) $default
  }
}
read_db $::env(GRT_PLAIN_DB)
set_thread_count $::env(GRT_PLAIN_THREADS)

if {$::env(GRT_PLAIN_PAD) > 0} {
  set_placement_padding -global -left $::env(GRT_PLAIN_PAD) -right $::env(GRT_PLAIN_PAD)
  detailed_placement
  check_placement
}

set flow_adjust 0
set f [open [file join [file dirname [info script]] .. flow grt_layers.tcl]]
foreach line [split [read $f] \n] {
  if {[regexp {^set_global_routing_layer_adjustment } $line]} {
    eval $line
    incr flow_adjust
  }
}
close $f
if {$flow_adjust == 0} {
  utl::error FLW 1141 "flow/grt_layers.tcl sets no layer adjustment."
}
foreach {layer value} $::env(GRT_PLAIN_ADJUST) {
  set_global_routing_layer_adjustment $layer $value
}

pin_access
global_route -congestion_report_file [file rootname $::env(GRT_PLAIN_OUT)]_congestion.rpt -verbose
write_db $::env(GRT_PLAIN_OUT)
