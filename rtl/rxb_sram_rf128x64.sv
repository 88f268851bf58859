// ============================================================================
// rxb_sram_rf128x64.sv : link memory wrapper, 128 x 64
// ============================================================================

module rxb_sram_rf128x64 (
  input  logic        clk,
  input  logic        test_off,
  input  logic        read_enable,
  input  logic [6:0]  read_address,
  output logic [63:0] read_data,
  input  logic        write_enable,
  input  logic [6:0]  write_address,
  input  logic [63:0] write_data,
  input  logic [63:0] write_mask
);

  logic macro_read_enable;
  logic macro_write_enable;

  // macro off in scan shift
  assign macro_read_enable  = read_enable & ~test_off;
  assign macro_write_enable = write_enable & ~test_off;

  fakeregfile_128x64 u_macro (
    .rclk      (clk),
    .ren_in    (macro_read_enable),
    .raddr_in  (read_address),
    .rdata_out (read_data),
    .wclk      (clk),
    .wen_in    (macro_write_enable),
    .waddr_in  (write_address),
    .wdata_in  (write_data),
    .wmask_in  (write_mask)
  );

endmodule
