// ---------------------------------------------------------------------------
// fdl_gating_tb.sv : macro clock gate and read capture bench of fdl_unit
// ---------------------------------------------------------------------------

// ===========================================================================
// Probe records
// ===========================================================================
// The probes are bound to the macro models and to the clock gate cell, and
// find their place from their own instance path, so the bench also builds
// against a flattened design in which only those instances remain.
package fdl_gating_pkg;
  localparam int PINS     = 12;
  localparam int CAPTURES = 3;
  localparam int GATES    = 512;

  // Pins 0 to 11: ring_ram_0..2 clk, coef_ram clk, state_ram_0..3 rclk and
  // state_ram_0..3 wclk. Captures: ring buffer, coefficient stage, state store.
  int    pin_found     [PINS];
  int    pin_rises     [PINS];
  real   pin_time      [PINS];
  bit    pin_enable    [PINS];
  bit    pin_write     [PINS];
  int    pin_window    [PINS];
  int    capture_found [CAPTURES];
  int    capture_rises [CAPTURES];
  real   capture_time  [CAPTURES];

  bit    scan_window;
  int    gates;
  string gate_name     [GATES];
  int    gate_edges    [GATES];
  int    gate_rises    [GATES];

  function automatic bit contains(string text, string part);
    for (int k = 0; k + part.len() <= text.len(); k++)
      if (text.substr(k, k + part.len() - 1) == part)
        return 1'b1;
    return 1'b0;
  endfunction
endpackage

// Port 0 is the single port of an SRAM, 1 and 2 the read and write ports of
// a register file
module fdl_gating_macro_probe #(
  parameter int PORT = 0
) (
  input clk,
  input enable,
  input write
);
  import fdl_gating_pkg::*;

  int    index = -1;
  string path;

  initial begin
    path = $sformatf("%m");
    for (int m = 0; m < 3; m++)
      if (PORT == 0 && contains(path, $sformatf("ring_ram_%0d", m)))
        index = m;
    if (PORT == 0 && contains(path, "coef_ram"))
      index = 3;
    for (int m = 0; m < 4; m++)
      if (PORT != 0 && contains(path, $sformatf("state_ram_%0d", m)))
        index = 4*PORT + m;
    if (index >= 0)
      pin_found[index]++;
  end

  always @(posedge clk) begin
    if (index >= 0) begin
      pin_rises[index]++;
      pin_time[index] = $realtime;
      if (scan_window)
        pin_window[index]++;
    end
  end

  always @(enable or write or index) begin
    if (index >= 0) begin
      pin_enable[index] = enable;
      pin_write[index]  = write;
    end
  end
endmodule

module fdl_gating_gate_probe (
  input clk,
  input gclk
);
  import fdl_gating_pkg::*;

  int    index   = -1;
  int    capture = -1;
  string path;

  initial begin
    path = $sformatf("%m");
    if (gates < GATES) begin
      index            = gates;
      gate_name[index] = path;
    end
    gates++;
    if (contains(path, "u_ring_buffer.u_capture_gate"))
      capture = 0;
    if (contains(path, "u_coef_stage.u_capture_gate"))
      capture = 1;
    if (contains(path, "u_state_store.u_capture_gate"))
      capture = 2;
    if (capture >= 0)
      capture_found[capture]++;
  end

  always @(posedge clk) begin
    if (scan_window && index >= 0)
      gate_edges[index]++;
  end

  always @(posedge gclk) begin
    if (scan_window && index >= 0)
      gate_rises[index]++;
    if (capture >= 0) begin
      capture_rises[capture]++;
      capture_time[capture] = $realtime;
    end
  end
endmodule

module fdl_gating_tb;
  import fdl_gating_pkg::*;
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
  localparam int SCAN_CYCLES = 8;

  typedef struct {
    bit [95:0] data;
  } expect_t;

  fdl_model    model;
  fdl_stimulus stimulus;
  expect_t     expect_q [$];

  int    seed;
  int    cycle;
  int    cycle_limit;
  int    last_progress;
  bit    failed;
  string fail_reason;
  bit    rst_level;
  bit    scan_level;
  bit    in_reset;
  int    count_history;
  int    count_reads;

  // gate and capture state, sampled at the judging time of each cycle
  bit              scan_started;
  bit [PINS-1:0]   enable_at_edge;
  bit [7:0]        read_at_edge;
  bit [7:0]        read_before;
  bit [3:0]        rst_n_seen;
  real             edge_time;
  int              count_judged;
  int              count_enabled [PINS];
  int              count_captured [CAPTURES];

  // =========================================================================
  // Probes
  // =========================================================================
  bind fakeram7_256x256   fdl_gating_macro_probe #(.PORT(0)) gating_probe       (.clk(clk),  .enable(ce_in),  .write(we_in));
  bind fakeram_256x128    fdl_gating_macro_probe #(.PORT(0)) gating_probe       (.clk(clk),  .enable(ce_in),  .write(we_in));
  bind fakeregfile_128x64 fdl_gating_macro_probe #(.PORT(1)) gating_read_probe  (.clk(rclk), .enable(ren_in), .write(1'b0));
  bind fakeregfile_128x64 fdl_gating_macro_probe #(.PORT(2)) gating_write_probe (.clk(wclk), .enable(wen_in), .write(1'b1));
  bind ICGx1_ASAP7_75t_L  fdl_gating_gate_probe              gating_probe       (.clk(CLK),  .gclk(GCLK));

  string pin_name [PINS] = '{
    "ring_ram_0 clk", "ring_ram_1 clk", "ring_ram_2 clk", "coef_ram clk",
    "state_ram_0 rclk", "state_ram_1 rclk", "state_ram_2 rclk", "state_ram_3 rclk",
    "state_ram_0 wclk", "state_ram_1 wclk", "state_ram_2 wclk", "state_ram_3 wclk"
  };

  string enable_name [PINS] = '{
    "ce_in", "ce_in", "ce_in", "ce_in",
    "ren_in", "ren_in", "ren_in", "ren_in",
    "wen_in", "wen_in", "wen_in", "wen_in"
  };

  string capture_name [CAPTURES] = '{
    "u_ring_buffer.capture_q", "u_coef_stage.capture_q", "u_state_store.capture_q"
  };

  function automatic void fail(string reason);
    if (!failed)
      fail_reason = $sformatf("%s (test gating, cycle %0d)", reason, cycle);
    failed = 1'b1;
  endfunction

  // =========================================================================
  // Gate and capture checks
  // =========================================================================
  // Judged 0.8 period after edge k. A value sampled here is the one that the
  // design sees at edge k + 1, because inputs change only 0.2 period after
  // an edge.
  function automatic void check_gates();
    bit [3:0] group_read [CAPTURES];
    bit       reset_acted;

    if (cycle == 2) begin
      for (int p = 0; p < PINS; p++)
        if (pin_found[p] != 1)
          fail($sformatf("%0d probes found for %s", pin_found[p], pin_name[p]));
      for (int g = 0; g < CAPTURES; g++)
        if (capture_found[g] != 1)
          fail($sformatf("%0d probes found for the clock gate of %s", capture_found[g], capture_name[g]));
    end

    if (cycle >= 8 && !scan_started) begin
      count_judged++;

      // Check 1: a macro clock pin rises at edge k exactly when its port
      // enable was high at edge k, and at the edge itself
      for (int p = 0; p < PINS; p++) begin
        if (pin_rises[p] != int'(enable_at_edge[p]))
          fail($sformatf("%s rose %0d times at an edge with %s %b", pin_name[p], pin_rises[p],
                         enable_name[p], enable_at_edge[p]));
        else if (pin_rises[p] != 0 && pin_time[p] != edge_time)
          fail($sformatf("%s rose %0.3f ns after the edge of clk", pin_name[p], pin_time[p] - edge_time));
        if (enable_at_edge[p])
          count_enabled[p]++;
      end

      // Check 2: a capture register's clock rises at edge k exactly when a
      // macro of its group was read at edge k - 1. A read at an edge where
      // the internal reset acts (rst_n low two edges before) may go
      // uncaptured, because the reset drops it with the line in flight.
      group_read[0] = {1'b0, read_before[2:0]};
      group_read[1] = {3'b000, read_before[3]};
      group_read[2] = read_before[7:4];
      reset_acted   = !rst_n_seen[3];
      for (int g = 0; g < CAPTURES; g++) begin
        if (capture_rises[g] > 1)
          fail($sformatf("%s clock rose %0d times in one cycle", capture_name[g], capture_rises[g]));
        else if (capture_rises[g] != 0 && capture_time[g] != edge_time)
          fail($sformatf("%s clock rose %0.3f ns after the edge of clk", capture_name[g], capture_time[g] - edge_time));
        if ($countones(group_read[g]) > 1)
          fail($sformatf("%0d macros behind %s read at one edge", $countones(group_read[g]), capture_name[g]));
        if (capture_rises[g] != 0 && group_read[g] == 4'b0000)
          fail($sformatf("%s loaded without a read of its macros one cycle before", capture_name[g]));
        if (capture_rises[g] == 0 && group_read[g] != 4'b0000 && !reset_acted)
          fail($sformatf("read at edge %0d not captured by %s at the next edge", cycle - 1, capture_name[g]));
        if (capture_rises[g] != 0)
          count_captured[g]++;
      end
    end

    // samples for the next cycle
    for (int p = 0; p < PINS; p++) begin
      pin_rises[p]      = 0;
      enable_at_edge[p] = pin_enable[p];
    end
    for (int g = 0; g < CAPTURES; g++)
      capture_rises[g] = 0;
    read_before = read_at_edge;
    for (int p = 0; p < 8; p++)
      read_at_edge[p] = pin_enable[p] & ~pin_write[p];
    if (scan_en !== 1'b0)
      scan_started = 1'b1;
    scan_window = (scan_en === 1'b1);
    rst_n_seen  = {rst_n_seen[2:0], rst_n};
  endfunction

  // =========================================================================
  // One clock cycle
  // =========================================================================
  function automatic void drive_inputs();
    rst_n = rst_level;
    if (stimulus.offer_q.size() > 0 && stimulus.offer_q[0].release_cycle <= cycle && !scan_level) begin
      smp_valid = 1'b1;
      smp_data  = stimulus.offer_q[0].beat;
    end else begin
      smp_valid = 1'b0;
      smp_data  = stimulus.rand_beat();
    end
    hist_ready     = 1'b1;
    bcast_in_valid = 1'b0;
    bcast_in_data  = '0;
    scan_en        = scan_level;
    scan_in        = '0;
  endfunction

  function automatic void check_outputs();
    expect_t    head;
    bit [159:0] beat;

    // A reset drops accepted beats with their lines and queued beats
    if (!rst_n) begin
      if (!in_reset) begin
        in_reset = 1'b1;
        model.reset();
        expect_q.delete();
      end
    end else begin
      in_reset = 1'b0;
    end

    // The function is not judged once scan shift has started
    if (!scan_started) begin
      if (hist_valid === 1'b1 && cycle > 2) begin
        if (expect_q.size() == 0) begin
          fail($sformatf("unexpected history beat %h", hist_data));
          return;
        end
        head = expect_q.pop_front();
        if (hist_data !== head.data)
          fail($sformatf("history beat %0d: expected %h, seen %h", count_history + count_reads, head.data, hist_data));
        if (head.data[95:94] == 2'd1)
          count_reads++;
        else
          count_history++;
        last_progress = cycle;
      end

      if (smp_valid && smp_ready === 1'b1) begin
        beat = stimulus.offer_q[0].beat;
        model.accept(beat);
        if (model.error != "")
          fail($sformatf("model: %s", model.error));
        while (model.out_q.size() > 0) begin
          head.data = model.out_q.pop_front();
          expect_q.push_back(head);
        end
        void'(stimulus.offer_q.pop_front());
        last_progress = cycle;
      end
    end

    check_gates();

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

  task automatic send_all();
    while (stimulus.offer_q.size() > 0)
      @(cycle_event);
  endtask

  task automatic drain();
    while (stimulus.offer_q.size() > 0 || expect_q.size() > 0)
      @(cycle_event);
    run_cycles(20);
  endtask

  // The clear ends 257 cycles after rst_n rises, and a beat can be taken
  // from the cycle after
  task automatic pulse_reset(int length);
    rst_level = 1'b0;
    run_cycles(length);
    rst_level = 1'b1;
    run_cycles(260);
    last_progress = cycle;
  endtask

  task automatic wait_lines(int count);
    while (model.lines_processed < count)
      @(cycle_event);
  endtask

  // Coefficient reads go through the macro and its capture register
  task automatic read_coefficients();
    stimulus.offer_read(12'h000 + 12'(stimulus.rand_range(0, 231)));
    stimulus.offer_read(12'h100 + 12'(stimulus.rand_range(0, 231)));
    stimulus.offer_read(ADDR_ACTIVE_NOW);
  endtask

  // =========================================================================
  // Main
  // =========================================================================
  initial begin
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;

    model         = new();
    stimulus      = new(seed);
    failed        = 1'b0;
    fail_reason   = "";
    cycle         = 0;
    cycle_limit   = 20000;
    last_progress = 0;
    rst_level     = 1'b0;
    scan_level    = 1'b0;
    in_reset      = 1'b0;
    count_history = 0;
    count_reads   = 0;
    scan_started  = 1'b0;
    scan_window   = 1'b0;
    edge_time     = 0.0;
    count_judged  = 0;
    rst_n_seen    = '0;
    for (int p = 0; p < PINS; p++)
      count_enabled[p] = 0;
    for (int g = 0; g < CAPTURES; g++)
      count_captured[g] = 0;

    rst_n          = 1'b0;
    smp_valid      = 1'b0;
    smp_data       = '0;
    hist_ready     = 1'b1;
    bcast_in_valid = 1'b0;
    bcast_in_data  = '0;
    scan_en        = 1'b0;
    scan_in        = '0;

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
      edge_time = $realtime;
      cycle++;
      -> cycle_event;
    end
  end

  initial begin
    @(cycle_event);

    // power-up reset and memory clear
    run_cycles(8);
    pulse_reset(0);

    // full load: eight lines with coefficient reads between timesteps
    for (int line = 0; line < 8; line++)
      stimulus.offer_sane_line(line);
    stimulus.offer_write(ADDR_ACTIVE, 144'hFF);
    read_coefficients();
    send_all();
    for (int k = 0; k < 4; k++)
      stimulus.offer_timestep(-1, cycle + 4 + 1000*k);

    // Reset in the fourth timestep, while lines are in flight. The
    // coefficients stay, and the registers are written again.
    wait_lines(8*3 + 3);
    run_cycles(stimulus.rand_range(10, 60));
    if (expect_q.size() == 0)
      fail("nothing in flight at the reset");
    stimulus.offer_q.delete();
    pulse_reset(3);
    for (int line = 0; line < 8; line++)
      stimulus.offer_sane_register(line);
    stimulus.offer_write(ADDR_ACTIVE, 144'hFF);
    send_all();
    for (int k = 0; k < 2; k++)
      stimulus.offer_timestep(-1, cycle + 4 + 1000*k);
    read_coefficients();
    drain();

    // Check 3: scan shift opens every gate at every edge
    scan_level = 1'b1;
    run_cycles(SCAN_CYCLES);
    scan_level = 1'b0;
    run_cycles(4);
    if (gates == 0 || gates > GATES)
      fail($sformatf("%0d clock gates found", gates));
    for (int n = 0; n < gates && n < GATES; n++)
      if (gate_edges[n] != SCAN_CYCLES || gate_rises[n] != SCAN_CYCLES)
        fail($sformatf("%s passed %0d of %0d edges with scan_en high", gate_name[n], gate_rises[n], gate_edges[n]));
    for (int p = 0; p < PINS; p++)
      if (pin_window[p] != SCAN_CYCLES)
        fail($sformatf("%s rose at %0d of %0d edges with scan_en high", pin_name[p], pin_window[p], SCAN_CYCLES));

    if (count_history == 0)
      fail("no history beat was checked");
    for (int p = 0; p < PINS; p++)
      if (count_enabled[p] == 0)
        fail($sformatf("%s was never enabled", pin_name[p]));
    for (int g = 0; g < CAPTURES; g++)
      if (count_captured[g] == 0)
        fail($sformatf("%s never loaded", capture_name[g]));
    if (!failed) begin
      $display("SUMMARY gating: %0d cycles, %0d judged, %0d timesteps, %0d lines, %0d history beats and %0d read responses checked",
               cycle, count_judged, model.timesteps_started, model.lines_processed, count_history, count_reads);
      $display("SUMMARY gating: enabled edges ring %0d %0d %0d, coef %0d, state read %0d %0d %0d %0d, state write %0d %0d %0d %0d",
               count_enabled[0], count_enabled[1], count_enabled[2], count_enabled[3], count_enabled[4], count_enabled[5],
               count_enabled[6], count_enabled[7], count_enabled[8], count_enabled[9], count_enabled[10], count_enabled[11]);
      $display("SUMMARY gating: captures ring %0d, coef %0d, state %0d; %0d clock gates and %0d macro pins open at all %0d scan edges",
               count_captured[0], count_captured[1], count_captured[2], gates, PINS, SCAN_CYCLES);
      $display("BENCH PASS");
      $finish;
    end
  end

endmodule
