module castine_inj_model #(
  parameter int STAGE_DEPTH = 2
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         ce_valid,
  input  logic [1:0]   ce_tc,
  input  logic [9:0]   ce_dest,
  input  logic         ce_last,
  input  logic [255:0] ce_data,
  output logic [3:0]   ce_ready,
  input  logic         an_valid,
  input  logic [1:0]   an_type,
  input  logic [1:0]   an_tc,
  input  logic [5:0]   an_slot,
  input  logic [7:0]   an_seq,
  input  logic [9:0]   an_tile,
  input  logic [7:0]   an_status,
  output logic         rt_valid,
  output logic [1:0]   rt_tc,
  output logic         rt_head,
  output logic         rt_tail,
  output logic [63:0]  rt_route,
  output logic [9:0]   rt_src,
  output logic [7:0]   rt_seq,
  output logic [5:0]   rt_slot,
  output logic [255:0] rt_data,
  output logic [31:0]  rt_crc,
  input  logic [3:0]   rt_credit,
  input  logic         wsi_valid,
  input  logic [511:0] wsi_data,
  output logic         wso_valid,
  output logic [511:0] wso_data,
  input  logic         apb_pclk,
  input  logic         apb_presetn,
  input  logic         apb_psel,
  input  logic         apb_penable,
  input  logic         apb_pwrite,
  input  logic [11:0]  apb_paddr,
  input  logic [31:0]  apb_pwdata,
  input  logic [3:0]   apb_pstrb,
  output logic [31:0]  apb_prdata,
  output logic         apb_pready,
  output logic         apb_pslverr,
  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out
);

  localparam logic [2:0] ENGINE_IDLE    = 3'd0;
  localparam logic [2:0] ENGINE_TRACKER = 3'd1;
  localparam logic [2:0] ENGINE_FETCH   = 3'd2;
  localparam logic [2:0] ENGINE_HOLD    = 3'd3;
  localparam logic [2:0] ENGINE_LOOKUP  = 3'd4;
  localparam logic [2:0] ENGINE_RETURN  = 3'd5;
  localparam logic [2:0] ENGINE_READY   = 3'd6;

  localparam logic [3:0] SEARCH_IDLE        = 4'd0;
  localparam logic [3:0] SEARCH_CLEAR       = 4'd1;
  localparam logic [3:0] SEARCH_SOURCE      = 4'd2;
  localparam logic [3:0] SEARCH_SOURCE_READ = 4'd3;
  localparam logic [3:0] SEARCH_PICK        = 4'd4;
  localparam logic [3:0] SEARCH_CAPTURE     = 4'd5;
  localparam logic [3:0] SEARCH_LAUNCH      = 4'd6;
  localparam logic [3:0] SEARCH_WALK        = 4'd7;
  localparam logic [3:0] SEARCH_COMMIT      = 4'd8;
  localparam logic [3:0] SEARCH_RESTART     = 4'd9;

  localparam logic [4:0] COMMAND_INIT      = 5'b00001;
  localparam logic [4:0] COMMAND_DRAIN     = 5'b00010;
  localparam logic [4:0] COMMAND_RESUME    = 5'b00100;
  localparam logic [4:0] COMMAND_RECOMPUTE = 5'b01000;
  localparam logic [4:0] COMMAND_CLEAR     = 5'b10000;

  typedef struct packed {
    logic         head;
    logic         tail;
    logic         fresh;
    logic         present;
    logic         pending;
    logic [9:0]   dest;
    logic [63:0]  header;
    logic [63:0]  returning;
    logic [255:0] data;
  } staged_flit_t;

  typedef struct packed {
    logic [2:0]   state;
    logic [5:0]   slot;
    logic [1:0]   index;
    logic [2:0]   length;
    logic [7:0]   log_start;
    logic [9:0]   dest;
    logic [7:0]   seq;
    logic         sync;
    logic [31:0]  ready_since;
    logic [63:0]  header;
    logic [63:0]  returning;
    logic [255:0] flit;
  } engine_t;

  typedef struct packed {
    logic         valid;
    logic [1:0]   tc;
    logic         head;
    logic         tail;
    logic [63:0]  route;
    logic [9:0]   src;
    logic [7:0]   seq;
    logic [5:0]   slot;
    logic [255:0] data;
    logic [31:0]  crc;
  } link_flit_t;

  // crc-32, msb first, no reflection
  function automatic logic [31:0] crc_shift(input logic [31:0] crc, input logic [255:0] bits,
                                            input int count);
    logic [31:0] value;
    value = crc;
    for (int i = count - 1; i >= 0; i--) begin
      if (value[31] ^ bits[i])
        value = {value[30:0], 1'b0} ^ 32'h04C1_1DB7;
      else
        value = {value[30:0], 1'b0};
    end
    return value;
  endfunction

  function automatic logic [31:0] crc_start(input logic sync, input logic [1:0] tc,
                                            input logic [5:0] slot, input logic [7:0] seq,
                                            input logic [9:0] src, input logic [9:0] dest);
    return crc_shift(32'hFFFF_FFFF, {208'b0, 3'b0, sync, tc, slot, seq, src, dest, 8'b0}, 48);
  endfunction

  // apb side
  logic [9:0]       apb_tile;
  logic [23:0]      apb_credit;
  logic [3:0]       apb_timeout;
  logic [2:0]       apb_retry_limit;
  logic             apb_write_toggle;
  logic             apb_in_reset;
  logic             apb_request;
  logic             apb_request_command;
  logic [4:0]       apb_command;
  logic [7:0][31:0] snapshot;
  logic             acknowledge;

  // resets and crossings
  logic [2:0] reset_sync;
  logic       core_reset;
  logic       running;
  logic [1:0] toggle_sync;
  logic       toggle_seen;
  logic [1:0] apb_reset_sync;
  logic [1:0] request_sync;

  // configuration copies
  logic [9:0] tile;
  logic [3:0] timeout;
  logic [2:0] retry_limit;
  logic [9:0] tile_mirror;
  logic [23:0] credit_mirror;
  logic [3:0] timeout_mirror;
  logic [2:0] retry_limit_mirror;

  // staging and framing, entry 0 of each class at the front
  staged_flit_t stage [4 * STAGE_DEPTH];
  logic [2:0]   lookup_turn [4];
  logic [3:0]   refuse_arrival;
  logic [1:0]   occupancy [4];
  logic [3:0]   in_packet;
  logic [1:0]   flit_count [4];
  logic [3:0]   dropping;

  // grant
  logic [5:0]  credit [4];
  logic [5:0]  credit_loaded [4];
  logic [3:0]  credit_pulse;
  logic [1:0]  pointer;
  logic [3:0]  new_busy;
  logic [3:0]  replay_busy;
  logic [3:0]  new_flit_granted;
  logic [1:0]  new_tail_granted [4];
  logic [2:0]  grant_history;
  logic [31:0] cycle_count;

  // packet in progress per class
  logic [5:0]  packet_slot [4];
  logic [7:0]  packet_seq [4];
  logic [9:0]  packet_src [4];
  logic [2:0]  packet_length [4];
  logic [31:0] packet_crc [4];

  link_flit_t link_stage [3];

  // tracker slots, indexed by class and slot
  logic [255:0] slot_valid;
  logic [255:0] slot_complete;
  logic [255:0] slot_failed;
  logic [255:0] slot_waiting;
  logic [255:0] slot_sync;
  logic [9:0]   slot_dest [256];
  logic [7:0]   slot_seq [256];
  logic [7:0]   slot_span [256];
  logic [7:0]   slot_log_start [256];
  logic [2:0]   slot_length [256];
  logic [2:0]   slot_retry [256];
  logic [3:0]   slot_age [256];
  logic [5:0]   next_slot [4];
  logic [5:0]   oldest_slot [4];
  logic [6:0]   slots_used [4];

  // retransmit logs and span counters
  logic [255:0] retransmit_log [4][256];
  logic [7:0]   log_write [4];
  logic [8:0]   log_used [4];
  logic [255:0] span_bits;
  logic [7:0]   span_head;
  logic [7:0]   span_tail;
  logic [6:0]   tick_count;

  engine_t    engine [4];
  logic [3:0] replay_list_valid;
  logic [9:0] replay_list_dest [4];
  logic [3:0] resync_list_valid;
  logic [3:0] resync_list_sent;
  logic [9:0] resync_list_dest [4];
  logic [7:0] resync_list_slot [4];
  logic [7:0] resync_list_distance [4];

  // acks and nacks, compared with their slot one cycle late and acted on two cycles late
  logic       ack_valid;
  logic       ack_nack;
  logic [7:0] ack_index;
  logic [7:0] ack_seq;
  logic [9:0] ack_tile;
  logic       match_valid;
  logic       match_nack;
  logic [7:0] match_index;
  logic       match_fields;

  // tables
  logic [63:0] path_table [2][1024];
  logic        active_set;
  logic [7:0]  epoch;
  logic [7:0]  sequence_table [1024];
  logic [7:0]  fault_map [1024];

  // notice path, which runs through a core reset
  logic        notice_valid;
  logic [9:0]  notice_tile;
  logic [7:0]  notice_status;
  logic [17:0] notice_fifo [16];
  logic [3:0]  notice_read;
  logic [3:0]  notice_write;
  logic [4:0]  notice_count;
  logic        map_writing;
  logic [9:0]  map_tile;
  logic [7:0]  map_status;

  // search and init
  logic [3:0]    search_state;
  logic          search_request;
  logic [15:0]   search_count;
  logic [11:0]   request_cycles;
  logic [11:0]   search_offset;
  logic [10:0]   search_notices;
  logic [8:0]    search_index;
  logic [9:0]    search_source;
  logic [7:0]    search_epoch;
  logic [1023:0] tile_settled;
  logic [1023:0] tile_found;
  logic [2:0]    search_level;
  logic          scan_mode;
  logic [7:0]    remaining;
  logic [7:0]    next_count;
  logic          overflow;
  logic [9:0]    queue [128];
  logic [6:0]    queue_head;
  logic [7:0]    queue_count;
  logic [9:0]    scan_position;
  logic          scan_end;
  logic          scan_head_valid;
  logic [9:0]    scan_head;
  logic [9:0]    parent_tile;
  logic [9:0]    cursor;
  logic [1:0]    walk_direction;
  logic [4:0]    walk_run;
  logic [2:0]    route_count;
  logic [48:0]   route_segments;
  logic [3:0]    walk_pending;
  logic [3:0]    walk_new;
  logic          data_valid;
  logic          reset_seen;
  logic          init_running;
  logic [7:0]    init_index;

  // status and counters
  logic        routes;
  logic        draining;
  logic        abandoned;
  logic        notice_lost;
  logic        resync_lost;
  logic [15:0] dropped_count;
  logic [15:0] abandon_count;
  logic [25:0] abandon_info;
  logic [15:0] retransmit_count;
  logic [15:0] notice_lost_count;
  logic [15:0] framing_count;
  logic [15:0] search_cycles;

  // weight stream
  logic         weight_valid [2];
  logic [511:0] weight_data [2];

  castine_inj_model_apb registers (
    .apb_pclk        (apb_pclk),
    .apb_presetn     (apb_presetn),
    .test_mode       (test_mode),
    .apb_psel        (apb_psel),
    .apb_penable     (apb_penable),
    .apb_pwrite      (apb_pwrite),
    .apb_paddr       (apb_paddr),
    .apb_pwdata      (apb_pwdata),
    .apb_pstrb       (apb_pstrb),
    .apb_prdata      (apb_prdata),
    .apb_pready      (apb_pready),
    .apb_pslverr     (apb_pslverr),
    .apb_reset       (apb_in_reset),
    .tile            (apb_tile),
    .credit          (apb_credit),
    .timeout         (apb_timeout),
    .retry_limit     (apb_retry_limit),
    .write_toggle    (apb_write_toggle),
    .request         (apb_request),
    .request_command (apb_request_command),
    .command         (apb_command),
    .acknowledge     (acknowledge),
    .core_reset      (core_reset),
    .snapshot        (snapshot)
  );

  assign core_reset = test_mode ? !rst_n : !reset_sync[2];

  // mesh neighbours, direction codes north 0, east 1, south 2, west 3
  function automatic logic neighbour_exists(input logic [9:0] tile_number, input logic [1:0] direction);
    case (direction)
      2'd0: return tile_number[9:5] != 5'd31;
      2'd1: return tile_number[4:0] != 5'd31;
      2'd2: return tile_number[9:5] != 5'd0;
      default: return tile_number[4:0] != 5'd0;
    endcase
  endfunction

  function automatic logic [9:0] neighbour_tile(input logic [9:0] tile_number, input logic [1:0] direction);
    case (direction)
      2'd0: return tile_number + 10'd32;
      2'd1: return tile_number + 10'd1;
      2'd2: return tile_number - 10'd32;
      default: return tile_number - 10'd1;
    endcase
  endfunction

  function automatic logic [1:0] lowest_direction(input logic [3:0] directions);
    for (int d = 0; d < 4; d++)
      if (directions[d])
        return 2'(d);
    return 2'd3;
  endfunction

  // grant decision, a function of the state alone
  staged_flit_t front;
  engine_t      machine;
  logic         traffic_on;
  logic [3:0]   front_ready;
  logic [3:0]   drop;
  logic [3:0]   eligible_new;
  logic [3:0]   eligible_replay;
  logic [31:0]  ready_since [4];
  logic         grant_valid;
  logic         grant_replay;
  logic [1:0]   grant_class;
  logic [3:0]   release_front;
  logic         head_ok;
  logic         dest_held;
  logic         dest_far;
  logic [1:0]   candidate;
  logic         picked;

  always_comb begin
    traffic_on = routes && !init_running;
    for (int c = 0; c < 4; c++) begin
      front = stage[STAGE_DEPTH * c];
      front_ready[c] = occupancy[c] != 2'd0 && !front.fresh;

      // a pending entry a window past its receiver is held like a sent one, and its heads dropped
      dest_held = 1'b0;
      dest_far = 1'b0;
      for (int e = 0; e < 4; e++) begin
        if (replay_list_valid[e] && replay_list_dest[e] == front.dest)
          dest_held = 1'b1;
        if (resync_list_valid[e] && resync_list_sent[e] && resync_list_dest[e] == front.dest)
          dest_held = 1'b1;
        if (resync_list_valid[e] && !resync_list_sent[e] && resync_list_distance[e] >= 8'd128 &&
            resync_list_dest[e] == front.dest) begin
          dest_held = 1'b1;
          dest_far = 1'b1;
        end
      end

      // body flits of a dropped packet also wait for routes and the end of init
      drop[c] = traffic_on && front_ready[c] &&
                (dropping[c] || (front.head && front.present && (!front.header[63] || dest_far)));
      // log use counts flits from their grant, so a whole packet always fits
      head_ok = front.present && front.header[63] && !dest_held &&
                slots_used[c] < 7'd64 && log_used[c] <= 9'd252 && span_head - span_tail < 8'd127;
      eligible_new[c] = traffic_on && !replay_busy[c] && credit[c] != 6'd0 && front_ready[c] &&
                        !drop[c] && (!front.head || head_ok);

      machine = engine[c];
      ready_since[c] = machine.ready_since;
      eligible_replay[c] = traffic_on && machine.state == ENGINE_READY && credit[c] != 6'd0 &&
                           (machine.index != 2'd0 ||
                            (!new_busy[c] && slot_valid[{2'(c), machine.slot}] &&
                             slot_waiting[{2'(c), machine.slot}]));
    end

    grant_valid = 1'b0;
    grant_replay = 1'b0;
    grant_class = 2'd0;
    candidate = 2'd0;
    picked = 1'b0;
    if (eligible_new != 4'b0) begin
      grant_valid = 1'b1;
      for (int i = 3; i >= 0; i--) begin
        candidate = pointer + 2'(i);
        if (eligible_new[candidate])
          grant_class = candidate;
      end
    end else if (eligible_replay != 4'b0) begin
      grant_valid = 1'b1;
      grant_replay = 1'b1;
      for (int c = 0; c < 4; c++) begin
        if (eligible_replay[c] && (!picked || ready_since[c] < ready_since[grant_class])) begin
          grant_class = 2'(c);
          picked = 1'b1;
        end
      end
    end

    release_front = 4'b0;
    ce_ready = 4'b0;
    for (int c = 0; c < 4; c++) begin
      release_front[c] = drop[c] || (grant_valid && !grant_replay && grant_class == 2'(c));
      // a drain closes each class before its next head
      ce_ready[c] = !core_reset && running &&
                    int'(occupancy[c]) - int'(release_front[c]) < STAGE_DEPTH &&
                    !(draining && !in_packet[c]);
    end
  end

  // port outputs
  link_flit_t link_out;

  always_comb begin
    link_out = link_stage[2];
    rt_valid = link_out.valid && !core_reset;
    rt_tc    = rt_valid ? link_out.tc : 2'd0;
    rt_head  = rt_valid && link_out.head;
    rt_tail  = rt_valid && link_out.tail;
    rt_route = rt_head ? link_out.route : 64'd0;
    rt_src   = rt_valid ? link_out.src : 10'd0;
    rt_seq   = rt_valid ? link_out.seq : 8'd0;
    rt_slot  = rt_valid ? link_out.slot : 6'd0;
    rt_data  = rt_valid ? link_out.data : 256'd0;
    rt_crc   = rt_tail ? link_out.crc : 32'd0;
    wso_valid = weight_valid[1] && !core_reset;
    wso_data  = weight_data[1];
  end

  // scan chains are not modelled
  assign scan_out = 16'd0;

  // working variables of the clocked process
  staged_flit_t entries [STAGE_DEPTH];
  staged_flit_t entry;
  staged_flit_t granted;
  engine_t      work;
  link_flit_t   flit;
  logic [255:0] valid_next;
  logic [255:0] complete_next;
  logic [255:0] failed_next;
  logic [255:0] waiting_next;
  logic [255:0] span_next;
  logic [255:0] in_chain;
  logic [7:0]   lookup_wanted;
  logic [1:0]   lookup_bank [8];
  logic [7:0]   lookup_issued;
  logic [2:0]   requester;
  logic         arrival_lookup;
  logic         bank_taken;
  logic         bank_refused;
  logic [3:0]   engine_abort;
  logic [3:0]   replay_remove;
  logic [3:0]   resync_hit;
  logic         ack_retire;
  logic [7:0]   head_index;
  logic [3:0]   engine_past_head;
  logic         accept;
  logic         arrival_head;
  logic         cycle_zero;
  logic         copy_config;
  logic         act;
  logic [4:0]   command_now;
  logic         commit;
  logic         epoch_event;
  logic         request_now;
  logic         search_start;
  logic         notice_start;
  logic         map_free;
  logic         restart;
  logic         level_done;
  logic [3:0]   turns;
  logic [3:0]   pending;
  logic [3:0]   unfound;
  logic [2:0]   count_before;
  logic [48:0]  segments_before;
  logic         tick;
  logic         sync;
  logic         tail;
  logic         found;
  logic         waiting_any;
  logic         new_grant;
  logic [7:0]   index;
  logic [7:0]   seq;
  logic [9:0]   dest;
  logic [31:0]  crc;
  int           count;
  logic [3:0]   age;
  logic         trigger;
  logic [7:0]   trigger_index;
  logic         candidate_valid;
  logic [7:0]   candidate_index;
  logic         candidate_abandon;
  logic         trigger_abandon;
  logic         trigger_taken;
  logic         list_has_room;
  logic         list_holds;
  logic         window_lost;
  logic [7:0]   status_byte;
  logic [7:0]   outstanding;
  logic         port_idle;
  logic [9:0]   tile_index;
  logic [9:0]   neighbour;
  logic         found_any;
  logic [9:0]   scan_hit;
  logic [63:0]  header;
  logic [1:0]   last_direction;
  logic         exists;
  logic [15:0]  dropped_heads;

  // a step reaches a new tile: its route, its mark and its place in the queue
  task search_reach(input logic [9:0] target, input logic [4:0] run);
    path_table[!active_set][target] <= {1'b1, route_count + 3'd1, search_epoch, 3'b0,
                                        route_segments | (49'({walk_direction, run}) << (7 * route_count))};
    tile_found[target] <= 1'b1;
    if (search_level != 3'd6) begin
      if (!overflow && queue_count != 8'd128) begin
        queue[7'(queue_head + 7'(queue_count))] <= target;
        queue_count <= queue_count + 8'd1;
        next_count <= next_count + 8'd1;
      end else begin
        overflow <= 1'b1;
      end
    end
  endtask

  always_ff @(posedge clk) begin
    reset_sync <= {reset_sync[1:0], rst_n};
    toggle_sync <= {toggle_sync[0], apb_write_toggle};
    toggle_seen <= toggle_sync[1];
    apb_reset_sync <= {apb_reset_sync[0], apb_in_reset};
    request_sync <= {request_sync[0], apb_request};

    // configuration mirrors follow the toggle through a core reset too
    if (apb_reset_sync[1]) begin
      tile_mirror <= 10'd0;
      credit_mirror <= {4{6'd16}};
      timeout_mirror <= 4'd15;
      retry_limit_mirror <= 3'd7;
    end else if (toggle_sync[1] != toggle_seen) begin
      tile_mirror <= apb_tile;
      credit_mirror <= apb_credit;
      timeout_mirror <= apb_timeout;
      retry_limit_mirror <= apb_retry_limit;
    end

    // weight stream, whose data enables ignore the core reset
    if (wsi_valid || test_mode)
      weight_data[0] <= wsi_data;
    if (weight_valid[0] || test_mode)
      weight_data[1] <= weight_data[0];
    weight_valid[0] <= wsi_valid && !core_reset;
    weight_valid[1] <= weight_valid[0] && !core_reset;

    // notice receiver, fifo and fault-map writer
    notice_valid <= an_valid && an_type == 2'd2;
    notice_tile <= an_tile;
    notice_status <= an_status;

    // notices take the map ahead of the search, within the request's notice budget
    // The budget counts from the cycle after the running search's start, so a search in its start
    // cycle (idle, or restarting) holds back no notice.
    notice_start = notice_count != 5'd0 && !map_writing && !init_running &&
                   !(search_state != SEARCH_IDLE && search_state != SEARCH_RESTART &&
                     int'(search_offset) + 2 * (int'(search_notices) + 1) > 3470);
    map_free = !notice_start && !map_writing;
    if (notice_start && search_state != SEARCH_IDLE && search_state != SEARCH_RESTART)
      search_notices <= search_notices + 11'd1;

    map_writing <= notice_start;
    if (notice_start) begin
      map_tile <= notice_fifo[notice_read][17:8];
      map_status <= notice_fifo[notice_read][7:0];
      notice_read <= notice_read + 4'd1;
    end
    if (map_writing)
      fault_map[map_tile] <= map_status;

    if (notice_valid && notice_count != 5'd16) begin
      notice_fifo[notice_write] <= {notice_tile, notice_status};
      notice_write <= notice_write + 4'd1;
    end
    notice_count <= notice_count + 5'(notice_valid && notice_count != 5'd16) - 5'(notice_start);

    reset_seen <= core_reset;
    if (core_reset) begin
      running <= 1'b0;
      acknowledge <= 1'b0;
      for (int i = 0; i < 4 * STAGE_DEPTH; i++)
        stage[i] <= '0;
      for (int b = 0; b < 4; b++)
        lookup_turn[b] <= 3'd0;
      refuse_arrival <= 4'b0;
      for (int c = 0; c < 4; c++) begin
        occupancy[c] <= 2'd0;
        flit_count[c] <= 2'd0;
        credit[c] <= 6'd0;
        credit_loaded[c] <= 6'd0;
        new_tail_granted[c] <= 2'b0;
        packet_slot[c] <= 6'd0;
        packet_seq[c] <= 8'd0;
        packet_src[c] <= 10'd0;
        packet_length[c] <= 3'd0;
        packet_crc[c] <= 32'd0;
        next_slot[c] <= 6'd0;
        oldest_slot[c] <= 6'd0;
        slots_used[c] <= 7'd0;
        log_write[c] <= 8'd0;
        log_used[c] <= 9'd0;
        engine[c] <= '0;
        replay_list_dest[c] <= 10'd0;
        // the resync list is kept, but a sent entry has lost its slot and one past the window is freed
        if (resync_list_distance[c] >= 8'd128)
          resync_list_valid[c] <= 1'b0;
      end
      for (int i = 0; i < 3; i++)
        link_stage[i] <= '0;
      slot_valid <= '0;
      slot_complete <= '0;
      slot_failed <= '0;
      slot_waiting <= '0;
      slot_sync <= '0;
      for (int i = 0; i < 256; i++) begin
        slot_dest[i] <= 10'd0;
        slot_seq[i] <= 8'd0;
        slot_span[i] <= 8'd0;
        slot_log_start[i] <= 8'd0;
        slot_length[i] <= 3'd0;
        slot_retry[i] <= 3'd0;
        slot_age[i] <= 4'd0;
      end
      in_packet <= 4'b0;
      dropping <= 4'b0;
      credit_pulse <= 4'b0;
      pointer <= 2'd0;
      new_busy <= 4'b0;
      replay_busy <= 4'b0;
      new_flit_granted <= 4'b0;
      grant_history <= 3'b0;
      cycle_count <= 32'd0;
      span_bits <= '0;
      span_head <= 8'd0;
      span_tail <= 8'd0;
      tick_count <= 7'd0;
      replay_list_valid <= 4'b0;
      resync_list_sent <= 4'b0;
      ack_valid <= 1'b0;
      ack_nack <= 1'b0;
      ack_index <= 8'd0;
      ack_seq <= 8'd0;
      ack_tile <= 10'd0;
      match_valid <= 1'b0;
      match_nack <= 1'b0;
      match_index <= 8'd0;
      match_fields <= 1'b0;
      candidate_valid <= 1'b0;
      candidate_index <= 8'd0;
      candidate_abandon <= 1'b0;
      // a core reset makes set A active, as init does
      active_set <= 1'b0;
      epoch <= 8'd0;
      search_state <= SEARCH_IDLE;
      search_request <= 1'b0;
      search_count <= 16'd0;
      search_index <= 9'd0;
      search_source <= 10'd0;
      search_epoch <= 8'd0;
      queue_head <= 7'd0;
      queue_count <= 8'd0;
      init_running <= 1'b0;
      init_index <= 8'd0;
      routes <= 1'b0;
      draining <= 1'b0;
      abandoned <= 1'b0;
      resync_lost <= 1'b0;
      dropped_count <= 16'd0;
      abandon_count <= 16'd0;
      abandon_info <= 26'd0;
      retransmit_count <= 16'd0;
      framing_count <= 16'd0;
      // lost notices clear in the first cycle of reset only, and count in the later ones
      if (!reset_seen) begin
        notice_lost <= 1'b0;
        notice_lost_count <= 16'd0;
      end else if (notice_valid && notice_count == 5'd16) begin
        notice_lost <= 1'b1;
        notice_lost_count <= notice_lost_count + 16'd1;
      end
      search_cycles <= 16'd0;
    end else begin
      cycle_zero = !running;
      running <= 1'b1;
      cycle_count <= cycle_count + 32'd1;
      request_now = 1'b0;

      // configuration copy, with the edge flop following the synchronizer even in reset
      copy_config = toggle_sync[1] != toggle_seen && !apb_reset_sync[1];
      if (copy_config) begin
        tile <= apb_tile;
        timeout <= apb_timeout;
        retry_limit <= apb_retry_limit;
        if (apb_tile != tile)
          request_now = 1'b1;
      end else if (cycle_zero) begin
        tile <= tile_mirror;
        timeout <= timeout_mirror;
        retry_limit <= retry_limit_mirror;
      end
      if (cycle_zero) begin
        request_now = 1'b1;
        for (int c = 0; c < 4; c++) begin
          credit[c] <= credit_mirror[6 * c +: 6];
          credit_loaded[c] <= credit_mirror[6 * c +: 6];
        end
      end

      // status at the start of the cycle
      outstanding = 8'd0;
      for (int i = 0; i < 256; i++)
        outstanding = outstanding + 8'(slot_valid[i]);
      port_idle = grant_history == 3'b0 && slot_valid == '0;
      for (int c = 0; c < 4; c++)
        if (credit[c] != credit_loaded[c] || occupancy[c] != 2'd0)
          port_idle = 1'b0;
      status_byte = {resync_lost, notice_lost, abandoned, port_idle, draining, init_running,
                     search_state != SEARCH_IDLE, routes};

      // handshake with the apb side
      act = request_sync[1] && !acknowledge;
      command_now = act && apb_request_command ? apb_command : 5'b0;
      if (act) begin
        acknowledge <= 1'b1;
        if (!apb_request_command) begin
          snapshot[0] <= {8'b0, outstanding, epoch, status_byte};
          snapshot[1] <= {16'b0, dropped_count};
          snapshot[2] <= {16'b0, abandon_count};
          snapshot[3] <= {6'b0, abandon_info};
          snapshot[4] <= {16'b0, retransmit_count};
          snapshot[5] <= {16'b0, notice_lost_count};
          snapshot[6] <= {16'b0, framing_count};
          snapshot[7] <= {16'b0, search_cycles};
        end
      end else if (!request_sync[1] && acknowledge) begin
        acknowledge <= 1'b0;
      end
      if (command_now == COMMAND_DRAIN)
        draining <= 1'b1;
      if (command_now == COMMAND_RESUME)
        draining <= 1'b0;
      if (command_now == COMMAND_RECOMPUTE)
        request_now = 1'b1;

      // init overrides a commit in the same cycle
      commit = search_state == SEARCH_COMMIT && command_now != COMMAND_INIT;
      epoch_event = commit || command_now == COMMAND_INIT;
      search_start = search_state == SEARCH_RESTART || (search_state == SEARCH_IDLE && !init_running && search_request);

      // lookups, one per bank
      accept = ce_valid && ce_ready[ce_tc];
      arrival_head = accept && !in_packet[ce_tc];

      // an engine that is aborting makes no lookup
      for (int c = 0; c < 4; c++) begin
        work = engine[c];
        engine_abort[c] = work.state != ENGINE_IDLE && work.index == 2'd0 &&
                          !slot_waiting[{2'(c), work.slot}];
      end

      // bank arbitration
      // Stale heads are requesters 0 to 3 and replay engines 4 to 7. A bank that refused one of
      // them in the previous cycle refuses the arrival, and serves them in turn from its own turn.
      for (int c = 0; c < 4; c++) begin
        entry = stage[STAGE_DEPTH * c];
        lookup_wanted[c] = occupancy[c] != 2'd0 && entry.head && !entry.present && !entry.pending;
        lookup_bank[c] = entry.dest[1:0];
        lookup_wanted[4 + c] = engine[c].state == ENGINE_LOOKUP && !engine_abort[c];
        lookup_bank[4 + c] = engine[c].dest[1:0];
      end
      arrival_lookup = arrival_head && !refuse_arrival[ce_dest[1:0]];
      lookup_issued = 8'b0;
      for (int b = 0; b < 4; b++) begin
        bank_taken = arrival_lookup && ce_dest[1:0] == 2'(b);
        for (int i = 0; i < 8; i++) begin
          requester = lookup_turn[b] + 3'(i);
          if (!bank_taken && lookup_wanted[requester] && lookup_bank[requester] == 2'(b)) begin
            bank_taken = 1'b1;
            lookup_issued[requester] = 1'b1;
            lookup_turn[b] <= requester + 3'd1;
          end
        end
        bank_refused = 1'b0;
        for (int r = 0; r < 8; r++)
          if (lookup_wanted[r] && lookup_bank[r] == 2'(b) && !lookup_issued[r])
            bank_refused = 1'b1;
        refuse_arrival[b] <= bank_refused;
      end

      // staging
      for (int c = 0; c < 4; c++) begin
        for (int i = 0; i < STAGE_DEPTH; i++) begin
          entry = stage[STAGE_DEPTH * c + i];
          if (entry.pending) begin
            entry.header = entry.returning;
            entry.present = entry.returning[59:52] == epoch;
            entry.pending = 1'b0;
          end
          entry.fresh = 1'b0;
          if (i == 0 && lookup_issued[c]) begin
            entry.pending = 1'b1;
            entry.returning = path_table[active_set][entry.dest];
          end
          entries[i] = entry;
        end
        count = int'(occupancy[c]);

        if (release_front[c]) begin
          for (int i = 0; i < STAGE_DEPTH - 1; i++)
            entries[i] = entries[i + 1];
          count = count - 1;
        end

        if (accept && ce_tc == 2'(c)) begin
          tail = ce_last || flit_count[c] == 2'd3;
          entry = '0;
          entry.head = !in_packet[c];
          entry.tail = tail;
          entry.fresh = 1'b1;
          entry.dest = ce_dest;
          entry.data = ce_data;
          if (!in_packet[c] && arrival_lookup) begin
            entry.pending = 1'b1;
            entry.returning = path_table[active_set][ce_dest];
          end
          entries[count] = entry;
          count = count + 1;
          in_packet[c] <= !tail;
          flit_count[c] <= tail ? 2'd0 : flit_count[c] + 2'd1;
          if (flit_count[c] == 2'd3 && !ce_last)
            framing_count <= framing_count + 16'd1;
        end

        for (int i = 0; i < STAGE_DEPTH; i++) begin
          entry = entries[i];
          if (epoch_event)
            entry.present = 1'b0;
          stage[STAGE_DEPTH * c + i] <= entry;
        end
        occupancy[c] <= 2'(count);
      end

      // drops
      dropped_heads = 16'd0;
      for (int c = 0; c < 4; c++) begin
        entry = stage[STAGE_DEPTH * c];
        if (drop[c]) begin
          if (!dropping[c])
            dropped_heads = dropped_heads + 16'd1;
          dropping[c] <= !entry.tail;
        end
      end
      dropped_count <= dropped_count + dropped_heads;

      // tracker flags, updated below in priority order
      valid_next = slot_valid;
      complete_next = slot_complete;
      failed_next = slot_failed;
      waiting_next = slot_waiting;
      span_next = span_bits;
      in_chain = '0;
      resync_hit = 4'b0;
      head_index = 8'd0;

      // grant of a new flit
      flit = '0;
      new_grant = grant_valid && !grant_replay;
      granted = stage[STAGE_DEPTH * grant_class];
      for (int c = 0; c < 4; c++)
        new_tail_granted[c] <= {new_tail_granted[c][0], new_grant && grant_class == 2'(c) && granted.tail};
      new_flit_granted <= 4'(new_grant) << grant_class;
      if (new_grant) begin
        flit.valid = 1'b1;
        flit.tc = grant_class;
        flit.head = granted.head;
        flit.tail = granted.tail;
        flit.data = granted.data;
        if (granted.head) begin
          dest = granted.dest;
          index = {grant_class, next_slot[grant_class]};
          head_index = index;
          seq = sequence_table[dest];
          sync = 1'b0;
          for (int e = 0; e < 4; e++) begin
            if (resync_list_valid[e] && !resync_list_sent[e] && resync_list_dest[e] == dest) begin
              sync = 1'b1;
              resync_hit[e] = 1'b1;
            end
          end
          flit.route = granted.header | (64'(sync) << 51);
          flit.src = tile;
          crc = crc_start(sync, grant_class, index[5:0], seq, tile, dest);
          valid_next[index] = 1'b1;
          complete_next[index] = 1'b0;
          failed_next[index] = 1'b0;
          waiting_next[index] = 1'b0;
          slot_sync[index] <= sync;
          slot_dest[index] <= dest;
          slot_seq[index] <= seq;
          slot_span[index] <= span_head;
          slot_log_start[index] <= log_write[grant_class];
          slot_length[index] <= 3'd1;
          slot_retry[index] <= 3'd0;
          slot_age[index] <= 4'd0;
          sequence_table[dest] <= seq + 8'd1;
          span_next[span_head] = 1'b1;
          span_head <= span_head + 8'd1;
          next_slot[grant_class] <= next_slot[grant_class] + 6'd1;
          packet_slot[grant_class] <= index[5:0];
          packet_seq[grant_class] <= seq;
          packet_src[grant_class] <= tile;
          packet_length[grant_class] <= 3'd1;
        end else begin
          index = {grant_class, packet_slot[grant_class]};
          seq = packet_seq[grant_class];
          flit.src = packet_src[grant_class];
          crc = packet_crc[grant_class];
          packet_length[grant_class] <= packet_length[grant_class] + 3'd1;
        end
        flit.slot = index[5:0];
        flit.seq = seq;
        crc = crc_shift(crc, flit.data, 256);
        packet_crc[grant_class] <= crc;
        if (flit.tail) begin
          flit.crc = ~crc;
          complete_next[index] = 1'b1;
          if (!flit.head)
            slot_length[index] <= packet_length[grant_class] + 3'd1;
        end
        new_busy[grant_class] <= !flit.tail;
        retransmit_log[grant_class][log_write[grant_class]] <= flit.data;
        log_write[grant_class] <= log_write[grant_class] + 8'd1;
        pointer <= grant_class + 2'd1;
      end

      // grant of a replayed flit
      if (grant_valid && grant_replay) begin
        work = engine[grant_class];
        index = {grant_class, work.slot};
        flit.valid = 1'b1;
        flit.tc = grant_class;
        flit.head = work.index == 2'd0;
        flit.tail = 3'(work.index) + 3'd1 == work.length;
        flit.data = work.flit;
        flit.slot = work.slot;
        flit.seq = work.seq;
        if (flit.head) begin
          flit.route = work.header | (64'(work.sync) << 51);
          flit.src = tile;
          crc = crc_start(work.sync, grant_class, work.slot, work.seq, tile, work.dest);
          packet_src[grant_class] <= tile;
          retransmit_count <= retransmit_count + 16'd1;
        end else begin
          flit.src = packet_src[grant_class];
          crc = packet_crc[grant_class];
        end
        crc = crc_shift(crc, flit.data, 256);
        packet_crc[grant_class] <= crc;
        if (flit.tail) begin
          flit.crc = ~crc;
          if (slot_waiting[index]) begin
            waiting_next[index] = 1'b0;
            slot_age[index] <= 4'd0;
          end
        end
        replay_busy[grant_class] <= !flit.tail;
      end

      link_stage[0] <= flit;
      link_stage[1] <= link_stage[0];
      link_stage[2] <= link_stage[1];
      grant_history <= {grant_history[1:0], grant_valid};

      // credits
      for (int c = 0; c < 4; c++)
        if (!cycle_zero)
          credit[c] <= credit[c] + 6'(credit_pulse[c]) - 6'(grant_valid && grant_class == 2'(c));
      credit_pulse <= rt_credit;

      // a matching ack retires its slot first
      ack_valid <= an_valid && (an_type == 2'd0 || an_type == 2'd1);
      ack_nack <= an_type == 2'd1;
      ack_index <= {an_tc, an_slot};
      ack_seq <= an_seq;
      ack_tile <= an_tile;
      // a new head that takes the slot in the compare cycle drops the record
      match_valid <= ack_valid;
      match_nack <= ack_nack;
      match_index <= ack_index;
      match_fields <= slot_dest[ack_index] == ack_tile && slot_seq[ack_index] == ack_seq &&
                      !(new_grant && granted.head && head_index == ack_index);
      ack_retire = match_valid && !match_nack && match_fields && slot_valid[match_index] &&
                   slot_complete[match_index];
      if (ack_retire) begin
        valid_next[match_index] = 1'b0;
        failed_next[match_index] = 1'b0;
        waiting_next[match_index] = 1'b0;
        span_next[slot_span[match_index]] = 1'b0;
      end

      // then the trigger of the candidate, the lowest slot failed at the start of the previous
      // cycle other than that cycle's own candidate, if it is still failed
      trigger = candidate_valid && slot_failed[candidate_index];
      trigger_index = candidate_index;
      // an ack that retires the candidate takes this cycle's trigger with it
      if (!valid_next[trigger_index])
        trigger = 1'b0;
      trigger_abandon = candidate_abandon;
      candidate_valid <= 1'b0;
      for (int i = 255; i >= 0; i--) begin
        if (slot_failed[i] && !(candidate_valid && candidate_index == 8'(i))) begin
          candidate_valid <= 1'b1;
          candidate_index <= 8'(i);
          candidate_abandon <= slot_retry[i] >= retry_limit;
        end
      end
      dest = slot_dest[trigger_index];
      seq = slot_seq[trigger_index];
      list_holds = 1'b0;
      list_has_room = 1'b0;
      for (int e = 0; e < 4; e++) begin
        if (trigger_abandon) begin
          list_holds = list_holds || (resync_list_valid[e] && resync_list_dest[e] == dest);
          list_has_room = list_has_room || !resync_list_valid[e];
        end else begin
          list_holds = list_holds || (replay_list_valid[e] && replay_list_dest[e] == dest);
          list_has_room = list_has_room || !replay_list_valid[e];
        end
      end
      // an abandonment never waits for the resync list
      trigger_taken = trigger && (trigger_abandon || list_holds || list_has_room);
      if (trigger_taken) begin
        for (int i = 0; i < 256; i++) begin
          // abandonment takes packets still being sent too, whatever their sequence number
          if (trigger_abandon && slot_valid[i] && valid_next[i] && slot_dest[i] == dest) begin
            in_chain[i] = 1'b1;
            valid_next[i] = 1'b0;
            failed_next[i] = 1'b0;
            waiting_next[i] = 1'b0;
            span_next[slot_span[i]] = 1'b0;
          end
          if (!trigger_abandon && slot_valid[i] && valid_next[i] && slot_complete[i] &&
              slot_dest[i] == dest && slot_seq[i] - seq < 8'd128) begin
            in_chain[i] = 1'b1;
            failed_next[i] = 1'b0;
            if (!slot_waiting[i]) begin
              waiting_next[i] = 1'b1;
              if (slot_retry[i] != 3'd7)
                slot_retry[i] <= slot_retry[i] + 3'd1;
            end
          end
        end
        // a new head to the destination in this cycle belongs to the abandoned chain
        if (trigger_abandon && new_grant && granted.head && granted.dest == dest) begin
          in_chain[head_index] = 1'b1;
          valid_next[head_index] = 1'b0;
          span_next[span_head] = 1'b0;
        end
        if (trigger_abandon) begin
          abandon_count <= abandon_count + 16'd1;
          abandon_info <= {trigger_index[5:0], trigger_index[7:6], seq, dest};
        end
      end

      // then nacks and timeouts
      if (match_valid && match_nack && match_fields && slot_valid[match_index] &&
          slot_complete[match_index] && valid_next[match_index] && !slot_waiting[match_index] &&
          !in_chain[match_index])
        failed_next[match_index] = 1'b1;

      tick = tick_count == 7'd127;
      tick_count <= tick_count + 7'd1;
      if (tick) begin
        for (int i = 0; i < 256; i++) begin
          if (slot_valid[i] && slot_complete[i] && !slot_failed[i] && !slot_waiting[i] &&
              valid_next[i] && !in_chain[i]) begin
            age = slot_age[i] == 4'd15 ? 4'd15 : slot_age[i] + 4'd1;
            slot_age[i] <= age;
            // a slot already past a lowered timeout fails at its next tick
            if (timeout != 4'd0 && age >= timeout)
              failed_next[i] = 1'b1;
          end
        end
      end

      // replay engines
      for (int c = 0; c < 4; c++) begin
        work = engine[c];
        index = {2'(c), work.slot};
        case (work.state)
          ENGINE_IDLE: begin
            found = 1'b0;
            for (int i = 0; i < 64; i++) begin
              index = {2'(c), oldest_slot[c] + 6'(i)};
              if (!found && slot_waiting[index] && slot_complete[index]) begin
                found = 1'b1;
                work.state = ENGINE_TRACKER;
                work.slot = index[5:0];
                work.index = 2'd0;
              end
            end
          end
          ENGINE_TRACKER: begin
            if (engine_abort[c]) begin
              work.state = ENGINE_IDLE;
            end else if (!new_tail_granted[c][1]) begin
              work.state = ENGINE_FETCH;
              work.dest = slot_dest[index];
              work.seq = slot_seq[index];
              work.log_start = slot_log_start[index];
              work.length = slot_length[index];
              work.sync = slot_sync[index];
            end
          end
          ENGINE_FETCH: begin
            if (engine_abort[c]) begin
              work.state = ENGINE_IDLE;
            end else if (!new_flit_granted[c]) begin
              work.state = ENGINE_HOLD;
              work.flit = retransmit_log[c][work.log_start + 8'(work.index)];
            end
          end
          ENGINE_HOLD: begin
            if (engine_abort[c]) begin
              work.state = ENGINE_IDLE;
            end else if (work.index == 2'd0) begin
              work.state = ENGINE_LOOKUP;
            end else begin
              work.state = ENGINE_READY;
              work.ready_since = cycle_count;
            end
          end
          ENGINE_LOOKUP: begin
            if (engine_abort[c]) begin
              work.state = ENGINE_IDLE;
            end else if (lookup_issued[4 + c]) begin
              work.state = ENGINE_RETURN;
              work.returning = path_table[active_set][work.dest];
            end
          end
          ENGINE_RETURN: begin
            if (engine_abort[c]) begin
              work.state = ENGINE_IDLE;
            end else if (epoch_event || work.returning[59:52] != epoch) begin
              work.state = ENGINE_LOOKUP;
            end else if (!work.returning[63]) begin
              // retry count 7 makes the trigger abandon the destination
              work.state = ENGINE_IDLE;
              if (valid_next[index]) begin
                failed_next[index] = 1'b1;
                waiting_next[index] = 1'b0;
                slot_retry[index] <= 3'd7;
              end
            end else begin
              work.state = ENGINE_READY;
              work.header = work.returning;
              work.ready_since = cycle_count;
            end
          end
          ENGINE_READY: begin
            // once the head is granted the replay has started, so the grant wins over both aborts
            if (grant_valid && grant_replay && grant_class == 2'(c)) begin
              if (flit.tail) begin
                work.state = ENGINE_IDLE;
              end else begin
                work.state = ENGINE_FETCH;
                work.index = work.index + 2'd1;
              end
            end else if (engine_abort[c]) begin
              work.state = ENGINE_IDLE;
            end else if (work.index == 2'd0 && epoch_event) begin
              work.state = ENGINE_LOOKUP;
            end
          end
          default: work.state = ENGINE_IDLE;
        endcase
        engine[c] <= work;
      end

      // release from the oldest end of each class
      for (int c = 0; c < 4; c++) begin
        index = {2'(c), oldest_slot[c]};
        work = engine[c];
        engine_past_head[c] = work.state != ENGINE_IDLE && work.index != 2'd0 &&
                              work.slot == oldest_slot[c];
        // a packet abandoned while it is still being sent keeps its log space until its tail
        if (slots_used[c] != 7'd0 && !slot_valid[index] && slot_complete[index] &&
            !engine_past_head[c]) begin
          oldest_slot[c] <= oldest_slot[c] + 6'd1;
          slots_used[c] <= slots_used[c] + 7'(new_grant && grant_class == 2'(c) && flit.head) - 7'd1;
          log_used[c] <= log_used[c] + 9'(new_grant && grant_class == 2'(c)) - 9'(slot_length[index]);
        end else begin
          slots_used[c] <= slots_used[c] + 7'(new_grant && grant_class == 2'(c) && flit.head);
          log_used[c] <= log_used[c] + 9'(new_grant && grant_class == 2'(c));
        end
      end
      if (span_tail != span_head && !span_bits[span_tail])
        span_tail <= span_tail + 8'd1;

      slot_valid <= valid_next;
      slot_complete <= complete_next;
      slot_failed <= failed_next;
      slot_waiting <= waiting_next;
      span_bits <= span_next;

      // replay list, where a trigger's entry wins over its removal
      for (int e = 0; e < 4; e++) begin
        waiting_any = 1'b0;
        for (int i = 0; i < 256; i++)
          if (slot_waiting[i] && slot_dest[i] == replay_list_dest[e])
            waiting_any = 1'b1;
        replay_remove[e] = replay_list_valid[e] && !waiting_any &&
                           !(trigger_taken && !trigger_abandon && replay_list_dest[e] == dest);
        if (replay_remove[e])
          replay_list_valid[e] <= 1'b0;
      end
      found = 1'b0;
      if (trigger_taken && !trigger_abandon && !list_holds) begin
        for (int e = 0; e < 4; e++) begin
          if (!found && !replay_list_valid[e]) begin
            found = 1'b1;
            replay_list_valid[e] <= 1'b1;
            replay_list_dest[e] <= dest;
          end
        end
      end

      // resync list, where an abandonment wins over a sync head's grant and an ack
      // A new entry's distance is G - T after this cycle, and each new head to its destination adds 1.
      found = 1'b0;
      window_lost = 1'b0;
      for (int e = 0; e < 4; e++) begin
        if (resync_list_valid[e])
          resync_list_distance[e] <= resync_list_distance[e] + 8'(resync_hit[e]);
        if (trigger_taken && trigger_abandon &&
            (list_holds ? resync_list_valid[e] && resync_list_dest[e] == dest
                        : !found && !resync_list_valid[e])) begin
          found = 1'b1;
          resync_list_valid[e] <= 1'b1;
          resync_list_sent[e] <= 1'b0;
          resync_list_dest[e] <= dest;
          if (!resync_list_valid[e])
            resync_list_distance[e] <= span_head + 8'(new_grant && granted.head) - span_tail -
                                       8'(span_tail != span_head && !span_bits[span_tail]);
          else if (resync_list_distance[e] + 8'(resync_hit[e]) >= 8'd128)
            window_lost = 1'b1;
        end else if (ack_retire && resync_list_valid[e] && resync_list_sent[e] &&
                     resync_list_slot[e] == match_index) begin
          resync_list_valid[e] <= 1'b0;
          resync_list_sent[e] <= 1'b0;
        end else if (resync_hit[e]) begin
          resync_list_sent[e] <= 1'b1;
          resync_list_slot[e] <= head_index;
        end
      end

      // sticky flags, where setting wins over clear
      if (command_now == COMMAND_CLEAR) begin
        abandoned <= 1'b0;
        notice_lost <= 1'b0;
        resync_lost <= 1'b0;
      end
      if (trigger_taken && trigger_abandon)
        abandoned <= 1'b1;
      if (trigger_taken && trigger_abandon && !list_holds && !list_has_room)
        resync_lost <= 1'b1;
      if (window_lost)
        resync_lost <= 1'b1;
      if (notice_valid && notice_count == 5'd16) begin
        notice_lost <= 1'b1;
        notice_lost_count <= notice_lost_count + 16'd1;
      end

      // search
      // A notice written to a tile that the search has reached restarts it in the next cycle, while
      // fewer than 2,048 cycles have passed since the first start of the request.
      restart = map_writing && (tile_settled[map_tile] || tile_found[map_tile]) &&
                (search_state == SEARCH_SOURCE_READ || search_state == SEARCH_PICK ||
                 search_state == SEARCH_CAPTURE || search_state == SEARCH_LAUNCH ||
                 search_state == SEARCH_WALK) && request_cycles < 12'd2048;
      if (map_writing && !restart)
        request_now = 1'b1;
      search_count <= search_count + 16'd1;
      if (request_cycles != 12'd2048)
        request_cycles <= request_cycles + 12'd1;
      // a restart serves the same request, so only a start from idle begins its counts
      // A restart starts by s + 2,048, so request_cycles reads t0 - s in its start cycle.
      if (search_start && search_state == SEARCH_IDLE)
        request_cycles <= 12'd1;
      if (search_start) begin
        search_offset <= (search_state == SEARCH_IDLE) ? 12'd0 : request_cycles;
        search_notices <= 11'd0;
        search_state <= SEARCH_CLEAR;
        search_index <= 9'd1;
        search_count <= 16'd1;
        search_source <= tile;
        search_epoch <= epoch + 8'd1;
        tile_settled <= '0;
        tile_found <= '0;
        search_level <= 3'd0;
        scan_mode <= 1'b0;
        remaining <= 8'd0;
        next_count <= 8'd0;
        overflow <= 1'b0;
        queue_head <= 7'd0;
        queue_count <= 8'd0;
        scan_position <= 10'd0;
        scan_end <= 1'b0;
        scan_head_valid <= 1'b0;
        for (int b = 0; b < 4; b++)
          path_table[!active_set][b] <= {1'b0, 3'd0, epoch + 8'd1, 52'd0};
      end else begin
        case (search_state)
          SEARCH_CLEAR: begin
            for (int b = 0; b < 4; b++)
              path_table[!active_set][{search_index[7:0], 2'(b)}] <= {1'b0, 3'd0, search_epoch, 52'd0};
            if (search_index == 9'd255)
              search_state <= SEARCH_SOURCE;
            search_index <= search_index + 9'd1;
          end
          SEARCH_SOURCE: begin
            path_table[!active_set][search_source] <= {1'b1, 3'd0, search_epoch, 52'd0};
            tile_settled[search_source] <= 1'b1;
            parent_tile <= search_source;
            cursor <= search_source;
            search_state <= SEARCH_SOURCE_READ;
          end
          SEARCH_SOURCE_READ: begin
            if (map_free)
              search_state <= SEARCH_CAPTURE;
          end
          SEARCH_PICK: begin
            level_done = scan_mode ? scan_end && !scan_head_valid : remaining == 8'd0;
            if (level_done) begin
              if (search_level == 3'd6 || (next_count == 8'd0 && !overflow)) begin
                search_state <= SEARCH_COMMIT;
              end else begin
                // next level: found tiles become current, current ones earlier
                search_level <= search_level + 3'd1;
                scan_mode <= overflow;
                remaining <= next_count;
                next_count <= 8'd0;
                overflow <= 1'b0;
                tile_settled <= tile_settled | tile_found;
                tile_found <= tile_settled;
                if (overflow) begin
                  queue_head <= 7'd0;
                  queue_count <= 8'd0;
                end
                scan_position <= 10'd0;
                scan_end <= 1'b0;
                scan_head_valid <= 1'b0;
              end
            end else if (map_free && (!scan_mode || scan_head_valid)) begin
              tile_index = scan_mode ? scan_head : queue[queue_head];
              parent_tile <= tile_index;
              cursor <= tile_index;
              if (scan_mode) begin
                scan_head_valid <= 1'b0;
              end else begin
                queue_head <= queue_head + 7'd1;
                queue_count <= queue_count - 8'd1;
                remaining <= remaining - 8'd1;
              end
              search_state <= SEARCH_CAPTURE;
            end
          end
          SEARCH_CAPTURE: begin
            if (search_level == 3'd0) begin
              count_before = 3'd0;
              segments_before = 49'd0;
              turns = 4'b1111;
            end else begin
              header = path_table[!active_set][cursor];
              count_before = header[62:60];
              segments_before = header[48:0];
              last_direction = segments_before[7 * (count_before - 3'd1) + 5 +: 2];
              turns = last_direction[0] ? 4'b0101 : 4'b1010;
            end
            for (int d = 0; d < 4; d++) begin
              exists = neighbour_exists(cursor, 2'(d));
              neighbour = neighbour_tile(cursor, 2'(d));
              pending[d] = turns[d] && exists && !fault_map[cursor][d] && !tile_settled[neighbour];
              unfound[d] = !tile_found[neighbour];
            end
            route_count <= count_before;
            route_segments <= segments_before;
            walk_pending <= pending;
            walk_new <= unfound;
            walk_direction <= lowest_direction(pending);
            search_state <= pending != 4'd0 ? SEARCH_LAUNCH : SEARCH_PICK;
          end
          SEARCH_LAUNCH: begin
            neighbour = neighbour_tile(parent_tile, walk_direction);
            if (walk_new[walk_direction])
              search_reach(neighbour, 5'd1);
            walk_pending[walk_direction] <= 1'b0;
            cursor <= neighbour;
            walk_run <= 5'd1;
            data_valid <= map_free;
            search_state <= SEARCH_WALK;
          end
          SEARCH_WALK: begin
            // a step needs the status read in the cycle before
            if (data_valid) begin
              neighbour = neighbour_tile(cursor, walk_direction);
              if (neighbour_exists(cursor, walk_direction) && !fault_map[cursor][walk_direction] &&
                  !tile_settled[neighbour]) begin
                if (!tile_found[neighbour])
                  search_reach(neighbour, walk_run + 5'd1);
                cursor <= neighbour;
                walk_run <= walk_run + 5'd1;
                data_valid <= map_free;
              end else begin
                data_valid <= 1'b0;
                cursor <= parent_tile;
                if (walk_pending != 4'd0) begin
                  walk_direction <= lowest_direction(walk_pending);
                  search_state <= SEARCH_LAUNCH;
                end else begin
                  search_state <= SEARCH_PICK;
                end
              end
            end else begin
              data_valid <= map_free;
            end
          end
          SEARCH_COMMIT: begin
            search_state <= SEARCH_IDLE;
            if (commit) begin
              active_set <= !active_set;
              epoch <= epoch + 8'd1;
              routes <= 1'b1;
              search_cycles <= search_count + 16'd1;
            end
          end
          default: ;
        endcase

        // scan of the current level, one row per cycle while no head is held
        if (scan_mode && !scan_head_valid && !scan_end) begin
          found_any = 1'b0;
          for (int x = 31; x >= 0; x--) begin
            tile_index = {scan_position[9:5], 5'(x)};
            if (5'(x) >= scan_position[4:0] && tile_settled[tile_index] && !tile_found[tile_index]) begin
              found_any = 1'b1;
              scan_hit = tile_index;
            end
          end
          if (found_any) begin
            scan_head <= scan_hit;
            scan_head_valid <= 1'b1;
            scan_position <= scan_hit + 10'd1;
            scan_end <= scan_hit == 10'd1023;
          end else begin
            scan_position <= {scan_position[9:5] + 5'd1, 5'd0};
            scan_end <= scan_position[9:5] == 5'd31;
          end
        end
      end
      if (restart)
        search_state <= SEARCH_RESTART;

      // init, which wins over a notice write to the same word
      if (init_running) begin
        for (int b = 0; b < 4; b++)
          fault_map[{init_index, 2'(b)}] <= 8'd0;
        if (init_index < 8'd128)
          for (int b = 0; b < 8; b++)
            sequence_table[{init_index[6:0], 3'(b)}] <= 8'd0;
        init_index <= init_index + 8'd1;
        if (init_index == 8'd255) begin
          init_running <= 1'b0;
          request_now = 1'b1;
        end
      end
      if (command_now == COMMAND_INIT) begin
        init_running <= 1'b1;
        init_index <= 8'd0;
        search_state <= SEARCH_IDLE;
        active_set <= 1'b0;
        epoch <= 8'd0;
        routes <= 1'b0;
        notice_read <= 4'd0;
        notice_write <= 4'd0;
        notice_count <= 5'd0;
        notice_lost <= 1'b0;
        notice_lost_count <= 16'd0;
        resync_list_valid <= 4'b0;
        resync_list_sent <= 4'b0;
      end

      search_request <= request_now || (search_request && !search_start);
    end
  end

endmodule
