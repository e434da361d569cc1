// ---------------------------------------------------------------------------
// fdl_lane.v : pole-residue multiply-accumulate lane
// ---------------------------------------------------------------------------
module fdl_lane (
  input         clk,
  input         rst,
  input         scan_en,
  input         op_valid,
  input         op_state,
  input         op_sum,
  input         op_first,
  input         op_last,
  input  [23:0] op_x,
  input  [17:0] op_coef,
  input  [23:0] op_u,
  input  [4:0]  op_shift,
  output        state_valid,
  output [23:0] state_data,
  output        sum_valid,
  output        sum_sel,
  output [47:0] sum_data
);

  // Sign-extension constant of the nine Booth rows, the negated sum of
  // 2^(2i+25) for i = 0 to 8 modulo 2^48
  localparam [47:0] BOOTH_SIGN = 48'hFD55_5600_0000;

  wire lane_gclk;
  wire acc0_gclk;
  wire acc1_gclk;

  // ---------------------------------------------------------------------------
  // Control pipeline
  // ---------------------------------------------------------------------------
  reg operand_valid_q;
  reg mul1_valid_q;
  reg mul2_valid_q;
  reg state_sum_valid_q;
  reg sum_valid_q;
  reg shift_valid_q;
  reg result_valid_q;

  // Operation flags are on the gated clock and qualified by the valid bits
  reg operand_state_q;
  reg operand_select_q;
  reg operand_first_q;
  reg operand_last_q;
  reg mul1_state_q;
  reg mul1_select_q;
  reg mul1_first_q;
  reg mul1_last_q;
  reg mul2_state_q;
  reg mul2_select_q;
  reg mul2_first_q;
  reg mul2_last_q;
  reg sum_sel_q;

  always @(posedge clk) begin
    if (rst) begin
      operand_valid_q   <= 1'b0;
      mul1_valid_q      <= 1'b0;
      mul2_valid_q      <= 1'b0;
      state_sum_valid_q <= 1'b0;
      sum_valid_q       <= 1'b0;
      shift_valid_q     <= 1'b0;
      result_valid_q    <= 1'b0;
    end else begin
      operand_valid_q   <= op_valid;
      mul1_valid_q      <= operand_valid_q;
      mul2_valid_q      <= mul1_valid_q;
      state_sum_valid_q <= mul2_valid_q & mul2_state_q;
      sum_valid_q       <= mul2_valid_q & ~mul2_state_q & mul2_last_q;
      shift_valid_q     <= state_sum_valid_q;
      result_valid_q    <= shift_valid_q;
    end
  end

  // ---------------------------------------------------------------------------
  // Clock gates
  // ---------------------------------------------------------------------------
  wire lane_busy  = op_valid | operand_valid_q | mul1_valid_q | mul2_valid_q | state_sum_valid_q | shift_valid_q;
  wire acc0_write = mul2_valid_q & ~mul2_state_q & ~mul2_select_q;
  wire acc1_write = mul2_valid_q & ~mul2_state_q & mul2_select_q;

  fdl_clock_gate u_lane_gate (
    .clk     (clk),
    .enable  (lane_busy),
    .scan_en (scan_en),
    .gclk    (lane_gclk)
  );

  // Each accumulator has its own gate, so the accumulate loop ends at the
  // flop input without a hold multiplexer.
  fdl_clock_gate u_acc0_gate (
    .clk     (clk),
    .enable  (acc0_write),
    .scan_en (scan_en),
    .gclk    (acc0_gclk)
  );

  fdl_clock_gate u_acc1_gate (
    .clk     (clk),
    .enable  (acc1_write),
    .scan_en (scan_en),
    .gclk    (acc1_gclk)
  );

  // ---------------------------------------------------------------------------
  // Operand registers
  // ---------------------------------------------------------------------------
  reg [23:0] x_q;
  reg [17:0] coef_q;
  reg [23:0] u_q;
  reg [4:0]  shift_q;

  always @(posedge lane_gclk) begin
    x_q              <= op_x;
    coef_q           <= op_coef;
    u_q              <= op_u;
    shift_q          <= op_shift;
    operand_state_q  <= op_state;
    operand_select_q <= op_sum;
    operand_first_q  <= op_first;
    operand_last_q   <= op_last;
  end

  // ---------------------------------------------------------------------------
  // Multiplier stage 1, Booth rows reduced to carry-save
  // ---------------------------------------------------------------------------
  wire [18:0]  coef_ext = {coef_q, 1'b0};
  wire [25:0]  x_single = {{2{x_q[23]}}, x_q};
  wire [25:0]  x_double = {x_q[23], x_q, 1'b0};
  wire [431:0] booth_rows;

  // Row i holds digit i times x as 26 bits at weight 4^i, with its sign bit
  // inverted and the negate bit of row i-1 in the two free bits below it.
  // The negate bit of row 8 and the sign constant join in stage 2.
  genvar digit;
  generate
    for (digit = 0; digit < 9; digit = digit + 1) begin : g_digit
      wire [2:0]  window   = coef_ext[2*digit+2:2*digit];
      wire        one      = window[1] ^ window[0];
      wire        two      = (window[2] & ~window[1] & ~window[0]) | (~window[2] & window[1] & window[0]);
      wire [25:0] multiple = ({26{one}} & x_single) | ({26{two}} & x_double);
      wire [25:0] encoded  = multiple ^ {26{window[2]}};
      wire [47:0] row      = {22'b0, ~encoded[25], encoded[24:0]} << (2 * digit);
      if (digit == 0) begin : g_first
        assign booth_rows[47:0] = row;
      end else begin : g_next
        assign booth_rows[48*digit+47:48*digit] = row | ({47'b0, coef_ext[2*digit]} << (2 * digit - 2));
      end
    end
  endgenerate

  wire [47:0] row0 = booth_rows[47:0];
  wire [47:0] row1 = booth_rows[95:48];
  wire [47:0] row2 = booth_rows[143:96];
  wire [47:0] row3 = booth_rows[191:144];
  wire [47:0] row4 = booth_rows[239:192];
  wire [47:0] row5 = booth_rows[287:240];
  wire [47:0] row6 = booth_rows[335:288];
  wire [47:0] row7 = booth_rows[383:336];
  wire [47:0] row8 = booth_rows[431:384];

  // 9 to 6
  wire [47:0] level1_sum0   = row0 ^ row1 ^ row2;
  wire [47:0] level1_carry0 = ((row0 & row1) | (row0 & row2) | (row1 & row2)) << 1;
  wire [47:0] level1_sum1   = row3 ^ row4 ^ row5;
  wire [47:0] level1_carry1 = ((row3 & row4) | (row3 & row5) | (row4 & row5)) << 1;
  wire [47:0] level1_sum2   = row6 ^ row7 ^ row8;
  wire [47:0] level1_carry2 = ((row6 & row7) | (row6 & row8) | (row7 & row8)) << 1;

  // 6 to 4
  wire [47:0] level2_sum0   = level1_sum0 ^ level1_carry0 ^ level1_sum1;
  wire [47:0] level2_carry0 = ((level1_sum0 & level1_carry0) | (level1_sum0 & level1_sum1) | (level1_carry0 & level1_sum1)) << 1;
  wire [47:0] level2_sum1   = level1_carry1 ^ level1_sum2 ^ level1_carry2;
  wire [47:0] level2_carry1 = ((level1_carry1 & level1_sum2) | (level1_carry1 & level1_carry2) | (level1_sum2 & level1_carry2)) << 1;

  // 4 to 3
  wire [47:0] level3_sum    = level2_sum0 ^ level2_carry0 ^ level2_sum1;
  wire [47:0] level3_carry  = ((level2_sum0 & level2_carry0) | (level2_sum0 & level2_sum1) | (level2_carry0 & level2_sum1)) << 1;

  // 3 to 2
  wire [47:0] level4_sum    = level3_sum ^ level3_carry ^ level2_carry1;
  wire [47:0] level4_carry  = ((level3_sum & level3_carry) | (level3_sum & level2_carry1) | (level3_carry & level2_carry1)) << 1;

  reg [47:0] mul1_sum_q;
  reg [47:0] mul1_carry_q;
  reg        mul1_negative_q;
  reg [23:0] mul1_u_q;
  reg [4:0]  mul1_shift_q;

  always @(posedge lane_gclk) begin
    mul1_sum_q      <= level4_sum;
    mul1_carry_q    <= level4_carry;
    mul1_negative_q <= coef_q[17];
    mul1_u_q        <= u_q;
    mul1_shift_q    <= shift_q;
    mul1_state_q    <= operand_state_q;
    mul1_select_q   <= operand_select_q;
    mul1_first_q    <= operand_first_q;
    mul1_last_q     <= operand_last_q;
  end

  // ---------------------------------------------------------------------------
  // Multiplier stage 2, sign constant and state input
  // ---------------------------------------------------------------------------
  wire [47:0] sign_row    = BOOTH_SIGN | ({47'b0, mul1_negative_q} << 16);
  wire [47:0] u_extended  = {{24{mul1_u_q[23]}}, mul1_u_q};
  wire [47:0] u_shifted   = u_extended << mul1_shift_q;
  wire [47:0] u_row       = {48{mul1_state_q}} & u_shifted;

  wire [47:0] merge_sum   = mul1_sum_q ^ mul1_carry_q ^ sign_row;
  wire [47:0] merge_carry = ((mul1_sum_q & mul1_carry_q) | (mul1_sum_q & sign_row) | (mul1_carry_q & sign_row)) << 1;
  wire [47:0] input_sum   = merge_sum ^ merge_carry ^ u_row;
  wire [47:0] input_carry = ((merge_sum & merge_carry) | (merge_sum & u_row) | (merge_carry & u_row)) << 1;

  reg [47:0] product_sum_q;
  reg [47:0] product_carry_q;
  reg [4:0]  mul2_shift_q;

  always @(posedge lane_gclk) begin
    product_sum_q   <= input_sum;
    product_carry_q <= input_carry;
    mul2_shift_q    <= mul1_shift_q;
    mul2_state_q    <= mul1_state_q;
    mul2_select_q   <= mul1_select_q;
    mul2_first_q    <= mul1_first_q;
    mul2_last_q     <= mul1_last_q;
  end

  // ---------------------------------------------------------------------------
  // Accumulate
  // ---------------------------------------------------------------------------
  reg [47:0] acc0_q;
  reg [47:0] acc1_q;
  reg [47:0] state_sum_q;
  reg [4:0]  state_shift_q;

  wire        use_acc0  = ~mul2_first_q & ~mul2_state_q & ~mul2_select_q;
  wire        use_acc1  = ~mul2_first_q & ~mul2_state_q & mul2_select_q;
  wire [47:0] addend    = ({48{use_acc0}} & acc0_q) | ({48{use_acc1}} & acc1_q);

  // 3:2 compression
  wire [47:0] fold_sum   = product_sum_q ^ product_carry_q ^ addend;
  wire [47:0] fold_carry = ((product_sum_q & product_carry_q) | (product_sum_q & addend) | (product_carry_q & addend)) << 1;

  // Kogge-Stone carry tree. The carry levels are kept as nets because ABC
  // with its default script otherwise folds the tree into a ripple chain.
  (* keep *) wire [47:0] generate1;
  (* keep *) wire [47:0] generate2;
  (* keep *) wire [47:0] generate3;
  (* keep *) wire [47:0] generate4;
  (* keep *) wire [47:0] generate5;
  (* keep *) wire [47:0] generate6;

  wire [47:0] generate0  = fold_sum & fold_carry;
  wire [47:0] propagate0 = fold_sum ^ fold_carry;
  wire [47:0] propagate1 = propagate0 & (propagate0 << 1);
  wire [47:0] propagate2 = propagate1 & (propagate1 << 2);
  wire [47:0] propagate3 = propagate2 & (propagate2 << 4);
  wire [47:0] propagate4 = propagate3 & (propagate3 << 8);
  wire [47:0] propagate5 = propagate4 & (propagate4 << 16);

  assign generate1 = generate0 | (propagate0 & (generate0 << 1));
  assign generate2 = generate1 | (propagate1 & (generate1 << 2));
  assign generate3 = generate2 | (propagate2 & (generate2 << 4));
  assign generate4 = generate3 | (propagate3 & (generate3 << 8));
  assign generate5 = generate4 | (propagate4 & (generate4 << 16));
  assign generate6 = generate5 | (propagate5 & (generate5 << 32));

  wire [47:0] total = propagate0 ^ (generate6 << 1);

  always @(posedge acc0_gclk) begin
    acc0_q <= total;
  end

  always @(posedge acc1_gclk) begin
    acc1_q <= total;
  end

  always @(posedge lane_gclk) begin
    state_sum_q   <= total;
    state_shift_q <= mul2_shift_q;
    sum_sel_q     <= mul2_select_q;
  end

  assign sum_valid = sum_valid_q;
  assign sum_sel   = sum_sel_q;
  assign sum_data  = sum_sel_q ? acc1_q : acc0_q;

  // ---------------------------------------------------------------------------
  // Shift
  // ---------------------------------------------------------------------------
  wire [23:0] quotient      = $signed(state_sum_q) >>> state_shift_q;
  wire [31:0] guard_bits    = {state_sum_q[30:0], 1'b0};
  wire        guard         = guard_bits[state_shift_q];
  wire [29:0] sticky_mask;
  wire [23:0] sign_mask;

  // The quotient fits in 24 bits when every sum bit from 23 + s up to the
  // sign equals the sign, so only those bits are compared.
  genvar position;
  generate
    for (position = 0; position < 30; position = position + 1) begin : g_sticky
      assign sticky_mask[position] = state_shift_q > (position + 1);
    end
    for (position = 0; position < 24; position = position + 1) begin : g_sign
      assign sign_mask[position] = state_shift_q <= position;
    end
  endgenerate

  wire sticky        = |(state_sum_q[29:0] & sticky_mask);
  wire round_up      = guard & (sticky | quotient[0]);
  wire quotient_fits = ~(|((state_sum_q[46:23] ^ {24{state_sum_q[47]}}) & sign_mask));

  reg [23:0] quotient_q;
  reg        round_up_q;
  reg        over_high_q;
  reg        over_low_q;

  always @(posedge lane_gclk) begin
    quotient_q  <= quotient;
    round_up_q  <= round_up;
    over_high_q <= ~state_sum_q[47] & ~quotient_fits;
    over_low_q  <= state_sum_q[47] & ~quotient_fits;
  end

  // ---------------------------------------------------------------------------
  // Round and saturate
  // ---------------------------------------------------------------------------
  wire [23:0] rounded    = quotient_q + {23'b0, round_up_q};
  wire        round_wrap = ~quotient_q[23] & rounded[23];

  reg [23:0] result_q;

  always @(posedge lane_gclk) begin
    if (over_low_q) begin
      result_q <= 24'h80_0000;
    end else if (over_high_q | round_wrap) begin
      result_q <= 24'h7F_FFFF;
    end else begin
      result_q <= rounded;
    end
  end

  assign state_valid = result_valid_q;
  assign state_data  = result_q;

endmodule
