// ============================================================================
// rxb_queue_mgr.sv : VOQ state, completion FIFO and link memory
// ============================================================================

module rxb_queue_mgr
  import rxb_pkg::*;
#(
  parameter int BUCKETS = 16
) (
  input  logic                              clk,
  input  logic                              rst,
  input  logic                              test_off,

  // closed packets from the ingress, I2; entry 0 is the older
  input  logic [1:0]                        complete_valid,
  input  completion_t [1:0]                 complete,

  // intra-packet link write from the ingress, I2
  input  logic                              link_write_valid,
  input  slot_t                             link_write_slot,
  input  link_entry_t                       link_write_entry,

  // VOQ fill for the scheduler, as of the last edge
  output logic [CLASSES*BUCKETS-1:0]        voq_one,
  output logic [CLASSES*BUCKETS-1:0]        voq_two,

  // joins, for the occupancy unit
  output logic                              join_valid,
  output logic [CLASS_BITS-1:0]             join_class,
  output logic [LENGTH_BITS-1:0]            join_length,

  // read decision from the scheduler, R0
  input  logic                              read_valid,
  input  logic                              read_continue,
  input  logic                              read_same,
  input  logic [CLASSES-1:0][BUCKETS-1:0]   candidate,
  input  logic [CLASSES-1:0]                pick_class,
  input  logic [CLASSES*BUCKETS-1:0]        current_voq,
  input  logic [CLASSES*BUCKETS-1:0]        read_voq,
  output slot_t                             read_slot,

  // flit read in the previous cycle, R1
  output logic                              r1_valid,
  output slot_t                             r1_slot,
  output logic                              r1_last,
  output logic [VC_BITS-1:0]                r1_vc
);

  localparam int VOQS         = CLASSES * BUCKETS;
  localparam int ENTRY_SELECT = LINK_BITS / ENTRY_BITS;
  localparam int RING_DEPTH   = COMPLETION_DEPTH - 1;
  localparam int RING_COUNT   = $clog2(RING_DEPTH + 1);

  // --------------------------------------------------------------------------
  // VOQ state
  // --------------------------------------------------------------------------

  slot_t                     head_q    [VOQS];
  slot_t                     tail_q    [VOQS];
  logic [VC_BITS-1:0]        tail_vc_q [VOQS];
  logic [VOQ_COUNT_BITS-1:0] count_q   [VOQS];
  logic [VOQS-1:0]           voq_last;

  always_comb begin
    for (int q = 0; q < VOQS; q++) begin
      voq_one[q]  = count_q[q] != '0;
      voq_two[q]  = count_q[q][VOQ_COUNT_BITS-1:1] != '0;
      voq_last[q] = voq_one[q] & ~voq_two[q];
    end
  end

  // --------------------------------------------------------------------------
  // Head select (R0)
  // --------------------------------------------------------------------------

  // Each class's candidate head is selected from registers while the class
  // pick settles. A VOQ read in the previous cycle still has its next head
  // in the link read data, and a packet that stalled reads the head of the
  // VOQ in progress.
  link_entry_t                      link_read;
  logic                             r1_linked_q;
  logic [VOQS-1:0]                  r1_voq_q;
  logic                             r1_macro_q;
  logic [1:0]                       r1_entry_q;
  logic                             r1_tail_q;
  logic [VC_BITS-1:0]               r1_tail_vc_q;
  logic [LINK_BITS-1:0]             link_read_data [LINK_MACROS];

  slot_t [CLASSES-1:0]              class_head;
  logic [CLASSES-1:0]               class_last;
  logic [CLASSES-1:0][VC_BITS-1:0]  class_tail_vc;
  slot_t                            current_head;
  logic                             current_last;
  logic [VC_BITS-1:0]               current_tail_vc;
  slot_t                            picked_head;
  logic                             picked_last;
  logic [VC_BITS-1:0]               picked_tail_vc;
  logic                             read_tail;
  logic [VC_BITS-1:0]               read_tail_vc;
  logic                             link_read_issue;
  logic                             bypass;

  always_comb begin
    for (int c = 0; c < CLASSES; c++) begin
      class_head[c]    = '0;
      class_last[c]    = 1'b0;
      class_tail_vc[c] = '0;
      for (int b = 0; b < BUCKETS; b++) begin
        if (candidate[c][b]) begin
          class_head[c]    = class_head[c] | head_q[c*BUCKETS + b];
          class_last[c]    = class_last[c] | voq_last[c*BUCKETS + b];
          class_tail_vc[c] = class_tail_vc[c] | tail_vc_q[c*BUCKETS + b];
        end
      end
    end

    current_head    = '0;
    current_last    = 1'b0;
    current_tail_vc = '0;
    for (int q = 0; q < VOQS; q++) begin
      if (current_voq[q]) begin
        current_head    = current_head | head_q[q];
        current_last    = current_last | voq_last[q];
        current_tail_vc = current_tail_vc | tail_vc_q[q];
      end
    end

    picked_head    = '0;
    picked_last    = 1'b0;
    picked_tail_vc = '0;
    for (int c = 0; c < CLASSES; c++) begin
      if (pick_class[c]) begin
        picked_head    = picked_head | class_head[c];
        picked_last    = picked_last | class_last[c];
        picked_tail_vc = picked_tail_vc | class_tail_vc[c];
      end
    end
  end

  assign link_read = link_entry_t'(link_read_data[r1_macro_q][r1_entry_q*ENTRY_BITS +: ENTRY_BITS]);

  // The entry of a VOQ's last flit is never read, since its last flag and VC
  // come from the VOQ state.
  assign bypass          = read_same & r1_linked_q;
  assign read_slot       = bypass ? link_read.next : (read_continue ? current_head : picked_head);
  assign read_tail       = read_continue ? current_last : picked_last;
  assign read_tail_vc    = read_continue ? current_tail_vc : picked_tail_vc;
  assign link_read_issue = read_valid & ~read_tail;

  // --------------------------------------------------------------------------
  // Read in R1
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (rst) begin
      r1_valid    <= 1'b0;
      r1_linked_q <= 1'b0;
    end else begin
      r1_valid    <= read_valid;
      r1_linked_q <= link_read_issue;
    end
  end

  always_ff @(posedge clk) begin
    r1_voq_q     <= read_voq;
    r1_slot      <= read_slot;
    r1_macro_q   <= read_slot[SLOT_BITS-1];
    r1_entry_q   <= read_slot[1:0];
    r1_tail_q    <= read_tail;
    r1_tail_vc_q <= read_tail_vc;
  end

  assign r1_last = r1_tail_q | link_read.last;
  assign r1_vc   = r1_tail_q ? r1_tail_vc_q : link_read.vc;

  // --------------------------------------------------------------------------
  // Completion FIFO
  // --------------------------------------------------------------------------

  // The oldest waiting packet sits in a register of its own, so the join
  // candidate comes straight from flops. The ring behind it holds the rest
  // and uses one-hot pointers.
  completion_t            oldest_q;
  logic                   oldest_valid_q;
  completion_t            ring_q [RING_DEPTH];
  logic [RING_DEPTH-1:0]  ring_read_q;
  logic [RING_DEPTH-1:0]  ring_write_q;
  logic [RING_DEPTH-1:0]  ring_write_next;
  logic [RING_COUNT-1:0]  ring_count_q;

  function automatic logic [RING_DEPTH-1:0] rotate(input logic [RING_DEPTH-1:0] pointer);
    rotate = {pointer[RING_DEPTH-2:0], pointer[RING_DEPTH-1]};
  endfunction

  assign ring_write_next = rotate(ring_write_q);

  // --------------------------------------------------------------------------
  // Join
  // --------------------------------------------------------------------------

  // The oldest waiting packet joins unless its VOQ holds flits and the
  // intra-packet write has taken the write port of its old tail's macro. The
  // port is judged from the count at the last edge, so a join that meets the
  // read of its VOQ's last flit may wait although it writes no entry.
  completion_t        candidate_packet;
  logic               candidate_valid;
  logic [VOQS-1:0]    candidate_voq;
  logic               candidate_held;
  slot_t              candidate_tail;
  logic [VC_BITS-1:0] candidate_tail_vc;
  logic               port_busy;
  logic               collision;
  logic               join_write;

  always_comb begin
    if (oldest_valid_q) begin
      candidate_packet = oldest_q;
    end else if (complete_valid[0]) begin
      candidate_packet = complete[0];
    end else begin
      candidate_packet = complete[1];
    end
    candidate_valid = oldest_valid_q | (complete_valid != '0);

    for (int c = 0; c < CLASSES; c++) begin
      for (int b = 0; b < BUCKETS; b++) begin
        candidate_voq[c*BUCKETS + b] = candidate_valid &
                                       (candidate_packet.traffic_class == CLASS_BITS'(c)) &
                                       (candidate_packet.bucket == BUCKET_BITS'(b));
      end
    end

    candidate_held    = (candidate_voq & voq_one) != '0;
    candidate_tail    = '0;
    candidate_tail_vc = '0;
    for (int q = 0; q < VOQS; q++) begin
      if (candidate_voq[q]) begin
        candidate_tail    = candidate_tail | tail_q[q];
        candidate_tail_vc = candidate_tail_vc | tail_vc_q[q];
      end
    end
  end

  assign port_busy   = link_write_valid &
                       (link_write_slot[SLOT_BITS-1] == candidate_tail[SLOT_BITS-1]);
  assign join_valid  = candidate_valid & ~(candidate_held & port_busy);
  assign join_class  = candidate_packet.traffic_class;
  assign join_length = candidate_packet.length;

  // A join that meets the read of its VOQ's last flit sets the head instead
  // of linking behind the old tail.
  assign collision   = read_valid & read_tail & ((candidate_voq & read_voq) != '0);
  assign join_write  = join_valid & candidate_held & ~collision;

  // --------------------------------------------------------------------------
  // FIFO update
  // --------------------------------------------------------------------------

  // This cycle's completions in order, the older first. With the oldest
  // register full they are all written to the ring. With it empty the first
  // is the join candidate, and the second is written to the ring. The ring's
  // write place and data therefore never wait for the join decision, which
  // only moves the pointers and loads the oldest register. When the oldest
  // entry joins while the ring is empty, the first completion moves up to the
  // oldest register and the read pointer skips its copy in the ring.
  logic [1:0]        arriving;
  completion_t [1:0] arriving_entry;
  logic [1:0]        ring_write;
  completion_t [1:0] ring_entry;
  logic              ring_empty;
  logic              oldest_leaves;
  logic              ring_advance;
  logic              oldest_from_ring;
  logic              oldest_from_first;
  logic              oldest_from_second;
  logic              ring_keeps_second;
  logic [1:0]        ring_write_count;
  completion_t       ring_oldest;

  always_comb begin
    arriving       = complete_valid;
    arriving_entry = complete;
    if (!complete_valid[0]) begin
      arriving          = {1'b0, complete_valid[1]};
      arriving_entry[0] = complete[1];
    end

    ring_empty = ring_count_q == '0;
    if (oldest_valid_q) begin
      ring_write = arriving;
      ring_entry = arriving_entry;
    end else begin
      ring_write    = {1'b0, arriving[1]};
      ring_entry[0] = arriving_entry[1];
      ring_entry[1] = arriving_entry[1];
    end

    oldest_leaves      = oldest_valid_q & join_valid;
    ring_advance       = oldest_leaves & (~ring_empty | arriving[0]);
    oldest_from_ring   = oldest_leaves & ~ring_empty;
    oldest_from_first  = (oldest_leaves & ring_empty & arriving[0]) | (~oldest_valid_q & ~join_valid & arriving[0]);
    oldest_from_second = ~oldest_valid_q & join_valid & arriving[1];
    ring_keeps_second  = ~oldest_valid_q & ~join_valid & arriving[1];
    ring_write_count   = oldest_valid_q ? {1'b0, arriving[0]} + {1'b0, arriving[1]} : {1'b0, ring_keeps_second};

    ring_oldest = '0;
    for (int e = 0; e < RING_DEPTH; e++) begin
      if (ring_read_q[e]) begin
        ring_oldest = ring_oldest | ring_q[e];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      oldest_valid_q <= 1'b0;
      ring_read_q    <= RING_DEPTH'(1);
      ring_write_q   <= RING_DEPTH'(1);
      ring_count_q   <= '0;
    end else begin
      oldest_valid_q <= oldest_from_ring | oldest_from_first | oldest_from_second |
                        (oldest_valid_q & ~join_valid);
      if (ring_advance) begin
        ring_read_q <= rotate(ring_read_q);
      end
      case (ring_write_count)
        2'd1:    ring_write_q <= ring_write_next;
        2'd2:    ring_write_q <= rotate(ring_write_next);
        default: ring_write_q <= ring_write_q;
      endcase
      ring_count_q <= ring_count_q + RING_COUNT'(ring_write_count) - RING_COUNT'(ring_advance);
    end
  end

  always_ff @(posedge clk) begin
    if (oldest_from_ring) begin
      oldest_q <= ring_oldest;
    end else if (oldest_from_second) begin
      oldest_q <= arriving_entry[1];
    end else if (oldest_from_first) begin
      oldest_q <= arriving_entry[0];
    end
  end

  always_ff @(posedge clk) begin
    for (int e = 0; e < RING_DEPTH; e++) begin
      if (ring_write[0] && ring_write_q[e]) begin
        ring_q[e] <= ring_entry[0];
      end else if (ring_write[1] && ring_write_next[e]) begin
        ring_q[e] <= ring_entry[1];
      end
    end
  end

  // --------------------------------------------------------------------------
  // VOQ update
  // --------------------------------------------------------------------------

  // The count after a join is formed from registers in every VOQ, so the
  // late join and read decisions only select the outcome.
  always_ff @(posedge clk) begin
    for (int q = 0; q < VOQS; q++) begin
      logic                      joins;
      logic                      leaves;
      logic [VOQ_COUNT_BITS-1:0] grown;
      joins  = join_valid & candidate_voq[q];
      leaves = read_valid & read_voq[q];
      grown  = count_q[q] + VOQ_COUNT_BITS'(candidate_packet.length);
      if (rst) begin
        count_q[q] <= '0;
      end else begin
        case ({joins, leaves})
          2'b11:   count_q[q] <= grown - 1'b1;
          2'b10:   count_q[q] <= grown;
          2'b01:   count_q[q] <= count_q[q] - 1'b1;
          default: count_q[q] <= count_q[q];
        endcase
      end
      if (joins) begin
        tail_q[q]    <= candidate_packet.tail;
        tail_vc_q[q] <= candidate_packet.vc;
      end
      if (joins && !join_write) begin
        head_q[q] <= candidate_packet.head;
      end else if (r1_linked_q && r1_voq_q[q]) begin
        head_q[q] <= link_read.next;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Link memory
  // --------------------------------------------------------------------------

  // Each macro takes the intra-packet write first, else the join's write of
  // the old tail's entry.
  link_entry_t join_entry;

  assign join_entry = '{vc: candidate_tail_vc, last: 1'b1, next: candidate_packet.head};

  for (genvar m = 0; m < LINK_MACROS; m++) begin : g_link
    logic                      write_enable;
    logic [SLOT_BITS-2:0]      write_place;
    link_entry_t               write_entry;
    logic [LINK_BITS-1:0]      write_mask;

    always_comb begin
      if (link_write_valid && link_write_slot[SLOT_BITS-1] == 1'(m)) begin
        write_enable = 1'b1;
        write_place  = link_write_slot[SLOT_BITS-2:0];
        write_entry  = link_write_entry;
      end else begin
        write_enable = join_write & (candidate_tail[SLOT_BITS-1] == 1'(m));
        write_place  = candidate_tail[SLOT_BITS-2:0];
        write_entry  = join_entry;
      end
      for (int e = 0; e < ENTRY_SELECT; e++) begin
        write_mask[e*ENTRY_BITS +: ENTRY_BITS] = {ENTRY_BITS{write_place[1:0] == 2'(e)}};
      end
    end

    // no entry is read in the cycle it is written
    always_ff @(posedge clk) begin
      if (!rst) begin
        link_entry_apart: assert (!(write_enable && link_read_issue && read_slot == {1'(m), write_place}));
      end
    end

    rxb_sram_rf128x64 u_link (
      .clk           (clk),
      .test_off      (test_off),
      .read_enable   (link_read_issue & (read_slot[SLOT_BITS-1] == 1'(m))),
      .read_address  (read_slot[SLOT_BITS-2 -: LINK_ROW_BITS]),
      .read_data     (link_read_data[m]),
      .write_enable  (write_enable),
      .write_address (write_place[SLOT_BITS-2 -: LINK_ROW_BITS]),
      .write_data    ({ENTRY_SELECT{write_entry}}),
      .write_mask    (write_mask)
    );
  end

  // --------------------------------------------------------------------------
  // Checks
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst) begin
      completion_fifo_room: assert (32'(ring_count_q) + 32'(ring_write_count) - 32'(ring_advance) <= 32'(RING_DEPTH));
      read_from_held_voq: assert (!read_valid || (read_voq & voq_one) != '0);
    end
  end

endmodule
