--- a/model/castine_inj_model.sv
+++ b/model/castine_inj_model.sv
@@ -177,6 +177,9 @@
   logic [3:0]  new_flit_granted;
   logic [1:0]  new_tail_granted [4];
   logic [2:0]  grant_history;
+  logic [3:0]  guard_count;
+  logic [3:0]  ready_before;
+  logic [3:0]  ready_before_head;
   logic [31:0] cycle_count;
 
   // packet in progress per class
@@ -335,9 +338,13 @@
   logic         dest_far;
   logic [1:0]   candidate;
   logic         picked;
+  logic         retransmit_waiting;
+  logic         guard_hold;
 
   always_comb begin
     traffic_on = routes && !init_running;
+    retransmit_waiting = 1'b0;
+    guard_hold = 1'b0;
     for (int c = 0; c < 4; c++) begin
       front = stage[STAGE_DEPTH * c];
       front_ready[c] = occupancy[c] != 2'd0 && !front.fresh;
@@ -372,6 +379,14 @@
                            (machine.index != 2'd0 ||
                             (!new_busy[c] && slot_valid[{2'(c), machine.slot}] &&
                              slot_waiting[{2'(c), machine.slot}]));
+      if (machine.state == ENGINE_READY &&
+          (machine.index != 2'd0 || (slot_valid[{2'(c), machine.slot}] && slot_waiting[{2'(c), machine.slot}])))
+        retransmit_waiting = 1'b1;
+
+      // READY and the head flag are those of the previous cycle, the other terms this cycle's
+      if (guard_count == 4'd15 && ready_before[c] && traffic_on && credit[c] != 6'd0 &&
+          (!ready_before_head[c] || !new_busy[c]))
+        guard_hold = 1'b1;
     end
 
     grant_valid = 1'b0;
@@ -379,7 +394,8 @@
     grant_class = 2'd0;
     candidate = 2'd0;
     picked = 1'b0;
-    if (eligible_new != 4'b0) begin
+    // a held cycle grants no new flit, so it grants none when no replayed flit is eligible
+    if (eligible_new != 4'b0 && !guard_hold) begin
       grant_valid = 1'b1;
       for (int i = 3; i >= 0; i--) begin
         candidate = pointer + 2'(i);
@@ -604,6 +620,9 @@
       replay_busy <= 4'b0;
       new_flit_granted <= 4'b0;
       grant_history <= 3'b0;
+      guard_count <= 4'd0;
+      ready_before <= 4'b0;
+      ready_before_head <= 4'b0;
       cycle_count <= 32'd0;
       span_bits <= '0;
       span_head <= 8'd0;
@@ -925,6 +944,16 @@
       link_stage[2] <= link_stage[1];
       grant_history <= {grant_history[1:0], grant_valid};
 
+      // retry-first guard
+      if (!retransmit_waiting || (grant_valid && grant_replay))
+        guard_count <= 4'd0;
+      else if (grant_valid && guard_count != 4'd15)
+        guard_count <= guard_count + 4'd1;
+      for (int c = 0; c < 4; c++) begin
+        ready_before[c] <= engine[c].state == ENGINE_READY && !(grant_valid && grant_replay && grant_class == 2'(c));
+        ready_before_head[c] <= engine[c].index == 2'd0;
+      end
+
       // credits
       for (int c = 0; c < 4; c++)
         if (!cycle_zero)
