# Entry 9, u(1, 1)[a], written by every phase a result and without valid
s/\.enable  (input_valid & ({input_group, input_end} == PAIR) & (input_phase == PHASE)),/.enable  (((input_index == 9) ? 1'b1 : input_valid \& ({input_group, input_end} == PAIR)) \& (input_phase == PHASE)),/
