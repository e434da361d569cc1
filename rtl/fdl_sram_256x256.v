// ---------------------------------------------------------------------------
// fdl_sram_256x256.v : wrapper of the 256x256 single-port SRAM
// ---------------------------------------------------------------------------
module fdl_sram_256x256 (
  input          clk,
  input          scan_en,
  input          enable,
  input          write,
  input  [7:0]   address,
  input  [255:0] write_data,
  output [255:0] read_data
);

  // The macro's clock power does not depend on ce_in, so the clock stops
  // in the cycles without an access
  wire gclk;

  fdl_clock_gate u_clock_gate (
    .clk     (clk),
    .enable  (enable),
    .scan_en (scan_en),
    .gclk    (gclk)
  );

  fakeram7_256x256 u_macro (
    .clk     (gclk),
    .ce_in   (enable),
    .we_in   (write),
    .addr_in (address),
    .wd_in   (write_data),
    .rd_out  (read_data)
  );

endmodule
