// ---------------------------------------------------------------------------
// fdl_coef_stage.v : coefficient reads, pole register file, lane selects
// ---------------------------------------------------------------------------
module fdl_coef_stage (
  input          clk,
  input          rst,
  input          scan_en,
  input          core_idle,

  input          coef_read,
  input  [7:0]   coef_address,
  input  [4:0]   coef_word,
  input  [1:0]   coef_slot_base,

  input  [2:0]   select_valid,
  input  [2:0]   select_state,
  input  [5:0]   select_column,
  input          select_factor_slot,
  input  [1:0]   select_residue_slot,

  input          cfg_coef_req,
  input          cfg_coef_we,
  input  [7:0]   cfg_coef_addr,
  input  [125:0] cfg_coef_wdata,
  output         cfg_coef_ack,
  output [125:0] cfg_coef_rdata,

  output [107:0] op_coef
);

  // ---------------------------------------------------------------------------
  // Word layout
  // ---------------------------------------------------------------------------
  // Word w holds coefficients 7w to 7w+6. Its first coefficient is member
  // (7w mod 10) of pole floor(7w / 10). Returned as {member, pole mod 3,
  // pole mod 2}.
  function automatic [6:0] word_layout;
    input [4:0] word;
    begin
      case (word)
        5'd0:    word_layout = {4'd0, 2'd0, 1'b0};
        5'd1:    word_layout = {4'd7, 2'd0, 1'b0};
        5'd2:    word_layout = {4'd4, 2'd1, 1'b1};
        5'd3:    word_layout = {4'd1, 2'd2, 1'b0};
        5'd4:    word_layout = {4'd8, 2'd2, 1'b0};
        5'd5:    word_layout = {4'd5, 2'd0, 1'b1};
        5'd6:    word_layout = {4'd2, 2'd1, 1'b0};
        5'd7:    word_layout = {4'd9, 2'd1, 1'b0};
        5'd8:    word_layout = {4'd6, 2'd2, 1'b1};
        5'd9:    word_layout = {4'd3, 2'd0, 1'b0};
        5'd10:   word_layout = {4'd0, 2'd1, 1'b1};
        5'd11:   word_layout = {4'd7, 2'd1, 1'b1};
        5'd12:   word_layout = {4'd4, 2'd2, 1'b0};
        5'd13:   word_layout = {4'd1, 2'd0, 1'b1};
        5'd14:   word_layout = {4'd8, 2'd0, 1'b1};
        5'd15:   word_layout = {4'd5, 2'd1, 1'b0};
        5'd16:   word_layout = {4'd2, 2'd2, 1'b1};
        5'd17:   word_layout = {4'd9, 2'd2, 1'b1};
        5'd18:   word_layout = {4'd6, 2'd0, 1'b0};
        5'd19:   word_layout = {4'd3, 2'd1, 1'b1};
        5'd20:   word_layout = {4'd0, 2'd2, 1'b0};
        5'd21:   word_layout = {4'd7, 2'd2, 1'b0};
        5'd22:   word_layout = {4'd4, 2'd0, 1'b1};
        5'd23:   word_layout = {4'd1, 2'd1, 1'b0};
        5'd24:   word_layout = {4'd8, 2'd1, 1'b0};
        5'd25:   word_layout = {4'd5, 2'd2, 1'b1};
        5'd26:   word_layout = {4'd2, 2'd0, 1'b0};
        5'd27:   word_layout = {4'd9, 2'd0, 1'b0};
        default: word_layout = {4'd6, 2'd1, 1'b1};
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

  // ---------------------------------------------------------------------------
  // Configuration access
  // ---------------------------------------------------------------------------
  // The sequencer never reads while the core is idle, so a granted access
  // owns the macro for its cycle.
  reg busy_q;
  reg access_q;
  reg ack_q;

  wire grant = cfg_coef_req & core_idle & ~busy_q & ~coef_read;

  always @(posedge clk) begin
    if (rst) begin
      busy_q   <= 1'b0;
      access_q <= 1'b0;
      ack_q    <= 1'b0;
    end else begin
      access_q <= grant;
      ack_q    <= access_q;
      if (grant) begin
        busy_q <= 1'b1;
      end else if (ack_q) begin
        busy_q <= 1'b0;
      end
    end
  end

  assign cfg_coef_ack = ack_q;

  // ---------------------------------------------------------------------------
  // coef_ram and read capture
  // ---------------------------------------------------------------------------
  wire [127:0] read_data;
  wire [1:0]   unused_read_bits = read_data[127:126];

  fdl_sram_256x128 coef_ram (
    .clk        (clk),
    .scan_en    (scan_en),
    .enable     (coef_read | grant),
    .write      (grant & cfg_coef_we),
    .address    (grant ? cfg_coef_addr : coef_address),
    .write_data ({2'b00, cfg_coef_wdata}),
    .read_data  (read_data)
  );

  reg         read_d1_q;
  reg         read_d2_q;
  reg         read_d3_q;
  reg         capture_d1_q;
  reg [4:0]   word_d1_q;
  reg [4:0]   word_d2_q;
  reg [4:0]   word_d3_q;
  reg [1:0]   base_d1_q;
  reg [1:0]   base_d2_q;
  reg [1:0]   base_d3_q;

  always @(posedge clk) begin
    if (rst) begin
      read_d1_q    <= 1'b0;
      read_d2_q    <= 1'b0;
      read_d3_q    <= 1'b0;
      capture_d1_q <= 1'b0;
    end else begin
      read_d1_q    <= coef_read;
      read_d2_q    <= read_d1_q;
      read_d3_q    <= read_d2_q;
      capture_d1_q <= coef_read | (grant & ~cfg_coef_we);
    end
  end

  always @(posedge clk) begin
    word_d1_q <= coef_word;
    word_d2_q <= word_d1_q;
    word_d3_q <= word_d2_q;
    base_d1_q <= coef_slot_base;
    base_d2_q <= base_d1_q;
    base_d3_q <= base_d2_q;
  end

  // Capture beside the macro
  reg [125:0] capture_q;
  wire        capture_gclk;

  fdl_clock_gate u_capture_gate (
    .clk     (clk),
    .enable  (capture_d1_q),
    .scan_en (scan_en),
    .gclk    (capture_gclk)
  );

  always @(posedge capture_gclk) begin
    capture_q <= read_data[125:0];
  end

  assign cfg_coef_rdata = capture_q;

  // Distribution register, across the block
  reg [125:0] distribution_q;
  wire        distribution_gclk;

  fdl_clock_gate u_distribution_gate (
    .clk     (clk),
    .enable  (read_d2_q),
    .scan_en (scan_en),
    .gclk    (distribution_gclk)
  );

  always @(posedge distribution_gclk) begin
    distribution_q <= capture_q;
  end

  // ---------------------------------------------------------------------------
  // Pole register file
  // ---------------------------------------------------------------------------
  // Two pole factors (slot = pole mod 2) and three residue sets (slot = pole
  // count mod 3). A residue set is overwritten in the cycle after its last
  // select, which the schedule's read times guarantee.
  wire [6:0] layout      = word_layout(word_d3_q);
  wire [3:0] first_member = layout[6:3];
  wire [1:0] first_slot  = mod3_add(base_d3_q, layout[2:1]);
  wire       first_parity = layout[0];

  // Coefficients 4 to 6 of word 28 lie past the line and are dropped
  wire [3:0] last_position = (word_d3_q == 5'd28) ? 4'd3 : 4'd6;

  wire [17:0] member_data   [0:9];
  wire [9:0]  member_write;
  wire [9:0]  member_next_pole;

  genvar member;
  genvar slot;
  generate
    for (member = 0; member < 10; member = member + 1) begin : g_member
      // Position of this member in the word, (member - first) mod 10
      wire [3:0] distance = (member >= first_member) ? member - first_member : member + 4'd10 - first_member;
      assign member_write[member]     = read_d3_q & (distance <= last_position);
      assign member_next_pole[member] = (member < first_member);
      assign member_data[member]      = distribution_q[18*distance +: 18];
    end
  endgenerate

  wire [17:0] factor  [0:1];
  wire [17:0] residue [0:26];

  generate
    for (slot = 0; slot < 2; slot = slot + 1) begin : g_factor
      wire gclk;
      wire enable = member_write[0] & ((first_parity ^ member_next_pole[0]) == slot);

      fdl_clock_gate u_gate (
        .clk     (clk),
        .enable  (enable),
        .scan_en (scan_en),
        .gclk    (gclk)
      );

      reg [17:0] factor_q;

      always @(posedge gclk) begin
        factor_q <= member_data[0];
      end

      assign factor[slot] = factor_q;
    end

    for (slot = 0; slot < 3; slot = slot + 1) begin : g_residue_slot
      for (member = 1; member < 10; member = member + 1) begin : g_residue
        wire [1:0] target = mod3_add(first_slot, {1'b0, member_next_pole[member]});
        wire       gclk;
        wire       enable = member_write[member] & (target == slot);

        fdl_clock_gate u_gate (
          .clk     (clk),
          .enable  (enable),
          .scan_en (scan_en),
          .gclk    (gclk)
        );

        reg [17:0] residue_q;

        always @(posedge gclk) begin
          residue_q <= member_data[member];
        end

        assign residue[9*slot+member-1] = residue_q;
      end
    end
  endgenerate

  // ---------------------------------------------------------------------------
  // Lane selects
  // ---------------------------------------------------------------------------
  // Lanes r and 3+r take the same coefficient; each has its own register.
  genvar phase;
  genvar end_index;
  generate
    for (phase = 0; phase < 3; phase = phase + 1) begin : g_phase
      wire [1:0]  column   = select_column[2*phase +: 2];
      wire [4:0]  entry    = 5'd9 * {3'd0, select_residue_slot} + 5'd3 * phase + {3'd0, column};
      wire [17:0] selected = select_state[phase] ? factor[select_factor_slot] : residue[entry];
      wire        gclk;

      fdl_clock_gate u_gate (
        .clk     (clk),
        .enable  (select_valid[phase]),
        .scan_en (scan_en),
        .gclk    (gclk)
      );

      for (end_index = 0; end_index < 2; end_index = end_index + 1) begin : g_lane
        reg [17:0] op_coef_q;

        always @(posedge gclk) begin
          op_coef_q <= selected;
        end

        assign op_coef[18*(3*end_index+phase) +: 18] = op_coef_q;
      end
    end
  endgenerate

endmodule
