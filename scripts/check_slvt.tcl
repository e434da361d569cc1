# ---------------------------------------------------------------------------
# check_slvt.tcl : SLVT share of the standard cells
# ---------------------------------------------------------------------------

# Run by openroad with SLVT_ODB (placed or final database)

set limit_pct 32.0

read_db $::env(SLVT_ODB)
set block [ord::get_db_block]

# ---------------------------------------------------------------------------
# Cell count by Vt
# ---------------------------------------------------------------------------
# Taps, fill and decap have no signal pins and are not counted. Every other
# standard cell must carry a Vt suffix: _L (LVT), _SL (SLVT) or _R (RVT).
set counts   [dict create L 0 SL 0 R 0]
set unparsed {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    continue
  }
  set signals 0
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ni {POWER GROUND}} {
      incr signals
    }
  }
  if {$signals == 0} {
    continue
  }
  if {[regexp {_ASAP7_75t_(L|SL|R)$} [$master getName] -> vt]} {
    dict incr counts $vt
  } else {
    lappend unparsed [$master getName]
  }
}

set total [expr {[dict get $counts L] + [dict get $counts SL] + [dict get $counts R]}]
puts [format "Cells: %d LVT, %d SLVT, %d RVT, %d in all" \
        [dict get $counts L] [dict get $counts SL] [dict get $counts R] $total]

# ---------------------------------------------------------------------------
# Verdict
# ---------------------------------------------------------------------------
if {[llength $unparsed] > 0} {
  puts "FAIL [llength $unparsed] cells have no Vt suffix, such as [lindex [lsort -unique $unparsed] 0]"
  puts "SLVT CHECK FAILED"
  exit 1
}
if {$total == 0} {
  puts "FAIL the database has no standard cells"
  puts "SLVT CHECK FAILED"
  exit 1
}

set share [expr {100.0 * [dict get $counts SL] / $total}]
if {$share > $limit_pct} {
  puts [format "FAIL SLVT share %.2f%% is over the limit of %.0f%%" $share $limit_pct]
  puts "SLVT CHECK FAILED"
  exit 1
}
puts [format "SLVT share %.2f%%, limit %.0f%%" $share $limit_pct]
puts "SLVT CHECK PASSED"
