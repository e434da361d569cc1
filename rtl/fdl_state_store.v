// ---------------------------------------------------------------------------
// fdl_state_store.v : state memories, new-state file, lane operands
// ---------------------------------------------------------------------------
module fdl_state_store (
  input          clk,
  input          rst,
  input          scan_en,
  input          clearing,
  input  [6:0]   clear_address,

  input          state_read,
  input  [1:0]   state_read_macro,
  input  [6:0]   state_read_address,
  input          state_return_slot,
  input          state_write,
  input  [1:0]   state_write_macro,
  input  [6:0]   state_write_address,
  input          state_write_slot,
  input  [1:0]   state_write_phase,

  input  [2:0]   select_valid,
  input  [2:0]   select_state,
  input  [5:0]   select_column,
  input          select_state_slot,
  input  [1:0]   select_input,

  input  [71:0]  voltage0,
  input  [71:0]  voltage1,

  input          input_valid,
  input          input_end,
  input          input_group,
  input  [1:0]   input_phase,
  input  [23:0]  input_data,

  input  [5:0]   state_valid,
  input  [143:0] state_data,

  output [143:0] op_x,
  output [143:0] op_u
);

  // ---------------------------------------------------------------------------
  // New-state register file
  // ---------------------------------------------------------------------------
  // Slot = pole mod 2, entry = lane. A pole's new states are selected during
  // window p+2 while those of pole p+1 arrive in the other slot.
  wire [23:0] new_state [0:11];

  genvar lane;
  genvar slot;
  generate
    for (slot = 0; slot < 2; slot = slot + 1) begin : g_slot
      for (lane = 0; lane < 6; lane = lane + 1) begin : g_lane
        reg [23:0] new_state_q;
        wire       gclk;

        fdl_clock_gate u_gate (
          .clk     (clk),
          .enable  (state_valid[lane] & (state_return_slot == slot)),
          .scan_en (scan_en),
          .gclk    (gclk)
        );

        always @(posedge gclk) begin
          new_state_q <= state_data[24*lane +: 24];
        end

        assign new_state[6*slot+lane] = new_state_q;
      end
    end
  endgenerate

  // ---------------------------------------------------------------------------
  // State memories
  // ---------------------------------------------------------------------------
  // Word (p, r) of a line holds end 0 in [23:0] and end 1 in [47:24]. The
  // clear writes zero to every word.
  wire [3:0]  write_index = {3'd0, state_write_slot} * 4'd6 + {2'd0, state_write_phase};
  wire [47:0] write_data  = clearing ? 48'd0 : {new_state[write_index + 4'd3], new_state[write_index]};
  wire [63:0] read_data     [0:3];
  wire [3:0]  read_enable;
  wire [3:0]  write_enable;
  wire [6:0]  write_address = clearing ? clear_address : state_write_address;
  wire [63:0] write_word    = {16'd0, write_data};

  genvar macro;
  generate
    for (macro = 0; macro < 4; macro = macro + 1) begin : g_port
      wire [15:0] unused_read_bits = read_data[macro][63:48];

      assign read_enable[macro]  = state_read & (state_read_macro == macro);
      assign write_enable[macro] = clearing | (state_write & (state_write_macro == macro));
    end
  endgenerate

  fdl_regfile_128x64 state_ram_0 (
    .clk           (clk),
    .scan_en       (scan_en),
    .read_enable   (read_enable[0]),
    .read_address  (state_read_address),
    .read_data     (read_data[0]),
    .write_enable  (write_enable[0]),
    .write_address (write_address),
    .write_data    (write_word)
  );

  fdl_regfile_128x64 state_ram_1 (
    .clk           (clk),
    .scan_en       (scan_en),
    .read_enable   (read_enable[1]),
    .read_address  (state_read_address),
    .read_data     (read_data[1]),
    .write_enable  (write_enable[1]),
    .write_address (write_address),
    .write_data    (write_word)
  );

  fdl_regfile_128x64 state_ram_2 (
    .clk           (clk),
    .scan_en       (scan_en),
    .read_enable   (read_enable[2]),
    .read_address  (state_read_address),
    .read_data     (read_data[2]),
    .write_enable  (write_enable[2]),
    .write_address (write_address),
    .write_data    (write_word)
  );

  fdl_regfile_128x64 state_ram_3 (
    .clk           (clk),
    .scan_en       (scan_en),
    .read_enable   (read_enable[3]),
    .read_address  (state_read_address),
    .read_data     (read_data[3]),
    .write_enable  (write_enable[3]),
    .write_address (write_address),
    .write_data    (write_word)
  );

  // Read capture beside the macros
  reg        read_d1_q;
  reg [1:0]  read_macro_d1_q;
  reg [47:0] capture_q;
  wire       capture_gclk;

  always @(posedge clk) begin
    if (rst) begin
      read_d1_q <= 1'b0;
    end else begin
      read_d1_q <= state_read;
    end
  end

  always @(posedge clk) begin
    read_macro_d1_q <= state_read_macro;
  end

  fdl_clock_gate u_capture_gate (
    .clk     (clk),
    .enable  (read_d1_q),
    .scan_en (scan_en),
    .gclk    (capture_gclk)
  );

  always @(posedge capture_gclk) begin
    capture_q <= read_data[read_macro_d1_q][47:0];
  end

  // ---------------------------------------------------------------------------
  // Interpolated inputs u(e, g)
  // ---------------------------------------------------------------------------
  // Entry 3(2g + e) + r holds phase r of group g and line end e
  wire [23:0] input_entry [0:11];

  genvar input_index;
  generate
    for (input_index = 0; input_index < 12; input_index = input_index + 1) begin : g_input
      localparam [1:0] PAIR  = input_index / 3;
      localparam [1:0] PHASE = input_index % 3;

      reg [23:0] input_q;
      wire       gclk;

      fdl_clock_gate u_gate (
        .clk     (clk),
        .enable  (input_valid & ({input_group, input_end} == PAIR) & (input_phase == PHASE)),
        .scan_en (scan_en),
        .gclk    (gclk)
      );

      always @(posedge gclk) begin
        input_q <= input_data;
      end

      assign input_entry[input_index] = input_q;
    end
  endgenerate

  // ---------------------------------------------------------------------------
  // Lane operands
  // ---------------------------------------------------------------------------
  // State update: old state and input. Residue product: new state of the
  // pole two windows back, phase given by the column.
  genvar phase;
  genvar end_index;
  wire [2:0] op_x_gclk;
  wire [2:0] op_u_gclk;

  generate
    for (phase = 0; phase < 3; phase = phase + 1) begin : g_operand_gate
      fdl_clock_gate u_op_x_gate (
        .clk     (clk),
        .enable  (select_valid[phase]),
        .scan_en (scan_en),
        .gclk    (op_x_gclk[phase])
      );

      fdl_clock_gate u_op_u_gate (
        .clk     (clk),
        .enable  (select_valid[phase] & select_state[phase]),
        .scan_en (scan_en),
        .gclk    (op_u_gclk[phase])
      );
    end

    for (end_index = 0; end_index < 2; end_index = end_index + 1) begin : g_end
      for (phase = 0; phase < 3; phase = phase + 1) begin : g_phase
        wire [1:0]  column    = select_column[2*phase +: 2];
        wire [3:0]  entry     = {3'd0, select_state_slot} * 4'd6 + 4'd3 * end_index + {2'd0, column};
        wire [23:0] sample    = end_index ? voltage1[24*phase +: 24] : voltage0[24*phase +: 24];
        wire [23:0] group0    = input_entry[3*end_index+phase];
        wire [23:0] group1    = input_entry[6+3*end_index+phase];
        reg  [23:0] op_x_q;
        reg  [23:0] op_u_q;

        always @(posedge op_x_gclk[phase]) begin
          op_x_q <= select_state[phase] ? capture_q[24*end_index +: 24] : new_state[entry];
        end

        always @(posedge op_u_gclk[phase]) begin
          op_u_q <= (select_input == 2'd0) ? sample : ((select_input == 2'd1) ? group0 : group1);
        end

        assign op_x[24*(3*end_index+phase) +: 24] = op_x_q;
        assign op_u[24*(3*end_index+phase) +: 24] = op_u_q;
      end
    end
  endgenerate

endmodule
