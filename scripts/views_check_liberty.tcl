# ---------------------------------------------------------------------------
# views_check_liberty.tcl : timing model read back against the LEF pins
# ---------------------------------------------------------------------------

# Run by sta with VIEWS_LIBERTY and VIEWS_LEF

foreach name {VIEWS_LIBERTY VIEWS_LEF} {
  if {![info exists ::env($name)] || ![file isfile $::env($name)]} {
    puts "FAIL no file for $name"
    puts "LIBERTY CHECK FAILED"
    exit 1
  }
}

set failures {}
proc fail {text} {
  global failures
  lappend failures $text
  puts "FAIL $text"
}

# ---------------------------------------------------------------------------
# LEF pins
# ---------------------------------------------------------------------------
set source [open $::env(VIEWS_LEF) r]
set lef [read $source]
close $source

set lef_signals {}
set lef_supplies {}
foreach {match name direction use} [regexp -all -inline {PIN (\S+)\s+DIRECTION (\w+) ;\s+USE (\w+) ;} $lef] {
  if {$use in {POWER GROUND}} {
    lappend lef_supplies $name
  } else {
    dict set lef_signals $name [string tolower $direction]
  }
}
if {[dict size $lef_signals] == 0} {
  puts "FAIL $::env(VIEWS_LEF) has no signal pin"
  puts "LIBERTY CHECK FAILED"
  exit 1
}

# ---------------------------------------------------------------------------
# Liberty pins
# ---------------------------------------------------------------------------
read_liberty $::env(VIEWS_LIBERTY)
set cell [lindex [get_lib_cells -quiet */fdl_unit] 0]
if {$cell eq ""} {
  puts "FAIL $::env(VIEWS_LIBERTY) holds no cell fdl_unit"
  puts "LIBERTY CHECK FAILED"
  exit 1
}

set liberty_signals {}
set liberty_supplies {}
set ports [$cell liberty_port_iterator]
while {[$ports has_next]} {
  set port [$ports next]
  if {[$port is_pwr_gnd]} {
    lappend liberty_supplies [get_name $port]
  } elseif {[$port is_bus]} {
    set members [$port member_iterator]
    while {[$members has_next]} {
      set bit [$members next]
      dict set liberty_signals [get_name $bit] [sta::liberty_port_direction $bit]
    }
    $members finish
  } else {
    dict set liberty_signals [get_name $port] [sta::liberty_port_direction $port]
  }
}
$ports finish

dict for {name direction} $lef_signals {
  if {![dict exists $liberty_signals $name]} {
    fail "LEF pin $name has no Liberty pin"
  } elseif {[dict get $liberty_signals $name] ne $direction} {
    fail "pin $name is [dict get $liberty_signals $name] in Liberty and $direction in the LEF"
  }
}
dict for {name direction} $liberty_signals {
  if {![dict exists $lef_signals $name]} {
    fail "Liberty pin $name is no signal pin of the LEF"
  }
}
if {[lsort $liberty_supplies] ne [lsort $lef_supplies]} {
  fail "supply pins {[lsort $liberty_supplies]} in Liberty, {[lsort $lef_supplies]} in the LEF"
}

# ---------------------------------------------------------------------------
# Arcs
# ---------------------------------------------------------------------------
set arcs {}
foreach arc_set [$cell timing_arc_sets] {
  dict incr arcs [$arc_set role]
}
foreach role {setup hold {Reg Clk to Q}} {
  if {![dict exists $arcs $role]} {
    fail "no $role arc"
  }
}

# ---------------------------------------------------------------------------
# Verdict
# ---------------------------------------------------------------------------
puts "Liberty [get_name [$cell liberty_library]]: [dict size $liberty_signals] signal pins,\
      supplies [join [lsort $liberty_supplies] {, }]"
dict for {role count} $arcs {
  puts [format "  %-20s %4d" $role $count]
}
if {[llength $failures] > 0} {
  puts "LIBERTY CHECK FAILED"
  exit 1
}
puts "LIBERTY CHECK PASSED"
