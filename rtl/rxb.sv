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

  import rxb_pkg::*;

  localparam int VOQS = CLASSES * BUCKETS;

  // --------------------------------------------------------------------------
  // Clocks and resets
  // --------------------------------------------------------------------------

  logic clk;
  logic clk_cfg;
  logic rst;
  logic rst_cfg;
  logic settings_valid;
  logic test_off;

  rxb_clocking u_clocking (
    .clk_core       (clk_core),
    .scan_clk       (scan_clk),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .rst_core_n     (rst_core_n),
    .rst_cfg_n      (rst_cfg_n),
    .clk            (clk),
    .clk_cfg        (clk_cfg),
    .rst            (rst),
    .rst_cfg        (rst_cfg),
    .settings_valid (settings_valid)
  );

  assign cfg_clk  = clk_cfg;
  assign test_off = test_mode;

  // Chains are stitched after placement.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [9:0] scan_in_unused;
  assign scan_in_unused = scan_in;
  /* verilator lint_on UNUSEDSIGNAL */
  assign scan_out = '0;

  // --------------------------------------------------------------------------
  // Nets between units
  // --------------------------------------------------------------------------

  // ingress
  logic                            arrive_valid;
  logic [VC_BITS-1:0]              arrive_vc;
  logic [1:0]                      arrive_kind;
  logic [VCS-1:0]                  vc_full;
  logic                            take;
  logic                            write_valid;
  logic [FLIT_BITS-1:0]            write_data;
  logic                            link_write_valid;
  slot_t                           link_write_slot;
  link_entry_t                     link_write_entry;
  logic [1:0]                      complete_valid;
  completion_t [1:0]               complete;

  // allocator and pool
  logic                            write_single;
  logic                            candidate_a_valid;
  slot_t                           candidate_a;
  logic                            candidate_b_valid;
  slot_t                           candidate_b;
  slot_t                           write_slot;
  logic                            write_use_b;
  logic [BANKS-1:0]                bank_valid;
  logic [BANKS-1:0][FLIT_BITS-1:0] bank_data;

  // queues and scheduler
  logic [VOQS-1:0]                 voq_one;
  logic [VOQS-1:0]                 voq_two;
  logic                            join_valid;
  logic [CLASS_BITS-1:0]           join_class;
  logic [LENGTH_BITS-1:0]          join_length;
  logic                            egress_room;
  logic                            read_valid;
  logic                            read_continue;
  logic                            read_same;
  logic [CLASSES-1:0][BUCKETS-1:0] candidate;
  logic [CLASSES-1:0]              pick_class;
  logic [VOQS-1:0]                 current_voq;
  logic [VOQS-1:0]                 read_voq;
  logic [CLASS_BITS-1:0]           read_class;
  logic [BUCKET_BITS-1:0]          read_bucket;
  slot_t                           read_slot;
  logic                            r1_valid;
  slot_t                           r1_slot;
  logic                            r1_last;
  logic [VC_BITS-1:0]              r1_vc;

  // occupancy and registers
  logic [CLASSES-1:0]              hold_class;
  logic [CLASSES-1:0][9:0]         occupancy;
  logic [CLASSES-1:0][9:0]         average;
  logic [CLASSES-1:0][1:0]         level;
  logic [CLASSES-1:0][7:0]         class_weight;
  logic [CLASSES-1:0][9:0]         level_t1;
  logic [CLASSES-1:0][9:0]         level_t2;
  logic [CLASSES-1:0][9:0]         level_t3;
  logic [CLASSES-1:0][9:0]         hold_th;
  logic [3:0]                      avg_shift;

  // counter events
  logic                            ev_flit_in;
  logic                            ev_flit_out;
  logic                            ev_packet_out;
  logic                            ev_no_credit;
  logic                            ev_orphan;
  logic                            ev_head_on_open;
  logic                            ev_overlong;
  logic                            ev_class_mismatch;
  logic                            ev_bank_hold;

  // --------------------------------------------------------------------------
  // Write side
  // --------------------------------------------------------------------------

  rxb_ingress #(
    .BUCKETS (BUCKETS)
  ) u_ingress (
    .clk               (clk),
    .rst               (rst),
    .in_valid          (in_valid),
    .in_data           (in_data),
    .in_sideband       (in_sideband),
    .vc_full           (vc_full),
    .arrive_valid      (arrive_valid),
    .arrive_vc         (arrive_vc),
    .arrive_kind       (arrive_kind),
    .ev_flit_in        (ev_flit_in),
    .ev_no_credit      (ev_no_credit),
    .ev_orphan         (ev_orphan),
    .ev_head_on_open   (ev_head_on_open),
    .ev_overlong       (ev_overlong),
    .ev_class_mismatch (ev_class_mismatch),
    .take              (take),
    .write_valid       (write_valid),
    .write_data        (write_data),
    .write_slot        (write_slot),
    .link_write_valid  (link_write_valid),
    .link_write_slot   (link_write_slot),
    .link_write_entry  (link_write_entry),
    .complete_valid    (complete_valid),
    .complete          (complete)
  );

  rxb_alloc u_alloc (
    .clk               (clk),
    .rst               (rst),
    .take              (take),
    .write_single      (write_single),
    .candidate_a_valid (candidate_a_valid),
    .candidate_a       (candidate_a),
    .candidate_b_valid (candidate_b_valid),
    .candidate_b       (candidate_b),
    .write_valid       (write_valid),
    .write_use_b       (write_use_b),
    .free_valid        (r1_valid),
    .free_slot         (r1_slot)
  );

  rxb_pool u_pool (
    .clk               (clk),
    .rst               (rst),
    .test_off          (test_off),
    .write_valid       (write_valid),
    .write_data        (write_data),
    .candidate_a_valid (candidate_a_valid),
    .candidate_a       (candidate_a),
    .candidate_b_valid (candidate_b_valid),
    .candidate_b       (candidate_b),
    .write_slot        (write_slot),
    .write_use_b       (write_use_b),
    .read_valid        (read_valid),
    .read_slot         (read_slot),
    .bank_valid        (bank_valid),
    .bank_data         (bank_data)
  );

  // --------------------------------------------------------------------------
  // Queues and read side
  // --------------------------------------------------------------------------

  rxb_queue_mgr #(
    .BUCKETS (BUCKETS)
  ) u_queue_mgr (
    .clk               (clk),
    .rst               (rst),
    .test_off          (test_off),
    .complete_valid    (complete_valid),
    .complete          (complete),
    .link_write_valid  (link_write_valid),
    .link_write_slot   (link_write_slot),
    .link_write_entry  (link_write_entry),
    .voq_one           (voq_one),
    .voq_two           (voq_two),
    .join_valid        (join_valid),
    .join_class        (join_class),
    .join_length       (join_length),
    .read_valid        (read_valid),
    .read_continue     (read_continue),
    .read_same         (read_same),
    .candidate         (candidate),
    .pick_class        (pick_class),
    .current_voq       (current_voq),
    .read_voq          (read_voq),
    .read_slot         (read_slot),
    .r1_valid          (r1_valid),
    .r1_slot           (r1_slot),
    .r1_last           (r1_last),
    .r1_vc             (r1_vc)
  );

  rxb_sched #(
    .BUCKETS (BUCKETS)
  ) u_sched (
    .clk               (clk),
    .rst               (rst),
    .voq_one           (voq_one),
    .voq_two           (voq_two),
    .r1_last           (r1_last),
    .egress_room       (egress_room),
    .write_single      (write_single),
    .class_weight      (class_weight),
    .read_valid        (read_valid),
    .read_continue     (read_continue),
    .read_same         (read_same),
    .candidate         (candidate),
    .pick_class        (pick_class),
    .current_voq       (current_voq),
    .read_voq          (read_voq),
    .read_class        (read_class),
    .read_bucket       (read_bucket),
    .ev_bank_hold      (ev_bank_hold)
  );

  rxb_egress u_egress (
    .clk               (clk),
    .rst               (rst),
    .issue             (read_valid),
    .room              (egress_room),
    .read_valid        (read_valid),
    .read_class        (read_class),
    .read_bucket       (read_bucket),
    .r1_last           (r1_last),
    .bank_valid        (bank_valid),
    .bank_data         (bank_data),
    .host_valid        (host_valid),
    .host_ready        (host_ready),
    .host_data         (host_data),
    .host_last         (host_last),
    .host_class        (host_class),
    .host_bucket       (host_bucket),
    .ev_flit_out       (ev_flit_out),
    .ev_packet_out     (ev_packet_out)
  );

  // --------------------------------------------------------------------------
  // Credits, occupancy and registers
  // --------------------------------------------------------------------------

  // A slot is freed and credited in R1, when the link memory gives its VC.
  rxb_credit u_credit (
    .clk               (clk),
    .rst               (rst),
    .arrive_valid      (arrive_valid),
    .arrive_vc         (arrive_vc),
    .arrive_kind       (arrive_kind),
    .free_valid        (r1_valid),
    .free_vc           (r1_vc),
    .hold_class        (hold_class),
    .in_credit         (in_credit),
    .vc_full           (vc_full)
  );

  rxb_occupancy u_occupancy (
    .clk               (clk),
    .rst               (rst),
    .join_valid        (join_valid),
    .join_class        (join_class),
    .join_length       (join_length),
    .dequeue_valid     (read_valid),
    .dequeue_class     (read_class),
    .avg_shift         (avg_shift),
    .level_t1          (level_t1),
    .level_t2          (level_t2),
    .level_t3          (level_t3),
    .hold_th           (hold_th),
    .settings_valid    (settings_valid),
    .backoff_level     (backoff_level),
    .hold_class        (hold_class),
    .occupancy         (occupancy),
    .average           (average),
    .level             (level)
  );

  rxb_regs #(
    .BUCKETS (BUCKETS)
  ) u_regs (
    .clk_cfg           (clk_cfg),
    .rst_cfg           (rst_cfg),
    .axi_awvalid       (axi_awvalid),
    .axi_awready       (axi_awready),
    .axi_awaddr        (axi_awaddr),
    .axi_awprot        (axi_awprot),
    .axi_wvalid        (axi_wvalid),
    .axi_wready        (axi_wready),
    .axi_wdata         (axi_wdata),
    .axi_wstrb         (axi_wstrb),
    .axi_bvalid        (axi_bvalid),
    .axi_bready        (axi_bready),
    .axi_bresp         (axi_bresp),
    .axi_arvalid       (axi_arvalid),
    .axi_arready       (axi_arready),
    .axi_araddr        (axi_araddr),
    .axi_arprot        (axi_arprot),
    .axi_rvalid        (axi_rvalid),
    .axi_rready        (axi_rready),
    .axi_rdata         (axi_rdata),
    .axi_rresp         (axi_rresp),
    .clk               (clk),
    .rst               (rst),
    .ev_flit_in        (ev_flit_in),
    .ev_flit_out       (ev_flit_out),
    .ev_packet_out     (ev_packet_out),
    .ev_no_credit      (ev_no_credit),
    .ev_orphan         (ev_orphan),
    .ev_head_on_open   (ev_head_on_open),
    .ev_overlong       (ev_overlong),
    .ev_class_mismatch (ev_class_mismatch),
    .ev_bank_hold      (ev_bank_hold),
    .occupancy         (occupancy),
    .average           (average),
    .level             (level),
    .hold_class        (hold_class),
    .class_weight      (class_weight),
    .level_t1          (level_t1),
    .level_t2          (level_t2),
    .level_t3          (level_t3),
    .hold_th           (hold_th),
    .avg_shift         (avg_shift)
  );

endmodule
