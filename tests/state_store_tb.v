// ---------------------------------------------------------------------------
// state_store_tb.v : input register file and operand holds of fdl_state_store
// ---------------------------------------------------------------------------
`timescale 1ns / 1ps

module state_store_tb;

  reg          clk;
  reg          rst;
  reg  [2:0]   select_valid;
  reg  [2:0]   select_state;
  reg  [1:0]   select_input;
  reg  [71:0]  voltage0;
  reg  [71:0]  voltage1;
  reg          input_valid;
  reg          input_end;
  reg          input_group;
  reg  [1:0]   input_phase;
  reg  [23:0]  input_data;
  wire [143:0] op_x;
  wire [143:0] op_u;

  fdl_state_store dut (
    .clk                 (clk),
    .rst                 (rst),
    .scan_en             (1'b0),
    .clearing            (1'b0),
    .clear_address       (7'd0),
    .state_read          (1'b0),
    .state_read_macro    (2'd0),
    .state_read_address  (7'd0),
    .state_return_slot   (1'b0),
    .state_write         (1'b0),
    .state_write_macro   (2'd0),
    .state_write_address (7'd0),
    .state_write_slot    (1'b0),
    .state_write_phase   (2'd0),
    .select_valid        (select_valid),
    .select_state        (select_state),
    .select_column       (6'd0),
    .select_state_slot   (1'b0),
    .select_input        (select_input),
    .voltage0            (voltage0),
    .voltage1            (voltage1),
    .input_valid         (input_valid),
    .input_end           (input_end),
    .input_group         (input_group),
    .input_phase         (input_phase),
    .input_data          (input_data),
    .state_valid         (6'd0),
    .state_data          (144'd0),
    .op_x                (op_x),
    .op_u                (op_u)
  );

  integer failures;
  integer order [0:11];
  integer index;
  integer entry;
  integer group;
  integer end_index;
  integer phase;
  reg [23:0] expected;
  reg [23:0] seen;

  initial begin
    clk = 1'b0;
    forever #0.5 clk = ~clk;
  end

  // Entry 3(2g + e) + r holds a value that names it
  function [23:0] entry_value;
    input integer number;
    begin
      entry_value = 24'hA50000 + 24'h000101 * number;
    end
  endfunction

  task write_entry;
    input integer number;
    input         valid;
    input [23:0]  value;
    begin
      @(negedge clk);
      input_valid = valid;
      input_group = number / 6;
      input_end   = (number / 3) % 2;
      input_phase = number % 3;
      input_data  = value;
      @(negedge clk);
      input_valid = 1'b0;
    end
  endtask

  // One state update select of group g on every phase, then compare
  task check_group;
    input integer which;
    begin
      @(negedge clk);
      select_valid = 3'b111;
      select_state = 3'b111;
      select_input = which + 1;
      @(negedge clk);
      select_valid = 3'b000;
      select_state = 3'b000;
      for (end_index = 0; end_index < 2; end_index = end_index + 1) begin
        for (phase = 0; phase < 3; phase = phase + 1) begin
          expected = entry_value(6 * which + 3 * end_index + phase);
          seen     = op_u[24*(3*end_index+phase) +: 24];
          if (seen !== expected) begin
            $display("STATE STORE FAIL u(%0d, %0d)[%0d] is %h, expected %h", end_index, which, phase, seen, expected);
            failures = failures + 1;
          end
        end
      end
    end
  endtask

  initial begin
    failures     = 0;
    rst          = 1'b1;
    select_valid = 3'b000;
    select_state = 3'b000;
    select_input = 2'd0;
    voltage0     = {24'h100002, 24'h100001, 24'h100000};
    voltage1     = {24'h100005, 24'h100004, 24'h100003};
    input_valid  = 1'b0;
    input_end    = 1'b0;
    input_group  = 1'b0;
    input_phase  = 2'd0;
    input_data   = 24'd0;
    repeat (3) @(negedge clk);
    rst = 1'b0;

    // Entries written last to first, against the schedule's order, so a
    // write that reaches another entry is left standing
    for (index = 0; index < 12; index = index + 1) begin
      order[index] = 11 - index;
    end
    for (index = 0; index < 12; index = index + 1) begin
      write_entry(order[index], 1'b1, entry_value(order[index]));
    end

    // Results without valid leave every entry alone
    for (entry = 0; entry < 12; entry = entry + 1) begin
      write_entry(entry, 1'b0, 24'h5A5A5A);
    end

    check_group(0);
    check_group(1);

    // An operand register holds through residue selects and idle cycles
    @(negedge clk);
    select_valid = 3'b111;
    select_state = 3'b000;
    select_input = 2'd0;
    @(negedge clk);
    select_valid = 3'b000;
    @(negedge clk);
    for (end_index = 0; end_index < 2; end_index = end_index + 1) begin
      for (phase = 0; phase < 3; phase = phase + 1) begin
        expected = entry_value(6 + 3 * end_index + phase);
        seen     = op_u[24*(3*end_index+phase) +: 24];
        if (seen !== expected) begin
          $display("STATE STORE FAIL operand of end %0d phase %0d changed to %h outside a state update", end_index, phase, seen);
          failures = failures + 1;
        end
      end
    end

    // Samples on a state update of the admittance poles
    @(negedge clk);
    select_valid = 3'b111;
    select_state = 3'b111;
    select_input = 2'd0;
    @(negedge clk);
    select_valid = 3'b000;
    select_state = 3'b000;
    if (op_u !== {voltage1, voltage0}) begin
      $display("STATE STORE FAIL samples not selected, op_u %h", op_u);
      failures = failures + 1;
    end

    if (failures == 0) begin
      $display("STATE STORE PASS");
    end else begin
      $display("STATE STORE FAIL %0d mismatches", failures);
    end
    $finish;
  end

endmodule
