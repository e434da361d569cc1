# ---------------------------------------------------------------------------
# floorplan_pre.tcl : outline, then inverter pairs on QN removed
# ---------------------------------------------------------------------------

source flow/outline.tcl
source flow/qn_pairs.tcl
