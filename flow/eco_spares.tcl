# ---------------------------------------------------------------------------
# eco_spares.tcl : a late change mapped onto spare cells
# ---------------------------------------------------------------------------

# Run by openroad with ECO_IN_ODB (the released routed database), ECO_CHANGE
# (the change, a Tcl file of the commands below), ECO_OUT_ODB, ECO_NETS (the
# changed nets, written), ECO_MAP (each new gate and its spare, written) and
# FDL_SPARE_CONFIG. No cell is added, moved or resized: a new gate takes the
# nearest free spare of its function, and only wires change.
#
#   eco_net NAME                        a new net
#   eco_gate NAME FUNCTION {PIN NET ..} a new gate of a spare function
#   eco_move INST/PIN NET               an existing pin onto another net
#   eco_free INST/PIN                   an existing pin left open

foreach name {ECO_IN_ODB ECO_CHANGE ECO_OUT_ODB ECO_NETS ECO_MAP FDL_SPARE_CONFIG} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "ECO-SPARE: $name is not set"
  }
}
source $::env(FDL_SPARE_CONFIG)
read_db $::env(ECO_IN_ODB)
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

set changed_nets [dict create]
set gate_map     {}
set failures     {}

proc fail {message} {
  lappend ::failures $message
  puts "ECO-SPARE FAIL $message"
}

proc find_net {name} {
  set net [$::block findNet $name]
  if {$net eq "NULL"} {
    error "ECO-SPARE: no net $name"
  }
  return $net
}

proc find_pin {path} {
  set cut [string last / $path]
  set inst [$::block findInst [string range $path 0 [expr {$cut - 1}]]]
  if {$inst eq "NULL"} {
    error "ECO-SPARE: no instance in $path"
  }
  set iterm [$inst findITerm [string range $path [expr {$cut + 1}] end]]
  if {$iterm eq "NULL"} {
    error "ECO-SPARE: no pin $path"
  }
  return $iterm
}

proc mark {net} {
  if {$net ne "NULL"} {
    dict set ::changed_nets [$net getName] 1
  }
}

# Pins move between nets with dont_touch lifted and set again
proc move_pin {iterm net} {
  set inst [$iterm getInst]
  set held [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    set old_held [$old isDoNotTouch]
    $old setDoNotTouch 0
    mark $old
    $iterm disconnect
    $old setDoNotTouch $old_held
  }
  if {$net ne ""} {
    $iterm connect $net
    mark $net
  }
  $inst setDoNotTouch $held
}

# ---------------------------------------------------------------------------
# Free spares
# ---------------------------------------------------------------------------
# A spare is free while every output is open and every input other than a
# flop's clock is on a tie of its cluster
proc spare_free {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] ni {SIGNAL CLOCK}} {
      continue
    }
    set net [$iterm getNet]
    if {[$iterm isOutputSignal]} {
      if {$net ne "NULL" && [llength [$net getITerms]] > 1} {
        return 0
      }
    } elseif {[[$iterm getMTerm] getName] ne "CLK" || ![string match *_flop_* [$inst getName]]} {
      if {$net eq "NULL" || ![string match ${::spare_prefix}*_low_* [$net getName]]} {
        return 0
      }
    }
  }
  return 1
}

set spares [dict create]
foreach inst [$block getInsts] {
  if {[regexp "^${spare_prefix}\[a-z0-9\]+_(\[a-z0-9\]+)_\[0-9\]+\$" [$inst getName] -> function] &&
      $function ne "tie" && [spare_free $inst]} {
    dict lappend spares $function $inst
  }
}
if {[dict size $spares] == 0} {
  puts "ECO-SPARE: no free spares"
} else {
  puts "ECO-SPARE: free spares [join [lmap function [lsort [dict keys $spares]] {
    string cat $function " " [llength [dict get $spares $function]]
  }] {, }]"
}

# ---------------------------------------------------------------------------
# Change commands
# ---------------------------------------------------------------------------
proc eco_net {name} {
  if {[$::block findNet $name] ne "NULL"} {
    error "ECO-SPARE: net $name exists already"
  }
  mark [odb::dbNet_create $::block $name]
}

proc eco_move {path net_name} {
  move_pin [find_pin $path] [find_net $net_name]
}

proc eco_free {path} {
  move_pin [find_pin $path] ""
}

# The gate takes the free spare of its function nearest the centre of the
# pins already on its nets, within the plan's reach
proc eco_gate {name function connections} {
  global spares dbu spare_reach
  set xs {}
  set ys {}
  foreach {pin net_name} $connections {
    foreach iterm [[find_net $net_name] getITerms] {
      lassign [$iterm getAvgXY] found x y
      if {$found} {
        lappend xs $x
        lappend ys $y
      }
    }
  }
  if {[llength $xs] == 0} {
    error "ECO-SPARE: gate $name has no placed pin on its nets"
  }
  set x [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
  set y [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]

  set best ""
  set best_distance 0
  if {[dict exists $spares $function]} {
    foreach inst [dict get $spares $function] {
      set box [$inst getBBox]
      set distance [expr {hypot(([$box xMin] + [$box xMax]) / 2 - $x, ([$box yMin] + [$box yMax]) / 2 - $y) / $dbu}]
      if {$best eq "" || $distance < $best_distance} {
        set best $inst
        set best_distance $distance
      }
    }
  }
  set place [format "(%.1f, %.1f)" [expr {$x / $dbu}] [expr {$y / $dbu}]]
  if {$best eq ""} {
    fail "gate $name needs a spare $function, and none is free"
    return
  }
  if {$best_distance > $spare_reach} {
    fail "gate $name needs a spare $function at $place, and the nearest free one, [$best getName], is\
      [format %.1f $best_distance] um away, beyond the reach of $spare_reach um"
    return
  }
  dict set spares $function [lsearch -all -inline -not -exact [dict get $spares $function] $best]

  foreach {pin net_name} $connections {
    set iterm [$best findITerm $pin]
    if {$iterm eq "NULL"} {
      error "ECO-SPARE: [[$best getMaster] getName] has no pin $pin"
    }
    move_pin $iterm [find_net $net_name]
  }
  lappend ::gate_map [list $name $function [$best getName] [format %.1f $best_distance] $place]
}

source $::env(ECO_CHANGE)

if {[llength $failures] > 0} {
  puts "ECO-SPARE: [llength $failures] parts of the change found no spare; nothing written"
  exit 1
}

# ---------------------------------------------------------------------------
# Wires of the changed nets
# ---------------------------------------------------------------------------
# A tie net that lost pins keeps its route to the pins left, which the
# local route trims with the rest
set out [open $::env(ECO_NETS) w]
foreach name [lsort [dict keys $changed_nets]] {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  puts $out $name
}
close $out

set out [open $::env(ECO_MAP) w]
foreach entry $gate_map {
  puts $out [join $entry \t]
}
close $out
puts "ECO-SPARE: [llength $gate_map] gates on spares, [dict size $changed_nets] nets to route"
foreach entry $gate_map {
  lassign $entry name function spare distance place
  puts "ECO-SPARE: $name ($function at $place) on $spare, $distance um away"
}
write_db $::env(ECO_OUT_ODB)
puts "ECO-SPARE: wrote $::env(ECO_OUT_ODB)"
