# ---------------------------------------------------------------------------
# flow_unmatched_port.sdc : flow constraints with a misspelt port
# ---------------------------------------------------------------------------

source constraints/flow.sdc
set_input_delay {*}$outside -max 500 [get_ports smp_dta*]
