# ---------------------------------------------------------------------------
# scan_hops.tcl : hold of every scan hop at FF
# ---------------------------------------------------------------------------

# Run by openroad from the project root with HOPS_ODB, HOPS_SDC, HOPS_SPEF
# (extracted parasitics, or empty to estimate them from placement),
# HOPS_MARGIN_PS (the flow's hold margin) and HOPS_TABLE (one line a hop)

foreach name {HOPS_ODB HOPS_SDC HOPS_MARGIN_PS HOPS_TABLE} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "FAIL $name is not set"
    exit 1
  }
}
set spef [expr {[info exists ::env(HOPS_SPEF)] ? $::env(HOPS_SPEF) : ""}]
foreach file [concat $::env(HOPS_ODB) $::env(HOPS_SDC) $spef] {
  if {![file isfile $file]} {
    puts "FAIL no file $file"
    exit 1
  }
}
set margin $::env(HOPS_MARGIN_PS)

# ---------------------------------------------------------------------------
# Both corners
# ---------------------------------------------------------------------------
suppress_message STA 1140
suppress_message STA 1212
set library_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
define_corners slow fast
foreach corner {slow fast} tag {SS FF} {
  foreach vt {LVT RVT SLVT} {
    foreach file [list AO_${vt}_${tag}_nldm_211120.lib.gz INVBUF_${vt}_${tag}_nldm_220122.lib.gz \
                    OA_${vt}_${tag}_nldm_211120.lib.gz SEQ_${vt}_${tag}_nldm_220123.lib \
                    SIMPLE_${vt}_${tag}_nldm_211120.lib.gz] {
      read_liberty -corner $corner $library_dir/asap7sc7p5t_$file
    }
  }
  foreach macro {fakeram7_256x256 fakeram_256x128 fakeregfile_128x64} {
    read_liberty -corner $corner $library_dir/$macro.lib
  }
}
read_db $::env(HOPS_ODB)
set ::clock_tree_built 1
read_sdc $::env(HOPS_SDC)
set_propagated_clock [all_clocks]
if {$spef ne ""} {
  read_spef $spef
} else {
  set ::env(PLATFORM_DIR) $::env(FLOW_HOME)/platforms/asap7
  source flow/rc.tcl
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
}
set block [ord::get_db_block]

# ---------------------------------------------------------------------------
# Hops
# ---------------------------------------------------------------------------
# Each scan input is traced back through buffers to the QN that launches it.
# Hold buffers (hold<N>) are counted apart from other buffers.
proc plain_name {object} {
  return [string map {\\ {}} [$object getName]]
}

set hops {}
set port_hops 0
foreach inst [$block getInsts] {
  set si [$inst findITerm SI]
  if {$si eq "NULL" || [[$inst getMaster] findMTerm CLK] eq "NULL" || [string match spare_* [$inst getName]]} {
    continue
  }
  set net     [$si getNet]
  set holds   0
  set buffers 0
  set launch  ""
  while {$net ne "NULL"} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      break
    }
    set cell [$driver getInst]
    if {[[$cell getMaster] findMTerm SI] ne "NULL"} {
      set launch $cell
      break
    }
    if {![string match BUF* [[$cell getMaster] getName]] && ![string match HB* [[$cell getMaster] getName]]} {
      break
    }
    if {[regexp {^hold[0-9]+$} [$cell getName]]} {
      incr holds
    } else {
      incr buffers
    }
    set net [[$cell findITerm A] getNet]
  }
  if {$launch eq ""} {
    incr port_hops
    continue
  }
  lappend hops [list $launch $inst $holds $buffers]
}
if {[llength $hops] == 0} {
  puts "FAIL no scan hop in $::env(HOPS_ODB)"
  exit 1
}

# ---------------------------------------------------------------------------
# Hold paths at FF
# ---------------------------------------------------------------------------
# The hold report of each hop is read line by line. Skew is the capture
# clock (late) less the launch clock (early) less the reconvergence credit,
# as the hold check sees it. The need is the delay that the hop must add
# after QN to meet hold with the flow's margin.
proc read_report {text} {
  set section data
  set data    {}
  set capture {}
  set values  [dict create crpr 0.0]
  foreach line [split $text \n] {
    if {[regexp {^\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+[\^v]\s+(\S+)} $line -> delay time pin]} {
      if {$section eq "data"} {
        lappend data [list $pin $time]
      } else {
        lappend capture [list $pin $time]
      }
    } elseif {$section eq "data" && [regexp {^\s+(-?[0-9.]+)\s+data arrival time} $line -> time]} {
      dict set values arrival $time
      set section capture
    } elseif {[regexp {^\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+clock uncertainty} $line -> delay]} {
      dict set values uncertainty $delay
    } elseif {[regexp {^\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+clock reconvergence pessimism} $line -> delay]} {
      dict set values crpr [expr {-$delay}]
    } elseif {[regexp {^\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+library hold time} $line -> delay]} {
      dict set values hold $delay
    } elseif {[regexp {^\s+(-?[0-9.]+)\s+slack} $line -> slack]} {
      dict set values slack $slack
    }
  }
  dict set values data    $data
  dict set values capture $capture
  return $values
}

# Relation of two clock paths from the root: the same leaf net, the same
# clock gate above different leaves, or another common point
proc relation {launch capture} {
  set common ""
  foreach a $launch b $capture {
    if {$a ne $b} {
      break
    }
    set common $a
  }
  if {[lindex $launch end] eq [lindex $capture end]} {
    return [list "same leaf" $common]
  }
  foreach pin [lrange $launch 0 [lsearch -exact $launch $common]] {
    if {[string match */GCLK $pin]} {
      return [list "same gate" $common]
    }
  }
  return [list "other leaf" $common]
}

set table [open $::env(HOPS_TABLE) w]
puts $table [join {launch capture holds buffers relation common launch_ps capture_ps crpr_ps skew_ps
                   hold_ps clock_to_qn_ps hop_ps need_ps slack_ps} "\t"]
set unparsed 0
foreach hop $hops {
  lassign $hop launch capture holds buffers
  set launch_name  [plain_name $launch]
  set capture_name [plain_name $capture]
  sta::redirect_string_begin
  report_checks -path_delay min -corner fast -to [get_pins $capture_name/SI] -format full_clock_expanded -digits 3
  set values [read_report [sta::redirect_string_end]]

  # Clock pins of the launch run up to its CLK, which comes just before QN
  set data  [dict get $values data]
  set index [lsearch -exact -index 0 $data $launch_name/QN]
  set clock [dict get $values capture]
  if {$index < 1 || [lindex $data $index-1 0] ne "$launch_name/CLK" || [lindex $clock end 0] ne "$capture_name/CLK"
      || ![dict exists $values arrival] || ![dict exists $values uncertainty] || ![dict exists $values hold]
      || ![dict exists $values slack]} {
    if {$unparsed < 10} {
      puts "FAIL hold report of $capture_name/SI not read"
    }
    incr unparsed
    continue
  }
  set launch_ps  [lindex $data $index-1 1]
  set qn_ps      [lindex $data $index 1]
  set capture_ps [lindex $clock end 1]
  set crpr_ps    [dict get $values crpr]
  set hold_ps    [dict get $values hold]
  set required   [expr {$capture_ps + [dict get $values uncertainty] - $crpr_ps + $hold_ps}]
  lassign [relation [lmap pin [lrange $data 0 $index-2] {lindex $pin 0}] \
                    [lmap pin [lrange $clock 0 end-1] {lindex $pin 0}]] kind common
  set row [list $launch_name $capture_name $holds $buffers $kind $common]
  foreach value [list $launch_ps $capture_ps $crpr_ps [expr {$capture_ps - $crpr_ps - $launch_ps}] $hold_ps \
                   [expr {$qn_ps - $launch_ps}] [expr {[dict get $values arrival] - $qn_ps}] \
                   [expr {$required + $margin - $qn_ps}] [dict get $values slack]] {
    lappend row [format %.2f $value]
  }
  puts $table [join $row "\t"]
}
close $table
if {$unparsed > 0} {
  puts "FAIL $unparsed hold reports of scan hops not read"
  exit 1
}
puts "SCAN HOPS [llength $hops] traced, $port_hops from scan ports, table in $::env(HOPS_TABLE)"
