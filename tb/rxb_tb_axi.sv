// ============================================================================
// rxb_tb_axi.sv : AXI4-Lite master on cfg_clk
// ============================================================================

module rxb_tb_axi
  import rxb_tb_pkg::*;
(
  input  logic         cfg_clk,
  input  logic         rst_n,

  output logic         awvalid,
  input  logic         awready,
  output logic [11:0]  awaddr,
  output logic [2:0]   awprot,
  output logic         wvalid,
  input  logic         wready,
  output logic [31:0]  wdata,
  output logic [3:0]   wstrb,
  input  logic         bvalid,
  output logic         bready,
  input  logic [1:0]   bresp,
  output logic         arvalid,
  input  logic         arready,
  output logic [11:0]  araddr,
  output logic [2:0]   arprot,
  input  logic         rvalid,
  output logic         rready,
  input  logic [31:0]  rdata,
  input  logic [1:0]   rresp
);

  timeunit 1ns;
  timeprecision 1ps;

  // ==========================================================================
  // State
  // ==========================================================================

  int        errors          = 0;
  int        response_delay  = 0;   // most cycles before bready or rready
  int        write_requests  = 0;
  int        write_responses = 0;
  int        read_requests   = 0;
  int        read_responses  = 0;
  realtime   ar_accept_time  = 0.0;
  realtime   aw_accept_time  = 0.0;
  int        reset_edges     = 0;
  bit        held_b          = 0;
  bit        held_r          = 0;
  logic [1:0]  held_bresp    = '0;
  logic [1:0]  held_rresp    = '0;
  logic [31:0] held_rdata    = '0;
  rxb_random write_random    = new(3);
  rxb_random read_random     = new(4);
  logic [2:0]  next_prot     = '0;

  initial begin
    awvalid = 1'b0;
    awaddr  = '0;
    awprot  = '0;
    wvalid  = 1'b0;
    wdata   = '0;
    wstrb   = '0;
    bready  = 1'b0;
    arvalid = 1'b0;
    araddr  = '0;
    arprot  = '0;
    rready  = 1'b0;
  end

  function void set_seed(longint seed);
    write_random = new(seed);
    read_random  = new(seed + 1);
  endfunction

  function void fail(string message);
    errors++;
    $display("ERROR: %0t: AXI: %s", $realtime, message);
  endfunction

  // ==========================================================================
  // Transactions
  // ==========================================================================

  // The tasks drive at the falling edge of cfg_clk and sample at the rising
  // edge, so that no simulator can order a drive against the block's own
  // registers. They first wait for a rising edge, because a falling edge of
  // cfg_clk can fall in the very time step of the call. Each returns ok = 0
  // when a cfg reset cut the transaction.
  task automatic write(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobe,
                       output logic [1:0] response, output bit ok);
    int          delay;
    logic [63:0] noise;
    response = 2'bxx;
    ok       = 0;
    @(posedge cfg_clk);
    @(negedge cfg_clk);
    if (!rst_n)
      return;
    awvalid = 1'b1;
    awaddr  = address;
    awprot  = next_prot;
    next_prot++;
    wvalid  = 1'b1;
    wdata   = data;
    wstrb   = strobe;
    write_requests++;
    do begin
      @(posedge cfg_clk);
      if (!rst_n)
        return;
    end while (!(awready && wready));
    aw_accept_time = $realtime;
    @(negedge cfg_clk);
    awvalid = 1'b0;
    wvalid  = 1'b0;

    // Data and strobes are left at other values while no write is offered,
    // so that a register taking them outside a handshake shows.
    noise   = write_random.next();
    wdata   = noise[31:0];
    wstrb   = noise[35:32];
    delay   = write_random.range(0, response_delay);
    repeat (delay)
      @(negedge cfg_clk);
    if (!rst_n)
      return;
    bready = 1'b1;
    do begin
      @(posedge cfg_clk);
      if (!rst_n)
        return;
    end while (!bvalid);
    response = bresp;
    @(negedge cfg_clk);
    bready = 1'b0;
    ok = 1;
  endtask

  task automatic read(input logic [11:0] address, output logic [31:0] data, output logic [1:0] response,
                      output bit ok);
    int delay;
    data     = 'x;
    response = 2'bxx;
    ok       = 0;
    @(posedge cfg_clk);
    @(negedge cfg_clk);
    if (!rst_n)
      return;
    arvalid = 1'b1;
    araddr  = address;
    arprot  = ~next_prot;
    read_requests++;
    do begin
      @(posedge cfg_clk);
      if (!rst_n)
        return;
    end while (!arready);
    ar_accept_time = $realtime;
    @(negedge cfg_clk);
    arvalid = 1'b0;
    delay = read_random.range(0, response_delay);
    repeat (delay)
      @(negedge cfg_clk);
    if (!rst_n)
      return;
    rready = 1'b1;
    do begin
      @(posedge cfg_clk);
      if (!rst_n)
        return;
    end while (!rvalid);
    data     = rdata;
    response = rresp;
    @(negedge cfg_clk);
    rready = 1'b0;
    ok = 1;
  endtask

  // A write, and a read presented read_delay cycles later. same_edge tells
  // whether the block accepted both at one edge.
  task automatic write_and_read(input logic [11:0] write_address, input logic [31:0] data,
                                input logic [11:0] read_address, input int read_delay,
                                output logic [31:0] read_data, output logic [1:0] read_response,
                                output logic [1:0] write_response, output bit same_edge, output bit ok);
    bit write_ok;
    bit read_ok;
    write_ok = 0;
    read_ok  = 0;
    @(posedge cfg_clk);
    fork
      write(write_address, data, 4'hF, write_response, write_ok);
      begin
        repeat (read_delay)
          @(posedge cfg_clk);
        read(read_address, read_data, read_response, read_ok);
      end
    join
    same_edge = (aw_accept_time == ar_accept_time);
    ok        = write_ok && read_ok;
  endtask

  // ==========================================================================
  // Protocol checks
  // ==========================================================================

  // the master leaves every transfer when its reset comes
  always @(negedge rst_n) begin
    awvalid = 1'b0;
    wvalid  = 1'b0;
    arvalid = 1'b0;
    bready  = 1'b0;
    rready  = 1'b0;
  end

  always @(posedge cfg_clk) begin
    if (!rst_n) begin
      reset_edges     <= reset_edges + 1;
      held_b          <= 0;
      held_r          <= 0;
      write_responses = write_requests;
      read_responses  = read_requests;
      if (reset_edges >= 3 && (awready || wready || arready || bvalid || rvalid))
        fail("ready or valid high during cfg reset");
    end else begin
      reset_edges <= 0;

      // AW and W go together
      if (awvalid && wvalid && (awready !== wready))
        fail($sformatf("awready %b and wready %b differ", awready, wready));

      // responses only for requests
      if (bvalid && write_responses >= write_requests)
        fail("bvalid without an outstanding write");
      if (rvalid && read_responses >= read_requests)
        fail("rvalid without an outstanding read");
      if (bvalid && bready)
        write_responses++;
      if (rvalid && rready)
        read_responses++;

      // responses hold until taken
      if (held_b && (!bvalid || bresp !== held_bresp))
        fail("write response changed before bready");
      if (held_r && (!rvalid || rdata !== held_rdata || rresp !== held_rresp))
        fail("read response changed before rready");
      held_b     <= bvalid && !bready;
      held_bresp <= bresp;
      held_r     <= rvalid && !rready;
      held_rdata <= rdata;
      held_rresp <= rresp;
    end
  end

endmodule
