# ---------------------------------------------------------------------------
# scan.sdc : scan ports, budgets set by the mode
# ---------------------------------------------------------------------------

set scan_inputs [get_ports scan_in[*]]
set_input_delay  {*}$outside -max $scan_budget        $scan_inputs
set_input_delay  {*}$outside -min 0                   $scan_inputs
set_input_delay  {*}$outside -max $scan_enable_budget [get_ports scan_en]
set_input_delay  {*}$outside -min 0                   [get_ports scan_en]
set_output_delay {*}$outside -max $scan_budget        [get_ports scan_out[*]]
set_output_delay {*}$outside -min 0                   [get_ports scan_out[*]]
