// ============================================================================
// rxb_reset_gate_tb.sv : handshake outputs at the core reset input
// ============================================================================

`timescale 1ns/1ps

module rxb_reset_gate_tb;

  // --------------------------------------------------------------------------
  // Clocks, resets and ports
  // --------------------------------------------------------------------------

  real period_ns = 1.0;

  logic         clk_core   = 1'b0;
  logic         scan_clk   = 1'b0;
  logic         rst_core_n = 1'b0;
  logic         rst_cfg_n  = 1'b0;

  logic         in_valid    = 1'b0;
  logic [255:0] in_data     = '0;
  logic [39:0]  in_sideband = '0;
  logic [31:0]  in_credit;

  logic         host_valid;
  logic         host_ready  = 1'b0;
  logic [255:0] host_data;
  logic         host_last;
  logic [1:0]   host_class;
  logic [4:0]   host_bucket;

  logic [7:0]   backoff_level;
  logic         cfg_clk;

  logic         axi_awready;
  logic         axi_wready;
  logic         axi_bvalid;
  logic [1:0]   axi_bresp;
  logic         axi_arready;
  logic         axi_rvalid;
  logic [31:0]  axi_rdata;
  logic [1:0]   axi_rresp;

  logic [9:0]   scan_out;

  rxb dut (
    .clk_core      (clk_core),
    .scan_clk      (scan_clk),
    .rst_core_n    (rst_core_n),
    .in_valid      (in_valid),
    .in_data       (in_data),
    .in_sideband   (in_sideband),
    .in_credit     (in_credit),
    .host_valid    (host_valid),
    .host_ready    (host_ready),
    .host_data     (host_data),
    .host_last     (host_last),
    .host_class    (host_class),
    .host_bucket   (host_bucket),
    .backoff_level (backoff_level),
    .cfg_clk       (cfg_clk),
    .rst_cfg_n     (rst_cfg_n),
    .axi_awvalid   (1'b0),
    .axi_awready   (axi_awready),
    .axi_awaddr    (12'h000),
    .axi_awprot    (3'b000),
    .axi_wvalid    (1'b0),
    .axi_wready    (axi_wready),
    .axi_wdata     (32'h0),
    .axi_wstrb     (4'h0),
    .axi_bvalid    (axi_bvalid),
    .axi_bready    (1'b0),
    .axi_bresp     (axi_bresp),
    .axi_arvalid   (1'b0),
    .axi_arready   (axi_arready),
    .axi_araddr    (12'h000),
    .axi_arprot    (3'b000),
    .axi_rvalid    (axi_rvalid),
    .axi_rready    (1'b0),
    .axi_rdata     (axi_rdata),
    .axi_rresp     (axi_rresp),
    .test_mode     (1'b0),
    .scan_en       (1'b0),
    .scan_in       (10'h000),
    .scan_out      (scan_out)
  );

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever #(period_ns / 2.0) clk_core = ~clk_core;
  end

  // --------------------------------------------------------------------------
  // Steps
  // --------------------------------------------------------------------------

  int failures = 0;

  task automatic fail(string text);
    $display("BENCH FAIL %s", text);
    failures++;
  endtask

  task automatic cycles(int count);
    repeat (count) @(posedge clk_core);
  endtask

  // Power-on sequence: both resets low, rst_cfg_n released 8 cycles after
  // rst_core_n
  task automatic power_on();
    rst_core_n = 1'b0;
    rst_cfg_n  = 1'b0;
    cycles(10);
    #(period_ns / 4.0) rst_core_n = 1'b1;
    cycles(8);
    #(period_ns / 4.0) rst_cfg_n = 1'b1;
  endtask

  // rst_core_n falls a quarter period after an edge; both outputs must be
  // low a tenth of a period later, long before the synchronizer's edges
  task automatic drop_core_reset(string phase);
    @(posedge clk_core);
    #(period_ns / 4.0) rst_core_n = 1'b0;
    #(period_ns / 10.0);
    if (in_credit !== '0)
      fail($sformatf("%s: in_credit %h with rst_core_n low, before the next edge", phase, in_credit));
    if (host_valid !== 1'b0)
      fail($sformatf("%s: host_valid %b with rst_core_n low, before the next edge", phase, host_valid));
  endtask

  initial begin : watchdog
    #(5000.0 * period_ns);
    $display("BENCH FAIL watchdog: no verdict after 5000 cycles");
    $finish;
  end

  initial begin : run
    power_on();

    // Phase 1: the initial return, with every in_credit bit high
    wait (in_credit === '1);
    cycles(3);
    if (in_credit !== '1)
      fail($sformatf("phase credits: in_credit %h during the initial return", in_credit));
    drop_core_reset("phase credits");

    // Phase 2: a single-flit packet on VC 0 held at the host port
    cycles(4);
    power_on();
    wait (in_credit === '1);
    wait (in_credit === '0);
    cycles(2);
    #(period_ns / 4.0);
    in_sideband = 40'h0;
    in_sideband[38] = 1'b1;
    in_sideband[39] = 1'b1;
    in_data = {8{32'hC0FFEE00}};
    in_valid = 1'b1;
    @(posedge clk_core);
    #(period_ns / 4.0) in_valid = 1'b0;
    fork
      wait (host_valid === 1'b1);
      cycles(40);
    join_any
    disable fork;
    if (host_valid !== 1'b1)
      fail("phase host: no flit at the host port within 40 cycles");
    cycles(3);
    drop_core_reset("phase host");

    cycles(4);
    if (failures == 0)
      $display("BENCH PASS");
    $finish;
  end

endmodule
