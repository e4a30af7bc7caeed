--- a/tb/castine_inj_tb.sv
+++ b/tb/castine_inj_tb.sv
@@ -354,6 +354,52 @@
   logic [7:0] window_epoch = '0;
   bit window_epoch_set = 1'b0;
 
+  // retry-first guard as seen at the router link
+  bit guard_test = 1'b0;
+  bit guard_watch = 1'b0;
+  int replay_left[CLASSES];
+  longint replay_since[CLASSES];
+  int replay_allowance[CLASSES];
+  bit replay_late[CLASSES];
+  longint replay_link_cycle[CLASSES];
+  longint burst_nack_cycle = 0;
+  int replay_engines = 1;
+  bit gap_open = 1'b0;
+  int gap_new = 0;
+  int gap_idle = 0;
+  int gap_class = 0;
+  bit gap_tail = 1'b0;
+  bit gap_others_waiting = 1'b0;
+  int gap_checks = 0;
+  int gap_misses = 0;
+  int order_checks = 0;
+  int order_misses = 0;
+  int replay_bound_misses = 0;
+  int replay_wait_max = 0;
+  longint accept_cycles[CLASSES][$];
+  longint new_link_cycle[CLASSES];
+  int new_bound_misses = 0;
+  int new_wait_max = 0;
+  int new_waits_checked = 0;
+  longint new_after = 0;
+  longint mark_cycle = 0;
+  int new_since_mark = 0;
+  int mark_count_at_replay[CLASSES];
+  int link_history[64];
+  longint link_accepted[64];
+  longint credit_pulse_at[CLASSES];
+  int held_without_grant = 0;
+  int armed_fresh_checked = 0;
+  int wait_id = -1;
+  longint wait_nack = -1;
+  longint wait_head = -1;
+  int wait_new = 0;
+  int stream_gaps = 0;
+  longint credit_pulses[CLASSES][$];
+  bit link_head_history[64];
+  logic [3:0] ready_history[64];
+  int an_history[64];
+
   initial begin
     for (int t = 0; t < TILES; t++) begin
       fault_map[t] = 8'h00;
@@ -389,6 +435,13 @@
       link_dest[c] = '0;
       link_route[c] = '0;
       last_new_head_cycle[c] = 0;
+      replay_left[c] = 0;
+      replay_since[c] = 0;
+      replay_allowance[c] = 0;
+      replay_late[c] = 1'b0;
+      replay_link_cycle[c] = -1;
+      new_link_cycle[c] = 0;
+      credit_pulse_at[c] = -1;
       next_slot[c] = -1;
       class_last_due[c] = 0;
       fabric_delay_min[c] = 10;
@@ -832,6 +885,7 @@
         lost = 1'b1;
       end
       link_open[c] = 1'b0;
+      accept_cycles[c].delete();
       credit_due[c].delete();
       router_free[c] = 0;
       next_slot[c] = -1;
@@ -1320,7 +1374,9 @@
     rt_credit = 4'b0000;
     if (core_cycle < 0) return;
     for (int c = 0; c < CLASSES; c++) begin
-      if (credit_hold[c]) continue;
+      while (credit_pulses[c].size() != 0 && credit_pulses[c][0] < cycle) void'(credit_pulses[c].pop_front());
+      if (credit_hold[c] && cycle != credit_pulse_at[c] && !(credit_pulses[c].size() != 0 && credit_pulses[c][0] == cycle))
+        continue;
       if (credit_due[c].size() != 0 && credit_due[c][0] <= cycle) begin
         void'(credit_due[c].pop_front());
         rt_credit[c] = 1'b1;
@@ -1373,6 +1429,7 @@
     ce_last = (k == int'(packets[id].len) - 1) && !packets[id].no_last;
     ce_data = packets[id].data[k * 256 +: 256];
     if (!dut_ce_ready[c]) return;
+    if (guard_test) accept_cycles[c].push_back(cycle);
     if (k == 0) begin
       packets[id].fate = FATE_ACCEPTED;
       packets[id].accept_cycle = 32'(cycle);
@@ -1442,6 +1499,136 @@
     end
   endfunction
 
+  // guard checks at the router link
+  function automatic bit surely_ready(input int c, input longint now);
+    if (replay_left[c] == 0) return 1'b0;
+    if (replay_link_cycle[c] < 0) return now - burst_nack_cycle >= 16;
+    return now - replay_link_cycle[c] >= 8;
+  endfunction
+
+  // new flits ahead of one replayed head, from its nack on the an_ stream
+  // The an_ inputs still hold the previous cycle's record here, because drive_an runs later.
+  function automatic void watch_retransmission();
+    int c;
+    if (wait_id < 0) return;
+    if (wait_nack < 0 && an_valid && an_type == 2'd1 && an_tc == packets[wait_id].tc
+        && an_slot == packets[wait_id].slot && an_seq == packets[wait_id].seq && an_tile == packets[wait_id].dest)
+      wait_nack = cycle - 1;
+    if (wait_nack < 0 || wait_head >= 0) return;
+    c = int'(dut_rt_tc);
+    if (dut_rt_valid && link_replay[c]) begin
+      if (dut_rt_head && link_id[c] == wait_id) wait_head = cycle;
+      return;
+    end
+    if (cycle >= wait_nack + 3 && cycle <= wait_nack + 16 && !dut_rt_valid) stream_gaps++;
+    if (dut_rt_valid && cycle >= wait_nack + 14) wait_new++;
+  endfunction
+
+  function automatic void watch_guard();
+    int c;
+    int expected;
+    int expected_gap;
+    int shortest_gap;
+    int delay;
+    longint ready;
+    if (!guard_test || !compare_core) return;
+    watch_retransmission();
+
+    // link flit of each recent cycle, as its class plus 4 when replayed, or -1 for none
+    link_history[cycle % 64] = dut_rt_valid ? int'(dut_rt_tc) + (link_replay[dut_rt_tc] ? CLASSES : 0) : -1;
+    link_head_history[cycle % 64] = dut_rt_valid && dut_rt_head;
+    ready_history[cycle % 64] = dut_ce_ready;
+    an_history[(cycle - 1) % 64] = an_valid ? int'(an_type) * 256 + int'(an_tc) * 64 + int'(an_slot) : -1;
+    link_accepted[cycle % 64] = -1;
+
+    // replays owed past the bound
+    for (int x = 0; x < CLASSES; x++) begin
+      if (guard_watch && replay_left[x] > 0 && !replay_late[x] && cycle - replay_since[x] > replay_allowance[x]) begin
+        replay_late[x] = 1'b1;
+        replay_bound_misses++;
+        $display("cycle %0d: class %0d owes a replayed flit for more than %0d cycles", cycle, x, replay_allowance[x]);
+      end
+    end
+
+    if (!dut_rt_valid) begin
+      if (gap_open) gap_idle++;
+      return;
+    end
+    c = int'(dut_rt_tc);
+
+    // new flit: three classes and one replay at most go ahead of it
+    // The span, slot and log rules are taken never to hold a head back in these runs.
+    if (!link_replay[c]) begin
+      if (accept_cycles[c].size() != 0) begin
+        link_accepted[cycle % 64] = accept_cycles[c].pop_front();
+        ready = link_accepted[cycle % 64] + 5;
+        if (new_link_cycle[c] + 1 > ready) ready = new_link_cycle[c] + 1;
+        delay = int'(cycle - ready);
+        if (guard_watch && ready >= new_after) begin
+          new_waits_checked++;
+          if (delay > new_wait_max) new_wait_max = delay;
+          if (delay > 4) begin
+            new_bound_misses++;
+            $display("cycle %0d: class %0d new flit reaches the link %0d cycles after it was eligible", cycle, c, delay);
+          end
+        end
+      end
+      new_link_cycle[c] = cycle;
+      if (gap_open) gap_new++;
+      if (cycle >= mark_cycle) new_since_mark++;
+      return;
+    end
+
+    // replayed flit: oldest engine first
+    if (guard_watch && replay_left[c] > 0) begin
+      if (int'(cycle - replay_since[c]) > replay_wait_max) replay_wait_max = int'(cycle - replay_since[c]);
+      expected = -1;
+      for (int x = 0; x < CLASSES; x++) begin
+        if (replay_left[x] > 0 && (expected < 0 || replay_link_cycle[x] < replay_link_cycle[expected])) expected = x;
+      end
+      if (surely_ready(expected, cycle - 3)) begin
+        order_checks++;
+        if (c != expected) begin
+          order_misses++;
+          $display("cycle %0d: class %0d replayed ahead of class %0d, which waited longer", cycle, c, expected);
+        end
+      end
+    end
+
+    // new flits since the last replayed flit
+    // While another engine waits, the count runs on from each replayed grant and the next replay
+    // follows 15 new flits. The next flit of a lone engine's packet follows at most 15 new flits and
+    // the 2 granted in its own FETCH and HOLD steps.
+    if (guard_watch && gap_open && gap_idle == 0) begin
+      expected_gap = -1;
+      shortest_gap = 15;
+      if (gap_others_waiting) expected_gap = 15;
+      else if (gap_class == c && !gap_tail) expected_gap = 17;
+      if (expected_gap >= 0) begin
+        gap_checks++;
+        if (gap_new < shortest_gap || gap_new > expected_gap) begin
+          gap_misses++;
+          $display("cycle %0d: class %0d replayed flit after %0d new flits, the guard gives %0d to %0d", cycle, c,
+                   gap_new, shortest_gap, expected_gap);
+        end
+      end
+    end
+
+    mark_count_at_replay[c] = new_since_mark;
+    if (replay_left[c] > 0) replay_left[c]--;
+    replay_link_cycle[c] = cycle;
+    replay_since[c] = cycle;
+    replay_allowance[c] = 16 * replay_engines + 6;
+    replay_late[c] = 1'b0;
+    gap_open = guard_watch;
+    gap_new = 0;
+    gap_idle = 0;
+    gap_class = c;
+    gap_tail = dut_rt_tail;
+    gap_others_waiting = 1'b0;
+    for (int x = 0; x < CLASSES; x++) if (x != c && surely_ready(x, cycle - 2)) gap_others_waiting = 1'b1;
+  endfunction
+
   // one bench cycle, in the middle of each clk period
   always @(negedge clk) begin
     if (!core_sync3) begin
@@ -1455,6 +1642,7 @@
     end
     if (compare_core) compare_core_outputs();
     monitor_link();
+    watch_guard();
     drive_credits();
     run_fabric();
     drive_an();
@@ -4586,6 +4774,576 @@
     end
   endtask
 
+  // tiles of one lookup bank, and a pool outside it, so that replay lookups never wait behind new heads
+  function automatic int bank_tile(input int bank);
+    int tile;
+    tile = int'($urandom_range(TILES / 4 - 1)) * 4 + bank;
+    while (dest_used[tile] || tile == int'(core_tile)) tile = int'($urandom_range(TILES / 4 - 1)) * 4 + bank;
+    dest_used[tile] = 1'b1;
+    return tile;
+  endfunction
+
+  function automatic void pool_outside_bank(input int bank, input int size);
+    int tile;
+    dest_pool.delete();
+    while (dest_pool.size() < size) begin
+      tile = int'($urandom_range(TILES - 1));
+      if (dest_used[tile] || tile % 4 == bank) continue;
+      dest_used[tile] = 1'b1;
+      dest_pool.push_back(tile);
+    end
+  endfunction
+
+  // A waiting replay is granted within 16 x engines cycles, because the guard grants the oldest
+  // eligible engine at least every 16 grants. From its nack an engine is in READY after 11 cycles,
+  // one more when two engines look up in one bank, and a flit reaches the link 3 cycles after its grant.
+  function automatic void owe_replays(input int c, input int flits, input longint nack);
+    replay_left[c] += flits;
+    replay_since[c] = nack;
+    replay_allowance[c] = 16 * replay_engines + 13;
+    replay_late[c] = 1'b0;
+    replay_link_cycle[c] = -1;
+  endfunction
+
+  function automatic bit replays_owed();
+    return replay_left[0] + replay_left[1] + replay_left[2] + replay_left[3] != 0;
+  endfunction
+
+  task automatic wait_guard_replay(input int id, input int limit);
+    for (int i = 0; i < limit && packets[id].replays == 0; i++) wait_cycles(1);
+  endtask
+
+  task automatic restart_traffic(input int mask);
+    stop_traffic();
+    traffic(1'b1, mask);
+    wait_cycles(100);
+  endtask
+
+  // Packets of the replay classes to one tile lose their first copies, and one nack replays them
+  // all while new four-flit packets of the other classes keep the link full.
+  task automatic replay_burst(input int replay_mask, input int per_class, input int len);
+    int tile;
+    int ids[$];
+    int first;
+    int guard;
+    real rate;
+    restart_traffic(~replay_mask & 4'hF);
+    replay_engines = $countones(replay_mask);
+    tile = bank_tile(0);
+    for (int i = 0; i < per_class; i++) begin
+      for (int c = 0; c < CLASSES; c++) begin
+        if (!replay_mask[c]) continue;
+        ids.push_back(queue_packet(c, tile, len));
+        packets[ids[$]].lose_first = 1'b1;
+      end
+    end
+    foreach (ids[i]) wait_sent(ids[i], 400);
+    wait_cycles((len > 1) ? 40 : 4);
+
+    // every lost packet joins the chain of the first one sent
+    first = ids[0];
+    foreach (ids[i]) if (packets[ids[i]].link_cycle < packets[first].link_cycle) first = ids[i];
+    gap_open = 1'b0;
+    send_nack(first);
+    burst_nack_cycle = cycle + 1;
+    foreach (ids[i]) owe_replays(int'(packets[ids[i]].tc), len, burst_nack_cycle);
+    new_after = cycle;
+    guard_watch = 1'b1;
+
+    if (per_class > 1) begin
+      wait_cycles(20);
+      run_window(~replay_mask & 4'hF, 160, rate);
+      $display("link flits per cycle while replays wait: %0.4f", rate);
+      if (window_flits != window_cycles)
+        fail($sformatf("%0d flits in %0d cycles while replays wait", window_flits, window_cycles));
+    end
+
+    guard = 0;
+    while (replays_owed() && guard < 1500) begin
+      wait_cycles(1);
+      guard++;
+    end
+    guard_watch = 1'b0;
+    if (replays_owed())
+      fail($sformatf("replays still owed %0d cycles after the nack, classes %0d %0d %0d %0d", guard, replay_left[0],
+                     replay_left[1], replay_left[2], replay_left[3]));
+    for (int c = 0; c < CLASSES; c++) replay_left[c] = 0;
+  endtask
+
+  // class c spends its credit, the last packet going to one tile, and gets none back
+  task automatic starve_credit(input int c, input int filler, input int tile, input bit lose, output int id);
+    int count;
+    int guard;
+    guard = 0;
+    while ((router_free[c] != int'(core_credit[8 * c +: 6]) || credit_due[c].size() != 0) && guard < 200) begin
+      wait_cycles(1);
+      guard++;
+    end
+    credit_hold[c] = 1'b1;
+    count = router_free[c];
+    for (int i = 0; i < count - 1; i++) void'(queue_packet(c, filler, 1));
+    id = queue_packet(c, tile, 1);
+    packets[id].lose_first = lose;
+    wait_sent(id, 400);
+    if (router_free[c] != 0) fail($sformatf("class %0d keeps %0d credits", c, router_free[c]));
+  endtask
+
+  function automatic int link_at(input longint at);
+    return link_history[at % 64];
+  endfunction
+
+  function automatic bit new_flits_until(input longint last, input int count);
+    for (longint at = last - count + 1; at <= last; at++)
+      if (link_at(at) < 0 || link_at(at) >= CLASSES) return 1'b0;
+    return 1'b1;
+  endfunction
+
+  task automatic wait_until_cycle(input longint at);
+    while (cycle <= at + 1) wait_cycles(1);
+  endtask
+
+  // held cycles that no replay can take
+  // Classes c and w wait without credit while class 2 sends, so the guard stays armed. Credit comes
+  // back to class c in cycle p, so its engine holds p+2. An ack sent in p-1 retires the slot at the
+  // end of p+1, so the engine holds p+2 from READY and p+3 from IDLE, while one sent in p-2 aborts it
+  // in p+1 and it holds p+2 alone. Class w gets its credit back for the cycle after the held ones.
+  task automatic hold_without_replay(input int c, input int w, input int ack_lead);
+    int x_id;
+    int w_id;
+    int guard;
+    int gap;
+    bit owed;
+    longint pulse;
+    longint first_new;
+    restart_traffic(4'h4);
+    ack_hold_tile = bank_tile(0);
+    starve_credit(c, dest_pool[c], ack_hold_tile, 1'b0, x_id);
+    guard = 0;
+    while (!ack_held && guard < 200) begin
+      wait_cycles(1);
+      guard++;
+    end
+    if (!ack_held) begin
+      fail($sformatf("the ack of the class %0d packet to be retired in a held cycle never arrives", c));
+      return;
+    end
+    starve_credit(w, dest_pool[w], bank_tile(0), 1'b1, w_id);
+    send_nack(x_id);
+    send_nack(w_id);
+    wait_cycles(80);
+
+    owed = packets[x_id].replays == 0 && packets[w_id].replays == 0;
+    pulse = cycle + 20;
+    gap = (ack_lead == 1) ? 2 : 1;
+    held_ack.due = 32'(pulse - ack_lead);
+    an_queue.push_front(held_ack);
+    ack_held = 1'b0;
+    ack_hold_tile = -1;
+    credit_pulse_at[c] = pulse;
+    credit_pulse_at[w] = pulse + gap;
+    wait_until_cycle(pulse + 12);
+    credit_pulse_at[c] = -1;
+    credit_pulse_at[w] = -1;
+
+    // both replays owed and only new flits granted from p-22 to p+1, so N is 15, and the first new
+    // flit after the held cycles was staged in time to be eligible in them
+    first_new = pulse + 5;
+    while (first_new < pulse + 12 && (link_at(first_new) < 0 || link_at(first_new) >= CLASSES)) first_new++;
+    if (!owed || !new_flits_until(pulse + 4, 24) || link_accepted[first_new % 64] < 0
+        || link_accepted[first_new % 64] > pulse) begin
+      $display("cycle %0d: class %0d hold without a replay not reached", cycle, c);
+    end else begin
+      held_without_grant += gap;
+      for (longint at = pulse + 5; at < pulse + 5 + gap; at++) begin
+        if (link_at(at) >= 0)
+          fail($sformatf("class %0d flit on the router link in cycle %0d, 3 cycles after a cycle that class %0d holds without an eligible replay",
+                         link_at(at) % CLASSES, at, c));
+      end
+      if (link_at(pulse + 5 + gap) != CLASSES + w)
+        fail($sformatf("the class %0d replay is not on the link in cycle %0d, the first cycle after the held ones, so N did not stay at 15",
+                       w, pulse + 5 + gap));
+      if (link_at(pulse + 6 + gap) != 2)
+        fail($sformatf("class 2 does not resume in cycle %0d after the class %0d replay", pulse + 6 + gap, w));
+    end
+    wait_guard_replay(w_id, 400);
+    if (packets[x_id].replays != 0) fail($sformatf("the class %0d replay retired by its ack reaches the link", c));
+    credit_hold[c] = 1'b0;
+    credit_hold[w] = 1'b0;
+  endtask
+
+  // a retransmission set waiting while the guard is armed
+  // Class w waits without credit and keeps N at 15, so once the class e slot waits from a+5, no new
+  // flit is granted apart from the 6 in its engine's own steps (IDLE to RETURN). The replayed head is
+  // in READY from a+11 and on the link by a+15.
+  task automatic armed_fresh_replay(input int e, input int w);
+    int e_id;
+    int w_id;
+    int new_flits;
+    longint nack_cycle;
+    longint head_cycle;
+    restart_traffic(4'h4);
+    starve_credit(w, dest_pool[w], bank_tile(0), 1'b1, w_id);
+    send_nack(w_id);
+    e_id = queue_packet(e, bank_tile(0), 1);
+    packets[e_id].lose_first = 1'b1;
+    wait_sent(e_id, 400);
+    wait_cycles(40);
+    send_nack(e_id);
+    nack_cycle = cycle + 1;
+    wait_until_cycle(nack_cycle + 20);
+
+    head_cycle = -1;
+    new_flits = 0;
+    for (longint at = nack_cycle + 8; at <= nack_cycle + 20 && head_cycle < 0; at++) begin
+      if (link_at(at) == CLASSES + e) head_cycle = at;
+      else if (link_at(at) >= 0 && link_at(at) < CLASSES) new_flits++;
+    end
+    if (packets[w_id].replays != 0) begin
+      $display("cycle %0d: class %0d retransmission set waiting in an armed cycle not reached", cycle, e);
+    end else begin
+      armed_fresh_checked++;
+      $display("armed guard: class %0d replayed head on the link %0d cycles after its nack, %0d new flits after its slot waits",
+               e, (head_cycle < 0) ? -1 : head_cycle - nack_cycle, new_flits);
+      if (new_flits > 6)
+        fail($sformatf("retry-first guard: %0d new flits reach the router link while the class %0d retransmission waits with N at 15, its engine's own steps allow 6",
+                       new_flits, e));
+      if (head_cycle < 0 || head_cycle > nack_cycle + 15)
+        fail($sformatf("retry-first guard: the class %0d replayed head, set waiting with N at 15, is not on the router link by cycle %0d, 15 cycles after its nack",
+                       e, nack_cycle + 15));
+    end
+    credit_hold[w] = 1'b0;
+    wait_guard_replay(w_id, 400);
+    if (packets[e_id].replays == 0) fail($sformatf("the class %0d replay is never sent", e));
+  endtask
+
+  // one class 0 retransmission behind a stream of one-flit packets
+  // P's slot waits from a+5, where a is the cycle of its nack on the an_ stream. Its engine needs
+  // IDLE, TRACKER, FETCH, HOLD, LOOKUP and RETURN, one cycle each, so new flits granted in a+5 to a+10
+  // are left out and at most 15 may follow. The last of these is granted in a+25 at the latest, and the
+  // tracker write of its tail ends in a+27, so the engine's steps take a+28 to a+32 and the head is
+  // granted in a+33 and on the link in a+36. A lookup that arrivals take from the engine is issued
+  // within 16 cycles, which puts an engine that its own class does not delay on the link by a+30.
+  task automatic retransmission_behind_stream(input int stream_class);
+    int id;
+    restart_traffic(1 << stream_class);
+    id = queue_packet(0, bank_tile(0), 1);
+    packets[id].corrupt_first = 1'b1;
+    wait_nack = -1;
+    wait_head = -1;
+    wait_new = 0;
+    stream_gaps = 0;
+    wait_id = id;
+    wait_guard_replay(id, 800);
+    wait_id = -1;
+    stop_traffic();
+
+    $display("class %0d stream: class 0 replayed head on the link %0d cycles after its nack, %0d new flits ahead of it after the engine's own steps",
+             stream_class, (wait_head < 0) ? -1 : wait_head - wait_nack, wait_new);
+    if (wait_nack < 0) begin
+      fail($sformatf("the nack of the class 0 packet behind the class %0d stream never reaches the port", stream_class));
+    end else if (stream_gaps != 0) begin
+      fail($sformatf("the class %0d stream leaves %0d link cycles empty around the nack, so the guard is not tested",
+                     stream_class, stream_gaps));
+    end else begin
+      if (wait_new > 15)
+        fail($sformatf("retry-first guard: %0d new flits reach the router link ahead of the class 0 replayed head behind the class %0d stream, at most 15 while a retransmission waits beyond its engine's own steps",
+                       wait_new, stream_class));
+      if (wait_head < 0 || wait_head - wait_nack > 36)
+        fail($sformatf("retry-first guard: the class 0 replayed head behind the class %0d stream is not on the router link by 36 cycles after its nack, its retransmission waits from its slot",
+                       stream_class));
+    end
+  endtask
+
+  // held pick after an engine enters READY as its head's slot is retired
+  // Cycle t is the first held cycle. Classes 0, 2 and 3 have full staging and no credit, and each of
+  // their grants from t-15 on follows a credit pulse two cycles ahead: 2, eight flits of class 0, 3,
+  // 2, 0, 3, 0 and 2, so N is 12 at t-3 and 15 at t. The class 0 slot is nacked in t-20 and waits from
+  // t-15, and its engine's log read waits behind the eight class 0 grants, so it is in LOOKUP in t-3,
+  // RETURN in t-2 and READY in t-1. The class 1 slot is nacked in t-13 and its engine is in READY from
+  // t-2. Class 0 is in the middle of a new packet whose third flit is its front in t-1 and t. The late
+  // ack of the class 0 slot's first copy is on the an_ stream in t-lead, so the slot is retired at the
+  // end of t-1 (lead 3) or of its RETURN cycle t-2 (lead 4). Either way t goes to class 1's replayed
+  // head, whose engine began its stay in READY first, N restarts and class 3's head follows in t+1.
+  function automatic bit head_at(input longint at);
+    return link_head_history[at % 64];
+  endfunction
+
+  function automatic string grant_seen(input longint at);
+    if (link_at(at) < 0) return "nothing";
+    if (link_at(at) >= CLASSES) return $sformatf("a class %0d replayed flit", link_at(at) - CLASSES);
+    return $sformatf("a class %0d new flit", link_at(at));
+  endfunction
+
+  function automatic an_record_t answer_for(input int id, input int kind, input longint due);
+    an_record_t record;
+    record = '0;
+    record.due = 32'(due);
+    record.kind = 2'(kind);
+    record.tc = packets[id].tc;
+    record.slot = packets[id].slot;
+    record.seq = packets[id].seq;
+    record.tile = packets[id].dest;
+    return record;
+  endfunction
+
+  task automatic held_pick_after_retired_entry(input int lead);
+    int planned [15] = '{2, 0, 0, 0, 0, 0, 0, 0, 0, 3, 2, 0, 3, 0, 2};
+    int retired_tile;
+    int replay_tile;
+    int retired_id;
+    int replay_id;
+    int spent_id;
+    int guard;
+    longint held;
+    bit reached;
+    string seen;
+    restart_traffic(4'h0);
+    pool_outside_bank(0, 4);
+    retired_tile = bank_tile(0);
+    replay_tile = bank_tile(0);
+
+    // classes 2, 3 and 0 spend their credit, the last class 0 packet with its ack held
+    // The held ack keeps T at that packet, so the other classes spend their credit first and the span
+    // stays under 127.
+    starve_credit(2, dest_pool[2], dest_pool[2], 1'b0, spent_id);
+    starve_credit(3, dest_pool[3], dest_pool[3], 1'b0, spent_id);
+    ack_hold_tile = retired_tile;
+    starve_credit(0, dest_pool[0], retired_tile, 1'b0, retired_id);
+    guard = 0;
+    while (!ack_held && guard < 200) begin
+      wait_cycles(1);
+      guard++;
+    end
+    if (!ack_held) fail("the ack of the class 0 packet to be retired on its entry to READY never arrives");
+
+    // the class 1 packet whose first copy is lost
+    replay_id = queue_packet(1, replay_tile, 1);
+    packets[replay_id].lose_first = 1'b1;
+    wait_sent(replay_id, 400);
+
+    // four-flit packets of class 0 and one-flit packets of classes 2 and 3 fill their staging
+    for (int i = 0; i < 4; i++) void'(queue_packet(0, dest_pool[0], 4));
+    for (int i = 0; i < 12; i++) begin
+      void'(queue_packet(2, dest_pool[2], 1));
+      void'(queue_packet(3, dest_pool[3], 1));
+    end
+    guard = 0;
+    while ((dut_ce_ready[0] || dut_ce_ready[2] || dut_ce_ready[3] || transit.size() != 0 || an_queue.size() != 0
+            || router_free[1] != int'(core_credit[13:8])) && guard < 400) begin
+      wait_cycles(1);
+      guard++;
+    end
+    wait_cycles(20);
+
+    // answers and credit pulses, all relative to t
+    held = cycle + 40;
+    an_queue.push_front(answer_for(retired_id, 1, held - 20));
+    an_queue.push_front(answer_for(replay_id, 1, held - 13));
+    held_ack.due = 32'(held - lead);
+    an_queue.push_front(held_ack);
+    ack_held = 1'b0;
+    ack_hold_tile = -1;
+    for (longint at = held - 16; at <= held - 9; at++) credit_pulses[0].push_back(at);
+    credit_pulses[0].push_back(held - 6);
+    credit_pulses[0].push_back(held - 4);
+    credit_pulses[0].push_back(held - 2);
+    credit_pulses[2].push_back(held - 17);
+    credit_pulses[2].push_back(held - 7);
+    credit_pulses[2].push_back(held - 3);
+    credit_pulses[3].push_back(held - 8);
+    credit_pulses[3].push_back(held - 5);
+    credit_pulses[3].push_back(held - 1);
+    wait_until_cycle(held + 6);
+    for (int c = 0; c < CLASSES; c++) credit_hold[c] = 1'b0;
+
+    // the stimulus as seen at the ports, grants three cycles ahead of the link
+    reached = an_history[(held - 20) % 64] == 256 + int'(packets[retired_id].slot)
+              && an_history[(held - 13) % 64] == 256 + 64 + int'(packets[replay_id].slot)
+              && an_history[(held - lead) % 64] == int'(packets[retired_id].slot);
+    seen = "";
+    for (int i = 0; i < 15; i++) begin
+      if (link_at(held - 12 + i) != planned[i]) reached = 1'b0;
+      seen = {seen, $sformatf(" %0d", link_at(held - 12 + i))};
+    end
+    if (!reached) begin
+      fail($sformatf("held pick after an entry to READY with a retired slot, ack lead %0d, not reached: the grants from t-15 are link classes%s, planned 2 0 0 0 0 0 0 0 0 3 2 0 3 0 2",
+                     lead, seen));
+    end else begin
+      $display("held pick after an entry to READY with a retired slot, ack lead %0d: t is cycle %0d, link classes from t+3 (4 and up replayed) %0d %0d, ce_ready in t+1 %04b",
+               lead, held, link_at(held + 3), link_at(held + 4), ready_history[(held + 1) % 64]);
+      if (link_at(held + 3) != CLASSES + 1 || !head_at(held + 3))
+        fail($sformatf("retry-first guard: the held cycle %0d, with class 1's engine in READY from t-2 and class 0's from t-1, grants %s; it goes to class 1's replayed head, whose engine began its stay in READY earliest (Castine-INJ interface, Grant, Stepping B)",
+                       held, grant_seen(held + 3)));
+      if (!ready_history[(held + 1) % 64][3])
+        fail($sformatf("retry-first guard: ce_ready[3] is 0 in cycle %0d, after the held cycle; a replayed grant in t restarts N, so t+1 is not held and class 3's head is granted (Castine-INJ interface, Grant, Stepping B)",
+                       held + 1));
+      if (link_at(held + 4) != 3 || !head_at(held + 4))
+        fail($sformatf("retry-first guard: cycle %0d after the held cycle grants %s, not class 3's new head; a replayed grant in t restarts N, so t+1 is not held",
+                       held + 1, grant_seen(held + 4)));
+    end
+    wait_guard_replay(replay_id, 400);
+    if (packets[replay_id].replays == 0) fail("the class 1 replay of the held pick is never sent");
+    if (packets[retired_id].replays != 0) fail("the class 0 replay whose slot was retired on its entry to READY reaches the link");
+  endtask
+
+  task automatic test_guard();
+    int x_tile;
+    int y_tile;
+    int w_tile;
+    int x_id;
+    int y_id;
+    int w_id;
+    int id;
+    int guard;
+    longint nack_cycle;
+    longint credit_cycle;
+    int stream_pool[$];
+    watchdog_cycles = 40000;
+    guard_test = 1'b1;
+    power_up(make_tile(14, 6));
+    set_fabric_delay(4, 10);
+    ack_delay_min = 2;
+    ack_delay_max = 4;
+    gen_len_min = 4;
+    gen_len_max = 4;
+    pool_outside_bank(0, 8);
+
+    // two engines at a time, each class in turn, then one engine with a four-flit packet
+    replay_burst(4'h3, 6, 1);
+    replay_burst(4'hC, 6, 1);
+    replay_burst(4'h1, 1, 4);
+    $display("guard: %0d gaps checked, %0d misses; %0d picks checked, %0d misses", gap_checks, gap_misses,
+             order_checks, order_misses);
+    if (gap_checks < 20) fail($sformatf("only %0d gaps between replayed flits were checked", gap_checks));
+    if (gap_misses != 0) fail($sformatf("%0d of %0d gaps between replayed flits break the guard count", gap_misses, gap_checks));
+    if (order_checks < 20) fail($sformatf("only %0d replay picks were checked", order_checks));
+    if (order_misses != 0) fail($sformatf("%0d of %0d replay picks pass over an older engine", order_misses, order_checks));
+
+    // a replay that stops waiting without its grant restarts the count
+    // X has no credit and is retired by its held ack while the guard is armed, so the count of Y
+    // starts from 0 and Y waits behind at least 15 new flits.
+    restart_traffic(4'hC);
+    x_tile = bank_tile(0);
+    y_tile = bank_tile(0);
+    w_tile = bank_tile(0);
+    ack_hold_tile = x_tile;
+    starve_credit(0, dest_pool[0], x_tile, 1'b0, x_id);
+    guard = 0;
+    while (!ack_held && guard < 200) begin
+      wait_cycles(1);
+      guard++;
+    end
+    if (!ack_held) fail("the ack of the packet to be aborted never arrives");
+    send_nack(x_id);
+    wait_cycles(80);
+    held_ack.due = 32'(cycle + 1);
+    an_queue.push_front(held_ack);
+    ack_held = 1'b0;
+    ack_hold_tile = -1;
+    wait_cycles(20);
+    y_id = queue_packet(1, y_tile, 1);
+    packets[y_id].lose_first = 1'b1;
+    wait_sent(y_id, 400);
+    wait_cycles(10);
+    send_nack(y_id);
+    nack_cycle = cycle + 1;
+    burst_nack_cycle = nack_cycle;
+    gap_open = 1'b0;
+    mark_cycle = nack_cycle + 6;
+    new_since_mark = 0;
+    replay_engines = 1;
+    owe_replays(1, 1, nack_cycle);
+    new_after = cycle;
+    guard_watch = 1'b1;
+    wait_guard_replay(y_id, 800);
+    guard_watch = 1'b0;
+    replay_left[1] = 0;
+    $display("aborted replay: %0d new flits between the next nack and its replay", mark_count_at_replay[1]);
+    if (packets[x_id].replays != 0) fail("the replay retired by its ack reaches the link");
+    if (packets[y_id].replays == 0) fail("the class 1 packet is never replayed");
+    else if (mark_count_at_replay[1] < 15)
+      fail($sformatf("%0d new flits ahead of the replay after the aborted one, the count restarts at 0",
+                     mark_count_at_replay[1]));
+    credit_hold[0] = 1'b0;
+    $display("guard: longest replay wait %0d cycles, longest new-flit wait %0d cycles over %0d flits",
+             replay_wait_max, new_wait_max, new_waits_checked);
+    if (replay_bound_misses != 0) fail($sformatf("%0d replayed flits owed past the bound", replay_bound_misses));
+    if (new_waits_checked < 200) fail($sformatf("only %0d new flits were timed", new_waits_checked));
+    if (new_bound_misses != 0) fail($sformatf("%0d new flits waited more than 4 cycles once eligible", new_bound_misses));
+
+    // an armed guard waits for credit, then grants the replay first
+    starve_credit(1, dest_pool[1], w_tile, 1'b1, w_id);
+    wait_cycles(4);
+    send_nack(w_id);
+    wait_cycles(80);
+    credit_hold[1] = 1'b0;
+    guard = 0;
+    do begin
+      @(negedge clk);
+      #0.1;
+      guard++;
+    end while (!rt_credit[1] && guard < 100);
+    credit_cycle = cycle;
+    wait_guard_replay(w_id, 800);
+    $display("armed guard: credit returned in cycle %0d, replay on the link in cycle %0d", credit_cycle,
+             replay_link_cycle[1]);
+    if (packets[w_id].replays == 0) fail("the replay held for credit is never sent");
+    else if (replay_link_cycle[1] != credit_cycle + 5)
+      fail($sformatf("the replay held for credit reaches the link %0d cycles after the credit, the armed guard gives 5",
+                     replay_link_cycle[1] - credit_cycle));
+
+    // held cycles without a grant, and retransmissions set waiting while armed
+    hold_without_replay(0, 1, 1);
+    hold_without_replay(1, 3, 2);
+    hold_without_replay(3, 0, 1);
+    hold_without_replay(0, 3, 2);
+    armed_fresh_replay(3, 1);
+    armed_fresh_replay(0, 3);
+    armed_fresh_replay(1, 0);
+    $display("guard: %0d held cycles without a grant, %0d retransmissions set waiting while armed",
+             held_without_grant, armed_fresh_checked);
+    if (held_without_grant == 0) fail("no held cycle without an eligible replay was reached");
+    if (armed_fresh_checked == 0) fail("no retransmission set waiting while the guard is armed was reached");
+
+    // retransmissions behind a one-flit stream, with the credit word loaded by a core reset
+    reg_write(ADDR_TIMEOUT, 0);
+    reg_write(ADDR_RETRY, 7);
+    reg_write(ADDR_CREDIT, credit_word(63, 63, 63, 63));
+    drained_core_reset();
+    settle_routes();
+    gen_len_min = 1;
+    gen_len_max = 1;
+    retransmission_behind_stream(0);
+    stream_pool = dest_pool;
+    dest_pool.delete();
+    for (int i = 0; i < 8; i++) dest_pool.push_back(bank_tile(0));
+    retransmission_behind_stream(1);
+    dest_pool = stream_pool;
+
+    // idle head latency and a full recompute
+    stop_traffic();
+    latency_run = 1'b1;
+    for (int i = 0; i < 8; i++) begin
+      guard = 0;
+      while ((!port_idle_for(-1) || cycle - last_link_cycle < 12) && guard < 1000) begin
+        wait_cycles(4);
+        guard++;
+      end
+      id = queue_packet(i % 4, int'($urandom_range(TILES - 1)), int'($urandom_range(4, 1)));
+      wait_sent(id, 400);
+    end
+    latency_run = 1'b0;
+    $display("idle head latency %0d cycles over %0d heads", idle_latency_max, idle_latency_samples);
+    if (idle_latency_samples < 6) fail($sformatf("only %0d idle latency samples", idle_latency_samples));
+    command(CMD_RECOMPUTE);
+    settle_routes();
+
+    // held pick against an engine whose slot is retired as it enters READY
+    held_pick_after_retired_entry(3);
+    held_pick_after_retired_entry(4);
+    finish_run();
+  endtask
+
   initial begin
     void'($value$plusargs("test=%s", test_name));
     void'($value$plusargs("seed=%d", seed));
@@ -4603,6 +5361,7 @@
       "review": test_review();
       "credit_reset": test_credit_reset();
       "resync_floor": test_resync_floor();
+      "guard": test_guard();
       default: fail($sformatf("unknown test %s", test_name));
     endcase
     $display("%0d cycles, %0d mismatches, %0d errors", cycle, mismatches, errors);
