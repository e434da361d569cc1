# ---------------------------------------------------------------------------
# shift.sdc : scan shift mode at 100 MHz
# ---------------------------------------------------------------------------

set clock_period       10000
set scan_budget        3000
set scan_enable_budget 3000

source constraints/clock.sdc

# Shift mode: scan enable is held high, so every flop takes its scan input
# and every clock gate is forced open
set_case_analysis 1 [get_ports scan_en]

source constraints/boundary.sdc
source constraints/reset.sdc
source constraints/sample.sdc
source constraints/history.sdc
source constraints/broadcast.sdc
source constraints/scan.sdc
