--- a/model/castine_inj_model.sv
+++ b/model/castine_inj_model.sv
@@ -183,6 +183,11 @@
   logic [3:0]  new_flit_granted;
   logic [1:0]  new_tail_granted [4];
   logic [2:0]  grant_history;
+  logic [3:0]  guard_count;
+  logic [3:0]  ready_before;
+  logic [3:0]  front_before;
+  logic [3:0]  head_ready_before;
+  logic [3:0]  work_before;
   logic [31:0] cycle_count;
 
   // packet in progress per class
@@ -384,9 +389,17 @@
   logic         dest_far;
   logic [1:0]   candidate;
   logic         picked;
+  logic         guard_hold;
 
   always_comb begin
     traffic_on = routes && !init_running;
+
+    // the guard holds only for replay work whose class has credit
+    guard_hold = 1'b0;
+    for (int c = 0; c < 4; c++)
+      if (guard_count == 4'd15 && work_before[c] && credit[c] != 6'd0)
+        guard_hold = 1'b1;
+
     for (int c = 0; c < 4; c++) begin
       front = stage[STAGE_DEPTH * c];
       front_ready[c] = occupancy[c] != 2'd0 && !front.fresh;
@@ -414,6 +427,10 @@
                 slots_used[c] < 7'd64 && log_used[c] <= 9'd252 && span_head - span_tail < 8'd127;
       eligible_new[c] = traffic_on && !replay_busy[c] && credit[c] != 6'd0 && front_ready[c] &&
                         !drop[c] && (!front.head || head_ok);
+      // a held cycle grants no new head, and a body flit only where a replayed head waits for it
+      // and only if it was the front in the cycle before too
+      if (guard_hold && (front.head || !head_ready_before[c] || !front_before[c]))
+        eligible_new[c] = 1'b0;
 
       machine = engine[c];
       ready_since[c] = machine.ready_since;
@@ -421,6 +438,9 @@
                            (machine.index != 2'd0 ||
                             (!new_busy[c] && slot_valid[{2'(c), machine.slot}] &&
                              slot_waiting[{2'(c), machine.slot}]));
+      // a held replayed flit comes from an engine that was in READY in the cycle before
+      if (guard_hold && !ready_before[c])
+        eligible_replay[c] = 1'b0;
     end
 
     grant_valid = 1'b0;
@@ -428,7 +448,19 @@
     grant_class = 2'd0;
     candidate = 2'd0;
     picked = 1'b0;
-    if (eligible_new != 4'b0) begin
+    if (guard_hold) begin
+      // a held cycle goes to the engine that entered READY earliest, for its replayed flit or for a
+      // body flit that its replayed head waits behind
+      for (int c = 0; c < 4; c++) begin
+        if ((eligible_new[c] || eligible_replay[c]) &&
+            (!picked || ready_since[c] < ready_since[grant_class])) begin
+          grant_class = 2'(c);
+          picked = 1'b1;
+        end
+      end
+      grant_valid = picked;
+      grant_replay = picked && !eligible_new[grant_class];
+    end else if (eligible_new != 4'b0) begin
       grant_valid = 1'b1;
       for (int i = 3; i >= 0; i--) begin
         candidate = pointer + 2'(i);
@@ -680,6 +712,11 @@
       replay_busy <= 4'b0;
       new_flit_granted <= 4'b0;
       grant_history <= 3'b0;
+      guard_count <= 4'd0;
+      ready_before <= 4'b0;
+      front_before <= 4'b0;
+      head_ready_before <= 4'b0;
+      work_before <= 4'b0;
       cycle_count <= 32'd0;
       span_bits <= '0;
       span_head <= 8'd0;
@@ -1022,6 +1059,18 @@
       link_stage[2] <= link_stage[1];
       grant_history <= {grant_history[1:0], grant_valid};
 
+      // retry-first guard
+      if (replay_list_valid == 4'b0 || (grant_valid && grant_replay))
+        guard_count <= 4'd0;
+      else if (grant_valid && guard_count != 4'd15)
+        guard_count <= guard_count + 4'd1;
+      for (int c = 0; c < 4; c++) begin
+        ready_before[c] <= engine[c].state == ENGINE_READY;
+        front_before[c] <= occupancy[c] != 2'd0 && !release_front[c];
+        head_ready_before[c] <= engine[c].state == ENGINE_READY && engine[c].index == 2'd0;
+        work_before[c] <= engine[c].state != ENGINE_IDLE || slot_waiting[64 * c +: 64] != 64'd0;
+      end
+
       // credits
       for (int c = 0; c < 4; c++)
         if (!cycle_zero)
