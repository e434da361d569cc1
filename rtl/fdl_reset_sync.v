// ---------------------------------------------------------------------------
// fdl_reset_sync.v : two-stage reset pipeline
// ---------------------------------------------------------------------------
module fdl_reset_sync (
  input  clk,
  input  rst_n,
  output rst_stage1,
  output rst_stage2
);

  reg stage1_q;
  reg stage2_q;

  always @(posedge clk) begin
    stage1_q <= rst_n;
    stage2_q <= stage1_q;
  end

  assign rst_stage1 = stage1_q;
  assign rst_stage2 = stage2_q;

endmodule
