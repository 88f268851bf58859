// ============================================================================
// rxb_egress.sv : bank mux, egress FIFO and host stream
// ============================================================================

module rxb_egress
  import rxb_pkg::*;
(
  input  logic                             clk,
  input  logic                             rst,

  // scheduler
  input  logic                             issue,
  output logic                             room,

  // read issued at R0, and its last flag from the link memory at R1
  input  logic                             read_valid,
  input  logic [CLASS_BITS-1:0]            read_class,
  input  logic [BUCKET_BITS-1:0]           read_bucket,
  input  logic                             r1_last,

  // bank read data at R3
  input  logic [BANKS-1:0]                 bank_valid,
  input  logic [BANKS-1:0][FLIT_BITS-1:0]  bank_data,

  // host stream
  output logic                             host_valid,
  input  logic                             host_ready,
  output logic [FLIT_BITS-1:0]             host_data,
  output logic                             host_last,
  output logic [CLASS_BITS-1:0]            host_class,
  output logic [BUCKET_BITS-1:0]           host_bucket,

  // counters
  output logic                             ev_flit_out,
  output logic                             ev_packet_out
);

  localparam int BUFFER_DEPTH = EGRESS_DEPTH - 1;
  localparam int COUNT_BITS   = $clog2(BUFFER_DEPTH + 1);
  localparam int CREDIT_BITS  = $clog2(EGRESS_DEPTH + 1);

  typedef struct packed {
    logic                   last;
    logic [CLASS_BITS-1:0]  traffic_class;
    logic [BUCKET_BITS-1:0] bucket;
  } tag_t;

  // --------------------------------------------------------------------------
  // Tags beside the pool read, R1 to R3
  // --------------------------------------------------------------------------

  // The last flag joins the tag at R1, when the link memory gives it.
  logic [READ_STAGES-1:1] stage_valid_q;
  tag_t                   stage_tag_q [READ_STAGES-1:1];
  tag_t                   r1_tag;

  always_ff @(posedge clk) begin
    if (rst) begin
      stage_valid_q <= '0;
    end else begin
      stage_valid_q <= {stage_valid_q[READ_STAGES-2:1], read_valid};
    end
  end

  always_comb begin
    r1_tag      = stage_tag_q[1];
    r1_tag.last = r1_last;
  end

  always_ff @(posedge clk) begin
    stage_tag_q[1] <= '{last: 1'b0, traffic_class: read_class, bucket: read_bucket};
    stage_tag_q[2] <= r1_tag;
    for (int s = 3; s < READ_STAGES; s++) begin
      stage_tag_q[s] <= stage_tag_q[s-1];
    end
  end

  // --------------------------------------------------------------------------
  // Bank mux at R3
  // --------------------------------------------------------------------------

  logic                 arrive;
  logic [FLIT_BITS-1:0] arrive_data;
  tag_t                 arrive_tag;

  assign arrive     = stage_valid_q[READ_STAGES-1];
  assign arrive_tag = stage_tag_q[READ_STAGES-1];

  always_comb begin
    arrive_data = '0;
    for (int b = 0; b < BANKS; b++) begin
      arrive_data = arrive_data | ({FLIT_BITS{bank_valid[b]}} & bank_data[b]);
    end
  end

  // --------------------------------------------------------------------------
  // FIFO: output register and buffer
  // --------------------------------------------------------------------------

  logic                    out_valid_q;
  logic [FLIT_BITS-1:0]    out_data_q;
  tag_t                    out_tag_q;

  // pointers are one-hot
  logic [FLIT_BITS-1:0]    buffer_data_q [BUFFER_DEPTH];
  tag_t                    buffer_tag_q  [BUFFER_DEPTH];
  logic [BUFFER_DEPTH-1:0] write_pointer_q;
  logic [BUFFER_DEPTH-1:0] read_pointer_q;
  logic [COUNT_BITS-1:0]   buffer_count_q;

  logic                 pop;
  logic                 load_out;
  logic                 buffer_empty;
  logic                 take_buffer;
  logic                 push_buffer;
  logic [FLIT_BITS-1:0] buffer_head_data;
  tag_t                 buffer_head_tag;

  function automatic logic [BUFFER_DEPTH-1:0] advance(input logic [BUFFER_DEPTH-1:0] pointer);
    advance = {pointer[BUFFER_DEPTH-2:0], pointer[BUFFER_DEPTH-1]};
  endfunction

  always_comb begin
    buffer_head_data = '0;
    buffer_head_tag  = '0;
    for (int e = 0; e < BUFFER_DEPTH; e++) begin
      if (read_pointer_q[e]) begin
        buffer_head_data = buffer_head_data | buffer_data_q[e];
        buffer_head_tag  = buffer_head_tag | buffer_tag_q[e];
      end
    end
  end

  assign pop          = host_valid & host_ready;
  assign load_out     = ~out_valid_q | pop;
  assign buffer_empty = buffer_count_q == '0;
  assign take_buffer  = load_out & ~buffer_empty;
  assign push_buffer  = arrive & ~(load_out & buffer_empty);

  always_ff @(posedge clk) begin
    if (rst) begin
      out_valid_q     <= 1'b0;
      write_pointer_q <= BUFFER_DEPTH'(1);
      read_pointer_q  <= BUFFER_DEPTH'(1);
      buffer_count_q  <= '0;
    end else begin
      if (load_out) begin
        out_valid_q <= ~buffer_empty | arrive;
      end
      if (push_buffer) begin
        write_pointer_q <= advance(write_pointer_q);
      end
      if (take_buffer) begin
        read_pointer_q <= advance(read_pointer_q);
      end
      case ({push_buffer, take_buffer})
        2'b10:   buffer_count_q <= buffer_count_q + 1'b1;
        2'b01:   buffer_count_q <= buffer_count_q - 1'b1;
        default: buffer_count_q <= buffer_count_q;
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (take_buffer) begin
      out_data_q <= buffer_head_data;
    end else if (load_out && arrive) begin
      out_data_q <= arrive_data;
    end
  end

  // The tag resets, so that host_last, host_class and host_bucket are known
  // from reset on.
  always_ff @(posedge clk) begin
    if (rst) begin
      out_tag_q <= '0;
    end else if (take_buffer) begin
      out_tag_q <= buffer_head_tag;
    end else if (load_out && arrive) begin
      out_tag_q <= arrive_tag;
    end
  end

  always_ff @(posedge clk) begin
    for (int e = 0; e < BUFFER_DEPTH; e++) begin
      if (push_buffer && write_pointer_q[e]) begin
        buffer_data_q[e] <= arrive_data;
        buffer_tag_q[e]  <= arrive_tag;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Read credits
  // --------------------------------------------------------------------------

  // A read is issued only against a free entry, counting the reads still in
  // the pool pipeline, so host_ready may drop in any cycle.
  logic [CREDIT_BITS-1:0] credit_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      credit_q <= CREDIT_BITS'(EGRESS_DEPTH);
    end else begin
      case ({issue, pop})
        2'b10:   credit_q <= credit_q - 1'b1;
        2'b01:   credit_q <= credit_q + 1'b1;
        default: credit_q <= credit_q;
      endcase
    end
  end

  assign room = credit_q != '0;

  // --------------------------------------------------------------------------
  // Host stream
  // --------------------------------------------------------------------------

  assign host_valid    = out_valid_q & ~rst;
  assign host_data     = out_data_q;
  assign host_last     = out_tag_q.last;
  assign host_class    = out_tag_q.traffic_class;
  assign host_bucket   = out_tag_q.bucket;
  assign ev_flit_out   = pop;
  assign ev_packet_out = pop & out_tag_q.last;

  // --------------------------------------------------------------------------
  // Checks
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst) begin
      bank_data_matches_tag: assert (arrive == (bank_valid != '0));
      egress_no_overflow: assert (!(push_buffer && !take_buffer && buffer_count_q == COUNT_BITS'(BUFFER_DEPTH)));
    end
  end

endmodule
