// ---------------------------------------------------------------------------
// fakeregfile_128x64.v : behavioural model of the two-port register file
// ---------------------------------------------------------------------------
module fakeregfile_128x64 (
  output reg [63:0] rdata_out,
  input      [6:0]  raddr_in,
  input             rclk,
  input             ren_in,
  input      [6:0]  waddr_in,
  input             wclk,
  input             wen_in,
  input      [63:0] wdata_in,
  input      [63:0] wmask_in
);

  reg [63:0] mem [0:127];

  // Read port: a write to the same address in the same cycle is not seen
  always @(posedge rclk) begin
    if (ren_in) begin
      rdata_out <= mem[raddr_in];
    end
  end

  // Write port, bit mask
  always @(posedge wclk) begin
    if (wen_in) begin
      mem[waddr_in] <= (mem[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
    end
  end

endmodule
