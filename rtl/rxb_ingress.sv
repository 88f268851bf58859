// ============================================================================
// rxb_ingress.sv : ingress register, reassembly contexts, error checks
// ============================================================================

module rxb_ingress
  import rxb_pkg::*;
#(
  parameter int BUCKETS = 16
) (
  input  logic                           clk,
  input  logic                           rst,

  // west ports
  input  logic                           in_valid,
  input  logic [FLIT_BITS-1:0]           in_data,
  input  logic [SIDEBAND_BITS-1:0]       in_sideband,

  // credit unit, I1
  input  logic [VCS-1:0]                 vc_full,
  output logic                           arrive_valid,
  output logic [VC_BITS-1:0]             arrive_vc,
  output logic [1:0]                     arrive_kind,

  // counters, I1
  output logic                           ev_flit_in,
  output logic                           ev_no_credit,
  output logic                           ev_orphan,
  output logic                           ev_head_on_open,
  output logic                           ev_overlong,
  output logic                           ev_class_mismatch,

  // allocator, I1
  output logic                           take,

  // pool, I2
  output logic                           write_valid,
  output logic [FLIT_BITS-1:0]           write_data,
  input  slot_t                          write_slot,

  // link memory, I2
  output logic                           link_write_valid,
  output slot_t                          link_write_slot,
  output link_entry_t                    link_write_entry,

  // closed packets, I2; entry 0 is the older
  output logic [1:0]                     complete_valid,
  output completion_t [1:0]              complete
);

  localparam logic [1:0] KIND_ACCEPTED = 2'd0;
  localparam logic [1:0] KIND_RETURNED = 2'd1;
  localparam logic [1:0] KIND_DROPPED  = 2'd2;

  // --------------------------------------------------------------------------
  // Bucket hash
  // --------------------------------------------------------------------------

  // (group[9:5] xor group[4:0]) mod BUCKETS, for BUCKETS of 8 to 24
  function automatic logic [BUCKET_BITS-1:0] bucket_of(input logic [GROUP_BITS-1:0] group);
    logic [BUCKET_BITS:0] folded;
    folded = {1'b0, group[9:5] ^ group[4:0]};
    if (3 * BUCKETS < 32 && folded >= (BUCKET_BITS+1)'(3 * BUCKETS)) begin
      folded = folded - (BUCKET_BITS+1)'(3 * BUCKETS);
    end else if (2 * BUCKETS < 32 && folded >= (BUCKET_BITS+1)'(2 * BUCKETS)) begin
      folded = folded - (BUCKET_BITS+1)'(2 * BUCKETS);
    end else if (BUCKETS < 32 && folded >= (BUCKET_BITS+1)'(BUCKETS)) begin
      folded = folded - (BUCKET_BITS+1)'(BUCKETS);
    end
    bucket_of = folded[BUCKET_BITS-1:0];
  endfunction

  // --------------------------------------------------------------------------
  // Ingress register (I1)
  // --------------------------------------------------------------------------

  logic                     valid1_q;
  logic [FLIT_BITS-1:0]     data1_q;
  logic [SIDEBAND_BITS-1:0] sideband1_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      valid1_q <= 1'b0;
    end else begin
      valid1_q <= in_valid;
    end
  end

  always_ff @(posedge clk) begin
    data1_q     <= in_data;
    sideband1_q <= in_sideband;
  end

  // --------------------------------------------------------------------------
  // Contexts
  // --------------------------------------------------------------------------

  // Open, length and bucket change at the end of I1, the slots at the end of
  // I2 once the pool has chosen the bank.
  logic [VCS-1:0]         open_q;
  logic [LENGTH_BITS-1:0] length_q      [VCS];
  logic [BUCKET_BITS-1:0] bucket_q      [VCS];
  slot_t                  head_slot_q   [VCS];
  slot_t                  last_slot_q   [VCS];

  // --------------------------------------------------------------------------
  // Decisions (I1)
  // --------------------------------------------------------------------------

  logic [VC_BITS-1:0]     vc1;
  logic                   head1;
  logic                   tail1;
  logic                   open1;
  logic [LENGTH_BITS-1:0] length1;
  logic [BUCKET_BITS-1:0] bucket1;
  logic                   full1;
  logic                   orphan1;
  logic                   accept1;
  logic                   close_open1;
  logic [LENGTH_BITS-1:0] new_length1;
  logic                   at_limit1;
  logic                   closes1;
  logic [BUCKET_BITS-1:0] packet_bucket1;

  assign vc1            = sideband1_q[SB_VC +: VC_BITS];
  assign head1          = sideband1_q[SB_HEAD];
  assign tail1          = sideband1_q[SB_TAIL];
  assign open1          = open_q[vc1];
  assign length1        = length_q[vc1];
  assign bucket1        = bucket_q[vc1];
  assign full1          = vc_full[vc1];

  assign orphan1        = valid1_q & ~full1 & ~head1 & ~open1;
  assign accept1        = valid1_q & ~full1 & (head1 | open1);
  assign close_open1    = accept1 & head1 & open1;
  assign new_length1    = head1 ? LENGTH_BITS'(1) : length1 + 1'b1;
  assign at_limit1      = new_length1 == LENGTH_BITS'(MAX_PACKET);
  assign closes1        = tail1 | at_limit1;
  assign packet_bucket1 = head1 ? bucket_of(sideband1_q[SB_GROUP +: GROUP_BITS]) : bucket1;

  assign arrive_valid      = valid1_q;
  assign arrive_vc         = vc1;
  assign arrive_kind       = full1 ? KIND_DROPPED : (orphan1 ? KIND_RETURNED : KIND_ACCEPTED);

  assign ev_flit_in        = accept1;
  assign ev_no_credit      = valid1_q & full1;
  assign ev_orphan         = orphan1;
  assign ev_head_on_open   = close_open1;
  assign ev_overlong       = accept1 & at_limit1 & ~tail1;
  assign ev_class_mismatch = accept1 & (sideband1_q[SB_CLASS +: CLASS_BITS] != vc1[VC_BITS-1 -: CLASS_BITS]);

  assign take              = accept1;

  always_ff @(posedge clk) begin
    for (int v = 0; v < VCS; v++) begin
      if (rst) begin
        open_q[v] <= 1'b0;
      end else if (accept1 && vc1 == VC_BITS'(v)) begin
        open_q[v] <= ~closes1;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int v = 0; v < VCS; v++) begin
      if (accept1 && vc1 == VC_BITS'(v)) begin
        length_q[v] <= new_length1;
        bucket_q[v] <= packet_bucket1;
      end
    end
  end

  // --------------------------------------------------------------------------
  // I2 register
  // --------------------------------------------------------------------------

  logic                   valid2_q;
  logic                   close_open2_q;
  logic [FLIT_BITS-1:0]   data2_q;
  logic [VC_BITS-1:0]     vc2_q;
  logic                   head2_q;
  logic                   closes2_q;
  logic [LENGTH_BITS-1:0] length2_q;
  logic [BUCKET_BITS-1:0] bucket2_q;
  logic [LENGTH_BITS-1:0] old_length2_q;
  logic [BUCKET_BITS-1:0] old_bucket2_q;
  slot_t                  link_slot2_q;

  // The slot whose link entry this flit writes, registered here so that the
  // queue manager sees its macro early. The flit ahead on the same VC gets its
  // slot only in this cycle, hence the bypass.
  logic  same_vc_ahead;
  slot_t last_slot_next;

  assign same_vc_ahead  = valid2_q & (vc2_q == vc1);
  assign last_slot_next = same_vc_ahead ? write_slot : last_slot_q[vc1];

  always_ff @(posedge clk) begin
    if (rst) begin
      valid2_q      <= 1'b0;
      close_open2_q <= 1'b0;
    end else begin
      valid2_q      <= accept1;
      close_open2_q <= close_open1;
    end
  end

  always_ff @(posedge clk) begin
    if (accept1) begin
      data2_q       <= data1_q;
      vc2_q         <= vc1;
      head2_q       <= head1;
      closes2_q     <= closes1;
      length2_q     <= new_length1;
      bucket2_q     <= packet_bucket1;
      old_length2_q <= length1;
      old_bucket2_q <= bucket1;
      link_slot2_q  <= last_slot_next;
    end
  end

  // --------------------------------------------------------------------------
  // Pool write, link write and completions (I2)
  // --------------------------------------------------------------------------

  slot_t                 head_slot2;
  slot_t                 last_slot2;
  logic [CLASS_BITS-1:0] class2;

  assign head_slot2   = head_slot_q[vc2_q];
  assign last_slot2   = last_slot_q[vc2_q];
  assign class2       = vc2_q[VC_BITS-1 -: CLASS_BITS];

  assign write_valid  = valid2_q;
  assign write_data   = data2_q;

  // A body or tail flit links its predecessor to itself. The last flag of a
  // packet's last flit is set later, by the join that links the next packet
  // behind it.
  assign link_write_valid = valid2_q & ~head2_q;
  assign link_write_slot  = link_slot2_q;
  assign link_write_entry = '{vc: vc2_q, last: 1'b0, next: write_slot};

  assign complete_valid[0] = close_open2_q;
  assign complete[0]       = '{traffic_class: class2,
                               bucket:        old_bucket2_q,
                               head:          head_slot2,
                               tail:          last_slot2,
                               length:        old_length2_q,
                               vc:            vc2_q};

  assign complete_valid[1] = valid2_q & closes2_q;
  assign complete[1]       = '{traffic_class: class2,
                               bucket:        bucket2_q,
                               head:          head2_q ? write_slot : head_slot2,
                               tail:          write_slot,
                               length:        length2_q,
                               vc:            vc2_q};

  always_ff @(posedge clk) begin
    for (int v = 0; v < VCS; v++) begin
      if (valid2_q && vc2_q == VC_BITS'(v)) begin
        last_slot_q[v] <= write_slot;
        if (head2_q) begin
          head_slot_q[v] <= write_slot;
        end
      end
    end
  end

endmodule
