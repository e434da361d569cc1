# ---------------------------------------------------------------------------
# reset.sdc : synchronous reset input
# ---------------------------------------------------------------------------

set_input_delay {*}$outside -max 300 [get_ports rst_n]
set_input_delay {*}$outside -min 0   [get_ports rst_n]
