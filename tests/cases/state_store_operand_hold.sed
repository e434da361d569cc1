# Phase c operands loaded outside state updates instead of on them
s/\.enable  (select_valid\[phase\] & select_state\[phase\]),/.enable  ((phase == 2) ? (select_valid[phase] \& ~select_state[phase]) : (select_valid[phase] \& select_state[phase])),/
