# ---------------------------------------------------------------------------
# flow_missing_history.sdc : flow constraints without the history stream
# ---------------------------------------------------------------------------

set clock_period       1000
set scan_budget        500
set scan_enable_budget 0

source constraints/clock.sdc
source constraints/boundary.sdc
source constraints/reset.sdc
source constraints/sample.sdc
source constraints/broadcast.sdc
source constraints/scan.sdc
