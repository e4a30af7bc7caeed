--- a/rtl/castine_inj.sv
+++ b/rtl/castine_inj.sv
@@ -160,6 +160,7 @@
   logic [3:0]    replay_first;
   logic [3:0]    replay_first_next;
   logic [3:0]    replay_last;
+  logic [3:0]    replay_work;
   logic [3:0]    replay_list_valid_next;
   logic [39:0]   replay_list_dest_next;
   logic [3:0]    resync_sent_next;
@@ -391,6 +392,8 @@
     .replay_first           (replay_first),
     .replay_first_next      (replay_first_next),
     .replay_last            (replay_last),
+    .replay_work            (replay_work),
+    .replay_list_valid_next (replay_list_valid_next),
     .tracker_empty          (tracker_empty),
     .routes_ok_next         (routes_ok_next),
     .grant_new_next         (grant_new_next),
@@ -494,6 +497,7 @@
     .replay_first           (replay_first),
     .replay_first_next      (replay_first_next),
     .replay_last            (replay_last),
+    .replay_work            (replay_work),
     .replay_list_valid_next (replay_list_valid_next),
     .replay_list_dest_next  (replay_list_dest_next),
     .resync_sent_next       (resync_sent_next),
--- a/rtl/inj_grant.sv
+++ b/rtl/inj_grant.sv
@@ -29,6 +29,8 @@
   input  logic [3:0]   replay_first,
   input  logic [3:0]   replay_first_next,
   input  logic [3:0]   replay_last,
+  input  logic [3:0]   replay_work,
+  input  logic [3:0]   replay_list_valid_next,
   input  logic         tracker_empty,
 
   output logic         routes_ok_next,
@@ -57,10 +59,7 @@
   logic [5:0]  replay_age;
   logic [2:0]  grant_history;
 
-  // kept for the stepping B guard, which reads it; the base arbiter does not
-  /* verilator lint_off UNUSEDSIGNAL */
   (* keep *) logic retransmit_waiting;
-  /* verilator lint_on UNUSEDSIGNAL */
 
   // next-cycle state seen by the arbiter
   logic        draining_next;
@@ -205,10 +204,76 @@
     replay_any = |replay_eligible;
   end
 
+  // retry-first guard
+  logic [3:0] guard_count;
+  logic [3:0] guard_count_next;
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
+  // A held grant takes no new head. A class whose engine sits in READY on a replayed head keeps
+  // the body flits of its open packet, because that head cannot go before the packet's tail.
+  logic [3:0] held_eligible;
+  logic       held_any;
+  logic [1:0] held_new_class;
+  logic [1:0] replay_class;
+
+  // the grant under the select, kept as nets so that the ECO adds one gate at each register input
+  // grant_valid and grant_replay take theirs by AND and OR, not by a select: Yosys's opt_share
+  // merged a select's two inputs, which share replay_any, and left held_valid and held_replay
+  // undriven although they are kept.
+  (* keep *) logic [3:0] held_pick;
+  (* keep *) logic       held_valid;
+  (* keep *) logic       held_replay;
+  (* keep *) logic [3:0] held_retry;
+  (* keep *) logic [1:0] held_class;
+
+  for (genvar c = 0; c < 4; c++) begin : g_held
+    assign held_eligible[c] = body_eligible[c] && replay_ready[c] && replay_first[c];
+    assign held_pick[c] = held_eligible[c] && !(|(held_eligible & ahead[c]));
+  end
+
+  always_comb begin
+    held_new_class = '0;
+    replay_class = '0;
+    for (int c = 0; c < 4; c++) begin
+      if (held_pick[c])
+        held_new_class = 2'(c);
+      if (replay_pick[c])
+        replay_class = 2'(c);
+    end
+  end
+
+  assign held_any = |held_eligible;
+  assign held_valid = held_any || replay_any;
+  assign held_replay = !held_any && replay_any;
+  assign held_retry = held_any ? 4'd0 : replay_pick;
+  assign held_class = held_any ? held_new_class : replay_class;
+
+  // A class with replay work but no credit does not hold the others, so the held cycles end while
+  // every such class is out of credit and start again when one gets it back.
+  logic guard_credit;
+
+  assign guard_credit = |(replay_work & credit_ok);
+
+  // The select reads only flops and the commands, so it stays off the late eligibility. The held
+  // picks do not: body_eligible reads the staging's next front state, which the arriving head's
+  // lookup reaches in the same cycle.
+  // The select is low in reset cycles, in which every register behind it is cleared.
+  (* keep *) logic guard_select;
+
+  assign guard_select = (guard_count_next == 4'd15) && guard_credit && !reset;
+
   logic [3:0] pick;
   logic [1:0] pick_class;
 
-  assign grant_new_next = new_pick;
+  assign grant_new_next = guard_select ? held_pick : new_pick;
   assign pick = new_any ? new_pick : replay_pick;
 
   always_comb begin
@@ -231,19 +296,21 @@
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
+      grant_valid <= (guard_select && held_valid) || (!guard_select && (new_any || replay_any));
+      grant_class <= guard_select ? held_class : pick_class;
+      grant_replay <= (guard_select && held_replay) || (!guard_select && !new_any && replay_any);
+      grant_new <= guard_select ? held_pick : new_pick;
+      grant_retry <= guard_select ? held_retry : (new_any ? 4'd0 : replay_pick);
       pointer <= pointer_next;
       new_middle <= new_middle_next;
       replay_middle <= replay_middle_next;
       replay_age <= replay_age_next;
-      retransmit_waiting <= |replay_ready_next;
+      retransmit_waiting <= |replay_list_valid_next;
+      guard_count <= guard_count_next;
       routes_ok <= routes_ok_next;
       draining <= draining_next;
     end
--- a/rtl/inj_retry.sv
+++ b/rtl/inj_retry.sv
@@ -47,6 +47,7 @@
   output logic [3:0]    replay_first,
   output logic [3:0]    replay_first_next,
   output logic [3:0]    replay_last,
+  output logic [3:0]    replay_work,
   output logic [3:0]    replay_list_valid_next,
   output logic [39:0]   replay_list_dest_next,
   output logic [3:0]    resync_sent_next,
@@ -1230,6 +1231,8 @@
     assign replay_first[c] = (engine_index[c] == 2'd0);
     assign replay_first_next[c] = (engine_index_next[c] == 2'd0);
     assign replay_last[c] = last;
+    // an engine aborted between two slots still has work while another slot of its class waits
+    assign replay_work[c] = (engine_state[c] != IDLE) || waiting_any;
     assign replay_slot[6*c +: 6] = engine_slot[c];
     assign replay_seq[8*c +: 8] = engine_seq[c];
     assign replay_dest[10*c +: 10] = engine_dest[c];
