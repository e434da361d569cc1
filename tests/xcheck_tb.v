// ---------------------------------------------------------------------------
// xcheck_tb.v : four-state check of fdl_unit control outputs
// ---------------------------------------------------------------------------
`timescale 1ns / 1ps

module xcheck_tb;

  localparam real PERIOD = 1.0;

  localparam [1:0] KIND_SAMPLE = 2'd0;
  localparam [1:0] KIND_WRITE  = 2'd1;
  localparam [1:0] KIND_READ   = 2'd2;

  localparam [11:0] ADDR_ACTIVE     = 12'h200;
  localparam [11:0] ADDR_ACTIVE_NOW = 12'h201;
  localparam [11:0] ADDR_LINE0      = 12'h210;

  // =========================================================================
  // Ports
  // =========================================================================
  reg          clk;
  reg          rst_n;
  reg          smp_valid;
  wire         smp_ready;
  reg  [159:0] smp_data;
  wire         hist_valid;
  reg          hist_ready;
  wire [95:0]  hist_data;
  reg          bcast_in_valid;
  reg  [255:0] bcast_in_data;
  wire         bcast_out_valid;
  wire [255:0] bcast_out_data;
  reg          scan_en;
  reg  [7:0]   scan_in;
  wire [7:0]   scan_out;

  fdl_unit dut (
    .clk             (clk),
    .rst_n           (rst_n),
    .smp_valid       (smp_valid),
    .smp_ready       (smp_ready),
    .smp_data        (smp_data),
    .hist_valid      (hist_valid),
    .hist_ready      (hist_ready),
    .hist_data       (hist_data),
    .bcast_in_valid  (bcast_in_valid),
    .bcast_in_data   (bcast_in_data),
    .bcast_out_valid (bcast_out_valid),
    .bcast_out_data  (bcast_out_data),
    .scan_en         (scan_en),
    .scan_in         (scan_in),
    .scan_out        (scan_out)
  );

  initial begin
    clk = 1'b0;
    forever begin
      #(PERIOD / 2.0);
      clk = ~clk;
    end
  end

  // =========================================================================
  // Bench state
  // =========================================================================
  reg [159:0]    beats [0:1023];
  integer        beat_count;
  integer        beat_next;

  integer        cycle;
  integer        cycle_limit;
  integer        judge_from;
  integer        reset_cycles;
  reg            rst_level;
  reg            failed;
  integer        history_seen;
  integer        reads_seen;
  integer        accepted;
  reg            traffic;
  reg            unknown_driven;
  reg [31:0]     random_state;
  reg [8*16-1:0] unknown_input;

  // shared with the clock gate models
  reg            judging;
  integer        unknown_enables;
  string         first_gate;

  task automatic fail(input string reason);
    begin
      if (!failed) begin
        $display("XCHECK FAIL %0s in cycle %0d", reason, cycle);
      end
      failed = 1'b1;
    end
  endtask

  function automatic [31:0] next_random(input [31:0] value);
    reg [31:0] mixed;
    begin
      mixed       = value ^ (value << 13);
      mixed       = mixed ^ (mixed >> 17);
      next_random = mixed ^ (mixed << 5);
    end
  endfunction

  // =========================================================================
  // Beat encoders
  // =========================================================================
  task automatic push(input [159:0] beat);
    begin
      beats[beat_count] = beat;
      beat_count        = beat_count + 1;
    end
  endtask

  task automatic push_write(input [11:0] address, input [143:0] payload);
    push({KIND_WRITE, 2'b00, address, payload});
  endtask

  task automatic push_read(input [11:0] address);
    push({KIND_READ, 2'b00, address, 144'd0});
  endtask

  task automatic push_sample(input [3:0] tag);
    reg [143:0] payload;
    integer     word;
    begin
      for (word = 0; word < 6; word = word + 1) begin
        random_state            = next_random(random_state);
        payload[24*word +: 24]  = {{8{random_state[15]}}, random_state[15:0]};
      end
      push({KIND_SAMPLE, 10'd0, tag, payload});
    end
  endtask

  // Pole factors near 0.9 and residues below 1/64 at a shift of 16
  task automatic push_coefficients(input integer line);
    reg [143:0] payload;
    integer     word;
    integer     position;
    integer     index;
    begin
      for (word = 0; word < 29; word = word + 1) begin
        payload = 144'd0;
        for (position = 0; position < 7; position = position + 1) begin
          index        = 7 * word + position;
          random_state = next_random(random_state);
          if (index % 10 == 0) begin
            payload[18*position +: 18] = 18'd58982 + {8'd0, random_state[9:0]};
          end else begin
            payload[18*position +: 18] = {{8{random_state[9]}}, random_state[9:0]};
          end
        end
        push_write(12'd29 * line[11:0] + word[11:0], payload);
      end
    end
  endtask

  task automatic push_line_register(input integer line, input [6:0] delay0, input [11:0] fraction0,
                                    input [6:0] delay1, input [11:0] fraction1);
    reg [143:0] payload;
    begin
      payload         = 144'd0;
      payload[4:0]    = 5'd16;
      payload[14:8]   = delay0;
      payload[27:16]  = fraction0;
      payload[38:32]  = delay1;
      payload[51:40]  = fraction1;
      push_write(ADDR_LINE0 + line[11:0], payload);
    end
  endtask

  task automatic push_timestep();
    integer tag;
    begin
      for (tag = 0; tag < 4; tag = tag + 1) begin
        push_sample(tag[3:0]);
      end
    end
  endtask

  // =========================================================================
  // One cycle
  // =========================================================================
  // Inputs change 0.2 period after the rising edge and outputs are judged
  // 0.8 period after it.
  task automatic drive_inputs();
    begin
      rst_n = rst_level;

      random_state = next_random(random_state);
      smp_valid    = (beat_next < beat_count) && (random_state[2:0] != 3'd0);
      smp_data     = smp_valid ? beats[beat_next] : {random_state, random_state, random_state, random_state, random_state};
      hist_ready   = random_state[5:4] != 2'd0;

      bcast_in_valid = random_state[8];
      bcast_in_data  = {8{random_state}};
      scan_en        = 1'b0;
      scan_in        = 8'd0;

      // bad inputs of the failure cases
      if (traffic && !unknown_driven) begin
        if (unknown_input == "smp_valid" && smp_valid && smp_ready === 1'b1) begin
          smp_valid      = 1'bx;
          unknown_driven = 1'b1;
        end
        if (unknown_input == "scan_en") begin
          scan_en        = 1'bx;
          unknown_driven = 1'b1;
        end
      end
    end
  endtask

  task automatic check_outputs();
    begin
      if (cycle == judge_from)
        $display("XCHECK judged from cycle %0d", cycle);
      if (cycle >= judge_from) begin
        judging = 1'b1;
        if (smp_ready !== 1'b0 && smp_ready !== 1'b1)
          fail("smp_ready unknown");
        if (hist_valid !== 1'b0 && hist_valid !== 1'b1)
          fail("hist_valid unknown");
        if (bcast_out_valid !== 1'b0 && bcast_out_valid !== 1'b1)
          fail("bcast_out_valid unknown");
        if (hist_valid === 1'b1 && ^hist_data === 1'bx)
          fail("hist_data unknown while hist_valid is high");
        if (unknown_enables > 0)
          fail({"unknown clock enable at ", first_gate});
      end

      if (smp_valid === 1'b1 && smp_ready === 1'b1) begin
        beat_next = beat_next + 1;
        accepted  = accepted + 1;
      end
      if (hist_valid === 1'b1 && hist_ready === 1'b1) begin
        if (hist_data[95:94] == 2'd1)
          reads_seen = reads_seen + 1;
        else
          history_seen = history_seen + 1;
      end

      if (cycle >= cycle_limit)
        fail("watchdog");
    end
  endtask

  // =========================================================================
  // Test program steps
  // =========================================================================
  task automatic wait_cycles(input integer count);
    begin
      repeat (count) @(posedge clk);
    end
  endtask

  task automatic wait_ready();
    begin
      @(posedge clk);
      while (smp_ready !== 1'b1 && !failed) @(posedge clk);
    end
  endtask

  task automatic wait_history(input integer count);
    begin
      while (history_seen + reads_seen < count && !failed) @(posedge clk);
    end
  endtask

  task automatic pulse_reset(input integer length);
    begin
      rst_level = 1'b0;
      wait_cycles(length);
      rst_level = 1'b1;
    end
  endtask

  // =========================================================================
  // Main
  // =========================================================================
  // cycle process
  initial begin
    if (!$value$plusargs("reset_cycles=%d", reset_cycles))
      reset_cycles = 4;
    if (!$value$plusargs("unknown=%s", unknown_input))
      unknown_input = "";

    beat_count     = 0;
    beat_next      = 0;
    cycle          = 0;
    cycle_limit    = 4000;
    judge_from     = 3;
    failed         = 1'b0;
    history_seen   = 0;
    reads_seen     = 0;
    accepted       = 0;
    traffic        = 1'b0;
    unknown_driven = 1'b0;
    judging        = 1'b0;
    unknown_enables = 0;
    first_gate     = "";
    random_state   = 32'h1F2E_3D4C;
    rst_level      = (reset_cycles == 0);

    rst_n          = rst_level;
    smp_valid      = 1'b0;
    smp_data       = 160'd0;
    hist_ready     = 1'b1;
    bcast_in_valid = 1'b0;
    bcast_in_data  = 256'd0;
    scan_en        = 1'b0;
    scan_in        = 8'd0;

    forever begin
      @(posedge clk);
      cycle = cycle + 1;
      #(PERIOD * 0.2);
      drive_inputs();
      #(PERIOD * 0.6);
      check_outputs();
      if (failed) begin
        $fatal(1, "four-state check failed");
      end
    end
  end

  // test program, acting at each rising edge
  initial begin
    // power-up reset with every input known
    wait_cycles(reset_cycles);
    rst_level = 1'b1;
    wait_ready();
    traffic = 1'b1;

    // two lines configured, read back, then three timesteps
    push_coefficients(0);
    push_coefficients(1);
    push_line_register(0, 7'd1, 12'd1000, 7'd2, 12'd3000);
    push_line_register(1, 7'd2, 12'd0, 7'd1, 12'd4095);
    push_write(ADDR_ACTIVE, 144'h03);
    push_read(ADDR_ACTIVE);
    push_read(ADDR_LINE0 + 12'd1);
    push_read(12'd5);
    push_read(12'h100 | 12'd5);
    push_timestep();
    push_timestep();
    push_sample(4'd4);
    push_sample(4'd5);
    push({2'd3, 158'd0});
    push_sample(4'd0);
    push_sample(4'd1);
    push_read(ADDR_ACTIVE_NOW);
    push_sample(4'd2);
    push_sample(4'd3);
    wait_history(4 + 2 * 3 * 2 + 1);

    // reset while a timestep is in flight, then one more timestep
    push_timestep();
    wait_history(4 + 2 * 3 * 2 + 1 + 1);
    pulse_reset(2);
    beat_next = beat_count;
    wait_ready();
    push_write(ADDR_ACTIVE, 144'h03);
    push_timestep();
    push_read(ADDR_LINE0);
    wait_history(history_seen + reads_seen + 2 * 2 + 1);
    wait_cycles(20);

    if (history_seen < 17 || reads_seen < 6)
      fail("too few history beats or read responses");
    if (!failed) begin
      $display("XCHECK %0d cycles, %0d beats accepted, %0d history beats, %0d read responses",
               cycle, accepted, history_seen, reads_seen);
      $display("XCHECK PASS");
      $finish(0);
    end
    $fatal(1, "four-state check failed");
  end

endmodule
