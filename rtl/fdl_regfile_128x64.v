// ---------------------------------------------------------------------------
// fdl_regfile_128x64.v : wrapper of the 128x64 two-port register file
// ---------------------------------------------------------------------------
module fdl_regfile_128x64 (
  input         clk,
  input         scan_en,
  input         read_enable,
  input  [6:0]  read_address,
  output [63:0] read_data,
  input         write_enable,
  input  [6:0]  write_address,
  input  [63:0] write_data
);

  // Each port's clock power does not depend on its enable, so each clock
  // stops in the cycles without an access of its port
  wire read_gclk;
  wire write_gclk;

  fdl_clock_gate u_read_gate (
    .clk     (clk),
    .enable  (read_enable),
    .scan_en (scan_en),
    .gclk    (read_gclk)
  );

  fdl_clock_gate u_write_gate (
    .clk     (clk),
    .enable  (write_enable),
    .scan_en (scan_en),
    .gclk    (write_gclk)
  );

  fakeregfile_128x64 u_macro (
    .rclk      (read_gclk),
    .ren_in    (read_enable),
    .raddr_in  (read_address),
    .rdata_out (read_data),
    .wclk      (write_gclk),
    .wen_in    (write_enable),
    .waddr_in  (write_address),
    .wdata_in  (write_data),
    .wmask_in  ({64{1'b1}})
  );

endmodule
