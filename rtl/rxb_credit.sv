// ============================================================================
// rxb_credit.sv : per-VC credit accounting and return
// ============================================================================

module rxb_credit (
  input  logic        clk,
  input  logic        rst,

  // ingress decisions, at most one per cycle
  input  logic        arrive_valid,
  input  logic [4:0]  arrive_vc,
  input  logic [1:0]  arrive_kind,

  // slot freed in R1, the cycle after its read issue, with the VC read from
  // its link entry
  input  logic        free_valid,
  input  logic [4:0]  free_vc,

  // class hold-back from the occupancy estimator
  input  logic [3:0]  hold_class,

  output logic [31:0] in_credit,
  output logic [31:0] vc_full
);

  localparam int                    VCS           = 32;
  localparam int                    VCS_PER_CLASS = 8;
  localparam int                    COUNT_BITS    = 5;
  localparam logic [COUNT_BITS-1:0] CREDITS       = COUNT_BITS'(23);
  localparam logic [1:0]            KIND_ACCEPTED = 2'd0;
  localparam logic [1:0]            KIND_RETURNED = 2'd1;

  // saturates in the 16th cycle after reset, so the first credit shows in the 17th
  localparam int                    START_BITS    = 4;
  localparam logic [START_BITS-1:0] START_DONE    = '1;

  // count = flits held + credits owed, owed = credits not yet returned
  logic [VCS-1:0][COUNT_BITS-1:0] count;
  logic [VCS-1:0][COUNT_BITS-1:0] owed;
  logic [VCS-1:0][COUNT_BITS-1:0] count_next;
  logic [VCS-1:0][COUNT_BITS-1:0] owed_next;
  logic [VCS-1:0]                 count_up;
  logic [VCS-1:0]                 owed_up_arrive;
  logic [VCS-1:0]                 owed_up_free;
  logic [VCS-1:0]                 release_vc;
  logic [VCS-1:0]                 credit_q;
  logic [VCS-1:0]                 full_q;
  logic [START_BITS-1:0]          start_count;
  logic                           release_on;

  // ------------------------------------------------------------------------
  // Initial return delay
  // ------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (rst) begin
      start_count <= '0;
    end else if (start_count != START_DONE) begin
      start_count <= start_count + 1'b1;
    end
  end

  assign release_on = (start_count == START_DONE);

  // ------------------------------------------------------------------------
  // Per-VC accounting
  // ------------------------------------------------------------------------

  // A credit owed from this cycle's events is released in the same cycle, so
  // a freed slot reaches in_credit in the next cycle as the credit loop needs.
  always_comb begin
    for (int v = 0; v < VCS; v++) begin
      count_up[v]       = arrive_valid
                        & (arrive_vc == 5'(v))
                        & ((arrive_kind == KIND_ACCEPTED) | (arrive_kind == KIND_RETURNED));
      owed_up_arrive[v] = arrive_valid
                        & (arrive_vc == 5'(v))
                        & (arrive_kind == KIND_RETURNED);
      owed_up_free[v]   = free_valid & (free_vc == 5'(v));
      release_vc[v]     = release_on
                        & ~hold_class[v / VCS_PER_CLASS]
                        & ((owed[v] != '0) | owed_up_arrive[v] | owed_up_free[v]);
      count_next[v]     = count[v]
                        + COUNT_BITS'(count_up[v])
                        - COUNT_BITS'(release_vc[v]);
      owed_next[v]      = owed[v]
                        + COUNT_BITS'(owed_up_arrive[v])
                        + COUNT_BITS'(owed_up_free[v])
                        - COUNT_BITS'(release_vc[v]);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      count    <= {VCS{CREDITS}};
      owed     <= {VCS{CREDITS}};
      credit_q <= '0;
      full_q   <= '1;
    end else begin
      count    <= count_next;
      owed     <= owed_next;
      credit_q <= release_vc;
      for (int v = 0; v < VCS; v++) begin
        full_q[v] <= (count_next[v] == CREDITS);
      end
    end
  end

  // ------------------------------------------------------------------------
  // Outputs
  // ------------------------------------------------------------------------

  assign in_credit = credit_q & ~{VCS{rst}};
  assign vc_full   = full_q;

endmodule
