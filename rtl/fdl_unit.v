// ---------------------------------------------------------------------------
// fdl_unit.v : frequency-dependent line unit, top level
// ---------------------------------------------------------------------------
module fdl_unit #(
  parameter LANES = 6
) (
  input          clk,
  input          rst_n,

  input          smp_valid,
  output         smp_ready,
  input  [159:0] smp_data,

  output         hist_valid,
  input          hist_ready,
  output [95:0]  hist_data,

  input          bcast_in_valid,
  input  [255:0] bcast_in_data,
  output         bcast_out_valid,
  output [255:0] bcast_out_data,

  input          scan_en,
  input  [7:0]   scan_in,
  output [7:0]   scan_out
);

  localparam ROWS = 6;

  // ---------------------------------------------------------------------------
  // Reset and port gating
  // ---------------------------------------------------------------------------
  wire rst_stage2;
  wire rst_settled;
  wire rst = ~rst_stage2;
  wire clearing;

  fdl_reset_sync u_reset (
    .clk         (clk),
    .rst_n       (rst_n),
    .rst_stage2  (rst_stage2),
    .rst_settled (rst_settled)
  );

  // No transfer from the first cycle of a reset until the memory clear ends.
  // The port budgets leave 170 ps from rst_n to either handshake output, so
  // rst_n meets only the last gate; the kept nets stop synthesis from moving
  // it deeper.
  wire ingress_ready;
  wire output_valid;

  (* keep *) wire ready_terms = rst_settled & ~clearing & ingress_ready;
  (* keep *) wire valid_terms = rst_settled & ~clearing & output_valid;

  assign smp_ready  = rst_n & ready_terms;
  assign hist_valid = rst_n & valid_terms;

  // Scan chains are stitched after placement
  wire [7:0] unused_scan_in = scan_in;

  assign scan_out = 8'd0;

  // ---------------------------------------------------------------------------
  // Broadcast feedthrough
  // ---------------------------------------------------------------------------
  fdl_bcast_pipe u_bcast_pipe (
    .clk             (clk),
    .scan_en         (scan_en),
    .bcast_in_valid  (bcast_in_valid),
    .bcast_in_data   (bcast_in_data),
    .bcast_out_valid (bcast_out_valid),
    .bcast_out_data  (bcast_out_data)
  );

  // ---------------------------------------------------------------------------
  // Ingress, sample buffer, configuration
  // ---------------------------------------------------------------------------
  wire         line_valid;
  wire [2:0]   line_id;
  wire [6:0]   line_ts;
  wire         line_last;
  wire         line_first;
  wire [143:0] line_end0;
  wire [143:0] line_end1;
  wire         line_ready;
  wire         cfg_valid;
  wire         cfg_write;
  wire [11:0]  cfg_addr;
  wire [143:0] cfg_data;
  wire         cfg_done;
  wire [7:0]   active_mask;
  wire [7:0]   active_now;
  wire         close_valid;
  wire         close_empty;
  wire [6:0]   close_ts;
  wire         open_pending;
  wire         zero_pending;
  wire         zero_hold;
  wire         ring_reads_due;

  fdl_ingress u_ingress (
    .clk           (clk),
    .rst           (rst),
    .scan_en       (scan_en),
    .smp_valid     (smp_valid),
    .smp_ready     (smp_ready),
    .smp_data      (smp_data),
    .ingress_ready (ingress_ready),
    .line_valid    (line_valid),
    .line_id       (line_id),
    .line_ts       (line_ts),
    .line_last     (line_last),
    .line_first    (line_first),
    .line_end0     (line_end0),
    .line_end1     (line_end1),
    .line_ready    (line_ready),
    .cfg_valid     (cfg_valid),
    .cfg_write     (cfg_write),
    .cfg_addr      (cfg_addr),
    .cfg_data      (cfg_data),
    .cfg_done      (cfg_done),
    .active_mask   (active_mask),
    .active_now    (active_now),
    .close_valid   (close_valid),
    .close_empty   (close_empty),
    .close_ts      (close_ts),
    .open_pending  (open_pending),
    .zero_pending  (zero_pending)
  );

  wire         next_valid;
  wire [2:0]   next_id;
  wire [6:0]   next_ts;
  wire         next_last;
  wire         next_first;
  wire [143:0] next_end0;
  wire [143:0] next_end1;
  wire         next_take;
  wire [143:0] cur_end0;
  wire [143:0] cur_end1;
  wire         issue_done;
  wire         issue_near_end;
  wire         buffer_empty;

  // The sequencer takes the beats of the issuing line from cur_end
  wire [287:0] unused_next_ends = {next_end1, next_end0};

  fdl_sample_buffer u_sample_buffer (
    .clk            (clk),
    .rst            (rst),
    .scan_en        (scan_en),
    .line_valid     (line_valid),
    .line_id        (line_id),
    .line_ts        (line_ts),
    .line_last      (line_last),
    .line_first     (line_first),
    .line_end0      (line_end0),
    .line_end1      (line_end1),
    .line_ready     (line_ready),
    .next_valid     (next_valid),
    .next_id        (next_id),
    .next_ts        (next_ts),
    .next_last      (next_last),
    .next_first     (next_first),
    .next_end0      (next_end0),
    .next_end1      (next_end1),
    .next_take      (next_take),
    .cur_end0       (cur_end0),
    .cur_end1       (cur_end1),
    .issue_done     (issue_done),
    .issue_near_end (issue_near_end),
    .buffer_empty   (buffer_empty)
  );

  wire         core_idle;
  wire [39:0]  line_shift;
  wire [55:0]  line_delay0;
  wire [95:0]  line_frac0;
  wire [55:0]  line_delay1;
  wire [95:0]  line_frac1;
  wire         cfg_coef_req;
  wire         cfg_coef_we;
  wire [7:0]   cfg_coef_addr;
  wire [125:0] cfg_coef_wdata;
  wire         cfg_coef_ack;
  wire [125:0] cfg_coef_rdata;
  wire         rsp_valid;
  wire [11:0]  rsp_addr;
  wire [71:0]  rsp_data;
  wire         rsp_ready;

  fdl_config u_config (
    .clk            (clk),
    .rst            (rst),
    .scan_en        (scan_en),
    .cfg_valid      (cfg_valid),
    .cfg_write      (cfg_write),
    .cfg_addr       (cfg_addr),
    .cfg_data       (cfg_data),
    .cfg_done       (cfg_done),
    .core_idle      (core_idle),
    .buffer_empty   (buffer_empty),
    .active_now     (active_now),
    .active_mask    (active_mask),
    .line_shift     (line_shift),
    .line_delay0    (line_delay0),
    .line_frac0     (line_frac0),
    .line_delay1    (line_delay1),
    .line_frac1     (line_frac1),
    .cfg_coef_req   (cfg_coef_req),
    .cfg_coef_we    (cfg_coef_we),
    .cfg_coef_addr  (cfg_coef_addr),
    .cfg_coef_wdata (cfg_coef_wdata),
    .cfg_coef_ack   (cfg_coef_ack),
    .cfg_coef_rdata (cfg_coef_rdata),
    .rsp_valid      (rsp_valid),
    .rsp_addr       (rsp_addr),
    .rsp_data       (rsp_data),
    .rsp_ready      (rsp_ready)
  );

  // ---------------------------------------------------------------------------
  // Sequencer
  // ---------------------------------------------------------------------------
  wire        line_room;
  wire        output_idle;
  wire [7:0]  clear_address;
  wire        coef_read;
  wire [7:0]  coef_address;
  wire [4:0]  coef_word;
  wire [1:0]  coef_slot_base;
  wire        state_read;
  wire [1:0]  state_read_macro;
  wire [6:0]  state_read_address;
  wire        state_return_slot;
  wire        state_write;
  wire [1:0]  state_write_macro;
  wire [6:0]  state_write_address;
  wire        state_write_slot;
  wire [1:0]  state_write_phase;
  wire        ring_read;
  wire [1:0]  ring_read_macro;
  wire [7:0]  ring_read_address;
  wire [1:0]  ring_read_position;
  wire        ring_read_second;
  wire        ring_read_end;
  wire        ring_read_group;
  wire [11:0] ring_read_frac;
  wire [2:0]  select_valid;
  wire [2:0]  select_state;
  wire [5:0]  select_column;
  wire        select_factor_slot;
  wire        select_state_slot;
  wire [1:0]  select_residue_slot;
  wire [1:0]  select_input;
  wire [2:0]  op_valid;
  wire [2:0]  op_state;
  wire [2:0]  op_sum;
  wire [2:0]  op_first;
  wire [2:0]  op_last;
  wire [4:0]  op_shift;
  wire [2:0]  issue_line;
  wire [6:0]  issue_ts;
  wire        issue_last;
  wire [4:0]  issue_shift;

  fdl_sequencer u_sequencer (
    .clk                 (clk),
    .rst                 (rst),
    .next_valid          (next_valid),
    .next_id             (next_id),
    .next_ts             (next_ts),
    .next_last           (next_last),
    .next_first          (next_first),
    .next_take           (next_take),
    .issue_done          (issue_done),
    .issue_near_end      (issue_near_end),
    .line_shift          (line_shift),
    .line_delay0         (line_delay0),
    .line_frac0          (line_frac0),
    .line_delay1         (line_delay1),
    .line_frac1          (line_frac1),
    .line_room           (line_room),
    .output_idle         (output_idle),
    .zero_hold           (zero_hold),
    .ring_reads_due      (ring_reads_due),
    .clearing            (clearing),
    .clear_address       (clear_address),
    .core_idle           (core_idle),
    .coef_read           (coef_read),
    .coef_address        (coef_address),
    .coef_word           (coef_word),
    .coef_slot_base      (coef_slot_base),
    .state_read          (state_read),
    .state_read_macro    (state_read_macro),
    .state_read_address  (state_read_address),
    .state_return_slot   (state_return_slot),
    .state_write         (state_write),
    .state_write_macro   (state_write_macro),
    .state_write_address (state_write_address),
    .state_write_slot    (state_write_slot),
    .state_write_phase   (state_write_phase),
    .ring_read           (ring_read),
    .ring_read_macro     (ring_read_macro),
    .ring_read_address   (ring_read_address),
    .ring_read_position  (ring_read_position),
    .ring_read_second    (ring_read_second),
    .ring_read_end       (ring_read_end),
    .ring_read_group     (ring_read_group),
    .ring_read_frac      (ring_read_frac),
    .select_valid        (select_valid),
    .select_state        (select_state),
    .select_column       (select_column),
    .select_factor_slot  (select_factor_slot),
    .select_state_slot   (select_state_slot),
    .select_residue_slot (select_residue_slot),
    .select_input        (select_input),
    .op_valid            (op_valid),
    .op_state            (op_state),
    .op_sum              (op_sum),
    .op_first            (op_first),
    .op_last             (op_last),
    .op_shift            (op_shift),
    .issue_line          (issue_line),
    .issue_ts            (issue_ts),
    .issue_last          (issue_last),
    .issue_shift         (issue_shift)
  );

  // ---------------------------------------------------------------------------
  // Coefficient stage, state store, ring buffer, interpolator
  // ---------------------------------------------------------------------------
  wire [107:0] op_coef;
  wire [143:0] op_x;
  wire [143:0] op_u;
  wire         interp_valid;
  wire [71:0]  interp_w0;
  wire [71:0]  interp_w1;
  wire [11:0]  interp_frac;
  wire         interp_end;
  wire         interp_group;
  wire         input_valid;
  wire         input_end;
  wire         input_group;
  wire [1:0]   input_phase;
  wire [23:0]  input_data;
  wire [5:0]   state_valid;
  wire [143:0] state_data;
  wire [5:0]   sum_valid;
  wire [5:0]   sum_sel;
  wire [287:0] sum_data;
  wire         wave_valid;
  wire         wave_ready;
  wire [3:0]   wave_slot;
  wire [6:0]   wave_ts;
  wire         wave_final;
  wire [71:0]  wave_data;

  fdl_coef_stage u_coef_stage (
    .clk                 (clk),
    .rst                 (rst),
    .scan_en             (scan_en),
    .core_idle           (core_idle),
    .coef_read           (coef_read),
    .coef_address        (coef_address),
    .coef_word           (coef_word),
    .coef_slot_base      (coef_slot_base),
    .select_valid        (select_valid),
    .select_state        (select_state),
    .select_column       (select_column),
    .select_factor_slot  (select_factor_slot),
    .select_residue_slot (select_residue_slot),
    .cfg_coef_req        (cfg_coef_req),
    .cfg_coef_we         (cfg_coef_we),
    .cfg_coef_addr       (cfg_coef_addr),
    .cfg_coef_wdata      (cfg_coef_wdata),
    .cfg_coef_ack        (cfg_coef_ack),
    .cfg_coef_rdata      (cfg_coef_rdata),
    .op_coef             (op_coef)
  );

  fdl_state_store u_state_store (
    .clk                 (clk),
    .rst                 (rst),
    .scan_en             (scan_en),
    .clearing            (clearing),
    .clear_address       (clear_address[6:0]),
    .state_read          (state_read),
    .state_read_macro    (state_read_macro),
    .state_read_address  (state_read_address),
    .state_return_slot   (state_return_slot),
    .state_write         (state_write),
    .state_write_macro   (state_write_macro),
    .state_write_address (state_write_address),
    .state_write_slot    (state_write_slot),
    .state_write_phase   (state_write_phase),
    .select_valid        (select_valid),
    .select_state        (select_state),
    .select_column       (select_column),
    .select_state_slot   (select_state_slot),
    .select_input        (select_input),
    .voltage0            (cur_end0[71:0]),
    .voltage1            (cur_end1[71:0]),
    .input_valid         (input_valid),
    .input_end           (input_end),
    .input_group         (input_group),
    .input_phase         (input_phase),
    .input_data          (input_data),
    .state_valid         (state_valid),
    .state_data          (state_data),
    .op_x                (op_x),
    .op_u                (op_u)
  );

  fdl_ring_buffer u_ring_buffer (
    .clk                (clk),
    .rst                (rst),
    .scan_en            (scan_en),
    .clearing           (clearing),
    .clear_address      (clear_address),
    .ring_read          (ring_read),
    .ring_read_macro    (ring_read_macro),
    .ring_read_address  (ring_read_address),
    .ring_read_position (ring_read_position),
    .ring_read_second   (ring_read_second),
    .ring_read_end      (ring_read_end),
    .ring_read_group    (ring_read_group),
    .ring_read_frac     (ring_read_frac),
    .interp_valid       (interp_valid),
    .interp_w0          (interp_w0),
    .interp_w1          (interp_w1),
    .interp_frac        (interp_frac),
    .interp_end         (interp_end),
    .interp_group       (interp_group),
    .line_start         (next_take),
    .close_valid        (close_valid),
    .close_empty        (close_empty),
    .close_ts           (close_ts),
    .line_waiting       (next_valid),
    .ring_reads_due     (ring_reads_due),
    .open_pending       (open_pending),
    .zero_pending       (zero_pending),
    .zero_hold          (zero_hold),
    .wave_valid         (wave_valid),
    .wave_ready         (wave_ready),
    .wave_slot          (wave_slot),
    .wave_ts            (wave_ts),
    .wave_final         (wave_final),
    .wave_data          (wave_data)
  );

  fdl_interp u_interp (
    .clk       (clk),
    .rst       (rst),
    .scan_en   (scan_en),
    .in_valid  (interp_valid),
    .in_w0     (interp_w0),
    .in_w1     (interp_w1),
    .in_frac   (interp_frac),
    .in_end    (interp_end),
    .in_group  (interp_group),
    .out_valid (input_valid),
    .out_end   (input_end),
    .out_group (input_group),
    .out_phase (input_phase),
    .out_u     (input_data)
  );

  // ---------------------------------------------------------------------------
  // Lanes
  // ---------------------------------------------------------------------------
  // The sequencer, coefficient stage, state store and output stage run the
  // six-lane schedule: lane 3e+r serves line end e and phase r, and both ends
  // of a phase share the operation flags and the coefficient. LANES sets the
  // number of lane instances, but only LANES = 6 has a schedule. Rows left
  // without a lane return no sums.
  genvar lane;
  generate
    for (lane = 0; lane < ROWS; lane = lane + 1) begin : g_row
      if (lane >= LANES) begin : g_empty
        assign state_valid[lane]           = 1'b0;
        assign state_data[24*lane +: 24]   = 24'd0;
        assign sum_valid[lane]             = 1'b0;
        assign sum_sel[lane]               = 1'b0;
        assign sum_data[48*lane +: 48]     = 48'd0;
      end
    end

    for (lane = 0; lane < LANES && lane < ROWS; lane = lane + 1) begin : g_lane
      fdl_lane u_lane (
        .clk         (clk),
        .rst         (rst),
        .scan_en     (scan_en),
        .op_valid    (op_valid[lane % 3]),
        .op_state    (op_state[lane % 3]),
        .op_sum      (op_sum[lane % 3]),
        .op_first    (op_first[lane % 3]),
        .op_last     (op_last[lane % 3]),
        .op_x        (op_x[24*lane +: 24]),
        .op_coef     (op_coef[18*lane +: 18]),
        .op_u        (op_u[24*lane +: 24]),
        .op_shift    (op_shift),
        .state_valid (state_valid[lane]),
        .state_data  (state_data[24*lane +: 24]),
        .sum_valid   (sum_valid[lane]),
        .sum_sel     (sum_sel[lane]),
        .sum_data    (sum_data[48*lane +: 48])
      );
    end
  endgenerate

  // ---------------------------------------------------------------------------
  // Output stage
  // ---------------------------------------------------------------------------
  fdl_output u_output (
    .clk         (clk),
    .rst         (rst),
    .scan_en     (scan_en),
    .sum_valid   (sum_valid),
    .sum_sel     (sum_sel),
    .sum_data    (sum_data),
    .current0    (cur_end0[143:72]),
    .current1    (cur_end1[143:72]),
    .issue_line  (issue_line),
    .issue_ts    (issue_ts),
    .issue_last  (issue_last),
    .issue_shift (issue_shift),
    .line_start  (next_take),
    .rsp_valid   (rsp_valid),
    .rsp_addr    (rsp_addr),
    .rsp_data    (rsp_data),
    .rsp_ready   (rsp_ready),
    .hist_valid  (output_valid),
    .hist_data   (hist_data),
    .hist_ready  (hist_ready),
    .line_room   (line_room),
    .output_idle (output_idle),
    .wave_valid  (wave_valid),
    .wave_ready  (wave_ready),
    .wave_slot   (wave_slot),
    .wave_ts     (wave_ts),
    .wave_final  (wave_final),
    .wave_data   (wave_data)
  );

endmodule
