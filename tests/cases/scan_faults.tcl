# ---------------------------------------------------------------------------
# scan_faults.tcl : copy of a database with a broken scan path
# ---------------------------------------------------------------------------

# FAULT selects the fault:
#   gate_enable  the test enable of lane 2's clock gate is tied low
#   open_link    the scan input of lane 2's flop acc0_q[5] is left open
read_db $::env(IN_ODB)
set block [ord::get_db_block]

# Database names escape the brackets of generate blocks and buses
proc find_instance {pattern} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp $pattern [string map {\\ {}} [$inst getName]]]} {
      return $inst
    }
  }
  error "no instance matches $pattern"
}

switch $::env(FAULT) {
  gate_enable {
    set gate [find_instance {^g_lane\[2\]\.u_lane\.u_lane_gate\.u_icg$}]
    set tie  [odb::dbInst_create $block [[ord::get_db] findMaster TIELOx1_ASAP7_75t_L] scan_fault_tie]
    set low  [odb::dbNet_create $block scan_fault_low]
    [$tie findITerm L] connect $low
    [$gate findITerm SE] disconnect
    [$gate findITerm SE] connect $low
  }
  open_link {
    set flop [find_instance {^g_lane\[2\]\.u_lane\.acc0_q\[5\]}]
    [$flop findITerm SI] disconnect
  }
  default {
    error "unknown fault $::env(FAULT)"
  }
}

write_db $::env(OUT_ODB)
