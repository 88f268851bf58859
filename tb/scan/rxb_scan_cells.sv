// ============================================================================
// rxb_scan_cells.sv : clock gate models for netlist simulation
// ============================================================================

// Cell models made from Liberty leave the integrated clock gates out. Each
// gate latches ENA or SE while CLK is low and passes CLK while the latch
// holds 1.
`define RXB_CLOCK_GATE(NAME)                   \
  module NAME (                                 \
    output logic GCLK,                          \
    input  logic ENA,                           \
    input  logic SE,                            \
    input  logic CLK                            \
  );                                            \
    logic enable_latch;                         \
    always_latch                                \
      if (!CLK)                                 \
        enable_latch <= ENA | SE;               \
    assign GCLK = CLK & enable_latch;           \
  endmodule

`RXB_CLOCK_GATE(ICGx1_ASAP7_75t_R)
`RXB_CLOCK_GATE(ICGx2_ASAP7_75t_R)
`RXB_CLOCK_GATE(ICGx2p67DC_ASAP7_75t_R)
`RXB_CLOCK_GATE(ICGx3_ASAP7_75t_R)
`RXB_CLOCK_GATE(ICGx4DC_ASAP7_75t_R)
`RXB_CLOCK_GATE(ICGx4_ASAP7_75t_R)
`RXB_CLOCK_GATE(ICGx5_ASAP7_75t_R)
`RXB_CLOCK_GATE(ICGx5p33DC_ASAP7_75t_R)
`RXB_CLOCK_GATE(ICGx6p67DC_ASAP7_75t_R)
`RXB_CLOCK_GATE(ICGx8DC_ASAP7_75t_R)

`RXB_CLOCK_GATE(ICGx1_ASAP7_75t_L)
`RXB_CLOCK_GATE(ICGx2_ASAP7_75t_L)
`RXB_CLOCK_GATE(ICGx2p67DC_ASAP7_75t_L)
`RXB_CLOCK_GATE(ICGx3_ASAP7_75t_L)
`RXB_CLOCK_GATE(ICGx4DC_ASAP7_75t_L)
`RXB_CLOCK_GATE(ICGx4_ASAP7_75t_L)
`RXB_CLOCK_GATE(ICGx5_ASAP7_75t_L)
`RXB_CLOCK_GATE(ICGx5p33DC_ASAP7_75t_L)
`RXB_CLOCK_GATE(ICGx6p67DC_ASAP7_75t_L)
`RXB_CLOCK_GATE(ICGx8DC_ASAP7_75t_L)

`RXB_CLOCK_GATE(ICGx1_ASAP7_75t_SL)
`RXB_CLOCK_GATE(ICGx2_ASAP7_75t_SL)
`RXB_CLOCK_GATE(ICGx2p67DC_ASAP7_75t_SL)
`RXB_CLOCK_GATE(ICGx3_ASAP7_75t_SL)
`RXB_CLOCK_GATE(ICGx4DC_ASAP7_75t_SL)
`RXB_CLOCK_GATE(ICGx4_ASAP7_75t_SL)
`RXB_CLOCK_GATE(ICGx5_ASAP7_75t_SL)
`RXB_CLOCK_GATE(ICGx5p33DC_ASAP7_75t_SL)
`RXB_CLOCK_GATE(ICGx6p67DC_ASAP7_75t_SL)
`RXB_CLOCK_GATE(ICGx8DC_ASAP7_75t_SL)
