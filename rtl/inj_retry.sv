module inj_retry (
  input  logic          clk,
  input  logic          reset,
  input  logic          test_mode,

  input  logic          an_valid,
  input  logic [1:0]    an_type,
  input  logic [1:0]    an_tc,
  input  logic [5:0]    an_slot,
  input  logic [7:0]    an_seq,
  input  logic [9:0]    an_tile,

  input  logic [3:0]    cfg_timeout,
  input  logic [2:0]    cfg_retry_limit,
  input  logic          command_init,
  input  logic          command_clear,
  input  logic [7:0]    epoch,
  input  logic          epoch_change,

  input  logic          grant_valid,
  input  logic [1:0]    grant_class,
  input  logic          grant_replay,
  input  logic [3:0]    grant_new,
  input  logic [3:0]    grant_retry,
  input  logic          grant_head,
  input  logic          grant_tail,
  input  logic [9:0]    grant_dest,
  input  logic [7:0]    new_seq,
  input  logic [63:0]   new_seq_word,
  input  logic [2:0]    new_seq_lane,
  input  logic          new_seq_forward,
  input  logic [7:0]    new_seq_forward_value,
  input  logic [255:0]  flit_data,
  input  logic [3:0]    front_head,
  input  logic [39:0]   front_dest,

  input  logic [3:0]    replay_issued,
  input  logic [255:0]  replay_lookup_header,
  input  logic [3:0]    replay_current,
  input  logic [3:0]    replay_void,
  output logic [3:0]    replay_request,
  output logic [39:0]   replay_request_dest,

  output logic [3:0]    slots_ok_next,
  output logic [3:0]    log_ok_next,
  output logic          span_ok_next,
  output logic [3:0]    replay_ready,
  output logic [3:0]    replay_ready_next,
  output logic [3:0]    replay_entering,
  output logic [3:0]    replay_first,
  output logic [3:0]    replay_first_next,
  output logic [3:0]    replay_last,
  output logic [3:0]    replay_list_valid_next,
  output logic [39:0]   replay_list_dest_next,
  output logic [3:0]    resync_sent_next,
  output logic [39:0]   resync_dest_next,
  output logic [3:0]    resync_far_next,
  output logic          tracker_empty,

  output logic [5:0]    new_slot,
  output logic          new_sync,
  output logic [1023:0] replay_data,
  output logic [255:0]  replay_route,
  output logic [23:0]   replay_slot,
  output logic [31:0]   replay_seq,
  output logic [39:0]   replay_dest,

  output logic [7:0]    outstanding,
  output logic [15:0]   retransmitted,
  output logic [15:0]   abandons,
  output logic [25:0]   abandon_info,
  output logic          abandoned_flag,
  output logic          resync_lost_flag
);

  localparam logic [2:0] IDLE    = 3'd0;
  localparam logic [2:0] TRACKER = 3'd1;
  localparam logic [2:0] FETCH   = 3'd2;
  localparam logic [2:0] HOLD    = 3'd3;
  localparam logic [2:0] LOOKUP  = 3'd4;
  localparam logic [2:0] RETURN  = 3'd5;
  localparam logic [2:0] READY   = 3'd6;

  // tracker slot flops, index class * 64 + slot
  logic [255:0] slot_valid;
  logic [255:0] slot_complete;
  logic [255:0] slot_failed;
  logic [255:0] slot_waiting;
  logic [255:0] slot_sync;
  logic [9:0]   slot_dest [256];
  logic [7:0]   slot_seq [256];
  logic [1:0]   slot_length [256];
  logic [255:0][2:0] slot_retry;
  logic [255:0][3:0] slot_age;
  logic [255:0][1:0] slot_list;

  logic [7:0]   span_head;
  logic [7:0]   span_tail;
  logic         span_busy;
  logic [7:0]   span_head_next;
  logic [7:0]   span_tail_next;

  // per-class slot and log pointers
  logic [3:0][5:0] alloc_pointer;
  logic [3:0][5:0] oldest_pointer;
  logic [3:0][6:0] slots_in_use;
  logic [3:0][7:0] log_pointer;
  logic [3:0][8:0] log_count;
  logic [3:0][1:0] packet_index;
  logic [3:0][9:0] packet_dest;
  logic [3:0][7:0] packet_seq;
  logic [3:0][7:0] packet_start;

  // replay engines
  logic [3:0][2:0] engine_state;
  logic [3:0][5:0] engine_slot;
  logic [3:0][1:0] engine_index;
  logic [3:0][1:0] engine_length;
  logic [3:0][9:0] engine_dest;
  logic [3:0][7:0] engine_seq;
  logic [3:0][7:0] engine_start;
  logic [3:0]   engine_tracker_read;

  // granted flit
  logic         new_grant;
  logic         new_head;
  logic         new_tail;

  assign new_grant = grant_valid && !grant_replay;
  assign new_head = new_grant && grant_head;
  assign new_tail = new_grant && grant_tail;
  assign new_slot = grant_head ? alloc_pointer[grant_class] : alloc_pointer[grant_class] - 6'd1;

  // per-class grant terms from the one-hot grant, so the slot decodes wait for no class select
  logic [3:0]   head_granted;
  logic [3:0]   tail_granted;

  assign head_granted = grant_new & front_head;
  assign tail_granted = grant_new & {4{grant_tail}};

  // late slot fields
  // A new head's sequence number arrives a cycle after its grant. Its destination and sync bit are
  // written in that cycle too, from flops, to keep grant_dest and new_sync off the 256 slots.
  // Readers of the slot in that cycle take late_dest and new_seq.
  logic         late_write;
  logic [7:0]   late_index;
  logic [255:0] late_select;
  logic [9:0]   late_dest;
  logic [3:0][9:0] late_dest_copy;
  logic [3:0]   late_sync;

  always_ff @(posedge clk) begin
    if (reset)
      late_write <= 1'b0;
    else
      late_write <= new_head;
  end

  always_ff @(posedge clk) begin
    late_index <= {grant_class, alloc_pointer[grant_class]};
    late_dest <= grant_dest;
  end

  // Flops copied per class are written by one kept process each, because synthesis merges
  // identical flops and the copies exist only to split the load over the four classes.
  for (genvar c = 0; c < 4; c++) begin : g_late_copy
    (* keep *) always_ff @(posedge clk) begin
      late_dest_copy[c] <= grant_dest;
      late_sync[c] <= new_sync;
    end
  end

  // ack and nack records
  // A record is compared with its slot's fields one cycle after it arrives and acted on in the next,
  // so the 256-way select of the slot's destination and sequence number stays off the retire and
  // trigger logic. A new head that takes the slot in the compare cycle drops the record.
  logic         record_valid;
  logic         record_nack;
  logic [7:0]   record_index;
  logic [7:0]   record_seq;
  logic [9:0]   record_tile;
  logic         record_taken;
  logic         match_valid;
  logic [7:0]   match_index;
  logic [255:0] match_select;
  // the record's slot is kept one-hot as well, so its destination and number are read by an
  // AND-OR tree instead of a 256-way select tree on the index
  logic [255:0] record_select;
  logic         ack_retire;
  logic         ack_live;

  logic [3:0]   match_nack;
  logic [3:0]   match_fields;

  always_ff @(posedge clk) begin
    if (reset) begin
      record_valid <= 1'b0;
      match_valid <= 1'b0;
      match_select <= '0;
    end else begin
      record_valid <= an_valid && !an_type[1];
      match_valid <= record_valid;
      match_select <= record_valid ? record_select : 256'd0;
    end
  end

  always_ff @(posedge clk) begin
    record_nack <= an_type[0];
    record_index <= {an_tc, an_slot};
    for (int i = 0; i < 256; i++)
      record_select[i] <= ({an_tc, an_slot} == 8'(i));
    record_seq <= an_seq;
    record_tile <= an_tile;
  end

  logic [9:0] record_slot_dest;
  logic [7:0] record_slot_seq;

  always_comb begin
    record_slot_dest = '0;
    record_slot_seq = '0;
    for (int i = 0; i < 256; i++) begin
      record_slot_dest = record_slot_dest | (record_select[i] ? slot_dest[i] : 10'd0);
      record_slot_seq = record_slot_seq | (record_select[i] ? slot_seq[i] : 8'd0);
    end
  end

  assign record_taken = new_head && (record_index == {grant_class, alloc_pointer[grant_class]});

  logic record_late;
  logic record_fields;

  assign record_late = late_write && (late_index == record_index);
  assign record_fields = ((record_late ? late_dest : record_slot_dest) == record_tile) && !record_taken
                         && ((record_late ? new_seq : record_slot_seq) == record_seq);

  always_ff @(posedge clk) begin
    match_index <= record_index;
  end

  for (genvar c = 0; c < 4; c++) begin : g_match_copy
    (* keep *) always_ff @(posedge clk) begin
      match_nack[c] <= record_nack;
      match_fields[c] <= record_fields;
    end
  end

  // each slot checks its own valid and complete flags, so only the resync list needs this tree
  assign ack_live = |(match_select & slot_valid & slot_complete);
  assign ack_retire = ack_live && match_fields[0] && !match_nack[0];

  // ack record per class, for the slots that the release and span checks pick by pointer
  logic [3:0] class_acked;

  for (genvar c = 0; c < 4; c++) begin : g_class_ack
    assign class_acked[c] = match_valid && (match_index[7:6] == 2'(c)) && match_fields[c] && !match_nack[c];
  end

  // timeout tick every 128 cycles
  logic [6:0] tick_count;
  logic [3:0] tick;

  always_ff @(posedge clk) begin
    if (reset)
      tick_count <= '0;
    else
      tick_count <= tick_count + 7'd1;
  end

  for (genvar c = 0; c < 4; c++) begin : g_tick_copy
    (* keep *) always_ff @(posedge clk) begin
      if (reset)
        tick[c] <= 1'b0;
      else
        tick[c] <= (tick_count == 7'd126);
    end
  end

  // trigger candidate
  // The candidate is the lowest slot that was failed at the start of the previous cycle, other than
  // that cycle's own candidate. Its fields are registered, so the chain compare and the list lookups
  // start from flops, and the trigger only checks that the candidate is still failed.
  logic [255:0] candidate_select;
  logic [255:0] pick_source;
  logic [255:0][19:0] pick_fields;
  logic [255:0] pick_hit;
  logic         pick_found;
  logic [7:0]   pick_index;
  logic [19:0]  pick_candidate;
  logic [7:0]   candidate_index;
  logic [9:0]   candidate_dest;
  logic [7:0]   candidate_seq;
  logic         candidate_abandon;
  logic         candidate_hit;

  // one copy of the candidate's destination and sequence number per class for the chain compares
  logic [3:0][9:0] chain_dest;
  logic [3:0][7:0] chain_seq;

  assign pick_source = slot_failed & ~candidate_select;

  for (genvar i = 0; i < 256; i++) begin : g_pick_fields
    assign pick_fields[i] = {pick_hit[i], slot_retry[i] >= cfg_retry_limit, slot_seq[i], slot_dest[i]};
  end

  inj_pick_lowest #(
    .COUNT      (256),
    .DATA_WIDTH (20)
  ) u_candidate_pick (
    .request (pick_source),
    .data    (pick_fields),
    .found   (pick_found),
    .index   (pick_index),
    .picked  (pick_candidate)
  );

  always_ff @(posedge clk) begin
    if (reset) begin
      candidate_select <= '0;
    end else begin
      for (int i = 0; i < 256; i++)
        candidate_select[i] <= pick_found && (pick_index == 8'(i));
    end
  end

  always_ff @(posedge clk) begin
    candidate_index <= pick_index;
    {candidate_hit, candidate_abandon, candidate_seq, candidate_dest} <= pick_candidate;
  end

  for (genvar c = 0; c < 4; c++) begin : g_chain_copy
    (* keep *) always_ff @(posedge clk) begin
      chain_dest[c] <= pick_candidate[9:0];
      chain_seq[c] <= pick_candidate[17:10];
    end
  end

  // trigger: the candidate and its chain
  logic         candidate_failed;
  logic [7:0]   failed_index;
  logic [9:0]   failed_dest;
  logic [7:0]   failed_seq;
  logic         abandon;
  logic         failed_acked;
  logic         trigger;

  // candidate still failed
  // The candidate was failed at the start of the previous cycle, and only that cycle's ack or
  // trigger can have cleared it since. The pick carries whether that trigger reaches the slot, and
  // the ack is compared from flops, which keeps the 256 failed flags out of the trigger.
  logic         candidate_found;
  logic         retired_valid;
  logic [7:0]   retired_index;
  logic         chained_valid;
  logic         candidate_retired;
  logic         candidate_chained;

  always_ff @(posedge clk) begin
    if (reset) begin
      candidate_found <= 1'b0;
      retired_valid <= 1'b0;
      chained_valid <= 1'b0;
    end else begin
      candidate_found <= pick_found;
      retired_valid <= match_valid && match_fields[0] && !match_nack[0];
      chained_valid <= trigger;
    end
  end

  always_ff @(posedge clk) begin
    retired_index <= match_index;
  end

  assign candidate_retired = retired_valid && (retired_index == candidate_index);
  assign candidate_chained = chained_valid && candidate_hit;
  assign candidate_failed = candidate_found && !candidate_retired && !candidate_chained;

  assign failed_index = candidate_index;
  assign failed_dest = candidate_dest;
  assign failed_seq = candidate_seq;
  assign abandon = candidate_abandon;

  // An ack of the candidate takes this cycle's trigger with it. A failed slot is always valid and
  // complete, so the ack is recognised from the record alone.
  assign failed_acked = match_valid && match_fields[0] && !match_nack[0] && (match_index == failed_index);

  // replay and resync lists
  logic [3:0]   replay_list_valid;
  logic [3:0][9:0] replay_list_dest;
  logic [3:0]   resync_valid;
  logic [3:0]   resync_sent;
  logic [3:0][7:0] resync_slot;
  logic [3:0][9:0] resync_dest;
  logic [3:0][7:0] resync_distance;
  logic [3:0]   resync_far;
  logic [3:0]   resync_near;
  logic [3:0]   replay_list_hit;
  logic [3:0]   resync_hit;
  logic [1:0]   replay_list_entry;
  logic         replay_list_room;
  logic [1:0]   resync_entry;
  logic         resync_room;
  logic         trigger_replay;
  logic         trigger_abandon;

  // The candidate's compare with the two lists is kept in flops (list_hit_q), found a cycle ahead
  // from the picked candidate and the lists' next state, so the trigger starts at flops.
  logic [3:0] replay_list_hit_q;
  logic [3:0] resync_hit_q;

  always_comb begin
    replay_list_hit = replay_list_hit_q;
    resync_hit = resync_hit_q;
    replay_list_entry = '0;
    resync_entry = '0;
    for (int i = 3; i >= 0; i--) begin
      if (!replay_list_valid[i])
        replay_list_entry = 2'(i);
      if (!resync_valid[i])
        resync_entry = 2'(i);
    end
    for (int i = 3; i >= 0; i--) begin
      if (replay_list_hit[i])
        replay_list_entry = 2'(i);
      if (resync_hit[i])
        resync_entry = 2'(i);
    end
    replay_list_room = |replay_list_hit || !(&replay_list_valid);
    resync_room = |resync_hit || !(&resync_valid);
  end

  // an abandonment never waits for the resync list
  assign trigger = candidate_failed && !failed_acked && (abandon || replay_list_room);
  assign trigger_replay = trigger && !abandon;
  assign trigger_abandon = trigger && abandon;

  // new head taken by an abandonment
  // A head to the destination granted in the abandonment's cycle took its sequence number behind
  // the gap, and the sync bit goes on a later head, so its slot is abandoned with the chain and
  // never becomes valid. Each class compares its own front, which keeps grant_class out of it.
  logic [3:0] head_abandoned;

  for (genvar c = 0; c < 4; c++) begin : g_head_abandoned
    assign head_abandoned[c] = trigger_abandon && head_granted[c] && (front_dest[10*c +: 10] == chain_dest[c]);
  end

  // replay chain, and every valid slot to the destination for an abandonment
  logic [255:0] slot_same_dest;
  logic [255:0] live_keep;
  logic [255:0] live_chain;
  logic [255:0] live_chain_window;
  logic [255:0] live_abandon;
  logic [255:0] early_in_window;

  logic [3:0] late_in_window;
  logic [3:0] late_same_dest;

  // The late slot's number is new_seq, which the sequence table gives late in the cycle. Each class
  // compares every number of the table word, and the forwarded one, with its copy of the failed
  // number, and then selects the result as new_seq is selected: (new_seq - failed_seq) < 128.
  for (genvar c = 0; c < 4; c++) begin : g_late_compare
    logic [7:0] lane_in_window;
    logic [7:0] forward_distance;

    for (genvar k = 0; k < 8; k++) begin : g_lane
      logic [7:0] lane_distance;
      assign lane_distance = new_seq_word[8*k +: 8] - chain_seq[c];
      assign lane_in_window[k] = (lane_distance < 8'd128);
    end

    assign forward_distance = new_seq_forward_value - chain_seq[c];
    assign late_in_window[c] = new_seq_forward ? (forward_distance < 8'd128) : lane_in_window[new_seq_lane];
    assign late_same_dest[c] = (late_dest_copy[c] == chain_dest[c]);
  end

  for (genvar i = 0; i < 256; i++) begin : g_chain
    localparam int C = i / 64;

    logic [7:0] distance;
    logic       same_dest;

    assign distance = slot_seq[i] - chain_seq[C];
    assign same_dest = slot_valid[i] && (late_select[i] ? late_same_dest[C] : (slot_dest[i] == chain_dest[C]));
    assign early_in_window[i] = (distance < 8'd128);
    assign slot_same_dest[i] = same_dest;

    // A slot that the trigger of this cycle would clear, for the next candidate. A failed slot is
    // never the late one, so the late fields are left out.
    assign pick_hit[i] = slot_valid[i] && (slot_dest[i] == chain_dest[C])
                         && (abandon || (slot_complete[i] && (distance < 8'd128)));
  end

  // engine events on their own slots
  logic [3:0]   engine_tail_sent;
  logic [3:0]   engine_no_route;
  logic [3:0][63:0] engine_header;

  // each slot checks its own valid and waiting flags for a no-route mark
  for (genvar c = 0; c < 4; c++) begin : g_engine_event
    assign engine_header[c] = replay_lookup_header[64*c +: 64];
    assign engine_tail_sent[c] = grant_retry[c] && grant_tail;
    assign engine_no_route[c] = (engine_state[c] == RETURN) && !epoch_change && replay_void[c];
  end

  // slot updates: ack first, then the chain, then nack, timeout and engine marks
  for (genvar i = 0; i < 256; i++) begin : g_slot
    localparam int C = i / 64;
    localparam int S = i % 64;

    logic       allocate;
    logic       finish;
    logic       matched;
    logic       acked;
    logic       nacked;
    logic       engine_own;
    logic [3:0] aged;
    logic       late_clk;

    assign allocate = head_granted[C] && (alloc_pointer[C] == 6'(S));
    assign finish = tail_granted[C] && (front_head[C] ? (alloc_pointer[C] == 6'(S)) : (alloc_pointer[C] == 6'(S + 1)));
    assign matched = match_select[i] && match_fields[C] && slot_valid[i] && slot_complete[i];
    assign acked = matched && !match_nack[C];
    assign nacked = matched && match_nack[C] && !slot_waiting[i];
    assign engine_own = (engine_slot[C] == 6'(S));
    assign aged = (slot_age[i] == 4'd15) ? 4'd15 : slot_age[i] + 4'd1;

    logic late;

    always_ff @(posedge clk) begin
      if (reset)
        late <= 1'b0;
      else
        late <= allocate;
    end

    assign late_select[i] = late;

    inj_clock_gate u_late_gate (
      .clk         (clk),
      .enable      (late_select[i]),
      .test_enable (test_mode),
      .gated_clk   (late_clk)
    );

    logic [9:0] dest;
    logic [7:0] seq;
    logic       sync;

    always_ff @(posedge late_clk) begin
      dest <= late_dest_copy[C];
      seq <= new_seq;
      sync <= late_sync[C];
    end

    assign slot_sync[i] = sync;

    assign slot_dest[i] = dest;
    assign slot_seq[i] = seq;

    // The fields are found for each outcome of the trigger (the slot chained, abandoned or
    // neither) from early terms, and the trigger, which reaches every slot late, then only selects.
    logic       next_failed [2];
    logic       next_waiting [2];
    logic [2:0] next_retry [2];
    logic [1:0] next_list [2];
    logic [3:0] next_age [2];

    // The slot written in the previous cycle takes its window from the sequence table's read, which
    // arrives last, so each field is found for both window outcomes and that compare selects at the
    // flop. For every other slot the two are the same.
    logic [1:0] chain_base;
    logic       late_window_hit;

    assign chain_base[0] = slot_same_dest[i] && slot_complete[i] && !late_select[i] && early_in_window[i];
    assign chain_base[1] = slot_same_dest[i] && slot_complete[i] && (late_select[i] || early_in_window[i]);
    assign late_window_hit = late_select[i] && late_in_window[C];

    for (genvar w = 0; w < 2; w++) begin : g_outcome
      always_comb begin
        next_failed[w] = slot_failed[i];
        next_waiting[w] = slot_waiting[i];
        next_retry[w] = slot_retry[i];
        next_list[w] = slot_list[i];
        next_age[w] = slot_age[i];
        if (acked) begin
          next_failed[w] = 1'b0;
          next_waiting[w] = 1'b0;
        end else begin
          if (w == 1) begin
            next_failed[w] = 1'b0;
            if (!slot_waiting[i]) begin
              next_waiting[w] = 1'b1;
              next_retry[w] = (slot_retry[i] == 3'd7) ? 3'd7 : slot_retry[i] + 3'd1;
              next_list[w] = replay_list_entry;
            end
          end else begin
            if (nacked)
              next_failed[w] = 1'b1;
            if (tick[C] && slot_valid[i] && slot_complete[i] && !slot_failed[i] && !slot_waiting[i]) begin
              next_age[w] = aged;
              if ((cfg_timeout != 4'd0) && (aged >= cfg_timeout))
                next_failed[w] = 1'b1;
            end
          end
          if (engine_own && engine_tail_sent[C] && slot_waiting[i]) begin
            next_waiting[w] = 1'b0;
            next_age[w] = '0;
          end
        end
      end
    end

    // The engine's no-route mark comes from the path-table read late in the cycle, so it is applied
    // after the outcomes too. It needs a waiting slot, which a chain leaves with its list and age,
    // and the tail of a replay, which clears the age, is never sent in the engine's lookup return.
    logic [1:0] take_chain;
    logic       take_abandon;
    logic       no_route_hit;

    assign take_chain[0] = trigger_replay && chain_base[0];
    assign take_chain[1] = trigger_replay && chain_base[1];
    assign take_abandon = trigger_abandon && slot_same_dest[i];
    assign no_route_hit = engine_own && engine_no_route[C] && slot_valid[i] && slot_waiting[i] && !acked;

    // valid and waiting in the next cycle for each outcome of the trigger, without the no-route
    // mark, for the replay engine of this class, which keeps its slot's flags in a flop. An
    // allocation is left out: it takes a released slot, and a released slot is not valid.
    assign live_keep[i] = slot_valid[i] && !acked && next_waiting[0];
    assign live_chain[i] = slot_valid[i] && !acked && (chain_base[0] ? next_waiting[1] : next_waiting[0]);
    assign live_chain_window[i] = slot_valid[i] && !acked && (chain_base[1] ? next_waiting[1] : next_waiting[0]);

    logic       failed_next [2];
    logic       waiting_next [2];
    logic [2:0] retry_next [2];
    logic [1:0] list_next [2];
    logic [3:0] age_next [2];

    for (genvar v = 0; v < 2; v++) begin : g_window
      assign failed_next[v] = take_abandon ? 1'b0 : (no_route_hit || (take_chain[v] ? next_failed[1] : next_failed[0]));
      assign waiting_next[v] = take_abandon ? 1'b0 : (!no_route_hit && (take_chain[v] ? next_waiting[1] : next_waiting[0]));
      assign retry_next[v] = take_abandon ? slot_retry[i] : (no_route_hit ? 3'd7 : (take_chain[v] ? next_retry[1] : next_retry[0]));
      assign list_next[v] = take_abandon ? slot_list[i] : (take_chain[v] ? next_list[1] : next_list[0]);
      assign age_next[v] = take_abandon ? slot_age[i] : (take_chain[v] ? next_age[1] : next_age[0]);
    end
    assign live_abandon[i] = slot_valid[i] && !acked && !slot_same_dest[i] && next_waiting[0];

    always_ff @(posedge clk) begin
      if (reset) begin
        slot_valid[i] <= 1'b0;
        slot_complete[i] <= 1'b0;
        slot_failed[i] <= 1'b0;
        slot_waiting[i] <= 1'b0;
      end else if (allocate) begin
        slot_valid[i] <= !head_abandoned[C];
        slot_complete[i] <= grant_tail;
        slot_failed[i] <= 1'b0;
        slot_waiting[i] <= 1'b0;
        slot_retry[i] <= '0;
        slot_age[i] <= '0;
        slot_length[i] <= '0;
      end else begin
        if (finish) begin
          slot_complete[i] <= 1'b1;
          slot_length[i] <= packet_index[C];
        end
        slot_valid[i] <= !take_abandon && !acked && slot_valid[i];
        slot_failed[i] <= late_window_hit ? failed_next[1] : failed_next[0];
        slot_waiting[i] <= late_window_hit ? waiting_next[1] : waiting_next[0];
        slot_retry[i] <= late_window_hit ? retry_next[1] : retry_next[0];
        slot_list[i] <= late_window_hit ? list_next[1] : list_next[0];
        slot_age[i] <= late_window_hit ? age_next[1] : age_next[0];
      end
    end
  end

  // span counters
  // each span index keeps only its packet's class instead of a span index per slot. T's packet lies
  // as many slots behind its class's allocation pointer as the class has packets from T to G, and
  // with more than 64 of them that slot has been reused, so the packet has been retired.
  logic [1:0]       span_class [256];
  logic [3:0][7:0]  span_pending;
  logic [3:0][63:0] tail_select;
  logic [3:0][5:0]  tail_slot;
  logic [3:0]       tail_valid;
  logic [1:0]       tail_class;
  logic             span_step;
  logic             span_open;
  logic [2:0]       span_room;
  logic [3:0]       class_busy;

  // T's class, and for each class the slot that lies span_pending slots behind the allocation
  // pointer, are kept in flops. That slot moves on only when T steps past a packet of its class.
  // The slot's valid flag is kept in a flop too, found a cycle ahead for the slot and the one after
  // it from their flags and this cycle's allocation, ack and abandonment.
  for (genvar c = 0; c < 4; c++) begin : g_span_class
    logic             tail_step;
    logic [1:0][63:0] near_select;
    logic [1:0][5:0]  near_slot;
    logic [1:0]       near_valid_next;

    assign tail_step = span_step && (tail_class == 2'(c));
    assign near_select[0] = tail_select[c];
    assign near_select[1] = {tail_select[c][62:0], tail_select[c][63]};
    assign near_slot[0] = tail_slot[c];
    assign near_slot[1] = tail_slot[c] + 6'd1;

    for (genvar k = 0; k < 2; k++) begin : g_near
      logic valid;
      logic complete;
      logic allocated;
      logic acked;
      logic abandon_hit;

      assign valid = |(near_select[k] & slot_valid[64*c +: 64]);
      assign complete = |(near_select[k] & slot_complete[64*c +: 64]);
      assign allocated = head_granted[c] && (alloc_pointer[c] == near_slot[k]);
      assign acked = class_acked[c] && (match_index[5:0] == near_slot[k]) && valid && complete;
      assign abandon_hit = |(near_select[k] & slot_same_dest[64*c +: 64]);
      assign near_valid_next[k] = trigger_abandon ? ((allocated && !head_abandoned[c]) || (valid && !acked && !abandon_hit))
                                                  : (allocated || (valid && !acked));
    end

    assign class_busy[c] = (span_pending[c] <= 8'd64) && tail_valid[c];

    always_ff @(posedge clk) begin
      if (reset) begin
        tail_select[c] <= 64'd1;
        tail_slot[c] <= '0;
        tail_valid[c] <= 1'b0;
      end else begin
        tail_valid[c] <= near_valid_next[tail_step];
        if (tail_step) begin
          tail_select[c] <= near_select[1];
          tail_slot[c] <= near_slot[1];
        end
      end
    end
  end

  assign span_busy = class_busy[tail_class];
  assign span_step = span_open && !span_busy;

  assign span_head_next = span_head + {7'd0, new_head};
  assign span_tail_next = span_tail + {7'd0, span_step};

  always_ff @(posedge clk) begin
    if (new_head)
      span_class[span_head] <= grant_class;
  end

  // a head written at T's next index in this cycle is forwarded
  logic [7:0] span_tail_after;
  logic [1:0] class_after;
  logic [1:0] class_same;

  assign span_tail_after = span_tail + 8'd1;
  assign class_after = (new_head && (span_head == span_tail_after)) ? grant_class : span_class[span_tail_after];
  assign class_same = (new_head && (span_head == span_tail)) ? grant_class : tail_class;

  always_ff @(posedge clk) begin
    if (reset)
      tail_class <= '0;
    else
      tail_class <= span_step ? class_after : class_same;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      span_pending <= '0;
    end else begin
      for (int c = 0; c < 4; c++)
        span_pending[c] <= span_pending[c] + {7'd0, head_granted[c]}
                           - {7'd0, span_step && (tail_class == 2'(c))};
    end
  end

  // gap flags for the next cycle
  // The gap G - T is kept in flops. span_room holds whether G - T + 1, G - T and G - T - 1 are
  // below 127 and span_open whether T differs from G, so this cycle's head and step only select one.
  logic [7:0] span_gap;
  logic [7:0] span_gap_next;
  logic [4:0] gap_below;
  logic [2:0] gap_nonzero;
  logic [2:0] span_room_next;
  logic       span_open_next;

  assign span_gap_next = span_gap + {7'd0, new_head} - {7'd0, span_step};

  // gap_below[m] for G - T - 2 + m, gap_nonzero[m] for G - T - 1 + m
  always_comb begin
    for (int m = 0; m < 5; m++)
      gap_below[m] = (span_gap + 8'(m) - 8'd2) < 8'd127;
    for (int m = 0; m < 3; m++)
      gap_nonzero[m] = (span_gap + 8'(m) - 8'd1) != 8'd0;
  end

  always_comb begin
    case ({|head_granted, span_step})
      2'b10: begin
        span_room_next = gap_below[4:2];
        span_open_next = gap_nonzero[2];
      end
      2'b01: begin
        span_room_next = gap_below[2:0];
        span_open_next = gap_nonzero[0];
      end
      default: begin
        span_room_next = gap_below[3:1];
        span_open_next = gap_nonzero[1];
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      span_head <= '0;
      span_tail <= '0;
      span_gap <= '0;
      span_room <= 3'b110;
      span_open <= 1'b0;
    end else begin
      span_head <= span_head_next;
      span_tail <= span_tail_next;
      span_gap <= span_gap_next;
      span_room <= span_room_next;
      span_open <= span_open_next;
    end
  end

  always_comb begin
    case ({|head_granted, span_step})
      2'b10:   span_ok_next = span_room[2];
      2'b01:   span_ok_next = span_room[0];
      default: span_ok_next = span_room[1];
    endcase
  end

  // slot release and retransmit log space
  // The oldest slot's release and length are kept in flops, found a cycle ahead for that slot and
  // the one after it from their flags and this cycle's allocation, tail, ack and abandonment. The
  // space flags for every change of the counts come from flops too, the release picks among them,
  // and this cycle's grant picks last.
  logic [3:0]       release_slot;
  logic [3:0][6:0]  slots_in_use_next;
  logic [3:0][8:0]  log_count_next;
  logic [3:0][63:0] oldest_select;
  logic [3:0]       oldest_free;
  logic [3:0][1:0]  oldest_length;
  logic [3:0][5:0]  log_room;

  for (genvar c = 0; c < 4; c++) begin : g_space
    logic [63:0]      length_low;
    logic [63:0]      length_high;
    logic [1:0][63:0] near_select;
    logic [1:0][5:0]  near_slot;
    logic [1:0]       near_free_next;
    logic [1:0][1:0]  near_length_next;
    logic             past_head;
    logic             slots_kept_ok;
    logic             slots_granted_ok;
    logic             log_kept_ok;
    logic             log_granted_ok;
    logic [10:0]      count_room;
    logic [5:0]       room_kept;
    logic [5:0]       room_granted;

    always_comb begin
      for (int s = 0; s < 64; s++) begin
        length_low[s] = slot_length[64*c + s][0];
        length_high[s] = slot_length[64*c + s][1];
      end
    end

    assign near_select[0] = oldest_select[c];
    assign near_select[1] = {oldest_select[c][62:0], oldest_select[c][63]};
    assign near_slot[0] = oldest_pointer[c];
    assign near_slot[1] = oldest_pointer[c] + 6'd1;

    for (genvar k = 0; k < 2; k++) begin : g_near
      logic       valid;
      logic       complete;
      logic [1:0] length;
      logic       allocated;
      logic       finished;
      logic       acked;
      logic       abandon_hit;

      assign valid = |(near_select[k] & slot_valid[64*c +: 64]);
      assign complete = |(near_select[k] & slot_complete[64*c +: 64]);
      assign length = {|(near_select[k] & length_high), |(near_select[k] & length_low)};
      assign allocated = head_granted[c] && (alloc_pointer[c] == near_slot[k]);
      assign finished = tail_granted[c] && (front_head[c] ? (alloc_pointer[c] == near_slot[k])
                                                          : (alloc_pointer[c] == near_slot[k] + 6'd1));
      assign acked = class_acked[c] && (match_index[5:0] == near_slot[k]) && valid && complete;
      assign abandon_hit = |(near_select[k] & slot_same_dest[64*c +: 64]);
      assign near_free_next[k] = allocated ? (head_abandoned[c] && finished)
                                           : ((complete || finished)
                                              && (trigger_abandon ? (!valid || acked || abandon_hit) : (!valid || acked)));
      assign near_length_next[k] = allocated ? 2'd0 : (finished ? packet_index[c] : length);
    end

    // a packet abandoned while it is still being sent keeps its log space until its tail
    assign past_head = (engine_state[c] != IDLE) && (engine_index[c] != 2'd0) && (engine_slot[c] == oldest_pointer[c]);
    assign release_slot[c] = (slots_in_use[c] != 7'd0) && oldest_free[c] && !past_head;
    assign slots_in_use_next[c] = slots_in_use[c] + {6'd0, head_granted[c]} - {6'd0, release_slot[c]};
    assign log_count_next[c] = log_count[c] + {8'd0, grant_new[c]}
                               - (release_slot[c] ? {7'd0, oldest_length[c]} + 9'd1 : 9'd0);

    assign slots_kept_ok = release_slot[c] ? (slots_in_use[c] - 7'd1) < 7'd64 : slots_in_use[c] < 7'd64;
    assign slots_granted_ok = release_slot[c] ? slots_in_use[c] < 7'd64 : (slots_in_use[c] + 7'd1) < 7'd64;
    assign slots_ok_next[c] = head_granted[c] ? slots_granted_ok : slots_kept_ok;

    // log_room[k] is set while the log count plus 1 - k is at most 252, one flag for each change
    // of the count in a cycle (a grant adds 1, a release takes 1 to 4). The next flags are the same
    // select over compares on the count's flops.
    assign log_kept_ok = release_slot[c] ? log_room[c][3'd2 + oldest_length[c]] : log_room[c][1];
    assign log_granted_ok = release_slot[c] ? log_room[c][3'd1 + oldest_length[c]] : log_room[c][0];
    assign log_ok_next[c] = grant_new[c] ? log_granted_ok : log_kept_ok;

    always_comb begin
      for (int m = 0; m < 11; m++)
        count_room[m] = (log_count[c] + 9'd2 - 9'(m)) <= 9'd252;
    end

    assign room_kept = release_slot[c] ? count_room[{2'd0, oldest_length[c]} + 4'd2 +: 6] : count_room[1 +: 6];
    assign room_granted = release_slot[c] ? count_room[{2'd0, oldest_length[c]} + 4'd1 +: 6] : count_room[0 +: 6];

    always_ff @(posedge clk) begin
      if (reset) begin
        alloc_pointer[c] <= '0;
        oldest_pointer[c] <= '0;
        oldest_select[c] <= 64'd1;
        oldest_free[c] <= 1'b0;
        oldest_length[c] <= '0;
        slots_in_use[c] <= '0;
        log_pointer[c] <= '0;
        log_count[c] <= '0;
        log_room[c] <= 6'b000011;
        packet_index[c] <= '0;
      end else begin
        slots_in_use[c] <= slots_in_use_next[c];
        log_count[c] <= log_count_next[c];
        log_room[c] <= grant_new[c] ? room_granted : room_kept;
        oldest_free[c] <= near_free_next[release_slot[c]];
        oldest_length[c] <= near_length_next[release_slot[c]];
        if (release_slot[c]) begin
          oldest_pointer[c] <= near_slot[1];
          oldest_select[c] <= near_select[1];
        end
        if (head_granted[c])
          alloc_pointer[c] <= alloc_pointer[c] + 6'd1;
        if (grant_new[c]) begin
          log_pointer[c] <= log_pointer[c] + 8'd1;
          packet_index[c] <= grant_head ? 2'd1 : packet_index[c] + 2'd1;
        end
      end
    end

    always_ff @(posedge clk) begin
      if (head_granted[c]) begin
        packet_dest[c] <= grant_dest;
        packet_start[c] <= log_pointer[c];
      end
      if (late_write && (late_index[7:6] == 2'(c)))
        packet_seq[c] <= new_seq;
    end
  end

  // log write in the cycle after the grant, tracker write two cycles after the tail
  logic         log_write;
  logic [1:0]   log_write_class;
  logic [7:0]   log_write_address;
  logic         tracker_write_early;
  logic [1:0]   tracker_class_early;
  logic [5:0]   tracker_slot_early;
  logic [27:0]  tracker_data_early;
  logic         tracker_head_early;
  logic         tracker_write;
  logic [1:0]   tracker_write_class;
  logic [5:0]   tracker_write_slot;
  logic [27:0]  tracker_write_data;

  always_ff @(posedge clk) begin
    if (reset) begin
      log_write <= 1'b0;
      tracker_write_early <= 1'b0;
      tracker_write <= 1'b0;
    end else begin
      log_write <= new_grant;
      tracker_write_early <= new_tail;
      tracker_write <= tracker_write_early;
    end
  end

  always_ff @(posedge clk) begin
    log_write_class <= grant_class;
    log_write_address <= log_pointer[grant_class];
    tracker_class_early <= grant_class;
    tracker_slot_early <= new_slot;
    tracker_head_early <= grant_head;
    if (grant_head)
      tracker_data_early <= {grant_dest, 8'd0, log_pointer[grant_class], 2'd0};
    else
      tracker_data_early <= {packet_dest[grant_class], 8'd0, packet_start[grant_class], packet_index[grant_class]};
    tracker_write_class <= tracker_class_early;
    tracker_write_slot <= tracker_slot_early;
    tracker_write_data <= {tracker_data_early[27:18],
                           tracker_head_early ? new_seq : packet_seq[tracker_class_early],
                           tracker_data_early[9:0]};
  end

  // memories
  logic [3:0]   log_busy;
  logic [3:0]   tracker_busy;
  logic [3:0]   log_enable;
  logic [3:0][7:0] log_address;
  logic [3:0]   tracker_enable;
  logic [3:0][5:0] tracker_address;
  logic [3:0][127:0] log_low;
  logic [3:0][127:0] log_high;
  logic [3:0][27:0] tracker_data;
  logic [3:0][7:0] fetch_address;

  for (genvar c = 0; c < 4; c++) begin : g_memory_port
    assign log_busy[c] = log_write && (log_write_class == 2'(c));
    assign tracker_busy[c] = tracker_write && (tracker_write_class == 2'(c));
    assign fetch_address[c] = (engine_tracker_read[c] ? tracker_data[c][9:2] : engine_start[c]) + {6'd0, engine_index[c]};
    assign log_enable[c] = log_busy[c] || (engine_state[c] == FETCH);
    assign log_address[c] = log_busy[c] ? log_write_address : fetch_address[c];
    assign tracker_enable[c] = tracker_busy[c] || (engine_state[c] == TRACKER);
    assign tracker_address[c] = tracker_busy[c] ? tracker_write_slot : engine_slot[c];
  end

  inj_ram_256x128 u_buffer_lo0 (.clk(clk), .enable(log_enable[0]), .write(log_busy[0]), .address(log_address[0]), .write_data(flit_data[127:0]), .read_data(log_low[0]));
  inj_ram_256x128 u_buffer_lo1 (.clk(clk), .enable(log_enable[1]), .write(log_busy[1]), .address(log_address[1]), .write_data(flit_data[127:0]), .read_data(log_low[1]));
  inj_ram_256x128 u_buffer_lo2 (.clk(clk), .enable(log_enable[2]), .write(log_busy[2]), .address(log_address[2]), .write_data(flit_data[127:0]), .read_data(log_low[2]));
  inj_ram_256x128 u_buffer_lo3 (.clk(clk), .enable(log_enable[3]), .write(log_busy[3]), .address(log_address[3]), .write_data(flit_data[127:0]), .read_data(log_low[3]));
  inj_ram_256x128 u_buffer_hi0 (.clk(clk), .enable(log_enable[0]), .write(log_busy[0]), .address(log_address[0]), .write_data(flit_data[255:128]), .read_data(log_high[0]));
  inj_ram_256x128 u_buffer_hi1 (.clk(clk), .enable(log_enable[1]), .write(log_busy[1]), .address(log_address[1]), .write_data(flit_data[255:128]), .read_data(log_high[1]));
  inj_ram_256x128 u_buffer_hi2 (.clk(clk), .enable(log_enable[2]), .write(log_busy[2]), .address(log_address[2]), .write_data(flit_data[255:128]), .read_data(log_high[2]));
  inj_ram_256x128 u_buffer_hi3 (.clk(clk), .enable(log_enable[3]), .write(log_busy[3]), .address(log_address[3]), .write_data(flit_data[255:128]), .read_data(log_high[3]));

  inj_ram_64x28 u_tracker0 (.clk(clk), .enable(tracker_enable[0]), .write(tracker_busy[0]), .address(tracker_address[0]), .write_data(tracker_write_data), .read_data(tracker_data[0]));
  inj_ram_64x28 u_tracker1 (.clk(clk), .enable(tracker_enable[1]), .write(tracker_busy[1]), .address(tracker_address[1]), .write_data(tracker_write_data), .read_data(tracker_data[1]));
  inj_ram_64x28 u_tracker2 (.clk(clk), .enable(tracker_enable[2]), .write(tracker_busy[2]), .address(tracker_address[2]), .write_data(tracker_write_data), .read_data(tracker_data[2]));
  inj_ram_64x28 u_tracker3 (.clk(clk), .enable(tracker_enable[3]), .write(tracker_busy[3]), .address(tracker_address[3]), .write_data(tracker_write_data), .read_data(tracker_data[3]));

  // replay engines
  logic [3:0][2:0] engine_state_next;
  logic [3:0][1:0] engine_index_next;

  for (genvar c = 0; c < 4; c++) begin : g_engine
    logic [63:0] waiting_class;
    logic        waiting_any;
    logic [5:0]  waiting_slot;
    logic        live;
    logic        abort;
    logic        granted;
    logic        last;
    logic        hold_clk;
    logic        route_clk;

    assign waiting_class = slot_waiting[64*c +: 64];

    // oldest waiting slot at or after the oldest pointer, else the lowest one
    logic [63:0] from_oldest;
    logic [6:0]  waiting_index;

    always_comb begin
      for (int s = 0; s < 64; s++)
        from_oldest[s] = (6'(s) >= oldest_pointer[c]);
    end

    inj_pick_lowest #(
      .COUNT      (128),
      .DATA_WIDTH (1)
    ) u_waiting_pick (
      .request ({waiting_class, waiting_class & from_oldest}),
      .data    ('0),
      .found   (waiting_any),
      .index   (waiting_index),
      .picked  ()
    );

    assign waiting_slot = waiting_index[5:0];

    // live is the engine slot's valid and waiting flags, kept in a flop. It is found a cycle ahead for
    // the slot that the engine holds in the next cycle, from each slot's flags for the three outcomes
    // of the trigger, which selects last; the no-route mark clears a live slot.
    logic [63:0] next_select;
    logic        live_next;

    always_comb begin
      for (int s = 0; s < 64; s++)
        next_select[s] = ((engine_state[c] == IDLE) && waiting_any) ? (waiting_slot == 6'(s)) : (engine_slot[c] == 6'(s));
    end

    assign live_next = (trigger_abandon ? |(next_select & live_abandon[64*c +: 64])
                                        : (trigger_replay ? (late_in_window[c] ? |(next_select & live_chain_window[64*c +: 64])
                                                                               : |(next_select & live_chain[64*c +: 64]))
                                                          : |(next_select & live_keep[64*c +: 64])))
                       && !(engine_no_route[c] && live);

    always_ff @(posedge clk) begin
      if (reset)
        live <= 1'b0;
      else
        live <= live_next;
    end

    assign granted = grant_retry[c];
    assign last = (engine_index[c] == engine_length[c]);
    assign abort = (engine_state[c] != IDLE) && (engine_index[c] == 2'd0) && !live
                   && !((engine_state[c] == READY) && granted);

    always_comb begin
      engine_state_next[c] = engine_state[c];
      engine_index_next[c] = engine_index[c];
      case (engine_state[c])
        IDLE: begin
          if (waiting_any) begin
            engine_state_next[c] = TRACKER;
            engine_index_next[c] = 2'd0;
          end
        end
        TRACKER: begin
          if (!tracker_busy[c])
            engine_state_next[c] = FETCH;
        end
        FETCH: begin
          if (!log_busy[c])
            engine_state_next[c] = HOLD;
        end
        HOLD: begin
          engine_state_next[c] = (engine_index[c] == 2'd0) ? LOOKUP : READY;
        end
        LOOKUP: begin
          if (replay_issued[c])
            engine_state_next[c] = RETURN;
        end
        RETURN: begin
          if (epoch_change || !replay_current[c])
            engine_state_next[c] = LOOKUP;
          else if (replay_void[c])
            engine_state_next[c] = IDLE;
          else
            engine_state_next[c] = READY;
        end
        READY: begin
          if (granted) begin
            engine_state_next[c] = last ? IDLE : FETCH;
            engine_index_next[c] = engine_index[c] + 2'd1;
          end else if ((engine_index[c] == 2'd0) && epoch_change) begin
            engine_state_next[c] = LOOKUP;
          end
        end
        default: begin
          engine_state_next[c] = IDLE;
        end
      endcase
      if (abort)
        engine_state_next[c] = IDLE;
    end

    always_ff @(posedge clk) begin
      if (reset) begin
        engine_state[c] <= IDLE;
        engine_index[c] <= '0;
        engine_tracker_read[c] <= 1'b0;
      end else begin
        engine_state[c] <= engine_state_next[c];
        engine_index[c] <= engine_index_next[c];
        engine_tracker_read[c] <= (engine_state[c] == TRACKER) && (engine_state_next[c] == FETCH);
      end
    end

    always_ff @(posedge clk) begin
      if ((engine_state[c] == IDLE) && waiting_any)
        engine_slot[c] <= waiting_slot;
      if (engine_tracker_read[c]) begin
        engine_dest[c] <= tracker_data[c][27:18];
        engine_seq[c] <= tracker_data[c][17:10];
        engine_start[c] <= tracker_data[c][9:2];
        engine_length[c] <= tracker_data[c][1:0];
      end
    end

    // held flit and its header
    inj_clock_gate u_hold_gate (
      .clk         (clk),
      .enable      (engine_state[c] == HOLD),
      .test_enable (test_mode),
      .gated_clk   (hold_clk)
    );

    inj_clock_gate u_route_gate (
      .clk         (clk),
      .enable      (engine_state[c] == RETURN),
      .test_enable (test_mode),
      .gated_clk   (route_clk)
    );

    logic [255:0] held_flit;
    logic [63:0]  held_route;

    always_ff @(posedge hold_clk) begin
      held_flit <= {log_high[c], log_low[c]};
    end

    always_ff @(posedge route_clk) begin
      held_route <= engine_header[c] | {12'd0, slot_sync[64*c + engine_slot[c]], 51'd0};
    end

    assign replay_data[256*c +: 256] = held_flit;
    assign replay_route[64*c +: 64] = held_route;

    assign replay_request[c] = (engine_state[c] == LOOKUP) && !abort;
    assign replay_request_dest[10*c +: 10] = engine_dest[c];
    assign replay_ready[c] = (engine_state[c] == READY);
    // a replayed head is eligible only while its slot is valid and waiting
    logic       stays_live;
    logic       engine_acked;

    // a live slot is valid and complete, so its ack is known from the record alone
    assign engine_acked = match_valid && match_fields[c] && !match_nack[c] && (match_index == {2'(c), engine_slot[c]});

    // The engine's destination from the tracker stands in for its slot's destination, to keep a
    // 64-way select off the grant. Only a head in RETURN or READY reads this, after the tracker
    // read, and a slot that has stayed live since the engine took it cannot have been reused.
    assign stays_live = live && !engine_acked && !(trigger_abandon && (engine_dest[c] == failed_dest));
    assign replay_ready_next[c] = (engine_state_next[c] == READY) && ((engine_index_next[c] != 2'd0) || stays_live);
    // every entry to READY, eligible or not, for the age order
    assign replay_entering[c] = (engine_state_next[c] == READY) && (engine_state[c] != READY);
    assign replay_first[c] = (engine_index[c] == 2'd0);
    assign replay_first_next[c] = (engine_index_next[c] == 2'd0);
    assign replay_last[c] = last;
    assign replay_slot[6*c +: 6] = engine_slot[c];
    assign replay_seq[8*c +: 8] = engine_seq[c];
    assign replay_dest[10*c +: 10] = engine_dest[c];
  end

  // replay list and resync list
  logic [3:0] list_waiting;

  always_comb begin
    logic [255:0] in_entry;
    for (int e = 0; e < 4; e++) begin
      for (int i = 0; i < 256; i++)
        in_entry[i] = (slot_list[i] == 2'(e));
      list_waiting[e] = |(slot_waiting & in_entry);
    end
    for (int e = 0; e < 4; e++) begin
      replay_list_valid_next[e] = replay_list_valid[e] && list_waiting[e];
      if (trigger_replay && (replay_list_entry == 2'(e)))
        replay_list_valid_next[e] = 1'b1;
      // a trigger writes a free entry or one that holds its destination, so the destination does
      // not wait for the trigger, and a free entry that is not written stays invalid
      replay_list_dest_next[10*e +: 10] = replay_list_valid[e] ? replay_list_dest[e] : failed_dest;
    end
  end

  // an abandonment wins over the sync packet's ack and over a sync head's grant
  logic [3:0] resync_use;
  logic [3:0] resync_valid_next;
  logic [3:0] resync_pending_next;
  logic [3:0] resync_set;
  logic [3:0] resync_free;
  logic [3:0][9:0] resync_dest_write;
  logic [3:0][7:0] resync_distance_next;
  logic [3:0] resync_window_lost;

  // A pending entry whose distance has reached the window holds its destination as a sent entry
  // does, so resync_sent_next stands for both. The far and near flags come from flops, which keeps
  // the lists' path into the grant as it was.
  always_comb begin
    new_sync = 1'b0;
    for (int e = 0; e < 4; e++) begin
      resync_use[e] = new_head && resync_valid[e] && !resync_sent[e] && (resync_dest[e] == grant_dest);
      if (resync_use[e])
        new_sync = 1'b1;
      resync_set[e] = trigger_abandon && resync_room && (resync_entry == 2'(e));
      resync_free[e] = ack_retire && resync_valid[e] && resync_sent[e] && (resync_slot[e] == match_index);
      resync_valid_next[e] = !command_init && (resync_set[e] || (resync_valid[e] && !resync_free[e]));
      resync_pending_next[e] = resync_set[e] || (resync_valid[e] && !resync_sent[e] && !resync_use[e]);
      resync_window_lost[e] = resync_far[e] || (resync_near[e] && resync_use[e]);
      if (resync_set[e]) begin
        resync_sent_next[e] = resync_window_lost[e];
        resync_far_next[e] = resync_window_lost[e];
      end else begin
        resync_sent_next[e] = resync_valid[e] && !resync_free[e] && (resync_sent[e] || resync_use[e] || resync_far[e]);
        resync_far_next[e] = resync_valid[e] && !resync_sent[e] && !resync_use[e] && resync_far[e];
      end
      resync_distance_next[e] = resync_valid[e] ? resync_distance[e] + 8'(resync_use[e]) : span_gap_next;
      resync_dest_write[e] = resync_set[e] ? failed_dest : resync_dest[e];
      // an entry set in this cycle is pending, so a sent entry still holds its destination
      resync_dest_next[10*e +: 10] = resync_dest[e];
    end
  end

  // the next candidate's destination against each entry's next destination; a resync entry set in
  // this cycle takes the failed destination
  logic [3:0] replay_list_same_next;
  logic [3:0] resync_same_kept;
  logic       resync_same_written;

  always_comb begin
    for (int e = 0; e < 4; e++) begin
      replay_list_same_next[e] = (replay_list_dest_next[10*e +: 10] == pick_candidate[9:0]);
      resync_same_kept[e] = (resync_dest[e] == pick_candidate[9:0]);
    end
    resync_same_written = (failed_dest == pick_candidate[9:0]);
  end

  // The resync list is kept through a core reset, like the sequence table. A sent entry's slot is
  // gone, so it returns to pending, and an entry past the window is freed.
  always_ff @(posedge clk) begin
    if (reset) begin
      replay_list_valid <= '0;
      resync_valid <= resync_valid & ~resync_far;
      resync_sent <= '0;
      resync_far <= '0;
      replay_list_hit_q <= '0;
      resync_hit_q <= '0;
    end else begin
      replay_list_valid <= replay_list_valid_next;
      resync_valid <= resync_valid_next;
      resync_sent <= resync_valid_next & ~resync_pending_next;
      for (int e = 0; e < 4; e++) begin
        replay_list_hit_q[e] <= replay_list_valid_next[e] && replay_list_same_next[e];
        resync_hit_q[e] <= resync_valid_next[e] && (resync_set[e] ? resync_same_written : resync_same_kept[e]);
        resync_far[e] <= resync_valid_next[e] && (resync_distance_next[e] >= 8'd128);
        resync_near[e] <= resync_valid_next[e] && (resync_distance_next[e] == 8'd127);
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int e = 0; e < 4; e++) begin
      replay_list_dest[e] <= replay_list_dest_next[10*e +: 10];
      if (!reset) begin
        resync_dest[e] <= resync_dest_write[e];
        resync_distance[e] <= resync_distance_next[e];
      end
      if (resync_use[e])
        resync_slot[e] <= {grant_class, alloc_pointer[grant_class]};
    end
  end

  // status, valid slots counted in three registered steps
  // outstanding is the count of the valid flags three cycles earlier, so a status read captures it
  // three cycles after its acknowledge.
  logic [15:0][4:0] group_sum;
  logic [15:0][4:0] group_count;
  logic [3:0][6:0]  quarter_sum;
  logic [3:0][6:0]  quarter_count;

  always_comb begin
    for (int g = 0; g < 16; g++) begin
      group_sum[g] = '0;
      for (int i = 0; i < 16; i++)
        group_sum[g] = group_sum[g] + 5'(slot_valid[16*g + i]);
    end
    for (int q = 0; q < 4; q++)
      quarter_sum[q] = 7'(group_count[4*q]) + 7'(group_count[4*q + 1]) + 7'(group_count[4*q + 2]) + 7'(group_count[4*q + 3]);
  end

  always_ff @(posedge clk) begin
    group_count <= group_sum;
    quarter_count <= quarter_sum;
    outstanding <= 8'(quarter_count[0]) + 8'(quarter_count[1]) + 8'(quarter_count[2]) + 8'(quarter_count[3]);
  end

  assign tracker_empty = !(|slot_valid);

  always_ff @(posedge clk) begin
    if (reset) begin
      retransmitted <= '0;
      abandons <= '0;
      abandon_info <= '0;
      abandoned_flag <= 1'b0;
      resync_lost_flag <= 1'b0;
    end else begin
      if (grant_valid && grant_replay && grant_head)
        retransmitted <= retransmitted + 16'd1;
      if (trigger_abandon) begin
        abandons <= abandons + 16'd1;
        abandon_info <= {failed_index[5:0], failed_index[7:6], failed_seq, failed_dest};
      end
      if (trigger_abandon)
        abandoned_flag <= 1'b1;
      else if (command_clear)
        abandoned_flag <= 1'b0;
      if ((trigger_abandon && !resync_room) || |(resync_set & resync_window_lost))
        resync_lost_flag <= 1'b1;
      else if (command_clear)
        resync_lost_flag <= 1'b0;
    end
  end

endmodule
