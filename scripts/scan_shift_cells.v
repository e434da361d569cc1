// ---------------------------------------------------------------------------
// scan_shift_cells.v : clock gate models for the shift test
// ---------------------------------------------------------------------------

// Yosys builds every other cell from its Liberty function, but leaves out
// the integrated clock gates, whose Liberty has no function
`define CLOCK_GATE(name)                  \
  module name (                           \
    output GCLK,                          \
    input  ENA,                           \
    input  SE,                            \
    input  CLK                            \
  );                                      \
    reg enable;                           \
    always_latch begin                    \
      if (!CLK) begin                     \
        enable = ENA | SE;                \
      end                                 \
    end                                   \
    assign GCLK = CLK & enable;           \
  endmodule

`CLOCK_GATE(ICGx1_ASAP7_75t_L)
`CLOCK_GATE(ICGx2_ASAP7_75t_L)
`CLOCK_GATE(ICGx2p67DC_ASAP7_75t_L)
`CLOCK_GATE(ICGx3_ASAP7_75t_L)
`CLOCK_GATE(ICGx4_ASAP7_75t_L)
`CLOCK_GATE(ICGx4DC_ASAP7_75t_L)
`CLOCK_GATE(ICGx5_ASAP7_75t_L)
`CLOCK_GATE(ICGx5p33DC_ASAP7_75t_L)
`CLOCK_GATE(ICGx6p67DC_ASAP7_75t_L)
`CLOCK_GATE(ICGx8DC_ASAP7_75t_L)

`CLOCK_GATE(ICGx1_ASAP7_75t_SL)
`CLOCK_GATE(ICGx2_ASAP7_75t_SL)
`CLOCK_GATE(ICGx2p67DC_ASAP7_75t_SL)
`CLOCK_GATE(ICGx3_ASAP7_75t_SL)
`CLOCK_GATE(ICGx4_ASAP7_75t_SL)
`CLOCK_GATE(ICGx4DC_ASAP7_75t_SL)
`CLOCK_GATE(ICGx5_ASAP7_75t_SL)
`CLOCK_GATE(ICGx5p33DC_ASAP7_75t_SL)
`CLOCK_GATE(ICGx6p67DC_ASAP7_75t_SL)
`CLOCK_GATE(ICGx8DC_ASAP7_75t_SL)
