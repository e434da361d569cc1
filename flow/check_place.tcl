# ---------------------------------------------------------------------------
# check_place.tcl : legal placement, macros, supplies and constraints
# ---------------------------------------------------------------------------

# Cells added by repair join the supply nets here
global_connect

check_placement -verbose

source flow/check_macros.tcl
source flow/check_grid.tcl
source flow/check_constraints.tcl
