module consumers_grant (clk, free);

  input logic clk;

  // unit inputs, free in every cycle
  logic        reset;
  logic        core_start;
  logic [23:0] cfg_credit_load;
  logic [3:0]  rt_credit;
  logic        command_init;
  logic        command_drain;
  logic        command_resume;
  logic        epoch_change;
  logic [3:0]  front_head;
  logic [3:0]  front_last;
  logic [39:0] front_dest;
  logic [3:0]  front_old_next;
  logic [3:0]  front_head_next;
  logic [3:0]  front_dropping_next;
  logic [3:0]  front_routed_next;
  logic [3:0]  front_held_next;
  logic [3:0]  dropped_head;
  logic [7:0]  stage_count_next;
  logic [3:0]  slots_ok_next;
  logic [3:0]  log_ok_next;
  logic        span_ok_next;
  logic [3:0]  replay_ready;
  logic [3:0]  replay_ready_next;
  logic [3:0]  replay_first;
  logic [3:0]  replay_first_next;
  logic [3:0]  replay_last;
  logic        tracker_empty;
  logic        other_core_start;

  input logic [$bits({reset, core_start, cfg_credit_load, rt_credit, command_init, command_drain, command_resume,
                      epoch_change, front_head, front_last, front_dest, front_old_next,
                      front_head_next, front_dropping_next, front_routed_next, front_held_next,
                      dropped_head, stage_count_next, slots_ok_next, log_ok_next, span_ok_next, replay_ready,
                      replay_ready_next, replay_first, replay_first_next, replay_last,
                      tracker_empty, other_core_start})-1:0] free;

  assign {reset, core_start, cfg_credit_load, rt_credit, command_init, command_drain, command_resume,
          epoch_change, front_head, front_last, front_dest, front_old_next, front_head_next,
          front_dropping_next, front_routed_next, front_held_next, dropped_head, stage_count_next, slots_ok_next,
          log_ok_next, span_ok_next, replay_ready, replay_ready_next, replay_first,
          replay_first_next, replay_last, tracker_empty, other_core_start} = free;

  // core_start seen by the mutant, which may differ while reset is asserted for a second cycle or more
  logic reset_previous;
  logic gate_core_start;

  always_ff @(posedge clk) begin
    reset_previous <= reset;
  end

  // core_start is reset_previous && !reset in castine_inj, from the same reset copy
  always_comb assume (core_start == (reset_previous && !reset));

`ifdef BAD
  assign gate_core_start = (reset_previous && !reset) ? other_core_start : core_start;
`else
  assign gate_core_start = (reset && reset_previous) ? other_core_start : core_start;
`endif

  // gold outputs
  logic        routes_ok_next;
  logic [3:0]  grant_new_next;
  logic        grant_valid;
  logic [1:0]  grant_class;
  logic        grant_replay;
  logic [3:0]  grant_new;
  logic [3:0]  grant_retry;
  logic        grant_head;
  logic        grant_tail;
  logic [9:0]  grant_dest;
  logic        draining;
  logic        idle;
  logic [15:0] dropped;

  // mutant outputs
  logic        gate_routes_ok_next;
  logic [3:0]  gate_grant_new_next;
  logic        gate_grant_valid;
  logic [1:0]  gate_grant_class;
  logic        gate_grant_replay;
  logic [3:0]  gate_grant_new;
  logic [3:0]  gate_grant_retry;
  logic        gate_grant_head;
  logic        gate_grant_tail;
  logic [9:0]  gate_grant_dest;
  logic        gate_draining;
  logic        gate_idle;
  logic [15:0] gate_dropped;

  inj_grant u_gold (.*);

  inj_grant u_gate (
    .*,
    .core_start     (gate_core_start),
    .routes_ok_next (gate_routes_ok_next),
    .grant_new_next (gate_grant_new_next),
    .grant_valid    (gate_grant_valid),
    .grant_class    (gate_grant_class),
    .grant_replay   (gate_grant_replay),
    .grant_new      (gate_grant_new),
    .grant_retry    (gate_grant_retry),
    .grant_head     (gate_grant_head),
    .grant_tail     (gate_grant_tail),
    .grant_dest     (gate_grant_dest),
    .draining       (gate_draining),
    .idle           (gate_idle),
    .dropped        (gate_dropped)
  );

  always_ff @(posedge clk) begin
    assert ({gate_routes_ok_next, gate_grant_new_next, gate_grant_valid, gate_grant_class, gate_grant_replay,
             gate_grant_new, gate_grant_retry, gate_grant_head, gate_grant_tail, gate_grant_dest, gate_draining,
             gate_idle, gate_dropped}
            == {routes_ok_next, grant_new_next, grant_valid, grant_class, grant_replay,
                grant_new, grant_retry, grant_head, grant_tail, grant_dest, draining,
                idle, dropped});
  end

endmodule
