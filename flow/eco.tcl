# ---------------------------------------------------------------------------
# eco.tcl : timing ECO on the routed database of fdl_unit
# ---------------------------------------------------------------------------
# Run through ORFS's environment by 'make eco' (mk/eco.mk). One round:
#   1. read the routed database, the SDC, both corners' Liberty, and the
#      parasitics of the sign-off extraction, one SPEF for each corner;
#   2. take the fill cells out and repair slew and load, then setup, then
#      hold, with margins;
#   3. legalize only the new and resized cells: every cell that was there
#      before and kept its master is LOCKED during detailed placement;
#   4. drop the wires of every net whose pins changed or moved, route those
#      nets again (incremental global route, then detailed route);
#   5. put the fill cells back, connect the supplies and write the database
#      as 5_route.odb of the ECO variant, which 'make eco-final' finishes.
#
# Environment: ECO_IN_ODB, ECO_IN_SDC, ECO_OUT_ODB, ECO_OUT_SDC,
# ECO_SPEF_SLOW, ECO_SPEF_FAST, ECO_SETUP_MARGIN and ECO_HOLD_MARGIN (ps).

source $::env(SCRIPTS_DIR)/load.tcl

foreach name {ECO_IN_ODB ECO_IN_SDC ECO_OUT_ODB ECO_OUT_SDC ECO_SPEF_SLOW ECO_SPEF_FAST
              ECO_SETUP_MARGIN ECO_HOLD_MARGIN} {
  if { ![info exists ::env($name)] || $::env($name) eq "" } {
    error "ECO: $name is not set"
  }
}
foreach name {ECO_IN_ODB ECO_IN_SDC ECO_SPEF_SLOW ECO_SPEF_FAST} {
  if { ![file exists $::env($name)] } {
    error "ECO: $name names $::env($name), which does not exist"
  }
}

# --- 1. Load -----------------------------------------------------------------
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ECO_IN_ODB)

# Scan port buffers stitched by earlier versions of flow/scan_stitch.tcl carry
# bare brackets (scan_buffer_scan_in[0]), which read as bus bits, so their
# extracted parasitics were not annotated: rename them and their nets
set renamed 0
foreach object [concat [[ord::get_db_block] getInsts] [[ord::get_db_block] getNets]] {
  set name [$object getName]
  if { [string match {scan_buffer_*\[*} $name] && [string first "\\" $name] < 0 } {
    $object rename [string map {[ _ ] {}} $name]
    incr renamed
  }
}
puts "ECO: $renamed scan buffers and nets renamed without brackets"
read_sdc $::env(ECO_IN_SDC)
source $::env(LAYER_PARASITICS_FILE)
set_propagated_clock [all_clocks]
if { [env_var_exists_and_non_empty DONT_USE_CELLS] } {
  set_dont_use $::env(DONT_USE_CELLS)
}

read_spef -corner slow $::env(ECO_SPEF_SLOW)
read_spef -corner fast $::env(ECO_SPEF_FAST)

proc eco_report { label } {
  puts "ECO $label: setup WNS [format %.2f [sta::time_sta_ui [sta::worst_slack_cmd max]]] ps,\
        TNS [format %.1f [sta::time_sta_ui [sta::total_negative_slack_cmd max]]] ps,\
        hold WNS [format %.2f [sta::time_sta_ui [sta::worst_slack_cmd min]]] ps,\
        setup endpoints failing [sta::endpoint_violation_count max],\
        hold endpoints failing [sta::endpoint_violation_count min]"
}
eco_report "before"

set block [ord::get_db_block]

# Pins and places of every net, to find afterwards the nets that changed
proc net_signature { net } {
  set items {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    lappend items "[$inst getName]/[[$iterm getMTerm] getName]@[$inst getLocation]/[[$inst getMaster] getName]"
  }
  return [lsort $items]
}
set signature [dict create]
foreach net [$block getNets] {
  if { [$net getSigType] in {POWER GROUND} } { continue }
  dict set signature [$net getName] [net_signature $net]
}

# Masters and places of every cell before the repair
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getPlacementStatus]]
}

# --- 2. Repair -------------------------------------------------------------------
remove_fillers
global_route -start_incremental

log_cmd repair_design -verbose
log_cmd repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -verbose
log_cmd repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -verbose
eco_report "after repair, before legalization"

# --- 3. Legalize new and resized cells only --------------------------------------
set locked 0
set moved_candidates 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { ![dict exists $before $name] } { incr moved_candidates; continue }
  lassign [dict get $before $name] master status
  if { $master ne [[$inst getMaster] getName] } { incr moved_candidates; continue }
  if { $status in {PLACED} } {
    $inst setPlacementStatus LOCKED
    incr locked
  }
}
puts "ECO: $locked cells locked, $moved_candidates new or resized cells free to move"
set_placement_padding -global \
  -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
log_cmd detailed_placement
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { [dict exists $before $name] && [$inst getPlacementStatus] eq "LOCKED" } {
    $inst setPlacementStatus [lindex [dict get $before $name] 1]
  }
}
check_placement -verbose

# --- 4. Route the changed nets again --------------------------------------------
set destroyed 0
foreach net [$block getNets] {
  if { [$net getSigType] in {POWER GROUND} } { continue }
  set name [$net getName]
  if { [dict exists $signature $name] && [dict get $signature $name] eq [net_signature $net] } {
    continue
  }
  set wire [$net getWire]
  if { $wire ne "NULL" } {
    odb::dbWire_destroy $wire
    incr destroyed
  }
}
puts "ECO: wires of $destroyed changed nets destroyed"
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/eco_congestion.rpt

set route_args [list -output_drc $::env(REPORTS_DIR)/eco_route_drc.rpt -verbose 1]
log_cmd detailed_route {*}$route_args
if { ![design_is_routed] } {
  error "ECO: the design has unrouted nets after detailed routing"
}

# --- 5. Fill, supplies and output ------------------------------------------------
if { [env_var_exists_and_non_empty FILL_CELLS] } {
  log_cmd filler_placement $::env(FILL_CELLS)
}
global_connect
check_placement -verbose

# The new wires are not extracted here: the nets that changed keep the
# resizer's estimates, and the figures that count come from the sign-off run
# on the finished database
eco_report "after routing, sign-off parasitics on the unchanged nets"

write_db $::env(ECO_OUT_ODB)
write_sdc -no_timestamp $::env(ECO_OUT_SDC)
puts "ECO: wrote $::env(ECO_OUT_ODB)"
