# ---------------------------------------------------------------------------
# func.sdc : functional mode at 1.0 GHz
# ---------------------------------------------------------------------------

set clock_period       1000
set scan_budget        500
set scan_enable_budget 500

source constraints/clock.sdc

# Functional mode: scan enable is held low, so the scan inputs of the
# flops and the test enables of the clock gates are inactive
set_case_analysis 0 [get_ports scan_en]

source constraints/boundary.sdc
source constraints/reset.sdc
source constraints/sample.sdc
source constraints/history.sdc
source constraints/broadcast.sdc
source constraints/scan.sdc
