# ---------------------------------------------------------------------------
# flow.sdc : constraints for placement, tree and repair
# ---------------------------------------------------------------------------

set clock_period       1000
set scan_budget        500

# Scan enable is left free here, unlike in either sign-off mode. The tools
# then time the scan paths at the functional period as well, so the shift
# paths get hold repair and both modes are closed from one database. The
# enable itself is held low in functional mode and has 7 ns in shift mode,
# so here its tree gets the whole cycle rather than the scan inputs' budget.
set scan_enable_budget 0

source constraints/clock.sdc
source constraints/boundary.sdc
source constraints/reset.sdc
source constraints/sample.sdc
source constraints/history.sdc
source constraints/broadcast.sdc
source constraints/scan.sdc

# Repair limits
# Repair judges slew at the driver on placement parasitics, so the far pins
# of 100-load nets reached 342 ps at SS once extracted (limit 320 ps, run 06).
# Nets above 24 loads are split, and repair works to 250 ps.
set_max_fanout     24  [current_design]
set_max_transition 250 [current_design]
