# ---------------------------------------------------------------------------
# views_liberty.tcl : timing model of the routed block, one corner
# ---------------------------------------------------------------------------

# Run by openroad from the project root with VIEWS_ODB, VIEWS_CORNER (SS or
# FF), VIEWS_LIBS, VIEWS_SPEF, VIEWS_SDC, VIEWS_LIBERTY and VIEWS_HEADER (one
# line of text, written as the view's opening comment)

foreach name {VIEWS_ODB VIEWS_CORNER VIEWS_LIBS VIEWS_SPEF VIEWS_SDC VIEWS_LIBERTY VIEWS_HEADER} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    utl::error FLW 1100 "$name is not set."
  }
}
foreach file [list $::env(VIEWS_ODB) $::env(VIEWS_SPEF) $::env(VIEWS_SDC) {*}$::env(VIEWS_LIBS)] {
  if {![file isfile $file]} {
    utl::error FLW 1101 "No file $file."
  }
}

# ---------------------------------------------------------------------------
# Design and parasitics
# ---------------------------------------------------------------------------
# Only this corner's Liberty is loaded. With a second corner in the session,
# the fast model takes the slow corner's clock-to-output.
suppress_message STA 1212
foreach lib $::env(VIEWS_LIBS) {
  read_liberty $lib
}
read_db $::env(VIEWS_ODB)

set unmodelled {}
foreach master [lsort -unique [lmap inst [[ord::get_db_block] getInsts] {$inst getMaster}]] {
  set signals [lmap mterm [$master getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} continue
    set mterm
  }]
  if {[llength $signals] > 0 && [get_lib_cells -quiet */[$master getName]] eq ""} {
    lappend unmodelled [$master getName]
  }
}
if {[llength $unmodelled] > 0} {
  utl::error FLW 1103 "No Liberty cell for [join [lsort -unique $unmodelled] {, }]."
}

read_spef $::env(VIEWS_SPEF)
report_parasitic_annotation

# Clock through the routed tree
set ::clock_tree_built 1
read_sdc $::env(VIEWS_SDC)
set_propagated_clock [all_clocks]

report_worst_slack -max -digits 2
report_worst_slack -min -digits 2

# ---------------------------------------------------------------------------
# Model
# ---------------------------------------------------------------------------
set corner [string tolower $::env(VIEWS_CORNER)]
set raw $::env(VIEWS_LIBERTY).raw
write_timing_model -library_name fdl_unit_$corner -cell_name fdl_unit $raw
if {![file isfile $raw] || [file size $raw] == 0} {
  utl::error FLW 1102 "write_timing_model wrote no $raw."
}

set source [open $raw r]
set text [read $source]
close $source

# write_timing_model leaves the semicolon off the cell's area
if {[regsub -line {^(\s*area : [0-9.]+)\s*$} $text {\1;} text] != 1} {
  utl::error FLW 1104 "No cell area in $raw."
}

# The supply ports come out as signal inputs. They are written as pg_pin
# groups as in the kit's cells, so that the model's pins are those of the
# netlist.
if {![regexp -line {^\s*nom_voltage\s*:\s*([0-9.]+);} $text -> volts]} {
  utl::error FLW 1105 "No nominal voltage in $raw."
}
regsub -line {^(\s*nom_voltage\s*:.*)$} $text "\\1\n  voltage_map (VDD, $volts);\n  voltage_map (VSS, 0);" text
foreach {name type} {VDD primary_power VSS primary_ground} {
  set supply "    pg_pin(\"$name\") {\n      voltage_name : $name;\n      pg_type : $type;\n    }\n"
  if {[regsub "    pin\\(\"$name\"\\) \{\n\[^\}\]*\}\n" $text $supply text] != 1} {
    utl::error FLW 1106 "No supply pin $name in $raw."
  }
}

set target [open $::env(VIEWS_LIBERTY) w]
puts $target "/* $::env(VIEWS_HEADER) */"
puts -nonewline $target $text
close $target
file delete $raw
puts "VIEWS: wrote $::env(VIEWS_LIBERTY)"
