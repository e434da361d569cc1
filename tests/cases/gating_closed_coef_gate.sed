/u_clock_gate (/,/);/s/\.enable  (enable)/.enable  (1'b0)/
