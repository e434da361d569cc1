// ---------------------------------------------------------------------------
// fdl_config.v : control registers and configuration accesses
// ---------------------------------------------------------------------------
module fdl_config (
  input          clk,
  input          rst,
  input          scan_en,
  input          cfg_valid,
  input          cfg_write,
  input  [11:0]  cfg_addr,
  input  [143:0] cfg_data,
  output         cfg_done,
  input          core_idle,
  input          buffer_empty,
  input  [7:0]   active_now,
  output [7:0]   active_mask,
  output [39:0]  line_shift,
  output [55:0]  line_delay0,
  output [95:0]  line_frac0,
  output [55:0]  line_delay1,
  output [95:0]  line_frac1,
  output         cfg_coef_req,
  output         cfg_coef_we,
  output [7:0]   cfg_coef_addr,
  output [125:0] cfg_coef_wdata,
  input          cfg_coef_ack,
  input  [125:0] cfg_coef_rdata,
  output         rsp_valid,
  output [11:0]  rsp_addr,
  output [71:0]  rsp_data,
  input          rsp_ready
);

  localparam [1:0] STATE_IDLE    = 2'd0;
  localparam [1:0] STATE_COEF    = 2'd1;
  localparam [1:0] STATE_RESPOND = 2'd2;
  localparam [1:0] STATE_DONE    = 2'd3;

  localparam [11:0] ADDRESS_ACTIVE     = 12'h200;
  localparam [11:0] ADDRESS_ACTIVE_NOW = 12'h201;
  localparam [8:0]  ADDRESS_LINE_PAGE  = 9'h042;

  reg [1:0]  state_q;
  reg [71:0] response_q;
  reg [7:0]  active_q;

  // ---------------------------------------------------------------------------
  // Address decode
  // ---------------------------------------------------------------------------
  // A beat is carried out only when every earlier line has left the sample
  // buffer and the core, so no line in progress sees a partial update.
  wire       start         = (state_q == STATE_IDLE) & cfg_valid & core_idle & buffer_empty;
  wire       is_coef       = cfg_addr[11:9] == 3'd0;
  wire       is_active     = cfg_addr == ADDRESS_ACTIVE;
  wire       is_active_now = cfg_addr == ADDRESS_ACTIVE_NOW;
  wire       is_line       = cfg_addr[11:3] == ADDRESS_LINE_PAGE;
  wire [2:0] line          = cfg_addr[2:0];
  wire       write_active  = start & cfg_write & is_active;
  wire       write_line    = start & cfg_write & is_line;

  // ---------------------------------------------------------------------------
  // Access sequence
  // ---------------------------------------------------------------------------
  always @(posedge clk) begin
    if (rst) begin
      state_q <= STATE_IDLE;
    end else begin
      case (state_q)
        STATE_IDLE: begin
          if (start & is_coef) begin
            state_q <= STATE_COEF;
          end else if (start & cfg_write) begin
            state_q <= STATE_DONE;
          end else if (start) begin
            state_q <= STATE_RESPOND;
          end
        end
        STATE_COEF: begin
          if (cfg_coef_ack & cfg_write) begin
            state_q <= STATE_DONE;
          end else if (cfg_coef_ack) begin
            state_q <= STATE_RESPOND;
          end
        end
        STATE_RESPOND: begin
          if (rsp_ready) begin
            state_q <= STATE_DONE;
          end
        end
        default: begin
          state_q <= STATE_IDLE;
        end
      endcase
    end
  end

  // ---------------------------------------------------------------------------
  // Read data
  // ---------------------------------------------------------------------------
  wire [4:0]  read_shift  = line_shift[5*line+:5];
  wire [6:0]  read_delay0 = line_delay0[7*line+:7];
  wire [11:0] read_frac0  = line_frac0[12*line+:12];
  wire [6:0]  read_delay1 = line_delay1[7*line+:7];
  wire [11:0] read_frac1  = line_frac1[12*line+:12];
  wire [51:0] read_line   = {read_frac1, 1'b0, read_delay1, 4'b0, read_frac0, 1'b0, read_delay0, 3'b0, read_shift};

  reg [71:0] register_data;

  always @(*) begin
    if (is_active) begin
      register_data = {64'b0, active_q};
    end else if (is_active_now) begin
      register_data = {64'b0, active_now};
    end else if (is_line) begin
      register_data = {20'b0, read_line};
    end else begin
      register_data = 72'b0;
    end
  end

  // Half 1 of a coefficient word carries coefficients 4 to 6
  wire [71:0] coef_data = cfg_addr[8] ? {18'b0, cfg_coef_rdata[125:72]} : cfg_coef_rdata[71:0];

  wire load_register = start & ~is_coef;
  wire load_coef     = (state_q == STATE_COEF) & cfg_coef_ack;
  wire response_gclk;

  fdl_clock_gate u_response_gate (
    .clk     (clk),
    .enable  (load_register | load_coef),
    .scan_en (scan_en),
    .gclk    (response_gclk)
  );

  always @(posedge response_gclk) begin
    response_q <= load_coef ? coef_data : register_data;
  end

  // ---------------------------------------------------------------------------
  // Control registers
  // ---------------------------------------------------------------------------
  always @(posedge clk) begin
    if (rst) begin
      active_q <= 8'd0;
    end else if (write_active) begin
      active_q <= cfg_data[7:0];
    end
  end

  // Delays are held to 1 to 126 timesteps
  wire [6:0] written_delay0 = (cfg_data[14:8] == 7'd0)    ? 7'd1   :
                              (cfg_data[14:8] == 7'd127)  ? 7'd126 : cfg_data[14:8];
  wire [6:0] written_delay1 = (cfg_data[38:32] == 7'd0)   ? 7'd1   :
                              (cfg_data[38:32] == 7'd127) ? 7'd126 : cfg_data[38:32];

  genvar index;
  generate
    for (index = 0; index < 8; index = index + 1) begin : g_line
      wire       line_gclk;
      reg [4:0]  shift_q;
      reg [6:0]  delay0_q;
      reg [11:0] frac0_q;
      reg [6:0]  delay1_q;
      reg [11:0] frac1_q;

      fdl_clock_gate u_line_gate (
        .clk     (clk),
        .enable  (rst | (write_line & (line == index))),
        .scan_en (scan_en),
        .gclk    (line_gclk)
      );

      always @(posedge line_gclk) begin
        if (rst) begin
          shift_q  <= 5'd0;
          delay0_q <= 7'd1;
          frac0_q  <= 12'd0;
          delay1_q <= 7'd1;
          frac1_q  <= 12'd0;
        end else begin
          shift_q  <= cfg_data[4:0];
          delay0_q <= written_delay0;
          frac0_q  <= cfg_data[27:16];
          delay1_q <= written_delay1;
          frac1_q  <= cfg_data[51:40];
        end
      end

      assign line_shift[5*index+4:5*index]    = shift_q;
      assign line_delay0[7*index+6:7*index]   = delay0_q;
      assign line_frac0[12*index+11:12*index] = frac0_q;
      assign line_delay1[7*index+6:7*index]   = delay1_q;
      assign line_frac1[12*index+11:12*index] = frac1_q;
    end
  endgenerate

  // ---------------------------------------------------------------------------
  // Outputs
  // ---------------------------------------------------------------------------
  assign cfg_done       = state_q == STATE_DONE;
  assign cfg_coef_req   = state_q == STATE_COEF;
  assign cfg_coef_we    = cfg_write;
  assign cfg_coef_addr  = cfg_addr[7:0];
  assign cfg_coef_wdata = cfg_data[125:0];
  assign rsp_valid      = state_q == STATE_RESPOND;
  assign rsp_addr       = cfg_addr;
  assign rsp_data       = response_q;
  assign active_mask    = active_q;

endmodule
