// ---------------------------------------------------------------------------
// fdl_interp.v : single-slice linear interpolator of delayed waves
// ---------------------------------------------------------------------------
module fdl_interp (
  input         clk,
  input         rst,
  input         scan_en,
  input         in_valid,
  input  [71:0] in_w0,
  input  [71:0] in_w1,
  input  [11:0] in_frac,
  input         in_end,
  input         in_group,
  output        out_valid,
  output        out_end,
  output        out_group,
  output [1:0]  out_phase,
  output [23:0] out_u
);

  // Sign-extension constant of the 13 rows (minus 2^35, modulo 2^36)
  localparam [35:0] ROW_SIGN = 36'h8_0000_0000;

  // Half an output step, added ahead of the truncation
  localparam [35:0] ROUND_HALF = 36'h0_0000_0800;

  // ---------------------------------------------------------------------------
  // Phase counter and valid bits
  // ---------------------------------------------------------------------------
  // A pair of ring words stays in the ring buffer's staging registers for
  // three cycles, and the slice takes phases a, b and c from it in turn.
  reg [1:0] phase_q;
  reg       sample_valid_q;
  reg       product_valid_q;
  reg       result_valid_q;

  wire       load       = in_valid | (phase_q != 2'd0);
  wire [1:0] load_phase = in_valid ? 2'd0 : phase_q;

  always @(posedge clk) begin
    if (rst) begin
      phase_q         <= 2'd0;
      sample_valid_q  <= 1'b0;
      product_valid_q <= 1'b0;
      result_valid_q  <= 1'b0;
    end else begin
      phase_q         <= (load & (load_phase != 2'd2)) ? load_phase + 2'd1 : 2'd0;
      sample_valid_q  <= load;
      product_valid_q <= sample_valid_q;
      result_valid_q  <= product_valid_q;
    end
  end

  // ---------------------------------------------------------------------------
  // Sample registers
  // ---------------------------------------------------------------------------
  wire        sample_gclk;
  reg  [23:0] w0_q;
  reg  [23:0] w1_q;
  reg  [11:0] frac_q;
  reg         sample_end_q;
  reg         sample_group_q;
  reg  [1:0]  sample_phase_q;

  wire [23:0] phase_w0 = (load_phase == 2'd0) ? in_w0[23:0] : ((load_phase == 2'd1) ? in_w0[47:24] : in_w0[71:48]);
  wire [23:0] phase_w1 = (load_phase == 2'd0) ? in_w1[23:0] : ((load_phase == 2'd1) ? in_w1[47:24] : in_w1[71:48]);

  fdl_clock_gate u_sample_gate (
    .clk     (clk),
    .enable  (load),
    .scan_en (scan_en),
    .gclk    (sample_gclk)
  );

  always @(posedge sample_gclk) begin
    w0_q           <= phase_w0;
    w1_q           <= phase_w1;
    frac_q         <= in_frac;
    sample_end_q   <= in_end;
    sample_group_q <= in_group;
    sample_phase_q <= load_phase;
  end

  // ---------------------------------------------------------------------------
  // Product rows and carry-save tree
  // ---------------------------------------------------------------------------
  // w0 * (4096 - f) + w1 * f is formed as w0 plus, for each fraction bit k,
  // w1 or w0 at weight 2^k, because 4096 - f equals the complement of f plus
  // one. The weights sum to 4096, so the result always lies between w0 and
  // w1. The sum therefore fits in 36 bits and the rounded value never
  // saturates.
  wire [467:0] rows;

  genvar bit_index;
  generate
    for (bit_index = 0; bit_index < 12; bit_index = bit_index + 1) begin : g_row
      wire [23:0] chosen = frac_q[bit_index] ? w1_q : w0_q;
      assign rows[36*bit_index+35:36*bit_index] = {12'b0, ~chosen[23], chosen[22:0]} << bit_index;
    end
  endgenerate

  assign rows[467:432] = {12'b0, ~w0_q[23], w0_q[22:0]};

  wire [35:0] row0  = rows[35:0] | ROW_SIGN;
  wire [35:0] row1  = rows[71:36];
  wire [35:0] row2  = rows[107:72];
  wire [35:0] row3  = rows[143:108];
  wire [35:0] row4  = rows[179:144];
  wire [35:0] row5  = rows[215:180];
  wire [35:0] row6  = rows[251:216];
  wire [35:0] row7  = rows[287:252];
  wire [35:0] row8  = rows[323:288];
  wire [35:0] row9  = rows[359:324];
  wire [35:0] row10 = rows[395:360];
  wire [35:0] row11 = rows[431:396];
  wire [35:0] row12 = rows[467:432];

  // 13 to 9
  wire [35:0] level1_sum0   = row0 ^ row1 ^ row2;
  wire [35:0] level1_carry0 = ((row0 & row1) | (row0 & row2) | (row1 & row2)) << 1;
  wire [35:0] level1_sum1   = row3 ^ row4 ^ row5;
  wire [35:0] level1_carry1 = ((row3 & row4) | (row3 & row5) | (row4 & row5)) << 1;
  wire [35:0] level1_sum2   = row6 ^ row7 ^ row8;
  wire [35:0] level1_carry2 = ((row6 & row7) | (row6 & row8) | (row7 & row8)) << 1;
  wire [35:0] level1_sum3   = row9 ^ row10 ^ row11;
  wire [35:0] level1_carry3 = ((row9 & row10) | (row9 & row11) | (row10 & row11)) << 1;

  // 9 to 6
  wire [35:0] level2_sum0   = level1_sum0 ^ level1_carry0 ^ level1_sum1;
  wire [35:0] level2_carry0 = ((level1_sum0 & level1_carry0) | (level1_sum0 & level1_sum1) | (level1_carry0 & level1_sum1)) << 1;
  wire [35:0] level2_sum1   = level1_carry1 ^ level1_sum2 ^ level1_carry2;
  wire [35:0] level2_carry1 = ((level1_carry1 & level1_sum2) | (level1_carry1 & level1_carry2) | (level1_sum2 & level1_carry2)) << 1;
  wire [35:0] level2_sum2   = level1_sum3 ^ level1_carry3 ^ row12;
  wire [35:0] level2_carry2 = ((level1_sum3 & level1_carry3) | (level1_sum3 & row12) | (level1_carry3 & row12)) << 1;

  // 6 to 4
  wire [35:0] level3_sum0   = level2_sum0 ^ level2_carry0 ^ level2_sum1;
  wire [35:0] level3_carry0 = ((level2_sum0 & level2_carry0) | (level2_sum0 & level2_sum1) | (level2_carry0 & level2_sum1)) << 1;
  wire [35:0] level3_sum1   = level2_carry1 ^ level2_sum2 ^ level2_carry2;
  wire [35:0] level3_carry1 = ((level2_carry1 & level2_sum2) | (level2_carry1 & level2_carry2) | (level2_sum2 & level2_carry2)) << 1;

  // 4 to 3
  wire [35:0] level4_sum    = level3_sum0 ^ level3_carry0 ^ level3_sum1;
  wire [35:0] level4_carry  = ((level3_sum0 & level3_carry0) | (level3_sum0 & level3_sum1) | (level3_carry0 & level3_sum1)) << 1;

  // 3 to 2
  wire [35:0] level5_sum    = level4_sum ^ level4_carry ^ level3_carry1;
  wire [35:0] level5_carry  = ((level4_sum & level4_carry) | (level4_sum & level3_carry1) | (level4_carry & level3_carry1)) << 1;

  // ---------------------------------------------------------------------------
  // Product registers
  // ---------------------------------------------------------------------------
  wire        product_gclk;
  reg  [35:0] sum_q;
  reg  [35:0] carry_q;
  reg         product_end_q;
  reg         product_group_q;
  reg  [1:0]  product_phase_q;

  fdl_clock_gate u_product_gate (
    .clk     (clk),
    .enable  (sample_valid_q),
    .scan_en (scan_en),
    .gclk    (product_gclk)
  );

  always @(posedge product_gclk) begin
    sum_q           <= level5_sum;
    carry_q         <= level5_carry;
    product_end_q   <= sample_end_q;
    product_group_q <= sample_group_q;
    product_phase_q <= sample_phase_q;
  end

  // ---------------------------------------------------------------------------
  // Round half to even
  // ---------------------------------------------------------------------------
  wire [35:0] half_sum   = sum_q ^ carry_q ^ ROUND_HALF;
  wire [35:0] half_carry = ((sum_q & carry_q) | (sum_q & ROUND_HALF) | (carry_q & ROUND_HALF)) << 1;

  // Kogge-Stone carry tree
  wire [35:0] generate0  = half_sum & half_carry;
  wire [35:0] propagate0 = half_sum ^ half_carry;
  wire [35:0] generate1  = generate0 | (propagate0 & (generate0 << 1));
  wire [35:0] propagate1 = propagate0 & (propagate0 << 1);
  wire [35:0] generate2  = generate1 | (propagate1 & (generate1 << 2));
  wire [35:0] propagate2 = propagate1 & (propagate1 << 2);
  wire [35:0] generate3  = generate2 | (propagate2 & (generate2 << 4));
  wire [35:0] propagate3 = propagate2 & (propagate2 << 4);
  wire [35:0] generate4  = generate3 | (propagate3 & (generate3 << 8));
  wire [35:0] propagate4 = propagate3 & (propagate3 << 8);
  wire [35:0] generate5  = generate4 | (propagate4 & (generate4 << 16));
  wire [35:0] propagate5 = propagate4 & (propagate4 << 16);
  wire [35:0] generate6  = generate5 | (propagate5 & (generate5 << 32));
  wire [35:0] total      = propagate0 ^ (generate6 << 1);

  // An exact half leaves the low 12 bits at zero after the bias. Bit 0
  // of the result is then cleared, which rounds the tie to even.
  wire tie = ~(|total[11:0]);

  // ---------------------------------------------------------------------------
  // Result register
  // ---------------------------------------------------------------------------
  wire        result_gclk;
  reg  [23:0] result_q;
  reg         result_end_q;
  reg         result_group_q;
  reg  [1:0]  result_phase_q;

  fdl_clock_gate u_result_gate (
    .clk     (clk),
    .enable  (product_valid_q),
    .scan_en (scan_en),
    .gclk    (result_gclk)
  );

  always @(posedge result_gclk) begin
    result_q       <= {total[35:13], total[12] & ~tie};
    result_end_q   <= product_end_q;
    result_group_q <= product_group_q;
    result_phase_q <= product_phase_q;
  end

  assign out_valid = result_valid_q;
  assign out_end   = result_end_q;
  assign out_group = result_group_q;
  assign out_phase = result_phase_q;
  assign out_u     = result_q;

endmodule
