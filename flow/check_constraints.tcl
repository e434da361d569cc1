# ---------------------------------------------------------------------------
# check_constraints.tcl : SDC names and constrained endpoints
# ---------------------------------------------------------------------------

# Read the SDC again with its messages captured. Reading it twice sets the
# same values, and any warning (an object that matches nothing, say) fails.
sta::redirect_string_begin
read_sdc $::env(FDL_SDC_FILE)
set messages [string trim [sta::redirect_string_end]]
if {$messages ne ""} {
  puts $messages
  utl::error FLW 970 "The SDC gave warnings."
}

# Every endpoint must be constrained. Scan inputs that are not yet stitched
# have no net, so they are no path endpoints and are left out here.
sta::redirect_string_begin
check_setup -verbose
set report [sta::redirect_string_end]

set unconstrained 0
set faults 0
foreach line [split $report "\n"] {
  if {$line eq "" || [regexp {^Warning: There (are|is) [0-9]+ unconstrained endpoints?\.$} $line]} {
    continue
  }
  if {[regexp {^  (\S+)$} $line -> name]} {
    set pin [get_pins -quiet [string map {[ \\[ ] \\]} $name]]
    if {$pin ne "" && [get_nets -quiet -of_objects $pin] in {{} NULL}} {
      continue
    }
    puts "Unconstrained endpoint: $name"
    incr unconstrained
    continue
  }
  puts "check_setup: $line"
  incr faults
}
if {$unconstrained > 0 || $faults > 0} {
  utl::error FLW 971 "$unconstrained unconstrained endpoints and $faults other timing setup faults."
}
utl::info FLW 972 "Constraints: every name matches and every endpoint is constrained."
