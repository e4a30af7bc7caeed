--- a/rtl/inj_grant.sv
+++ b/rtl/inj_grant.sv
@@ -56,10 +56,7 @@
   logic [5:0]  replay_age;
   logic [2:0]  grant_history;
 
-  // kept for the stepping B guard, which reads it; the base arbiter does not
-  /* verilator lint_off UNUSEDSIGNAL */
   (* keep *) logic retransmit_waiting;
-  /* verilator lint_on UNUSEDSIGNAL */
 
   // next-cycle state seen by the arbiter
   logic        draining_next;
@@ -162,9 +159,11 @@
   end
 
   logic [3:0] new_pick;
-  logic [3:0] replay_pick;
+  // grant_retry under the guard's select, kept for the ECO
+  (* keep *) logic [3:0] replay_pick;
   logic       new_any;
-  logic       replay_any;
+  // grant_valid and grant_replay under the select, kept for the ECO
+  (* keep *) logic replay_any;
 
   for (genvar c = 0; c < 4; c++) begin : g_pick
     assign new_pick[c] = new_eligible[c] && !(|(new_eligible & ahead[c]));
@@ -204,10 +203,44 @@
     replay_any = |replay_eligible;
   end
 
+  // retry-first guard
+  logic [3:0] guard_count;
+  logic [3:0] guard_count_next;
+  logic       guard_armed;
+  logic [3:0] early_eligible;
+
+  always_comb begin
+    if (!retransmit_waiting || (grant_valid && grant_replay))
+      guard_count_next = 4'd0;
+    else if (grant_valid && guard_count != 4'd15)
+      guard_count_next = guard_count + 4'd1;
+    else
+      guard_count_next = guard_count;
+  end
+
+  // armed when N is 15 at the start of the grant being decided
+  assign guard_armed = (guard_count_next == 4'd15);
+
+  // An engine in READY that is not granted stays in READY with the same flit unless it is aborted,
+  // so READY and the head flag come from this cycle's flops, which keeps replay_ready_next and
+  // replay_first_next off the select. An engine aborted in between leaves the select set with no
+  // eligible replay, and that cycle passes without a grant.
+  for (genvar c = 0; c < 4; c++) begin : g_early
+    assign early_eligible[c] = replay_ready[c] && !grant_retry[c] && routes_ok_next && credit_ok[c]
+                               && (!replay_first[c] || !new_middle_next[c]);
+  end
+
+  // The select is kept as a net of its own, so that the ECO on the base database patches each
+  // steered register input with one gate under it. It is low in reset cycles, in which every
+  // steered register is cleared anyway, so that no value under it needs a reset term.
+  (* keep *) logic guard_select;
+
+  assign guard_select = guard_armed && (|early_eligible) && !reset;
+
   logic [3:0] pick;
   logic [1:0] pick_class;
 
-  assign grant_new_next = new_pick;
+  assign grant_new_next = guard_select ? 4'd0 : new_pick;
   assign pick = new_any ? new_pick : replay_pick;
 
   always_comb begin
@@ -217,6 +250,16 @@
         pick_class = 2'(c);
   end
 
+  // grant_class under the select, kept for the ECO
+  (* keep *) logic [1:0] replay_class;
+
+  always_comb begin
+    replay_class = '0;
+    for (int c = 0; c < 4; c++)
+      if (replay_pick[c])
+        replay_class = 2'(c);
+  end
+
   // grant_class may hold a class while no grant is made, and then nothing reads it
   always_ff @(posedge clk) begin
     if (reset) begin
@@ -230,19 +273,21 @@
       replay_middle <= '0;
       replay_age <= '0;
       retransmit_waiting <= 1'b0;
+      guard_count <= '0;
       routes_ok <= 1'b0;
       draining <= 1'b0;
     end else begin
-      grant_valid <= new_any || replay_any;
-      grant_class <= pick_class;
-      grant_replay <= !new_any && replay_any;
-      grant_new <= new_pick;
-      grant_retry <= new_any ? 4'd0 : replay_pick;
+      grant_valid <= guard_select ? replay_any : new_any || replay_any;
+      grant_class <= guard_select ? replay_class : pick_class;
+      grant_replay <= guard_select ? replay_any : !new_any && replay_any;
+      grant_new <= guard_select ? 4'd0 : new_pick;
+      grant_retry <= guard_select ? replay_pick : (new_any ? 4'd0 : replay_pick);
       pointer <= pointer_next;
       new_middle <= new_middle_next;
       replay_middle <= replay_middle_next;
       replay_age <= replay_age_next;
       retransmit_waiting <= |replay_ready_next;
+      guard_count <= guard_count_next;
       routes_ok <= routes_ok_next;
       draining <= draining_next;
     end
