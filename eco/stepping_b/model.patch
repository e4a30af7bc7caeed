--- a/model/castine_inj_model.sv
+++ b/model/castine_inj_model.sv
@@ -179,6 +179,9 @@
   logic [3:0]  new_flit_granted;
   logic [1:0]  new_tail_granted [4];
   logic [2:0]  grant_history;
+  logic [3:0]  guard_count;
+  logic [3:0]  head_ready_before;
+  logic [3:0]  work_before;
   logic [31:0] cycle_count;
 
   // packet in progress per class
@@ -337,9 +340,17 @@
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
@@ -367,6 +378,9 @@
                 slots_used[c] < 7'd64 && log_used[c] <= 9'd252 && span_head - span_tail < 8'd127;
       eligible_new[c] = traffic_on && !replay_busy[c] && credit[c] != 6'd0 && front_ready[c] &&
                         !drop[c] && (!front.head || head_ok);
+      // a held cycle grants no new head, and body flits only where a replayed head waits for them
+      if (guard_hold && (front.head || !head_ready_before[c]))
+        eligible_new[c] = 1'b0;
 
       machine = engine[c];
       ready_since[c] = machine.ready_since;
@@ -615,6 +629,9 @@
       replay_busy <= 4'b0;
       new_flit_granted <= 4'b0;
       grant_history <= 3'b0;
+      guard_count <= 4'd0;
+      head_ready_before <= 4'b0;
+      work_before <= 4'b0;
       cycle_count <= 32'd0;
       span_bits <= '0;
       span_head <= 8'd0;
@@ -954,6 +971,16 @@
       link_stage[2] <= link_stage[1];
       grant_history <= {grant_history[1:0], grant_valid};
 
+      // retry-first guard
+      if (replay_list_valid == 4'b0 || (grant_valid && grant_replay))
+        guard_count <= 4'd0;
+      else if (grant_valid && guard_count != 4'd15)
+        guard_count <= guard_count + 4'd1;
+      for (int c = 0; c < 4; c++) begin
+        head_ready_before[c] <= engine[c].state == ENGINE_READY && engine[c].index == 2'd0;
+        work_before[c] <= engine[c].state != ENGINE_IDLE || slot_waiting[64 * c +: 64] != 64'd0;
+      end
+
       // credits
       for (int c = 0; c < 4; c++)
         if (!cycle_zero)
