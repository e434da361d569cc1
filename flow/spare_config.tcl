# ---------------------------------------------------------------------------
# spare_config.tcl : spare-cell grid, mix and reach
# ---------------------------------------------------------------------------

# Grid pitch and the first point's offset from the core's south-west corner
set spare_pitch_x  25.0
set spare_pitch_y  21.0
set spare_offset_x 12.5
set spare_offset_y 10.5

# Cluster box, four rows, and how far a point may move to find room
set spare_box_width  3.0
set spare_box_height 1.08
set spare_nudge      11.0
set spare_nudge_step 0.5

# Clearances of the box
set spare_macro_clearance  3.0
set spare_slice_clearance  0.5
set spare_edge_clearance   1.0

# Channels between macro columns narrower than this get no points
set spare_channel_width 6.0

# Every register needs a spare of each function within this distance
set spare_reach 20.0

# Mix of one cluster: name, cell, count
set spare_mix {
  inv   INVx2_ASAP7_75t_L    2
  buf   BUFx2_ASAP7_75t_L    1
  nand2 NAND2x1_ASAP7_75t_L  1
  nor2  NOR2x1_ASAP7_75t_L   1
  and2  AND2x2_ASAP7_75t_L   1
  aoi21 AOI21x1_ASAP7_75t_L  1
  oai21 OAI21x1_ASAP7_75t_L  1
  ao21  AO21x1_ASAP7_75t_L   1
  xor2  XOR2x1_ASAP7_75t_L   1
  ao22  AO22x1_ASAP7_75t_L   1
  flop  SDFHx1_ASAP7_75t_L   1
  icg   ICGx1_ASAP7_75t_L    1
}
set spare_tie_master TIELOx1_ASAP7_75t_L
set spare_ties       2

# The flops take the clock; every other input of a spare, the flops' scan
# inputs too, is tied low
set spare_clock_port clk
set spare_prefix     spare_
