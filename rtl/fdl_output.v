// ---------------------------------------------------------------------------
// fdl_output.v : history currents, incident waves and history queue
// ---------------------------------------------------------------------------
module fdl_output (
  input          clk,
  input          rst,
  input          scan_en,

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
  input          hist_ready,
  output         line_room,
  output         output_idle,

  output         wave_valid,
  input          wave_ready,
  output [3:0]   wave_slot,
  output [6:0]   wave_ts,
  output         wave_final,
  output [71:0]  wave_data
);

  localparam [23:0] SAT_MAX = 24'h7F_FFFF;
  localparam [23:0] SAT_MIN = 24'h80_0000;

  // Operation groups, three phases each
  localparam [1:0] GROUP_WAVE0 = 2'd2;
  localparam [1:0] GROUP_WAVE1 = 2'd3;

  // All six lanes close their sums in the same cycle
  wire admittance_done  = (&sum_valid) & ~(|sum_sel);
  wire propagation_done = (&sum_valid) & (&sum_sel);

  // ---------------------------------------------------------------------------
  // Operands of one line
  // ---------------------------------------------------------------------------
  wire admittance_gclk;
  wire propagation_gclk;

  fdl_clock_gate u_admittance_gate (
    .clk     (clk),
    .enable  (admittance_done),
    .scan_en (scan_en),
    .gclk    (admittance_gclk)
  );

  fdl_clock_gate u_propagation_gate (
    .clk     (clk),
    .enable  (propagation_done),
    .scan_en (scan_en),
    .gclk    (propagation_gclk)
  );

  reg [287:0] admittance_q;
  reg [143:0] current_q;
  reg [2:0]   line_q;
  reg [6:0]   timestep_q;
  reg         last_q;
  reg [4:0]   shift_q;
  reg [287:0] propagation_q;

  always @(posedge admittance_gclk) begin
    admittance_q <= sum_data;
    current_q    <= {current1, current0};
    line_q       <= issue_line;
    timestep_q   <= issue_ts;
    last_q       <= issue_last;
    shift_q      <= issue_shift;
  end

  always @(posedge propagation_gclk) begin
    propagation_q <= sum_data;
  end

  // ---------------------------------------------------------------------------
  // Operation sequence
  // ---------------------------------------------------------------------------
  // h(0), h(1), W(0) and W(1), phases a to c, one operation a cycle from the
  // propagation sums on. W(1) starts in the cycle after the ring buffer has
  // taken W(0), so one wave register is enough.
  reg       running_q;
  reg       holding_q;
  reg [1:0] group_q;
  reg [1:0] field_q;

  wire issue      = propagation_done | (running_q & ~holding_q);
  wire group_last = (field_q == 2'd2);
  wire wave_taken = wave_valid & wave_ready;

  always @(posedge clk) begin
    if (rst) begin
      running_q <= 1'b0;
      holding_q <= 1'b0;
      group_q   <= 2'd0;
      field_q   <= 2'd0;
    end else begin
      if (issue) begin
        field_q <= group_last ? 2'd0 : field_q + 2'd1;
        if (group_last) begin
          group_q <= group_q + 2'd1;
        end
      end

      if (propagation_done) begin
        running_q <= 1'b1;
      end else if (issue & group_last & (group_q == GROUP_WAVE1)) begin
        running_q <= 1'b0;
      end

      if (issue & group_last & (group_q == GROUP_WAVE0)) begin
        holding_q <= 1'b1;
      end else if (wave_taken) begin
        holding_q <= 1'b0;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Rounding unit
  // ---------------------------------------------------------------------------
  // Row 3e + r holds end e and phase r. P(0)[a] of the first operation comes
  // from the sum bus, because propagation_q loads at the end of that cycle.
  wire [2:0]  row         = {1'b0, field_q} + (group_q[0] ? 3'd3 : 3'd0);
  wire        wave_op     = group_q[1];
  wire [47:0] admittance  = admittance_q[48*row +: 48];
  wire [47:0] propagation = propagation_done ? sum_data[47:0] : propagation_q[48*row +: 48];
  wire [23:0] current     = current_q[24*row +: 24];

  // i * 2^(s+1), modulo 2^48
  wire [46:0] extended = {{23{current[23]}}, current};
  wire [46:0] shifted  = extended << shift_q;
  wire [47:0] scaled   = {shifted, 1'b0};

  // Stage 1: wrap48 of A - P or P + i * 2^(s+1)
  wire [47:0] addend_a = wave_op ? propagation : admittance;
  wire [47:0] addend_b = wave_op ? scaled : ~propagation;

  reg        stage1_valid_q;
  reg [1:0]  stage1_group_q;
  reg [1:0]  stage1_field_q;
  reg [47:0] stage1_sum_q;

  always @(posedge clk) begin
    stage1_group_q <= group_q;
    stage1_field_q <= field_q;
    stage1_sum_q   <= addend_a + addend_b + {47'd0, ~wave_op};
  end

  // Stage 2: arithmetic shift by s, half and sticky bits, range of the
  // quotient. The sticky bits of rnd(x, s) are x[s-2:0].
  wire [30:0] sticky_mask;

  genvar position;
  generate
    for (position = 0; position < 31; position = position + 1) begin : g_sticky
      assign sticky_mask[position] = ({1'b0, shift_q} >= position + 2);
    end
  endgenerate

  wire [78:0] extended_sum = {{31{stage1_sum_q[47]}}, stage1_sum_q};
  wire [48:0] with_half    = {stage1_sum_q, 1'b0};
  wire [47:0] quotient     = extended_sum[{2'b00, shift_q} +: 48];
  wire [24:0] upper        = quotient[47:23];

  reg        stage2_valid_q;
  reg [1:0]  stage2_group_q;
  reg [1:0]  stage2_field_q;
  reg [23:0] quotient_q;
  reg        negative_q;
  reg        fits_q;
  reg        half_q;
  reg        sticky_q;

  always @(posedge clk) begin
    stage2_group_q <= stage1_group_q;
    stage2_field_q <= stage1_field_q;
    quotient_q     <= quotient[23:0];
    negative_q     <= quotient[47];
    fits_q         <= (upper == 25'd0) | (upper == {25{1'b1}});
    half_q         <= with_half[{1'b0, shift_q}];
    sticky_q       <= |(stage1_sum_q[30:0] & sticky_mask);
  end

  always @(posedge clk) begin
    if (rst) begin
      stage1_valid_q <= 1'b0;
      stage2_valid_q <= 1'b0;
    end else begin
      stage1_valid_q <= issue;
      stage2_valid_q <= stage1_valid_q;
    end
  end

  // Stage 3: round half to even, saturate
  wire        round_up = half_q & (sticky_q | quotient_q[0]);
  wire [23:0] rounded  = quotient_q + {23'd0, round_up};
  wire [23:0] result   = ~fits_q ? (negative_q ? SAT_MIN : SAT_MAX) :
                         ((~negative_q & rounded[23]) ? SAT_MAX : rounded);

  wire result_end    = stage2_group_q[0];
  wire history_write = stage2_valid_q & ~stage2_group_q[1];
  wire wave_write    = stage2_valid_q & stage2_group_q[1];
  wire beat_complete = history_write & (stage2_field_q == 2'd2);

  // ---------------------------------------------------------------------------
  // Wave register
  // ---------------------------------------------------------------------------
  reg        wave_valid_q;
  reg [3:0]  wave_slot_q;
  reg [6:0]  wave_ts_q;
  reg        wave_final_q;
  wire [71:0] wave_fields;

  genvar field;
  generate
    for (field = 0; field < 3; field = field + 1) begin : g_wave
      wire       gclk;
      reg [23:0] data_q;

      fdl_clock_gate u_gate (
        .clk     (clk),
        .enable  (wave_write & (stage2_field_q == field)),
        .scan_en (scan_en),
        .gclk    (gclk)
      );

      always @(posedge gclk) begin
        data_q <= result;
      end

      assign wave_fields[24*field +: 24] = data_q;

      if (field == 2) begin : g_header
        always @(posedge gclk) begin
          wave_slot_q  <= {line_q, result_end};
          wave_ts_q    <= timestep_q;
          wave_final_q <= last_q & result_end;
        end
      end
    end
  endgenerate

  always @(posedge clk) begin
    if (rst) begin
      wave_valid_q <= 1'b0;
    end else if (wave_write & (stage2_field_q == 2'd2)) begin
      wave_valid_q <= 1'b1;
    end else if (wave_ready) begin
      wave_valid_q <= 1'b0;
    end
  end

  assign wave_valid = wave_valid_q;
  assign wave_slot  = wave_slot_q;
  assign wave_ts    = wave_ts_q;
  assign wave_final = wave_final_q;
  assign wave_data  = wave_fields;

  // ---------------------------------------------------------------------------
  // History queue
  // ---------------------------------------------------------------------------
  // Three entries read and written by pointer, then the output register. A
  // pointer is an entry index and a lap bit, so a full queue differs from an
  // empty one without a count that hist_ready would have to load. An entry
  // holds bits 94 and 83:0 of a beat, because the others are always zero.
  reg [1:0]  write_index_q;
  reg        write_lap_q;
  reg [1:0]  read_index_q;
  reg        read_lap_q;
  reg [2:0]  reserved_q;

  wire [2:0] queued_count = (write_lap_q == read_lap_q) ?
                            {1'b0, write_index_q} - {1'b0, read_index_q} :
                            {1'b0, write_index_q} + 3'd3 - {1'b0, read_index_q};

  reg        output_valid_q;
  reg [84:0] output_beat_q;

  // A line reserves its two places when it is taken, and a reservation
  // covers its beat until the third field is written. Responses come only
  // while no line holds a reservation.
  wire [3:0] places         = {3'd0, output_valid_q} + {1'b0, queued_count} + {1'b0, reserved_q};
  assign     rsp_ready      = (places <= 4'd3);
  wire       response_write = rsp_valid & rsp_ready;

  // Fields of a history beat are written one a cycle, its header with the
  // first. A response is written whole.
  wire [12:0] header = response_write ? {1'b1, rsp_addr} : {1'b0, 8'd0, line_q, result_end};

  wire [254:0] entry_data;

  genvar entry;
  generate
    for (entry = 0; entry < 3; entry = entry + 1) begin : g_entry
      wire here = (write_index_q == entry);

      for (field = 0; field < 3; field = field + 1) begin : g_field
        wire       gclk;
        reg [23:0] data_q;

        fdl_clock_gate u_gate (
          .clk     (clk),
          .enable  (here & (response_write | (history_write & (stage2_field_q == field)))),
          .scan_en (scan_en),
          .gclk    (gclk)
        );

        always @(posedge gclk) begin
          data_q <= response_write ? rsp_data[24*field +: 24] : result;
        end

        assign entry_data[85*entry+24*field +: 24] = data_q;

        if (field == 0) begin : g_header
          reg [12:0] header_q;

          always @(posedge gclk) begin
            header_q <= header;
          end

          assign entry_data[85*entry+72 +: 13] = header_q;
        end
      end
    end
  endgenerate

  // Write pointer and reservations
  wire entry_done = beat_complete | response_write;

  always @(posedge clk) begin
    if (rst) begin
      write_index_q <= 2'd0;
      write_lap_q   <= 1'b0;
      reserved_q    <= 3'd0;
    end else begin
      if (entry_done) begin
        write_index_q <= (write_index_q == 2'd2) ? 2'd0 : write_index_q + 2'd1;
        write_lap_q   <= write_lap_q ^ (write_index_q == 2'd2);
      end
      reserved_q <= reserved_q + {line_start, 1'b0} - {2'd0, beat_complete};
    end
  end

  // Head of the queue. A beat whose third field is written in this cycle
  // into an otherwise empty queue goes straight on to the output register.
  wire        bypass     = beat_complete & (queued_count == 3'd0);
  (* keep *)
  wire        queued     = (queued_count != 3'd0) | beat_complete;
  wire [84:0] head_entry = entry_data[85*read_index_q +: 85];
  wire [84:0] head       = {head_entry[84:72], bypass ? result : head_entry[71:48], head_entry[47:0]};

  wire [2:0] read_next = (read_index_q == 2'd2) ? {~read_lap_q, 2'd0} : {read_lap_q, read_index_q + 2'd1};

  // ---------------------------------------------------------------------------
  // Output register
  // ---------------------------------------------------------------------------
  // hist_ready enters two gates only, the load enable of the output register
  // and read pointer and the next valid bit, each the last gate of its net.
  // Their inputs are kept nets, so synthesis does not move the port deeper.
  // The queue moves on hist_ready without the reset terms of hist_valid,
  // which differ only until the internal reset empties the queue.
  (* keep *) wire load_stalled = ~output_valid_q & queued;
  (* keep *) wire valid_held   = output_valid_q | queued;
  (* keep *) wire load_beat    = hist_ready ? queued : load_stalled;
  (* keep *) wire valid_next   = hist_ready ? queued : valid_held;

  always @(posedge clk) begin
    if (load_beat) begin
      output_beat_q <= head;
    end
  end

  always @(posedge clk) begin
    if (rst) begin
      output_valid_q <= 1'b0;
      read_index_q   <= 2'd0;
      read_lap_q     <= 1'b0;
    end else begin
      output_valid_q <= valid_next;
      if (load_beat) begin
        {read_lap_q, read_index_q} <= read_next;
      end
    end
  end

  assign hist_valid  = output_valid_q;
  assign hist_data   = {1'b0, output_beat_q[84], 10'd0, output_beat_q[83:0]};
  assign line_room   = (places <= 4'd2) & ~rsp_valid;
  assign output_idle = (reserved_q == 3'd0);

endmodule
