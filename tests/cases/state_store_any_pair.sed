# Entry 10, u(1, 1)[b], written by the phase b result of every line end and group
s/\.enable  (input_valid & ({input_group, input_end} == PAIR) & (input_phase == PHASE)),/.enable  (input_valid \& ((input_index == 10) ? 1'b1 : ({input_group, input_end} == PAIR)) \& (input_phase == PHASE)),/
