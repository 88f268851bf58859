// ============================================================================
// rxb_tb_router.sv : router model sending flits under credit
// ============================================================================

module rxb_tb_router
  import rxb_tb_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic [31:0]  in_credit,
  output logic         in_valid,
  output logic [255:0] in_data,
  output logic [39:0]  in_sideband
);

  timeunit 1ns;
  timeprecision 1ps;

  localparam int VCS     = 32;
  localparam int CREDITS = 23;

  // ==========================================================================
  // State
  // ==========================================================================

  router_flit_t pending[VCS][$];
  int           credit[VCS];
  bit           vc_enable[VCS];
  bit           over_credit_allowed[VCS];
  int           gap_percent  = 0;
  bit           random_pick  = 1;
  int           lockstep     = 0;
  longint       slot         = 0;
  bit           idle_noise   = 0;
  bit           reset_noise  = 0;
  int           reset_edges  = 0;
  int           last_vc      = VCS - 1;
  int           errors       = 0;
  longint       sent         = 0;
  rxb_random    random       = new(1);

  initial begin
    in_valid    = 1'b0;
    in_data     = '0;
    in_sideband = '0;
    for (int v = 0; v < VCS; v++) begin
      credit[v]    = 0;
      vc_enable[v] = 1;
      over_credit_allowed[v] = 0;
    end
  end

  // ==========================================================================
  // Control from the test
  // ==========================================================================

  function void set_seed(longint seed);
    random = new(seed);
  endfunction

  function void push(router_flit_t flit);
    pending[int'(flit.sideband[4:0])].push_back(flit);
  endfunction

  function int pending_flits(int vc);
    return pending[vc].size();
  endfunction

  function int pending_total();
    int total;
    total = 0;
    for (int v = 0; v < VCS; v++)
      total += pending[v].size();
    return total;
  endfunction

  function int credit_total();
    int total;
    total = 0;
    for (int v = 0; v < VCS; v++)
      total += credit[v];
    return total;
  endfunction

  function void clear();
    for (int v = 0; v < VCS; v++)
      pending[v].delete();
  endfunction

  // A flit marked without_credit goes without paying when its VC has no
  // credit, and pays like any other flit when a credit has come back since.
  function bit ready_to_send(int vc, int credit_now);
    if (!vc_enable[vc] || pending[vc].size() == 0)
      return 0;
    return credit_now > 0 || pending[vc][0].without_credit;
  endfunction

  // ==========================================================================
  // Credits and sending
  // ==========================================================================

  // Decisions are taken at the rising edge and driven at the falling edge,
  // so that no simulator can order them against the block's registers.
  logic         next_valid    = 1'b0;
  logic [39:0]  next_sideband = '0;
  logic [255:0] next_data     = '0;

  always @(posedge clk) begin
    int credit_now[VCS];
    int candidates[$];
    int chosen;
    logic [63:0] noise;
    router_flit_t flit;

    if (!rst_n) begin

      // While the block is surely in reset, flits may be driven to show that
      // it ignores them.
      reset_edges++;
      next_valid    = reset_noise && reset_edges >= 3;
      next_sideband = '0;
      next_data     = '0;
      if (next_valid) begin
        noise         = random.next();
        next_sideband = noise[39:0];
        next_data     = random.wide();
      end
      for (int v = 0; v < VCS; v++)
        credit[v] = 0;
    end else begin
      reset_edges = 0;

      // credits seen this cycle count from the next one
      for (int v = 0; v < VCS; v++) begin
        credit_now[v] = credit[v] + int'(in_credit[v]);
        if (credit_now[v] > CREDITS && !over_credit_allowed[v]) begin
          errors++;
          $display("ERROR: router VC %0d holds %0d credits, above %0d", v, credit_now[v], CREDITS);
        end
      end

      // pick a VC, or in lock-step only the VC whose turn it is, VCs 0 to
      // lockstep - 1 taking one cycle each whether they send or not
      candidates.delete();
      if (lockstep > 0) begin
        if (ready_to_send(int'(slot % lockstep), credit_now[slot % lockstep]))
          candidates.push_back(int'(slot % lockstep));
        slot++;
      end else begin
        for (int i = 1; i <= VCS; i++) begin
          int v;
          v = (last_vc + i) % VCS;
          if (ready_to_send(v, credit_now[v]))
            candidates.push_back(v);
        end
      end
      chosen = -1;
      if (candidates.size() > 0 && !random.chance(gap_percent)) begin
        if (random_pick)
          chosen = candidates[random.range(0, candidates.size() - 1)];
        else
          chosen = candidates[0];
      end

      if (chosen >= 0) begin
        flit = pending[chosen].pop_front();
        if (credit_now[chosen] > 0)
          credit_now[chosen]--;
        last_vc       = chosen;
        sent++;
        next_valid    = 1'b1;
        next_sideband = flit.sideband;
        next_data     = flit.data;
      end else begin
        next_valid = 1'b0;
        if (idle_noise) begin
          noise         = random.next();
          next_sideband = noise[39:0];
          next_data     = random.wide();
        end
      end

      for (int v = 0; v < VCS; v++)
        credit[v] = credit_now[v];
    end
  end

  always @(negedge clk) begin
    in_valid    = next_valid && (rst_n || reset_noise);
    in_sideband = next_sideband;
    in_data     = next_data;
  end

  // a router in reset sends nothing
  always @(negedge rst_n) begin
    in_valid   = 1'b0;
    next_valid = 1'b0;
  end

endmodule
