// ============================================================================
// rxb_reset_tb.sv : control outputs known after the power-on sequence
// ============================================================================

module rxb_reset_tb;

  localparam int  HELD_CYCLES    = 10;
  localparam int  SETTLE_CYCLES  = 8;
  localparam int  CHECK_CYCLES   = 64;
  localparam real CORE_HALF      = 0.5;

  // --------------------------------------------------------------------------
  // Inputs, known from time zero
  // --------------------------------------------------------------------------

  logic         clk_core    = 1'b0;
  logic         rst_core_n  = 1'b0;
  logic         rst_cfg_n   = 1'b0;

  always #(CORE_HALF) clk_core = ~clk_core;

  wire  [31:0]  in_credit;
  wire          host_valid;
  wire  [255:0] host_data;
  wire          host_last;
  wire  [1:0]   host_class;
  wire  [4:0]   host_bucket;
  wire  [7:0]   backoff_level;
  wire          cfg_clk;
  wire          axi_awready;
  wire          axi_wready;
  wire          axi_bvalid;
  wire  [1:0]   axi_bresp;
  wire          axi_arready;
  wire          axi_rvalid;
  wire  [31:0]  axi_rdata;
  wire  [1:0]   axi_rresp;
  wire  [9:0]   scan_out;

  rxb dut (
    .clk_core      (clk_core),
    .scan_clk      (1'b0),
    .rst_core_n    (rst_core_n),
    .in_valid      (1'b0),
    .in_data       (256'd0),
    .in_sideband   (40'd0),
    .in_credit     (in_credit),
    .host_valid    (host_valid),
    .host_ready    (1'b1),
    .host_data     (host_data),
    .host_last     (host_last),
    .host_class    (host_class),
    .host_bucket   (host_bucket),
    .backoff_level (backoff_level),
    .cfg_clk       (cfg_clk),
    .rst_cfg_n     (rst_cfg_n),
    .axi_awvalid   (1'b0),
    .axi_awready   (axi_awready),
    .axi_awaddr    (12'd0),
    .axi_awprot    (3'd0),
    .axi_wvalid    (1'b0),
    .axi_wready    (axi_wready),
    .axi_wdata     (32'd0),
    .axi_wstrb     (4'd0),
    .axi_bvalid    (axi_bvalid),
    .axi_bready    (1'b1),
    .axi_bresp     (axi_bresp),
    .axi_arvalid   (1'b0),
    .axi_arready   (axi_arready),
    .axi_araddr    (12'd0),
    .axi_arprot    (3'd0),
    .axi_rvalid    (axi_rvalid),
    .axi_rready    (1'b1),
    .axi_rdata     (axi_rdata),
    .axi_rresp     (axi_rresp),
    .test_mode     (1'b0),
    .scan_en       (1'b0),
    .scan_in       (10'd0),
    .scan_out      (scan_out)
  );

  // --------------------------------------------------------------------------
  // Control outputs
  // --------------------------------------------------------------------------

  localparam int OUTPUTS = 15;

  function automatic string output_name(int index);
    case (index)
      0:       return "in_credit";
      1:       return "host_valid";
      2:       return "host_last";
      3:       return "host_class";
      4:       return "host_bucket";
      5:       return "backoff_level";
      6:       return "cfg_clk";
      7:       return "axi_awready";
      8:       return "axi_wready";
      9:       return "axi_bvalid";
      10:      return "axi_bresp";
      11:      return "axi_arready";
      12:      return "axi_rvalid";
      13:      return "axi_rresp";
      default: return "scan_out";
    endcase
  endfunction

  function automatic bit output_unknown(int index);
    case (index)
      0:       return $isunknown(in_credit);
      1:       return $isunknown(host_valid);
      2:       return $isunknown(host_last);
      3:       return $isunknown(host_class);
      4:       return $isunknown(host_bucket);
      5:       return $isunknown(backoff_level);
      6:       return $isunknown(cfg_clk);
      7:       return $isunknown(axi_awready);
      8:       return $isunknown(axi_wready);
      9:       return $isunknown(axi_bvalid);
      10:      return $isunknown(axi_bresp);
      11:      return $isunknown(axi_arready);
      12:      return $isunknown(axi_rvalid);
      13:      return $isunknown(axi_rresp);
      default: return $isunknown(scan_out);
    endcase
  endfunction

  // --------------------------------------------------------------------------
  // First cycles: back-off and credits
  // --------------------------------------------------------------------------

  // From edge A+2 of the core reset on, with A the first edge, backoff_level
  // is 0 throughout, since no flit is sent. in_credit is 0 until the initial
  // return, all ones in cycles B+17 to B+39 with B the first edge after the
  // release, and 0 after. Values are sampled before each edge, so the value
  // of cycle k is seen at edge k+1.
  int  edges          = 0;
  int  release_edges  = 0;
  int  first_failures = 0;

  always @(posedge clk_core) begin
    logic [31:0] expected_credit;
    edges++;
    release_edges = rst_core_n ? release_edges + 1 : 0;
    expected_credit = (release_edges >= 19 && release_edges <= 41) ? '1 : '0;
    if (edges >= 4 && backoff_level !== 8'd0) begin
      first_failures++;
      if (first_failures <= 10)
        $error("RESET FAIL backoff_level %b at edge %0d, %0d edges after rst_core_n rose", backoff_level, edges,
               release_edges);
    end
    if (edges >= 4 && in_credit !== expected_credit) begin
      first_failures++;
      if (first_failures <= 10)
        $error("RESET FAIL in_credit %h at edge %0d, %0d edges after rst_core_n rose, expected %h", in_credit,
               edges, release_edges, expected_credit);
    end
  end

  // --------------------------------------------------------------------------
  // Power-on sequence and check
  // --------------------------------------------------------------------------

  initial begin
    int cfg_gap;
    int unknown_cycles [OUTPUTS];
    int first_unknown [OUTPUTS];
    int unknown_outputs;

    // +cfg_gap=N releases rst_cfg_n N clk_core cycles after rst_core_n. The
    // broken variant +no_cfg_reset never asserts rst_cfg_n.
    if (!$value$plusargs("cfg_gap=%d", cfg_gap))
      cfg_gap = 8;
    if ($test$plusargs("no_cfg_reset"))
      rst_cfg_n = 1'b1;
    for (int index = 0; index < OUTPUTS; index++) begin
      unknown_cycles[index] = 0;
      first_unknown[index] = -1;
    end

    repeat (HELD_CYCLES) @(posedge clk_core);
    @(negedge clk_core);
    rst_core_n = 1'b1;
    repeat (cfg_gap) @(negedge clk_core);
    rst_cfg_n = 1'b1;
    $display("rst_core_n released, rst_cfg_n %0d clk_core cycles later%s", cfg_gap,
             $test$plusargs("no_cfg_reset") ? " (never asserted)" : "");

    repeat (SETTLE_CYCLES) @(negedge clk_core);
    for (int cycle = 0; cycle < CHECK_CYCLES; cycle++) begin
      @(negedge clk_core);
      for (int index = 0; index < OUTPUTS; index++) begin
        if (output_unknown(index)) begin
          unknown_cycles[index]++;
          if (first_unknown[index] < 0)
            first_unknown[index] = cycle;
        end
      end
    end

    unknown_outputs = 0;
    for (int index = 0; index < OUTPUTS; index++) begin
      if (unknown_cycles[index] > 0) begin
        unknown_outputs++;
        $error("RESET FAIL %s unknown in %0d of %0d cycles, first in cycle %0d after the settling time",
               output_name(index), unknown_cycles[index], CHECK_CYCLES, first_unknown[index]);
      end
    end
    if (unknown_outputs == 0 && first_failures == 0)
      $display("RESET PASS: %0d control outputs known for %0d cycles from %0d cycles after the last release, %s",
               OUTPUTS, CHECK_CYCLES, SETTLE_CYCLES, "backoff_level and in_credit as specified from edge 4");
    else
      $display("RESET FAIL: %0d of %0d control outputs unknown, %0d wrong values of backoff_level or in_credit",
               unknown_outputs, OUTPUTS, first_failures);
    $finish;
  end

endmodule
