--- a/model/rxb_model.sv
+++ b/model/rxb_model.sv
@@ -14,6 +14,16 @@
   localparam int MAX_PACKET  = 16;
   localparam int MAX_BUCKETS = 24;
 
+  // Credit loans: a shared reserve of 28, at most 8 out on a VC. Held flits
+  // and the credits issued for them never exceed 736 + 28 = 764.
+  localparam int RESERVE     = 28;
+  localparam int LOAN_LIMIT  = 8;
+  localparam int HELD_LIMIT  = VCS * CREDITS + RESERVE;
+
+  // No class holds more than 8 x (23 + 8) flits, so a hold threshold above
+  // this never holds.
+  localparam int CLASS_FLITS_MOST = 8 * (CREDITS + LOAN_LIMIT);
+
   // Flits that may have left the pool (and returned their credit) but not yet
   // reached the host: the egress FIFO holds the read pipeline depth plus two.
   localparam int EGRESS_SLACK = 8;
@@ -426,12 +436,13 @@
     // Credits
     // ------------------------------------------------------------------------
 
-    // A credit comes back only for a slot that was read or a dropped orphan.
+    // A credit comes back for a slot that was read, a dropped orphan or a
+    // loan, and at most LOAN_LIMIT loans are out on a VC.
     function void credit_pulse(int vc);
       pulses[vc]++;
-      if (pulses[vc] > CREDITS + orphans[vc] + delivered[vc] + EGRESS_SLACK)
-        fail($sformatf("VC %0d got %0d credits back, but only %0d initial, %0d orphans and %0d delivered flits (slack %0d)",
-                       vc, pulses[vc], CREDITS, orphans[vc], delivered[vc], EGRESS_SLACK));
+      if (pulses[vc] > CREDITS + LOAN_LIMIT + orphans[vc] + delivered[vc] + EGRESS_SLACK)
+        fail($sformatf("VC %0d got %0d credits back, but only %0d initial, %0d loans, %0d orphans and %0d delivered flits (slack %0d)",
+                       vc, pulses[vc], CREDITS, LOAN_LIMIT, orphans[vc], delivered[vc], EGRESS_SLACK));
     endfunction
 
     function int open_flits(int vc);
@@ -658,5 +669,141 @@
     endfunction
 
   endclass
+
+  // ==========================================================================
+  // Credit unit, cycle by cycle
+  // ==========================================================================
+
+  // One step is one clk_core cycle of the credit unit, fed with the events
+  // that the ports show: a flit's credit event in its I1, a slot freed in
+  // R1, and each class's hold-back. It gives the in_credit pulses of the next
+  // cycle. A reserve of 0 gives the unit of release 1.0, which lends nothing.
+  class rxb_credit_model;
+
+    int reserve_size;
+    int count[VCS];
+    int owed[VCS];
+    int loans[VCS];
+    bit full[VCS];
+    int reserve;
+    int last_grant;     // -1 while unknown
+    int start_count;
+
+    // events of the last step
+    bit pulse[VCS];
+    bit grant[VCS];
+    bit repay[VCS];
+    bit request[VCS];
+    int grant_vc;
+
+    function new(int reserve_size);
+      this.reserve_size = reserve_size;
+      reset();
+    endfunction
+
+    function void reset();
+      for (int v = 0; v < VCS; v++) begin
+        count[v] = CREDITS;
+        owed[v]  = CREDITS;
+        loans[v] = 0;
+        full[v]  = 1;
+        pulse[v] = 0;
+        grant[v] = 0;
+        repay[v] = 0;
+      end
+      reserve     = reserve_size;
+      last_grant  = 0;
+      start_count = 0;
+      grant_vc    = -1;
+    endfunction
+
+    function bit release_on();
+      return start_count == 15;
+    endfunction
+
+    function int loans_out();
+      int total;
+      total = 0;
+      for (int v = 0; v < VCS; v++)
+        total += loans[v];
+      return total;
+    endfunction
+
+    // requests from registered state only
+    function void requests(bit hold[CLASSES], output int requesting);
+      requesting = 0;
+      for (int v = 0; v < VCS; v++) begin
+        request[v] = release_on() && !hold[v / 8] && owed[v] == 0 && loans[v] != LOAN_LIMIT && reserve != 0 &&
+                     count[v] >= CREDITS - 1 + loans[v];
+        requesting += int'(request[v]);
+      end
+    endfunction
+
+    // First requesting VC after the last grant. With the last grant unknown,
+    // first_vc names the VC to be taken as granted.
+    function int pick(int first_vc);
+      if (last_grant < 0)
+        return (first_vc >= 0 && request[first_vc]) ? first_vc : -1;
+      for (int step = 1; step <= VCS; step++)
+        if (request[(last_grant + step) % VCS])
+          return (last_grant + step) % VCS;
+      return -1;
+    endfunction
+
+    // arrive_kind: 0 accepted, 1 orphan, 2 dropped for lack of credit
+    function void step(bit arrive_valid, int arrive_vc, int arrive_kind, bit free_valid, int free_vc,
+                       bit hold[CLASSES], int first_vc = -1);
+      int requesting;
+      bit up;
+      bit owed_arrive;
+      bit owed_free;
+      bit  returned;
+      bit repaid;
+
+      requests(hold, requesting);
+      grant_vc = (requesting > 0) ? pick(first_vc) : -1;
+      repaid   = 0;
+      for (int v = 0; v < VCS; v++) begin
+        up          = arrive_valid && arrive_vc == v && arrive_kind != 2;
+        owed_arrive = arrive_valid && arrive_vc == v && arrive_kind == 1;
+        repay[v]    = free_valid && free_vc == v && loans[v] != 0;
+        owed_free   = free_valid && free_vc == v && loans[v] == 0;
+        grant[v]    = grant_vc == v;
+        returned    = release_on() && !hold[v / 8] && !grant[v] && (owed[v] != 0 || owed_arrive || owed_free);
+        count[v]    = count[v] + int'(up) - int'(returned) - int'(repay[v]);
+        owed[v]     = owed[v] + int'(owed_arrive) + int'(owed_free) - int'(returned);
+        loans[v]    = loans[v] + int'(grant[v]) - int'(repay[v]);
+        full[v]     = count[v] >= CREDITS + loans[v];
+        pulse[v]    = returned || grant[v];
+        repaid     |= repay[v];
+      end
+      reserve = reserve - int'(grant_vc >= 0) + int'(repaid);
+      if (grant_vc >= 0)
+        last_grant = grant_vc;
+      if (start_count != 15)
+        start_count++;
+    endfunction
+
+    function logic [31:0] pulses();
+      logic [31:0] value;
+      for (int v = 0; v < VCS; v++)
+        value[v] = pulse[v];
+      return value;
+    endfunction
+
+    function void copy_from(rxb_credit_model other);
+      reserve_size = other.reserve_size;
+      for (int v = 0; v < VCS; v++) begin
+        count[v] = other.count[v];
+        owed[v]  = other.owed[v];
+        loans[v] = other.loans[v];
+        full[v]  = other.full[v];
+      end
+      reserve     = other.reserve;
+      last_grant  = other.last_grant;
+      start_count = other.start_count;
+    endfunction
+
+  endclass
 
 endpackage
--- a/tb/run_bench.sh
+++ b/tb/run_bench.sh
@@ -12,6 +12,10 @@
 period=${BENCH_PERIOD:-1.0}
 jobs=${BENCH_JOBS:-4}
 
+# C++ optimization of the Verilator build. -O0 builds several times faster,
+# for runs of planted faults, and runs a little slower.
+optimize=${BENCH_OPT:--Os}
+
 # ----------------------------------------------------------------------------
 # Runs, each named by its plusargs
 # ----------------------------------------------------------------------------
@@ -27,6 +31,8 @@
   "test=power_on"
   "test=registers"
   "test=lockstep"
+  "test=strict_turns"
+  "test=loans"
 )
 if [ $# -gt 0 ]; then
   runs=("$@")
@@ -127,7 +133,7 @@
     library+=(-v "$file")
   done
   if ! verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
-         -j "$jobs" --top-module rxb_tb -Mdir "$build/verilator" \
+         -j "$jobs" --top-module rxb_tb -Mdir "$build/verilator" -MAKEFLAGS "OPT_FAST=$optimize OPT_GLOBAL=$optimize" \
          "${bench[@]}" "${rtl[@]}" "${macros[@]}" "${library[@]}" > "$build/logs/verilator.build.log" 2>&1; then
     echo "FAIL: Verilator build, see $build/logs/verilator.build.log"
     grep -E '%Error' "$build/logs/verilator.build.log" | head -n 20
--- a/tb/rxb_tb.sv
+++ b/tb/rxb_tb.sv
@@ -236,6 +236,7 @@
   int        generator_max     = 16;
   int        generator_sg[VCS];
   int        generator_depth   = 16;
+  bit        orphans_on        = 1'b0;
 
   // cfg_clk pattern
   logic      cfg_clk_sample    = 1'b0;
@@ -252,18 +253,93 @@
   int        cycles_lost[VCS];
   longint    west_cycles[$];
   longint    host_cycles[$];
+  longint    last_phase_in;
+  longint    last_phase_out;
+  int        phase_lost;
+  longint    lost_cycles[$];
+
+  // credit unit model, run MIRROR_LAG cycles behind the ports so that the
+  // read behind each freed slot has shown on the host stream
+  localparam int MIRROR_LAG   = 3;
+  localparam int RING         = 64;
+  localparam int HOLD_UNKNOWN = 2;
+  rxb_credit_model credit_model;
+  rxb_credit_model trial;
+  int        reserve_size        = RESERVE;
+  bit        mirror_synced       = 1'b0;
+  string     mirror_lost_reason  = "";
+  logic [31:0] seen_credit[RING];
+  bit        seen_rst[RING];
+  bit        seen_host_valid[RING];
+  int        seen_hold[RING][CLASSES];
+  bit        arrive_at[RING];
+  int        arrive_vc_at[RING];
+  int        arrive_kind_at[RING];
+  int        free_vc_at[RING];
+  int        delivered_vc_at[RING];
+  bit        host_shown_before   = 1'b0;
+  bit        host_taken_before   = 1'b0;
+  bit        host_prompt_before  = 1'b0;
+  bit        host_exact          = 1'b0;
+  longint    threshold_unsure[CLASSES];
+  bit        hold_before[CLASSES];
+  bit        cfg_high_before     = 1'b0;
+  longint    cfg_quiet_after     = 0;
+  int        lost_reports        = 0;
+  int        mirror_step_index   = 0;
+  longint    lost_cycle          = -1;
+  int        steps_since_reset   = 0;
+
+  // per-VC counts since the core reset, for taking up the model again
+  int        mirror_accepted[VCS];
+  int        mirror_taken[VCS];
+  int        mirror_pulses[VCS];
+  int        mirror_freed[VCS];
+
+  // what the model saw
+  longint    mirror_steps        = 0;
+  longint    mirror_checked      = 0;
+  longint    mirror_pulse_count  = 0;
+  longint    mirror_grants       = 0;
+  int        vc_grants[VCS];
+  int        mirror_resyncs      = 0;
+  int        loans_most          = 0;
+  int        reserve_least       = RESERVE;
+  bit        refilled_before     = 1'b0;
+  int        seen_refill_grant   = 0;
+  int        seen_empty_asking   = 0;
+  int        seen_grant_owed     = 0;
+  int        seen_grant_orphan   = 0;
+  int        seen_repay_held     = 0;
+  int        seen_core_reset_loans = 0;
+  int        seen_cfg_reset_loans  = 0;
 
   initial begin
     for (int v = 0; v < VCS; v++) begin
       mirror_credit[v]   = 0;
+      vc_grants[v]       = 0;
       vc_flit_cycle[v]   = -1;
       vc_credit_cycle[v] = -1;
       sequence_number[v] = 0;
       generator_vc[v]    = 1'b0;
       generator_sg[v]    = -1;
     end
-    for (int c = 0; c < CLASSES; c++)
-      hold_expected[c] = 1'b0;
+    for (int c = 0; c < CLASSES; c++) begin
+      hold_expected[c]    = 1'b0;
+      threshold_unsure[c] = -1;
+      hold_before[c]      = 1'b0;
+    end
+    for (int i = 0; i < RING; i++) begin
+      seen_credit[i]     = '0;
+      seen_rst[i]        = 1'b0;
+      seen_host_valid[i] = 1'b0;
+      arrive_at[i]       = 1'b0;
+      free_vc_at[i]      = -1;
+      delivered_vc_at[i] = -1;
+      for (int c = 0; c < CLASSES; c++)
+        seen_hold[i][c] = 0;
+    end
+    mirror_counts_clear();
     for (int i = 0; i < HISTORY; i++) begin
       history_flits_in[i]    = '0;
       history_flits_out[i]   = '0;
@@ -293,6 +369,9 @@
 
   task automatic finish_run();
     int total;
+    if (credit_model != null)
+      $display("credit model: %0d of %0d cycles predicted, %0d pulses, %0d loans, %0d take-ups after hidden reads, most loans on a VC %0d, least reserve %0d",
+               mirror_checked, mirror_steps, mirror_pulse_count, mirror_grants, mirror_resyncs, loans_most, reserve_least);
     total = total_errors();
     $display("run %s: %0d cycles, %0d flits in, %0d flits out, %0d errors",
              test_name, cycle, west_flits, host_flits, total);
@@ -346,8 +425,9 @@
 
     if (monitor_on) begin
 
-      // west port: this cycle's flit, paid from the router's own count
-      flit_now = router_was_out && router_rst_n && in_valid;
+      // west port: this cycle's flit, paid from the router's own count. The
+      // block takes in_valid again from edge B+2 of a core reset.
+      flit_now = router_was_out && router_rst_n && in_valid && core_high_edges >= 3;
       if (flit_now) begin
         vc = int'(in_sideband[4:0]);
         if (mirror_credit[vc] > 0)
@@ -395,8 +475,13 @@
       end
 
       // west port: last cycle's flit, decided now that this cycle's pulses count
-      if (pending_valid)
-        void'(model.flit_in(pending_sideband, pending_data, model.has_credit(int'(pending_sideband[4:0]))));
+      if (pending_valid) begin
+        flit_outcome_t outcome;
+        outcome = model.flit_in(pending_sideband, pending_data, model.has_credit(int'(pending_sideband[4:0])));
+        arrive_at[(cycle + 1) % RING]      = 1'b1;
+        arrive_vc_at[(cycle + 1) % RING]   = int'(pending_sideband[4:0]);
+        arrive_kind_at[(cycle + 1) % RING] = (outcome == FLIT_ACCEPTED) ? 0 : (outcome == FLIT_ORPHAN) ? 1 : 2;
+      end
       pending_valid = flit_now;
       if (flit_now) begin
         pending_sideband = in_sideband;
@@ -464,6 +549,9 @@
       // unknown outputs
       if (x_check_on)
         check_known();
+
+      if (credit_model != null)
+        mirror_cycle();
     end
 
     // counters as the model holds them, per cycle
@@ -498,6 +586,333 @@
     end
   endfunction
 
+
+  // ==========================================================================
+  // Credit unit model
+  // ==========================================================================
+
+  function automatic void mirror_counts_clear();
+    for (int v = 0; v < VCS; v++) begin
+      mirror_accepted[v] = 0;
+      mirror_taken[v]    = 0;
+      mirror_pulses[v]   = 0;
+      mirror_freed[v]    = 0;
+    end
+  endfunction
+
+  // A class's hold-back shows on backoff_level when its THOLD equals one of
+  // its level thresholds, since both come from one average at one edge. It is
+  // certain when THOLD is 0 or above what a class can hold, and unknown
+  // around a threshold write or a cfg reset.
+  function automatic int hold_from_level(int c, logic [1:0] level);
+    int threshold[3];
+    int hold_th;
+    int below;
+    bit matched;
+    if (!rst_cfg_n || cycle < cfg_quiet_after || cycle <= threshold_unsure[c])
+      return HOLD_UNKNOWN;
+    hold_th = int'(model.hold_th[c]);
+    if (hold_th == 0)
+      return 1;
+    if (hold_th > CLASS_FLITS_MOST)
+      return 0;
+    threshold[0] = int'(model.level_t1[c]);
+    threshold[1] = int'(model.level_t2[c]);
+    threshold[2] = int'(model.level_t3[c]);
+    below   = 0;
+    matched = 0;
+    foreach (threshold[i]) begin
+      if (threshold[i] < hold_th)
+        below++;
+      if (threshold[i] == hold_th)
+        matched = 1;
+    end
+    if (!matched)
+      return HOLD_UNKNOWN;
+    return (int'(level) > below) ? 1 : 0;
+  endfunction
+
+  function automatic int undelivered_flits();
+    int total;
+    total = 0;
+    for (int c = 0; c < CLASSES; c++)
+      total += model.queued_flits(c);
+    return total;
+  endfunction
+
+  function automatic void mirror_lose(string reason);
+    lost_cycle = cycle;
+    if (!mirror_synced)
+      return;
+    mirror_synced = 1'b0;
+    lost_reports++;
+    if (lost_reports <= 4)
+      $display("credit model: steps aside at cycle %0d, %s", cycle, reason);
+  endfunction
+
+  // Ports sampled now serve the step that gives the pulses of cycle - 3
+  function automatic void mirror_cycle();
+    bit shown;
+    seen_credit[cycle % RING]     = in_credit;
+    seen_rst[cycle % RING]        = rst_core_n;
+    seen_host_valid[cycle % RING] = host_valid === 1'b1;
+    for (int c = 0; c < CLASSES; c++)
+      seen_hold[(cycle + 1) % RING][c] = hold_from_level(c, backoff_level[2 * c +: 2]);
+
+    // cfg reset
+    if (!rst_cfg_n && cfg_high_before && mirror_synced && credit_model.loans_out() > 0)
+      seen_cfg_reset_loans++;
+    if (!rst_cfg_n)
+      cfg_quiet_after = cycle + 16;
+    cfg_high_before = rst_cfg_n;
+
+    // Reads issued as a core reset begins never reach the host stream.
+    if (!rst_core_n) begin
+      if (mirror_synced && credit_model.loans_out() > 0)
+        seen_core_reset_loans++;
+      mirror_lose("reads cut by a core reset");
+    end
+
+    // A flit that shows on the host stream in cycle A with nothing hidden
+    // ahead of it was read in A - 4, and its slot freed in the step of A - 2.
+    shown = host_valid === 1'b1 && (!host_shown_before || host_taken_before);
+    if (shown && cycle >= 2)
+      free_vc_at[(cycle - 2) % RING] = int'(host_data[22:18]);
+    host_shown_before = host_valid === 1'b1;
+    host_taken_before = host_valid === 1'b1 && host_ready;
+    delivered_vc_at[cycle % RING] = (host_valid === 1'b1 && host_ready) ? int'(host_data[22:18]) : -1;
+
+    // Reads issued behind a stalled flit show only when they leave, so the
+    // ports no longer give the cycle of their frees.
+    if (host_valid === 1'b1 && !host_ready && undelivered_flits() > 1)
+      mirror_lose("reads hidden behind a stalled host stream");
+
+    if (cycle >= 2 * MIRROR_LAG)
+      mirror_step(cycle - MIRROR_LAG);
+  endfunction
+
+  function automatic void mirror_step(longint s);
+    int          i;
+    bit          arrive;
+    int          vc;
+    int          kind;
+    int          free_vc;
+    bit          unit_reset;
+    logic [31:0] mask;
+    logic [31:0] observed;
+    int          delivered;
+    i          = int'(s % RING);
+    mirror_step_index = i;
+    unit_reset = !seen_rst[(s - 3) % RING];
+    mask       = seen_rst[(s - 2) % RING] ? '1 : '0;
+    observed   = seen_credit[i];
+    arrive     = arrive_at[i];
+    vc         = arrive_vc_at[i];
+    kind       = arrive_kind_at[i];
+    free_vc    = free_vc_at[i];
+    arrive_at[i]  = 1'b0;
+    free_vc_at[i] = -1;
+    mirror_steps++;
+
+    // the synchronized core reset holds the unit, with in_credit low
+    if (unit_reset) begin
+      credit_model.reset();
+      mirror_counts_clear();
+      mirror_synced     = 1'b1;
+      steps_since_reset = 0;
+      mirror_checked++;
+      if (observed !== '0)
+        fail($sformatf("in_credit %h while the credit unit is in reset", observed));
+      return;
+    end
+    steps_since_reset++;
+
+    // counts since the reset, whatever the model's state
+    if (arrive && kind != 2) begin
+      mirror_taken[vc]++;
+      if (kind == 0)
+        mirror_accepted[vc]++;
+    end
+    for (int v = 0; v < VCS; v++)
+      mirror_pulses[v] += int'(observed[v] === 1'b1);
+    delivered = delivered_vc_at[(s + 1) % RING];
+    if (delivered >= 0)
+      mirror_freed[delivered]++;
+
+    if (mirror_synced)
+      mirror_predict(arrive, vc, kind, free_vc, mask, observed);
+    else
+      mirror_take_up(s, observed);
+  endfunction
+
+  // Every hold-back still possible for a class whose hold is unknown, and
+  // with the last grant unknown every requesting VC, is tried against the
+  // pulses seen. The first that gives them is taken.
+  function automatic void mirror_predict(bit arrive, int vc, int kind, int free_vc, logic [31:0] mask,
+                                         logic [31:0] observed);
+    int  unknowns;
+    bit  hold[CLASSES];
+    bit  hold_found[CLASSES];
+    int  first_found;
+    bit  found;
+    bit  default_hold[CLASSES];
+    int  candidates[$];
+    int  requesting;
+    int  reserve_before;
+    int  loans_before[VCS];
+    int  asking;
+    logic [31:0] predicted;
+    logic [31:0] default_pulses;
+
+    unknowns = 0;
+    for (int c = 0; c < CLASSES; c++)
+      if (mirror_hold_code(c) == HOLD_UNKNOWN)
+        unknowns++;
+
+    if (arrive && ((kind == 2) != credit_model.full[vc]))
+      fail($sformatf("flit on VC %0d %s, but the credit model has the VC %s (count %0d, loans %0d)", vc,
+                     (kind == 2) ? "dropped for lack of credit" : "taken", credit_model.full[vc] ? "full" : "not full",
+                     credit_model.count[vc], credit_model.loans[vc]));
+
+    found = 0;
+    for (int combination = 0; combination < (1 << unknowns) && !found; combination++) begin
+      int bit_index;
+      bit_index = 0;
+      for (int c = 0; c < CLASSES; c++) begin
+        int code;
+        code = mirror_hold_code(c);
+        if (code == HOLD_UNKNOWN) begin
+          hold[c] = hold_before[c] ^ combination[bit_index];
+          bit_index++;
+        end else begin
+          hold[c] = code[0];
+        end
+      end
+      if (combination == 0)
+        default_hold = hold;
+      trial.copy_from(credit_model);
+      trial.requests(hold, requesting);
+      candidates.delete();
+      if (credit_model.last_grant < 0 && requesting > 0) begin
+        for (int v = 0; v < VCS; v++)
+          if (trial.request[v])
+            candidates.push_back(v);
+      end else begin
+        candidates.push_back(-1);
+      end
+      foreach (candidates[k]) begin
+        trial.copy_from(credit_model);
+        trial.step(arrive, vc, kind, free_vc >= 0, free_vc, hold, candidates[k]);
+        predicted = trial.pulses() & mask;
+        if (combination == 0 && k == 0)
+          default_pulses = predicted;
+        if (predicted === observed) begin
+          found       = 1;
+          hold_found  = hold;
+          first_found = candidates[k];
+          break;
+        end
+      end
+    end
+
+    if (!found) begin
+      for (int v = 0; v < VCS; v++)
+        if (default_pulses[v] !== observed[v]) begin
+          fail($sformatf("in_credit[%0d] %b in cycle %0d, the credit model gives %b (count %0d, owed %0d, loans %0d, reserve %0d)",
+                         v, observed[v], cycle - MIRROR_LAG, default_pulses[v], credit_model.count[v],
+                         credit_model.owed[v], credit_model.loans[v], credit_model.reserve));
+          break;
+        end
+      mirror_lose("a pulse that the credit model does not give");
+      return;
+    end
+
+    // cases the directed runs look for
+    reserve_before = credit_model.reserve;
+    asking = 0;
+    for (int v = 0; v < VCS; v++) begin
+      loans_before[v] = credit_model.loans[v];
+      if (credit_model.release_on() && !hold_found[v / 8] && credit_model.owed[v] == 0 &&
+          credit_model.loans[v] != LOAN_LIMIT && credit_model.count[v] >= CREDITS - 1 + credit_model.loans[v])
+        asking++;
+    end
+    if (reserve_before == 0 && asking >= 2)
+      seen_empty_asking++;
+
+    credit_model.step(arrive, vc, kind, free_vc >= 0, free_vc, hold_found, first_found);
+    hold_before = hold_found;
+    mirror_checked++;
+    mirror_pulse_count += $countones(observed);
+
+    if (credit_model.grant_vc >= 0) begin
+      mirror_grants++;
+      vc_grants[credit_model.grant_vc]++;
+      if (refilled_before)
+        seen_refill_grant++;
+      if (arrive && kind == 1 && vc == credit_model.grant_vc)
+        seen_grant_orphan++;
+      if (free_vc == credit_model.grant_vc && loans_before[free_vc] == 0)
+        seen_grant_owed++;
+    end
+    refilled_before = reserve_before == 0 && free_vc >= 0 && loans_before[free_vc] != 0;
+    if (free_vc >= 0 && loans_before[free_vc] != 0 && hold_found[free_vc / 8])
+      seen_repay_held++;
+    for (int v = 0; v < VCS; v++)
+      if (credit_model.loans[v] > loans_most)
+        loans_most = credit_model.loans[v];
+    if (credit_model.reserve < reserve_least)
+      reserve_least = credit_model.reserve;
+    if (credit_model.reserve + credit_model.loans_out() != reserve_size)
+      fail($sformatf("credit model: reserve %0d and %0d loans out", credit_model.reserve, credit_model.loans_out()));
+  endfunction
+
+  function automatic int mirror_hold_code(int c);
+    return seen_hold[mirror_step_index][c];
+  endfunction
+
+  // The model takes up the unit's state again in a step with no pulse, an
+  // empty egress FIFO two cycles later, no read hidden since and no class
+  // held: nothing is owed then, every freed slot has been delivered, and
+  // each VC's loans follow from its pulses, its flits taken and its flits
+  // held.
+  function automatic void mirror_take_up(longint s, logic [31:0] observed);
+    int held;
+    int loans;
+    int total;
+    if (observed !== '0 || seen_host_valid[(s + 2) % RING] || steps_since_reset <= 16 || lost_cycle >= s + 2)
+      return;
+    for (int c = 0; c < CLASSES; c++)
+      if (seen_hold[s % RING][c] != 0)
+        return;
+    total = 0;
+    for (int v = 0; v < VCS; v++) begin
+      held  = mirror_accepted[v] - mirror_freed[v];
+      loans = mirror_pulses[v] - mirror_taken[v] - CREDITS + held;
+      if (held < 0 || loans < 0 || loans > LOAN_LIMIT) begin
+        fail($sformatf("credit model: VC %0d holds %0d flits with %0d loans after %0d pulses and %0d flits taken",
+                       v, held, loans, mirror_pulses[v], mirror_taken[v]));
+        return;
+      end
+      credit_model.count[v] = held;
+      credit_model.owed[v]  = 0;
+      credit_model.loans[v] = loans;
+      credit_model.full[v]  = held >= CREDITS + loans;
+      total += loans;
+    end
+    if (total > reserve_size) begin
+      fail($sformatf("credit model: %0d loans out after hidden reads, above the reserve of %0d", total, reserve_size));
+      return;
+    end
+    credit_model.reserve     = reserve_size - total;
+    credit_model.last_grant  = -1;
+    credit_model.start_count = 15;
+    for (int c = 0; c < CLASSES; c++)
+      hold_before[c] = 1'b0;
+    refilled_before = 1'b0;
+    mirror_synced   = 1'b1;
+    mirror_resyncs++;
+  endfunction
+
   // router and monitor counts, less the flit the router drives now
   always @(negedge clk_core) begin
     int in_flight;
@@ -528,8 +943,10 @@
         wait_run[v] = waiting ? wait_run[v] + 1 : 0;
         if (wait_run[v] > wait_longest[v])
           wait_longest[v] = wait_run[v];
-        if (waiting && !router.next_valid)
+        if (waiting && !router.next_valid) begin
           cycles_lost[v]++;
+          lost_cycles.push_back(cycle + 1);
+        end
       end
     end
   end
@@ -601,6 +1018,8 @@
           if (generator_sg[v] < 0)
             group = 10'(generator_random.range(0, 1023));
           push_packet(v, length, group);
+          if (orphans_on)
+            push_flit(v, v / 8, group, 1'b0, 1'b0, 1'b0, 0, packet_serial++);
         end
       end
     end
@@ -731,7 +1150,15 @@
     logic [1:0] response;
     logic [1:0] expected_response;
     bit         ok;
+    int         class_id;
+    register_kind_t kind;
+    // the credit model takes the class's hold as unknown until the write has settled
+    kind = model.register_kind(address, class_id);
+    if (kind == REG_LEVEL_TH || kind == REG_HOLD_TH)
+      threshold_unsure[class_id] = cycle_limit;
     axi.write(address, data, strobe, response, ok);
+    if (kind == REG_LEVEL_TH || kind == REG_HOLD_TH)
+      threshold_unsure[class_id] = cycle + 12;
     if (!ok) begin
       fail($sformatf("write of %h cut by cfg reset", address));
       return;
@@ -957,11 +1384,13 @@
       held += model.queued_flits(c);
     for (int v = 0; v < VCS; v++)
       held += model.open_flits(v);
-    $display("fill: %0d flits held, %0d beyond the pool's %0d", held, held - VCS * CREDITS, VCS * CREDITS);
-    if (held < VCS * CREDITS || held > VCS * CREDITS + EGRESS_SLACK)
+    // every VC holds its credits and the reserve is lent out
+    $display("fill: %0d flits held, %0d beyond the %0d of the credits and the reserve", held, held - HELD_LIMIT,
+             HELD_LIMIT);
+    if (held < VCS * CREDITS + reserve_size || held > VCS * CREDITS + reserve_size + EGRESS_SLACK)
       fail($sformatf("block holds %0d flits with every credit spent", held));
     wait_cycles(200);
-    check_class_status(held - VCS * CREDITS);
+    check_class_status(held - VCS * CREDITS - reserve_size);
 
     // phase 1: many VCs, packets of 1 to 16 flits
     host.ready_percent = 100;
@@ -1034,9 +1463,12 @@
         generator_sg[v] = v;
       router.slot     = 0;
       router.lockstep = strict ? vcs : 0;
+      loans_most      = 0;
+      reserve_least   = reserve_size;
       measure_phase($sformatf("%0d VCs in %s lock-step", vcs, kind), 800, 1'b1, window_cycles, window_in,
                     window_out);
       router.lockstep = 0;
+      $display("  most loans on a VC %0d, least reserve %0d", loans_most, reserve_least);
     end
   endtask
 
@@ -1046,7 +1478,8 @@
   // give the credit loop's slack in cycles. A cycle in which the router sends
   // nothing while a flit waits for credit is lost.
   task automatic measure_phase(string name, int cycles, bit from_idle, inout longint window_cycles,
-                               inout longint window_in, inout longint window_out);
+                               inout longint window_in, inout longint window_out, input int settle = 100,
+                               input bit judge = 1'b1);
     longint start;
     longint in_first;
     longint out_first;
@@ -1061,9 +1494,10 @@
     end
     west_cycles.delete();
     host_cycles.delete();
+    lost_cycles.delete();
     start           = cycle;
     credit_watch_on = 1'b1;
-    wait_cycles(from_idle ? cycles + 100 : cycles);
+    wait_cycles(from_idle ? cycles + settle : cycles);
     credit_watch_on = 1'b0;
     in_first  = (from_idle && west_cycles.size() > 0) ? west_cycles[0] : start + 1;
     out_first = (from_idle && host_cycles.size() > 0) ? host_cycles[0] : start + 1;
@@ -1080,7 +1514,13 @@
       if (vc_sent[v] > 0 && (vc_sent[v] >= cycles / 4 || cycles_lost[v] > 0))
         $display("  VC %0d: %0d flits, fewest spare credits %0d, longest wait for credit %0d cycles, %0d cycles lost",
                  v, vc_sent[v], spare_least[v], wait_longest[v], cycles_lost[v]);
-    if (phase_in != cycles || phase_out != cycles)
+    phase_lost = 0;
+    foreach (lost_cycles[i])
+      if (lost_cycles[i] >= in_first && lost_cycles[i] < in_first + cycles)
+        phase_lost++;
+    last_phase_in  = phase_in;
+    last_phase_out = phase_out;
+    if (judge && (phase_in != cycles || phase_out != cycles))
       fail($sformatf("phase %s below one flit per cycle: %0d in, %0d out in %0d cycles",
                      name, phase_in, phase_out, cycles));
     window_cycles += cycles;
@@ -1102,9 +1542,231 @@
     window_in     = 0;
     window_out    = 0;
     lockstep_phases(1, window_cycles, window_in, window_out);
+    pair_turns(window_cycles, window_in, window_out);
+    $display("FIGURE lockstep_in_flits_per_kcycle %0d", (window_in * 1000) / window_cycles);
+    $display("FIGURE lockstep_out_flits_per_kcycle %0d", (window_out * 1000) / window_cycles);
+    final_checks();
+  endtask
+
+
+  // Strict turns over each pair of neighbouring VCs (v, v + 1 mod 32) from an
+  // empty block. Only the second VC of a pair borrows, so the 32 pairs make
+  // every VC need a loan, which must show on in_credit while the credit model
+  // follows.
+  task automatic pair_turns(inout longint window_cycles, inout longint window_in, inout longint window_out);
+    int first;
+    int second;
+    int grants_before;
+    int grants_least;
+    bit synced;
+    grants_least = -1;
+    for (first = 0; first < VCS; first++) begin
+      second = (first + 1) % VCS;
+      generator_on = 1'b0;
+      wait_drained(3000);
+      wait_cycles(40);
+      generate_on(first, first, 16, 16);
+      generator_vc[second] = 1'b1;
+      generator_sg[first]  = 0;
+      generator_sg[second] = 1;
+      grants_before        = vc_grants[second];
+      synced               = mirror_synced;
+      router.slot          = 0;
+      router.lockstep_base = first;
+      router.lockstep      = 2;
+      loans_most           = 0;
+      reserve_least        = reserve_size;
+      measure_phase($sformatf("VCs %0d and %0d in strict lock-step", first, second), 800, 1'b1, window_cycles,
+                    window_in, window_out);
+      router.lockstep      = 0;
+      router.lockstep_base = 0;
+      $display("  loans to VC %0d %0d, most loans on a VC %0d, least reserve %0d%s", second,
+               vc_grants[second] - grants_before, loans_most, reserve_least,
+               (synced && mirror_synced) ? "" : " (credit model stepped aside)");
+      if (vc_grants[second] == grants_before)
+        fail($sformatf("strict turns on VCs %0d and %0d: VC %0d got no loan", first, second, second));
+      if (grants_least < 0 || vc_grants[second] - grants_before < grants_least)
+        grants_least = vc_grants[second] - grants_before;
+    end
+    generator_on = 1'b0;
+    $display("pair turns: fewest loans to the second VC of a pair %0d", grants_least);
+  endtask
+
+  // ==========================================================================
+  // Run: strict turns over 2 to 32 VCs
+  // ==========================================================================
+
+  // Each case starts from an empty block with 16-flit packets, every VC in
+  // a bucket of its own class. The first packets close only after 16 turns
+  // of every VC, so the host side starts that much later. The window spans
+  // 800 cycles, and 100 turns of every VC beyond 8 VCs.
+  task automatic run_strict_turns();
+    int     sizes[6] = '{2, 3, 4, 8, 16, 32};
+    int     vcs;
+    int     window;
+    longint window_cycles;
+    longint window_in;
+    longint window_out;
+    bit     synced;
+    startup();
+    host.ready_percent = 100;
+    router.random_pick = 0;
+    window_cycles = 0;
+    window_in     = 0;
+    window_out    = 0;
+    foreach (sizes[k]) begin
+      vcs = sizes[k];
+      generator_on = 1'b0;
+      wait_drained(3000);
+      wait_cycles(40);
+      generate_on(0, vcs - 1, 16, 16);
+      for (int v = 0; v < vcs; v++)
+        generator_sg[v] = v;
+      router.slot     = 0;
+      router.lockstep = vcs;
+      loans_most      = 0;
+      reserve_least   = reserve_size;
+      synced          = mirror_synced;
+      window = (vcs > 8) ? 100 * vcs : 800;
+      measure_phase($sformatf("%0d VCs in strict turns", vcs), window, 1'b1, window_cycles, window_in, window_out,
+                    100 + 16 * vcs, 1'b0);
+      router.lockstep = 0;
+      $display("strict turns %2d VCs: %0d of %0d flits in, %0d out, %0d cycles lost, most loans on a VC %0d, least reserve %0d%s",
+               vcs, last_phase_in, window, last_phase_out, phase_lost, loans_most, reserve_least,
+               (synced && mirror_synced) ? "" : " (credit model stepped aside)");
+      if (last_phase_in != window || last_phase_out != window)
+        fail($sformatf("strict turns over %0d VCs below one flit per cycle: %0d in, %0d out in %0d cycles",
+                       vcs, last_phase_in, last_phase_out, window));
+    end
+    generator_on = 1'b0;
     final_checks();
   endtask
 
+
+  // ==========================================================================
+  // Run: credit loans
+  // ==========================================================================
+
+  // Strict turns load the block with the host stream running, so the credit
+  // model follows every cycle. Each case below must occur at least once, and
+  // every pulse in it must be the one the model gives.
+  task automatic run_loans();
+    logic [31:0] data;
+    startup();
+    host.ready_percent = 100;
+    router.random_pick = 0;
+
+    // reserve empty while several VCs ask, and a loan in the cycle after
+    // it refills from empty. Every packet is followed by an orphan body.
+    orphans_on = 1'b1;
+    strict_turns_start(32);
+    wait_cycles(1500);
+    expect_case("the reserve empty while several VCs ask", seen_empty_asking);
+    expect_case("a loan in the cycle after the reserve refilled from empty", seen_refill_grant);
+
+    // a cfg reset alone with loans out, and an AXI read and a flit in the
+    // first cycle after it
+    wait_loans_out(4);
+    @(posedge cfg_clk);
+    #(period_ns * 0.3);
+    rst_cfg_n = 1'b0;
+    model.reset_cfg();
+    wait_cycles(16);
+    @(posedge cfg_clk);
+    #(period_ns * 0.75);
+    rst_cfg_n = 1'b1;
+    register_check(ADDR_ID);
+    expect_case("a cfg reset with loans out", seen_cfg_reset_loans);
+    if (!mirror_synced)
+      fail("the credit model lost the unit across the cfg reset");
+
+    // a core reset alone with loans out. Two flits without credit wait for
+    // the end of the reset: the first, at edge B+1, is ignored, and the
+    // second, in the first cycle that takes flits, finds its VC full.
+    wait_loans_out(4);
+    assert_core_reset();
+    router.lockstep = 0;
+    wait_cycles(6);
+    push_flit(5, 0, 10'h055, 1'b1, 1'b1, 1'b1, 0, packet_serial++);
+    push_flit(5, 0, 10'h055, 1'b1, 1'b1, 1'b1, 0, packet_serial++);
+    @(negedge clk_core);
+    release_core(0);
+    fork
+      begin
+        register_read(ADDR_FLITS_IN, data);
+        if (data !== 32'd0)
+          fail($sformatf("FLITS_IN reads %0d in the first cycle after the core reset", data));
+      end
+      wait_initial_credits();
+    join
+    expect_case("a core reset with loans out", seen_core_reset_loans);
+    if (model.err_no_credit != 1 || model.flits_in != 0 || first_west_cycle - core_release_cycle != 3)
+      fail($sformatf("the flits sent as the core reset ended gave %0d flits in and %0d drops, the first taken %0d edges after the release",
+                     model.flits_in, model.err_no_credit, first_west_cycle - core_release_cycle));
+    wait_drained(3000);
+    check_counters();
+
+    // a packet on every VC, so that a loan left from before the reset would
+    // keep a credit back
+    for (int v = 0; v < VCS; v++)
+      push_packet(v, 16, 10'(v));
+    wait_drained(3000);
+
+    // A grant that meets a free of the same VC. One that meets an orphan
+    // needs the VC to spend its last credit on the orphan while a grant is
+    // kept from it, and is counted but not required.
+    strict_turns_start(16);
+    wait_cycles(1500);
+    orphans_on = 1'b0;
+    expect_case("a grant that meets a free of the same VC", seen_grant_owed);
+
+    // repayment while class 0 is held back
+    wait_loans_out(16);
+    register_write(class_address(0, CLASS_HOLD_TH), {6'd0, 10'd0, 6'd0, 10'd128});
+    wait_cycles(6);
+    hold_expected[0] = 1'b1;
+    wait_cycles(200);
+    expect_case("a repayment while the class is held back", seen_repay_held);
+    hold_expected[0] = 1'b0;
+    register_write(class_address(0, CLASS_HOLD_TH), {6'd0, 10'd1023, 6'd0, 10'd128});
+    wait_cycles(200);
+
+    router.lockstep = 0;
+    generator_on    = 1'b0;
+    $display("loan cases: reserve empty with several asking %0d, loan after a refill %0d, grant meeting a free %0d, grant meeting an orphan %0d, repayment under hold %0d, core reset with loans %0d, cfg reset with loans %0d",
+             seen_empty_asking, seen_refill_grant, seen_grant_owed, seen_grant_orphan, seen_repay_held,
+             seen_core_reset_loans, seen_cfg_reset_loans);
+    final_checks();
+  endtask
+
+  task automatic strict_turns_start(int vcs);
+    generator_on = 1'b0;
+    wait_drained(3000);
+    wait_cycles(40);
+    generate_on(0, vcs - 1, 16, 16);
+    for (int v = 0; v < vcs; v++)
+      generator_sg[v] = v;
+    router.slot     = 0;
+    router.lockstep = vcs;
+  endtask
+
+  task automatic wait_loans_out(int least);
+    longint start;
+    start = cycle;
+    while (!mirror_synced || credit_model.loans_out() < least) begin
+      @(negedge clk_core);
+      if (cycle - start > 2000) begin
+        fail($sformatf("fewer than %0d loans out after %0d cycles", least, cycle - start));
+        finish_run();
+      end
+    end
+  endtask
+
+  function automatic void expect_case(string name, int seen);
+    if (seen == 0)
+      fail($sformatf("loan case not met: %s", name));
+  endfunction
+
   // ==========================================================================
   // Run: latency
   // ==========================================================================
@@ -1275,6 +1937,8 @@
 
   task automatic run_errors();
     int serial;
+    int open_length;
+    int quiet;
     logic [9:0] group;
     startup();
     host.ready_percent = 0;
@@ -1308,21 +1972,25 @@
     push_flit(10, 0, 10'h30A, 1'b0, 1'b0, 1'b0, 0, 9002);
     wait_cycles(60);
 
-    // VC 2 spent, its last packet open, then flits without credit
+    // VC 2 spent, its last packet open, then flits without credit. With the
+    // host stalled the block lends the VC credits until it has LOAN_LIMIT
+    // loans, so the flits go one at a time until no credit has come for 40
+    // cycles, in packets of 16 with the last one left open.
     group = 10'h222;
-    while (router.credit[2] > 0 || router.pending_flits(2) > 0 || in_credit[2]) begin
-      if (router.pending_flits(2) == 0) begin
-        if (router.credit[2] > 16)
-          push_packet(2, 16, group);
-        else if (router.credit[2] > 1)
-          push_packet(2, router.credit[2] - 1, group);
-        else if (router.credit[2] == 1) begin
-          push_flit(2, 0, group, 1'b1, 1'b0, 1'b0, 0, packet_serial);
-        end
+    open_length = 0;
+    quiet = 0;
+    while (quiet < 40) begin
+      if (router.pending_flits(2) == 0 && router.credit[2] > 0) begin
+        push_flit(2, 0, group, open_length == 0, open_length == MAX_PACKET - 1, 1'b0, open_length, packet_serial);
+        open_length = (open_length + 1) % MAX_PACKET;
+        if (open_length == 0)
+          packet_serial++;
       end
+      quiet = (router.credit[2] == 0 && router.pending_flits(2) == 0 && !in_credit[2]) ? quiet + 1 : 0;
       wait_cycles(1);
     end
-    wait_cycles(40);
+    if (open_length == 0)
+      fail("VC 2 spent its credits on closed packets, none is left open");
     if (router.credit[2] != 0)
       fail("VC 2 credits came back with the host stalled");
     push_flit(2, 0, 10'h3FF, 1'b1, 1'b1, 1'b1, 0, 9003);
@@ -1333,7 +2001,7 @@
     host.ready_percent = 100;
     wait_drained(2000);
     wait_cycles(30);
-    push_flit(2, 0, group, 1'b0, 1'b1, 1'b0, 1, packet_serial++);
+    push_flit(2, 0, group, 1'b0, 1'b1, 1'b0, open_length, packet_serial++);
     wait_drained(2000);
 
     // full-size packets on every VC that saw an error
@@ -2024,6 +2692,7 @@
     int         serial;
     int         one_flit_packets;
     int         two_flit_packets;
+    int         quiet;
     logic [9:0] group;
     host.ready_percent = 0;
     router.random_pick = 1;
@@ -2052,11 +2721,14 @@
     for (int i = 0; i < 7; i++)
       push_flit(24, 0, 10'h318, i == 0, i == 6, 1'b0, i, serial);
 
-    // VC 25 spent with the host stalled, then seven flits without a credit
+    // VC 25 spent with the host stalled, loans included, then seven flits
+    // without a credit
     group = 10'h019;
-    while (router.credit[25] > 0 || router.pending_flits(25) > 0 || in_credit[25]) begin
+    quiet = 0;
+    while (quiet < 40) begin
       if (router.pending_flits(25) == 0 && router.credit[25] > 0)
         push_packet(25, (router.credit[25] > MAX_PACKET) ? MAX_PACKET : router.credit[25], group);
+      quiet = (router.credit[25] == 0 && router.pending_flits(25) == 0 && !in_credit[25]) ? quiet + 1 : 0;
       wait_cycles(1);
     end
     wait_cycles(40);
@@ -2296,6 +2968,11 @@
     random           = new(seed);
     generator_random = new(seed + 5);
     data_random      = new(seed + 7);
+    if ($value$plusargs("reserve=%d", reserve_size) == 0)
+      reserve_size = RESERVE;
+    reserve_least = reserve_size;
+    credit_model  = new(reserve_size);
+    trial         = new(reserve_size);
     router.set_seed(seed + 11);
     host.set_seed(seed + 23);
     axi.set_seed(seed + 37);
@@ -2304,6 +2981,8 @@
     case (test_name)
       "workload":     run_workload();
       "lockstep":     run_lockstep();
+      "strict_turns": run_strict_turns();
+      "loans":        run_loans();
       "latency":      run_latency();
       "reassembly":   run_reassembly();
       "backpressure": run_backpressure();
--- a/tb/rxb_tb_router.sv
+++ b/tb/rxb_tb_router.sv
@@ -30,6 +30,7 @@
   int           gap_percent  = 0;
   bit           random_pick  = 1;
   int           lockstep     = 0;
+  int           lockstep_base = 0;
   longint       slot         = 0;
   bit           idle_noise   = 0;
   bit           reset_noise  = 0;
@@ -139,12 +140,15 @@
         end
       end
 
-      // pick a VC, or in lock-step only the VC whose turn it is, VCs 0 to
-      // lockstep - 1 taking one cycle each whether they send or not
+      // pick a VC, or in lock-step only the VC whose turn it is, the
+      // lockstep VCs from lockstep_base on (mod 32) taking one cycle each
+      // whether they send or not
       candidates.delete();
       if (lockstep > 0) begin
-        if (ready_to_send(int'(slot % lockstep), credit_now[slot % lockstep]))
-          candidates.push_back(int'(slot % lockstep));
+        int turn;
+        turn = (lockstep_base + int'(slot % lockstep)) % VCS;
+        if (ready_to_send(turn, credit_now[turn]))
+          candidates.push_back(turn);
         slot++;
       end else begin
         for (int i = 1; i <= VCS; i++) begin
