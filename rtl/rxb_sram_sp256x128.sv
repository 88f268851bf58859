// ============================================================================
// rxb_sram_sp256x128.sv : pool SRAM wrapper, 256 x 128
// ============================================================================

module rxb_sram_sp256x128 (
  input  logic         clk,
  input  logic         test_off,
  input  logic         enable,
  input  logic         write,
  input  logic [7:0]   address,
  input  logic [127:0] wdata,
  output logic [127:0] rdata
);

  logic chip_enable;

  // macro off in scan shift
  assign chip_enable = enable & ~test_off;

  fakeram_256x128 u_macro (
    .clk     (clk),
    .ce_in   (chip_enable),
    .we_in   (write),
    .addr_in (address),
    .wd_in   (wdata),
    .rd_out  (rdata)
  );

endmodule
