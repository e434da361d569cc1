# ---------------------------------------------------------------------------
# slice_config.tcl : register names of the sliced datapaths
# ---------------------------------------------------------------------------

# A register is named by its instance path up to the bit index. A lane's
# path holds %d for the lane number. Registers are listed west to east in
# the order of the data flow.
set slice_lane_path      {g_lane[%d].u_lane}
set slice_lane_registers {
  x_q coef_q u_q mul1_sum_q mul1_carry_q mul1_u_q product_sum_q
  product_carry_q acc0_q acc1_q state_sum_q quotient_q result_q
}

# The interpolator is one slice, shared by the phases and delay groups
set slice_interp_paths [list [lmap register {w0_q w1_q sum_q carry_q result_q} {
  string cat u_interp. $register
}]]

# Broadcast stages, each with its valid flop
set slice_broadcast_west {u_bcast_pipe.stage1_data_q u_bcast_pipe.stage1_valid_q}
set slice_broadcast_east {u_bcast_pipe.stage2_data_q u_bcast_pipe.stage2_valid_q}

# ---------------------------------------------------------------------------
# Geometry
# ---------------------------------------------------------------------------
# Heights from the core's south edge and widths, in um. A lane's registers
# share its pitch evenly.
set slice_bottom     22.0
set slice_lane_pitch 24.0
