module consumers_retry (clk, free);

  input logic clk;

  // unit inputs, held between rising edges of clk
  logic          reset;
  logic          test_mode;
  logic          an_valid;
  logic [1:0]    an_type;
  logic [1:0]    an_tc;
  logic [5:0]    an_slot;
  logic [7:0]    an_seq;
  logic [9:0]    an_tile;
  logic [3:0]    cfg_timeout;
  logic [2:0]    cfg_retry_limit;
  logic          command_init;
  logic          command_clear;
  logic [7:0]    epoch;
  logic          epoch_change;
  logic          grant_valid;
  logic [1:0]    grant_class;
  logic          grant_replay;
  logic [3:0]    grant_new;
  logic [3:0]    grant_retry;
  logic          grant_head;
  logic          grant_tail;
  logic [9:0]    grant_dest;
  logic [7:0]    new_seq;
  logic [63:0]   new_seq_word;
  logic [2:0]    new_seq_lane;
  logic          new_seq_forward;
  logic [7:0]    new_seq_forward_value;
  logic [255:0]  flit_data;
  logic [3:0]    front_head;
  logic [39:0]   front_dest;
  logic [3:0]    replay_issued;
  logic [255:0]  replay_lookup_header;
  logic [3:0]    replay_current;
  logic [3:0]    replay_void;
  logic [3:0]    other_cfg_timeout;
  logic [2:0]    other_cfg_retry_limit;
  logic [7:0]    other_new_seq;
  logic [63:0]   other_new_seq_word;
  logic [7:0]    other_new_seq_forward_value;
  logic [255:0]  other_replay_lookup_header;
  logic [3:0]    other_replay_current;
  logic [3:0]    other_replay_void;

  logic [1023:0] buffers;
  logic [111:0]  trackers;

  input logic [$bits({reset, test_mode, an_valid, an_type, an_tc, an_slot, an_seq, an_tile, cfg_timeout, cfg_retry_limit,
                command_init, command_clear, epoch, epoch_change, grant_valid, grant_class, grant_replay, grant_new,
                grant_retry, grant_head, grant_tail, grant_dest, new_seq, new_seq_word, new_seq_lane, new_seq_forward,
                new_seq_forward_value, flit_data, front_head, front_dest, replay_issued, replay_lookup_header, replay_current, replay_void,
                other_cfg_timeout, other_cfg_retry_limit, other_new_seq, other_new_seq_word,
                other_new_seq_forward_value, other_replay_lookup_header, other_replay_current, other_replay_void, buffers, trackers})-1:0] free;

  always_ff @(posedge clk) begin
    {reset, test_mode, an_valid, an_type, an_tc, an_slot, an_seq, an_tile, cfg_timeout, cfg_retry_limit,
     command_init, command_clear, epoch, epoch_change, grant_valid, grant_class, grant_replay, grant_new,
     grant_retry, grant_head, grant_tail, grant_dest, new_seq, new_seq_word, new_seq_lane, new_seq_forward,
     new_seq_forward_value, flit_data, front_head, front_dest, replay_issued, replay_lookup_header, replay_current, replay_void,
     other_cfg_timeout, other_cfg_retry_limit, other_new_seq, other_new_seq_word,
     other_new_seq_forward_value, other_replay_lookup_header, other_replay_current, other_replay_void, buffers, trackers} <= free;
  end

  // functional mode: with test_mode set the clock gates stay open and the held flit and route load
  // in every cycle
  always_comb assume (!test_mode);

  // inputs seen by the mutant
  // cfg_timeout and cfg_retry_limit may differ in every cycle after a reset cycle.
  // The sequence number may differ in the cycle after a reset, the forwarded one while it is not
  // forwarded, and each word lane but the selected one always. A replay header may differ unless
  // its lookup was issued in the cycle before, and so may its flags.
  logic         reset_previous;
  logic [3:0]   replay_before;
  logic [3:0]   gate_cfg_timeout;
  logic [2:0]   gate_cfg_retry_limit;
  logic [7:0]   gate_new_seq;
  logic [63:0]  gate_new_seq_word;
  logic [7:0]   gate_new_seq_forward_value;
  logic [255:0] gate_replay_lookup_header;
  logic [3:0]   gate_replay_current;
  logic [3:0]   gate_replay_void;

  always_ff @(posedge clk) begin
    reset_previous <= reset;
    replay_before <= replay_issued;
  end

  // The windows below also name the state in which the mutant's input is not read (no slot valid
  // or failed, the engine in RETURN), so that signal correspondence can match the two copies. The
  // assertions at the end show that this state always holds inside the window, which makes the
  // narrower windows equal to the ones above.
  logic       slots_idle;
  logic [3:0] engine_return;

  assign slots_idle = !(|u_gold.slot_valid) && !(|u_gold.slot_failed);

  for (genvar c = 0; c < 4; c++) begin : g_return
    assign engine_return[c] = (u_gold.engine_state[c] == 3'd5);
  end

  assign gate_cfg_timeout = (reset_previous && slots_idle) ? other_cfg_timeout : cfg_timeout;
  assign gate_cfg_retry_limit = (reset_previous && slots_idle) ? other_cfg_retry_limit : cfg_retry_limit;
`ifdef BAD
  assign gate_new_seq = other_new_seq;
`else
  assign gate_new_seq = reset_previous ? other_new_seq : new_seq;
`endif
  assign gate_new_seq_forward_value = new_seq_forward ? new_seq_forward_value : other_new_seq_forward_value;

  always_comb begin
    for (int k = 0; k < 8; k++)
      gate_new_seq_word[8*k +: 8] = ((new_seq_lane == 3'(k)) && !new_seq_forward && !reset_previous)
                                    ? new_seq_word[8*k +: 8] : other_new_seq_word[8*k +: 8];
    for (int c = 0; c < 4; c++) begin
      gate_replay_lookup_header[64*c +: 64] = (replay_before[c] || engine_return[c]) ? replay_lookup_header[64*c +: 64]
                                                               : other_replay_lookup_header[64*c +: 64];
      gate_replay_current[c] = (replay_before[c] || engine_return[c]) ? replay_current[c] : other_replay_current[c];
      gate_replay_void[c] = (replay_before[c] || engine_return[c]) ? replay_void[c] : other_replay_void[c];
    end
  end

  // gold outputs
  logic [3:0]    replay_request;
  logic [39:0]   replay_request_dest;
  logic [3:0]    slots_ok_next;
  logic [3:0]    log_ok_next;
  logic          span_ok_next;
  logic [3:0]    replay_ready;
  logic [3:0]    replay_ready_next;
  logic [3:0]    replay_first;
  logic [3:0]    replay_first_next;
  logic [3:0]    replay_last;
  logic [3:0]    replay_list_valid_next;
  logic [39:0]   replay_list_dest_next;
  logic [3:0]    resync_sent_next;
  logic [39:0]   resync_dest_next;
  logic [3:0]    resync_far_next;
  logic          tracker_empty;
  logic [5:0]    new_slot;
  logic          new_sync;
  logic [1023:0] replay_data;
  logic [255:0]  replay_route;
  logic [23:0]   replay_slot;
  logic [31:0]   replay_seq;
  logic [39:0]   replay_dest;
  logic [7:0]    outstanding;
  logic [15:0]   retransmitted;
  logic [15:0]   abandons;
  logic [25:0]   abandon_info;
  logic          abandoned_flag;
  logic          resync_lost_flag;

  // mutant outputs
  logic [3:0]    gate_replay_request;
  logic [39:0]   gate_replay_request_dest;
  logic [3:0]    gate_slots_ok_next;
  logic [3:0]    gate_log_ok_next;
  logic          gate_span_ok_next;
  logic [3:0]    gate_replay_ready;
  logic [3:0]    gate_replay_ready_next;
  logic [3:0]    gate_replay_first;
  logic [3:0]    gate_replay_first_next;
  logic [3:0]    gate_replay_last;
  logic [3:0]    gate_replay_list_valid_next;
  logic [39:0]   gate_replay_list_dest_next;
  logic [3:0]    gate_resync_sent_next;
  logic [39:0]   gate_resync_dest_next;
  logic [3:0]    gate_resync_far_next;
  logic          gate_tracker_empty;
  logic [5:0]    gate_new_slot;
  logic          gate_new_sync;
  logic [1023:0] gate_replay_data;
  logic [255:0]  gate_replay_route;
  logic [23:0]   gate_replay_slot;
  logic [31:0]   gate_replay_seq;
  logic [39:0]   gate_replay_dest;
  logic [7:0]    gate_outstanding;
  logic [15:0]   gate_retransmitted;
  logic [15:0]   gate_abandons;
  logic [25:0]   gate_abandon_info;
  logic          gate_abandoned_flag;
  logic          gate_resync_lost_flag;

  inj_retry u_gold (.*);

  inj_retry u_gate (
    .*,
    .cfg_timeout            (gate_cfg_timeout),
    .cfg_retry_limit        (gate_cfg_retry_limit),
    .new_seq                (gate_new_seq),
    .new_seq_word           (gate_new_seq_word),
    .new_seq_forward_value  (gate_new_seq_forward_value),
    .replay_lookup_header   (gate_replay_lookup_header),
    .replay_current         (gate_replay_current),
    .replay_void            (gate_replay_void),
    .replay_request         (gate_replay_request),
    .replay_request_dest    (gate_replay_request_dest),
    .slots_ok_next          (gate_slots_ok_next),
    .log_ok_next            (gate_log_ok_next),
    .span_ok_next           (gate_span_ok_next),
    .replay_ready           (gate_replay_ready),
    .replay_ready_next      (gate_replay_ready_next),
    .replay_first           (gate_replay_first),
    .replay_first_next      (gate_replay_first_next),
    .replay_last            (gate_replay_last),
    .replay_list_valid_next (gate_replay_list_valid_next),
    .replay_list_dest_next  (gate_replay_list_dest_next),
    .resync_sent_next       (gate_resync_sent_next),
    .resync_dest_next       (gate_resync_dest_next),
    .resync_far_next        (gate_resync_far_next),
    .tracker_empty          (gate_tracker_empty),
    .new_slot               (gate_new_slot),
    .new_sync               (gate_new_sync),
    .replay_data            (gate_replay_data),
    .replay_route           (gate_replay_route),
    .replay_slot            (gate_replay_slot),
    .replay_seq             (gate_replay_seq),
    .replay_dest            (gate_replay_dest),
    .outstanding            (gate_outstanding),
    .retransmitted          (gate_retransmitted),
    .abandons               (gate_abandons),
    .abandon_info           (gate_abandon_info),
    .abandoned_flag         (gate_abandoned_flag),
    .resync_lost_flag       (gate_resync_lost_flag)
  );

  // flit log and tracker macros
  `define RAM_PAIR(name, address, width, memory) \
    ram_pair #(.ADDRESS(address), .WIDTH(width)) u_``name``_pair ( \
      .clk          (clk), \
      .gold_enable  (u_gold.u_``name``.u_macro.ce_in), \
      .gold_write   (u_gold.u_``name``.u_macro.we_in), \
      .gold_address (u_gold.u_``name``.u_macro.addr_in), \
      .gold_data    (u_gold.u_``name``.u_macro.wd_in), \
      .gate_enable  (u_gate.u_``name``.u_macro.ce_in), \
      .gate_write   (u_gate.u_``name``.u_macro.we_in), \
      .gate_address (u_gate.u_``name``.u_macro.addr_in), \
      .gate_data    (u_gate.u_``name``.u_macro.wd_in), \
      .content      (memory), \
      .read_value   (u_gold.u_``name``.u_macro.read_value) \
    ); \
    assign u_gate.u_``name``.u_macro.read_value = u_gold.u_``name``.u_macro.read_value;

  `RAM_PAIR(buffer_lo0, 8, 128, buffers[128*0 +: 128])
  `RAM_PAIR(buffer_lo1, 8, 128, buffers[128*1 +: 128])
  `RAM_PAIR(buffer_lo2, 8, 128, buffers[128*2 +: 128])
  `RAM_PAIR(buffer_lo3, 8, 128, buffers[128*3 +: 128])
  `RAM_PAIR(buffer_hi0, 8, 128, buffers[128*4 +: 128])
  `RAM_PAIR(buffer_hi1, 8, 128, buffers[128*5 +: 128])
  `RAM_PAIR(buffer_hi2, 8, 128, buffers[128*6 +: 128])
  `RAM_PAIR(buffer_hi3, 8, 128, buffers[128*7 +: 128])
  `RAM_PAIR(tracker0, 6, 28, trackers[28*0 +: 28])
  `RAM_PAIR(tracker1, 6, 28, trackers[28*1 +: 28])
  `RAM_PAIR(tracker2, 6, 28, trackers[28*2 +: 28])
  `RAM_PAIR(tracker3, 6, 28, trackers[28*3 +: 28])

  always_ff @(posedge clk) begin
    if (reset_previous)
      assert (slots_idle);
    for (int c = 0; c < 4; c++)
      if (engine_return[c])
        assert (replay_before[c]);
  end

  always_ff @(posedge clk) begin
    assert ({gate_replay_request, gate_replay_request_dest, gate_slots_ok_next, gate_log_ok_next, gate_span_ok_next,
             gate_replay_ready, gate_replay_ready_next, gate_replay_first, gate_replay_first_next, gate_replay_last,
             gate_replay_list_valid_next, gate_replay_list_dest_next, gate_resync_sent_next, gate_resync_dest_next,
             gate_resync_far_next, gate_tracker_empty, gate_new_slot, gate_new_sync}
            == {replay_request, replay_request_dest, slots_ok_next, log_ok_next, span_ok_next,
                replay_ready, replay_ready_next, replay_first, replay_first_next, replay_last,
                replay_list_valid_next, replay_list_dest_next, resync_sent_next, resync_dest_next,
                resync_far_next, tracker_empty, new_slot, new_sync});
    assert ({gate_replay_data, gate_replay_route, gate_replay_slot, gate_replay_seq, gate_replay_dest}
            == {replay_data, replay_route, replay_slot, replay_seq, replay_dest});
    assert ({gate_outstanding, gate_retransmitted, gate_abandons, gate_abandon_info, gate_abandoned_flag,
             gate_resync_lost_flag}
            == {outstanding, retransmitted, abandons, abandon_info, abandoned_flag, resync_lost_flag});
  end

endmodule
