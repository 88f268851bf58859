// ============================================================================
// rxb_clocking.sv : clock select, clk_cfg divider, reset synchronizers
// ============================================================================

module rxb_clocking (
  input  logic clk_core,
  input  logic scan_clk,
  input  logic test_mode,
  input  logic scan_en,
  input  logic rst_core_n,
  input  logic rst_cfg_n,
  output logic clk,
  output logic clk_cfg,
  output logic rst,
  output logic rst_cfg,
  output logic settings_valid
);

  logic core_reset_n_sync;
  logic cfg_reset_n_sync;
  logic cfg_reset_n_core;
  logic divider_hold;
  logic divider_enable;

  // ------------------------------------------------------------------------
  // Root clock
  // ------------------------------------------------------------------------

  rxb_clock_mux u_clock_mux (
    .select  (test_mode),
    .clk0    (clk_core),
    .clk1    (scan_clk),
    .clk_out (clk)
  );

  // ------------------------------------------------------------------------
  // Reset synchronizers
  // ------------------------------------------------------------------------

  rxb_sync #(
    .WIDTH (1)
  ) u_sync_core (
    .clk      (clk),
    .data_in  (rst_core_n),
    .data_out (core_reset_n_sync)
  );

  rxb_sync #(
    .WIDTH (1)
  ) u_sync_cfg (
    .clk      (clk_cfg),
    .data_in  (rst_cfg_n),
    .data_out (cfg_reset_n_sync)
  );

  // cfg reset seen on the root clock, for the divider only
  rxb_sync #(
    .WIDTH (1)
  ) u_sync_cfg_core (
    .clk      (clk),
    .data_in  (rst_cfg_n),
    .data_out (cfg_reset_n_core)
  );

  assign rst     = ~core_reset_n_sync;
  assign rst_cfg = ~cfg_reset_n_sync;

  // ------------------------------------------------------------------------
  // clk_cfg divider
  // ------------------------------------------------------------------------

  // The divider is held only while both resets are asserted, so clk_cfg keeps
  // running through a reset of either domain alone. Its cfg registers need
  // clk_cfg to take their synchronous reset.
  assign divider_hold = rst & ~cfg_reset_n_core;

  always_ff @(posedge clk) begin
    if (divider_hold) begin
      divider_enable <= 1'b0;
    end else begin
      divider_enable <= ~divider_enable;
    end
  end

  // open through the test enable in scan shift
  rxb_clock_gate u_cfg_gate (
    .clk         (clk),
    .enable      (divider_enable),
    .test_enable (scan_en),
    .gated_clk   (clk_cfg)
  );

  // ------------------------------------------------------------------------
  // Settings valid
  // ------------------------------------------------------------------------

  // clk_cfg stops while both resets are asserted, so the cfg registers hold
  // their power-on values until clk_cfg resets them after the core reset
  // ends. The flag is cleared with the divider and set at the clk_cfg edge at
  // which the cfg registers take their reset, where divider_enable is high.
  always_ff @(posedge clk) begin
    if (divider_hold) begin
      settings_valid <= 1'b0;
    end else if (divider_enable & rst_cfg) begin
      settings_valid <= 1'b1;
    end
  end

endmodule
