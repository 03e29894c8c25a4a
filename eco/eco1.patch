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
diff -ruN a/tb/ammolite_dte_tb.sv b/tb/ammolite_dte_tb.sv
--- a/tb/ammolite_dte_tb.sv
+++ b/tb/ammolite_dte_tb.sv
@@ -338,6 +338,7 @@
     // ==========================================================================
     // Register map
     // ==========================================================================
+    localparam bit [31:0] ID_VALUE      = 32'h4454_4502;
     localparam bit [11:0] A_ID          = 12'h000;
     localparam bit [11:0] A_POLICY      = 12'h004;
     localparam bit [11:0] A_IDLE_CLOSE  = 12'h008;
@@ -401,7 +402,7 @@
     function bit [31:0] register_reset(bit [11:0] a);
       bit [223:0] flat;
       flat = TIMING_RESET;
-      if (a == A_ID) return 32'h4454_4501;
+      if (a == A_ID) return ID_VALUE;
       if (a == A_POLICY) return 32'h0000_00F6;
       if (a == A_IDLE_CLOSE) return 32'h0000_0040;
       if (is_timing(a)) return {18'h0, flat[(15 - (a - A_T_RCD) / 4) * 14 +: 14]};
@@ -551,6 +552,7 @@
     function void mc_fall();
       bit [3:0] want;
       string    cause;
+      if (io.trig_out[0] === 1'b1) trig0_high[mc_edge] = 1;
       want  = trig_expect.exists(mc_edge) ? trig_expect[mc_edge] : 4'h0;
       if (trig_expect.exists(mc_edge)) trig_expect.delete(mc_edge);
       if (trig_checking && mc_edge > trig_ignore_until && io.trig_out !== want) begin
@@ -1366,7 +1368,7 @@
         bit [31:0] id;
         bit        error;
         apb_access(0, A_ID, 0, id, error, 1);
-        if (error || id !== 32'h4454_4501)
+        if (error || id !== ID_VALUE)
           fail($sformatf("first APB access after apb_clk reset: PSLVERR %0d, ID 0x%08h", error, id));
       end
       reg_read(A_TRIG + 12'h01C, d);
@@ -1841,6 +1843,7 @@
       end
       idle(20);
       restore_timing();
+      refresh_interval();
       finish_test();
     endtask
 
@@ -2505,6 +2508,261 @@
     endtask
 
     // ==========================================================================
+    // Refresh interval of each bank index, second part of the multibank run
+    // ==========================================================================
+    typedef struct {
+      string    name;
+      bit       sub;
+      longint   ts;
+      command_t c;
+      bit       flagged;
+      byte      outcome;
+    } refresh_case_t;
+
+    refresh_case_t refresh_cases [$];
+    int            refresh_checked = 0;
+    bit            trig0_high [longint];
+
+    // A directed refresh with the rule 12 verdict and the outcome that its policy gives
+    function void refresh_case(string name, bit sub, longint ts, command_t c, bit flagged, byte outcome);
+      refresh_case_t k;
+      k.name    = name;
+      k.sub     = sub;
+      k.ts      = ts;
+      k.c       = c;
+      k.flagged = flagged;
+      k.outcome = outcome;
+      plan(sub, ts, c);
+      refresh_cases.push_back(k);
+    endfunction
+
+    // Every case is checked in the reference, in the decoded stream and at trig_out[0], and
+    // the counters against the tally of all cases of the epoch, which are its only commands
+    task check_refresh_cases(string where);
+      longint        errors;
+      longint        predicted [2];
+      longint        commands [2];
+      trace_record_t r;
+      settle(where);
+      errors = 0;
+      predicted = '{0, 0};
+      commands  = '{0, 0};
+      foreach (refresh_cases[n]) begin
+        refresh_case_t  k;
+        command_entry_t e;
+        bit             found;
+        bit             trigger;
+        string          what;
+        k = refresh_cases[n];
+        if (k.flagged && k.outcome == OUTCOME_RECORDED) errors++;
+        if (k.outcome == OUTCOME_PREDICTED) predicted[k.sub]++;
+        commands[k.sub]++;
+        if (n < refresh_checked) continue;
+        what = $sformatf("refresh case '%s' at %0d on subchannel %0d", k.name, k.ts, k.sub);
+
+        e = entry_at(k.sub, k.ts);
+        if (e.violations != (k.flagged ? bit_of(V_TREFI) : 16'h0))
+          fail($sformatf("%s: reference gives violations 0x%04h (%s)", what, e.violations, command_text(e)));
+        if (epoch.outcome[epoch.slot[k.ts * 2 + k.sub]] != k.outcome)
+          fail($sformatf("%s: reference outcome %0d, expected %0d", what,
+                         epoch.outcome[epoch.slot[k.ts * 2 + k.sub]], k.outcome));
+
+        found = find_seen(k.ts, k.sub, r);
+        if (k.outcome == OUTCOME_RECORDED) begin
+          if (!found)
+            fail($sformatf("%s: no record", what));
+          else if (r.kind != (k.flagged ? REC_ERR : REC_CMD) || r.op != k.c.op || r.bank[5] != k.c.rank ||
+                   (k.c.op == OP_REFSB && r.bank[1:0] != k.c.bank) ||
+                   (r.kind == REC_ERR && r.violations != bit_of(V_TREFI)))
+            fail($sformatf("%s: decoded %s", what, record_text(r)));
+        end else if (found) begin
+          fail($sformatf("%s: %s command decoded as %s", what,
+                         k.outcome == OUTCOME_PREDICTED ? "predicted" : "filtered", record_text(r)));
+        end
+
+        trigger = 0;
+        foreach (refresh_cases[m])
+          if (refresh_cases[m].ts == k.ts && refresh_cases[m].flagged) trigger = 1;
+        if (trig0_high.exists(first_take + k.ts + 4) != trigger)
+          fail($sformatf("%s: trig_out[0] %0d four edges after the command, expected %0d", what,
+                         trig0_high.exists(first_take + k.ts + 4), trigger));
+      end
+      refresh_checked = refresh_cases.size();
+
+      reg_expect(A_COUNT_COMMAND0, 32'(commands[0]));
+      reg_expect(A_COUNT_COMMAND1, 32'(commands[1]));
+      reg_expect(A_COUNT_PREDICTED0, 32'(predicted[0]));
+      reg_expect(A_COUNT_PREDICTED1, 32'(predicted[1]));
+      reg_expect(A_COUNT_ERROR, 32'(errors));
+      check_counters(where);
+    endtask
+
+    task next_refresh_epoch();
+      mc_reset_wait();
+      idle(1);
+      wait_reset_sync("refresh interval reset");
+      refresh_cases.delete();
+      refresh_checked = 0;
+      trig0_high.delete();
+    endtask
+
+    // d = T_REFI_MAX and T_REFI_MAX + 1 against each stamp, with T_REFI_MAX 200, on one rank
+    function void refresh_limits(bit sub, bit r, longint x);
+      refresh_case("REFab, first since reset", sub, x, refab(r), 0, OUTCOME_PREDICTED);
+      refresh_case("REFsb, A near", sub, x + 50, refsb(r, 0), 0, OUTCOME_RECORDED);
+      refresh_case("REFsb, A near", sub, x + 60, refsb(r, 1), 0, OUTCOME_RECORDED);
+      refresh_case("REFsb, A near", sub, x + 100, refsb(r, 2), 0, OUTCOME_RECORDED);
+      refresh_case("REFsb, A near", sub, x + 110, refsb(r, 3), 0, OUTCOME_RECORDED);
+      refresh_case("REFsb at d = T against B, A late", sub, x + 250, refsb(r, 0), 0, OUTCOME_RECORDED);
+      refresh_case("REFsb at d = T + 1 against B, A late", sub, x + 261, refsb(r, 1), 1, OUTCOME_RECORDED);
+      refresh_case("REFab, A late, every index near by REFsb", sub, x + 275, refab(r), 0, OUTCOME_PREDICTED);
+      refresh_case("REFsb, A near", sub, x + 300, refsb(r, 2), 0, OUTCOME_RECORDED);
+      refresh_case("REFsb at d = T against A, B late", sub, x + 475, refsb(r, 0), 0, OUTCOME_RECORDED);
+      refresh_case("REFsb at d = T + 1 against A, B late", sub, x + 476, refsb(r, 1), 1, OUTCOME_RECORDED);
+      refresh_case("REFsb, A and B late", sub, x + 490, refsb(r, 3), 1, OUTCOME_RECORDED);
+      refresh_case("REFab, A late, index 2 alone overdue", sub, x + 520, refab(r), 1, OUTCOME_RECORDED);
+      refresh_case("REFab at d = T against A", sub, x + 720, refab(r), 0, OUTCOME_PREDICTED);
+      refresh_case("REFab at d = T + 1 against A", sub, x + 921, refab(r), 1, OUTCOME_RECORDED);
+    endfunction
+
+    // Run after the all-bank and same-bank sequences, from an mc_clk reset
+    task refresh_interval();
+      longint x;
+      settle("all-bank and same-bank commands");
+      check_counters("all-bank and same-bank commands");
+      mc_reset_wait();
+      idle(1);
+      decoder.capture = 1;
+      refresh_cases.delete();
+      refresh_checked = 0;
+      trig0_high.delete();
+
+      // Long distances with the reset T_REFI_MAX of 12,480, timestamps from mc_rst_n.
+      // Subchannel 0 rank 0: REFsb alone, then REFab
+      refresh_case("REFsb, first of index 1", 0, 100, refsb(0, 1), 0, OUTCOME_RECORDED);
+      refresh_case("REFsb, first of index 2", 0, 1000, refsb(0, 2), 0, OUTCOME_RECORDED);
+      refresh_case("REFsb, first of index 0", 0, 11000, refsb(0, 0), 0, OUTCOME_RECORDED);
+      refresh_case("REFsb at d = 12,600 against B with empty cycles beside it", 0, 12700, refsb(0, 1), 1, OUTCOME_RECORDED);
+      refresh_case("REFab, no REFab before, index 2 refreshed 13,000 cycles earlier", 0, 14000, refab(0), 1, OUTCOME_RECORDED);
+      refresh_case("REFsb at d = 12,480 against A, B late", 0, 26480, refsb(0, 2), 0, OUTCOME_RECORDED);
+      refresh_case("REFsb at d = 12,481 against A, B late", 0, 26481, refsb(0, 0), 1, OUTCOME_RECORDED);
+      refresh_case("REFab at d = 2^14 - 1 against A", 0, 30383, refab(0), 1, OUTCOME_RECORDED);
+      refresh_case("REFab at d = 2^14 against A", 0, 46767, refab(0), 1, OUTCOME_RECORDED);
+      refresh_case("REFsb at d = 18,774 against A, index never refreshed by REFsb", 0, 65541, refsb(0, 3), 1, OUTCOME_RECORDED);
+
+      // Subchannel 0 rank 1: validity bound, no REFab
+      refresh_case("REFsb, first of index 1", 0, 16000, refsb(1, 1), 0, OUTCOME_RECORDED);
+      refresh_case("REFsb, first of index 3", 0, 16381, refsb(1, 3), 0, OUTCOME_RECORDED);
+      refresh_case("REFsb, first of index 0", 0, 16382, refsb(1, 0), 0, OUTCOME_RECORDED);
+      refresh_case("REFsb, first of index 2", 0, 16384, refsb(1, 2), 0, OUTCOME_RECORDED);
+      refresh_case("REFsb at d = 32,769 against B, t_s + 2 not a multiple of 2^14", 0, 48769, refsb(1, 1), 1, OUTCOME_RECORDED);
+      refresh_case("REFsb at d = 32,769 against B, t_s + 2 a multiple of 2^14", 0, 49151, refsb(1, 0), 0, OUTCOME_RECORDED);
+      refresh_case("REFsb at d = 49,151 against B, t_s + 2 not one past a multiple of 2^14", 0, 65532, refsb(1, 3), 0, OUTCOME_RECORDED);
+      refresh_case("REFsb at d = 49,152 against B", 0, 65536, refsb(1, 2), 0, OUTCOME_RECORDED);
+
+      // Subchannel 1 rank 0: REFab, then REFsb of every index
+      refresh_case("REFab, first since reset", 1, 200, refab(0), 0, OUTCOME_PREDICTED);
+      for (int k = 1; k <= 4; k++)
+        for (int i = 0; i < 4; i++)
+          refresh_case("REFsb, every index every 3,120 cycles", 1, 200 + 3120 * k + i, refsb(0, 2'(i)), 0, OUTCOME_RECORDED);
+      refresh_case("REFab at d = 13,000 against A, every index refreshed 520 cycles earlier", 1, 13200, refab(0), 0, OUTCOME_PREDICTED);
+      refresh_case("REFab at d = 20,000 against A", 1, 33200, refab(0), 1, OUTCOME_RECORDED);
+      refresh_case("REFsb, A late, B invalid at d = 37,319", 1, 50000, refsb(0, 1), 1, OUTCOME_RECORDED);
+
+      // Subchannel 1 rank 1: distances against B, no REFab
+      refresh_case("REFsb, first of index 0", 1, 2000, refsb(1, 0), 0, OUTCOME_RECORDED);
+      refresh_case("REFsb, first of index 2", 1, 3000, refsb(1, 2), 0, OUTCOME_RECORDED);
+      refresh_case("REFsb, first of index 3", 1, 5000, refsb(1, 3), 0, OUTCOME_RECORDED);
+      refresh_case("REFsb at d = 12,480 against B", 1, 15480, refsb(1, 2), 0, OUTCOME_RECORDED);
+      refresh_case("REFsb, first of index 1", 1, 16382, refsb(1, 1), 0, OUTCOME_RECORDED);
+      refresh_case("REFsb at d = 14,383 against B", 1, 16383, refsb(1, 0), 1, OUTCOME_RECORDED);
+      refresh_case("REFsb at d = 20,000 against B", 1, 25000, refsb(1, 3), 1, OUTCOME_RECORDED);
+      refresh_case("REFsb at d = 12,481 against B", 1, 27961, refsb(1, 2), 1, OUTCOME_RECORDED);
+      refresh_case("REFsb at d = 12,479 against B", 1, 40440, refsb(1, 2), 0, OUTCOME_RECORDED);
+      refresh_case("REFsb at d = 2^14 - 1 against B", 1, 41383, refsb(1, 3), 1, OUTCOME_RECORDED);
+      refresh_case("REFsb at d = 32,768 against B, t_s + 2 a multiple of 2^14", 1, 49150, refsb(1, 1), 1, OUTCOME_RECORDED);
+      refresh_case("REFsb at d = 2^14 against B", 1, 56824, refsb(1, 2), 1, OUTCOME_RECORDED);
+      refresh_case("REFsb at d = 49,151 against B, t_s + 2 one past a multiple of 2^14", 1, 65534, refsb(1, 0), 1, OUTCOME_RECORDED);
+      refresh_case("REFsb at d = 24,157 against B, 2^16 cycles after mc_rst_n, no REFab", 1, 65540, refsb(1, 3), 1, OUTCOME_RECORDED);
+
+      // No command on either subchannel beside the REFsb at 12,700
+      for (int s = 0; s < 2; s++)
+        if (planned[s].exists(12699) || planned[s].exists(12701)) fail("a directed command beside the REFsb at 12,700");
+      if (next_ts() >= 100) fail($sformatf("the first refresh case is due at 100, the port is at %0d", next_ts()));
+      send_planned();
+      check_refresh_cases("long refresh distances");
+
+      // T_REFI_MAX 200 on every rank of both subchannels
+      next_refresh_epoch();
+      set_timing(A_T_RFC, 20);
+      set_timing(A_T_RFCSB, 10);
+      set_timing(A_T_REFI_MAX, 200);
+      x = next_ts() + 100;
+      refresh_limits(0, 0, x);
+      refresh_limits(1, 1, x);
+      refresh_limits(0, 1, x + 5);
+      refresh_limits(1, 0, x + 5);
+      send_planned();
+
+      // Stamps of one subchannel against commands of the other in the same cycle
+      x = next_ts() + 300;
+      refresh_case("REFab, A late", 1, x, refab(0), 1, OUTCOME_RECORDED);
+      refresh_case("REFsb, A late, beside a REFsb of the other subchannel", 0, x + 100, refsb(0, 0), 1, OUTCOME_RECORDED);
+      refresh_case("REFsb, A near, beside an overdue REFsb of the other subchannel", 1, x + 100, refsb(0, 0), 0, OUTCOME_RECORDED);
+      refresh_case("REFab, A late, beside a REFsb of the other subchannel", 0, x + 200, refab(0), 1, OUTCOME_RECORDED);
+      refresh_case("REFsb, A near, beside an overdue REFab of the other subchannel", 1, x + 200, refsb(0, 1), 0, OUTCOME_RECORDED);
+      refresh_case("REFsb, A near, beside an overdue REFab of the other subchannel", 0, x + 300, refsb(0, 2), 0, OUTCOME_RECORDED);
+      refresh_case("REFab, index 2 overdue, beside a REFsb of the other subchannel", 1, x + 300, refab(0), 1, OUTCOME_RECORDED);
+      refresh_case("REFsb, A near", 0, x + 301, refsb(0, 3), 0, OUTCOME_RECORDED);
+      refresh_case("REFsb, A late, beside a legal REFab of the other subchannel", 0, x + 460, refsb(0, 1), 1, OUTCOME_RECORDED);
+      refresh_case("REFab at d = 160 against A, beside an overdue REFsb", 1, x + 460, refab(0), 0, OUTCOME_PREDICTED);
+      refresh_case("REFsb, A late after a REFab of the other subchannel", 0, x + 560, refsb(0, 3), 1, OUTCOME_RECORDED);
+      refresh_case("REFsb, A late after a REFsb of the other subchannel", 1, x + 700, refsb(0, 0), 1, OUTCOME_RECORDED);
+      send_planned();
+      check_refresh_cases("refresh limits");
+
+      // Trace disabled for subchannel 0 rank 1: no record, still a trigger
+      reg_write(A_POLICY, 32'h0000_00D6);
+      x = next_ts() + 100;
+      refresh_case("REFsb, A late, rank not traced", 0, x, refsb(1, 3), 1, OUTCOME_FILTERED);
+      refresh_case("REFab, A late, rank not traced", 0, x + 20, refab(1), 1, OUTCOME_FILTERED);
+      refresh_case("REFsb, A near, rank not traced", 0, x + 120, refsb(1, 0), 0, OUTCOME_FILTERED);
+      refresh_case("REFsb, A late, rank traced, beside an untraced one", 1, x + 120, refsb(1, 0), 1, OUTCOME_RECORDED);
+      send_planned();
+      check_refresh_cases("refresh without trace");
+
+      // REFsb in index order: an overdue REFsb of the expected index is not predicted and still
+      // moves the expected index on
+      reg_write(A_POLICY, 32'h0000_00FA);
+      x = next_ts() + 100;
+      refresh_case("REFsb of the expected index 0, A late", 0, x, refsb(0, 0), 1, OUTCOME_RECORDED);
+      refresh_case("REFab, A late, refresh_predict 2", 0, x + 30, refab(0), 1, OUTCOME_RECORDED);
+      refresh_case("REFsb of the expected index 1, A near", 0, x + 60, refsb(0, 1), 0, OUTCOME_PREDICTED);
+      refresh_case("REFsb of the expected index 2, A near", 0, x + 61, refsb(0, 2), 0, OUTCOME_PREDICTED);
+      send_planned();
+      check_refresh_cases("refresh in index order");
+
+      // Stamps taken before mc_rst_n count as no refresh
+      next_refresh_epoch();
+      set_timing(A_T_RFC, 20);
+      set_timing(A_T_RFCSB, 10);
+      set_timing(A_T_REFI_MAX, 200);
+      x = next_ts() + 20;
+      for (int s = 0; s < 2; s++)
+        for (int r = 0; r < 2; r++) begin
+          for (int i = 0; i < 3; i++)
+            refresh_case("REFsb, first since reset", 1'(s), x + 8 * r + 2 * i, refsb(1'(r), 2'(i)), 0, OUTCOME_RECORDED);
+          refresh_case("REFab, first since reset", 1'(s), x + 40 + r, refab(1'(r)), 0, OUTCOME_PREDICTED);
+          refresh_case("REFsb at d = T + 1 against A, index never refreshed by REFsb", 1'(s), x + 241 + r,
+                       refsb(1'(r), 3), 1, OUTCOME_RECORDED);
+        end
+      send_planned();
+      check_refresh_cases("refresh after reset");
+      reg_expect(A_ID, ID_VALUE);
+      restore_timing();
+    endtask
+
+    // ==========================================================================
     // Test: registers, counters and triggers
     // ==========================================================================
     task trigger_probe();
@@ -2582,7 +2840,7 @@
       idle(4);
       wait_reset_sync("scan_clk reset");
       wait_apb_served();
-      reg_expect(A_ID, 32'h4454_4501);
+      reg_expect(A_ID, ID_VALUE);
       run_traffic(300);
       settle("scan_clk traffic");
       check_counters("scan_clk traffic");
@@ -2622,7 +2880,7 @@
       reg_write(A_ID, 32'h0);
       reg_write(A_COUNT_COMMAND0, 32'h1234);
       reg_write(A_STATUS, 32'h0);
-      reg_expect(A_ID, 32'h4454_4501);
+      reg_expect(A_ID, ID_VALUE);
       reg_expect(A_COUNT_COMMAND0, 32'(epoch.commands[0]));
       reg_expect(A_STATUS, 32'h1);
       check_mirror("after read-only writes");
@@ -2707,9 +2965,10 @@
       if ($test$plusargs("late_commands")) late_commands = 1;
       void'($value$plusargs("print_limit=%d", print_limit));
       case (test_name)
-        "idle":    limit_ns = 1.5e5;
-        "history": limit_ns = 2.0e5;
-        default:   limit_ns = 6.0e4;
+        "idle":      limit_ns = 1.5e5;
+        "multibank": limit_ns = 1.6e5;
+        "history":   limit_ns = 2.0e5;
+        default:     limit_ns = 6.0e4;
       endcase
       fork
         begin
diff -ruN a/tb/dte_reference_pkg.sv b/tb/dte_reference_pkg.sv
--- a/tb/dte_reference_pkg.sv
+++ b/tb/dte_reference_pkg.sv
@@ -263,11 +263,34 @@
       return distance < CHECK_SPAN && distance < longint'(limit);
     endfunction
 
+    // A refresh stamp stays valid while fewer than three multiples of 2^14 lie
+    // among the cycle counts from stamp + 2 to now + 1
+    static function bit refresh_valid(longint stamp, longint now);
+      if (stamp == NEVER) return 0;
+      return (now + 1) / CHECK_SPAN - (stamp + 1) / CHECK_SPAN < 3;
+    endfunction
+
+    // Index overdue when neither valid stamp is near and one of them is late
+    function bit refresh_overdue(bit sub, bit rank, bit [1:0] index, longint now);
+      longint stamps [2];
+      bit     near_any;
+      bit     late_any;
+      stamps[0] = rank_refab[sub][rank];
+      stamps[1] = index_refsb[sub][rank][index];
+      near_any  = 0;
+      late_any  = 0;
+      foreach (stamps[k]) begin
+        if (!refresh_valid(stamps[k], now)) continue;
+        if (now - stamps[k] <= longint'(timing.t_refi_max)) near_any = 1;
+        else late_any = 1;
+      end
+      return !near_any && late_any;
+    endfunction
+
     function bit [15:0] check(bit sub, bit [3:0] op, bit rank, bit [2:0] bg, bit [1:0] index, longint now);
       bit [15:0] v;
       int        b;
       bit        kn;
-      longint    distance;
       v  = 0;
       b  = {rank, bg, index};
       kn = known[sub][b];
@@ -321,8 +344,8 @@
           if (near(rank_refab[sub][rank], now, timing.t_rfc)) v[V_TRFC] = 1;
           for (int i = 0; i < 4; i++)
             if (near(index_refsb[sub][rank][i], now, timing.t_rfcsb)) v[V_TRFC] = 1;
-          distance = now - rank_refab[sub][rank];
-          if (distance < CHECK_SPAN && distance > longint'(timing.t_refi_max)) v[V_TREFI] = 1;
+          for (int i = 0; i < 4; i++)
+            if (refresh_overdue(sub, rank, 2'(i), now)) v[V_TREFI] = 1;
         end
         OP_REFSB: begin
           for (int g = 0; g < 8; g++)
@@ -330,6 +353,7 @@
           if (near(index_pre[sub][rank][index], now, timing.t_rp)) v[V_TRP] = 1;
           if (near(rank_refab[sub][rank], now, timing.t_rfc) ||
               near(index_refsb[sub][rank][index], now, timing.t_rfcsb)) v[V_TRFC] = 1;
+          if (refresh_overdue(sub, rank, index, now)) v[V_TREFI] = 1;
         end
         default: ;
       endcase
