// ---------------------------------------------------------------------------
// fdl_output.v : history currents, incident waves and history queue
// ---------------------------------------------------------------------------
module fdl_output (
  input          clk,
  input          rst,

  input  [5:0]   sum_valid,
  input  [5:0]   sum_sel,
  input  [287:0] sum_data,

  input  [71:0]  current0,
  input  [71:0]  current1,
  input  [2:0]   issue_line,
  input  [6:0]   issue_ts,
  input          issue_last,
  input  [4:0]   issue_shift,
  input          line_start,

  input          rsp_valid,
  input  [11:0]  rsp_addr,
  input  [71:0]  rsp_data,
  output         rsp_ready,

  output         hist_valid,
  output [95:0]  hist_data,
  input          hist_take,
  output         line_room,
  output         output_idle,

  output         wave_valid,
  output [3:0]   wave_slot,
  output [6:0]   wave_ts,
  output         wave_final,
  output [71:0]  wave_data
);

  localparam [23:0] SAT_MAX = 24'h7F_FFFF;
  localparam [23:0] SAT_MIN = 24'h80_0000;

  // All six lanes close their sums in the same cycle
  wire admittance_done  = (&sum_valid) & ~(|sum_sel);
  wire propagation_done = (&sum_valid) & (&sum_sel);

  // ---------------------------------------------------------------------------
  // Line held from its admittance sums to its last wave
  // ---------------------------------------------------------------------------
  reg [2:0]  line_q;
  reg [6:0]  ts_q;
  reg        last_q;
  reg [4:0]  shift_q;
  reg [23:0] current_q [0:5];

  integer lane;

  always @(posedge clk) begin
    if (admittance_done) begin
      line_q  <= issue_line;
      ts_q    <= issue_ts;
      last_q  <= issue_last;
      shift_q <= issue_shift;
      for (lane = 0; lane < 3; lane = lane + 1) begin
        current_q[lane]   <= current0[24*lane +: 24];
        current_q[3+lane] <= current1[24*lane +: 24];
      end
    end
  end

  // Steps after the propagation sums: history end 0, end 1, wave end 0, end 1
  reg [2:0] step_q;

  always @(posedge clk) begin
    if (rst) begin
      step_q <= 3'd0;
    end else begin
      step_q <= {step_q[1:0], propagation_done};
    end
  end

  wire history0 = propagation_done;
  wire history1 = step_q[0];
  wire wave0    = step_q[1];
  wire wave1    = step_q[2];

  // Sticky bits of rnd(x, s) are x[s-2:0]
  wire [30:0] sticky_mask;

  genvar position;
  generate
    for (position = 0; position < 31; position = position + 1) begin : g_sticky
      assign sticky_mask[position] = ({1'b0, shift_q} >= position + 2);
    end
  endgenerate

  // ---------------------------------------------------------------------------
  // Rounding units, one per phase
  // ---------------------------------------------------------------------------
  // h = sat(rnd(A - P, s)) and W = sat(rnd(P + i * 2^(s+1), s)) share each
  // unit in turn. A is replaced by P as soon as its difference is formed.
  reg        stage1_valid_q;
  reg        stage1_wave_q;
  reg        stage1_end_q;
  reg        stage2_valid_q;
  reg        stage2_wave_q;
  reg        stage2_end_q;

  always @(posedge clk) begin
    if (rst) begin
      stage1_valid_q <= 1'b0;
      stage2_valid_q <= 1'b0;
    end else begin
      stage1_valid_q <= history0 | history1 | wave0 | wave1;
      stage2_valid_q <= stage1_valid_q;
    end
  end

  always @(posedge clk) begin
    stage1_wave_q <= wave0 | wave1;
    stage1_end_q  <= history1 | wave1;
    stage2_wave_q <= stage1_wave_q;
    stage2_end_q  <= stage1_end_q;
  end

  wire [71:0] result;

  genvar phase;
  generate
    for (phase = 0; phase < 3; phase = phase + 1) begin : g_phase
      reg  [47:0] sum0_q;
      reg  [47:0] sum1_q;
      reg  [47:0] propagation1_q;
      reg  [47:0] scaled_q;
      reg  [47:0] stage1_q;
      reg  [47:0] quotient_q;
      reg         half_q;
      reg         sticky_q;

      wire [47:0] lane0_sum = sum_data[48*phase +: 48];
      wire [47:0] lane1_sum = sum_data[48*(3+phase) +: 48];

      // Admittance sums, then the propagation sums in their place
      always @(posedge clk) begin
        if (admittance_done) begin
          sum0_q <= lane0_sum;
          sum1_q <= lane1_sum;
        end else begin
          if (history0) begin
            sum0_q <= lane0_sum;
          end
          if (history1) begin
            sum1_q <= propagation1_q;
          end
        end
        if (history0) begin
          propagation1_q <= lane1_sum;
        end
      end

      // i * 2^(s+1), modulo 2^48
      wire [23:0] current  = history1 ? current_q[phase] : current_q[3+phase];
      wire [46:0] extended = {{23{current[23]}}, current};
      wire [46:0] shifted  = extended << shift_q;

      always @(posedge clk) begin
        if (history1 | wave0) begin
          scaled_q <= {shifted, 1'b0};
        end
      end

      // Stage 1: wrap48 of A - P or P + i * 2^(s+1)
      reg [47:0] operand_a;
      reg [47:0] operand_b;
      reg        carry;

      always @(*) begin
        operand_a = sum1_q;
        operand_b = scaled_q;
        carry     = 1'b0;
        if (history0) begin
          operand_a = sum0_q;
          operand_b = ~lane0_sum;
          carry     = 1'b1;
        end else if (history1) begin
          operand_a = sum1_q;
          operand_b = ~propagation1_q;
          carry     = 1'b1;
        end else if (wave0) begin
          operand_a = sum0_q;
        end
      end

      always @(posedge clk) begin
        stage1_q <= operand_a + operand_b + {47'd0, carry};
      end

      // Stage 2: arithmetic shift, half and sticky bits
      wire [48:0] with_half  = {stage1_q, 1'b0};
      wire [78:0] signed_sum = {{31{stage1_q[47]}}, stage1_q};
      wire [47:0] quotient   = signed_sum[{2'b00, shift_q} +: 48];

      always @(posedge clk) begin
        quotient_q <= quotient;
        half_q     <= with_half[{1'b0, shift_q}];
        sticky_q   <= |(stage1_q[30:0] & sticky_mask);
      end

      // Stage 3: round half to even, saturate
      wire        round_up = half_q & (sticky_q | quotient_q[0]);
      wire [23:0] rounded  = quotient_q[23:0] + {23'd0, round_up};
      wire [24:0] upper    = quotient_q[47:23];
      wire        in_range = (upper == 25'd0) | (upper == {25{1'b1}});

      assign result[24*phase +: 24] = ~in_range ? (quotient_q[47] ? SAT_MIN : SAT_MAX) :
                                      ((~quotient_q[47] & rounded[23]) ? SAT_MAX : rounded);
    end
  endgenerate

  // ---------------------------------------------------------------------------
  // Waves to the ring buffer
  // ---------------------------------------------------------------------------
  reg        wave_valid_q;
  reg [3:0]  wave_slot_q;
  reg [6:0]  wave_ts_q;
  reg        wave_final_q;
  reg [71:0] wave_data_q;

  wire wave_result = stage2_valid_q & stage2_wave_q;

  always @(posedge clk) begin
    if (rst) begin
      wave_valid_q <= 1'b0;
    end else begin
      wave_valid_q <= wave_result;
    end
  end

  always @(posedge clk) begin
    if (wave_result) begin
      wave_slot_q  <= {line_q, stage2_end_q};
      wave_ts_q    <= ts_q;
      wave_final_q <= last_q & stage2_end_q;
      wave_data_q  <= result;
    end
  end

  assign wave_valid = wave_valid_q;
  assign wave_slot  = wave_slot_q;
  assign wave_ts    = wave_ts_q;
  assign wave_final = wave_final_q;
  assign wave_data  = wave_data_q;

  // ---------------------------------------------------------------------------
  // History queue
  // ---------------------------------------------------------------------------
  // Four beats, head in entry 0, which drives hist_data. A line is started
  // only when its two beats will find room, so history beats are never
  // refused. A read response waits for room left by the lines in progress.
  reg [95:0] entry_q [0:3];
  reg [2:0]  count_q;
  reg [2:0]  reserved_q;

  wire        history_push  = stage2_valid_q & ~stage2_wave_q;
  wire [3:0]  committed     = {1'b0, count_q} + {1'b0, reserved_q};
  assign      rsp_ready     = ~history_push & (committed < 4'd4);
  wire        response_push = rsp_valid & rsp_ready;
  wire        push          = history_push | response_push;
  wire        pop           = hist_take & (count_q != 3'd0);
  wire [95:0] history_beat  = {2'b00, 18'd0, line_q, stage2_end_q, result};
  wire [95:0] response_beat = {2'b01, 10'd0, rsp_addr, rsp_data};
  wire [95:0] beat          = history_push ? history_beat : response_beat;
  wire [2:0]  tail          = pop ? count_q - 3'd1 : count_q;

  integer entry;

  always @(posedge clk) begin
    for (entry = 0; entry < 4; entry = entry + 1) begin
      if (push & ({29'd0, tail} == entry)) begin
        entry_q[entry] <= beat;
      end else if (pop & (entry < 3)) begin
        entry_q[entry] <= entry_q[entry+1];
      end
    end
  end

  always @(posedge clk) begin
    if (rst) begin
      count_q    <= 3'd0;
      reserved_q <= 3'd0;
    end else begin
      count_q    <= count_q + {2'd0, push} - {2'd0, pop};
      reserved_q <= reserved_q + {line_start, 1'b0} - {2'd0, history_push};
    end
  end

  assign hist_valid  = (count_q != 3'd0);
  assign hist_data   = entry_q[0];
  assign line_room   = (committed <= 4'd2) & ~rsp_valid;
  assign output_idle = (reserved_q == 3'd0);

endmodule
