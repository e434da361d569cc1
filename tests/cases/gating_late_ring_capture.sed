/u_capture_gate (/,/);/s/\.enable  (read_d1_q)/.enable  (read_d2_q)/
