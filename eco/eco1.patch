diff -ruN a/rtl/dte_rank_timing.sv b/rtl/dte_rank_timing.sv
--- a/rtl/dte_rank_timing.sv
+++ b/rtl/dte_rank_timing.sv
@@ -71,14 +71,14 @@
     return (stamp.age != 2'd3) && (distance < {2'b00, limit});
   endfunction
 
-  function automatic logic overdue(
+  function automatic logic beyond(
     input stamp_t                  stamp,
     input logic [HISTORY_BITS-1:0] current,
     input logic [PARAM_BITS-1:0]   limit
   );
     logic [HISTORY_BITS-1:0] distance;
     distance = current - stamp.time_low;
-    return (stamp.age != 2'd3) && (distance[15:14] == 2'b00) && (distance[13:0] > limit);
+    return distance > {2'b00, limit};
   endfunction
 
   // ==========================================================================
@@ -279,6 +279,32 @@
 
   assign refab_rfc = recent(stamp[REFAB + int'(rank)], shadow_time, timing.t_rfc);
 
+  // Refresh interval of each bank index. The index was last refreshed by the
+  // later of the rank's REFab and its own REFsb. Rather than comparing the
+  // two distances, the index is overdue when neither valid stamp is within
+  // tREFI_MAX and at least one of them is beyond it, so an expired stamp
+  // counts as no refresh at all.
+  stamp_t     refab_stamp;
+  logic       refab_near;
+  logic       refab_late;
+  logic [3:0] refsb_near;
+  logic [3:0] refsb_late;
+  logic [3:0] refi_overdue;
+
+  assign refab_stamp = stamp[REFAB + int'(rank)];
+  assign refab_near  = (refab_stamp.age != 2'd3) && !beyond(refab_stamp, shadow_time, timing.t_refi_max);
+  assign refab_late  = (refab_stamp.age != 2'd3) && beyond(refab_stamp, shadow_time, timing.t_refi_max);
+
+  always_comb begin
+    for (int i = 0; i < 4; i++) begin
+      stamp_t refsb_stamp;
+      refsb_stamp     = stamp[REFSB_INDEX + 4 * int'(rank) + i];
+      refsb_near[i]   = (refsb_stamp.age != 2'd3) && !beyond(refsb_stamp, shadow_time, timing.t_refi_max);
+      refsb_late[i]   = (refsb_stamp.age != 2'd3) && beyond(refsb_stamp, shadow_time, timing.t_refi_max);
+      refi_overdue[i] = !refab_near && !refsb_near[i] && (refab_late || refsb_late[i]);
+    end
+  end
+
   always_comb begin
     rank_violations = '0;
 
@@ -318,11 +344,12 @@
     if (is_refab) begin
       rank_violations[V_TRP]   = |pre_rp;
       rank_violations[V_TRFC]  = refab_rfc || (|refsb_rfcsb);
-      rank_violations[V_TREFI] = overdue(stamp[REFAB + int'(rank)], shadow_time, timing.t_refi_max);
+      rank_violations[V_TREFI] = |refi_overdue;
     end
     if (is_refsb) begin
-      rank_violations[V_TRP]  = pre_rp[index];
-      rank_violations[V_TRFC] = refab_rfc || refsb_rfcsb[index];
+      rank_violations[V_TRP]   = pre_rp[index];
+      rank_violations[V_TRFC]  = refab_rfc || refsb_rfcsb[index];
+      rank_violations[V_TREFI] = refi_overdue[index];
     end
   end
 
diff -ruN a/rtl/dte_regs.sv b/rtl/dte_regs.sv
--- a/rtl/dte_regs.sv
+++ b/rtl/dte_regs.sv
@@ -70,7 +70,7 @@
   localparam logic [11:0] ADDR_COUNT_PACKET     = 12'h11C;
   localparam logic [11:0] ADDR_STATUS           = 12'h120;
 
-  localparam logic [31:0] ID_VALUE     = 32'h4454_4501;
+  localparam logic [31:0] ID_VALUE     = 32'h4454_4502;
   localparam logic [7:0]  POLICY_RESET = 8'hF6;
 
   // ==========================================================================
