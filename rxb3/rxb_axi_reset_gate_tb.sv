// ============================================================================
// rxb_axi_reset_gate_tb.sv : AXI4-Lite handshake outputs at the cfg reset input
// ============================================================================

`timescale 1ns/1ps

module rxb_axi_reset_gate_tb;

  // --------------------------------------------------------------------------
  // Clocks, resets and ports
  // --------------------------------------------------------------------------

  real period_ns = 1.0;

  logic         clk_core   = 1'b0;
  logic         scan_clk   = 1'b0;
  logic         rst_core_n = 1'b0;
  logic         rst_cfg_n  = 1'b0;

  logic [31:0]  in_credit;
  logic         host_valid;
  logic [255:0] host_data;
  logic         host_last;
  logic [1:0]   host_class;
  logic [4:0]   host_bucket;
  logic [7:0]   backoff_level;
  logic         cfg_clk;
  logic [9:0]   scan_out;

  logic         axi_awvalid = 1'b0;
  logic         axi_awready;
  logic [11:0]  axi_awaddr  = '0;
  logic         axi_wvalid  = 1'b0;
  logic         axi_wready;
  logic [31:0]  axi_wdata   = '0;
  logic [3:0]   axi_wstrb   = '0;
  logic         axi_bvalid;
  logic         axi_bready  = 1'b0;
  logic [1:0]   axi_bresp;
  logic         axi_arvalid = 1'b0;
  logic         axi_arready;
  logic [11:0]  axi_araddr  = '0;
  logic         axi_rvalid;
  logic         axi_rready  = 1'b0;
  logic [31:0]  axi_rdata;
  logic [1:0]   axi_rresp;

  rxb dut (
    .clk_core      (clk_core),
    .scan_clk      (scan_clk),
    .rst_core_n    (rst_core_n),
    .in_valid      (1'b0),
    .in_data       (256'h0),
    .in_sideband   (40'h0),
    .in_credit     (in_credit),
    .host_valid    (host_valid),
    .host_ready    (1'b0),
    .host_data     (host_data),
    .host_last     (host_last),
    .host_class    (host_class),
    .host_bucket   (host_bucket),
    .backoff_level (backoff_level),
    .cfg_clk       (cfg_clk),
    .rst_cfg_n     (rst_cfg_n),
    .axi_awvalid   (axi_awvalid),
    .axi_awready   (axi_awready),
    .axi_awaddr    (axi_awaddr),
    .axi_awprot    (3'b000),
    .axi_wvalid    (axi_wvalid),
    .axi_wready    (axi_wready),
    .axi_wdata     (axi_wdata),
    .axi_wstrb     (axi_wstrb),
    .axi_bvalid    (axi_bvalid),
    .axi_bready    (axi_bready),
    .axi_bresp     (axi_bresp),
    .axi_arvalid   (axi_arvalid),
    .axi_arready   (axi_arready),
    .axi_araddr    (axi_araddr),
    .axi_arprot    (3'b000),
    .axi_rvalid    (axi_rvalid),
    .axi_rready    (axi_rready),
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

  localparam logic [11:0] ADDR_ID       = 12'h000;
  localparam logic [11:0] ADDR_WEIGHT_0 = 12'h010;
  localparam logic [31:0] ID_VALUE      = 32'h5258_4201;

  int failures = 0;

  task automatic fail(string text);
    $display("BENCH FAIL %s", text);
    failures++;
  endtask

  task automatic cycles(int count);
    repeat (count) @(posedge clk_core);
  endtask

  // The master leaves every transfer, as it must in a cfg reset
  task automatic idle_master();
    axi_awvalid = 1'b0;
    axi_wvalid  = 1'b0;
    axi_bready  = 1'b0;
    axi_arvalid = 1'b0;
    axi_rready  = 1'b0;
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

  // The core stays out of reset, so clk_cfg keeps running. The reset is held
  // for four clk_cfg edges, so the registers take it, and arready rises when
  // the synchronizer lets them go.
  task automatic release_cfg(string phase);
    repeat (4) @(posedge cfg_clk);
    #(period_ns * 0.75) rst_cfg_n = 1'b1;
    for (int i = 0; i < 10 && axi_arready !== 1'b1; i++)
      @(posedge cfg_clk);
    if (axi_arready !== 1'b1)
      fail($sformatf("%s: axi_arready %b 10 clk_cfg cycles after the cfg reset ended", phase, axi_arready));
  endtask

  function automatic logic [4:0] handshakes();
    return {axi_awready, axi_wready, axi_bvalid, axi_arready, axi_rvalid};
  endfunction

  function automatic string handshake_name(int index);
    case (index)
      4:       return "axi_awready";
      3:       return "axi_wready";
      2:       return "axi_bvalid";
      1:       return "axi_arready";
      default: return "axi_rvalid";
    endcase
  endfunction

  // Called just after a clk_cfg edge. The outputs named in expected must be
  // high before the drop. rst_cfg_n falls three quarters of a clk_core period
  // after the edge, and every output must be low a tenth of a period later,
  // more than a clk_core period before the next clk_cfg edge.
  task automatic drop_cfg_reset(string phase, logic [4:0] expected);
    logic [4:0] seen;
    #(period_ns * 0.4);
    seen = handshakes();
    for (int i = 4; i >= 0; i--) begin
      if (expected[i] && seen[i] !== 1'b1)
        fail($sformatf("%s: %s %b before the cfg reset, expected 1", phase, handshake_name(i), seen[i]));
    end
    #(period_ns * 0.35) rst_cfg_n = 1'b0;
    #(period_ns / 10.0);
    seen = handshakes();
    for (int i = 4; i >= 0; i--) begin
      if (seen[i] !== 1'b0)
        fail($sformatf("%s: %s %b with rst_cfg_n low, before the next clk_cfg edge", phase, handshake_name(i), seen[i]));
    end
    idle_master();
  endtask

  // AW and W offered at a falling edge of cfg_clk
  task automatic offer_write();
    @(negedge cfg_clk);
    axi_awaddr  = ADDR_WEIGHT_0;
    axi_wdata   = 32'd5;
    axi_wstrb   = 4'hF;
    axi_awvalid = 1'b1;
    axi_wvalid  = 1'b1;
  endtask

  initial begin : watchdog
    #(5000.0 * period_ns);
    $display("BENCH FAIL watchdog: no verdict after 5000 cycles");
    $finish;
  end

  initial begin : run
    $display("run axi_reset_gate, clk_core period %0.3f ns", period_ns);
    power_on();

    // Phase 1: arready high while no read is held
    for (int i = 0; i < 40 && axi_arready !== 1'b1; i++)
      cycles(1);
    if (axi_arready !== 1'b1)
      fail("phase idle: axi_arready low 40 cycles after power-on");
    @(posedge cfg_clk);
    drop_cfg_reset("phase idle", 5'b00010);

    // Phase 2: awready and wready, raised for one cycle after AW and W
    release_cfg("phase write");
    offer_write();
    @(posedge cfg_clk);
    drop_cfg_reset("phase write", 5'b11010);

    // Phase 3: bvalid held with bready low
    release_cfg("phase response");
    offer_write();
    @(posedge cfg_clk);
    @(posedge cfg_clk);
    @(negedge cfg_clk);
    axi_awvalid = 1'b0;
    axi_wvalid  = 1'b0;
    @(posedge cfg_clk);
    drop_cfg_reset("phase response", 5'b00110);

    // Phase 4: rvalid held with rready low
    release_cfg("phase read");
    @(negedge cfg_clk);
    axi_araddr  = ADDR_ID;
    axi_arvalid = 1'b1;
    @(posedge cfg_clk);
    @(negedge cfg_clk);
    axi_arvalid = 1'b0;
    for (int i = 0; i < 4 && axi_rvalid !== 1'b1; i++)
      @(posedge cfg_clk);
    if (axi_rvalid !== 1'b1)
      fail("phase read: no rvalid within 4 clk_cfg cycles of the read");
    else if (axi_rdata !== ID_VALUE)
      fail($sformatf("phase read: axi_rdata %h, expected the ID %h", axi_rdata, ID_VALUE));
    @(posedge cfg_clk);
    drop_cfg_reset("phase read", 5'b00001);

    release_cfg("phase end");
    cycles(4);
    if (failures == 0)
      $display("BENCH PASS");
    $finish;
  end

endmodule
