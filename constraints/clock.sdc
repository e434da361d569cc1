# ---------------------------------------------------------------------------
# clock.sdc : main clock, uncertainty and on-chip variation
# ---------------------------------------------------------------------------

# Times in ps and capacitances in fF, as in the kit's Liberty
set_units -time ps -capacitance fF

create_clock -name clk -period $clock_period [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold  8  [get_clocks clk]

# Cells and nets
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The SRAM macros have a typical view only, so they take twice the margin
foreach macro {fakeram7_256x256 fakeram_256x128 fakeregfile_128x64} {
  set_timing_derate -early 0.90 -cell_delay [get_lib_cells */$macro]
  set_timing_derate -late  1.10 -cell_delay [get_lib_cells */$macro]
}
