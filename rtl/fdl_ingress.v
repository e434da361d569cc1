// ---------------------------------------------------------------------------
// fdl_ingress.v : sample stream decode, pairing and timesteps
// ---------------------------------------------------------------------------
module fdl_ingress (
  input          clk,
  input          rst,
  input          scan_en,
  input          smp_valid,
  input          smp_ready,
  input  [159:0] smp_data,
  output         ingress_ready,
  output         line_valid,
  output [2:0]   line_id,
  output [6:0]   line_ts,
  output         line_last,
  output         line_first,
  output [143:0] line_end0,
  output [143:0] line_end1,
  input          line_ready,
  output         cfg_valid,
  output         cfg_write,
  output [11:0]  cfg_addr,
  output [143:0] cfg_data,
  input          cfg_done,
  input  [7:0]   active_mask,
  output [7:0]   active_now,
  output         close_valid,
  output         close_empty,
  output [6:0]   close_ts,
  input          open_pending,
  input          zero_pending
);

  localparam [1:0] KIND_SAMPLE = 2'd0;
  localparam [1:0] KIND_WRITE  = 2'd1;
  localparam [1:0] KIND_READ   = 2'd2;

  wire beat_gclk;
  wire pending_gclk;

  // ---------------------------------------------------------------------------
  // Beat register
  // ---------------------------------------------------------------------------
  // The register is loaded in every cycle in which it is empty, so its clock
  // enable never waits for smp_valid from the port. The valid bit records
  // whether a beat was transferred.
  reg         ready_q;
  reg         beat_valid_q;
  reg [1:0]   beat_kind_q;
  reg [11:0]  beat_address_q;
  reg [143:0] beat_payload_q;

  fdl_clock_gate u_beat_gate (
    .clk     (clk),
    .enable  (ready_q),
    .scan_en (scan_en),
    .gclk    (beat_gclk)
  );

  always @(posedge beat_gclk) begin
    beat_kind_q    <= smp_data[159:158];
    beat_address_q <= smp_data[155:144];
    beat_payload_q <= smp_data[143:0];
  end

  // ---------------------------------------------------------------------------
  // Decode
  // ---------------------------------------------------------------------------
  reg         seen_q;
  reg [3:0]   previous_tag_q;
  reg [6:0]   timestep_q;
  reg         line_seen_q;
  reg         last_seen_q;
  reg [7:0]   active_now_q;
  reg         pending_valid_q;
  reg [2:0]   pending_line_q;
  reg [143:0] pending_payload_q;

  wire       is_sample   = beat_kind_q == KIND_SAMPLE;
  wire       is_config   = (beat_kind_q == KIND_WRITE) | (beat_kind_q == KIND_READ);
  wire [3:0] tag         = beat_address_q[3:0];
  wire [2:0] line        = tag[3:1];
  wire       end_one     = tag[0];
  wire       starts      = ~seen_q | (tag <= previous_tag_q);
  wire [7:0] mask_in_use = starts ? active_mask : active_now_q;
  wire       line_active = mask_in_use[line];
  wire       completes   = is_sample & end_one & pending_valid_q & (pending_line_q == line);
  wire       is_last     = (active_now_q >> line) == 8'd1;

  // A timestep whose last active line was not delivered is closed by the
  // ring buffer, not by that line's final wave. The ring buffer keeps one
  // close of each kind, so such a close waits behind one of its own kind.
  wire closes_open = is_sample & starts & seen_q & ~last_seen_q;
  wire close_held  = line_seen_q ? open_pending : zero_pending;

  // A completing beat leaves only when the sample buffer takes its line
  wire sample_pop = beat_valid_q & is_sample & (~completes | line_ready) & ~(closes_open & close_held);
  wire config_pop = beat_valid_q & is_config & cfg_done;
  wire other_pop  = beat_valid_q & ~is_sample & ~is_config;
  wire pop        = sample_pop | config_pop | other_pop;

  wire store_pending   = sample_pop & ~end_one & line_active;
  wire pending_next    = sample_pop ? store_pending : pending_valid_q;
  wire beat_valid_next = (beat_valid_q & ~pop) | (smp_valid & smp_ready);

  // ---------------------------------------------------------------------------
  // Ready
  // ---------------------------------------------------------------------------
  // While the first beat of a line is held, the port opens only when the
  // sample buffer can take a line. Only a delivered line closes line_ready
  // again, so the completing beat never waits inside the unit.
  wire ready_next = ~beat_valid_next & (~pending_next | line_ready);

  always @(posedge clk) begin
    if (rst) begin
      ready_q      <= 1'b0;
      beat_valid_q <= 1'b0;
    end else begin
      ready_q      <= ready_next;
      beat_valid_q <= beat_valid_next;
    end
  end

  // ---------------------------------------------------------------------------
  // Timesteps and pairing
  // ---------------------------------------------------------------------------
  always @(posedge clk) begin
    if (rst) begin
      seen_q          <= 1'b0;
      previous_tag_q  <= 4'd0;
      timestep_q      <= 7'd0;
      line_seen_q     <= 1'b0;
      last_seen_q     <= 1'b0;
      active_now_q    <= 8'd0;
      pending_valid_q <= 1'b0;
      pending_line_q  <= 3'd0;
    end else if (sample_pop) begin
      seen_q          <= 1'b1;
      previous_tag_q  <= tag;
      pending_valid_q <= store_pending;
      pending_line_q  <= line;
      if (starts) begin
        active_now_q <= active_mask;
        timestep_q   <= seen_q ? timestep_q + 7'd1 : 7'd0;
        line_seen_q  <= 1'b0;
        last_seen_q  <= 1'b0;
      end else if (completes) begin
        line_seen_q  <= 1'b1;
        last_seen_q  <= is_last;
      end
    end
  end

  fdl_clock_gate u_pending_gate (
    .clk     (clk),
    .enable  (store_pending),
    .scan_en (scan_en),
    .gclk    (pending_gclk)
  );

  always @(posedge pending_gclk) begin
    pending_payload_q <= beat_payload_q;
  end

  // ---------------------------------------------------------------------------
  // Outputs
  // ---------------------------------------------------------------------------
  assign ingress_ready = ready_q;
  assign line_valid    = beat_valid_q & completes;
  assign line_id       = line;
  assign line_ts       = timestep_q;
  assign line_last     = is_last;
  assign line_first    = ~line_seen_q;
  assign line_end0     = pending_payload_q;
  assign line_end1     = beat_payload_q;
  assign cfg_valid     = beat_valid_q & is_config;
  assign cfg_write     = beat_kind_q == KIND_WRITE;
  assign cfg_addr      = beat_address_q;
  assign cfg_data      = beat_payload_q;
  assign active_now    = active_now_q;
  assign close_valid   = sample_pop & closes_open;
  assign close_empty   = ~line_seen_q;
  assign close_ts      = timestep_q;

endmodule
