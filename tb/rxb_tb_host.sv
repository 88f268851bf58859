// ============================================================================
// rxb_tb_host.sv : host stream sink with programmable ready
// ============================================================================

module rxb_tb_host
  import rxb_tb_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  output logic host_ready
);

  timeunit 1ns;
  timeprecision 1ps;

  // percentage of cycles with host_ready high
  int        ready_percent = 100;
  logic      ready_q       = 1'b0;
  rxb_random random        = new(2);

  function void set_seed(longint seed);
    random = new(seed);
  endfunction

  logic      next_ready    = 1'b0;

  // decided at the rising edge, driven at the falling edge
  always @(posedge clk)
    next_ready = rst_n && random.chance(ready_percent);

  always @(negedge clk)
    ready_q = next_ready && rst_n;

  // The sink resets with rst_core_n, so ready drops at once with it.
  assign host_ready = ready_q & rst_n;

endmodule
