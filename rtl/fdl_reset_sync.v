// ---------------------------------------------------------------------------
// fdl_reset_sync.v : two-stage reset pipeline
// ---------------------------------------------------------------------------
module fdl_reset_sync (
  input  clk,
  input  rst_n,
  output rst_stage2,
  output rst_settled
);

  reg stage1_q;
  reg stage2_q;
  reg settled_q;

  // settled_q equals stage1_q & stage2_q in every cycle, one flop instead of
  // a gate, so the port gates see it straight from a register
  always @(posedge clk) begin
    stage1_q  <= rst_n;
    stage2_q  <= stage1_q;
    settled_q <= rst_n & stage1_q;
  end

  assign rst_stage2  = stage2_q;
  assign rst_settled = settled_q;

endmodule
