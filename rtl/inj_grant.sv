module inj_grant (
  input  logic         clk,
  input  logic         reset,
  input  logic         core_start,

  input  logic [23:0]  cfg_credit_load,
  input  logic [3:0]   rt_credit,
  input  logic         command_init,
  input  logic         command_drain,
  input  logic         command_resume,
  input  logic         epoch_change,

  input  logic [3:0]   front_head,
  input  logic [3:0]   front_last,
  input  logic [39:0]  front_dest,
  input  logic [3:0]   front_old_next,
  input  logic [3:0]   front_head_next,
  input  logic [3:0]   front_dropping_next,
  input  logic [3:0]   front_routed_next,
  input  logic [3:0]   front_held_next,
  input  logic [3:0]   dropped_head,
  input  logic [7:0]   stage_count_next,

  input  logic [3:0]   slots_ok_next,
  input  logic [3:0]   log_ok_next,
  input  logic         span_ok_next,
  input  logic [3:0]   replay_ready,
  input  logic [3:0]   replay_ready_next,
  input  logic [3:0]   replay_entering,
  input  logic [3:0]   replay_first,
  input  logic [3:0]   replay_first_next,
  input  logic [3:0]   replay_last,
  input  logic         tracker_empty,

  output logic         routes_ok_next,
  output logic [3:0]   grant_new_next,
  output logic         grant_valid,
  output logic [1:0]   grant_class,
  output logic         grant_replay,
  output logic [3:0]   grant_new,
  output logic [3:0]   grant_retry,
  output logic         grant_head,
  output logic         grant_tail,
  output logic [9:0]   grant_dest,

  output logic         draining,
  output logic         idle,
  output logic [15:0]  dropped
);

  logic        routes_ok;
  logic [5:0]  credit [4];
  logic [5:0]  credit_loaded [4];
  logic [3:0]  credit_return;
  logic [1:0]  pointer;
  logic [3:0]  new_middle;
  logic [3:0]  replay_middle;
  logic [5:0]  replay_age;
  logic [2:0]  grant_history;

  // kept for the stepping B guard, which reads it; the base arbiter does not
  /* verilator lint_off UNUSEDSIGNAL */
  (* keep *) logic retransmit_waiting;
  /* verilator lint_on UNUSEDSIGNAL */

  // next-cycle state seen by the arbiter
  logic        draining_next;
  logic [5:0]  credit_next [4];
  logic [3:0]  new_middle_next;
  logic [3:0]  replay_middle_next;
  logic [1:0]  pointer_next;
  logic [5:0]  replay_age_next;

  // no commit can land while INIT runs, so this copy of ROUTES also stands for INIT not running
  assign routes_ok_next = !command_init && (routes_ok || epoch_change);
  assign draining_next = command_drain || (draining && !command_resume);
  assign pointer_next = (grant_valid && !grant_replay) ? grant_class + 2'd1 : pointer;

  // a grant of class c also sets grant_class to c, so its tail flag is read from the class itself
  for (genvar c = 0; c < 4; c++) begin : g_class
    assign credit_next[c] = credit[c] - {5'd0, grant_new[c] || grant_retry[c]} + {5'd0, credit_return[c]};
    assign new_middle_next[c] = grant_new[c] ? !front_last[c] : new_middle[c];
    assign replay_middle_next[c] = grant_retry[c] ? !replay_last[c] : replay_middle[c];
  end

  // age order of engines in READY, one bit per pair: set when the lower class is older
  // Every entry to READY is recorded, also one whose head's slot is retired in that cycle and which
  // is therefore not eligible, so that the order of engines in READY is always the order in which
  // they began their stays there.
  function automatic int pair_index(input int low, input int high);
    pair_index = (low == 0) ? high - 1 : low + high;
  endfunction

  logic [3:0] entering_ready;

  assign entering_ready = replay_entering;

  always_comb begin
    for (int low = 0; low < 3; low++) begin
      for (int high = low + 1; high < 4; high++) begin
        if (entering_ready[low])
          replay_age_next[pair_index(low, high)] = entering_ready[high];
        else if (entering_ready[high])
          replay_age_next[pair_index(low, high)] = 1'b1;
        else
          replay_age_next[pair_index(low, high)] = replay_age[pair_index(low, high)];
      end
    end
  end

  // credit for the cycle after next, one flop for each outcome of the next grant
  logic [3:0] credit_kept_ok;
  logic [3:0] credit_granted_ok;
  logic [3:0] credit_ok;

  logic [3:0][5:0] credit_start;

  for (genvar c = 0; c < 4; c++) begin : g_credit
    assign credit_start[c] = core_start ? cfg_credit_load[6*c +: 6] : credit_next[c];
    assign credit_ok[c] = (grant_new[c] || grant_retry[c]) ? credit_granted_ok[c] : credit_kept_ok[c];
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      credit_kept_ok <= '0;
      credit_granted_ok <= '0;
    end else begin
      for (int c = 0; c < 4; c++) begin
        credit_kept_ok[c] <= (credit_start[c] + {5'd0, rt_credit[c]}) != 6'd0;
        credit_granted_ok[c] <= (credit_start[c] + {5'd0, rt_credit[c]} - 6'd1) != 6'd0;
      end
    end
  end

  // eligibility
  // A body flit is decided by flops, this cycle's grant and the commands. A head also waits for
  // its header, list and retry flags, which settle late, so they join in one gate ahead of the
  // arbiter.
  logic [3:0] class_open;
  logic [3:0] body_eligible;
  logic [3:0] head_waiting;
  logic [3:0] head_cleared;
  logic [3:0] new_eligible;
  logic [3:0] replay_eligible;

  for (genvar c = 0; c < 4; c++) begin : g_eligible
    assign class_open[c] = routes_ok_next && !replay_middle_next[c] && credit_ok[c] && front_old_next[c];
    assign body_eligible[c] = class_open[c] && !front_head_next[c] && !front_dropping_next[c];
    assign head_waiting[c] = class_open[c] && front_head_next[c];
    assign head_cleared[c] = front_routed_next[c] && !front_held_next[c]
                             && slots_ok_next[c] && log_ok_next[c] && span_ok_next;
    assign new_eligible[c] = body_eligible[c] || (head_waiting[c] && head_cleared[c]);
    assign replay_eligible[c] = routes_ok_next && replay_ready_next[c] && credit_ok[c]
                                && (!replay_first_next[c] || !new_middle_next[c]);
  end

  // arbiter: new flits round robin, replays oldest first
  // ahead[c][d] is set when class d comes before class c in the order from the pointer
  logic [3:0][1:0] rank;
  logic [3:0][3:0] ahead;

  for (genvar c = 0; c < 4; c++) begin : g_rank
    assign rank[c] = 2'(c) - pointer_next;
    for (genvar d = 0; d < 4; d++) begin : g_ahead
      assign ahead[c][d] = (rank[d] < rank[c]);
    end
  end

  logic [3:0] new_pick;
  logic [3:0] replay_pick;
  logic       new_any;
  logic       replay_any;

  for (genvar c = 0; c < 4; c++) begin : g_pick
    assign new_pick[c] = new_eligible[c] && !(|(new_eligible & ahead[c]));
  end

  assign new_any = |new_eligible;

  // age order for the replay pick
  // Two eligible engines are both in READY in the next cycle, so for the pick an engine enters
  // READY exactly when it is not in READY now, and the age order is found from flops alone.
  logic [5:0] replay_age_pick;

  always_comb begin
    for (int low = 0; low < 3; low++) begin
      for (int high = low + 1; high < 4; high++) begin
        if (!replay_ready[low])
          replay_age_pick[pair_index(low, high)] = !replay_ready[high];
        else if (!replay_ready[high])
          replay_age_pick[pair_index(low, high)] = 1'b1;
        else
          replay_age_pick[pair_index(low, high)] = replay_age[pair_index(low, high)];
      end
    end
  end

  always_comb begin
    replay_pick = '0;
    for (int c = 0; c < 4; c++) begin
      replay_pick[c] = replay_eligible[c];
      for (int d = 0; d < 4; d++) begin
        if (d < c && replay_eligible[d] && replay_age_pick[pair_index(d, c)])
          replay_pick[c] = 1'b0;
        if (d > c && replay_eligible[d] && !replay_age_pick[pair_index(c, d)])
          replay_pick[c] = 1'b0;
      end
    end
    replay_any = |replay_eligible;
  end

  logic [3:0] pick;
  logic [1:0] pick_class;

  assign grant_new_next = new_pick;
  assign pick = new_any ? new_pick : replay_pick;

  always_comb begin
    pick_class = '0;
    for (int c = 0; c < 4; c++)
      if (pick[c])
        pick_class = 2'(c);
  end

  // grant_class may hold a class while no grant is made, and then nothing reads it
  always_ff @(posedge clk) begin
    if (reset) begin
      grant_valid <= 1'b0;
      grant_class <= '0;
      grant_replay <= 1'b0;
      grant_new <= '0;
      grant_retry <= '0;
      pointer <= '0;
      new_middle <= '0;
      replay_middle <= '0;
      replay_age <= '0;
      retransmit_waiting <= 1'b0;
      routes_ok <= 1'b0;
      draining <= 1'b0;
    end else begin
      grant_valid <= new_any || replay_any;
      grant_class <= pick_class;
      grant_replay <= !new_any && replay_any;
      grant_new <= new_pick;
      grant_retry <= new_any ? 4'd0 : replay_pick;
      pointer <= pointer_next;
      new_middle <= new_middle_next;
      replay_middle <= replay_middle_next;
      replay_age <= replay_age_next;
      retransmit_waiting <= |replay_ready_next;
      routes_ok <= routes_ok_next;
      draining <= draining_next;
    end
  end

  // granted flit
  assign grant_head = grant_replay ? replay_first[grant_class] : front_head[grant_class];
  assign grant_tail = grant_replay ? replay_last[grant_class] : front_last[grant_class];
  assign grant_dest = front_dest[10*grant_class +: 10];

  // credits
  always_ff @(posedge clk) begin
    if (reset) begin
      credit_return <= '0;
      for (int c = 0; c < 4; c++) begin
        credit[c] <= '0;
        credit_loaded[c] <= '0;
      end
    end else begin
      credit_return <= rt_credit;
      for (int c = 0; c < 4; c++) begin
        if (core_start) begin
          credit[c] <= cfg_credit_load[6*c +: 6];
          credit_loaded[c] <= cfg_credit_load[6*c +: 6];
        end else begin
          credit[c] <= credit_next[c];
        end
      end
    end
  end

  // status
  logic credits_home;

  always_comb begin
    credits_home = 1'b1;
    for (int c = 0; c < 4; c++)
      if (credit[c] != credit_loaded[c])
        credits_home = 1'b0;
  end

  logic staged;

  assign idle = !staged && tracker_empty && credits_home && (grant_history == 3'd0);

  always_ff @(posedge clk) begin
    if (reset) begin
      staged <= 1'b0;
      grant_history <= '0;
      dropped <= '0;
    end else begin
      staged <= |stage_count_next;
      grant_history <= {grant_history[1:0], grant_valid};
      dropped <= dropped + 16'(dropped_head[0]) + 16'(dropped_head[1]) + 16'(dropped_head[2]) + 16'(dropped_head[3]);
    end
  end

endmodule
