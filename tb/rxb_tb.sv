// ============================================================================
// rxb_tb.sv : self-checking top-level testbench of the receive buffer
// ============================================================================

module rxb_tb;

  timeunit 1ns;
  timeprecision 1ps;

  import rxb_model_pkg::*;
  import rxb_tb_pkg::*;

  // ==========================================================================
  // Clocks and resets
  // ==========================================================================

  real    period_ns    = 1.0;
  logic   clk_core     = 1'b0;
  logic   scan_clk     = 1'b0;
  logic   rst_core_n   = 1'b0;
  logic   rst_cfg_n    = 1'b0;
  logic   router_rst_n = 1'b0;
  longint cycle        = 0;

  initial begin
    if ($value$plusargs("period_ns=%f", period_ns) == 0)
      period_ns = 1.0;
    forever begin
      #(period_ns / 2.0);
      clk_core = ~clk_core;
    end
  end

  // ==========================================================================
  // Block
  // ==========================================================================

  logic         in_valid;
  logic [255:0] in_data;
  logic [39:0]  in_sideband;
  logic [31:0]  in_credit;
  logic         host_valid;
  logic         host_ready;
  logic [255:0] host_data;
  logic         host_last;
  logic [1:0]   host_class;
  logic [4:0]   host_bucket;
  logic [7:0]   backoff_level;
  logic         cfg_clk;
  logic         axi_awvalid;
  logic         axi_awready;
  logic [11:0]  axi_awaddr;
  logic [2:0]   axi_awprot;
  logic         axi_wvalid;
  logic         axi_wready;
  logic [31:0]  axi_wdata;
  logic [3:0]   axi_wstrb;
  logic         axi_bvalid;
  logic         axi_bready;
  logic [1:0]   axi_bresp;
  logic         axi_arvalid;
  logic         axi_arready;
  logic [11:0]  axi_araddr;
  logic [2:0]   axi_arprot;
  logic         axi_rvalid;
  logic         axi_rready;
  logic [31:0]  axi_rdata;
  logic [1:0]   axi_rresp;
  logic         test_mode = 1'b0;
  logic         scan_en   = 1'b0;
  logic [9:0]   scan_in   = '0;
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
    .axi_awvalid   (axi_awvalid),
    .axi_awready   (axi_awready),
    .axi_awaddr    (axi_awaddr),
    .axi_awprot    (axi_awprot),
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
    .axi_arprot    (axi_arprot),
    .axi_rvalid    (axi_rvalid),
    .axi_rready    (axi_rready),
    .axi_rdata     (axi_rdata),
    .axi_rresp     (axi_rresp),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // ==========================================================================
  // Router, host and AXI4-Lite master
  // ==========================================================================

  rxb_tb_router router (
    .clk         (clk_core),
    .rst_n       (router_rst_n),
    .in_credit   (in_credit),
    .in_valid    (in_valid),
    .in_data     (in_data),
    .in_sideband (in_sideband)
  );

  rxb_tb_host host (
    .clk        (clk_core),
    .rst_n      (rst_core_n),
    .host_ready (host_ready)
  );

  rxb_tb_axi axi (
    .cfg_clk    (cfg_clk),
    .rst_n      (rst_cfg_n),
    .awvalid    (axi_awvalid),
    .awready    (axi_awready),
    .awaddr     (axi_awaddr),
    .awprot     (axi_awprot),
    .wvalid     (axi_wvalid),
    .wready     (axi_wready),
    .wdata      (axi_wdata),
    .wstrb      (axi_wstrb),
    .bvalid     (axi_bvalid),
    .bready     (axi_bready),
    .bresp      (axi_bresp),
    .arvalid    (axi_arvalid),
    .arready    (axi_arready),
    .araddr     (axi_araddr),
    .arprot     (axi_arprot),
    .rvalid     (axi_rvalid),
    .rready     (axi_rready),
    .rdata      (axi_rdata),
    .rresp      (axi_rresp)
  );

  // ==========================================================================
  // Bench state
  // ==========================================================================

  rxb_model  model  = new(16);
  // One generator per process that draws, so that no two processes draw
  // from one generator in the same time step, in whatever order a
  // simulator runs them.
  rxb_random random           = new(1);
  rxb_random generator_random = new(2);
  rxb_random data_random      = new(3);
  string     test_name      = "workload";
  longint    seed           = 1;
  int        errors         = 0;
  longint    cycle_limit    = 200000;
  int        mc5_cycles     = 5000;
  bit        trace_on       = 1'b0;
  int        packet_serial  = 0;
  int        sequence_number[VCS];

  // monitor
  bit        monitor_on        = 1'b0;
  bit        x_check_on        = 1'b0;
  bit        all_outputs_check = 1'b0;
  bit        idle_data_noted   = 1'b0;
  bit        hold_expected[CLASSES];
  int        mirror_credit[VCS];
  longint    vc_flit_cycle[VCS];
  longint    vc_credit_cycle[VCS];
  longint    west_flits        = 0;
  longint    host_flits        = 0;
  longint    last_west_cycle   = 0;
  longint    host_valid_rise   = 0;
  logic      host_valid_before = 1'b0;
  longint    last_activity     = 0;

  // resets as the monitor sees them
  longint    core_release_cycle = -1;
  longint    first_credit_cycle = -1;
  longint    first_west_cycle   = -1;
  int        core_low_edges     = 0;
  int        core_high_edges    = 0;
  int        router_high_edges  = 0;

  // flit waiting one cycle for the pulses that decide its credit
  bit           pending_valid    = 1'b0;
  logic [39:0]  pending_sideband = '0;
  logic [255:0] pending_data     = '0;

  // host stream hold rule
  bit           host_held       = 1'b0;
  logic [255:0] held_data       = '0;
  logic         held_last       = 1'b0;
  logic [1:0]   held_class      = '0;
  logic [4:0]   held_bucket     = '0;

  // packet starts on the host stream, kept while a directed case asks
  bit        record_packets     = 1'b0;
  int        recorded_buckets[$];
  int        recorded_serials[$];

  // class-0 turns on the host stream, for the scheduler shares
  int        previous_class     = -1;
  bit        host_in_packet     = 1'b0;
  int        class0_turns       = 0;
  longint    turn_flits[CLASSES][$];

  // counter values per cycle, for reads taken while traffic runs
  localparam int HISTORY = 32;
  logic [31:0] history_flits_in[HISTORY];
  logic [31:0] history_flits_out[HISTORY];
  logic [31:0] history_packets_out[HISTORY];

  // traffic generator
  bit        generator_on      = 1'b0;
  bit        generator_vc[VCS];
  int        generator_min     = 1;
  int        generator_max     = 16;
  int        generator_sg[VCS];
  int        generator_depth   = 16;

  // cfg_clk pattern
  logic      cfg_clk_sample    = 1'b0;
  logic      cfg_clk_previous  = 1'b0;
  int        both_low_edges    = 0;
  int        not_both_edges    = 0;

  // credit loop watch, per VC
  bit        credit_watch_on   = 1'b0;
  int        vc_sent[VCS];
  int        spare_least[VCS];
  int        wait_run[VCS];
  int        wait_longest[VCS];
  int        cycles_lost[VCS];
  longint    west_cycles[$];
  longint    host_cycles[$];

  initial begin
    for (int v = 0; v < VCS; v++) begin
      mirror_credit[v]   = 0;
      vc_flit_cycle[v]   = -1;
      vc_credit_cycle[v] = -1;
      sequence_number[v] = 0;
      generator_vc[v]    = 1'b0;
      generator_sg[v]    = -1;
    end
    for (int c = 0; c < CLASSES; c++)
      hold_expected[c] = 1'b0;
    for (int i = 0; i < HISTORY; i++) begin
      history_flits_in[i]    = '0;
      history_flits_out[i]   = '0;
      history_packets_out[i] = '0;
    end
  end

  // ==========================================================================
  // Failures
  // ==========================================================================

  function automatic void fail(string message);
    errors++;
    if (errors <= 20)
      $display("ERROR: cycle %0d: %s", cycle, message);
  endfunction

  // clk_core edge k falls at (k - 0.5) periods, and the monitor has counted
  // it when cycle equals k
  function automatic longint edge_at(realtime moment);
    return longint'(moment / period_ns + 0.5);
  endfunction

  function automatic int total_errors();
    return errors + model.errors + router.errors + axi.errors;
  endfunction

  task automatic finish_run();
    int total;
    total = total_errors();
    $display("run %s: %0d cycles, %0d flits in, %0d flits out, %0d errors",
             test_name, cycle, west_flits, host_flits, total);
    if (total == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  endtask

  // stop at once when a run goes wrong early, so that one fault gives one report
  always @(negedge clk_core) begin
    if (total_errors() > 20) begin
      $display("too many errors, run stopped");
      finish_run();
    end
    if (cycle > cycle_limit) begin
      fail($sformatf("watchdog: run passed %0d cycles", cycle_limit));
      finish_run();
    end
  end

  // ==========================================================================
  // Port monitor and scoreboard
  // ==========================================================================

  always @(posedge clk_core) begin
    int  vc;
    int  since_release;
    int  expected_level;
    bit  router_was_out;
    bit  flit_now;

    cycle++;
    model.now = cycle;
    // port events, one line each, for comparing runs
    if (trace_on) begin
      if (in_valid)
        $display("trace %0d west %h %h", cycle, in_sideband, in_data[31:0]);
      if (in_credit != 0)
        $display("trace %0d credit %h", cycle, in_credit);
      if (host_valid && host_ready)
        $display("trace %0d host %0d %0d %b %h", cycle, host_class, host_bucket, host_last, host_data[31:0]);
    end

    // reset edges as the block's synchronizers see them
    core_low_edges    = rst_core_n ? 0 : core_low_edges + 1;
    core_high_edges   = rst_core_n ? core_high_edges + 1 : 0;
    router_was_out    = router_high_edges > 0;
    router_high_edges = router_rst_n ? router_high_edges + 1 : 0;

    if (monitor_on) begin

      // west port: this cycle's flit, paid from the router's own count
      flit_now = router_was_out && router_rst_n && in_valid;
      if (flit_now) begin
        vc = int'(in_sideband[4:0]);
        if (mirror_credit[vc] > 0)
          mirror_credit[vc]--;
        west_flits++;
        vc_flit_cycle[vc] = cycle;
        last_west_cycle   = cycle;
        if (credit_watch_on)
          west_cycles.push_back(cycle);
        last_activity     = cycle;
        if (first_west_cycle < 0)
          first_west_cycle = cycle;
      end

      // west port: credits, which the block's count sees from its reset and
      // the router only once it has left its own
      if (in_credit != 0 && first_credit_cycle < 0 && core_release_cycle >= 0)
        first_credit_cycle = cycle;
      for (int v = 0; v < VCS; v++) begin
        if (in_credit[v] === 1'b1) begin
          vc_credit_cycle[v] = cycle;
          if (rst_core_n)
            model.credit_pulse(v);
          if (!router_rst_n) begin
            if (core_high_edges > 2)
              fail($sformatf("credit for VC %0d while the router is still in reset", v));
          end else begin
            mirror_credit[v]++;
            if (mirror_credit[v] > CREDITS && !router.over_credit_allowed[v])
              fail($sformatf("VC %0d credit count %0d above %0d", v, mirror_credit[v], CREDITS));
            if (hold_expected[v / 8])
              fail($sformatf("credit for VC %0d while class %0d is held back", v, v / 8));
          end
        end
      end

      // initial return: nothing up to cycle B+16, then all ones for 23 cycles
      if (core_release_cycle >= 0 && rst_core_n) begin
        since_release = int'(cycle - core_release_cycle);
        if (since_release <= 18 && in_credit !== '0)
          fail($sformatf("credit %h sampled %0d edges after rst_core_n rose, before the initial return",
                         in_credit, since_release));
        if (since_release >= 19 && since_release < 19 + CREDITS && in_credit !== '1)
          fail($sformatf("initial return gives %h, %0d edges after rst_core_n rose", in_credit, since_release));
      end

      // west port: last cycle's flit, decided now that this cycle's pulses count
      if (pending_valid)
        void'(model.flit_in(pending_sideband, pending_data, model.has_credit(int'(pending_sideband[4:0]))));
      pending_valid = flit_now;
      if (flit_now) begin
        pending_sideband = in_sideband;
        pending_data     = in_data;
      end

      // east port: transfers
      if (host_valid && host_ready) begin
        if (!host_in_packet) begin
          if (host_class == 2'd0 && previous_class != 0) begin
            class0_turns++;
            for (int c = 0; c < CLASSES; c++)
              turn_flits[c].push_back(model.class_flits[c]);
          end
          previous_class = int'(host_class);
          if (record_packets) begin
            recorded_buckets.push_back(int'(host_bucket));
            recorded_serials.push_back(int'(host_data[31:23]));
          end
        end
        model.host_flit(int'(host_class), int'(host_bucket), host_last, host_data);
        if (credit_watch_on)
          host_cycles.push_back(cycle);
        host_in_packet = !host_last;
        host_flits++;
        last_activity = cycle;
      end

      // east port: valid holds with its data until ready
      if (!rst_core_n) begin
        host_held = 1'b0;
      end else begin
        if (host_held && (host_valid !== 1'b1 || host_data !== held_data || host_last !== held_last ||
                          host_class !== held_class || host_bucket !== held_bucket))
          fail("host stream dropped or changed a flit before host_ready");
        host_held   = host_valid && !host_ready;
        held_data   = host_data;
        held_last   = host_last;
        held_class  = host_class;
        held_bucket = host_bucket;
      end

      // nothing leaves the block while it is in core reset
      if (core_low_edges >= 3 && (host_valid !== 1'b0 || in_credit !== '0))
        fail($sformatf("host_valid %b or in_credit %h during core reset", host_valid, in_credit));
      if (core_low_edges >= 4 && backoff_level !== '0)
        fail($sformatf("backoff_level %b during core reset", backoff_level));

      // After a core reset, alone or at power-on, every class is empty: 0 up
      // to edge B+1, then the level of a zero average against the thresholds
      // in force, until a flit taken on the first credit can have joined.
      if (rst_core_n && core_release_cycle >= 0 && core_high_edges <= 24)
        for (int c = 0; c < CLASSES; c++) begin
          expected_level = (core_high_edges <= 3) ? 0 : model.level_of(c, 0);
          if (backoff_level[2 * c +: 2] !== 2'(expected_level))
            fail($sformatf("backoff_level of class %0d is %b, %0d edges after rst_core_n rose, expected %0d",
                           c, backoff_level[2 * c +: 2], core_high_edges, expected_level));
        end

      // latency probes
      if (host_valid && !host_valid_before)
        host_valid_rise = cycle;
      host_valid_before = host_valid;

      // unknown outputs
      if (x_check_on)
        check_known();
    end

    // counters as the model holds them, per cycle
    history_flits_in[cycle % HISTORY]    = model.flits_in;
    history_flits_out[cycle % HISTORY]   = model.flits_out;
    history_packets_out[cycle % HISTORY] = model.packets_out;
  end

  function automatic void check_known();
    if ($isunknown({in_credit, host_valid, backoff_level, axi_awready, axi_wready, axi_bvalid,
                    axi_arready, axi_rvalid}))
      fail($sformatf("control output unknown: in_credit %h host_valid %b backoff %b axi %b%b%b%b%b",
                     in_credit, host_valid, backoff_level, axi_awready, axi_wready, axi_bvalid,
                     axi_arready, axi_rvalid));
    if (host_valid === 1'b1 && $isunknown({host_data, host_last, host_class, host_bucket}))
      fail("host stream unknown while host_valid");
    if (axi_bvalid === 1'b1 && $isunknown(axi_bresp))
      fail("bresp unknown while bvalid");
    if (axi_rvalid === 1'b1 && $isunknown({axi_rdata, axi_rresp}))
      fail("rdata or rresp unknown while rvalid");
    if (all_outputs_check && $isunknown({cfg_clk, scan_out}))
      fail($sformatf("cfg_clk %b or scan_out %b unknown after the power-on sequence", cfg_clk, scan_out));

    // Data outputs are only defined while their valid is high, so an unknown
    // value outside that is reported once, as a note.
    if (all_outputs_check && !idle_data_noted &&
        $isunknown({host_data, host_last, host_class, host_bucket, axi_bresp, axi_rdata, axi_rresp})) begin
      idle_data_noted = 1'b1;
      $display("note: cycle %0d: data outputs unknown while not valid: host_data %s, host_last %b, host_class %b, host_bucket %b, bresp %b, rdata %s, rresp %b",
               cycle, $isunknown(host_data) ? "unknown" : "known", host_last, host_class, host_bucket,
               axi_bresp, $isunknown(axi_rdata) ? "unknown" : "known", axi_rresp);
    end
  endfunction

  // router and monitor counts, less the flit the router drives now
  always @(negedge clk_core) begin
    int in_flight;
    if (monitor_on && router_rst_n) begin
      for (int v = 0; v < VCS; v++) begin
        in_flight = (router.next_valid && int'(router.next_sideband[4:0]) == v && mirror_credit[v] > 0) ? 1 : 0;
        if (router.credit[v] != mirror_credit[v] - in_flight)
          fail($sformatf("router VC %0d holds %0d credits, monitor counts %0d", v, router.credit[v],
                         mirror_credit[v] - in_flight));
      end
    end
  end

  // The router decides at the rising edge, so its count after a send is
  // settled at the falling edge.
  always @(negedge clk_core) begin
    bit sent;
    bit waiting;
    if (credit_watch_on) begin
      for (int v = 0; v < VCS; v++) begin
        sent    = router.next_valid && int'(router.next_sideband[4:0]) == v;
        waiting = !sent && router.pending_flits(v) > 0 && router.credit[v] == 0;
        if (sent) begin
          vc_sent[v]++;
          if (router.credit[v] < spare_least[v])
            spare_least[v] = router.credit[v];
        end
        wait_run[v] = waiting ? wait_run[v] + 1 : 0;
        if (wait_run[v] > wait_longest[v])
          wait_longest[v] = wait_run[v];
        if (waiting && !router.next_valid)
          cycles_lost[v]++;
      end
    end
  end

  // ==========================================================================
  // cfg_clk: half the core rate, stopped only while both resets are asserted
  // ==========================================================================

  always @(posedge clk_core) begin
    both_low_edges = (!rst_core_n && !rst_cfg_n) ? both_low_edges + 1 : 0;
    not_both_edges = (rst_core_n || rst_cfg_n) ? not_both_edges + 1 : 0;
    #(period_ns / 4.0);
    cfg_clk_sample = cfg_clk;
    if (x_check_on || all_outputs_check) begin
      if (both_low_edges >= 4 && cfg_clk_sample !== 1'b0)
        fail("cfg_clk runs while both resets are asserted");
      if (not_both_edges >= 6 && cfg_clk_sample === cfg_clk_previous)
        fail($sformatf("cfg_clk sampled %b in two core cycles running", cfg_clk_sample));
    end
    cfg_clk_previous = cfg_clk_sample;
  end

  // ==========================================================================
  // Stimulus
  // ==========================================================================

  function automatic void push_flit(int vc, int class_field, logic [9:0] source_group, bit head, bit tail,
                                    bit without_credit, int index, int serial);
    router_flit_t flit;
    logic [255:0] data;
    data                = data_random.wide();
    data[31:0]          = {9'(serial), 5'(vc), 4'(index), 14'(cycle)};
    flit.sideband       = rxb_model::sideband(vc, class_field, source_group, 21'(sequence_number[vc]), head, tail);
    flit.data           = data;
    flit.without_credit = without_credit;
    sequence_number[vc]++;
    router.push(flit);
  endfunction

  function automatic void push_packet(int vc, int length, logic [9:0] source_group);
    for (int i = 0; i < length; i++)
      push_flit(vc, vc / 8, source_group, i == 0, i == length - 1, 1'b0, i, packet_serial);
    packet_serial++;
  endfunction

  function automatic logic [9:0] random_group();
    return 10'(random.range(0, 1023));
  endfunction

  function automatic void push_random_packet(int vc, int length_min, int length_max);
    int         length;
    logic [9:0] group;
    length = random.range(length_min, length_max);
    group  = random_group();
    push_packet(vc, length, group);
  endfunction

  // A quarter period after the falling edge, clear of the test's own steps
  // at that edge.
  always @(negedge clk_core) begin
    #(period_ns / 4.0);
    if (generator_on) begin
      for (int v = 0; v < VCS; v++) begin
        if (generator_vc[v] && router.pending_flits(v) < generator_depth) begin
          int         length;
          logic [9:0] group;
          length = generator_random.range(generator_min, generator_max);
          group  = 10'(generator_sg[v]);
          if (generator_sg[v] < 0)
            group = 10'(generator_random.range(0, 1023));
          push_packet(v, length, group);
        end
      end
    end
  end

  function automatic void generate_on(int first_vc, int last_vc, int length_min, int length_max);
    for (int v = 0; v < VCS; v++) begin
      generator_vc[v] = (v >= first_vc && v <= last_vc);
      generator_sg[v] = -1;
    end
    generator_min = length_min;
    generator_max = length_max;
    generator_on  = 1'b1;
  endfunction

  // ==========================================================================
  // Waiting
  // ==========================================================================

  task automatic wait_cycles(int count);
    repeat (count) @(negedge clk_core);
  endtask

  // until the router has sent everything and the host has taken every packet
  task automatic wait_drained(int stall_limit);
    last_activity = cycle;
    while (!(router.pending_total() == 0 && model.idle())) begin
      @(negedge clk_core);
      if (cycle - last_activity > stall_limit) begin
        fail($sformatf("no progress for %0d cycles: %0d flits at the router, %0d packets queued, host_valid %b",
                       stall_limit, router.pending_total(), model.queued_packets(), host_valid));
        report_queues();
        finish_run();
      end
    end
  endtask

  function automatic void report_queues();
    for (int q = 0; q < CLASSES * model.buckets; q++)
      if (model.voq_size(q) > 0)
        $display("  VOQ class %0d bucket %0d: %0d packets, first packet %0d (VC %0d, %0d flits, closed at cycle %0d)",
                 q / model.buckets, q % model.buckets, model.voq_size(q), model.voq[q][0].serial,
                 model.voq[q][0].vc, model.voq[q][0].flits.size(), model.voq[q][0].close_cycle);
    for (int v = 0; v < VCS; v++)
      if (router.credit[v] != CREDITS || router.pending_flits(v) != 0)
        $display("  VC %0d: %0d credits at the router, %0d flits waiting, %0d in an open packet",
                 v, router.credit[v], router.pending_flits(v), model.open_flits(v));
  endfunction

  // until every VC has spent its credits and no credit came back for a while
  task automatic wait_credits_spent(int quiet_cycles, int limit);
    int quiet;
    longint start;
    quiet = 0;
    start = cycle;
    while (quiet < quiet_cycles) begin
      @(negedge clk_core);
      quiet = (router.credit_total() == 0 && in_credit == 0) ? quiet + 1 : 0;
      if (cycle - start > limit) begin
        fail($sformatf("credits not spent after %0d cycles: %0d left", limit, router.credit_total()));
        report_queues();
        finish_run();
      end
    end
  endtask

  // A router that sent a flit on a credit it had not counted holds one more
  // credit than the block will honour. With the host stalled it spends every
  // credit on VC vc, the block drops the excess for lack of credit, and the
  // two counts agree again once everything has drained.
  task automatic resync_credits(int vc);
    longint start;
    int     quiet;
    host.ready_percent = 0;
    start = cycle;
    quiet = 0;
    while (quiet < 20) begin
      if (router.pending_flits(vc) == 0 && router.credit[vc] > 0)
        push_packet(vc, (router.credit[vc] > 16) ? 16 : router.credit[vc], random_group());
      @(negedge clk_core);
      quiet = (router.credit[vc] == 0 && router.pending_flits(vc) == 0 && !in_credit[vc]) ? quiet + 1 : 0;
      if (cycle - start > 2000) begin
        fail($sformatf("VC %0d credits not spent for the resynchronization", vc));
        finish_run();
      end
    end
    host.ready_percent = 100;
    wait_drained(3000);
    wait_cycles(30);
  endtask

  // ==========================================================================
  // Registers
  // ==========================================================================

  task automatic register_read(input logic [11:0] address, output logic [31:0] data);
    logic [1:0]  response;
    logic [1:0]  expected_response;
    bit          ok;
    bit          exact;
    axi.read(address, data, response, ok);
    if (!ok) begin
      fail($sformatf("read of %h cut by cfg reset", address));
      return;
    end
    void'(model.expected_read(address, expected_response, exact));
    if (response !== expected_response)
      fail($sformatf("read of %h answered %b, expected %b", address, response, expected_response));
    if (expected_response == RESP_SLVERR && data !== 32'd0)
      fail($sformatf("read of unmapped %h returned %h, expected 0", address, data));
    if ($isunknown(data))
      fail($sformatf("read of %h returned unknown bits %h", address, data));
  endtask

  // read and compare with the model, for registers whose value is exact now
  task automatic register_check(input logic [11:0] address);
    logic [31:0] data;
    logic [31:0] expected;
    logic [1:0]  expected_response;
    bit          exact;
    register_read(address, data);
    expected = model.expected_read(address, expected_response, exact);
    if (exact && data !== expected)
      fail($sformatf("register %h reads %h, expected %h", address, data, expected));
  endtask

  task automatic register_write(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobe = 4'hF);
    logic [1:0] response;
    logic [1:0] expected_response;
    bit         ok;
    axi.write(address, data, strobe, response, ok);
    if (!ok) begin
      fail($sformatf("write of %h cut by cfg reset", address));
      return;
    end
    expected_response = model.register_write(address, data, strobe);
    if (response !== expected_response)
      fail($sformatf("write of %h answered %b, expected %b", address, response, expected_response));
  endtask

  task automatic check_counters();
    logic [31:0] data;
    for (logic [11:0] address = ADDR_FLITS_IN; address < ADDR_BANK_HOLDS; address += 12'h4)
      register_check(address);
    register_read(ADDR_BANK_HOLDS, data);
    if (data !== 32'd0)
      fail($sformatf("BANK_HOLDS is %0d: read issues were held for lack of free banks", data));
  endtask

  // A counter read while traffic runs returns its value at the edge that took
  // the address, which lies between the model's counts a few cycles apart.
  task automatic check_counter_while_running(input logic [11:0] address);
    logic [31:0] data;
    logic [31:0] low;
    logic [31:0] high;
    longint      accepted;
    register_read(address, data);
    accepted = edge_at(axi.ar_accept_time);
    if (cycle - accepted > HISTORY - 12) begin
      fail($sformatf("read of %h took %0d cycles", address, cycle - accepted));
      return;
    end
    case (address)
      ADDR_FLITS_IN: begin
        low  = history_flits_in[(accepted - 8) % HISTORY];
        high = history_flits_in[(accepted + 1) % HISTORY];
      end
      ADDR_FLITS_OUT: begin
        low  = history_flits_out[(accepted - 8) % HISTORY];
        high = history_flits_out[(accepted + 1) % HISTORY];
      end
      default: begin
        low  = history_packets_out[(accepted - 8) % HISTORY];
        high = history_packets_out[(accepted + 1) % HISTORY];
      end
    endcase
    if (data < low || data > high)
      fail($sformatf("counter %h read %0d at cycle %0d, expected %0d..%0d", address, data, accepted, low, high));
  endtask

  // Status of every class once the occupancy has been steady for a while.
  // in_fifo is the number of flits that may sit between the VOQs and the host.
  task automatic check_class_status(int in_fifo);
    logic [31:0] data;
    int queued;
    int level;
    for (int c = 0; c < CLASSES; c++) begin
      register_read(class_address(c, CLASS_STATUS), data);
      queued = model.queued_flits(c);
      model.check_settled_status(c, data, queued - in_fifo, queued);
      level = int'(data[29:28]);
      if (int'(backoff_level[2 * c +: 2]) != level)
        fail($sformatf("backoff_level of class %0d is %0d, status says %0d", c, backoff_level[2 * c +: 2], level));
    end
  endtask

  // ==========================================================================
  // Resets
  // ==========================================================================

  task automatic release_core(int router_delay);
    rst_core_n         = 1'b1;
    core_release_cycle = cycle;
    first_credit_cycle = -1;
    first_west_cycle   = -1;
    if (router_delay == 0) begin
      router_rst_n = 1'b1;
    end else begin
      fork
        begin
          wait_cycles(router_delay);
          router_rst_n = 1'b1;
        end
      join_none
    end
  endtask

  task automatic assert_core_reset();
    #(period_ns * 0.3);
    rst_core_n   = 1'b0;
    router_rst_n = 1'b0;
    model.reset_core();
    router.clear();
    pending_valid  = 1'b0;
    generator_on   = 1'b0;
    host_in_packet = 1'b0;
    previous_class = -1;
    for (int v = 0; v < VCS; v++)
      mirror_credit[v] = 0;
  endtask

  // every VC must get its credits back, all of them, one a cycle
  task automatic wait_initial_credits();
    longint start;
    start = cycle;
    while (!all_credits_returned() || !router_rst_n) begin
      @(negedge clk_core);
      if (cycle - start > 80) begin
        fail($sformatf("initial credits incomplete after %0d cycles", cycle - start));
        report_queues();
        finish_run();
      end
    end
    $display("first credit %0d edges after rst_core_n rose, all %0d credits after %0d",
             first_credit_cycle - core_release_cycle, VCS * CREDITS, cycle - core_release_cycle);
    if (first_credit_cycle - core_release_cycle != 19)
      fail($sformatf("first credit sampled %0d edges after rst_core_n rose, expected 19",
                     first_credit_cycle - core_release_cycle));
  endtask

  function automatic bit all_credits_returned();
    for (int v = 0; v < VCS; v++)
      if (model.pulses[v] < CREDITS)
        return 0;
    return 1;
  endfunction

  // power-on: both resets from time zero, rst_cfg_n released cfg_gap cycles after rst_core_n
  task automatic power_on(int router_delay, int cfg_gap);
    rst_core_n   = 1'b0;
    rst_cfg_n    = 1'b0;
    router_rst_n = 1'b0;
    model.reset_core();
    model.reset_cfg();
    wait_cycles(8);
    release_core(router_delay);
    wait_cycles(cfg_gap);
    rst_cfg_n = 1'b1;
  endtask

  task automatic startup(int router_delay = 0);
    logic [31:0] config_word;
    monitor_on = 1'b1;
    power_on(router_delay, 10);
    wait_initial_credits();
    x_check_on = 1'b1;

    // BUCKETS comes from the block itself
    register_read(ADDR_CONFIG, config_word);
    if (config_word[7:0] < 8 || config_word[7:0] > MAX_BUCKETS)
      fail($sformatf("CONFIG gives %0d buckets", config_word[7:0]));
    else
      model.buckets = int'(config_word[7:0]);
    if (config_word !== model.config_value())
      fail($sformatf("CONFIG reads %h, expected %h", config_word, model.config_value()));
    $display("block has %0d buckets", model.buckets);
  endtask

  // ==========================================================================
  // End of run
  // ==========================================================================

  task automatic final_checks();
    logic [31:0] data;
    generator_on = 1'b0;
    host.ready_percent = 100;
    wait_drained(3000);
    wait_cycles(40);

    // every credit back, less those of packets still open
    for (int v = 0; v < VCS; v++)
      if (!hold_expected[v / 8] && router.credit[v] != CREDITS - model.open_flits(v))
        fail($sformatf("VC %0d ends with %0d credits, expected %0d (%0d flits in an open packet)",
                       v, router.credit[v], CREDITS - model.open_flits(v), model.open_flits(v)));

    check_counters();

    // the averages decay to zero with the default shift
    if (model.avg_shift != 4'd4)
      register_write(ADDR_AVG_SHIFT, 32'd4);
    wait_cycles(220);
    for (int c = 0; c < CLASSES; c++) begin
      register_read(class_address(c, CLASS_STATUS), data);
      model.check_settled_status(c, data, 0, 0);
      if (data[25:16] != 0)
        fail($sformatf("class %0d average %0d after the queues emptied", c, data[25:16]));
      if (int'(backoff_level[2 * c +: 2]) != model.level_of(c, 0))
        fail($sformatf("backoff_level of class %0d is %0d when idle", c, backoff_level[2 * c +: 2]));
    end
  endtask

  // ==========================================================================
  // Run: workload
  // ==========================================================================

  task automatic run_workload();
    longint window_cycles;
    longint window_in;
    longint window_out;
    int     held;

    startup();
    window_cycles = 0;
    window_in     = 0;
    window_out    = 0;

    // Fill with the host stalled, one VC after another, as in the review case
    // that drains VCs 0, 8, 16, 24, 4, 12, 20 and 28 first: those VCs take
    // the first buckets of their classes. Then every credit left is spent.
    host.ready_percent = 0;
    router.gap_percent = 0;
    router.random_pick = 1;
    for (int v = 0; v < VCS; v++) begin
      int bucket_order[8] = '{0, 2, 3, 4, 1, 5, 6, 7};
      push_packet(v, 16, 10'(bucket_order[v % 8]));
      push_packet(v, CREDITS - 16, 10'(bucket_order[v % 8]));
      while (router.pending_flits(v) != 0)
        @(negedge clk_core);
    end
    generate_on(0, VCS - 1, 1, 16);
    wait_credits_spent(40, 3000);
    held = 0;
    for (int c = 0; c < CLASSES; c++)
      held += model.queued_flits(c);
    for (int v = 0; v < VCS; v++)
      held += model.open_flits(v);
    $display("fill: %0d flits held, %0d beyond the pool's %0d", held, held - VCS * CREDITS, VCS * CREDITS);
    if (held < VCS * CREDITS || held > VCS * CREDITS + EGRESS_SLACK)
      fail($sformatf("block holds %0d flits with every credit spent", held));
    wait_cycles(200);
    check_class_status(held - VCS * CREDITS);

    // phase 1: many VCs, packets of 1 to 16 flits
    host.ready_percent = 100;
    wait_cycles(64);
    measure_phase("many VCs", 2000, 1'b0, window_cycles, window_in, window_out);

    // phase 2: VC 0 alone with 16-flit packets, once the others have drained
    generate_on(0, 0, 16, 16);
    while (west_flits == 0 || !others_drained(0))
      @(negedge clk_core);
    wait_cycles(100);
    measure_phase("one VC", 800, 1'b0, window_cycles, window_in, window_out);

    // phase 3: VC 0 alone into one VOQ, so that every join finds the VOQ
    // still holding the last packet's final flits
    generator_sg[0] = 3;
    wait_cycles(100);
    measure_phase("one VC, one VOQ", 800, 1'b0, window_cycles, window_in, window_out);

    // phase 4: single-flit packets, each VC on a VOQ of its own, in turn
    generate_on(0, VCS - 1, 1, 1);
    for (int v = 0; v < VCS; v++)
      generator_sg[v] = v % 8;
    router.random_pick = 0;
    wait_cycles(100);
    measure_phase("single flits", 800, 1'b0, window_cycles, window_in, window_out);

    // phases 5 and 6: two and then three VCs interleaved from an empty
    // block, 16-flit packets that close in consecutive cycles and are read
    // one after the other. The router takes the next VC in turn that has a
    // credit.
    lockstep_phases(0, window_cycles, window_in, window_out);

    $display("FIGURE in_flits_per_kcycle %0d", (window_in * 1000) / window_cycles);
    $display("FIGURE out_flits_per_kcycle %0d", (window_out * 1000) / window_cycles);

    // phase 7: weights 1:2:4:8 with every class backlogged
    router.random_pick = 1;
    for (int c = 0; c < CLASSES; c++)
      register_write(class_address(c, CLASS_WEIGHT), 32'(1 << c));
    measure_shares(10);
    for (int c = 0; c < CLASSES; c++)
      register_write(class_address(c, CLASS_WEIGHT), 32'd1);

    final_checks();
  endtask

  // no flit of any VC but keep is left in the block
  function automatic bit others_drained(int keep);
    for (int v = 0; v < VCS; v++)
      if (v != keep && (router.pending_flits(v) != 0 || model.open_flits(v) != 0 || model.queued_flits_of_vc(v) != 0))
        return 0;
    return 1;
  endfunction

  // Two and then three VCs in lock-step from an empty block. With strict set,
  // each VC owns every second or third cycle and a VC without a credit
  // leaves its cycle idle.
  task automatic lockstep_phases(bit strict, inout longint window_cycles, inout longint window_in,
                                 inout longint window_out);
    string kind;
    kind = strict ? "strict" : "turn-taking";
    router.random_pick = 0;
    for (int vcs = 2; vcs <= 3; vcs++) begin
      generator_on = 1'b0;
      wait_drained(3000);
      wait_cycles(40);
      generate_on(0, vcs - 1, 16, 16);
      for (int v = 0; v < vcs; v++)
        generator_sg[v] = v;
      router.slot     = 0;
      router.lockstep = strict ? vcs : 0;
      measure_phase($sformatf("%0d VCs in %s lock-step", vcs, kind), 800, 1'b1, window_cycles, window_in,
                    window_out);
      router.lockstep = 0;
    end
  endtask

  // Flits in and out over one phase with host_ready high, each of which must
  // be 1,000 per kcycle. A phase that starts from an empty block counts each
  // side from its first flit. Per VC, the fewest credits left after a send
  // give the credit loop's slack in cycles. A cycle in which the router sends
  // nothing while a flit waits for credit is lost.
  task automatic measure_phase(string name, int cycles, bit from_idle, inout longint window_cycles,
                               inout longint window_in, inout longint window_out);
    longint start;
    longint in_first;
    longint out_first;
    longint phase_in;
    longint phase_out;
    for (int v = 0; v < VCS; v++) begin
      vc_sent[v]      = 0;
      spare_least[v]  = CREDITS;
      wait_run[v]     = 0;
      wait_longest[v] = 0;
      cycles_lost[v]  = 0;
    end
    west_cycles.delete();
    host_cycles.delete();
    start           = cycle;
    credit_watch_on = 1'b1;
    wait_cycles(from_idle ? cycles + 100 : cycles);
    credit_watch_on = 1'b0;
    in_first  = (from_idle && west_cycles.size() > 0) ? west_cycles[0] : start + 1;
    out_first = (from_idle && host_cycles.size() > 0) ? host_cycles[0] : start + 1;
    phase_in  = 0;
    phase_out = 0;
    foreach (west_cycles[i])
      if (west_cycles[i] >= in_first && west_cycles[i] < in_first + cycles)
        phase_in++;
    foreach (host_cycles[i])
      if (host_cycles[i] >= out_first && host_cycles[i] < out_first + cycles)
        phase_out++;
    $display("phase %s: %0d cycles, %0d flits in, %0d flits out", name, cycles, phase_in, phase_out);
    for (int v = 0; v < VCS; v++)
      if (vc_sent[v] > 0 && (vc_sent[v] >= cycles / 4 || cycles_lost[v] > 0))
        $display("  VC %0d: %0d flits, fewest spare credits %0d, longest wait for credit %0d cycles, %0d cycles lost",
                 v, vc_sent[v], spare_least[v], wait_longest[v], cycles_lost[v]);
    if (phase_in != cycles || phase_out != cycles)
      fail($sformatf("phase %s below one flit per cycle: %0d in, %0d out in %0d cycles",
                     name, phase_in, phase_out, cycles));
    window_cycles += cycles;
    window_in     += phase_in;
    window_out    += phase_out;
  endtask

  // ==========================================================================
  // Run: strict lock-step
  // ==========================================================================

  task automatic run_lockstep();
    longint window_cycles;
    longint window_in;
    longint window_out;
    startup();
    host.ready_percent = 100;
    window_cycles = 0;
    window_in     = 0;
    window_out    = 0;
    lockstep_phases(1, window_cycles, window_in, window_out);
    final_checks();
  endtask

  // ==========================================================================
  // Run: latency
  // ==========================================================================

  task automatic run_latency();
    int     latency;
    int     worst;
    longint delivered;
    startup();
    host.ready_percent = 100;
    worst = 0;
    for (int i = 0; i < CLASSES; i++) begin
      wait_cycles(60);
      delivered = host_flits;
      push_packet(9 * i, 1, random_group());
      while (host_flits == delivered) begin
        @(negedge clk_core);
        if (cycle - last_west_cycle > 100 && last_west_cycle > 0) begin
          fail("single flit never reached the host");
          finish_run();
        end
      end
      latency = int'(host_valid_rise - last_west_cycle);
      $display("single flit on VC %0d: host_valid %0d cycles after the west ports", 9 * i, latency);
      if (latency > worst)
        worst = latency;
    end
    $display("FIGURE single_flit_latency_cycles %0d", worst);
    if (worst > 9)
      fail($sformatf("single-flit latency %0d cycles, above the limit of 9", worst));
    final_checks();
  endtask

  // ==========================================================================
  // Run: reassembly
  // ==========================================================================

  task automatic run_reassembly();
    int packets;
    startup();
    host.ready_percent = 100;
    queue_manager_cases();

    // random packets on random VCs
    router.random_pick = 1;
    router.gap_percent = 10;
    router.idle_noise  = 1'b1;
    packets = 0;
    while (packets < 600) begin
      @(negedge clk_core);
      if (router.pending_total() < 96) begin
        int vc;
        vc = random.range(0, VCS - 1);
        // some packets on one VC and VOQ back to back
        if (random.chance(10)) begin
          logic [9:0] group;
          group = random_group();
          push_packet(vc, random.range(1, 16), group);
          push_packet(vc, random.range(1, 4), group);
          packets += 2;
        end else begin
          push_random_packet(vc, 1, 16);
          packets++;
        end
      end
    end
    wait_drained(3000);

    // one VOQ fed by two VCs with short packets at full rate, so that joins
    // meet the read of the VOQ's last flit
    router.gap_percent = 0;
    router.idle_noise  = 1'b0;
    generate_on(3, 3, 1, 3);
    generator_vc[6] = 1'b1;
    generator_sg[3] = 10'h0E1;
    generator_sg[6] = 10'h0E1;
    wait_cycles(400);

    // MC5: packets of 2 and 3 flits on every VC into two buckets per class,
    // so that joins wait for link macro write ports
    generate_on(0, VCS - 1, 2, 3);
    for (int v = 0; v < VCS; v++)
      generator_sg[v] = (v % 2 == 0) ? 10'h003 : 10'h005;
    wait_cycles(mc5_cycles);
    final_checks();
  endtask

  // Directed cases from the queue manager's pipeline model
  task automatic queue_manager_cases();
    logic [9:0] bucket_x;
    logic [9:0] bucket_y;
    int         first;
    bucket_x = 10'h003;
    bucket_y = 10'h005;
    router.random_pick = 0;
    router.gap_percent = 0;

    // MC3: eight single-flit packets on consecutive cycles right after the
    // initial return, alternating two buckets
    router.last_vc = VCS - 1;
    for (int v = 0; v < 8; v++)
      push_packet(v, 1, (v % 2 == 0) ? bucket_x : bucket_y);
    wait_drained(500);

    // MC1: a join meets the read of its VOQ's last flit, for B one to four
    // cycles after A, and once with both on VC 0
    for (int gap = 1; gap <= 5; gap++) begin
      wait_cycles(20);
      router.last_vc = VCS - 1;
      push_packet(0, 1, bucket_x);
      wait_cycles((gap == 5) ? 2 : gap);
      push_packet((gap == 5) ? 0 : 1, 1, bucket_x);
      wait_drained(500);
    end

    // MC2: with the host stalled, A1, C1, A2 and C2 on consecutive cycles in
    // buckets X, Y, X, Y of class 0, read in alternating buckets
    wait_cycles(20);
    host.ready_percent = 0;
    record_packets = 1'b1;
    recorded_buckets.delete();
    router.last_vc = 1;
    first = packet_serial;
    push_packet(2, 1, bucket_x);
    push_packet(3, 1, bucket_y);
    push_packet(4, 1, bucket_x);
    push_packet(5, 1, bucket_y);
    wait_cycles(14);
    host.ready_percent = 100;
    wait_drained(500);
    record_packets = 1'b0;
    if (recorded_buckets.size() != 4 || recorded_buckets[0] == recorded_buckets[1] ||
        recorded_buckets[1] == recorded_buckets[2] || recorded_buckets[2] == recorded_buckets[3])
      fail($sformatf("MC2: buckets of the four packets came in the order %p", recorded_buckets));
    if (recorded_serials.size() == 4 && (recorded_serials[0] != 9'(first) || recorded_serials[2] != 9'(first + 2)))
      fail($sformatf("MC2: packets came in the order %p, from serial %0d", recorded_serials, first));
    recorded_serials.delete();
  endtask

  // ==========================================================================
  // Run: backpressure
  // ==========================================================================

  task automatic run_backpressure();
    int ready_steps[8] = '{50, 0, 90, 10, 100, 30, 0, 70};
    startup();
    router.gap_percent = 5;
    router.idle_noise  = 1'b1;
    axi.response_delay = 3;
    generate_on(0, VCS - 1, 1, 16);
    for (int step = 0; step < 8; step++) begin
      host.ready_percent = ready_steps[step];
      fork
        wait_cycles(500);
        begin
          check_counter_while_running(ADDR_FLITS_IN);
          check_counter_while_running(ADDR_FLITS_OUT);
          check_counter_while_running(ADDR_PACKETS_OUT);
        end
      join
    end
    final_checks();
  endtask

  // ==========================================================================
  // Run: errors
  // ==========================================================================

  task automatic run_errors();
    int serial;
    logic [9:0] group;
    startup();
    host.ready_percent = 0;
    wait_cycles(10);

    orphan_sweep();

    // head on an open packet, then head and tail on an open packet
    serial = packet_serial++;
    for (int i = 0; i < 4; i++)
      push_flit(5, 0, 10'h0A5, i == 0, 1'b0, 1'b0, i, serial);
    push_packet(5, 4, 10'h0A5);
    serial = packet_serial++;
    for (int i = 0; i < 3; i++)
      push_flit(6, 0, 10'h0C6, i == 0, 1'b0, 1'b0, i, serial);
    push_packet(6, 1, 10'h0C7);

    // over-long: closed at the 16th flit, the rest are orphans
    serial = packet_serial++;
    for (int i = 0; i < 21; i++)
      push_flit(7, 0, 10'h1E7, i == 0, i == 20, 1'b0, i, serial);
    push_packet(1, 16, 10'h021);

    // class field that differs from the VC's group, and a mismatched orphan
    serial = packet_serial++;
    for (int i = 0; i < 3; i++)
      push_flit(9, 3, 10'h309, i == 0, i == 2, 1'b0, i, serial);
    serial = packet_serial++;
    for (int i = 0; i < 3; i++)
      push_flit(11, (i == 1) ? 2 : 1, 10'h30B, i == 0, i == 2, 1'b0, i, serial);
    push_flit(10, 0, 10'h30A, 1'b0, 1'b0, 1'b0, 0, 9002);
    wait_cycles(60);

    // VC 2 spent, its last packet open, then flits without credit
    group = 10'h222;
    while (router.credit[2] > 0 || router.pending_flits(2) > 0 || in_credit[2]) begin
      if (router.pending_flits(2) == 0) begin
        if (router.credit[2] > 16)
          push_packet(2, 16, group);
        else if (router.credit[2] > 1)
          push_packet(2, router.credit[2] - 1, group);
        else if (router.credit[2] == 1) begin
          push_flit(2, 0, group, 1'b1, 1'b0, 1'b0, 0, packet_serial);
        end
      end
      wait_cycles(1);
    end
    wait_cycles(40);
    if (router.credit[2] != 0)
      fail("VC 2 credits came back with the host stalled");
    push_flit(2, 0, 10'h3FF, 1'b1, 1'b1, 1'b1, 0, 9003);
    push_flit(2, 1, group, 1'b0, 1'b1, 1'b1, 1, 9004);
    wait_cycles(30);

    // drain, then the open packet of VC 2 ends with a legal tail
    host.ready_percent = 100;
    wait_drained(2000);
    wait_cycles(30);
    push_flit(2, 0, group, 1'b0, 1'b1, 1'b0, 1, packet_serial++);
    wait_drained(2000);

    // full-size packets on every VC that saw an error
    for (int round = 0; round < 2; round++)
      for (int v = 1; v <= 11; v++)
        push_packet(v, 16, random_group());
    wait_drained(3000);

    $display("errors: no credit %0d, orphan %0d, head on open %0d, over-long %0d, class mismatch %0d",
             model.err_no_credit, model.err_orphan, model.err_head_on_open, model.err_overlong,
             model.err_class_mismatch);
    if (model.err_no_credit != 2 || model.err_orphan != VCS + 6 || model.err_head_on_open != 2 ||
        model.err_overlong != 1 || model.err_class_mismatch != 4)
      fail("the error sequence did not produce the intended errors");
    check_counters();

    completion_fifo_bound();
    random_errors();
    final_checks();
  endtask

  // An orphan on every VC, one VC a cycle, bodies on even VCs and tails on
  // odd ones. Each credit must pulse two cycles after its flit, and every VC
  // must end with all of its credits.
  task automatic orphan_sweep();
    router.random_pick = 0;
    router.gap_percent = 0;
    router.last_vc     = VCS - 1;
    for (int v = 0; v < VCS; v++) begin
      vc_credit_cycle[v] = -1;
      push_flit(v, v / 8, 10'(v), 1'b0, v % 2 == 1, 1'b0, 0, packet_serial++);
    end
    wait_cycles(VCS + 10);
    for (int v = 0; v < VCS; v++) begin
      if (vc_credit_cycle[v] - vc_flit_cycle[v] != 2)
        fail($sformatf("orphan on VC %0d at cycle %0d, its credit at cycle %0d, expected two cycles later",
                       v, vc_flit_cycle[v], vc_credit_cycle[v]));
      if (router.credit[v] != CREDITS)
        fail($sformatf("VC %0d holds %0d credits after its orphan, expected %0d", v, router.credit[v], CREDITS));
    end
    router.random_pick = 1;
  endtask

  // MC4: a head without tail on every VC in turn, then a head-and-tail flit
  // on every VC in turn, so that two packets complete in each cycle of the
  // second round while one joins
  task automatic completion_fifo_bound();
    int heads_before;
    heads_before = int'(model.err_head_on_open);
    router.random_pick = 0;
    router.gap_percent = 0;
    router.last_vc     = VCS - 1;
    for (int v = 0; v < VCS; v++)
      push_flit(v, v / 8, 10'h007, 1'b1, 1'b0, 1'b0, 0, packet_serial++);
    for (int v = 0; v < VCS; v++)
      push_flit(v, v / 8, 10'h007, 1'b1, 1'b1, 1'b0, 0, packet_serial++);
    wait_drained(2000);
    if (int'(model.err_head_on_open) - heads_before != VCS)
      fail($sformatf("MC4 closed %0d packets by a head, expected %0d", int'(model.err_head_on_open) - heads_before, VCS));
  endtask

  // MC10: every error kind at random on four VCs, with the host and the
  // hold-back of class 1 toggling. Every credit must come back once the
  // router's count has been brought back in line.
  task automatic random_errors();
    int error_vcs[4] = '{2, 9, 17, 26};
    int ready_steps[4] = '{100, 0, 60, 20};
    router.random_pick = 1;
    router.gap_percent = 0;
    foreach (error_vcs[i])
      router.over_credit_allowed[error_vcs[i]] = 1'b1;
    for (int step = 0; step < 8; step++) begin
      host.ready_percent = ready_steps[step % 4];

      // hold-back of class 1 on in every other step
      if (step % 2 == 1) begin
        register_write(class_address(1, CLASS_HOLD_TH), {6'd0, 10'd0, 6'd0, 10'd128});
        wait_cycles(6);
        hold_expected[1] = 1'b1;
      end
      repeat (250) begin
        @(negedge clk_core);
        foreach (error_vcs[i])
          if (router.pending_flits(error_vcs[i]) == 0)
            push_error_traffic(error_vcs[i]);
      end
      if (step % 2 == 1) begin
        hold_expected[1] = 1'b0;
        register_write(class_address(1, CLASS_HOLD_TH), {6'd0, 10'd1023, 6'd0, 10'd128});
      end
    end

    // close open packets, then bring the counts back in line
    foreach (error_vcs[i])
      push_flit(error_vcs[i], error_vcs[i] / 8, 10'h011, 1'b1, 1'b1, 1'b0, 0, packet_serial++);
    host.ready_percent = 100;
    wait_drained(3000);
    foreach (error_vcs[i])
      resync_credits(error_vcs[i]);
    foreach (error_vcs[i])
      router.over_credit_allowed[error_vcs[i]] = 1'b0;
    foreach (error_vcs[i])
      push_packet(error_vcs[i], 16, random_group());
    wait_drained(2000);
    $display("errors after the random phase: no credit %0d, orphan %0d, head on open %0d, over-long %0d, class mismatch %0d",
             model.err_no_credit, model.err_orphan, model.err_head_on_open, model.err_overlong,
             model.err_class_mismatch);
  endtask

  function automatic void push_error_traffic(int vc);
    int choice;
    int length;
    int serial;
    logic [9:0] group;
    choice = random.range(0, 99);
    group  = random_group();
    serial = packet_serial++;
    if (choice < 40) begin
      push_packet(vc, random.range(1, 16), group);
    end else if (choice < 50) begin
      // orphan body or tail
      push_flit(vc, vc / 8, group, 1'b0, random.chance(50), 1'b0, 0, serial);
    end else if (choice < 65) begin
      // open packet, closed later by a head
      length = random.range(1, 8);
      for (int i = 0; i < length; i++)
        push_flit(vc, vc / 8, group, i == 0, 1'b0, 1'b0, i, serial);
    end else if (choice < 75) begin
      // 17 flits: closed at 16, the tail an orphan
      for (int i = 0; i < 17; i++)
        push_flit(vc, vc / 8, group, i == 0, i == 16, 1'b0, i, serial);
    end else if (choice < 85) begin
      // class field of another group
      length = random.range(1, 4);
      for (int i = 0; i < length; i++)
        push_flit(vc, (vc / 8 + 1) % 4, group, i == 0, i == length - 1, 1'b0, i, serial);
    end else begin
      // a flit sent without a credit when the router has none
      bit head;
      bit tail;
      head = random.chance(50);
      tail = random.chance(50);
      push_flit(vc, vc / 8, group, head, tail, router.credit[vc] == 0, 0, serial);
    end
  endfunction

  // ==========================================================================
  // Run: resets
  // ==========================================================================

  task automatic run_resets();
    startup();
    core_reset_alone();
    cfg_reset_alone();
    cfg_reset_levels();
    final_checks();
  endtask

  task automatic core_reset_alone();
    logic [31:0] data;
    register_write(class_address(1, CLASS_WEIGHT), 32'd5);
    register_write(ADDR_AVG_SHIFT, 32'd3);
    host.ready_percent = 70;
    router.gap_percent = 5;
    generate_on(0, VCS - 1, 1, 16);
    wait_cycles(600 + random.range(0, 40));
    if (host_flits == 0 || model.idle())
      fail("no traffic in flight when the core reset came");

    // Core reset alone, with the router and host sink. The router drives
    // flits while the block is in reset to show that they are ignored.
    assert_core_reset();
    router.reset_noise = 1'b1;
    wait_cycles(6);
    register_read(ADDR_FLITS_IN, data);
    if (data !== 32'd0)
      fail($sformatf("FLITS_IN reads %0d during core reset", data));
    for (int c = 0; c < CLASSES; c++) begin
      register_read(class_address(c, CLASS_STATUS), data);
      if (data !== 32'd0)
        fail($sformatf("CLASS_STATUS[%0d] reads %h during core reset", c, data));
    end

    // every port in the first cycle after the reset: a packet waits at the
    // router for the first credit, the host is ready, and an AXI access starts
    router.gap_percent = 0;
    push_packet(5, 16, random_group());
    @(negedge clk_core);
    release_core(0);
    router.reset_noise = 1'b0;
    fork
      begin
        register_read(ADDR_FLITS_IN, data);
        if (data !== 32'd0)
          fail($sformatf("FLITS_IN reads %0d right after core reset", data));
      end
      wait_initial_credits();
    join
    wait_cycles(4);
    if (first_west_cycle != first_credit_cycle + 1)
      fail($sformatf("first flit after the reset sampled at edge %0d, first credit at %0d", first_west_cycle,
                     first_credit_cycle));

    // configuration kept through the core reset
    register_check(class_address(1, CLASS_WEIGHT));
    register_check(ADDR_AVG_SHIFT);

    // traffic again, drained and counted from the reset
    generate_on(0, VCS - 1, 1, 16);
    wait_cycles(800);
    generator_on = 1'b0;
    wait_drained(3000);
    check_counters();
  endtask

  task automatic cfg_reset_alone();
    logic [1:0]  response;
    bit          ok;
    longint      released;
    for (int c = 0; c < CLASSES; c++) begin
      register_write(class_address(c, CLASS_WEIGHT), 32'(c + 3));
      register_write(class_address(c, CLASS_LEVEL_TH), 32'h0050_0020);
      register_write(class_address(c, CLASS_HOLD_TH), 32'h0300_0070);
    end
    register_write(ADDR_AVG_SHIFT, 32'd6);
    host.ready_percent = 80;
    router.gap_percent = 5;
    generate_on(0, VCS - 1, 1, 16);
    wait_cycles(500);

    // cfg reset alone, cutting a write after its address and data were taken
    fork
      axi.write(class_address(2, CLASS_WEIGHT), 32'd9, 4'hF, response, ok);
      begin
        repeat (3)
          @(posedge cfg_clk);
        #(period_ns * 0.3);
        rst_cfg_n = 1'b0;
        model.reset_cfg();
      end
    join
    if (ok)
      fail("write finished across a cfg reset");
    if (edge_at(axi.aw_accept_time) < cycle - 20)
      fail("the write cut by the cfg reset was never taken");
    wait_cycles(16);

    // Released between cfg_clk edges, so that edge B is the next one. A read
    // presented in cycle B must be taken at edge B+2.
    @(posedge cfg_clk);
    #(period_ns * 0.75);
    rst_cfg_n = 1'b1;
    released = cycle;
    register_check(class_address(0, CLASS_WEIGHT));
    $display("read after the cfg reset taken %0d clk_core edges after the release", edge_at(axi.ar_accept_time) - released);
    if (edge_at(axi.ar_accept_time) != released + 6)
      fail($sformatf("read after the cfg reset taken %0d clk_core edges after the release, expected 6",
                     edge_at(axi.ar_accept_time) - released));
    for (int c = 0; c < CLASSES; c++) begin
      register_check(class_address(c, CLASS_WEIGHT));
      register_check(class_address(c, CLASS_LEVEL_TH));
      register_check(class_address(c, CLASS_HOLD_TH));
    end
    register_check(ADDR_AVG_SHIFT);
    register_check(ADDR_ID);
    check_counter_while_running(ADDR_FLITS_IN);
    check_counter_while_running(ADDR_FLITS_OUT);

    // traffic goes on without loss
    register_write(class_address(3, CLASS_WEIGHT), 32'd2);
    wait_cycles(500);
  endtask

  // cfg reset alone with class 0 at a steady occupancy of 42 to 48 flits: at
  // level 1 and held back under its programmed thresholds (T1 32, T2 80, T3
  // 112, THOLD 24), at level 0 and released under the defaults. With E the
  // clk_cfg edge before rst_cfg_n falls, A is E+2 and the defaults are taken
  // at clk_cfg edge A+2, clk_core edge E+6. The level is 0 from cycle E+7,
  // and the credits that the hold kept back pulse from cycle E+8, one per VC
  // and cycle.
  task automatic cfg_reset_levels();
    logic [31:0] status;
    longint      fall_edge;
    longint      level_edge;
    longint      credit_edge;
    longint      delivered;
    int          router_credits;
    int          held_credits;
    int          pulses;
    generator_on = 1'b0;
    host.ready_percent = 100;
    wait_drained(3000);
    register_write(class_address(0, CLASS_LEVEL_TH), 32'h0050_0020);
    register_write(class_address(0, CLASS_HOLD_TH), 32'h0018_0070);

    // 64 flits on VCs 0 to 3 with the host stalled, then 16 of them out
    host.ready_percent = 0;
    for (int v = 0; v < 4; v++)
      push_packet(v, 16, 10'(v));
    wait_queued(0, 64, 2000);
    delivered = host_flits;
    host.ready_percent = 100;
    while (host_flits < delivered + 16)
      @(negedge clk_core);
    host.ready_percent = 0;
    wait_cycles(300);

    // Held back: the credits of the flits read since the hold began are
    // owed. The egress FIFO's first reads came before it.
    register_read(class_address(0, CLASS_STATUS), status);
    router_credits = 0;
    for (int v = 0; v < 4; v++)
      router_credits += router.credit[v];
    held_credits = 4 * CREDITS - router_credits - int'(status[9:0]);
    if (status[31] !== 1'b1 || status[29:28] !== 2'd1 || backoff_level !== 8'b0000_0001)
      fail($sformatf("class 0 at %0d flits reads status %h, backoff_level %b, expected held at level 1",
                     status[9:0], status, backoff_level));
    if (held_credits < 16)
      fail($sformatf("class 0 held back with %0d credits owed, expected at least 16", held_credits));

    // cfg reset alone, asserted just after a clk_cfg edge
    @(posedge cfg_clk);
    #(period_ns * 0.3);
    rst_cfg_n = 1'b0;
    model.reset_cfg();
    fall_edge   = edge_at($realtime);
    level_edge  = -1;
    credit_edge = -1;
    pulses      = 0;
    for (int i = 0; i < 40; i++) begin
      @(negedge clk_core);
      if (i == 16)
        rst_cfg_n = 1'b1;
      if (level_edge < 0 && backoff_level !== 8'b0000_0001)
        level_edge = cycle;
      if (credit_edge < 0 && in_credit !== '0)
        credit_edge = cycle;
      pulses += $countones(in_credit);
      if (backoff_level !== ((level_edge < 0) ? 8'b0000_0001 : 8'b0000_0000))
        fail($sformatf("backoff_level %b in cycle E+%0d of the cfg reset", backoff_level, cycle - fall_edge));
      if (in_credit[31:4] !== '0)
        fail($sformatf("in_credit %h in cycle E+%0d of the cfg reset, beyond the held VCs", in_credit,
                       cycle - fall_edge));
    end
    $display("cfg reset with class 0 held: level 0 from cycle E+%0d, %0d held credits released from cycle E+%0d",
             level_edge - fall_edge, pulses, credit_edge - fall_edge);
    if (level_edge - fall_edge != 7)
      fail($sformatf("backoff_level changed in cycle E+%0d of the cfg reset, expected E+7", level_edge - fall_edge));
    if (credit_edge - fall_edge != 8)
      fail($sformatf("held credits released from cycle E+%0d of the cfg reset, expected E+8",
                     credit_edge - fall_edge));
    if (pulses != held_credits)
      fail($sformatf("%0d credits released at the end of the hold, %0d were held", pulses, held_credits));
    host.ready_percent = 100;
    wait_drained(3000);
  endtask

  // until the router has sent everything and the class holds the given flits
  task automatic wait_queued(int class_id, int flits, int limit);
    longint start;
    start = cycle;
    while (router.pending_total() != 0 || model.queued_flits(class_id) < flits) begin
      @(negedge clk_core);
      if (cycle - start > limit) begin
        fail($sformatf("%0d flits not queued after %0d cycles", flits, limit));
        finish_run();
      end
    end
    wait_cycles(8);
  endtask

  // ==========================================================================
  // Run: router leaving reset after the block
  // ==========================================================================

  task automatic run_router_late_reset();
    startup(10);
    check_full_credits("the initial return");
    host.ready_percent = 100;
    for (int round = 0; round < 3; round++)
      for (int v = 0; v < VCS; v++)
        push_packet(v, 16, random_group());
    wait_drained(3000);

    // MC9: a core reset three edges wide in mid-traffic, with credits being
    // returned, the router leaving reset 10 cycles late and then with the block
    short_core_reset(10);
    short_core_reset(0);

    // MC11: the router leaving reset in the last cycle before the first credit
    generate_on(0, VCS - 1, 16, 16);
    wait_cycles(200);
    assert_core_reset();
    wait_cycles(6);
    @(negedge clk_core);
    release_core(17);
    wait_initial_credits();
    check_full_credits("a router that left reset 17 cycles late");
    for (int v = 0; v < VCS; v++)
      push_packet(v, 16, random_group());
    wait_drained(3000);

    // MC8: a flit without credit in the cycle of the first pulse
    first_pulse_flit(1'b0);
    first_pulse_flit(1'b1);
    final_checks();
  endtask

  function automatic void check_full_credits(string when);
    for (int v = 0; v < VCS; v++)
      if (router.credit[v] != CREDITS)
        fail($sformatf("VC %0d has %0d credits after %s", v, router.credit[v], when));
  endfunction

  task automatic short_core_reset(int router_delay);
    host.ready_percent = 50;
    generate_on(0, VCS - 1, 1, 16);
    wait_cycles(300 + random.range(0, 20));
    if (model.idle())
      fail("no traffic in flight when the short core reset came");
    assert_core_reset();
    repeat (3)
      @(posedge clk_core);
    @(negedge clk_core);
    release_core(router_delay);
    wait_initial_credits();
    check_full_credits($sformatf("a reset of three edges, router %0d cycles late", router_delay));
    host.ready_percent = 100;
    for (int v = 0; v < VCS; v++)
      push_packet(v, 16, random_group());
    wait_drained(3000);
    check_counters();
  endtask

  // The flit is on the west ports in the first pulse's cycle, before the
  // router has counted a credit, so the block sees it with credit: an orphan
  // tail is dropped and its credit returned, a single-flit packet accepted.
  // The router ends a credit above the block until the counts meet again.
  task automatic first_pulse_flit(bit single);
    int drops;
    wait_cycles(20);
    assert_core_reset();
    wait_cycles(6);
    @(negedge clk_core);
    release_core(0);
    router.over_credit_allowed[0] = 1'b1;
    wait_cycles(17);
    push_flit(0, 0, 10'h001, single, 1'b1, 1'b1, 0, packet_serial++);
    wait_initial_credits();
    wait_drained(500);
    wait_cycles(20);
    if (!single && (model.err_orphan != 1 || model.err_no_credit != 0))
      fail($sformatf("MC8: the flit of the first pulse's cycle gave %0d orphans and %0d drops",
                     model.err_orphan, model.err_no_credit));
    if (single && (model.flits_in != 1 || model.err_no_credit != 0))
      fail($sformatf("MC8: the single-flit packet of the first pulse's cycle gave %0d flits in and %0d drops",
                     model.flits_in, model.err_no_credit));
    if (first_west_cycle - core_release_cycle != 19)
      fail($sformatf("MC8: flit sampled %0d edges after the release, not with the first pulse",
                     first_west_cycle - core_release_cycle));
    if (model.pulses[0] != CREDITS + 1 || router.credit[0] != CREDITS + 1)
      fail($sformatf("MC8: VC 0 had %0d pulses, router holds %0d credits", model.pulses[0], router.credit[0]));
    drops = int'(model.err_no_credit);
    resync_credits(0);
    if (int'(model.err_no_credit) - drops != 1)
      fail($sformatf("MC8: %0d flits dropped for lack of credit while the counts met, expected 1",
                     int'(model.err_no_credit) - drops));
    router.over_credit_allowed[0] = 1'b0;
    check_counters();
  endtask

  // ==========================================================================
  // Run: power-on sequence
  // ==========================================================================

  task automatic run_power_on();
    logic [31:0] data;

    // inputs known from time zero, both resets asserted
    monitor_on = 1'b1;
    power_on(0, 8);
    wait_cycles(6);
    all_outputs_check = 1'b1;
    x_check_on        = 1'b1;
    wait_initial_credits();
    register_check(ADDR_ID);
    register_read(ADDR_CONFIG, data);
    model.buckets = int'(data[7:0]);
    host.ready_percent = 100;
    for (int v = 0; v < VCS; v += 5)
      push_random_packet(v, 1, 16);
    wait_drained(2000);

    // the sequence again in mid-traffic, with non-default settings to clear
    register_write(class_address(2, CLASS_WEIGHT), 32'd7);
    register_write(ADDR_AVG_SHIFT, 32'd2);
    generate_on(0, VCS - 1, 1, 16);
    wait_cycles(300);
    rst_cfg_n = 1'b0;
    assert_core_reset();
    all_outputs_check = 1'b0;
    wait_cycles(12);
    @(negedge clk_core);
    power_on(0, 8);
    wait_cycles(6);
    all_outputs_check = 1'b1;
    wait_initial_credits();
    register_check(class_address(2, CLASS_WEIGHT));
    register_check(ADDR_AVG_SHIFT);
    check_counters();

    // Both resets once more, the cfg reset first, so that it is synchronized
    // when clk_cfg stops, and released 400 cycles after rst_core_n. Class 0
    // fills to 80 flits meanwhile, and its level under the default
    // thresholds shows while the cfg reset still lasts.
    generator_on = 1'b0;
    host.ready_percent = 100;
    wait_drained(3000);
    rst_cfg_n = 1'b0;
    wait_cycles(10);
    assert_core_reset();
    all_outputs_check = 1'b0;
    wait_cycles(12);
    @(negedge clk_core);
    fork
      power_on(0, 400);
      begin
        wait_cycles(9);
        wait_initial_credits();
        host.ready_percent = 0;
        for (int v = 0; v < 5; v++)
          push_packet(v, 16, 10'(v));
        wait_queued(0, 80, 1000);
        wait_cycles(150);
        if (rst_cfg_n !== 1'b0)
          fail("rst_cfg_n released before the level of class 0 was checked");
        if (backoff_level !== 8'b0000_0001)
          fail($sformatf("backoff_level %b with class 0 at 80 flits during the cfg reset, expected level 1",
                         backoff_level));
      end
    join
    all_outputs_check = 1'b1;
    host.ready_percent = 100;
    wait_drained(3000);

    for (int v = 1; v < VCS; v += 3)
      push_random_packet(v, 1, 16);
    final_checks();
  endtask

  // ==========================================================================
  // Run: registers
  // ==========================================================================

  task automatic run_registers();
    logic [11:0] rw_addresses[$];
    logic [11:0] all_addresses[$];
    logic [11:0] unmapped[$];
    logic [31:0] data;
    logic [31:0] old_value;
    logic [1:0]  read_response;
    logic [1:0]  write_response;
    bit          same_edge;
    bit          ok;
    int          same_edges;

    startup();
    axi.response_delay = 2;
    same_edges = 0;
    counter_pattern();

    // reset values of the settings, with every counter that can count non-zero
    rw_addresses.push_back(ADDR_AVG_SHIFT);
    for (int c = 0; c < CLASSES; c++) begin
      rw_addresses.push_back(class_address(c, CLASS_WEIGHT));
      rw_addresses.push_back(class_address(c, CLASS_LEVEL_TH));
      rw_addresses.push_back(class_address(c, CLASS_HOLD_TH));
    end
    all_addresses.push_back(ADDR_ID);
    all_addresses.push_back(ADDR_CONFIG);
    foreach (rw_addresses[i])
      all_addresses.push_back(rw_addresses[i]);
    for (logic [11:0] address = ADDR_FLITS_IN; address <= ADDR_BANK_HOLDS; address += 12'h4)
      all_addresses.push_back(address);
    foreach (all_addresses[i])
      register_check(all_addresses[i]);
    for (int c = 0; c < CLASSES; c++) begin
      register_read(class_address(c, CLASS_STATUS), data);
      if (data !== 32'd0)
        fail($sformatf("CLASS_STATUS[%0d] reads %h after reset", c, data));
    end

    // read and write, all ones, all zeros, a pattern
    foreach (rw_addresses[i]) begin
      register_write(rw_addresses[i], 32'hFFFF_FFFF);
      register_check(rw_addresses[i]);
      register_write(rw_addresses[i], 32'h0000_0000);
      register_check(rw_addresses[i]);
      register_write(rw_addresses[i], 32'(random.next()));
      register_check(rw_addresses[i]);
    end

    // byte strobes
    foreach (rw_addresses[i]) begin
      if (i % 4 == 0 || i == 2 || i == 11) begin
        for (int strobe = 1; strobe < 16; strobe++) begin
          register_write(rw_addresses[i], 32'(random.next()), 4'(strobe));
          register_check(rw_addresses[i]);
        end
      end
    end

    // read-only registers ignore writes
    register_write(ADDR_ID, 32'h0);
    register_write(ADDR_CONFIG, 32'h0);
    register_write(class_address(1, CLASS_STATUS), 32'hFFFF_FFFF);
    register_write(ADDR_FLITS_IN, 32'h1234_5678);
    register_write(ADDR_ERR_ORPHAN, 32'hFFFF_FFFF);
    register_write(ADDR_BANK_HOLDS, 32'h0000_0001);

    // unlisted and unaligned addresses answer SLVERR
    unmapped = {12'h00C, 12'h050, 12'h054, 12'h0FC, 12'h124, 12'h200, 12'h7FC, 12'hFFC,
                12'h001, 12'h006, 12'h013, 12'h103};
    foreach (unmapped[i]) begin
      register_write(unmapped[i], 32'hFFFF_FFFF);
      register_check(unmapped[i]);
    end
    foreach (all_addresses[i])
      register_check(all_addresses[i]);
    for (int c = 0; c < CLASSES; c++) begin
      logic [31:0] idle_status;
      idle_status = {model.hold_of(c, 0), 1'b0, 2'(model.level_of(c, 0)), 28'd0};
      register_read(class_address(c, CLASS_STATUS), data);
      if (data !== idle_status)
        fail($sformatf("CLASS_STATUS[%0d] reads %h after writes, expected %h for its thresholds", c, data, idle_status));
    end

    // a write and a read of one register, the read presented up to two
    // cycles later, so that one pair meets at one edge: the read sees the
    // old value then
    for (int attempt = 0; attempt < 4; attempt++) begin
      logic [11:0] address;
      logic [31:0] new_value;
      logic [1:0]  expected_response;
      bit          exact;
      address   = class_address(attempt, CLASS_WEIGHT);
      new_value = 32'(8'h40 + attempt);
      old_value = model.expected_read(address, expected_response, exact);
      axi.write_and_read(address, new_value, address, attempt % 3, data, read_response, write_response,
                         same_edge, ok);
      void'(model.register_write(address, new_value, 4'hF));
      $display("write and read of %h accepted at edges %0d and %0d", address, edge_at(axi.aw_accept_time),
               edge_at(axi.ar_accept_time));
      if (!ok || read_response !== RESP_OKAY || write_response !== RESP_OKAY)
        fail("write and read of one register failed");
      else if (same_edge && data !== old_value)
        fail($sformatf("read at the edge of a write returned %h, expected the old value %h", data, old_value));
      else if (!same_edge && axi.ar_accept_time < axi.aw_accept_time && data !== old_value)
        fail($sformatf("read before the write returned %h, expected %h", data, old_value));
      else if (!same_edge && axi.ar_accept_time > axi.aw_accept_time && data !== new_value)
        fail($sformatf("read after the write returned %h, expected %h", data, new_value));
      if (same_edge)
        same_edges++;
      register_check(address);
    end
    if (same_edges == 0)
      fail("no write and read of one register met at one edge");

    // back to defaults
    model.reset_cfg();
    foreach (rw_addresses[i]) begin
      logic [1:0] expected_response;
      bit         exact;
      register_write(rw_addresses[i], model.expected_read(rw_addresses[i], expected_response, exact));
    end

    check_levels();
    check_average_shift();
    check_hold_back();
    check_weights();
    final_checks();
  endtask

  // Every counter that can count is brought to a value whose three low bits
  // are set, so that a counter bit leaking into the read of another register
  // shows in the reads that follow. BANK_HOLDS stays 0.
  task automatic counter_pattern();
    int         serial;
    int         one_flit_packets;
    int         two_flit_packets;
    logic [9:0] group;
    host.ready_percent = 0;
    router.random_pick = 1;
    router.gap_percent = 0;

    // seven orphans
    for (int v = 0; v < 7; v++)
      push_flit(v, 0, 10'h011, 1'b0, v % 2 == 1, 1'b0, 0, packet_serial++);

    // seven heads on open packets
    for (int v = 8; v < 15; v++) begin
      push_flit(v, 1, 10'h0A8, 1'b1, 1'b0, 1'b0, 0, packet_serial++);
      push_packet(v, 1, 10'h0A8);
    end

    // seven packets closed at their sixteenth flit
    for (int v = 16; v < 23; v++) begin
      serial = packet_serial++;
      group  = random_group();
      for (int i = 0; i < MAX_PACKET; i++)
        push_flit(v, 2, group, i == 0, 1'b0, 1'b0, i, serial);
    end

    // seven flits whose class field is not their VC's
    serial = packet_serial++;
    for (int i = 0; i < 7; i++)
      push_flit(24, 0, 10'h318, i == 0, i == 6, 1'b0, i, serial);

    // VC 25 spent with the host stalled, then seven flits without a credit
    group = 10'h019;
    while (router.credit[25] > 0 || router.pending_flits(25) > 0 || in_credit[25]) begin
      if (router.pending_flits(25) == 0 && router.credit[25] > 0)
        push_packet(25, (router.credit[25] > MAX_PACKET) ? MAX_PACKET : router.credit[25], group);
      wait_cycles(1);
    end
    wait_cycles(40);
    for (int i = 0; i < 7; i++)
      push_flit(25, 3, group, 1'b1, 1'b1, 1'b1, 0, packet_serial++);
    wait_cycles(30);
    host.ready_percent = 100;
    wait_drained(2000);

    // One-flit and two-flit packets set the low bits of the flit and packet
    // counts. Each two-flit packet moves the flit count one ahead of the
    // packet count.
    two_flit_packets = int'(model.packets_out - model.flits_in) & 7;
    one_flit_packets = (7 - int'(model.packets_out) - two_flit_packets) & 7;
    for (int i = 0; i < two_flit_packets; i++)
      push_packet(26, 2, 10'h01A);
    for (int i = 0; i < one_flit_packets; i++)
      push_packet(27, 1, 10'h01B);
    wait_drained(1000);

    // the averages decay before the status registers are read
    wait_cycles(220);
    $display("counters: flits in %0d, flits out %0d, packets out %0d, no credit %0d, orphan %0d, head on open %0d, over-long %0d, class mismatch %0d",
             model.flits_in, model.flits_out, model.packets_out, model.err_no_credit, model.err_orphan,
             model.err_head_on_open, model.err_overlong, model.err_class_mismatch);
    if (model.flits_in[2:0] != 3'd7 || model.flits_out[2:0] != 3'd7 || model.packets_out[2:0] != 3'd7 ||
        model.err_no_credit != 7 || model.err_orphan != 7 || model.err_head_on_open != 7 ||
        model.err_overlong != 7 || model.err_class_mismatch != 7)
      fail("the counters did not reach the intended pattern");
  endtask

  // back-off levels against thresholds, with class 0 steady at known occupancies
  task automatic check_levels();
    logic [31:0] data;
    host.ready_percent = 0;
    register_write(class_address(0, CLASS_LEVEL_TH), {6'd0, 10'd30, 6'd0, 10'd10});
    register_write(class_address(0, CLASS_HOLD_TH), {6'd0, 10'd1023, 6'd0, 10'd50});

    // a class-3 packet fills the egress FIFO, so class 0 stays in its VOQs
    push_packet(24, 16, random_group());
    wait_cycles(40);
    for (int v = 0; v < 5; v++)
      push_packet(v, 8, random_group());
    wait_cycles(260);
    register_read(class_address(0, CLASS_STATUS), data);
    model.check_settled_status(0, data, 40, 40);
    if (backoff_level[1:0] != 2'd2)
      fail($sformatf("class 0 at 40 flits gives backoff level %0d, expected 2", backoff_level[1:0]));

    for (int v = 5; v < 8; v++)
      push_packet(v, 7, random_group());
    wait_cycles(260);
    register_read(class_address(0, CLASS_STATUS), data);
    model.check_settled_status(0, data, 61, 61);
    if (backoff_level[1:0] != 2'd3)
      fail($sformatf("class 0 at 61 flits gives backoff level %0d, expected 3", backoff_level[1:0]));
    check_class_status(EGRESS_SLACK);

    // shift 0 follows the occupancy at once
    register_write(ADDR_AVG_SHIFT, 32'd0);
    wait_cycles(10);
    register_read(class_address(0, CLASS_STATUS), data);
    if (data[25:16] != 10'd61)
      fail($sformatf("average %0d with shift 0 at occupancy 61", data[25:16]));
    register_write(ADDR_AVG_SHIFT, 32'd4);
  endtask

  // a shift above 8 acts as 8: the decay after the queues empty is bounded
  // between the curves for shift 8 started at the first and the last flit out
  task automatic check_average_shift();
    logic [31:0] data;
    longint released;
    longint emptied;
    int     upper;
    int     lower;
    register_write(ADDR_AVG_SHIFT, 32'd12);
    host.ready_percent = 100;
    released = cycle;
    wait_drained(1000);
    emptied = cycle;
    wait_cycles(200);
    register_read(class_address(0, CLASS_STATUS), data);
    upper = 61 << 8;
    lower = 60 << 8;
    for (longint t = emptied + 4; t < edge_at(axi.ar_accept_time); t++)
      upper = rxb_model::average_step(upper, 0, 8);
    for (longint t = released - 4; t < edge_at(axi.ar_accept_time); t++)
      lower = rxb_model::average_step(lower, 0, 8);
    $display("average %0d with AVG_SHIFT 12, bounds %0d..%0d", data[25:16], lower >> 8, upper >> 8);
    if (int'(data[25:16]) < (lower >> 8) || int'(data[25:16]) > (upper >> 8))
      fail($sformatf("average %0d with AVG_SHIFT 12 outside %0d..%0d expected for shift 8", data[25:16],
                     lower >> 8, upper >> 8));
    register_write(ADDR_AVG_SHIFT, 32'd4);
    register_write(class_address(0, CLASS_LEVEL_TH), {6'd0, 10'd96, 6'd0, 10'd64});
    register_write(class_address(0, CLASS_HOLD_TH), {6'd0, 10'd1023, 6'd0, 10'd128});
    wait_cycles(250);
  endtask

  // a hold threshold of 0 holds class 1 whatever its occupancy
  task automatic check_hold_back();
    logic [31:0] data;
    int owed[VCS];
    register_write(class_address(1, CLASS_HOLD_TH), {6'd0, 10'd0, 6'd0, 10'd128});
    wait_cycles(8);
    hold_expected[1] = 1'b1;
    register_read(class_address(1, CLASS_STATUS), data);
    if (data[31] !== 1'b1)
      fail($sformatf("class 1 status %h shows no hold with a hold threshold of 0", data));

    // class 1 and class 2 traffic, and flits whose class field is not their VC's
    host.ready_percent = 100;
    for (int v = 8; v < 24; v++)
      push_packet(v, 5, random_group());
    for (int i = 0; i < 2; i++)
      push_flit(12, 2, 10'h2AC, i == 0, i == 1, 1'b0, i, packet_serial);
    packet_serial++;
    for (int i = 0; i < 2; i++)
      push_flit(20, 1, 10'h2B4, i == 0, i == 1, 1'b0, i, packet_serial);
    packet_serial++;
    wait_drained(1000);
    wait_cycles(40);
    for (int v = 8; v < 24; v++) begin
      int expected;
      expected = (v < 16) ? CREDITS - 5 - ((v == 12) ? 2 : 0) : CREDITS;
      owed[v] = CREDITS - router.credit[v];
      if (router.credit[v] != expected)
        fail($sformatf("VC %0d has %0d credits with class 1 held, expected %0d", v, router.credit[v], expected));
    end

    // mismatched class counts in its VC's group
    host.ready_percent = 0;
    push_packet(27, 16, random_group());
    wait_cycles(40);
    for (int i = 0; i < 3; i++)
      push_flit(21, 0, 10'h155, i == 0, i == 2, 1'b0, i, packet_serial);
    packet_serial++;
    wait_cycles(20);
    register_read(class_address(2, CLASS_STATUS), data);
    if (data[9:0] != 10'd3)
      fail($sformatf("class 2 occupancy %0d with a 3-flit packet of class field 0 on VC 21", data[9:0]));
    register_read(class_address(0, CLASS_STATUS), data);
    if (data[9:0] != 10'd0)
      fail($sformatf("class 0 occupancy %0d, the packet on VC 21 belongs to class 2", data[9:0]));
    host.ready_percent = 100;
    wait_drained(1000);

    // release: the owed credits come back, one per VC and cycle
    hold_expected[1] = 1'b0;
    register_write(class_address(1, CLASS_HOLD_TH), {6'd0, 10'd1023, 6'd0, 10'd128});
    wait_cycles(CREDITS - 5 + 8);
    for (int v = 8; v < 16; v++)
      if (router.credit[v] != CREDITS)
        fail($sformatf("VC %0d has %0d credits after the hold ended", v, router.credit[v]));
  endtask

  // a weight of 0 acts as 1
  task automatic check_weights();
    register_write(class_address(0, CLASS_WEIGHT), 32'd0);
    register_write(class_address(1, CLASS_WEIGHT), 32'd1);
    register_write(class_address(2, CLASS_WEIGHT), 32'd2);
    register_write(class_address(3, CLASS_WEIGHT), 32'd4);
    measure_shares(6);
    for (int c = 0; c < CLASSES; c++)
      register_write(class_address(c, CLASS_WEIGHT), 32'd1);
  endtask

  // shares measured over whole rounds, from one class-0 turn to another
  task automatic measure_shares(int rounds);
    int     first_turn;
    longint start;
    real    share;
    real    expected;
    longint total;
    longint flits[CLASSES];

    generator_on = 1'b0;
    host.ready_percent = 100;
    wait_drained(3000);
    host.ready_percent = 0;
    generate_on(0, VCS - 1, 16, 16);
    wait_credits_spent(20, 3000);
    // Deficits left from the fill make the first rounds uneven, and a turn of
    // class 0 can then fall inside a round, so four turns are skipped.
    host.ready_percent = 100;
    first_turn = class0_turns + 4;
    start      = cycle;
    while (class0_turns < first_turn + rounds) begin
      @(negedge clk_core);
      if (cycle - last_activity > 200 || cycle - start > 400 * (rounds + 2)) begin
        fail($sformatf("class 0 had %0d turns in %0d cycles while measuring shares", class0_turns, cycle - start));
        report_queues();
        finish_run();
      end
    end
    total = 0;
    for (int c = 0; c < CLASSES; c++) begin
      flits[c] = turn_flits[c][first_turn + rounds - 1] - turn_flits[c][first_turn - 1];
      total += flits[c];
    end
    for (int c = 0; c < CLASSES; c++) begin
      longint least;
      longint most;
      least = total;
      most  = 0;
      for (int turn = first_turn; turn < first_turn + rounds; turn++) begin
        longint round_flits;
        round_flits = turn_flits[c][turn] - turn_flits[c][turn - 1];
        if (round_flits < least)
          least = round_flits;
        if (round_flits > most)
          most = round_flits;
      end
      $display("class %0d: %0d to %0d flits per round", c, least, most);
    end
    for (int c = 0; c < CLASSES; c++) begin
      share    = real'(flits[c]) / real'(total);
      expected = model.expected_share(c);
      $display("class %0d weight %0d: %0d of %0d flits over %0d rounds, share %0.4f, expected %0.4f",
               c, model.weight[c], flits[c], total, rounds, share, expected);
      if (share < expected * 0.95 || share > expected * 1.05)
        fail($sformatf("class %0d share %0.4f outside 5%% of %0.4f", c, share, expected));
    end
    generator_on = 1'b0;
    wait_drained(3000);
  endtask

  // ==========================================================================
  // Main
  // ==========================================================================

  initial begin
    if ($value$plusargs("test=%s", test_name) == 0)
      test_name = "workload";
    if ($value$plusargs("seed=%d", seed) == 0)
      seed = 1;
    trace_on = $test$plusargs("trace");
    random           = new(seed);
    generator_random = new(seed + 5);
    data_random      = new(seed + 7);
    router.set_seed(seed + 11);
    host.set_seed(seed + 23);
    axi.set_seed(seed + 37);
    $display("run %s, seed %0d, clk_core period %0.3f ns", test_name, seed, period_ns);

    case (test_name)
      "workload":     run_workload();
      "lockstep":     run_lockstep();
      "latency":      run_latency();
      "reassembly":   run_reassembly();
      "backpressure": run_backpressure();
      "errors":       run_errors();
      "resets":       run_resets();
      "router_late_reset": run_router_late_reset();
      "power_on":     run_power_on();
      "registers":    run_registers();
      default:        fail($sformatf("unknown run %s", test_name));
    endcase
    finish_run();
  end

endmodule
