// ---------------------------------------------------------------------------
// fdl_turnaround_tb.sv : timestep turnaround bench of fdl_unit
// ---------------------------------------------------------------------------
module fdl_turnaround_tb;
  import fdl_model_pkg::*;
  import fdl_stimulus_pkg::*;

  // =========================================================================
  // Clock and ports
  // =========================================================================
  real period_ns;

  logic         clk;
  logic         rst_n;
  logic         smp_valid;
  logic         smp_ready;
  logic [159:0] smp_data;
  logic         hist_valid;
  logic         hist_ready;
  logic [95:0]  hist_data;
  logic         bcast_in_valid;
  logic [255:0] bcast_in_data;
  logic         bcast_out_valid;
  logic [255:0] bcast_out_data;
  logic         scan_en;
  logic [7:0]   scan_in;
  logic [7:0]   scan_out;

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
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 1.0;
    clk = 1'b0;
    forever begin
      #(period_ns / 2.0);
      clk = ~clk;
    end
  end

  // =========================================================================
  // Bench state
  // =========================================================================
  // The first beat of a timestep is offered a set number of cycles after the
  // last sample beat of the timestep before was accepted, so that the next
  // timestep arrives at every step of the previous line's output and ring
  // write-back. A line whose last beat is accepted after every earlier
  // history beat has left meets no contention, and its end 1 beat must leave
  // within 112 cycles.
  localparam int LATENCY_LIMIT = 112;

  typedef struct {
    bit [95:0] data;
    int        accept_cycle;
    bit        free;
  } expect_t;

  fdl_model    model;
  fdl_stimulus stimulus;
  expect_t     expect_q [$];

  string test_name;
  string case_name;
  int    seed;
  int    cycle;
  int    cycle_limit;
  int    last_progress;
  bit    failed;
  string fail_reason;
  bit    rst_level;
  int    last_sample_cycle;
  bit    history_stalled;
  bit    random_stalls;
  int    stall_left;
  int    count_history;
  int    count_free;
  int    worst_free_latency;

  function automatic void fail(string reason);
    if (!failed)
      fail_reason = $sformatf("%s (test %s, cycle %0d)", reason, test_name, cycle);
    failed = 1'b1;
  endfunction

  // =========================================================================
  // One clock cycle
  // =========================================================================
  function automatic void drive_inputs();
    rst_n = rst_level;
    if (stimulus.offer_q.size() > 0 && stimulus.offer_q[0].release_cycle <= cycle) begin
      smp_valid = 1'b1;
      smp_data  = stimulus.offer_q[0].beat;
    end else begin
      smp_valid = 1'b0;
      smp_data  = stimulus.rand_beat();
    end
    if (random_stalls) begin
      if (stall_left > 0)
        stall_left--;
      else if (stimulus.rand_range(0, 300) == 0)
        stall_left = stimulus.rand_range(1, 600);
      history_stalled = (stall_left > 0);
    end
    hist_ready     = ~history_stalled;
    bcast_in_valid = 1'b0;
    bcast_in_data  = '0;
    scan_en        = 1'b0;
    scan_in        = '0;
  endfunction

  function automatic void check_outputs();
    expect_t    head;
    bit [159:0] beat;
    int         latency;

    // history stream
    if (hist_valid === 1'b1 && cycle > 2) begin
      if (expect_q.size() == 0) begin
        fail($sformatf("unexpected history beat %h", hist_data));
        return;
      end
      head = expect_q[0];
      if (hist_data !== head.data)
        fail($sformatf("history beat %0d: expected %h, seen %h", count_history, head.data, hist_data));
      if (hist_ready) begin
        void'(expect_q.pop_front());
        count_history++;
        last_progress = cycle;
        if (head.data[95:94] == 2'd0 && head.data[72] && head.free) begin
          latency = cycle - head.accept_cycle;
          count_free++;
          if (latency > worst_free_latency)
            worst_free_latency = latency;
          if (latency > LATENCY_LIMIT)
            fail($sformatf("line %0d left %0d cycles after its last beat, limit %0d", head.data[75:73], latency, LATENCY_LIMIT));
        end
      end
    end

    // sample stream
    if (smp_valid && smp_ready === 1'b1) begin
      beat = stimulus.offer_q[0].beat;
      head.free = (expect_q.size() == 0) && !history_stalled && !random_stalls;
      model.accept(beat);
      if (model.error != "")
        fail($sformatf("model: %s", model.error));
      while (model.out_q.size() > 0) begin
        head.data         = model.out_q.pop_front();
        head.accept_cycle = cycle;
        expect_q.push_back(head);
      end
      void'(stimulus.offer_q.pop_front());
      if (beat[159:158] == KIND_SAMPLE)
        last_sample_cycle = cycle;
      last_progress = cycle;
    end

    // watchdog
    if (cycle >= cycle_limit)
      fail($sformatf("watchdog: run longer than %0d cycles", cycle_limit));
    if (cycle - last_progress > 3000)
      fail("watchdog: no beat moved for 3000 cycles");
  endfunction

  // =========================================================================
  // Test program steps
  // =========================================================================
  event cycle_event;

  task automatic run_cycles(int count);
    repeat (count)
      @(cycle_event);
  endtask

  task automatic drain();
    while (stimulus.offer_q.size() > 0 || expect_q.size() > 0)
      @(cycle_event);
    run_cycles(20);
  endtask

  // Beats of the given tags, the first offered a number of cycles after the
  // last sample beat before it
  task automatic beats(int tags [$], int delay);
    while (stimulus.offer_q.size() > 0)
      @(cycle_event);
    foreach (tags[k])
      stimulus.offer_sample(tags[k], 16, 13, -1, (k == 0) ? last_sample_cycle + delay : 0);
  endtask

  task automatic sweep(int tags [$], int first_delay, int last_delay, int stride);
    for (int delay = first_delay; delay <= last_delay; delay += stride)
      beats(tags, delay);
  endtask

  // Two lines of one timestep, the second line's beats offered so that it
  // is taken at each window boundary of the first
  task automatic follow(int first_tags [$], int second_tags [$]);
    for (int delay = 76; delay <= 96; delay++) begin
      beats(first_tags, 150);
      beats(second_tags, delay);
    end
  endtask

  // =========================================================================
  // Runs
  // =========================================================================
  task automatic test_turnaround();
    // Delays of one and two timesteps, so that every line reads the words
    // that the timestep before has just written
    for (int line = 0; line < 8; line++) begin
      stimulus.offer_coefficients(line, STYLE_SANE, 16);
      stimulus.offer_line_register(line, 16, 1, stimulus.rand_range(0, 4095), stimulus.rand_range(1, 2), stimulus.rand_range(0, 4095));
    end

    // line 0 alone: six zero groups after its last wave
    stimulus.offer_write(ADDR_ACTIVE, 144'h01);
    beats('{0, 1}, 0);
    sweep('{0, 1}, 92, 130, 1);

    // line 7 alone, and lines 0 and 7
    stimulus.offer_write(ADDR_ACTIVE, 144'h80);
    beats('{14, 15}, 200);
    sweep('{14, 15}, 96, 124, 2);
    stimulus.offer_write(ADDR_ACTIVE, 144'h81);
    beats('{0, 1, 14, 15}, 200);
    sweep('{0, 1, 14, 15}, 96, 124, 4);

    // Line 1 sends only its even beat, which is discarded, so line 0 is not
    // flagged last and the next timestep closes the ring words. Every delay
    // is offered, so that the next line meets each cycle between the history
    // beat of line 0 and its end 1 wave.
    stimulus.offer_write(ADDR_ACTIVE, 144'h03);
    beats('{0, 1, 2}, 200);
    sweep('{0, 1, 2}, 96, 124, 1);

    // A lone tag 0 between two timesteps of line 0, so that the zero words of
    // the empty timestep meet each of the walker's last writes
    stimulus.offer_write(ADDR_ACTIVE, 144'h01);
    beats('{0, 1}, 200);
    sweep('{0, 0, 1}, 96, 124, 1);

    // Line 4 opens the timestep, so its zero groups 0 and 1 wait behind the
    // ring reads of line 5 or 6, and its end 1 wave opens group 3 while they
    // do
    stimulus.offer_write(ADDR_ACTIVE, 144'h30);
    follow('{8, 9}, '{10, 11});
    stimulus.offer_write(ADDR_ACTIVE, 144'h50);
    follow('{8, 9}, '{12, 13});

    // The same 128 timesteps after lines 0 and 1 wrote the same words, so
    // that a zero group lost behind the reads would leave their old waves
    // for lines 0 and 1 to read in the next timestep. The first lone odd
    // beat is discarded within the timestep before, and each later one
    // starts an empty timestep. Its words are written zero, and from the
    // second round on they replace the waves of the round before, which
    // the lines of the next two timesteps would read otherwise.
    for (int delay = 80; delay <= 86; delay++) begin
      stimulus.offer_write(ADDR_ACTIVE, 144'h33);
      beats('{0, 1, 2, 3, 8, 9, 10, 11}, 150);
      stimulus.offer_write(ADDR_ACTIVE, 144'h30);
      for (int k = 0; k < 128; k++)
        stimulus.offer_sample(15);
      beats('{8, 9}, 0);
      beats('{10, 11}, delay);
      stimulus.offer_write(ADDR_ACTIVE, 144'h33);
      beats('{0, 1, 2, 3, 8, 9, 10, 11}, 150);
    end

    // all eight lines
    stimulus.offer_write(ADDR_ACTIVE, 144'hFF);
    beats('{0, 1, 2, 3, 4, 5, 6, 7, 8, 9, 10, 11, 12, 13, 14, 15}, 200);
    sweep('{0, 1, 2, 3, 4, 5, 6, 7, 8, 9, 10, 11, 12, 13, 14, 15}, 96, 124, 7);
  endtask

  // Line 6 alone at D0 = 1, so that it reads the timestep before and the
  // one before that
  task automatic line_six(int d1, int f1);
    stimulus.offer_coefficients(6, STYLE_SANE, 16);
    stimulus.offer_line_register(6, 16, 1, 1024, d1, f1);
    stimulus.offer_write(ADDR_ACTIVE, 144'h40);
  endtask

  // Timesteps 0 to primed-1 process line 6, and lone even beats start the
  // empty timesteps up to 126. The words of timestep 128 and later then
  // hold the waves of line 6 from 128 timesteps before until they are
  // written again. Timestep 127 processes line 6 once more.
  task automatic ring_history(int primed);
    for (int k = 0; k < primed; k++)
      stimulus.offer_tags('{12, 13});
    for (int k = primed; k < 127; k++)
      stimulus.offer_sample(12);
    stimulus.offer_tags('{12, 13});
  endtask

  // Each case leaves timesteps from 128 on without a processed line, and
  // the line 6 after them reads their words
  task automatic test_empty();
    case (case_name)
      // the even beat discarded by the next timestep start
      "discarded": begin
        line_six(1, 0);
        ring_history(1);
        stimulus.offer_sample(12);
        stimulus.offer_tags('{12, 13});
      end

      // both beats under a mask of 0
      "inactive": begin
        line_six(1, 0);
        ring_history(1);
        stimulus.offer_write(ADDR_ACTIVE, 144'h00);
        stimulus.offer_tags('{12, 13});
        stimulus.offer_write(ADDR_ACTIVE, 144'h40);
        stimulus.offer_tags('{12, 13});
      end

      // a lone odd beat
      "odd": begin
        line_six(1, 0);
        ring_history(1);
        stimulus.offer_sample(13);
        stimulus.offer_tags('{12, 13});
      end

      // three empty timesteps in a row
      "several": begin
        line_six(2, 2048);
        ring_history(3);
        for (int k = 0; k < 3; k++)
          stimulus.offer_sample(12);
        stimulus.offer_tags('{12, 13});
      end

      // Beats of the inactive line 0 start four timesteps back to back.
      // The first three stay empty, and line 6 follows at once in the
      // fourth.
      "consecutive": begin
        line_six(2, 2048);
        ring_history(3);
        stimulus.offer_tags('{0, 0, 0, 0, 12, 13});
      end

      // After 128 timesteps of line 6, a lone odd beat leaves every second
      // timestep empty. The beat that closes it comes 0 to 120 cycles
      // later in steps of 3, so that the zero words meet every phase of
      // the ring reads and write-back of the line before.
      "closing": begin
        line_six(2, 2048);
        ring_history(127);
        for (int delay = 0; delay <= 120; delay += 3) begin
          beats('{13}, 0);
          beats('{12, 13}, delay);
        end
      end

      default: fail($sformatf("unknown case %s", case_name));
    endcase
  endtask

  // Lines at a shift of 16 with delays of one or two timesteps
  task automatic configure_lines(bit [7:0] lines);
    for (int line = 0; line < 8; line++)
      if (lines[line]) begin
        stimulus.offer_coefficients(line, STYLE_SANE, 16);
        set_delays(line, stimulus.rand_range(1, 2), stimulus.rand_range(1, 2));
      end
  endtask

  // The fraction of group 1 is never 0, so that the older word of its pair
  // counts in the result
  task automatic set_delays(int line, int d0, int d1);
    stimulus.offer_line_register(line, 16, d0, stimulus.rand_range(0, 4095), d1, stimulus.rand_range(1, 4095));
  endtask

  task automatic timesteps(int count);
    for (int k = 0; k < count; k++)
      stimulus.offer_timestep();
  endtask

  // Lines 0 to 3 at D0 = 1 and D1 = 2 after 128 timesteps of every line,
  // then timestep m with lines 0 and 7 active. Tag 14 of m is discarded by
  // the tag 0 after it, so m ends without the last line that would close
  // its words.
  task automatic open_timestep();
    configure_lines(8'hFF);
    for (int line = 0; line < 4; line++)
      set_delays(line, 1, 2);
    stimulus.offer_write(ADDR_ACTIVE, 144'hFF);
    timesteps(128);
    stimulus.offer_write(ADDR_ACTIVE, 144'h81);
    timesteps(1);
    for (int tag = 0; tag < 15; tag++)
      stimulus.offer_sample(tag);
    stimulus.offer_write(ADDR_ACTIVE, 144'h00);
  endtask

  // In each case a line reads ring words at an address that another
  // timestep near it writes as well, so a write out of order gives a wrong
  // history beat
  task automatic test_order();
    case (case_name)
      // Line 5 of timestep n waits for room in the history queue while the
      // empty timestep n+1 is closed. The zero words of n+1 take the address
      // of n-127, which line 5 reads at D1 = 126.
      "stalled": begin
        configure_lines(8'hFF);
        set_delays(5, 1, 126);
        stimulus.offer_write(ADDR_ACTIVE, 144'hFF);
        timesteps(130);
        drain();

        // line 5 of n-2 and n-1 fills the history queue
        history_stalled = 1'b1;
        stimulus.offer_write(ADDR_ACTIVE, 144'h20);
        timesteps(2);

        // line 5 of n, then n+1 empty and closed
        stimulus.offer_sample(0);
        stimulus.offer_write(ADDR_ACTIVE, 144'h00);
        for (int tag = 1; tag < 16; tag++)
          stimulus.offer_sample(tag);
        timesteps(1);
        stimulus.offer_sample(0);

        while (stimulus.offer_q.size() > 0)
          @(cycle_event);
        run_cycles(200);
        history_stalled = 1'b0;
      end

      // Line 1 alone opens timestep n and is taken 102 cycles after line 3
      // of n-1. Before that a lone odd beat and a tag 0 close the empty
      // timestep n+1, whose zero words line 1 reads at D1 = 126.
      "waiting": begin
        configure_lines(8'h0F);
        set_delays(1, 1, 126);
        stimulus.offer_write(ADDR_ACTIVE, 144'h0F);
        for (int k = 0; k < 130; k++)
          stimulus.offer_tags('{0, 1, 2, 3, 4, 5, 6, 7});
        stimulus.offer_tags('{2, 3, 1, 0});
      end

      // After 128 empty timesteps line 0 reads the zero words of m+128 at
      // D0 = 1, which the words of m must not overwrite
      "long": begin
        open_timestep();
        timesteps(128);
        stimulus.offer_write(ADDR_ACTIVE, 144'h0F);
        timesteps(1);
      end

      // After 127 empty timesteps line 1 opens m+128, which has the
      // timestep number of m, so the words of m must be closed first. Line
      // 0 reads the words of m+128 three timesteps later at D1 = 2.
      "aliased": begin
        open_timestep();
        timesteps(127);
        stimulus.offer_write(ADDR_ACTIVE, 144'h0E);
        timesteps(3);
        stimulus.offer_write(ADDR_ACTIVE, 144'h81);
        timesteps(1);
      end

      default: fail($sformatf("unknown case %s", case_name));
    endcase
  endtask


  // Delays biased to the ends of the range, where a line reads the words
  // that the timestep before or the one 127 back wrote
  function automatic int ring_delay();
    case (stimulus.rand_range(0, 5))
      0:       return 1;
      1:       return 2;
      2:       return 126;
      3:       return 125;
      4:       return stimulus.rand_range(120, 126);
      default: return stimulus.rand_range(1, 126);
    endcase
  endfunction

  task automatic ring_lines();
    for (int line = 0; line < 8; line++)
      stimulus.offer_line_register(line, 16, ring_delay(), stimulus.rand_range(0, 4095), ring_delay(),
                                   stimulus.rand_range(1, 4095));
  endtask

  // Random rounds after 130 timesteps of every line: mask writes, new
  // delays, runs of empty timesteps (up to 300), and timesteps in which each
  // line is processed, sends one beat only or none, offered 0 to 260 cycles
  // after the last sample beat
  task automatic test_ring();
    int kind;
    int count;
    int style;
    int delay;
    int outcome;
    bit first;

    for (int line = 0; line < 8; line++)
      stimulus.offer_coefficients(line, STYLE_SANE, 16);
    ring_lines();
    stimulus.offer_write(ADDR_ACTIVE, 144'hFF);
    timesteps(130);
    drain();
    random_stalls = $test$plusargs("stall");

    for (int round = 0; round < 500; round++) begin
      kind = stimulus.rand_range(0, 19);
      if (kind < 2) begin
        stimulus.offer_write(ADDR_ACTIVE, stimulus.chance(15) ? 144'h00 : 144'(stimulus.rand_range(1, 255)));
      end else if (kind < 3) begin
        ring_lines();
      end else if (kind < 5) begin
        count = stimulus.chance(30) ? stimulus.rand_range(120, 300) : stimulus.rand_range(1, 10);
        style = stimulus.rand_range(0, 3);
        for (int k = 0; k < count; k++)
          case (style)
            0:       stimulus.offer_sample(0);
            1:       stimulus.offer_sample(stimulus.rand_range(0, 15));
            2:       stimulus.offer_sample(15);
            default: stimulus.offer_sample(1);
          endcase
      end else begin
        first = 1'b1;
        delay = stimulus.rand_range(0, 260);
        for (int line = 0; line < 8; line++) begin
          outcome = stimulus.rand_range(0, 9);
          if (outcome < 6) begin
            stimulus.offer_sample(2*line, 16, 13, -1, first ? last_sample_cycle + delay : 0);
            stimulus.offer_sample(2*line + 1);
            first = 1'b0;
          end else if (outcome == 6) begin
            stimulus.offer_sample(2*line, 16, 13, -1, first ? last_sample_cycle + delay : 0);
            first = 1'b0;
          end else if (outcome == 7) begin
            stimulus.offer_sample(2*line + 1, 16, 13, -1, first ? last_sample_cycle + delay : 0);
            first = 1'b0;
          end
        end
        if (first)
          stimulus.offer_sample(0, 16, 13, -1, last_sample_cycle + delay);
      end
      while (stimulus.offer_q.size() > 40)
        @(cycle_event);
    end

    while (stimulus.offer_q.size() > 0)
      @(cycle_event);
    random_stalls   = 1'b0;
    history_stalled = 1'b0;
  endtask

  // =========================================================================
  // Main
  // =========================================================================
  initial begin
    if (!$value$plusargs("test=%s", test_name))
      test_name = "turnaround";
    if (!$value$plusargs("case=%s", case_name))
      case_name = "discarded";

    model              = new();
    if (!$value$plusargs("seed=%d", seed))
      seed = 7;
    stimulus           = new(seed);
    failed             = 1'b0;
    fail_reason        = "";
    cycle              = 0;
    cycle_limit        = (test_name == "order" || test_name == "ring") ? 400000 : 60000;
    last_progress      = 0;
    rst_level          = 1'b0;
    last_sample_cycle  = 0;
    history_stalled    = 1'b0;
    random_stalls      = 1'b0;
    stall_left         = 0;
    count_history      = 0;
    count_free         = 0;
    worst_free_latency = 0;
    rst_n              = 1'b0;
    smp_valid          = 1'b0;
    smp_data           = '0;
    hist_ready         = 1'b1;
    bcast_in_valid     = 1'b0;
    bcast_in_data      = '0;
    scan_en            = 1'b0;
    scan_in            = '0;

    @(posedge clk);
    cycle = 1;
    -> cycle_event;
    forever begin
      #(period_ns * 0.2);
      drive_inputs();
      #(period_ns * 0.6);
      check_outputs();
      if (failed) begin
        $display("BENCH FAIL %s", fail_reason);
        $finish;
      end
      @(posedge clk);
      cycle++;
      -> cycle_event;
    end
  end

  initial begin
    @(cycle_event);

    // power-up reset and memory clear
    run_cycles(8);
    rst_level = 1'b1;
    run_cycles(260);

    case (test_name)
      "turnaround": test_turnaround();
      "empty":      test_empty();
      "order":      test_order();
      "ring":       test_ring();
      default:      fail($sformatf("unknown test %s", test_name));
    endcase
    drain();

    if (count_free == 0)
      fail("no line was measured without contention");
    if (!failed) begin
      $display("SUMMARY %s: %0d cycles, %0d timesteps, %0d lines, %0d history beats checked",
               test_name, cycle, model.timesteps_started, model.lines_processed, count_history);
      $display("SUMMARY %s: %0d end 1 beats without contention, worst latency %0d cycles",
               test_name, count_free, worst_free_latency);
      $display("BENCH PASS");
      $finish;
    end
  end

endmodule
