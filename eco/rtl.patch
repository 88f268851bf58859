--- a/rtl/rxb_credit.sv
+++ b/rtl/rxb_credit.sv
@@ -27,6 +27,10 @@
   localparam int                    VCS_PER_CLASS = 8;
   localparam int                    COUNT_BITS    = 5;
   localparam logic [COUNT_BITS-1:0] CREDITS       = COUNT_BITS'(23);
+  localparam int                    LOAN_BITS     = 4;
+  localparam logic [LOAN_BITS-1:0]  LOAN_LIMIT    = LOAN_BITS'(8);
+  localparam int                    RESERVE_BITS  = 5;
+  localparam logic [RESERVE_BITS-1:0] RESERVE     = RESERVE_BITS'(28);
   localparam logic [1:0]            KIND_ACCEPTED = 2'd0;
   localparam logic [1:0]            KIND_RETURNED = 2'd1;
 
@@ -48,6 +52,22 @@
   logic [START_BITS-1:0]          start_count;
   logic                           release_on;
 
+  // loans = credits lent from the shared reserve and not yet repaid
+  logic [VCS-1:0][LOAN_BITS-1:0]  loans;
+  logic [VCS-1:0][LOAN_BITS-1:0]  loans_next;
+  logic [RESERVE_BITS-1:0]        reserve;
+  logic [4:0]                     last_grant;
+  logic [VCS-1:0]                 loan_request;
+  logic [VCS-1:0]                 loan_grant;
+  logic [VCS-1:0]                 above_last;
+  logic [VCS-1:0][COUNT_BITS-1:0] spare;
+  logic [VCS-1:0]                 first_above;
+  logic [VCS-1:0]                 grant_pick;
+  logic                           loan_given;
+  logic [4:0]                     grant_vc;
+  logic [VCS-1:0]                 repay;
+  logic                           repaid;
+
   // ------------------------------------------------------------------------
   // Initial return delay
   // ------------------------------------------------------------------------
@@ -66,8 +86,48 @@
   // Per-VC accounting
   // ------------------------------------------------------------------------
 
+  // held + owed - loans, from registered state
+  always_comb begin
+    for (int v = 0; v < VCS; v++) begin
+      spare[v] = count[v] - COUNT_BITS'(loans[v]);
+    end
+  end
+
+  // Loan requests from registered state only: the router's view of the VC's
+  // credits (CREDITS + loans - count) is at most 1 and nothing is owed.
+  always_comb begin
+    for (int v = 0; v < VCS; v++) begin
+      loan_request[v] = release_on
+                      & ~hold_class[v / VCS_PER_CLASS]
+                      & (owed[v] == '0)
+                      & (loans[v] != LOAN_LIMIT)
+                      & (reserve != '0)
+                      & (spare[v] >= CREDITS - 1'b1);
+    end
+  end
+
+  // Round robin: the lowest requesting VC above the last grant, else the
+  // lowest requesting VC
+  always_comb begin
+    for (int v = 0; v < VCS; v++) begin
+      above_last[v] = (5'(v) > last_grant);
+    end
+    first_above = loan_request & above_last;
+    loan_given  = |loan_request;
+    grant_pick  = (first_above != '0) ? first_above : loan_request;
+    loan_grant  = grant_pick & (~grant_pick + 1'b1);
+    grant_vc    = '0;
+    for (int v = 0; v < VCS; v++) begin
+      if (loan_grant[v]) begin
+        grant_vc = 5'(v);
+      end
+    end
+  end
+
   // A credit owed from this cycle's events is released in the same cycle, so
   // a freed slot reaches in_credit in the next cycle as the credit loop needs.
+  // A VC granted a loan keeps such a credit owed for one more cycle, so that
+  // it gets one pulse per cycle. A free repays a loan before it owes a credit.
   always_comb begin
     for (int v = 0; v < VCS; v++) begin
       count_up[v]       = arrive_valid
@@ -76,32 +136,48 @@
       owed_up_arrive[v] = arrive_valid
                         & (arrive_vc == 5'(v))
                         & (arrive_kind == KIND_RETURNED);
-      owed_up_free[v]   = free_valid & (free_vc == 5'(v));
+      repay[v]          = free_valid & (free_vc == 5'(v)) & (loans[v] != '0);
+      owed_up_free[v]   = free_valid & (free_vc == 5'(v)) & (loans[v] == '0);
       release_vc[v]     = release_on
                         & ~hold_class[v / VCS_PER_CLASS]
+                        & ~loan_grant[v]
                         & ((owed[v] != '0) | owed_up_arrive[v] | owed_up_free[v]);
       count_next[v]     = count[v]
                         + COUNT_BITS'(count_up[v])
-                        - COUNT_BITS'(release_vc[v]);
+                        - COUNT_BITS'(release_vc[v])
+                        - COUNT_BITS'(repay[v]);
       owed_next[v]      = owed[v]
                         + COUNT_BITS'(owed_up_arrive[v])
                         + COUNT_BITS'(owed_up_free[v])
                         - COUNT_BITS'(release_vc[v]);
+      loans_next[v]     = loans[v]
+                        + LOAN_BITS'(loan_grant[v])
+                        - LOAN_BITS'(repay[v]);
     end
   end
 
+  assign repaid = |repay;
+
   always_ff @(posedge clk) begin
     if (rst) begin
-      count    <= {VCS{CREDITS}};
-      owed     <= {VCS{CREDITS}};
-      credit_q <= '0;
-      full_q   <= '1;
+      count      <= {VCS{CREDITS}};
+      owed       <= {VCS{CREDITS}};
+      credit_q   <= '0;
+      full_q     <= '1;
+      loans      <= '0;
+      reserve    <= RESERVE;
+      last_grant <= '0;
     end else begin
       count    <= count_next;
       owed     <= owed_next;
-      credit_q <= release_vc;
+      credit_q <= release_vc | loan_grant;
+      loans    <= loans_next;
+      reserve  <= reserve - RESERVE_BITS'(loan_given) + RESERVE_BITS'(repaid);
+      if (loan_given) begin
+        last_grant <= grant_vc;
+      end
       for (int v = 0; v < VCS; v++) begin
-        full_q[v] <= (count_next[v] == CREDITS);
+        full_q[v] <= (6'(spare[v]) + 6'(count_up[v]) >= 6'(CREDITS) + 6'(release_vc[v]) + 6'(loan_grant[v]));
       end
     end
   end
