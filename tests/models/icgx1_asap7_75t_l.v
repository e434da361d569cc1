// ---------------------------------------------------------------------------
// icgx1_asap7_75t_l.v : clock gate model for four-state simulation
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

  // An unknown enable still clocks the flops behind the gate in Icarus,
  // which takes 0 to x as a rising edge, so the bench is told instead.
  always @(posedge CLK) begin
    if (xcheck_tb.judging && (enable_q !== 1'b0) && (enable_q !== 1'b1)) begin
      if (xcheck_tb.unknown_enables == 0) begin
        xcheck_tb.first_gate = $sformatf("%m");
      end
      xcheck_tb.unknown_enables = xcheck_tb.unknown_enables + 1;
    end
  end

endmodule
