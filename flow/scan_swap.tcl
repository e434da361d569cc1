# ---------------------------------------------------------------------------
# scan_swap.tcl : plain flops to scan flops
# ---------------------------------------------------------------------------

# The kit's scan_replace fails on ASAP7, so each DFFHQN is rebuilt as the
# SDFH of the same drive and Vt. Scan inputs stay open until the chains are
# stitched after global placement.
set block   [ord::get_db_block]
set db      [ord::get_db]
set scan_en [[$block findBTerm scan_en] getNet]

set swapped 0
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {![regsub {^DFFHQN(x[0-9]_ASAP7_75t_[A-Z]+)$} $name {SDFH\1} scan_name]} {
    continue
  }
  set scan_master [$db findMaster $scan_name]
  set inst_name   [$inst getName]
  set scan_inst   [odb::dbInst_create $block $scan_master "${inst_name}_scan"]
  foreach pin {CLK D QN} {
    [$scan_inst findITerm $pin] connect [[$inst findITerm $pin] getNet]
  }
  [$scan_inst findITerm SE] connect $scan_en
  odb::dbInst_destroy $inst
  $scan_inst rename $inst_name
  incr swapped
}

set left [llength [lsearch -all -regexp [lmap inst [$block getInsts] {[$inst getMaster] getName}] {^DFF}]]
if {$left > 0} {
  utl::error FLW 920 "$left flops have no scan twin."
}
utl::info FLW 921 "Scan swap: $swapped flops rebuilt as SDFH."
