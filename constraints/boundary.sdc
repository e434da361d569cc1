# ---------------------------------------------------------------------------
# boundary.sdc : port drivers, loads and the reference arrival
# ---------------------------------------------------------------------------

set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 10 [all_outputs]
set_load 10 [all_inputs -no_clocks]

# Port budgets count from the mean clock arrival at the registers. Every
# driver and load must be set before this, because it times the design.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
