// ============================================================================
// rxb_scan_tb.sv : scan shift through every chain of the netlist
// ============================================================================

`timescale 1ns/1ps

module rxb_scan_tb;

  localparam int  CHAINS      = 10;
  localparam int  PATTERN     = 256;
  localparam int  MAX_SHIFTS  = 1500 + PATTERN + 1;
  localparam real HALF_PERIOD = 5.0;

  // --------------------------------------------------------------------------
  // Block in shift mode: scan_clk at 100 MHz, clk_core still
  // --------------------------------------------------------------------------

  logic         scan_clk = 1'b0;
  logic [9:0]   scan_in  = '0;
  wire  [9:0]   scan_out;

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

  rxb dut (
    .clk_core      (1'b0),
    .scan_clk      (scan_clk),
    .rst_core_n    (1'b1),
    .in_valid      (1'b0),
    .in_data       (256'd0),
    .in_sideband   (40'd0),
    .in_credit     (in_credit),
    .host_valid    (host_valid),
    .host_ready    (1'b0),
    .host_data     (host_data),
    .host_last     (host_last),
    .host_class    (host_class),
    .host_bucket   (host_bucket),
    .backoff_level (backoff_level),
    .cfg_clk       (cfg_clk),
    .rst_cfg_n     (1'b1),
    .axi_awvalid   (1'b0),
    .axi_awready   (axi_awready),
    .axi_awaddr    (12'd0),
    .axi_awprot    (3'd0),
    .axi_wvalid    (1'b0),
    .axi_wready    (axi_wready),
    .axi_wdata     (32'd0),
    .axi_wstrb     (4'd0),
    .axi_bvalid    (axi_bvalid),
    .axi_bready    (1'b0),
    .axi_bresp     (axi_bresp),
    .axi_arvalid   (1'b0),
    .axi_arready   (axi_arready),
    .axi_araddr    (12'd0),
    .axi_arprot    (3'd0),
    .axi_rvalid    (axi_rvalid),
    .axi_rready    (1'b0),
    .axi_rdata     (axi_rdata),
    .axi_rresp     (axi_rresp),
    .test_mode     (1'b1),
    .scan_en       (1'b1),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // --------------------------------------------------------------------------
  // Pattern and record
  // --------------------------------------------------------------------------

  int unsigned length [CHAINS];
  int unsigned state  [CHAINS];
  bit          applied [CHAINS][MAX_SHIFTS];
  bit          seen    [CHAINS][MAX_SHIFTS];

  // xorshift32, one stream for each chain, so that crossed chains show
  function automatic bit next_bit(int chain);
    int unsigned value = state[chain];
    value ^= value << 13;
    value ^= value >> 17;
    value ^= value << 5;
    state[chain] = value;
    return value[0];
  endfunction

  // Shifts after which the chain's output matches the pattern, either way up
  function automatic int find_lag(int chain, int shifts, output bit inverted);
    for (int lag = 1; lag + PATTERN - 1 <= shifts; lag++) begin
      for (int polarity = 0; polarity < 2; polarity++) begin
        bit match = 1'b1;
        for (int k = 1; k <= PATTERN && match; k++)
          if (seen[chain][lag + k - 1] != (applied[chain][k] ^ polarity[0]))
            match = 1'b0;
        if (match) begin
          inverted = polarity[0];
          return lag;
        end
      end
    end
    inverted = 1'b0;
    return 0;
  endfunction

  function automatic string way_up(bit inverted);
    return inverted ? ", inverted" : "";
  endfunction

  // --------------------------------------------------------------------------
  // Shift and judge
  // --------------------------------------------------------------------------

  initial begin
    int unsigned seed;
    int          shifts;
    int          failures;
    string       lengths;
    int          count;
    int          start;

    if (!$value$plusargs("seed=%d", seed))
      seed = 1;

    // Chain lengths as +chains=L0,L1,...,L9
    if (!$value$plusargs("chains=%s", lengths)) begin
      $display("SCAN FAIL: no chain lengths (+chains=L0,L1,...)");
      $fatal(1);
    end
    count = 0;
    start = 0;
    for (int index = 0; index <= lengths.len(); index++) begin
      if (index == lengths.len() || lengths[index] == ",") begin
        if (count < CHAINS)
          length[count] = lengths.substr(start, index - 1).atoi();
        count++;
        start = index + 1;
      end
    end
    if (count != CHAINS) begin
      $display("SCAN FAIL: %0d chain lengths given, not %0d", count, CHAINS);
      $fatal(1);
    end

    shifts = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (length[chain] == 0 || length[chain] > 1500) begin
        $display("SCAN FAIL: chain %0d has length %0d, not 1 to 1500", chain, length[chain]);
        $fatal(1);
      end
      state[chain] = 32'h9e3779b9 * (seed + 1) + 32'h85ebca6b * (chain + 1);
      if (state[chain] == 0)
        state[chain] = 1;
      if (length[chain] + PATTERN > shifts)
        shifts = length[chain] + PATTERN;
    end

    // A bit applied before edge n sits in the first flip-flop after it, and
    // reaches scan_out after edge n + length - 1.
    #(HALF_PERIOD);
    for (int shift = 1; shift <= shifts; shift++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        applied[chain][shift] = next_bit(chain);
        scan_in[chain] = applied[chain][shift];
      end
      #(HALF_PERIOD);
      scan_clk = 1'b1;
      #(HALF_PERIOD);
      scan_clk = 1'b0;
      for (int chain = 0; chain < CHAINS; chain++)
        seen[chain][shift] = scan_out[chain];
    end

    // Every flip-flop is a scan flip-flop with only QN, so a chain of odd
    // length returns the pattern inverted.
    failures = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      int unsigned chain_length;
      bit          inverted;
      int          wrong;
      int          lag;
      bit          lag_inverted;
      chain_length = length[chain];
      inverted     = chain_length[0];
      wrong        = 0;
      for (int shift = chain_length; shift < chain_length + PATTERN; shift++)
        if (seen[chain][shift] != (applied[chain][shift - chain_length + 1] ^ inverted))
          wrong++;
      if (wrong == 0) begin
        $display("SCAN chain %0d: %0d flip-flops, %0d-bit pattern returned after %0d shifts%s", chain,
                 chain_length, PATTERN, chain_length, way_up(inverted));
      end else begin
        failures++;
        lag = find_lag(chain, shifts, lag_inverted);
        if (lag > 0)
          $display("SCAN FAIL chain %0d: expected after %0d shifts%s; returned after %0d%s", chain,
                   chain_length, way_up(inverted), lag, way_up(lag_inverted));
        else
          $display("SCAN FAIL chain %0d: %0d of %0d bits wrong after %0d shifts, pattern never returned", chain,
                   wrong, PATTERN, chain_length);
      end
    end

    if (failures == 0) begin
      $display("SCAN PASS: %0d chains, %0d shifts at 100 MHz", CHAINS, shifts);
      $finish;
    end else begin
      $display("SCAN FAIL: %0d of %0d chains", failures, CHAINS);
      $fatal(1);
    end
  end

endmodule
