// ---------------------------------------------------------------------------
// fdl_bcast_pipe.v : two-stage broadcast feedthrough
// ---------------------------------------------------------------------------
module fdl_bcast_pipe (
  input          clk,
  input          scan_en,
  input          bcast_in_valid,
  input  [255:0] bcast_in_data,
  output         bcast_out_valid,
  output [255:0] bcast_out_data
);

  // Nothing here is reset, so beats keep their two-cycle latency through a
  // reset of the unit.
  reg         stage1_valid_q;
  reg         stage2_valid_q;
  reg [255:0] stage1_data_q;
  reg [255:0] stage2_data_q;
  wire        stage1_gclk;
  wire        stage2_gclk;

  // Valid stages
  always @(posedge clk) begin
    stage1_valid_q <= bcast_in_valid;
    stage2_valid_q <= stage1_valid_q;
  end

  // Data stage 1, west column
  fdl_clock_gate u_stage1_gate (
    .clk     (clk),
    .enable  (bcast_in_valid),
    .scan_en (scan_en),
    .gclk    (stage1_gclk)
  );

  always @(posedge stage1_gclk) begin
    stage1_data_q <= bcast_in_data;
  end

  // Data stage 2, east column
  fdl_clock_gate u_stage2_gate (
    .clk     (clk),
    .enable  (stage1_valid_q),
    .scan_en (scan_en),
    .gclk    (stage2_gclk)
  );

  always @(posedge stage2_gclk) begin
    stage2_data_q <= stage1_data_q;
  end

  assign bcast_out_valid = stage2_valid_q;
  assign bcast_out_data  = stage2_data_q;

endmodule
