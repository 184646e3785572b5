diff -ruN a/rtl/cre_drain.sv b/rtl/cre_drain.sv
--- a/rtl/cre_drain.sv
+++ b/rtl/cre_drain.sv
@@ -58,6 +58,7 @@
     ZERO0,
     ZERO1,
     INJECT,
+    WAIT_HOLDER,
     WAIT_RETIRE
   } drain_state_t;
 
@@ -222,10 +223,19 @@
             state_q <= INJECT;
           end
         end
+        // One holder of a line at a time, highest-numbered first: the slot is read again
+        // once the request has retired, so a snoop answered from the shadow in the meantime
+        // is seen, and the lowest-numbered holder is never one whose request the home may
+        // already have completed.
         INJECT: begin
           if (inj_ready) begin
             pending_q <= pending_q & ~holder_bit;
-            state_q <= SELECT;
+            state_q <= WAIT_HOLDER;
+          end
+        end
+        WAIT_HOLDER: begin
+          if (sb_empty && alloc_idle) begin
+            state_q <= READ;
           end
         end
         WAIT_RETIRE: begin
diff -ruN a/rtl/cre_reconstructor.sv b/rtl/cre_reconstructor.sv
--- a/rtl/cre_reconstructor.sv
+++ b/rtl/cre_reconstructor.sv
@@ -290,6 +290,7 @@
   logic divergence_q;
   logic [SEQ_W-1:0] divergence_seq_q;
   logic shadow_dirty;
+  logic make_invalid;
   logic [REQR_W-1:0] shadow_holder;
   logic missing_data;
 
@@ -298,6 +299,7 @@
   assign start_expired = (state_q == IDLE) && arm && (match_q == '0) && (expired_q != '0);
 
   assign shadow_dirty = find_hit && ((find_word.state == ST_SD) || (find_word.state == ST_UD));
+  assign make_invalid = held_opcode_q[sel_q] == SNP_MAKEINVALID;
   assign missing_data = (state_q == LOOKUP) && (lookup_wait_q == 2'd0) && want_data_q && !lk_hit;
 
   logic [7:0] find_sharers;
@@ -406,10 +408,12 @@
     end
 
     // A line held dirty is given up with its data, any other line is given up clean.
+    // SnpMakeInvalid is always answered I without data, because its home discards the line;
+    // the buffer line stays until the drain's end frees it.
     if (state_q == FIND_WAIT && find_done) begin
-      requester_q <= shadow_holder;
-      resp_q <= shadow_dirty ? RESP_I_PD : RESP_I;
-      want_data_q <= shadow_dirty;
+      requester_q <= find_hit ? shadow_holder : '0;
+      resp_q <= (shadow_dirty && !make_invalid) ? RESP_I_PD : RESP_I;
+      want_data_q <= shadow_dirty && !make_invalid;
       update_q <= find_hit;
       lookup_slot_q <= find_slot;
       lookup_wait_q <= 2'd2;
diff -ruN a/rtl/cre_scoreboard.sv b/rtl/cre_scoreboard.sv
--- a/rtl/cre_scoreboard.sv
+++ b/rtl/cre_scoreboard.sv
@@ -583,7 +583,9 @@
     // Drain requests skip the pre-state check and ignore stop, so a drain always finishes.
     assign first_send = valid_q[e] && cv_q[e] && !(|dep_q[e]) && (drain_q[e] || (copy_q[e].state == pre_q[e])) && !issued_q[e] && (drain_q[e] || go_q);
     assign resend = valid_q[e] && retry_q[e] && cgrant_q[e];
-    assign drop[e] = !arm && valid_q[e] && !issued_q[e] && !drain_q[e] && !grant[e];
+    // Once disarmed, an entry that waits for a PCrdGrant is dropped as well, because its grant
+    // may have been lost to a full pool and the home keeps no transaction for a retried request.
+    assign drop[e] = !arm && valid_q[e] && !drain_q[e] && !grant[e] && (!issued_q[e] || (retry_q[e] && !cgrant_q[e]));
     assign ready_d[e] = (first_send || resend) && !grant[e] && !hit[e] && !drop[e];
   end
 
