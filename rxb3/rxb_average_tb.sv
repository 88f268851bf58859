// ============================================================================
// rxb_average_tb.sv : class averages, occupancy and event counters
// ============================================================================

module rxb_average_tb;

  // ==========================================================================
  // Sizes and register map
  // ==========================================================================

  localparam int          VCS             = 32;
  localparam int          CLASSES         = 4;
  localparam int          VCS_PER_CLASS   = 8;
  localparam int          CREDITS         = 23;
  localparam int          MAX_PACKET      = 16;
  localparam int          COUNTERS        = 9;

  localparam logic [11:0] ADDR_AVG_SHIFT  = 12'h008;
  localparam logic [11:0] ADDR_CLASS      = 12'h010;
  localparam logic [11:0] ADDR_COUNTER    = 12'h100;
  localparam int          CLASS_STRIDE    = 16;
  localparam int          STATUS_OFFSET   = 12;

  // level thresholds after reset
  localparam int          LEVEL_T1        = 64;
  localparam int          LEVEL_T2        = 96;
  localparam int          LEVEL_T3        = 128;

  // event counters in register order
  localparam int          FLITS_IN        = 0;
  localparam int          FLITS_OUT       = 1;
  localparam int          PACKETS_OUT     = 2;
  localparam int          NO_CREDIT       = 3;
  localparam int          ORPHAN          = 4;
  localparam int          HEAD_ON_OPEN    = 5;
  localparam int          OVERLONG        = 6;
  localparam int          CLASS_MISMATCH  = 7;
  localparam int          BANK_HOLDS      = 8;

  // ==========================================================================
  // Pipeline timing and run length
  // ==========================================================================

  // A tail sampled at edge e joins an empty VOQ at edge e + 2.
  localparam int          JOIN_DELAY      = 2;

  // The egress grants six reads. A read issued before edge q pops at edge
  // q + 4 at the earliest, and later by at most five flits queued ahead of
  // it while host_ready stays high.
  localparam int          EGRESS_CREDITS  = 6;
  localparam int          READ_TO_HOST    = 4;
  localparam int          HOST_WAIT_MOST  = 5;

  // The model steps an edge only once the flits read before it have shown
  // on the host stream.
  localparam int          MODEL_LAG       = 24;
  localparam int          RING            = 64;

  // The west port takes one flit a cycle, so the counters share the run.
  // FLITS_IN, FLITS_OUT, PACKETS_OUT, HEAD_ON_OPEN and CLASS_MISMATCH pass
  // 2^15, ORPHAN and NO_CREDIT 2^14, and OVERLONG 2^10.
  localparam int          HEAD_FLITS      = 32768 + 64;
  localparam int          OVERLONG_COUNT  = 1024 + 16;
  localparam int          ORPHAN_FLITS    = 16384 + 64;
  localparam int          NO_CREDIT_FLITS = 16384 + 64;

  localparam longint      CYCLE_LIMIT     = 200000;

  // ==========================================================================
  // Clock and resets
  // ==========================================================================

  real    period_ns  = 1.0;
  logic   clk_core   = 1'b0;
  logic   rst_core_n = 1'b0;
  logic   rst_cfg_n  = 1'b0;
  longint cycle      = 0;

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 1.0;
    forever begin
      #(period_ns / 2.0);
      clk_core = ~clk_core;
    end
  end

  // ==========================================================================
  // Block
  // ==========================================================================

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
  logic [9:0]   scan_out;

  rxb dut (
    .clk_core      (clk_core),
    .scan_clk      (1'b0),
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
    .scan_in       (10'd0),
    .scan_out      (scan_out)
  );

  // ==========================================================================
  // Failures
  // ==========================================================================

  int errors = 0;

  function automatic void fail(string message);
    errors++;
    if (errors <= 20)
      $display("BENCH FAIL cycle %0d: %s", cycle, message);
  endfunction

  task automatic finish_run();
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %0d checks failed", errors);
    $finish;
  endtask

  // ==========================================================================
  // Bench state
  // ==========================================================================

  typedef struct {
    int vc;
    int class_field;
    int group;
    bit head;
    bit tail;
    bit without_credit;
  } flit_t;

  typedef enum {
    STREAM_OFF,
    STREAM_HEADS,
    STREAM_OVERLONG,
    STREAM_ORPHANS,
    STREAM_FILL,
    STREAM_NO_CREDIT
  } stream_t;

  typedef enum {
    AXI_IDLE,
    AXI_WRITE,
    AXI_WRITE_RESPONSE,
    AXI_READ,
    AXI_READ_DATA
  } axi_state_t;

  typedef struct {
    int          class_id;
    longint      edge_index;
    logic [31:0] data;
  } status_read_t;

  // router side
  flit_t   flit_queue[$];
  int      credit[VCS];
  int      sequence_number[VCS];
  bit      vc_open[VCS];
  int      vc_length[VCS];
  stream_t stream_kind   = STREAM_OFF;
  int      stream_left   = 0;
  int      stream_vc     = 0;
  int      stream_step   = 0;
  int      watch_vc      = -1;
  longint  last_pulse[VCS];

  // host side
  bit      host_open     = 1'b0;
  longint  host_flits    = 0;
  longint  host_packets  = 0;

  // expected counters
  longint  expected[COUNTERS];

  // AXI4-Lite master
  axi_state_t  axi_state     = AXI_IDLE;
  bit          cfg_edge_flag = 1'b0;
  bit          awready_seen  = 1'b0;
  bit          wready_seen   = 1'b0;
  bit          bvalid_seen   = 1'b0;
  logic [1:0]  bresp_seen    = '0;
  bit          arready_seen  = 1'b0;
  bit          rvalid_seen   = 1'b0;
  logic [31:0] rdata_seen    = '0;
  logic [1:0]  rresp_seen    = '0;
  bit          write_pending = 1'b0;
  logic [11:0] write_address = '0;
  logic [31:0] write_value   = '0;
  bit          read_pending  = 1'b0;
  logic [11:0] read_address  = '0;
  logic [31:0] read_value    = '0;
  longint      read_edge     = 0;
  bit          poll_on       = 1'b0;
  int          poll_class    = 0;
  bit          read_is_poll  = 1'b0;
  int          shift_setting = 4;

  // ==========================================================================
  // Average model
  // ==========================================================================

  // Two runs of the recursion bound the average of the block. The low run
  // takes each read at its earliest edge and the high run at its latest.
  // The update is monotone in the average and in the occupancy, so the
  // block lies between the two.
  bit           model_on           = 1'b0;
  longint       model_edge         = 0;
  int           model_shift        = 4;
  longint       shift_change_edge  = -1;
  int           shift_change_value = 0;
  int           occupancy_low[CLASSES];
  int           occupancy_high[CLASSES];
  int           average_low[CLASSES];
  int           average_high[CLASSES];
  int           previous_low[CLASSES];
  int           previous_high[CLASSES];
  int           join_ring[RING][CLASSES];
  int           early_ring[RING][CLASSES];
  int           late_ring[RING][CLASSES];
  longint       last_event_edge    = 0;
  longint       round_pops         = 0;
  longint       pop_edges[$];
  int           flits_read_before  = 0;
  status_read_t status_reads[$];
  longint       reads_checked      = 0;

  function automatic int shift_in_use(int setting);
    return (setting > 8) ? 8 : setting;
  endfunction

  function automatic int average_step(int average, int occupancy, int shift);
    return average + (((occupancy << 8) - average) >>> shift);
  endfunction

  function automatic int level_of(int average_integer);
    return int'(average_integer >= LEVEL_T1) + int'(average_integer >= LEVEL_T2)
         + int'(average_integer >= LEVEL_T3);
  endfunction

  function automatic void model_sync();
    model_edge        = cycle;
    model_shift       = shift_in_use(shift_setting);
    shift_change_edge = -1;
    for (int c = 0; c < CLASSES; c++) begin
      occupancy_low[c]  = 0;
      occupancy_high[c] = 0;
      average_low[c]    = 0;
      average_high[c]   = 0;
      previous_low[c]   = 0;
      previous_high[c]  = 0;
    end
    for (int r = 0; r < RING; r++) begin
      for (int c = 0; c < CLASSES; c++) begin
        join_ring[r][c]  = 0;
        early_ring[r][c] = 0;
        late_ring[r][c]  = 0;
      end
    end
    last_event_edge = cycle;
    round_pops     = 0;
    pop_edges.delete();
    status_reads.delete();
    model_on = 1'b1;
  endfunction

  function automatic void check_status(status_read_t read);
    int c;
    int occupancy;
    int average;
    int level;
    c         = read.class_id;
    occupancy = int'(read.data[9:0]);
    average   = int'(read.data[25:16]);
    level     = int'(read.data[29:28]);
    reads_checked++;
    if (occupancy < occupancy_low[c] || occupancy > occupancy_high[c])
      fail($sformatf("class %0d occupancy %0d at edge %0d, expected %0d..%0d (shift %0d)", c, occupancy,
                     read.edge_index, occupancy_low[c], occupancy_high[c], model_shift));
    if (average < (average_low[c] >>> 8) || average > (average_high[c] >>> 8))
      fail($sformatf("class %0d average %0d at edge %0d, expected %0d..%0d (shift %0d, occupancy %0d..%0d)",
                     c, average, read.edge_index, average_low[c] >>> 8, average_high[c] >>> 8, model_shift,
                     occupancy_low[c], occupancy_high[c]));
    if (level < level_of(previous_low[c] >>> 8) || level > level_of(previous_high[c] >>> 8))
      fail($sformatf("class %0d level %0d at edge %0d with average %0d", c, level, read.edge_index, average));
    if (read.data[31] !== 1'b0 || read.data[30] !== 1'b0 || read.data[27:26] !== 2'b00 || read.data[15:10] !== '0)
      fail($sformatf("class %0d status %h has hold or unused bits set", c, read.data));
  endfunction

  // one clk_core edge
  function automatic void model_step();
    int slot;
    model_edge++;
    slot = int'(model_edge % RING);
    if (model_edge == shift_change_edge)
      model_shift = shift_change_value;
    for (int c = 0; c < CLASSES; c++) begin
      previous_low[c]   = average_low[c];
      previous_high[c]  = average_high[c];
      average_low[c]    = average_step(average_low[c], occupancy_low[c], model_shift);
      average_high[c]   = average_step(average_high[c], occupancy_high[c], model_shift);
      occupancy_low[c]  += join_ring[slot][c] - early_ring[slot][c];
      occupancy_high[c] += join_ring[slot][c] - late_ring[slot][c];
      join_ring[slot][c]  = 0;
      early_ring[slot][c] = 0;
      late_ring[slot][c]  = 0;
    end
    while (status_reads.size() > 0 && status_reads[0].edge_index <= model_edge) begin
      if (status_reads[0].edge_index == model_edge)
        check_status(status_reads[0]);
      void'(status_reads.pop_front());
    end
  endfunction

  function automatic bit model_settled();
    if (model_edge <= last_event_edge)
      return 1'b0;
    for (int c = 0; c < CLASSES; c++) begin
      if (average_step(average_low[c], occupancy_low[c], model_shift) != average_low[c] ||
          average_step(average_high[c], occupancy_high[c], model_shift) != average_high[c])
        return 1'b0;
    end
    return 1'b1;
  endfunction

  typedef enum {EVENT_JOIN, EVENT_EARLY_READ, EVENT_LATE_READ} event_t;

  function automatic void schedule(event_t kind, longint edge_index, int c, int flits);
    int slot;
    slot = int'(edge_index % RING);
    if (edge_index <= model_edge) begin
      fail($sformatf("%s at edge %0d reached the model after it passed that edge", kind.name(), edge_index));
      return;
    end
    case (kind)
      EVENT_JOIN:       join_ring[slot][c]  += flits;
      EVENT_EARLY_READ: early_ring[slot][c] += flits;
      default:          late_ring[slot][c]  += flits;
    endcase
    if (edge_index > last_event_edge)
      last_event_edge = edge_index;
  endfunction

  // A flit popped at edge h was read one edge after the pop that freed its
  // egress credit at the earliest. The first pops of a round are flits read
  // before the model started.
  function automatic void model_pop(longint h, int c);
    longint early;
    round_pops++;
    pop_edges.push_back(h);
    if (round_pops <= flits_read_before)
      return;
    early = h - READ_TO_HOST - HOST_WAIT_MOST;
    if (pop_edges[round_pops - 1 - EGRESS_CREDITS] + 1 > early)
      early = pop_edges[round_pops - 1 - EGRESS_CREDITS] + 1;
    schedule(EVENT_EARLY_READ, early, c, 1);
    schedule(EVENT_LATE_READ, h - READ_TO_HOST, c, 1);
  endfunction

  // ==========================================================================
  // Ingress accounting
  // ==========================================================================

  // events of one flit, and the lengths of the packets it closes
  int closed_lengths[$];

  function automatic void account_flit(flit_t flit, bit full);
    int v;
    v = flit.vc;
    closed_lengths.delete();
    if (full) begin
      expected[NO_CREDIT]++;
      return;
    end
    if (!flit.head && !vc_open[v]) begin
      expected[ORPHAN]++;
      return;
    end
    expected[FLITS_IN]++;
    if (flit.class_field != v / VCS_PER_CLASS)
      expected[CLASS_MISMATCH]++;
    if (flit.head) begin
      if (vc_open[v]) begin
        expected[HEAD_ON_OPEN]++;
        expected[PACKETS_OUT]++;
        closed_lengths.push_back(vc_length[v]);
      end
      vc_length[v] = 1;
    end else begin
      vc_length[v]++;
    end
    if (vc_length[v] == MAX_PACKET && !flit.tail)
      expected[OVERLONG]++;
    vc_open[v] = !(flit.tail || vc_length[v] == MAX_PACKET);
    if (!vc_open[v]) begin
      expected[PACKETS_OUT]++;
      closed_lengths.push_back(vc_length[v]);
    end
  endfunction

  function automatic logic [39:0] sideband_of(flit_t flit);
    logic [39:0] value;
    value        = '0;
    value[4:0]   = 5'(flit.vc);
    value[6:5]   = 2'(flit.class_field);
    value[16:7]  = 10'(flit.group);
    value[37:17] = 21'(sequence_number[flit.vc]);
    value[38]    = flit.head;
    value[39]    = flit.tail;
    return value;
  endfunction

  // ==========================================================================
  // Stimulus streams
  // ==========================================================================

  function automatic int next_vc_with_credit(int least, bit closed_only);
    for (int i = 1; i <= VCS; i++) begin
      int v;
      v = (stream_vc + i) % VCS;
      if (credit[v] >= least && !(closed_only && vc_open[v]))
        return v;
    end
    return -1;
  endfunction

  // Heads and over-long packets carry the class field of another class, so
  // that CLASS_MISMATCH counts with FLITS_IN.
  function automatic bit stream_flit(output flit_t flit);
    int v;
    flit = '{vc: 0, class_field: 0, group: 0, head: 1'b0, tail: 1'b0, without_credit: 1'b0};
    case (stream_kind)
      STREAM_HEADS: begin
        v = next_vc_with_credit(1, 1'b0);
        if (v < 0)
          return 1'b0;
        stream_vc        = v;
        flit.vc          = v;
        flit.class_field = (v / VCS_PER_CLASS + 1) % CLASSES;
        flit.group       = v;
        flit.head        = 1'b1;
      end
      STREAM_OVERLONG: begin
        if (stream_step == 0) begin
          v = next_vc_with_credit(MAX_PACKET, 1'b0);
          if (v < 0)
            return 1'b0;
          stream_vc = v;
        end
        flit.vc          = stream_vc;
        flit.class_field = (stream_vc / VCS_PER_CLASS + 2) % CLASSES;
        flit.group       = 3 * stream_vc;
        flit.head        = (stream_step == 0);
        stream_step      = (stream_step + 1) % MAX_PACKET;
      end
      STREAM_ORPHANS: begin
        v = next_vc_with_credit(1, 1'b1);
        if (v < 0)
          return 1'b0;
        stream_vc        = v;
        flit.vc          = v;
        flit.class_field = v / VCS_PER_CLASS;
      end
      STREAM_FILL: begin
        if (credit[stream_vc] == 0)
          return 1'b0;
        flit.vc          = stream_vc;
        flit.class_field = stream_vc / VCS_PER_CLASS;
        flit.head        = 1'b1;
        flit.tail        = 1'b1;
      end
      STREAM_NO_CREDIT: begin
        flit.vc             = stream_vc;
        flit.class_field    = stream_vc / VCS_PER_CLASS;
        flit.without_credit = 1'b1;
      end
      default: return 1'b0;
    endcase
    return 1'b1;
  endfunction

  // sampled at edge cycle + 1
  function automatic void send_flit(flit_t flit);
    bit full;
    full = flit.without_credit && credit[flit.vc] == 0;
    if (!full)
      credit[flit.vc]--;
    account_flit(flit, full);
    in_valid    = 1'b1;
    in_sideband = sideband_of(flit);
    in_data     = {4{64'(cycle) ^ 64'h5A5A_0000_0000_0000}};
    sequence_number[flit.vc]++;
    foreach (closed_lengths[i]) begin
      if (model_on) begin
        schedule(EVENT_JOIN, cycle + 1 + JOIN_DELAY + i, flit.vc / VCS_PER_CLASS, closed_lengths[i]);
      end
    end
  endfunction

  // ==========================================================================
  // Port activity, once per clk_core cycle at the falling edge
  // ==========================================================================

  // Inputs are driven and outputs sampled at the falling edge, half a period
  // clear of the registers. What is sampled after edge k is what edge k + 1
  // takes.
  always @(posedge cfg_clk)
    cfg_edge_flag = 1'b1;

  always @(negedge clk_core) begin
    bit    cfg_edge;
    flit_t flit;

    cycle++;
    cfg_edge      = cfg_edge_flag;
    cfg_edge_flag = 1'b0;

    // AXI4-Lite handshakes at cfg_clk edges
    case (axi_state)
      AXI_IDLE: begin
        if (write_pending) begin
          axi_awvalid = 1'b1;
          axi_wvalid  = 1'b1;
          axi_awaddr  = write_address;
          axi_wdata   = write_value;
          axi_wstrb   = 4'hF;
          axi_state   = AXI_WRITE;
        end else if (read_pending || poll_on) begin
          read_is_poll = !read_pending;
          axi_arvalid  = 1'b1;
          axi_araddr   = read_pending ? read_address
                                      : ADDR_CLASS + 12'(CLASS_STRIDE * poll_class + STATUS_OFFSET);
          axi_state    = AXI_READ;
        end
      end
      AXI_WRITE: begin
        if (cfg_edge && awready_seen && wready_seen) begin
          axi_awvalid = 1'b0;
          axi_wvalid  = 1'b0;
          axi_wdata   = 32'hDEAD_BEEF;
          axi_wstrb   = 4'h0;
          if (write_address == ADDR_AVG_SHIFT) begin
            shift_setting      = int'(write_value[3:0]);
            shift_change_edge  = cycle + 2;
            shift_change_value = shift_in_use(shift_setting);
          end
          axi_state = AXI_WRITE_RESPONSE;
        end
      end
      AXI_WRITE_RESPONSE: begin
        if (cfg_edge && bvalid_seen) begin
          if (bresp_seen !== 2'b00)
            fail($sformatf("write of %h answered %b", write_address, bresp_seen));
          write_pending = 1'b0;
          axi_state     = AXI_IDLE;
        end
      end
      AXI_READ: begin
        if (cfg_edge && arready_seen) begin
          axi_arvalid = 1'b0;
          read_edge   = cycle + 1;
          axi_state   = AXI_READ_DATA;
        end
      end
      AXI_READ_DATA: begin
        if (cfg_edge && rvalid_seen) begin
          if (rresp_seen !== 2'b00)
            fail($sformatf("read of %h answered %b", axi_araddr, rresp_seen));
          if ($isunknown(rdata_seen))
            fail($sformatf("read of %h returned %h", axi_araddr, rdata_seen));
          if (read_is_poll) begin
            if (model_on)
              status_reads.push_back('{class_id: poll_class, edge_index: read_edge, data: rdata_seen});
            poll_class = (poll_class + 1) % CLASSES;
          end else begin
            read_value   = rdata_seen;
            read_pending = 1'b0;
          end
          axi_state = AXI_IDLE;
        end
      end
      default: axi_state = AXI_IDLE;
    endcase
    awready_seen = axi_awready;
    wready_seen  = axi_wready;
    bvalid_seen  = axi_bvalid;
    bresp_seen   = axi_bresp;
    arready_seen = axi_arready;
    rvalid_seen  = axi_rvalid;
    rdata_seen   = axi_rdata;
    rresp_seen   = axi_rresp;

    // host stream
    host_ready = host_open;
    if (host_valid && host_ready) begin
      host_flits++;
      if (host_last)
        host_packets++;
      if (model_on)
        model_pop(cycle + 1, int'(host_class));
    end

    // router, queued packets before the stream
    in_valid = 1'b0;
    if (flit_queue.size() > 0) begin
      if (flit_queue[0].without_credit || credit[flit_queue[0].vc] > 0) begin
        flit = flit_queue.pop_front();
        send_flit(flit);
      end
    end else if (stream_left > 0) begin
      if (stream_flit(flit)) begin
        send_flit(flit);
        stream_left--;
      end
    end

    // credits seen now are spent from the next cycle on
    for (int v = 0; v < VCS; v++) begin
      if (in_credit[v]) begin
        credit[v]++;
        last_pulse[v] = cycle;
        if (v == watch_vc)
          fail($sformatf("credit returned on VC %0d, which holds every flit it may", v));
      end
    end

    // model
    if (model_on) begin
      while (model_edge < cycle - MODEL_LAG)
        model_step();
    end

    if (cycle > CYCLE_LIMIT) begin
      fail($sformatf("watchdog: run passed %0d cycles", CYCLE_LIMIT));
      finish_run();
    end
    if (errors > 20)
      finish_run();
  end

  // ==========================================================================
  // Test steps
  // ==========================================================================

  task automatic wait_cycles(int count);
    repeat (count) @(negedge clk_core);
  endtask

  task automatic wait_until_axi_idle();
    while (write_pending || read_pending || axi_state != AXI_IDLE)
      @(negedge clk_core);
  endtask

  task automatic register_write(logic [11:0] address, logic [31:0] value);
    while (write_pending)
      @(negedge clk_core);
    write_address = address;
    write_value   = value;
    write_pending = 1'b1;
    while (write_pending)
      @(negedge clk_core);
  endtask

  task automatic register_read(logic [11:0] address, output logic [31:0] value);
    while (read_pending)
      @(negedge clk_core);
    read_address = address;
    read_pending = 1'b1;
    while (read_pending)
      @(negedge clk_core);
    value = read_value;
  endtask

  function automatic logic [11:0] status_address(int c);
    return ADDR_CLASS + 12'(CLASS_STRIDE * c + STATUS_OFFSET);
  endfunction

  function automatic void push_packet(int vc, int length, int group);
    for (int i = 0; i < length; i++)
      flit_queue.push_back('{vc: vc, class_field: vc / VCS_PER_CLASS, group: group, head: (i == 0),
                             tail: (i == length - 1), without_credit: 1'b0});
  endfunction

  task automatic wait_sent(int limit);
    longint start;
    start = cycle;
    while (flit_queue.size() > 0 || stream_left > 0) begin
      @(negedge clk_core);
      if (cycle - start > limit) begin
        fail($sformatf("%0d flits still queued and %0d in the stream after %0d cycles", flit_queue.size(),
                       stream_left, limit));
        finish_run();
      end
    end
  endtask

  task automatic wait_host_flits(longint count, int limit);
    longint start;
    start = cycle;
    while (host_flits < count) begin
      @(negedge clk_core);
      if (cycle - start > limit) begin
        fail($sformatf("%0d flits reached the host, expected %0d within %0d cycles", host_flits, count, limit));
        finish_run();
      end
    end
  endtask

  task automatic wait_settled(int limit);
    longint start;
    start = cycle;
    while (!model_settled()) begin
      @(negedge clk_core);
      if (cycle - start > limit) begin
        fail($sformatf("average model not settled after %0d cycles", limit));
        return;
      end
    end
  endtask

  // ==========================================================================
  // Reset and initial credits
  // ==========================================================================

  task automatic power_on();
    rst_core_n = 1'b0;
    rst_cfg_n  = 1'b0;
    wait_cycles(8);
    rst_core_n = 1'b1;
    wait_cycles(10);
    rst_cfg_n  = 1'b1;
    axi_bready = 1'b1;
    axi_rready = 1'b1;
    wait_cycles(60);
    for (int v = 0; v < VCS; v++)
      if (credit[v] != CREDITS)
        fail($sformatf("VC %0d holds %0d credits after reset, expected %0d", v, credit[v], CREDITS));
  endtask

  // ==========================================================================
  // Average rounds
  // ==========================================================================

  // The model starts at shift 0 with every class empty, where the average
  // is exactly 0. A blocker packet first takes the six egress credits, so
  // that no flit of the classes is read before the drain.
  task automatic average_round(int setting, int target[CLASSES], int blocker_vc);
    int     total;
    int     bucket[CLASSES];
    int     share;
    int     length;
    longint flits_before;

    register_write(ADDR_AVG_SHIFT, 32'd0);
    flits_before = host_flits;
    push_packet(blocker_vc, EGRESS_CREDITS, 0);
    wait_cycles(40);
    flits_read_before = EGRESS_CREDITS;
    model_sync();
    poll_on = 1'b1;
    wait_cycles(30);

    // new shift, classes empty
    register_write(ADDR_AVG_SHIFT, 32'(setting));
    wait_cycles(40);

    // A packet per VOQ, so that no join waits for the link memory
    total = 0;
    for (int c = 0; c < CLASSES; c++) begin
      bucket[c] = 0;
      total += target[c];
    end
    for (int part = 0; part < 2; part++) begin
      for (int k = 0; k < VCS_PER_CLASS; k++) begin
        for (int c = 0; c < CLASSES; c++) begin
          share  = target[c] / VCS_PER_CLASS + int'(k < target[c] % VCS_PER_CLASS);
          length = (part == 0) ? ((share > MAX_PACKET) ? MAX_PACKET : share)
                               : ((share > MAX_PACKET) ? share - MAX_PACKET : 0);
          if (length > 0) begin
            push_packet(VCS_PER_CLASS * c + k, length, bucket[c]);
            bucket[c]++;
          end
        end
      end
    end
    wait_sent(4 * total + 200);
    wait_settled(3000);
    wait_cycles(60);

    // drain and decay
    host_open = 1'b1;
    wait_host_flits(flits_before + EGRESS_CREDITS + total, 4 * total + 400);
    wait_settled(3000);
    wait_cycles(MODEL_LAG + 40);
    poll_on = 1'b0;
    wait_until_axi_idle();
    wait_cycles(MODEL_LAG + 4);
    host_open = 1'b0;
    model_on  = 1'b0;
    $display("shift %0d: targets %0d %0d %0d %0d, %0d status reads checked", setting, target[0], target[1],
             target[2], target[3], reads_checked);
  endtask

  task automatic average_rounds();
    int targets[10][CLASSES];
    int settings[10];

    // Settled from below, the integer part is L - 1 for shifts 1 to 8 and L
    // for shift 0. The targets of shifts 0 to 3 set bit 4 + shift of it in
    // each class.
    settings = '{0, 1, 2, 3, 4, 5, 6, 7, 8, 9};
    targets  = '{'{150, 145, 157, 180},
                 '{100, 120, 170,  60},
                 '{100,  70, 127,  90},
                 '{150, 130, 170, 184},
                 '{ 37,  64, 111, 160},
                 '{160,  37,  64, 111},
                 '{111, 160,  37,  64},
                 '{ 64, 111, 160,  37},
                 '{ 23, 184,  95, 130},
                 '{130,  23, 184,  95}};
    for (int r = 0; r < 10; r++)
      average_round(settings[r], targets[r], (5 * r + 3) % VCS);
  endtask

  // ==========================================================================
  // Event counters
  // ==========================================================================

  task automatic run_stream(stream_t kind, int count, int limit);
    stream_step = 0;
    stream_kind = kind;
    stream_left = count;
    wait_sent(limit);
    stream_kind = STREAM_OFF;
  endtask

  function automatic void close_open_packets();
    for (int v = 0; v < VCS; v++)
      if (vc_open[v])
        flit_queue.push_back('{vc: v, class_field: v / VCS_PER_CLASS, group: 0, head: 1'b0, tail: 1'b1,
                               without_credit: 1'b0});
  endfunction

  task automatic counter_streams();
    int     fill_vc;
    longint start;

    // heads, over-long packets and orphans
    host_open = 1'b1;
    run_stream(STREAM_HEADS, HEAD_FLITS, 2 * HEAD_FLITS);
    run_stream(STREAM_OVERLONG, MAX_PACKET * OVERLONG_COUNT, 2 * MAX_PACKET * OVERLONG_COUNT);
    close_open_packets();
    wait_sent(200);
    run_stream(STREAM_ORPHANS, ORPHAN_FLITS, 2 * ORPHAN_FLITS);

    // With the host stalled, one VC spends its credits and loans and then
    // sends without credit. Once no credit has come back for a while, none
    // comes until the host takes flits again.
    host_open   = 1'b0;
    fill_vc     = 13;
    stream_vc   = fill_vc;
    stream_kind = STREAM_FILL;
    stream_left = 1000;
    start       = cycle;
    while (credit[fill_vc] != 0 || cycle - last_pulse[fill_vc] < 60) begin
      @(negedge clk_core);
      if (cycle - start > 2000) begin
        fail($sformatf("VC %0d still gets credits after %0d cycles with the host stalled", fill_vc, cycle - start));
        finish_run();
      end
    end
    stream_left = 0;
    stream_kind = STREAM_OFF;
    watch_vc    = fill_vc;
    run_stream(STREAM_NO_CREDIT, NO_CREDIT_FLITS, 2 * NO_CREDIT_FLITS);
    wait_cycles(10);
    watch_vc  = -1;
    host_open = 1'b1;
    wait_host_flits(expected[FLITS_IN], 4000);
    wait_cycles(60);
  endtask

  task automatic check_counters();
    logic [31:0] value;
    expected[FLITS_OUT] = expected[FLITS_IN];
    if (host_flits != expected[FLITS_IN] || host_packets != expected[PACKETS_OUT])
      fail($sformatf("%0d flits in %0d packets reached the host, expected %0d in %0d", host_flits, host_packets,
                     expected[FLITS_IN], expected[PACKETS_OUT]));
    for (int i = 0; i < COUNTERS; i++) begin
      register_read(ADDR_COUNTER + 12'(4 * i), value);
      $display("counter %0d: %0d, expected %0d", i, value, expected[i]);
      if (value !== 32'(expected[i]))
        fail($sformatf("counter at %h reads %0d, expected %0d", ADDR_COUNTER + 12'(4 * i), value, expected[i]));
    end
    for (int v = 0; v < VCS; v++)
      if (credit[v] != CREDITS)
        fail($sformatf("VC %0d ends with %0d credits, expected %0d", v, credit[v], CREDITS));
  endtask

  // ==========================================================================
  // Main
  // ==========================================================================

  initial begin
    string       test_name;
    logic [31:0] value;
    if (!$value$plusargs("test=%s", test_name))
      test_name = "average";
    for (int v = 0; v < VCS; v++) begin
      credit[v]          = 0;
      sequence_number[v] = 0;
      vc_open[v]         = 1'b0;
      vc_length[v]       = 0;
      last_pulse[v]      = 0;
    end
    for (int i = 0; i < COUNTERS; i++)
      expected[i] = 0;
    $display("run %s, clk_core period %0.3f ns", test_name, period_ns);
    if (test_name != "average") begin
      fail($sformatf("unknown run %s", test_name));
      finish_run();
    end

    power_on();
    for (int c = 0; c < CLASSES; c++) begin
      register_read(status_address(c), value);
      if (value !== 32'd0)
        fail($sformatf("class %0d status %h after reset", c, value));
    end

    average_rounds();
    counter_streams();
    check_counters();
    $display("%0d cycles, %0d status reads checked", cycle, reads_checked);
    finish_run();
  end

endmodule
