# ---------------------------------------------------------------------------
# port_slack.tcl : worst paths of each port group, one corner
# ---------------------------------------------------------------------------

# Run by openroad from the project root with PORT_ODB, PORT_SPEF, PORT_SDC,
# PORT_LIBS, PORT_CHECK (max or min), PORT_MIN_PS (the bar for every port
# group) and PORT_REPORT (the report file)

foreach name {PORT_ODB PORT_SPEF PORT_SDC PORT_LIBS PORT_CHECK PORT_MIN_PS PORT_REPORT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    utl::error FLW 1150 "$name is not set."
  }
}
# PORT_SPEF=placement estimates the wires from placement instead, for a
# database before routing
set estimate [expr {$::env(PORT_SPEF) eq "placement"}]
set files [list $::env(PORT_ODB) $::env(PORT_SDC) {*}$::env(PORT_LIBS)]
if {!$estimate} {
  lappend files $::env(PORT_SPEF)
}
foreach file $files {
  if {![file isfile $file]} {
    utl::error FLW 1151 "No file $file."
  }
}

# ---------------------------------------------------------------------------
# Design, parasitics and constraints
# ---------------------------------------------------------------------------
suppress_message STA 1212
foreach lib $::env(PORT_LIBS) {
  read_liberty $lib
}
read_db $::env(PORT_ODB)
if {!$estimate} {
  read_spef $::env(PORT_SPEF)
}

set ::clock_tree_built 1
read_sdc $::env(PORT_SDC)
set_propagated_clock [all_clocks]

# Every driver of the block must carry extracted parasitics
set missing 0
if {$estimate} {
  set ::env(PLATFORM_DIR) $::env(FLOW_HOME)/platforms/asap7
  source flow/rc.tcl
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
} else {
  sta::redirect_string_begin
  report_parasitic_annotation -report_unannotated
  set annotation [sta::redirect_string_end]
  if {![regexp {Found ([0-9]+) unannotated drivers} $annotation]} {
    puts "FAIL no parasitic annotation summary"
    exit 1
  }

  # Outputs that drive nothing (unread macro outputs and ports) have no
  # parasitics and are left out
  foreach line [split $annotation "\n"] {
    set name [string trim $line]
    if {$name eq "" || [string match "Found *" $name]} continue
    set pin [get_pins -quiet $name]
    if {$pin ne ""} {
      set net [get_nets -quiet -of_objects $pin]
    } elseif {[get_ports -quiet $name] ne ""} {
      set net [get_nets -quiet $name]
    } else {
      puts "FAIL unannotated driver $name is neither a pin nor a port"
      exit 1
    }
    if {$net ne "" && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]] > 0} {
      puts "unannotated driver with loads: $name"
      incr missing
    }
  }
}

# ---------------------------------------------------------------------------
# Worst path of the mode and of each port group
# ---------------------------------------------------------------------------
set check $::env(PORT_CHECK)
set report [open $::env(PORT_REPORT) w]

# Slack of the worst path, or nothing. A path object must not outlive the
# list it came in, so only its slack leaves the procedure.
proc worst {check args} {
  set paths [find_timing_paths -path_delay $check -group_path_count 1 -sort_by_slack {*}$args]
  if {[llength $paths] == 0} { return "" }
  return [expr {[get_property [lindex $paths 0] slack] * 1.0}]
}

proc excerpt {report title check args} {
  puts $report "=== $title"
  set file [file tempfile name]
  close $file
  report_checks -path_delay $check -format full_clock_expanded -fields {fanout} -digits 1 {*}$args > $name
  set source [open $name r]
  puts -nonewline $report [read $source]
  close $source
  file delete $name
}

set groups {
  smp   {smp_*}
  hist  {hist_*}
  bcast {bcast_in_* bcast_out_*}
  scan  {scan_*}
}

set failed 0
set slack [worst $check]
if {$slack eq ""} {
  puts "FAIL no timed path"
  exit 1
}
puts [format "PORT-SLACK %-6s %s worst of the mode %8.2f ps" all $check $slack]
excerpt $report "worst $check path of the mode" $check

foreach {group patterns} $groups {
  set ports   {}
  foreach pattern $patterns {
    foreach port [get_ports -quiet $pattern] { lappend ports $port }
  }
  if {[llength $ports] == 0} {
    puts "FAIL no port matches $patterns"
    exit 1
  }
  set into [worst $check -from $ports]
  set out  [worst $check -to $ports]
  set best ""
  foreach {value side} [list $into from $out to] {
    if {$value eq ""} continue
    puts [format "PORT-SLACK %-6s %s %-4s ports %8.2f ps" $group $check $side $value]
    if {$best eq "" || $value < $best} {
      set best $value
      set side_of_best $side
    }
  }
  if {$best eq ""} {
    puts "FAIL no timed path through the $group ports"
    exit 1
  }
  excerpt $report "worst $check path of the $group ports" $check -$side_of_best $ports
  if {$best < $::env(PORT_MIN_PS)} {
    puts [format "FAIL %s ports: %.2f ps against at least %s ps" $group $best $::env(PORT_MIN_PS)]
    set failed 1
  }
}
close $report

if {$missing > 0} {
  puts "FAIL $missing drivers without parasitics"
  exit 1
}
if {$failed} {
  exit 1
}
puts "PORT-SLACK PASSED: every port group at $::env(PORT_MIN_PS) ps or more"
