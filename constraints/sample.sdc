# ---------------------------------------------------------------------------
# sample.sdc : sample stream from the network solver
# ---------------------------------------------------------------------------

set sample_inputs [get_ports {smp_valid smp_data[*]}]
set_input_delay  {*}$outside -max 500 $sample_inputs
set_input_delay  {*}$outside -min 0   $sample_inputs
set_output_delay {*}$outside -max 500 [get_ports smp_ready]
set_output_delay {*}$outside -min 0   [get_ports smp_ready]
