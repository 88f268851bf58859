// ============================================================================
// rxb_sched.sv : class deficit round robin, bucket round robin
// ============================================================================

module rxb_sched
  import rxb_pkg::*;
#(
  parameter int BUCKETS = 16
) (
  input  logic                                clk,
  input  logic                                rst,

  // VOQ fill from the queue manager, as of the last edge
  input  logic [CLASSES*BUCKETS-1:0]          voq_one,
  input  logic [CLASSES*BUCKETS-1:0]          voq_two,

  // last flag of the flit read in the previous cycle, from the link memory
  input  logic                                r1_last,

  // neighbours
  input  logic                                egress_room,
  input  logic                                write_single,
  input  logic [CLASSES-1:0][7:0]             class_weight,

  // read decision at R0
  output logic                                read_valid,
  output logic                                read_continue,
  output logic                                read_same,
  output logic [CLASSES-1:0][BUCKETS-1:0]     candidate,
  output logic [CLASSES-1:0]                  pick_class,
  output logic [CLASSES*BUCKETS-1:0]          current_voq,
  output logic [CLASSES*BUCKETS-1:0]          read_voq,
  output logic [CLASS_BITS-1:0]               read_class,
  output logic [BUCKET_BITS-1:0]              read_bucket,
  output logic                                ev_bank_hold
);

  localparam int VOQS  = CLASSES * BUCKETS;
  localparam int ORDER = 2 * BUCKETS;

  // A quantum reaches 16 x 255 flits and a deficit is replenished only when
  // it is not positive, so 13 bits with sign hold every value.
  localparam int DEFICIT_BITS = 13;

  typedef logic signed [DEFICIT_BITS-1:0] deficit_t;

  typedef struct packed {
    logic [BUCKETS-1:0]     onehot;
    logic [BUCKET_BITS-1:0] index;
    logic                   valid;
  } choice_t;

  // --------------------------------------------------------------------------
  // Helpers
  // --------------------------------------------------------------------------

  function automatic logic [CLASSES-1:0] first_class_after(
    input logic [CLASSES-1:0]    request,
    input logic [CLASS_BITS-1:0] pointer
  );
    logic [CLASSES-1:0] upper;
    logic [CLASSES-1:0] chosen;
    logic               seen;
    for (int i = 0; i < CLASSES; i++) begin
      upper[i] = request[i] & (CLASS_BITS'(i) > pointer);
    end
    chosen = (upper != '0) ? upper : request;
    seen   = 1'b0;
    for (int i = 0; i < CLASSES; i++) begin
      first_class_after[i] = chosen[i] & ~seen;
      seen                 = seen | chosen[i];
    end
  endfunction

  function automatic logic [CLASS_BITS-1:0] encode_class(input logic [CLASSES-1:0] onehot);
    encode_class = '0;
    for (int i = 0; i < CLASSES; i++) begin
      if (onehot[i]) begin
        encode_class = encode_class | CLASS_BITS'(i);
      end
    end
  endfunction

  function automatic logic [BUCKET_BITS-1:0] encode_bucket(input logic [BUCKETS-1:0] onehot);
    encode_bucket = '0;
    for (int i = 0; i < BUCKETS; i++) begin
      if (onehot[i]) begin
        encode_bucket = encode_bucket | BUCKET_BITS'(i);
      end
    end
  endfunction

  function automatic choice_t make_choice(input logic [BUCKETS-1:0] onehot);
    make_choice = '{onehot: onehot, index: encode_bucket(onehot), valid: onehot != '0};
  endfunction

  // First and second non-empty bucket after the pointer, from one prefix
  // over the buckets above the pointer followed by all buckets. The prefix
  // counts up to two and doubles its reach at each step, so its depth grows
  // with the log of the bucket count. A bucket found twice in that order is
  // the only one non-empty, and it is also the second when it holds more
  // than one flit.
  function automatic logic [2*BUCKETS-1:0] first_and_second(
    input logic [BUCKETS-1:0]     available,
    input logic [BUCKETS-1:0]     deep,
    input logic [BUCKET_BITS-1:0] pointer
  );
    logic [ORDER-1:0]   order;
    logic [ORDER-1:0]   one;
    logic [ORDER-1:0]   two;
    logic [ORDER-1:0]   one_step;
    logic [ORDER-1:0]   two_step;
    logic [ORDER-1:0]   lead_at;
    logic [ORDER-1:0]   second_at;
    logic [BUCKETS-1:0] lead;
    logic [BUCKETS-1:0] follow;

    for (int i = 0; i < BUCKETS; i++) begin
      order[i]           = available[i] & (BUCKET_BITS'(i) > pointer);
      order[BUCKETS + i] = available[i];
    end

    // at least one, or two, of order[0..i]
    one = order;
    two = '0;
    for (int distance = 1; distance < ORDER; distance = distance * 2) begin
      one_step = one;
      two_step = two;
      for (int i = distance; i < ORDER; i++) begin
        one_step[i] = one[i] | one[i - distance];
        two_step[i] = two[i] | two[i - distance] | (one[i] & one[i - distance]);
      end
      one = one_step;
      two = two_step;
    end

    lead_at[0]   = order[0];
    second_at[0] = 1'b0;
    for (int i = 1; i < ORDER; i++) begin
      lead_at[i]   = order[i] & ~one[i - 1];
      second_at[i] = order[i] & one[i - 1] & ~two[i - 1];
    end

    lead   = lead_at[BUCKETS-1:0] | lead_at[ORDER-1:BUCKETS];
    follow = second_at[BUCKETS-1:0] | second_at[ORDER-1:BUCKETS];
    if ((follow & lead) != '0 || follow == '0) begin
      follow = lead & deep;
    end
    first_and_second = {follow, lead};
  endfunction

  // --------------------------------------------------------------------------
  // State
  // --------------------------------------------------------------------------

  // last bucket picked in each class, and the last class picked
  logic [BUCKET_BITS-1:0]  bucket_pointer_q [CLASSES];
  logic [CLASS_BITS-1:0]   class_pointer_q;

  // first and second candidate of each class, from the state at the last edge
  choice_t [CLASSES-1:0]   first_q;
  choice_t [CLASSES-1:0]   second_q;

  deficit_t                deficit_q [CLASSES];
  logic [CLASSES-1:0]      positive_q;

  // packet in progress
  logic [VOQS-1:0]         current_voq_q;
  logic [CLASS_BITS-1:0]   current_class_q;
  logic [BUCKET_BITS-1:0]  current_bucket_q;
  logic                    stalled_q;

  // read of the previous cycle, now in R1
  logic                    r1_valid_q;
  logic [CLASS_BITS-1:0]   r1_class_q;
  logic [BUCKET_BITS-1:0]  r1_bucket_q;

  // --------------------------------------------------------------------------
  // Candidates per class (R0)
  // --------------------------------------------------------------------------

  logic [CLASSES-1:0]                  r1_in_class;
  logic [CLASSES-1:0]                  use_second;
  logic [CLASSES-1:0][BUCKET_BITS-1:0] candidate_index;
  logic [CLASSES-1:0]                  eligible;
  logic [CLASSES-1:0]                  candidate_at_r1;

  // The candidates were formed before the previous cycle's read. When that
  // read took the first candidate of a class, round robin moves on to the
  // second, which is the same VOQ again only if it held more than that flit.
  always_comb begin
    for (int c = 0; c < CLASSES; c++) begin
      r1_in_class[c]     = r1_valid_q & (r1_class_q == CLASS_BITS'(c));
      use_second[c]      = r1_in_class[c] & (first_q[c].index == r1_bucket_q);
      candidate[c]       = use_second[c] ? second_q[c].onehot : first_q[c].onehot;
      candidate_index[c] = use_second[c] ? second_q[c].index : first_q[c].index;
      eligible[c]        = use_second[c] ? second_q[c].valid : first_q[c].valid;
      candidate_at_r1[c] = r1_in_class[c] & (candidate_index[c] == r1_bucket_q);
    end
  end

  // --------------------------------------------------------------------------
  // Class pick (R0)
  // --------------------------------------------------------------------------

  logic [CLASSES-1:0]     positive_request;
  logic                   any_positive;
  logic [CLASSES-1:0]     class_request;
  logic [CLASS_BITS-1:0]  new_class;
  logic [BUCKET_BITS-1:0] new_bucket;
  logic [VOQS-1:0]        new_voq;

  assign positive_request = eligible & positive_q;
  assign any_positive     = positive_request != '0;
  assign class_request    = any_positive ? positive_request : eligible;
  assign pick_class       = first_class_after(class_request, class_pointer_q);
  assign new_class        = encode_class(pick_class);

  always_comb begin
    new_bucket = '0;
    for (int c = 0; c < CLASSES; c++) begin
      new_voq[c*BUCKETS +: BUCKETS] = pick_class[c] ? candidate[c] : '0;
      if (pick_class[c]) begin
        new_bucket = candidate_index[c];
      end
    end
  end

  // --------------------------------------------------------------------------
  // Issue (R0)
  // --------------------------------------------------------------------------

  logic new_available;
  logic issue;
  logic new_pick;

  // r1_last arrives late from the link memory, so it only steers the last
  // selects below. A write with a single candidate bank holds the read.
  assign read_continue = r1_valid_q ? ~r1_last : stalled_q;
  assign new_available = eligible != '0;
  assign issue         = egress_room & ~write_single & (read_continue | new_available);
  assign new_pick      = issue & ~read_continue;
  assign read_same     = r1_valid_q & (read_continue | ((pick_class & candidate_at_r1) != '0));
  assign ev_bank_hold  = egress_room & write_single & (read_continue | new_available);

  assign read_valid    = issue;
  assign current_voq   = current_voq_q;
  assign read_voq      = read_continue ? current_voq_q : new_voq;
  assign read_class    = read_continue ? current_class_q : new_class;
  assign read_bucket   = read_continue ? current_bucket_q : new_bucket;

  always_ff @(posedge clk) begin
    if (rst) begin
      r1_valid_q       <= 1'b0;
      r1_class_q       <= '0;
      r1_bucket_q      <= '0;
      stalled_q        <= 1'b0;
      current_voq_q    <= '0;
      current_class_q  <= '0;
      current_bucket_q <= '0;
      class_pointer_q  <= CLASS_BITS'(CLASSES - 1);
    end else begin
      r1_valid_q  <= issue;
      r1_class_q  <= read_class;
      r1_bucket_q <= read_bucket;
      stalled_q   <= read_continue & ~issue;
      if (new_pick) begin
        current_voq_q    <= new_voq;
        current_class_q  <= new_class;
        current_bucket_q <= new_bucket;
        class_pointer_q  <= new_class;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int c = 0; c < CLASSES; c++) begin
      if (rst) begin
        bucket_pointer_q[c] <= BUCKET_BITS'(BUCKETS - 1);
      end else if (new_pick && pick_class[c]) begin
        bucket_pointer_q[c] <= new_bucket;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Deficits
  // --------------------------------------------------------------------------

  logic [CLASSES-1:0] class_busy;
  logic [CLASSES-1:0] replenish;
  logic [CLASSES-1:0] spend;
  logic [CLASSES-1:0] read_class_onehot;
  deficit_t           deficit_next [CLASSES];
  logic [CLASSES-1:0] positive_next;

  // The four possible sums come from registered values, and the late pick
  // only selects among them.
  always_comb begin
    for (int c = 0; c < CLASSES; c++) begin
      deficit_t   quantum;
      deficit_t   sum [4];
      logic [3:0] above;

      class_busy[c]        = voq_one[c*BUCKETS +: BUCKETS] != '0;
      read_class_onehot[c] = read_continue ? (current_class_q == CLASS_BITS'(c)) : pick_class[c];
      replenish[c]         = new_pick & ~any_positive & eligible[c];
      spend[c]             = issue & read_class_onehot[c];

      quantum = deficit_t'({(class_weight[c] == 8'd0) ? 8'd1 : class_weight[c], 4'b0000});
      sum[0]  = deficit_q[c];
      sum[1]  = deficit_q[c] - deficit_t'(1);
      sum[2]  = deficit_q[c] + quantum;
      sum[3]  = deficit_q[c] + quantum - deficit_t'(1);
      for (int i = 0; i < 4; i++) begin
        above[i] = sum[i] > 0;
      end

      if (!class_busy[c]) begin
        deficit_next[c]  = '0;
        positive_next[c] = 1'b0;
      end else begin
        deficit_next[c]  = sum[{replenish[c], spend[c]}];
        positive_next[c] = above[{replenish[c], spend[c]}];
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int c = 0; c < CLASSES; c++) begin
      if (rst) begin
        deficit_q[c] <= '0;
      end else begin
        deficit_q[c] <= deficit_next[c];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      positive_q <= '0;
    end else begin
      positive_q <= positive_next;
    end
  end

  // --------------------------------------------------------------------------
  // Candidate precompute (Q)
  // --------------------------------------------------------------------------

  // Candidates for the next cycle's read come from the VOQ counts and the
  // pointers at the last edge, so this cycle's read is not in them.
  logic [CLASSES-1:0][BUCKETS-1:0] first_next;
  logic [CLASSES-1:0][BUCKETS-1:0] second_next;

  always_comb begin
    for (int c = 0; c < CLASSES; c++) begin
      {second_next[c], first_next[c]} = first_and_second(voq_one[c*BUCKETS +: BUCKETS],
                                                         voq_two[c*BUCKETS +: BUCKETS],
                                                         bucket_pointer_q[c]);
    end
  end

  always_ff @(posedge clk) begin
    for (int c = 0; c < CLASSES; c++) begin
      if (rst) begin
        first_q[c]  <= '0;
        second_q[c] <= '0;
      end else begin
        first_q[c]  <= make_choice(first_next[c]);
        second_q[c] <= make_choice(second_next[c]);
      end
    end
  end

endmodule
