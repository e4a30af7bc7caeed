module seq_write_clock_clear (clk, free);

  input logic clk;

  // inputs of both units, free in every cycle
  logic         reset;
  logic         core_start;
  logic [9:0]   cfg_tile;
  logic [23:0]  cfg_credit_load;
  logic [3:0]   rt_credit;
  logic         command_init;
  logic         command_drain;
  logic         command_resume;
  logic         command_recompute;
  logic         command_clear;
  logic         an_valid;
  logic [1:0]   an_type;
  logic [9:0]   an_tile;
  logic [7:0]   an_status;
  logic [63:0]  table_read_header;
  logic [3:0]   front_head;
  logic [3:0]   front_last;
  logic [39:0]  front_dest;
  logic [3:0]   front_old_next;
  logic [3:0]   front_head_next;
  logic [3:0]   front_dropping_next;
  logic [3:0]   front_routed_next;
  logic [3:0]   front_held_next;
  logic [3:0]   dropped_head;
  logic [7:0]   stage_count_next;
  logic [3:0]   slots_ok_next;
  logic [3:0]   log_ok_next;
  logic         span_ok_next;
  logic [3:0]   replay_ready;
  logic [3:0]   replay_ready_next;
  logic [3:0]   replay_first;
  logic [3:0]   replay_first_next;
  logic [3:0]   replay_last;
  logic         tracker_empty;
  logic [31:0]  fault_map;
  logic [45:0]  queue;

  input logic [$bits({reset, core_start, cfg_tile, cfg_credit_load, rt_credit, command_init, command_drain,
                      command_resume, command_recompute, command_clear, an_valid, an_type,
                      an_tile, an_status, table_read_header, front_head, front_last, front_dest,
                      front_old_next, front_head_next, front_dropping_next, front_routed_next,
                      front_held_next, dropped_head, stage_count_next, slots_ok_next, log_ok_next, span_ok_next,
                      replay_ready, replay_ready_next, replay_first, replay_first_next,
                      replay_last, tracker_empty, fault_map, queue})-1:0] free;

  assign {reset, core_start, cfg_tile, cfg_credit_load, rt_credit, command_init, command_drain,
          command_resume, command_recompute, command_clear, an_valid, an_type, an_tile, an_status,
          table_read_header, front_head, front_last, front_dest, front_old_next, front_head_next,
          front_dropping_next, front_routed_next, front_held_next, dropped_head, stage_count_next, slots_ok_next,
          log_ok_next, span_ok_next, replay_ready, replay_ready_next, replay_first,
          replay_first_next, replay_last, tracker_empty, fault_map, queue} = free;

  // recompute outputs
  logic         active_set;
  logic [7:0]   epoch;
  logic         epoch_change;
  logic         routes_ready;
  logic         init_busy;
  logic         searching;
  logic         notice_lost_flag;
  logic [15:0]  notices_lost;
  logic [15:0]  search_cycles;
  logic [3:0]   table_write_enable;
  logic [31:0]  table_write_address;
  logic [255:0] table_write_header;
  logic         table_read_enable;
  logic [9:0]   table_read_tile;
  logic         seq_clear_enable;
  logic [6:0]   seq_clear_address;

  // grant outputs
  logic         routes_ok_next;
  logic [3:0]   grant_new_next;
  logic         grant_valid;
  logic [1:0]   grant_class;
  logic         grant_replay;
  logic [3:0]   grant_new;
  logic [3:0]   grant_retry;
  logic         grant_head;
  logic         grant_tail;
  logic [9:0]   grant_dest;
  logic         draining;
  logic         idle;
  logic [15:0]  dropped;

  inj_recompute u_recompute (.*);

  assign u_recompute.u_fault_map.u_macro.read_value = fault_map;
  assign u_recompute.u_queue.u_macro.read_value = queue;

  inj_grant u_grant (
`ifdef BAD
    .command_init (1'b0),
`endif
    .*
  );

  // no grant while INIT clears the sequence table
  always_ff @(posedge clk) begin
    assert (!(seq_clear_enable && grant_valid));
  end

endmodule
