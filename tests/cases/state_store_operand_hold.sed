# Phase c operand of end 0 loaded outside state updates instead of on them
s/if (select_valid\[phase\] & select_state\[phase\]) begin/if (((end_index == 0) \&\& (phase == 2)) ? ~(select_valid[phase] \& select_state[phase]) : (select_valid[phase] \& select_state[phase])) begin/
