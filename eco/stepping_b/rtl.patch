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
@@ -162,7 +159,8 @@
   end
 
   logic [3:0] new_pick;
-  logic [3:0] replay_pick;
+  // kept for the ECO: the value of the replay engines' grant under the guard's select
+  (* keep *) logic [3:0] replay_pick;
   logic       new_any;
   logic       replay_any;
 
@@ -204,11 +202,40 @@
     replay_any = |replay_eligible;
   end
 
+  // retry-first guard
+  // guard_count follows the registered grant. guard_due is found a cycle ahead, so that the loop
+  // sees only its flop and the arbiter's outcome reaches no further than its input.
+  logic [3:0] guard_count;
+  logic [3:0] guard_count_next;
+  logic       guard_due;
+  logic       guard_due_next;
+  logic       new_granted;
+  // The select is kept as a net of its own, so that the ECO on the base database can patch each
+  // changed register input with one gate under it instead of copying the arbiter's cone.
+  // Nothing reads replay_class: it is the value that grant_class takes under the select. The
+  // select leaves out reset cycles, in which every register that it steers is cleared anyway, so
+  // that each steered input's value under it needs no reset term.
+  (* keep *) logic guard_select;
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
+  assign guard_select = guard_due && replay_any && !reset;
+  assign new_granted = new_any && !guard_select;
+  assign guard_due_next = (|replay_ready_next)
+                          && (guard_due ? !replay_any : new_any && guard_count_next == 4'd14);
+
   logic [3:0] pick;
   logic [1:0] pick_class;
 
-  assign grant_new_next = new_pick;
-  assign pick = new_any ? new_pick : replay_pick;
+  assign grant_new_next = new_granted ? new_pick : 4'd0;
+  assign pick = new_granted ? new_pick : replay_pick;
 
   always_comb begin
     pick_class = '0;
@@ -217,6 +244,18 @@
         pick_class = 2'(c);
   end
 
+  // the class that the guard grants, kept for the ECO like the select
+  /* verilator lint_off UNUSEDSIGNAL */
+  (* keep *) logic [1:0] replay_class;
+  /* verilator lint_on UNUSEDSIGNAL */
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
@@ -230,19 +269,23 @@
       replay_middle <= '0;
       replay_age <= '0;
       retransmit_waiting <= 1'b0;
+      guard_count <= '0;
+      guard_due <= 1'b0;
       routes_ok <= 1'b0;
       draining <= 1'b0;
     end else begin
       grant_valid <= new_any || replay_any;
       grant_class <= pick_class;
-      grant_replay <= !new_any && replay_any;
-      grant_new <= new_pick;
-      grant_retry <= new_any ? 4'd0 : replay_pick;
+      grant_replay <= !new_granted && replay_any;
+      grant_new <= new_granted ? new_pick : 4'd0;
+      grant_retry <= new_granted ? 4'd0 : replay_pick;
       pointer <= pointer_next;
       new_middle <= new_middle_next;
       replay_middle <= replay_middle_next;
       replay_age <= replay_age_next;
       retransmit_waiting <= |replay_ready_next;
+      guard_count <= guard_count_next;
+      guard_due <= guard_due_next;
       routes_ok <= routes_ok_next;
       draining <= draining_next;
     end
