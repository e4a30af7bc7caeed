--- a/rtl/castine_inj.sv
+++ b/rtl/castine_inj.sv
@@ -106,6 +106,7 @@
   logic [3:0]    front_old_next;
   logic [3:0]    front_head_next;
   logic [3:0]    front_dropping_next;
+  logic [3:0]    front_body;
   logic [3:0]    front_routed_next;
   logic [3:0]    front_held_next;
   logic [3:0]    stale_request;
@@ -163,6 +164,8 @@
   logic [3:0]    replay_first;
   logic [3:0]    replay_first_next;
   logic [3:0]    replay_last;
+  logic [3:0]    replay_work;
+  logic [3:0]    replay_stays_ready;
   logic [3:0]    replay_list_valid_next;
   logic [39:0]   replay_list_dest_next;
   logic [3:0]    resync_sent_next;
@@ -323,6 +326,7 @@
       .front_head          (front_head[c]),
       .front_last          (front_last[c]),
       .front_dest          (front_dest[10*c +: 10]),
+      .front_body          (front_body[c]),
       .front_old_next      (front_old_next[c]),
       .front_head_next     (front_head_next[c]),
       .front_dropping_next (front_dropping_next[c]),
@@ -383,6 +387,7 @@
     .front_head             (front_head),
     .front_last             (front_last),
     .front_dest             (front_dest),
+    .front_body             (front_body),
     .front_old_next         (front_old_next),
     .front_head_next        (front_head_next),
     .front_dropping_next    (front_dropping_next),
@@ -399,6 +404,9 @@
     .replay_first           (replay_first),
     .replay_first_next      (replay_first_next),
     .replay_last            (replay_last),
+    .replay_work            (replay_work),
+    .replay_stays_ready     (replay_stays_ready),
+    .replay_list_valid_next (replay_list_valid_next),
     .tracker_empty          (tracker_empty),
     .routes_ok_next         (routes_ok_next),
     .grant_new_next         (grant_new_next),
@@ -505,6 +513,8 @@
     .replay_first           (replay_first),
     .replay_first_next      (replay_first_next),
     .replay_last            (replay_last),
+    .replay_work            (replay_work),
+    .replay_stays_ready     (replay_stays_ready),
     .replay_list_valid_next (replay_list_valid_next),
     .replay_list_dest_next  (replay_list_dest_next),
     .resync_sent_next       (resync_sent_next),
--- a/rtl/inj_grant.sv
+++ b/rtl/inj_grant.sv
@@ -13,6 +13,7 @@
   input  logic [3:0]   front_head,
   input  logic [3:0]   front_last,
   input  logic [39:0]  front_dest,
+  input  logic [3:0]   front_body,
   input  logic [3:0]   front_old_next,
   input  logic [3:0]   front_head_next,
   input  logic [3:0]   front_dropping_next,
@@ -30,6 +31,9 @@
   input  logic [3:0]   replay_first,
   input  logic [3:0]   replay_first_next,
   input  logic [3:0]   replay_last,
+  input  logic [3:0]   replay_work,
+  input  logic [3:0]   replay_stays_ready,
+  input  logic [3:0]   replay_list_valid_next,
   input  logic         tracker_empty,
 
   output logic         routes_ok_next,
@@ -58,10 +62,7 @@
   logic [5:0]  replay_age;
   logic [2:0]  grant_history;
 
-  // kept for the stepping B guard, which reads it; the base arbiter does not
-  /* verilator lint_off UNUSEDSIGNAL */
   (* keep *) logic retransmit_waiting;
-  /* verilator lint_on UNUSEDSIGNAL */
 
   // next-cycle state seen by the arbiter
   logic        draining_next;
@@ -209,10 +210,88 @@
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
+  // held picks
+  // A held cycle looks only at engines that were in READY in the cycle before, and at body flits
+  // that were the front then, so that its picks read flops and early terms. A class whose engine
+  // holds a replayed head keeps the body flits of its open packet, because that head cannot go
+  // before the packet's tail.
+  logic [3:0] held_body;
+  logic [3:0] held_replay_eligible;
+  logic [3:0] held_candidate;
+  logic [3:0] held_oldest;
+
+  for (genvar c = 0; c < 4; c++) begin : g_held
+    assign held_body[c] = routes_ok_next && replay_ready[c] && replay_first[c] && credit_ok[c]
+                          && front_body[c] && !grant_new[c];
+    assign held_replay_eligible[c] = routes_ok_next && replay_stays_ready[c] && credit_ok[c]
+                                     && (!replay_first[c] || !new_middle_next[c]);
+    assign held_candidate[c] = held_body[c] || held_replay_eligible[c];
+  end
+
+  // every candidate's engine was in READY, so the age flops order them as they stand
+  always_comb begin
+    held_oldest = '0;
+    for (int c = 0; c < 4; c++) begin
+      held_oldest[c] = held_candidate[c];
+      for (int d = 0; d < 4; d++) begin
+        if (d < c && held_candidate[d] && replay_age[pair_index(d, c)])
+          held_oldest[c] = 1'b0;
+        if (d > c && held_candidate[d] && !replay_age[pair_index(c, d)])
+          held_oldest[c] = 1'b0;
+      end
+    end
+  end
+
+  // the grant under the select, kept as nets so that the ECO adds one gate at each register input
+  // grant_valid and grant_replay take theirs by AND and OR, not by a select: Yosys's opt_share
+  // merged a select's two inputs once and left the kept nets undriven.
+  (* keep *) logic [3:0] held_pick;
+  (* keep *) logic       held_valid;
+  (* keep *) logic       held_replay;
+  (* keep *) logic [3:0] held_retry;
+  (* keep *) logic [1:0] held_class;
+
+  assign held_pick = held_oldest & held_body;
+  assign held_retry = held_oldest & ~held_body;
+  assign held_valid = |held_candidate;
+  assign held_replay = |held_retry;
+
+  always_comb begin
+    held_class = '0;
+    for (int c = 0; c < 4; c++)
+      if (held_oldest[c])
+        held_class = 2'(c);
+  end
+
+  // A class with replay work but no credit does not hold the others, so the held cycles end while
+  // every such class is out of credit and start again when one gets it back.
+  logic guard_credit;
+
+  assign guard_credit = |(replay_work & credit_ok);
+
+  // The select stays off the late eligibility like the held picks. It is low in reset cycles, in
+  // which every register behind it is cleared.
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
@@ -235,19 +314,21 @@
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
@@ -50,6 +50,8 @@
   output logic [3:0]    replay_first,
   output logic [3:0]    replay_first_next,
   output logic [3:0]    replay_last,
+  output logic [3:0]    replay_work,
+  output logic [3:0]    replay_stays_ready,
   output logic [3:0]    replay_list_valid_next,
   output logic [39:0]   replay_list_dest_next,
   output logic [3:0]    resync_sent_next,
@@ -1231,9 +1233,15 @@
     assign replay_ready_next[c] = (engine_state_next[c] == READY) && ((engine_index_next[c] != 2'd0) || stays_live);
     // every entry to READY, eligible or not, for the age order
     assign replay_entering[c] = (engine_state_next[c] == READY) && (engine_state[c] != READY);
+    // replay_ready && replay_ready_next without engine_state_next, whose cone carries the lookup's
+    // issue and the returning header
+    assign replay_stays_ready[c] = (engine_state[c] == READY) && !granted
+                                   && ((engine_index[c] != 2'd0) || (stays_live && !epoch_change));
     assign replay_first[c] = (engine_index[c] == 2'd0);
     assign replay_first_next[c] = (engine_index_next[c] == 2'd0);
     assign replay_last[c] = last;
+    // an engine aborted between two slots still has work while another slot of its class waits
+    assign replay_work[c] = (engine_state[c] != IDLE) || waiting_any;
     assign replay_slot[6*c +: 6] = engine_slot[c];
     assign replay_seq[8*c +: 8] = engine_seq[c];
     assign replay_dest[10*c +: 10] = engine_dest[c];
--- a/rtl/inj_stage.sv
+++ b/rtl/inj_stage.sv
@@ -36,6 +36,7 @@
   output logic         front_head,
   output logic         front_last,
   output logic [9:0]   front_dest,
+  output logic         front_body,
 
   output logic         front_old_next,
   output logic         front_head_next,
@@ -293,6 +294,9 @@
     end
   end
 
+  // this cycle's front is a staged body flit outside a dropped packet, from flops alone
+  assign front_body = kept_old && !kept_head && !dropping;
+
   // stale lookup, skipped in the cycle after a lookup for the same head
   assign stale_request = kept_old && kept_head && !kept_present && !kept_arrival && !kept_stale;
   assign stale_dest = kept_dest;
