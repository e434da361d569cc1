# ---------------------------------------------------------------------------
# views.sdc : functional mode for the timing models
# ---------------------------------------------------------------------------

set clock_period       1000
set scan_budget        500
set scan_enable_budget 500

source constraints/clock.sdc

set_case_analysis 0 [get_ports scan_en]

# Port drivers and loads as in boundary.sdc, except that clk has no driving
# cell. write_timing_model would add that cell's delay (about 25 ps) to every
# arc, and the integrating level drives clk with its own tree.
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs -no_clocks]
set_load 10 [all_outputs]
set_load 10 [all_inputs -no_clocks]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

source constraints/reset.sdc
source constraints/sample.sdc
source constraints/history.sdc
source constraints/broadcast.sdc
source constraints/scan.sdc
