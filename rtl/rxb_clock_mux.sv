// ============================================================================
// rxb_clock_mux.sv : static two-input clock select
// ============================================================================

module rxb_clock_mux (
  input  logic select,
  input  logic clk0,
  input  logic clk1,
  output logic clk_out
);

  logic select_n;

  // The kit has no mux cell, so an AND-OR cell with a decoded select is used.
  // Both clock arcs are positive unate, and case analysis on the select leaves
  // exactly one clock through it. The select is a static mode pin, so no
  // glitch-free switch is needed.
  INVx1_ASAP7_75t_R u_select_inv (
    .A (select),
    .Y (select_n)
  );

  AO22x2_ASAP7_75t_R u_mux (
    .A1 (clk0),
    .A2 (select_n),
    .B1 (clk1),
    .B2 (select),
    .Y  (clk_out)
  );

endmodule
