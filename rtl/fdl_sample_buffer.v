// ---------------------------------------------------------------------------
// fdl_sample_buffer.v : issuing line and next line beats
// ---------------------------------------------------------------------------
module fdl_sample_buffer (
  input          clk,
  input          rst,
  input          scan_en,
  input          line_valid,
  input  [2:0]   line_id,
  input  [6:0]   line_ts,
  input          line_last,
  input          line_first,
  input  [143:0] line_end0,
  input  [143:0] line_end1,
  output         line_ready,
  output         next_valid,
  output [2:0]   next_id,
  output [6:0]   next_ts,
  output         next_last,
  output         next_first,
  output [143:0] next_end0,
  output [143:0] next_end1,
  input          next_take,
  output [143:0] cur_end0,
  output [143:0] cur_end1,
  input          issue_done,
  input          issue_near_end,
  output         buffer_empty
);

  wire next_gclk;
  wire current_gclk;

  reg         next_valid_q;
  reg         current_busy_q;
  reg [2:0]   next_id_q;
  reg [6:0]   next_ts_q;
  reg         next_last_q;
  reg         next_first_q;
  reg [143:0] next_end0_q;
  reg [143:0] next_end1_q;
  reg [143:0] current_end0_q;
  reg [143:0] current_end1_q;

  // A line is admitted only inside the admission window, so it starts
  // issuing within a few cycles of its last beat.
  wire admit = line_valid & line_ready;

  // ---------------------------------------------------------------------------
  // Slot state
  // ---------------------------------------------------------------------------
  always @(posedge clk) begin
    if (rst) begin
      next_valid_q   <= 1'b0;
      current_busy_q <= 1'b0;
    end else begin
      if (admit) begin
        next_valid_q <= 1'b1;
      end else if (next_take) begin
        next_valid_q <= 1'b0;
      end
      if (next_take) begin
        current_busy_q <= 1'b1;
      end else if (issue_done) begin
        current_busy_q <= 1'b0;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Next line
  // ---------------------------------------------------------------------------
  fdl_clock_gate u_next_gate (
    .clk     (clk),
    .enable  (admit),
    .scan_en (scan_en),
    .gclk    (next_gclk)
  );

  always @(posedge next_gclk) begin
    next_id_q    <= line_id;
    next_ts_q    <= line_ts;
    next_last_q  <= line_last;
    next_first_q <= line_first;
    next_end0_q  <= line_end0;
    next_end1_q  <= line_end1;
  end

  // ---------------------------------------------------------------------------
  // Issuing line
  // ---------------------------------------------------------------------------
  fdl_clock_gate u_current_gate (
    .clk     (clk),
    .enable  (next_take),
    .scan_en (scan_en),
    .gclk    (current_gclk)
  );

  always @(posedge current_gclk) begin
    current_end0_q <= next_end0_q;
    current_end1_q <= next_end1_q;
  end

  assign line_ready   = ~next_valid_q & issue_near_end;
  assign next_valid   = next_valid_q;
  assign next_id      = next_id_q;
  assign next_ts      = next_ts_q;
  assign next_last    = next_last_q;
  assign next_first   = next_first_q;
  assign next_end0    = next_end0_q;
  assign next_end1    = next_end1_q;
  assign cur_end0     = current_end0_q;
  assign cur_end1     = current_end1_q;
  assign buffer_empty = ~next_valid_q & ~current_busy_q;

endmodule
