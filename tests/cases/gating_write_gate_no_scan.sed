/u_write_gate (/,/);/s/\.scan_en (scan_en)/.scan_en (1'b0)/
