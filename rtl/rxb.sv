// ============================================================================
// rxb.sv : receive buffer top level
// ============================================================================

module rxb #(
  parameter int BUCKETS = 16
) (
  // clocks and resets, southwest corner
  input  logic         clk_core,
  input  logic         scan_clk,
  input  logic         rst_core_n,

  // west edge: router
  input  logic         in_valid,
  input  logic [255:0] in_data,
  input  logic [39:0]  in_sideband,
  output logic [31:0]  in_credit,

  // east edge: host stream
  output logic         host_valid,
  input  logic         host_ready,
  output logic [255:0] host_data,
  output logic         host_last,
  output logic [1:0]   host_class,
  output logic [4:0]   host_bucket,

  // north edge: injection unit
  output logic [7:0]   backoff_level,

  // south edge: configuration clock and reset
  output logic         cfg_clk,
  input  logic         rst_cfg_n,

  // south edge: AXI4-Lite
  input  logic         axi_awvalid,
  output logic         axi_awready,
  input  logic [11:0]  axi_awaddr,
  input  logic [2:0]   axi_awprot,
  input  logic         axi_wvalid,
  output logic         axi_wready,
  input  logic [31:0]  axi_wdata,
  input  logic [3:0]   axi_wstrb,
  output logic         axi_bvalid,
  input  logic         axi_bready,
  output logic [1:0]   axi_bresp,
  input  logic         axi_arvalid,
  output logic         axi_arready,
  input  logic [11:0]  axi_araddr,
  input  logic [2:0]   axi_arprot,
  output logic         axi_rvalid,
  input  logic         axi_rready,
  output logic [31:0]  axi_rdata,
  output logic [1:0]   axi_rresp,

  // south edge: test
  input  logic         test_mode,
  input  logic         scan_en,
  input  logic [9:0]   scan_in,
  output logic [9:0]   scan_out
);

endmodule
