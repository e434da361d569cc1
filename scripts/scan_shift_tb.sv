// ---------------------------------------------------------------------------
// scan_shift_tb.sv : shift test through every scan chain
// ---------------------------------------------------------------------------
`timescale 1ps / 1ps

module scan_shift_tb;

  localparam int CHAINS = 8;
  localparam int PERIOD = 10000;

  // -------------------------------------------------------------------------
  // Design under test
  // -------------------------------------------------------------------------
  logic         clk = 1'b0;
  logic         rst_n;
  logic         smp_valid;
  logic [159:0] smp_data;
  logic         hist_ready;
  logic         bcast_in_valid;
  logic [255:0] bcast_in_data;
  logic         scan_en;
  logic [7:0]   scan_in;

  wire          smp_ready;
  wire          hist_valid;
  wire  [95:0]  hist_data;
  wire          bcast_out_valid;
  wire  [255:0] bcast_out_data;
  wire  [7:0]   scan_out;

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

  always #(PERIOD / 2) clk = ~clk;

  // -------------------------------------------------------------------------
  // Chain lengths and inversions from the netlist trace
  // -------------------------------------------------------------------------
  int chains;
  int length [CHAINS];
  int invert [CHAINS];
  int longest;

  initial begin
    if (!$value$plusargs("chains=%d", chains)) begin
      $fatal(1, "SCAN SHIFT FAIL: no +chains given");
    end
    if (chains != CHAINS) begin
      $fatal(1, "SCAN SHIFT FAIL: the netlist has %0d chains, the testbench drives %0d", chains, CHAINS);
    end
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), length[chain]) ||
          !$value$plusargs($sformatf("invert%0d=%%d", chain), invert[chain])) begin
        $fatal(1, "SCAN SHIFT FAIL: no length or inversion given for chain %0d", chain);
      end
      if (length[chain] < 1) begin
        $fatal(1, "SCAN SHIFT FAIL: chain %0d has no flops", chain);
      end
      longest = (length[chain] > longest) ? length[chain] : longest;
    end
  end

  // -------------------------------------------------------------------------
  // Patterns
  // -------------------------------------------------------------------------
  // One xorshift sequence a chain, seeded apart, so a chain that reads its
  // neighbour's input fails too
  logic [31:0] state [CHAINS];
  bit          sent  [CHAINS][$];

  function automatic logic next_bit(int chain);
    state[chain] ^= state[chain] << 13;
    state[chain] ^= state[chain] >> 17;
    state[chain] ^= state[chain] << 5;
    return state[chain][0];
  endfunction

  // Functional inputs toggle at random, since shift must ignore them
  task automatic drive_inputs();
    {rst_n, smp_valid, hist_ready, bcast_in_valid} = 4'($urandom());
    for (int word = 0; word < 5; word++) begin
      smp_data[word * 32 +: 32] = $urandom();
    end
    for (int word = 0; word < 8; word++) begin
      bcast_in_data[word * 32 +: 32] = $urandom();
    end
    for (int chain = 0; chain < CHAINS; chain++) begin
      scan_in[chain] = next_bit(chain);
      sent[chain].push_back(scan_in[chain]);
    end
  endtask

  // -------------------------------------------------------------------------
  // Shift and compare
  // -------------------------------------------------------------------------
  // After rising edge k, scan_out of a chain of L flops shows the bit that
  // was applied before edge k - L + 1, inverted once per inversion on the way
  int compared   [CHAINS];
  int mismatches [CHAINS];
  int first_miss [CHAINS];

  task automatic compare(int edge_index);
    for (int chain = 0; chain < CHAINS; chain++) begin
      int  source;
      bit  expected;
      source = edge_index - length[chain] + 1;
      if (source >= 0) begin
        expected = sent[chain][source] ^ invert[chain][0];
        compared[chain]++;
        if (scan_out[chain] !== expected) begin
          if (mismatches[chain] == 0) begin
            first_miss[chain] = edge_index;
          end
          mismatches[chain]++;
        end
      end
    end
  endtask

  initial begin
    int cycles;
    int failed;

    #1;
    for (int chain = 0; chain < CHAINS; chain++) begin
      state[chain]      = 32'h9e37_79b9 ^ (32'h0101_0101 * (chain + 1));
      compared[chain]   = 0;
      mismatches[chain] = 0;
      first_miss[chain] = -1;
    end

    // Each chain is compared over more than its own length, once its
    // unknown start state has left
    cycles  = 2 * longest + 64;
    scan_en = 1'b1;
    drive_inputs();
    for (int edge_index = 0; edge_index < cycles; edge_index++) begin
      @(negedge clk);
      compare(edge_index);
      drive_inputs();
    end

    failed = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (mismatches[chain] > 0 || compared[chain] < length[chain]) begin
        failed++;
        $display("Chain %0d: %5d flops, %s, %0d bits compared, %0d wrong, first after edge %0d  FAIL",
                 chain, length[chain], invert[chain] ? "inverting" : "not inverting",
                 compared[chain], mismatches[chain], first_miss[chain]);
      end else begin
        $display("Chain %0d: %5d flops, %s, %0d bits compared, 0 wrong  PASS",
                 chain, length[chain], invert[chain] ? "inverting" : "not inverting", compared[chain]);
      end
    end
    if (failed > 0) begin
      $fatal(1, "SCAN SHIFT FAIL: %0d of %0d chains", failed, CHAINS);
    end
    $display("SCAN SHIFT PASS");
    $finish;
  end

endmodule
