# ---------------------------------------------------------------------------
# check_spares.tcl : spare clusters against the plan
# ---------------------------------------------------------------------------

# Run by openroad with SPARES_ODB (any database after global placement) and
# FDL_SPARE_CONFIG

source $::env(FDL_SPARE_CONFIG)
read_db $::env(SPARES_ODB)
set block [ord::get_db_block]

set faults 0
proc fault {message} {
  global faults
  if {$faults < 40} {
    puts "FAIL $message"
  }
  incr faults
}

proc center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# ---------------------------------------------------------------------------
# Spares by cluster and function
# ---------------------------------------------------------------------------
set mix [dict create]
foreach {function master count} $spare_mix {
  dict set mix $function [list $master $count]
}
dict set mix tie [list $spare_tie_master $spare_ties]

set clusters    [dict create]
set by_function [dict create]
set registers   {}
set placed      0
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master [$inst getMaster]
  if {[string match CORE* [$master getType]] && [$master getType] ni {CORE_SPACER CORE_WELLTAP}} {
    incr placed
  }
  if {[regexp "^${spare_prefix}(\[a-z0-9\]+)_(\[a-z0-9\]+)_(\[0-9\]+)\$" $name -> cluster function index]} {
    if {![dict exists $mix $function]} {
      fault "$name is no function of the mix"
      continue
    }
    dict lappend clusters $cluster [list $function $index $inst]
    dict lappend by_function $function [center $inst]
    continue
  }
  if {[$master isBlock] || [$master findMTerm CLK] eq "NULL" || [$master findMTerm GCLK] ne "NULL"} {
    continue
  }
  if {[$inst isPlaced]} {
    lappend registers [list $name {*}[center $inst]]
  }
}

if {[dict size $clusters] == 0} {
  fault "no spare cells (${spare_prefix}*) in $::env(SPARES_ODB)"
}

# ---------------------------------------------------------------------------
# Cells, ties and outputs
# ---------------------------------------------------------------------------
# Every spare input is on a net of its cluster's ties, whose pins are all
# the cluster's; only the flops' clock pins take the clock
proc clock_reaches {net} {
  for {set level 0} {$level < 64} {incr level} {
    if {[llength [$net getBTerms]] > 0} {
      return [expr {[[lindex [$net getBTerms] 0] getName] eq $::spare_clock_port}]
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      return 0
    }
    set inst [$driver getInst]
    set input [$inst findITerm A]
    if {$input eq "NULL"} {
      set input [$inst findITerm CLK]
    }
    if {$input eq "NULL" || [$input getNet] eq "NULL"} {
      return 0
    }
    set net [$input getNet]
  }
  return 0
}

set cells 0
dict for {cluster members} $clusters {
  set counts [dict create]
  foreach member $members {
    lassign $member function index inst
    dict incr counts $function
    incr cells
    set name [$inst getName]
    set expected [lindex [dict get $mix $function] 0]
    if {[[$inst getMaster] getName] ne $expected} {
      fault "$name is [[$inst getMaster] getName], the plan has $expected"
    }
    if {$function ne "flop" && ![$inst isDoNotTouch]} {
      fault "$name is not dont_touch"
    }
    if {![$inst isPlaced]} {
      fault "$name is not placed"
    }
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] ni {SIGNAL CLOCK}} {
        continue
      }
      set pin [[$iterm getMTerm] getName]
      set net [$iterm getNet]
      if {[$iterm isOutputSignal]} {
        if {$function eq "tie"} {
          if {$net eq "NULL"} {
            fault "$name drives no net"
            continue
          }
          foreach load [$net getITerms] {
            if {![string match "${spare_prefix}${cluster}_*" [[$load getInst] getName]]} {
              fault "[$net getName] of $name reaches [[$load getInst] getName], outside its cluster"
            }
          }
          if {[llength [$net getITerms]] - 1 > 24} {
            fault "[$net getName] has [expr {[llength [$net getITerms]] - 1}] loads, over the fanout limit of 24"
          }
        } elseif {$net ne "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
          fault "$name/$pin drives a load on [$net getName]"
        }
        continue
      }
      if {$net eq "NULL"} {
        fault "$name/$pin is open"
        continue
      }
      if {$function eq "flop" && $pin eq "CLK"} {
        if {![clock_reaches $net]} {
          fault "$name/CLK is on [$net getName], which $spare_clock_port does not reach"
        }
        continue
      }
      set driver ""
      foreach other [$net getITerms] {
        if {[$other isOutputSignal]} {
          set driver [$other getInst]
        }
      }
      if {$driver eq "" || ![string match "${spare_prefix}${cluster}_tie*" [$driver getName]]} {
        fault "$name/$pin is on [$net getName], not on a tie of its cluster"
      }
    }
  }
  dict for {function entry} $mix {
    set count [expr {[dict exists $counts $function] ? [dict get $counts $function] : 0}]
    if {$count != [lindex $entry 1]} {
      fault "cluster $cluster has $count $function cells, the plan has [lindex $entry 1]"
    }
  }
}

# ---------------------------------------------------------------------------
# Placed cells without the spares
# ---------------------------------------------------------------------------
# Fill, decap and taps are the kit's CORE SPACER and WELLTAP cells
set limit $::env(SPARES_CELL_LIMIT)
puts "Placed cells: $placed, [expr {$placed - $cells}] without the spares (limit $limit)"
if {$placed - $cells > $limit} {
  fault "[expr {$placed - $cells}] placed cells without the spares, over the limit of $limit"
}

# ---------------------------------------------------------------------------
# Reach
# ---------------------------------------------------------------------------
set reach_dbu [ord::microns_to_dbu $spare_reach]
set dbu       [$block getDbUnitsPerMicron]
puts "Spares: [dict size $clusters] clusters, $cells cells, [llength $registers] registers"
puts [format "%-8s %-22s %6s %12s %12s %s" function cell count "worst (um)" "over reach" "farthest register"]
dict for {function entry} $mix {
  if {$function eq "tie"} {
    set places {}
  } elseif {[dict exists $by_function $function]} {
    set places [dict get $by_function $function]
  } else {
    set places {}
  }
  set count [expr {[dict exists $by_function $function] ? [llength [dict get $by_function $function]] : 0}]
  if {$function eq "tie"} {
    puts [format "%-8s %-22s %6d %12s %12s" $function [lindex $entry 0] $count - -]
    continue
  }
  if {[llength $places] == 0} {
    fault "no spare $function"
    continue
  }
  set worst 0
  set worst_name ""
  set over 0
  foreach register $registers {
    lassign $register name x y
    set nearest ""
    foreach place $places {
      set distance [expr {hypot([lindex $place 0] - $x, [lindex $place 1] - $y)}]
      if {$nearest eq "" || $distance < $nearest} {
        set nearest $distance
      }
    }
    if {$nearest > $worst} {
      set worst $nearest
      set worst_name $name
    }
    if {$nearest > $reach_dbu} {
      incr over
      if {$over <= 5} {
        fault "$name is [format %.1f [expr {$nearest / $dbu}]] um from the nearest spare $function"
      }
    }
  }
  puts [format "%-8s %-22s %6d %12.1f %12d %s" $function [lindex $entry 0] $count \
          [expr {$worst / $dbu}] $over $worst_name]
  if {$over > 5} {
    fault "[expr {$over - 5}] more registers are farther than $spare_reach um from a spare $function"
  }
}

if {$faults > 0} {
  puts "SPARES FAIL: $faults faults"
  exit 1
}
puts "SPARES PASS"
