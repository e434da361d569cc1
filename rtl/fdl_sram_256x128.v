// ---------------------------------------------------------------------------
// fdl_sram_256x128.v : wrapper of the 256x128 single-port SRAM
// ---------------------------------------------------------------------------
module fdl_sram_256x128 (
  input          clk,
  input          scan_en,
  input          enable,
  input          write,
  input  [7:0]   address,
  input  [127:0] write_data,
  output [127:0] read_data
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

  fakeram_256x128 u_macro (
    .clk     (gclk),
    .ce_in   (enable),
    .we_in   (write),
    .addr_in (address),
    .wd_in   (write_data),
    .rd_out  (read_data)
  );

endmodule
