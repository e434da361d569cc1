# ---------------------------------------------------------------------------
# history.sdc : history stream to the network solver
# ---------------------------------------------------------------------------

set history_outputs [get_ports {hist_valid hist_data[*]}]
set_output_delay {*}$outside -max 500 $history_outputs
set_output_delay {*}$outside -min 0   $history_outputs
set_input_delay  {*}$outside -max 500 [get_ports hist_ready]
set_input_delay  {*}$outside -min 0   [get_ports hist_ready]
