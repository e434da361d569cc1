// ---------------------------------------------------------------------------
// fdl_sequencer.v : six-lane line schedule and memory clear
// ---------------------------------------------------------------------------
module fdl_sequencer (
  input         clk,
  input         rst,

  input         next_valid,
  input  [2:0]  next_id,
  input  [6:0]  next_ts,
  input         next_last,
  input         next_first,
  output        next_take,
  output        issue_done,
  output        issue_near_end,

  input  [39:0] line_shift,
  input  [55:0] line_delay0,
  input  [95:0] line_frac0,
  input  [55:0] line_delay1,
  input  [95:0] line_frac1,

  input         line_room,
  input         output_idle,
  input         zero_hold,
  output        ring_reads_due,
  output        clearing,
  output [7:0]  clear_address,
  output        core_idle,

  output        coef_read,
  output [7:0]  coef_address,
  output [4:0]  coef_word,
  output [1:0]  coef_slot_base,

  output        state_read,
  output [1:0]  state_read_macro,
  output [6:0]  state_read_address,
  output        state_return_slot,
  output        state_write,
  output [1:0]  state_write_macro,
  output [6:0]  state_write_address,
  output        state_write_slot,
  output [1:0]  state_write_phase,

  output        ring_read,
  output [1:0]  ring_read_macro,
  output [7:0]  ring_read_address,
  output [1:0]  ring_read_position,
  output        ring_read_second,
  output        ring_read_end,
  output        ring_read_group,
  output [11:0] ring_read_frac,

  output [2:0]  select_valid,
  output [2:0]  select_state,
  output [5:0]  select_column,
  output        select_factor_slot,
  output        select_state_slot,
  output [1:0]  select_residue_slot,
  output [1:0]  select_input,

  output [2:0]  op_valid,
  output [2:0]  op_state,
  output [2:0]  op_sum,
  output [2:0]  op_first,
  output [2:0]  op_last,
  output [4:0]  op_shift,

  output [2:0]  issue_line,
  output [6:0]  issue_ts,
  output        issue_last,
  output [4:0]  issue_shift
);

  // Step values of the line schedule
  localparam [6:0] STEP_TAKEN     = 7'd3;
  localparam [6:0] STEP_ISSUE     = 7'd8;
  localparam [6:0] STEP_ISSUE_END = 7'd87;
  localparam [6:0] STEP_RESIDUE   = 7'd16;
  localparam [6:0] STEP_LAST      = 7'd95;
  localparam [6:0] STEP_DONE      = 7'd52;
  localparam [6:0] STEP_NEAR_END  = 7'd77;
  localparam [6:0] STEP_RING      = 7'd22;
  localparam [6:0] STEP_AGE_LIMIT = 7'd127;

  // The last ring write of a timestep comes by step 123 of its last line,
  // so the next timestep's first line is taken no earlier than the step
  // that puts its first ring read after it.
  localparam [6:0] STEP_TIMESTEP  = 7'd126 - STEP_RING;

  // ---------------------------------------------------------------------------
  // Coefficient word tables
  // ---------------------------------------------------------------------------
  // Word of the pole factor a(q), that is floor(10q / 7)
  function automatic [4:0] factor_word;
    input [4:0] pole;
    begin
      case (pole)
        5'd0:    factor_word = 5'd0;
        5'd1:    factor_word = 5'd1;
        5'd2:    factor_word = 5'd2;
        5'd3:    factor_word = 5'd4;
        5'd4:    factor_word = 5'd5;
        5'd5:    factor_word = 5'd7;
        5'd6:    factor_word = 5'd8;
        5'd7:    factor_word = 5'd10;
        5'd8:    factor_word = 5'd11;
        5'd9:    factor_word = 5'd12;
        5'd10:   factor_word = 5'd14;
        5'd11:   factor_word = 5'd15;
        5'd12:   factor_word = 5'd17;
        5'd13:   factor_word = 5'd18;
        5'd14:   factor_word = 5'd20;
        5'd15:   factor_word = 5'd21;
        5'd16:   factor_word = 5'd22;
        5'd17:   factor_word = 5'd24;
        5'd18:   factor_word = 5'd25;
        default: factor_word = 5'd27;
      endcase
    end
  endfunction

  // Pole whose factor word is followed by a word of residues only
  function automatic residue_word;
    input [4:0] pole;
    begin
      case (pole)
        5'd2:    residue_word = 1'b1;
        5'd4:    residue_word = 1'b1;
        5'd6:    residue_word = 1'b1;
        5'd9:    residue_word = 1'b1;
        5'd11:   residue_word = 1'b1;
        5'd13:   residue_word = 1'b1;
        5'd16:   residue_word = 1'b1;
        5'd18:   residue_word = 1'b1;
        5'd19:   residue_word = 1'b1;
        default: residue_word = 1'b0;
      endcase
    end
  endfunction

  // First word of line L is 29L
  function automatic [7:0] coef_base;
    input [2:0] line;
    begin
      coef_base = {line, 5'd0} - {2'd0, line, 2'd0} + {5'd0, line};
    end
  endfunction

  // Word group and position of ring slot 2L + end
  function automatic [2:0] slot_group;
    input [3:0] slot;
    begin
      case (slot)
        4'd0, 4'd1, 4'd2:    slot_group = 3'd0;
        4'd3, 4'd4, 4'd5:    slot_group = 3'd1;
        4'd6, 4'd7, 4'd8:    slot_group = 3'd2;
        4'd9, 4'd10, 4'd11:  slot_group = 3'd3;
        4'd12, 4'd13, 4'd14: slot_group = 3'd4;
        default:             slot_group = 3'd5;
      endcase
    end
  endfunction

  function automatic [1:0] slot_position;
    input [3:0] slot;
    begin
      case (slot)
        4'd0, 4'd3, 4'd6, 4'd9, 4'd12, 4'd15: slot_position = 2'd0;
        4'd1, 4'd4, 4'd7, 4'd10, 4'd13:       slot_position = 2'd1;
        default:                              slot_position = 2'd2;
      endcase
    end
  endfunction

  function automatic [1:0] mod3_add;
    input [1:0] value;
    input [1:0] addend;
    reg   [2:0] sum;
    begin
      sum = {1'b0, value} + {1'b0, addend};
      mod3_add = (sum >= 3'd3) ? sum[1:0] - 2'd3 : sum[1:0];
    end
  endfunction

  // Pole modulo 3
  function automatic [1:0] pole_mod3;
    input [4:0] pole;
    begin
      case (pole)
        5'd0, 5'd3, 5'd6, 5'd9, 5'd12, 5'd15, 5'd18: pole_mod3 = 2'd0;
        5'd1, 5'd4, 5'd7, 5'd10, 5'd13, 5'd16, 5'd19: pole_mod3 = 2'd1;
        default:                                      pole_mod3 = 2'd2;
      endcase
    end
  endfunction

  // ---------------------------------------------------------------------------
  // Memory clear
  // ---------------------------------------------------------------------------
  reg       clear_q;
  reg [7:0] clear_count_q;

  always @(posedge clk) begin
    if (rst) begin
      clear_q       <= 1'b1;
      clear_count_q <= 8'd0;
    end else if (clear_q) begin
      clear_count_q <= clear_count_q + 8'd1;
      if (clear_count_q == 8'd255) begin
        clear_q <= 1'b0;
      end
    end
  end

  assign clearing      = rst | clear_q;
  assign clear_address = clear_count_q;

  // ---------------------------------------------------------------------------
  // Line contexts
  // ---------------------------------------------------------------------------
  // This is the schedule of six lanes, one row each: lane 3e+r serves line
  // end e and phase r. Every event of a line is timed by its step counter,
  // which reads 3 in the cycle after the line is taken. Issue cycle 4p+j of
  // window p runs at step 4p+j+8. Two contexts alternate, because a line is
  // taken while the one before issues its last windows.
  reg [1:0] active_q;
  reg [6:0] step_q      [0:1];
  reg [2:0] line_q      [0:1];
  reg [6:0] ts_q        [0:1];
  reg       last_q      [0:1];
  reg [1:0] slot_base_q [0:1];
  reg       newest_q;
  reg [1:0] next_slot_base_q;

  wire       newest_active = active_q[newest_q];
  wire [6:0] newest_step   = step_q[newest_q];

  // Take at a window boundary of the line before, or once its products are out
  wire take_window = ~newest_active
                   | (newest_step == 7'd82)
                   | (newest_step == 7'd86)
                   | (newest_step >= 7'd90);

  // Steps of the newest line, counted on after its context ends
  reg [6:0] newest_age_q;

  wire timestep_open = (newest_age_q >= STEP_TIMESTEP);

  // Ring reads still to come from lines already taken
  wire [1:0] reading;

  assign reading[0]     = active_q[0] & (step_q[0] < STEP_RING + 7'd13);
  assign reading[1]     = active_q[1] & (step_q[1] < STEP_RING + 7'd13);
  assign ring_reads_due = |reading;

  // The first line of a new timestep waits while the ring buffer still
  // owes the zero words of an empty timestep before it, which it may read
  assign next_take = next_valid
                   & ~clearing
                   & take_window
                   & line_room
                   & (~next_first | (timestep_open & ~zero_hold));

  always @(posedge clk) begin
    if (rst) begin
      newest_age_q <= STEP_AGE_LIMIT;
    end else if (next_take) begin
      newest_age_q <= STEP_TAKEN;
    end else if (newest_age_q != STEP_AGE_LIMIT) begin
      newest_age_q <= newest_age_q + 7'd1;
    end
  end

  wire       take_slot = ~newest_q;
  wire [1:0] taken_slot = {next_take & take_slot, next_take & ~take_slot};
  wire [6:0] next_step [0:1];

  assign next_step[0] = taken_slot[0] ? STEP_TAKEN : step_q[0] + 7'd1;
  assign next_step[1] = taken_slot[1] ? STEP_TAKEN : step_q[1] + 7'd1;

  integer slot_index;
  integer field_index;

  always @(posedge clk) begin
    for (slot_index = 0; slot_index < 2; slot_index = slot_index + 1) begin
      if (rst) begin
        active_q[slot_index] <= 1'b0;
        step_q[slot_index]   <= 7'd0;
      end else if (taken_slot[slot_index]) begin
        active_q[slot_index] <= 1'b1;
        step_q[slot_index]   <= STEP_TAKEN;
      end else if (active_q[slot_index]) begin
        step_q[slot_index] <= next_step[slot_index];
        if (step_q[slot_index] == STEP_LAST) begin
          active_q[slot_index] <= 1'b0;
        end
      end
    end
  end

  always @(posedge clk) begin
    for (field_index = 0; field_index < 2; field_index = field_index + 1) begin
      if (taken_slot[field_index]) begin
        line_q[field_index]      <= next_id;
        ts_q[field_index]        <= next_ts;
        last_q[field_index]      <= next_last;
        slot_base_q[field_index] <= next_slot_base_q;
      end
    end
  end

  always @(posedge clk) begin
    if (rst) begin
      newest_q         <= 1'b0;
      next_slot_base_q <= 2'd0;
    end else if (next_take) begin
      newest_q         <= take_slot;
      next_slot_base_q <= mod3_add(next_slot_base_q, 2'd2);
    end
  end

  assign core_idle = ~clearing & ~next_valid & ~active_q[0] & ~active_q[1] & output_idle;

  // Newest context after this cycle
  wire       newest_after     = next_take ? take_slot : newest_q;
  wire       live_newest_next = next_take | (newest_active & (newest_step != STEP_LAST));
  wire [6:0] step_newest_next = next_step[newest_after];

  // ---------------------------------------------------------------------------
  // Events of the next cycle, per context
  // ---------------------------------------------------------------------------
  reg        coef_read_d;
  reg [7:0]  coef_address_d;
  reg [4:0]  coef_word_d;
  reg [1:0]  coef_slot_base_d;
  reg        state_read_d;
  reg [1:0]  state_read_macro_d;
  reg [6:0]  state_read_address_d;
  reg        state_return_slot_d;
  reg        state_write_d;
  reg [1:0]  state_write_macro_d;
  reg [6:0]  state_write_address_d;
  reg        state_write_slot_d;
  reg [1:0]  state_write_phase_d;
  reg        ring_read_d;
  reg [1:0]  ring_read_macro_d;
  reg [7:0]  ring_read_address_d;
  reg [1:0]  ring_read_position_d;
  reg        ring_read_second_d;
  reg        ring_read_end_d;
  reg        ring_read_group_d;
  reg [11:0] ring_read_frac_d;
  reg        issue_done_d;
  reg        near_end_d;

  reg [6:0]  step;
  reg [6:0]  offset;
  reg [4:0]  pole;
  reg        live;
  reg [2:0]  line;
  reg [1:0]  slot_base;
  reg [3:0]  slot;
  reg [2:0]  group;
  reg [6:0]  delay;
  reg [6:0]  history_ts;
  integer    index;

  always @(*) begin
    coef_read_d           = 1'b0;
    coef_address_d        = 8'd0;
    coef_word_d           = 5'd0;
    coef_slot_base_d      = 2'd0;
    state_read_d          = 1'b0;
    state_read_macro_d    = 2'd0;
    state_read_address_d  = 7'd0;
    state_return_slot_d   = 1'b0;
    state_write_d         = 1'b0;
    state_write_macro_d   = 2'd0;
    state_write_address_d = 7'd0;
    state_write_slot_d    = 1'b0;
    state_write_phase_d   = 2'd0;
    ring_read_d           = 1'b0;
    ring_read_macro_d     = 2'd0;
    ring_read_address_d   = 8'd0;
    ring_read_position_d  = 2'd0;
    ring_read_second_d    = 1'b0;
    ring_read_end_d       = 1'b0;
    ring_read_group_d     = 1'b0;
    ring_read_frac_d      = 12'd0;
    issue_done_d          = 1'b0;
    near_end_d            = 1'b0;
    step                  = 7'd0;
    offset                = 7'd0;
    pole                  = 5'd0;
    live                  = 1'b0;
    line                  = 3'd0;
    slot_base             = 2'd0;
    slot                  = 4'd0;
    group                 = 3'd0;
    delay                 = 7'd0;
    history_ts            = 7'd0;

    for (index = 0; index < 2; index = index + 1) begin
      step      = step_q[index] + 7'd1;
      live      = active_q[index];
      line      = line_q[index];
      slot_base = slot_base_q[index];

      // coef_ram: the word of a(q) at issue cycle 4q-5, a residue word after
      // it at 4q-4. Word 0 is read from the take itself, below.
      pole = step[6:2];
      if (live & (step[1:0] == 2'd3) & (step <= 7'd79)) begin
        coef_read_d      = 1'b1;
        coef_word_d      = factor_word(pole);
        coef_address_d   = coef_base(line) + {3'd0, factor_word(pole)};
        coef_slot_base_d = slot_base;
      end
      pole = step[6:2] - 5'd1;
      if (live & (step[1:0] == 2'd0) & (step >= 7'd4) & (step <= 7'd80) & residue_word(pole)) begin
        coef_read_d      = 1'b1;
        coef_word_d      = factor_word(pole) + 5'd1;
        coef_address_d   = coef_base(line) + {3'd0, factor_word(pole)} + 8'd1;
        coef_slot_base_d = slot_base;
      end

      // State read of word (p, r) at issue cycle 4p+r-3
      offset = step - 7'd5;
      pole   = offset[6:2];
      if (live & (step >= 7'd5) & (step <= 7'd83) & (offset[1:0] != 2'd3)) begin
        state_read_d         = 1'b1;
        state_read_macro_d   = line[1:0];
        state_read_address_d = (line[2] ? 7'd60 : 7'd0) + {1'b0, pole, 1'b0} + {2'd0, pole} + {5'd0, offset[1:0]};
      end

      // New states of (p, r) leave the lanes at issue cycle 4p+r+6
      offset = step - 7'd14;
      if (live & (step >= 7'd14) & (step <= 7'd92) & (offset[1:0] != 2'd3)) begin
        state_return_slot_d = offset[2];
      end

      // ... and are written back one cycle later
      offset = step - 7'd15;
      pole   = offset[6:2];
      if (live & (step >= 7'd15) & (step <= 7'd93) & (offset[1:0] != 2'd3)) begin
        state_write_d         = 1'b1;
        state_write_macro_d   = line[1:0];
        state_write_address_d = (line[2] ? 7'd60 : 7'd0) + {1'b0, pole, 1'b0} + {2'd0, pole} + {5'd0, offset[1:0]};
        state_write_slot_d    = pole[0];
        state_write_phase_d   = offset[1:0];
      end

      // Eight ring reads: far end of (end, group) in the order
      // (0, 0), (1, 0), (0, 1), (1, 1), timestep n-D then n-D-1. Pairs
      // start four steps apart, because the interpolator takes three cycles
      // from each pair's staging registers.
      offset = step - STEP_RING;
      if (live & (step >= STEP_RING) & (step <= STEP_RING + 7'd13) & ~offset[1]) begin
        slot       = {line, ~offset[2]};
        group      = slot_group(slot);
        delay      = offset[3] ? line_delay1[7*line +: 7] : line_delay0[7*line +: 7];
        history_ts = ts_q[index] - delay - {6'd0, offset[0]};
        ring_read_d          = 1'b1;
        ring_read_macro_d    = (group >= 3'd3) ? group[1:0] - 2'd3 : group[1:0];
        ring_read_address_d  = {(group >= 3'd3), history_ts};
        ring_read_position_d = slot_position(slot);
        ring_read_second_d   = offset[0];
        ring_read_end_d      = offset[2];
        ring_read_group_d    = offset[3];
        ring_read_frac_d     = offset[3] ? line_frac1[12*line +: 12] : line_frac0[12*line +: 12];
      end

      // Sample buffer slot free once the line's beats have been used
      if (live & (step == STEP_DONE)) begin
        issue_done_d = 1'b1;
      end
    end

    // First word of a line being taken, read at step 3
    if (next_take) begin
      coef_read_d      = 1'b1;
      coef_word_d      = 5'd0;
      coef_address_d   = coef_base(next_id);
      coef_slot_base_d = next_slot_base_q;
    end

    near_end_d = ~live_newest_next | (step_newest_next >= STEP_NEAR_END);
  end

  reg        coef_read_q;
  reg [7:0]  coef_address_q;
  reg [4:0]  coef_word_q;
  reg [1:0]  coef_slot_base_q;
  reg        state_read_q;
  reg [1:0]  state_read_macro_q;
  reg [6:0]  state_read_address_q;
  reg        state_return_slot_q;
  reg        state_write_q;
  reg [1:0]  state_write_macro_q;
  reg [6:0]  state_write_address_q;
  reg        state_write_slot_q;
  reg [1:0]  state_write_phase_q;
  reg        ring_read_q;
  reg [1:0]  ring_read_macro_q;
  reg [7:0]  ring_read_address_q;
  reg [1:0]  ring_read_position_q;
  reg        ring_read_second_q;
  reg        ring_read_end_q;
  reg        ring_read_group_q;
  reg [11:0] ring_read_frac_q;
  reg        issue_done_q;
  reg        near_end_q;

  always @(posedge clk) begin
    if (rst) begin
      coef_read_q   <= 1'b0;
      state_read_q  <= 1'b0;
      state_write_q <= 1'b0;
      ring_read_q   <= 1'b0;
      issue_done_q  <= 1'b0;
      near_end_q    <= 1'b0;
    end else begin
      coef_read_q   <= coef_read_d;
      state_read_q  <= state_read_d;
      state_write_q <= state_write_d;
      ring_read_q   <= ring_read_d;
      issue_done_q  <= issue_done_d;
      near_end_q    <= near_end_d & ~clearing;
    end
  end

  always @(posedge clk) begin
    coef_address_q        <= coef_address_d;
    coef_word_q           <= coef_word_d;
    coef_slot_base_q      <= coef_slot_base_d;
    state_read_macro_q    <= state_read_macro_d;
    state_read_address_q  <= state_read_address_d;
    state_return_slot_q   <= state_return_slot_d;
    state_write_macro_q   <= state_write_macro_d;
    state_write_address_q <= state_write_address_d;
    state_write_slot_q    <= state_write_slot_d;
    state_write_phase_q   <= state_write_phase_d;
    ring_read_macro_q     <= ring_read_macro_d;
    ring_read_address_q   <= ring_read_address_d;
    ring_read_position_q  <= ring_read_position_d;
    ring_read_second_q    <= ring_read_second_d;
    ring_read_end_q       <= ring_read_end_d;
    ring_read_group_q     <= ring_read_group_d;
    ring_read_frac_q      <= ring_read_frac_d;
  end

  assign coef_read           = coef_read_q;
  assign coef_address        = coef_address_q;
  assign coef_word           = coef_word_q;
  assign coef_slot_base      = coef_slot_base_q;
  assign state_read          = state_read_q;
  assign state_read_macro    = state_read_macro_q;
  assign state_read_address  = state_read_address_q;
  assign state_return_slot   = state_return_slot_q;
  assign state_write         = state_write_q;
  assign state_write_macro   = state_write_macro_q;
  assign state_write_address = state_write_address_q;
  assign state_write_slot    = state_write_slot_q;
  assign state_write_phase   = state_write_phase_q;
  assign ring_read           = ring_read_q;
  assign ring_read_macro     = ring_read_macro_q;
  assign ring_read_address   = ring_read_address_q;
  assign ring_read_position  = ring_read_position_q;
  assign ring_read_second    = ring_read_second_q;
  assign ring_read_end       = ring_read_end_q;
  assign ring_read_group     = ring_read_group_q;
  assign ring_read_frac      = ring_read_frac_q;
  assign issue_done          = issue_done_q;
  assign issue_near_end      = near_end_q;

  // ---------------------------------------------------------------------------
  // Lane operations
  // ---------------------------------------------------------------------------
  // The select stage runs one cycle ahead of the lanes, so it decodes the
  // operation two steps after the current one. State updates of window p
  // come from the context in issue cycles 0 to 79, residue products of
  // pole p-2 from the context in issue cycles 8 to 87. The two can be
  // different lines, and then they share the window phase because a line is
  // only taken at a window boundary of the one before.
  reg [2:0] select_valid_d;
  reg [2:0] select_state_d;
  reg [5:0] select_column_d;
  reg       select_factor_slot_d;
  reg       select_state_slot_d;
  reg [1:0] select_residue_slot_d;
  reg [1:0] select_input_d;
  reg [2:0] select_sum_d;
  reg [2:0] select_first_d;
  reg [2:0] select_last_d;
  reg [4:0] select_shift_d;
  reg [2:0] issue_line_d;
  reg [6:0] issue_ts_d;
  reg       issue_last_d;

  reg [6:0] op_step;
  reg [4:0] state_pole;
  reg [4:0] residue_pole;
  reg [1:0] column;
  integer   op_context;
  integer   phase;

  always @(*) begin
    select_valid_d        = 3'd0;
    select_state_d        = 3'd0;
    select_column_d       = 6'd0;
    select_factor_slot_d  = 1'b0;
    select_state_slot_d   = 1'b0;
    select_residue_slot_d = 2'd0;
    select_input_d        = 2'd0;
    select_sum_d          = 3'd0;
    select_first_d        = 3'd0;
    select_last_d         = 3'd0;
    select_shift_d        = 5'd0;
    issue_line_d          = 3'd0;
    issue_ts_d            = 7'd0;
    issue_last_d          = 1'b0;
    op_step               = 7'd0;
    state_pole            = 5'd0;
    residue_pole          = 5'd0;
    column                = 2'd0;

    for (op_context = 0; op_context < 2; op_context = op_context + 1) begin
      op_step = step_q[op_context] + 7'd2;

      // State updates of pole p
      if (active_q[op_context] & (op_step >= STEP_ISSUE) & (op_step <= STEP_ISSUE_END)) begin
        state_pole = op_step[6:2] - 5'd2;
        for (phase = 0; phase < 3; phase = phase + 1) begin
          if (op_step[1:0] == phase[1:0]) begin
            select_valid_d[phase] = 1'b1;
            select_state_d[phase] = 1'b1;
          end
        end
        select_factor_slot_d = state_pole[0];
        select_input_d       = (state_pole < 5'd8) ? 2'd0 : ((state_pole < 5'd14) ? 2'd1 : 2'd2);
        select_shift_d       = line_shift[5*line_q[op_context] +: 5];
      end

      // Residue products of pole p-2
      if (active_q[op_context] & (op_step >= STEP_RESIDUE) & (op_step <= STEP_LAST)) begin
        residue_pole = op_step[6:2] - 5'd4;
        for (phase = 0; phase < 3; phase = phase + 1) begin
          if (op_step[1:0] != phase[1:0]) begin
            column = (op_step[1:0] < phase[1:0]) ? op_step[1:0] : op_step[1:0] - 2'd1;
            select_valid_d[phase]         = 1'b1;
            select_column_d[2*phase +: 2] = column;
            select_sum_d[phase]           = (residue_pole >= 5'd8);
            select_first_d[phase]         = ((residue_pole == 5'd0) | (residue_pole == 5'd8)) & (column == 2'd0);
            select_last_d[phase]          = ((residue_pole == 5'd7) | (residue_pole == 5'd19)) & (column == 2'd2);
          end
        end
        select_state_slot_d   = residue_pole[0];
        select_residue_slot_d = mod3_add(slot_base_q[op_context], pole_mod3(residue_pole));
      end

      // Line in issue, for the output stage
      if (active_q[op_context] & (step_q[op_context] >= STEP_ISSUE) & (step_q[op_context] <= STEP_ISSUE_END)) begin
        issue_line_d = line_q[op_context];
        issue_ts_d   = ts_q[op_context];
        issue_last_d = last_q[op_context];
      end
    end
  end

  reg [2:0] select_valid_q;
  reg [2:0] select_state_q;
  reg [5:0] select_column_q;
  reg       select_factor_slot_q;
  reg       select_state_slot_q;
  reg [1:0] select_residue_slot_q;
  reg [1:0] select_input_q;
  reg [2:0] select_sum_q;
  reg [2:0] select_first_q;
  reg [2:0] select_last_q;
  reg [4:0] select_shift_q;
  reg [2:0] op_valid_q;
  reg [2:0] op_state_q;
  reg [2:0] op_sum_q;
  reg [2:0] op_first_q;
  reg [2:0] op_last_q;
  reg [4:0] op_shift_q;

  always @(posedge clk) begin
    if (rst) begin
      select_valid_q <= 3'd0;
      op_valid_q     <= 3'd0;
    end else begin
      select_valid_q <= select_valid_d;
      op_valid_q     <= select_valid_q;
    end
  end

  always @(posedge clk) begin
    select_state_q        <= select_state_d;
    select_column_q       <= select_column_d;
    select_factor_slot_q  <= select_factor_slot_d;
    select_state_slot_q   <= select_state_slot_d;
    select_residue_slot_q <= select_residue_slot_d;
    select_input_q        <= select_input_d;
    select_sum_q          <= select_sum_d;
    select_first_q        <= select_first_d;
    select_last_q         <= select_last_d;
    select_shift_q        <= select_shift_d;
    op_state_q            <= select_state_q;
    op_sum_q              <= select_sum_q;
    op_first_q            <= select_first_q;
    op_last_q             <= select_last_q;
    op_shift_q            <= select_shift_q;
  end

  assign select_valid        = select_valid_q;
  assign select_state        = select_state_q;
  assign select_column       = select_column_q;
  assign select_factor_slot  = select_factor_slot_q;
  assign select_state_slot   = select_state_slot_q;
  assign select_residue_slot = select_residue_slot_q;
  assign select_input        = select_input_q;
  assign op_valid            = op_valid_q;
  assign op_state            = op_state_q;
  assign op_sum              = op_sum_q;
  assign op_first            = op_first_q;
  assign op_last             = op_last_q;
  assign op_shift            = op_shift_q;

  // Line in issue
  reg [2:0] issue_line_q;
  reg [6:0] issue_ts_q;
  reg       issue_last_q;

  always @(posedge clk) begin
    issue_line_q <= issue_line_d;
    issue_ts_q   <= issue_ts_d;
    issue_last_q <= issue_last_d;
  end

  assign issue_line  = issue_line_q;
  assign issue_ts    = issue_ts_q;
  assign issue_last  = issue_last_q;
  assign issue_shift = line_shift[5*issue_line_q +: 5];

endmodule
