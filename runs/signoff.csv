name,figure,value
fdl_unit,bench_line_latency_cycles,109
fdl_unit,bench_lines_per_timestep,8
fdl_unit,cell_area_um2,8900.9
fdl_unit,core_area_um2,37708.6
fdl_unit,die_area_um2,38569.5
fdl_unit,excepted_endpoints,0
fdl_unit,exceptions,1
fdl_unit,hold_slack_ns,0.005147
fdl_unit,period_ns,1
fdl_unit,power_mw,57.5109
fdl_unit,setup_slack_ns,0.009214
fdl_unit,synth_cells,57824
fdl_unit,timed_endpoints,48831
fdl_unit,wire_length_um,529275
