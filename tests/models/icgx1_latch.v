// ---------------------------------------------------------------------------
// icgx1_latch.v : clock gate model for unit benches
// ---------------------------------------------------------------------------
module ICGx1_ASAP7_75t_L (
  output GCLK,
  input  ENA,
  input  SE,
  input  CLK
);

  reg enable_q;

  // Enable latch, open while CLK is low
  always @(CLK or ENA or SE) begin
    if (CLK === 1'b0) begin
      enable_q <= ENA | SE;
    end
  end

  assign GCLK = CLK & enable_q;

endmodule
