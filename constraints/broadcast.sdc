# ---------------------------------------------------------------------------
# broadcast.sdc : node-voltage broadcast, west in and east out
# ---------------------------------------------------------------------------

set broadcast_inputs  [get_ports bcast_in_*]
set broadcast_outputs [get_ports bcast_out_*]
set_input_delay  {*}$outside -max 450 $broadcast_inputs
set_input_delay  {*}$outside -min 0   $broadcast_inputs
set_output_delay {*}$outside -max 400 $broadcast_outputs
set_output_delay {*}$outside -min 0   $broadcast_outputs
