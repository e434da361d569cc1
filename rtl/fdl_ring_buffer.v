// ---------------------------------------------------------------------------
// fdl_ring_buffer.v : incident wave memories, reads and write walker
// ---------------------------------------------------------------------------
module fdl_ring_buffer (
  input          clk,
  input          rst,
  input          scan_en,
  input          clearing,
  input  [7:0]   clear_address,

  input          ring_read,
  input  [1:0]   ring_read_macro,
  input  [7:0]   ring_read_address,
  input  [1:0]   ring_read_position,
  input          ring_read_second,
  input          ring_read_end,
  input          ring_read_group,
  input  [11:0]  ring_read_frac,

  output         interp_valid,
  output [71:0]  interp_w0,
  output [71:0]  interp_w1,
  output [11:0]  interp_frac,
  output         interp_end,
  output         interp_group,

  input          line_start,
  input          close_valid,
  input          close_empty,
  input  [6:0]   close_ts,
  input          line_waiting,
  input          ring_reads_due,
  output         open_pending,
  output         zero_pending,
  output         zero_hold,

  input          wave_valid,
  output         wave_ready,
  input  [3:0]   wave_slot,
  input  [6:0]   wave_ts,
  input          wave_final,
  input  [71:0]  wave_data
);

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

  // ---------------------------------------------------------------------------
  // Write walker
  // ---------------------------------------------------------------------------
  // Waves arrive in slot order. A word group is complete once a wave of a
  // later group arrives or the timestep is finished (its last active line
  // done, or the timestep closed without it). Groups without data are
  // written as zero. Reads have the macro first, so a write can wait behind
  // them, and a wave that opens a new group is taken only when the write
  // register is free.
  reg         active_q;
  reg         finishing_q;
  reg [6:0]   ts_q;
  reg [5:0]   committed_q;
  reg [1:0]   in_flight_q;
  reg         assembly_valid_q;
  reg [2:0]   assembly_group_q;
  reg         write_valid_q;
  reg         write_zero_q;
  reg [2:0]   write_group_q;
  reg [215:0] write_data_q;
  wire [71:0] assembly_slot [0:2];

  // ---------------------------------------------------------------------------
  // Timesteps closed without their last active line
  // ---------------------------------------------------------------------------
  // Such a close acts once every line delivered before it has been taken,
  // that is after the next take if a line waits in the sample buffer.
  // A timestep with processed lines is then finished by the walker on the
  // end 1 wave of the last of those lines, or at once if it has been sent.
  // One without has its six groups written as zero, three macros at once
  // for each half, once those lines have made their ring reads, and never
  // while the walker still writes a timestep with the same number. The zero
  // words go ahead of the walker's writes, which have slack, and the
  // sequencer holds the next timestep's first line until they are written.
  // One close of each kind can be pending, each with its own flag for a line
  // that waited in the sample buffer when it arrived.
  reg       open_pending_q;
  reg       open_waiting_q;
  reg [1:0] open_lines_q;
  reg       zero_pending_q;
  reg       zero_waiting_q;
  reg       zero_half_q;
  reg [6:0] zero_ts_q;

  wire same_address = active_q & (ts_q == zero_ts_q);
  wire empty_write  = zero_pending_q & ~zero_waiting_q & ~ring_reads_due & ~same_address & ~ring_read & ~clearing;

  wire [2:0] wave_group    = slot_group(wave_slot);
  wire [1:0] wave_position = slot_position(wave_slot);
  wire [1:0] write_macro   = (write_group_q >= 3'd3) ? write_group_q[1:0] - 2'd3 : write_group_q[1:0];
  wire       write_half    = (write_group_q >= 3'd3);
  wire       write_blocked = ring_read & (ring_read_macro == write_macro);
  wire       write_now     = write_valid_q & ~write_blocked & ~empty_write & ~clearing;
  wire       write_free    = ~write_valid_q | write_now;

  wire wave_opens = active_q & assembly_valid_q & (wave_group != assembly_group_q);
  wire wave_take  = wave_valid & wave_ready;
  wire wave_start = wave_take & (~active_q | ~assembly_valid_q);
  wire wave_join  = wave_take & active_q & assembly_valid_q & (wave_group == assembly_group_q);
  wire wave_move  = wave_take & wave_opens;
  wire end_one_wave = wave_take & wave_slot[0];

  assign wave_ready = ~wave_opens | write_free;

  // Zero groups ready to write
  reg [5:0] eligible;
  reg [2:0] zero_group;
  reg       zero_found;
  integer   group;

  always @(*) begin
    zero_group = 3'd0;
    zero_found = 1'b0;
    for (group = 0; group < 6; group = group + 1) begin
      if (assembly_valid_q) begin
        eligible[group] = ~committed_q[group] & ((group < assembly_group_q) | (finishing_q & (group > assembly_group_q)));
      end else begin
        eligible[group] = ~committed_q[group] & finishing_q;
      end
    end
    for (group = 5; group >= 0; group = group - 1) begin
      if (eligible[group]) begin
        zero_group = group[2:0];
        zero_found = 1'b1;
      end
    end
  end

  wire commit_zero     = active_q & ~wave_valid & write_free & zero_found;
  wire commit_assembly = wave_move | (active_q & ~wave_valid & write_free & ~zero_found & finishing_q & assembly_valid_q);
  wire all_committed   = (committed_q == 6'b111111);

  // Lines delivered before the pending close without their end 1 wave
  wire [1:0] lines_now = in_flight_q + {1'b0, line_start} - {1'b0, end_one_wave};

  wire close_flush = open_pending_q & ~open_waiting_q;
  wire flush_start = close_flush & (open_lines_q == 2'd0);
  wire flush_end   = close_flush & end_one_wave & (open_lines_q == 2'd1);
  wire closing     = end_one_wave & (wave_final | flush_end);

  always @(posedge clk) begin
    if (rst) begin
      open_pending_q <= 1'b0;
      open_waiting_q <= 1'b0;
      open_lines_q   <= 2'd0;
    end else if (close_valid & ~close_empty) begin
      open_pending_q <= 1'b1;
      open_waiting_q <= line_waiting & ~line_start;
      open_lines_q   <= lines_now;
    end else begin
      open_lines_q <= open_lines_q + {1'b0, line_start & open_waiting_q} -
                      {1'b0, end_one_wave & (open_lines_q != 2'd0)};
      if (line_start) begin
        open_waiting_q <= 1'b0;
      end
      if (flush_start | flush_end) begin
        open_pending_q <= 1'b0;
      end
    end
  end

  always @(posedge clk) begin
    if (rst) begin
      zero_pending_q <= 1'b0;
      zero_waiting_q <= 1'b0;
      zero_half_q    <= 1'b0;
      zero_ts_q      <= 7'd0;
    end else if (close_valid & close_empty) begin
      zero_pending_q <= 1'b1;
      zero_waiting_q <= line_waiting & ~line_start;
      zero_half_q    <= 1'b0;
      zero_ts_q      <= close_ts;
    end else begin
      if (line_start) begin
        zero_waiting_q <= 1'b0;
      end
      if (empty_write) begin
        zero_pending_q <= ~zero_half_q;
        zero_half_q    <= ~zero_half_q;
      end
    end
  end

  assign open_pending = open_pending_q;
  assign zero_pending = zero_pending_q;
  assign zero_hold    = zero_pending_q & ~zero_waiting_q;

  always @(posedge clk) begin
    if (rst) begin
      active_q         <= 1'b0;
      finishing_q      <= 1'b0;
      ts_q             <= 7'd0;
      committed_q      <= 6'd0;
      in_flight_q      <= 2'd0;
      assembly_valid_q <= 1'b0;
      assembly_group_q <= 3'd0;
      write_valid_q    <= 1'b0;
      write_zero_q     <= 1'b0;
      write_group_q    <= 3'd0;
    end else begin
      in_flight_q <= in_flight_q + {1'b0, line_start} - {1'b0, end_one_wave};

      if (write_now) begin
        write_valid_q <= 1'b0;
      end

      if (wave_start & ~active_q) begin
        active_q    <= 1'b1;
        ts_q        <= wave_ts;
        committed_q <= 6'd0;
      end

      if (wave_start | wave_move) begin
        assembly_valid_q <= 1'b1;
        assembly_group_q <= wave_group;
      end

      if (commit_assembly) begin
        write_valid_q                  <= 1'b1;
        write_zero_q                   <= 1'b0;
        write_group_q                  <= assembly_group_q;
        committed_q[assembly_group_q]  <= 1'b1;
        if (~wave_move) begin
          assembly_valid_q <= 1'b0;
        end
      end else if (commit_zero) begin
        write_valid_q           <= 1'b1;
        write_zero_q            <= 1'b1;
        write_group_q           <= zero_group;
        committed_q[zero_group] <= 1'b1;
      end

      if (active_q & finishing_q & all_committed & ~assembly_valid_q & ~write_valid_q) begin
        active_q    <= 1'b0;
        finishing_q <= 1'b0;
      end else if (closing | (flush_start & active_q)) begin
        finishing_q <= 1'b1;
      end
    end
  end

  // Assembly register, one gate per slot position
  genvar position;
  generate
    for (position = 0; position < 3; position = position + 1) begin : g_assembly
      wire       here   = (wave_position == position);
      wire       enable = (wave_start | wave_move) | (wave_join & here);
      wire       gclk;
      reg [71:0] slot_q;

      fdl_clock_gate u_gate (
        .clk     (clk),
        .enable  (enable),
        .scan_en (scan_en),
        .gclk    (gclk)
      );

      always @(posedge gclk) begin
        slot_q <= here ? wave_data : 72'd0;
      end

      assign assembly_slot[position] = slot_q;
    end
  endgenerate

  // Write register
  wire write_gclk;

  fdl_clock_gate u_write_gate (
    .clk     (clk),
    .enable  (commit_assembly),
    .scan_en (scan_en),
    .gclk    (write_gclk)
  );

  always @(posedge write_gclk) begin
    write_data_q <= {assembly_slot[2], assembly_slot[1], assembly_slot[0]};
  end

  wire [255:0] write_word = write_zero_q ? 256'd0 : {40'd0, write_data_q};

  // ---------------------------------------------------------------------------
  // Ring memories
  // ---------------------------------------------------------------------------
  wire [255:0] read_data [0:2];
  wire [2:0]   read_here;
  wire [2:0]   write_here;
  wire [2:0]   enable;
  wire [7:0]   address    [0:2];

  genvar macro;
  generate
    for (macro = 0; macro < 3; macro = macro + 1) begin : g_port
      assign read_here[macro]  = ring_read & (ring_read_macro == macro);
      assign write_here[macro] = write_now & (write_macro == macro);
      assign enable[macro]     = clearing | read_here[macro] | write_here[macro] | empty_write;
      assign address[macro]    = clearing ? clear_address :
                                 read_here[macro] ? ring_read_address :
                                 empty_write ? {zero_half_q, zero_ts_q} : {write_half, ts_q};
    end
  endgenerate

  wire [255:0] fill_word = (clearing | empty_write) ? 256'd0 : write_word;

  fdl_sram_256x256 ring_ram_0 (
    .clk        (clk),
    .scan_en    (scan_en),
    .enable     (enable[0]),
    .write      (clearing | write_here[0] | empty_write),
    .address    (address[0]),
    .write_data (fill_word),
    .read_data  (read_data[0])
  );

  fdl_sram_256x256 ring_ram_1 (
    .clk        (clk),
    .scan_en    (scan_en),
    .enable     (enable[1]),
    .write      (clearing | write_here[1] | empty_write),
    .address    (address[1]),
    .write_data (fill_word),
    .read_data  (read_data[1])
  );

  fdl_sram_256x256 ring_ram_2 (
    .clk        (clk),
    .scan_en    (scan_en),
    .enable     (enable[2]),
    .write      (clearing | write_here[2] | empty_write),
    .address    (address[2]),
    .write_data (fill_word),
    .read_data  (read_data[2])
  );

  // ---------------------------------------------------------------------------
  // Reads to the interpolator
  // ---------------------------------------------------------------------------
  // One capture register beside the macros, then w0 and w1 across the block.
  // A pair's second read brings its fraction and tags into the staging
  // registers with w1, and the pair holds there until the next pair's w0
  // arrives four cycles later.
  reg        read_d1_q;
  reg        read_d2_q;
  reg        read_d3_q;
  reg [1:0]  macro_d1_q;
  reg [1:0]  position_d1_q;
  reg        second_d1_q;
  reg        second_d2_q;
  reg [11:0] frac_d1_q;
  reg [11:0] frac_d2_q;
  reg [1:0]  tag_d1_q;
  reg [1:0]  tag_d2_q;

  always @(posedge clk) begin
    if (rst) begin
      read_d1_q <= 1'b0;
      read_d2_q <= 1'b0;
      read_d3_q <= 1'b0;
    end else begin
      read_d1_q <= ring_read;
      read_d2_q <= read_d1_q;
      read_d3_q <= read_d2_q & second_d2_q;
    end
  end

  always @(posedge clk) begin
    macro_d1_q    <= ring_read_macro;
    position_d1_q <= ring_read_position;
    second_d1_q   <= ring_read_second;
    second_d2_q   <= second_d1_q;
    frac_d1_q     <= ring_read_frac;
    frac_d2_q     <= frac_d1_q;
    tag_d1_q      <= {ring_read_group, ring_read_end};
    tag_d2_q      <= tag_d1_q;
  end

  reg [71:0] capture_q;
  reg [71:0] w0_q;
  reg [71:0] w1_q;
  reg [11:0] frac_q;
  reg [1:0]  tag_q;
  wire       capture_gclk;
  wire       w0_gclk;
  wire       w1_gclk;
  wire [255:0] read_word = read_data[macro_d1_q];

  fdl_clock_gate u_capture_gate (
    .clk     (clk),
    .enable  (read_d1_q),
    .scan_en (scan_en),
    .gclk    (capture_gclk)
  );

  always @(posedge capture_gclk) begin
    capture_q <= read_word[72*position_d1_q +: 72];
  end

  fdl_clock_gate u_w0_gate (
    .clk     (clk),
    .enable  (read_d2_q & ~second_d2_q),
    .scan_en (scan_en),
    .gclk    (w0_gclk)
  );

  always @(posedge w0_gclk) begin
    w0_q <= capture_q;
  end

  fdl_clock_gate u_w1_gate (
    .clk     (clk),
    .enable  (read_d2_q & second_d2_q),
    .scan_en (scan_en),
    .gclk    (w1_gclk)
  );

  always @(posedge w1_gclk) begin
    w1_q   <= capture_q;
    frac_q <= frac_d2_q;
    tag_q  <= tag_d2_q;
  end

  assign interp_valid = read_d3_q;
  assign interp_w0    = w0_q;
  assign interp_w1    = w1_q;
  assign interp_frac  = frac_q;
  assign interp_end   = tag_q[0];
  assign interp_group = tag_q[1];

endmodule
