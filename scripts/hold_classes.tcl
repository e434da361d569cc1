# ---------------------------------------------------------------------------
# hold_classes.tcl : hold buffers by the endpoint they delay
# ---------------------------------------------------------------------------

read_db $::env(IN_ODB)
set block [ord::get_db_block]

proc is_hold {inst} {
  return [regexp {^hold[0-9]+$} [$inst getName]]
}

# Endpoint class of one sink pin
proc sink_class {iterm} {
  set inst   [$iterm getInst]
  set master [$inst getMaster]
  set pin    [[$iterm getMTerm] getName]
  if {[$master isBlock]} { return "SRAM inputs" }
  if {[$master findMTerm CLK] ne "NULL"} {
    switch -glob -- $pin {
      SI      { return "scan data inputs" }
      SE      { return "scan enables" }
      D       { return "register data inputs" }
      default { return "clock gate and other register pins" }
    }
  }
  return "logic inputs"
}

# Classes reached from a hold buffer's output, through further hold buffers
proc classes_of {inst} {
  set found {}
  set queue [list $inst]
  while {[llength $queue] > 0} {
    set next {}
    foreach buffer $queue {
      foreach iterm [$buffer getITerms] {
        if {![$iterm isOutputSignal]} continue
        set net [$iterm getNet]
        if {$net eq "NULL"} continue
        foreach sink [$net getITerms] {
          if {![$sink isInputSignal]} continue
          set load [$sink getInst]
          if {[is_hold $load]} {
            lappend next $load
          } else {
            lappend found [sink_class $sink]
          }
        }
        if {[llength [$net getBTerms]] > 0} { lappend found "output ports" }
      }
    }
    set queue $next
  }
  return [lsort -unique $found]
}

set buffers [dict create]
set chains  [dict create]
set total   0
set starts  0
set map ""
if {[info exists ::env(HOLD_MAP)] && $::env(HOLD_MAP) ne ""} { set map [open $::env(HOLD_MAP) w] }
foreach inst [$block getInsts] {
  if {![is_hold $inst]} continue
  incr total
  set classes [classes_of $inst]
  if {[llength $classes] == 0} {
    puts "FAIL hold buffer [$inst getName] reaches no endpoint"
    exit 1
  }
  set class [expr {[llength $classes] == 1 ? [lindex $classes 0] : "several classes"}]
  dict incr buffers $class
  if {$map ne ""} { puts $map "[$inst getName]\t$class" }

  # A chain starts where the input is not driven by another hold buffer
  set first 1
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal]} continue
    set net [$iterm getNet]
    if {$net eq "NULL"} continue
    foreach driver [$net getITerms] {
      if {[$driver isOutputSignal] && [is_hold [$driver getInst]]} { set first 0 }
    }
  }
  if {$first} {
    incr starts
    dict incr chains $class
  }
}

if {$map ne ""} { close $map }
if {$total == 0} {
  puts "FAIL no hold buffer (hold<N>) in $::env(IN_ODB)"
  exit 1
}

# Every class has its row, also when no buffer delays it
set class_names [lsort -unique [concat [dict keys $buffers] \
                  {"SRAM inputs" "clock gate and other register pins" "logic inputs" "output ports"
                   "register data inputs" "scan data inputs" "scan enables" "several classes"}]]
puts [format "%-36s %8s %8s %8s" class buffers chains "a chain"]
foreach class $class_names {
  set count [expr {[dict exists $buffers $class] ? [dict get $buffers $class] : 0}]
  set chain [expr {[dict exists $chains $class] ? [dict get $chains $class] : 0}]
  set mean  [expr {$chain > 0 ? double($count) / $chain : 0.0}]
  puts [format "%-36s %8d %8d %8.2f" $class $count $chain $mean]
}
puts [format "%-36s %8d %8d" total $total $starts]
