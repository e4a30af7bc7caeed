module inj_recompute (
  input  logic         clk,
  input  logic         reset,
  input  logic         core_start,
  input  logic [9:0]   cfg_tile,
  input  logic         command_init,
  input  logic         command_recompute,
  input  logic         command_clear,
  input  logic         an_valid,
  input  logic [1:0]   an_type,
  input  logic [9:0]   an_tile,
  input  logic [7:0]   an_status,
  output logic         active_set,
  output logic [7:0]   epoch,
  output logic         epoch_change,
  output logic         routes_ready,
  output logic         init_busy,
  output logic         searching,
  output logic         notice_lost_flag,
  output logic [15:0]  notices_lost,
  output logic [15:0]  search_cycles,
  output logic [3:0]   table_write_enable,
  output logic [31:0]  table_write_address,
  output logic [255:0] table_write_header,
  output logic         table_read_enable,
  output logic [9:0]   table_read_tile,
  input  logic [63:0]  table_read_header,
  output logic         seq_clear_enable,
  output logic [6:0]   seq_clear_address
);

  // search phases, one-hot after the clear
  logic        clearing;
  logic        source_reading;
  logic        picking;
  logic        capturing;
  logic        launching;
  logic        walking;
  logic        committing;
  logic        exploring;
  logic [7:0]  phase_count;
  logic [15:0] elapsed;
  logic [15:0] search_length;
  logic [7:0]  search_epoch;

  // levels
  logic [2:0]  level;
  logic        scan_mode;
  logic [7:0]  remaining;
  logic [7:0]  next_count;
  logic        overflow;
  logic        level_done;
  logic        last_level;
  logic        boundary;

  // parent and walk
  logic [9:0]  parent;
  logic [9:0]  cursor;
  logic [1:0]  direction;
  logic [4:0]  run;
  logic [2:0]  route_count;
  logic [48:0] route_segments;
  logic [3:0]  walk_pending;
  logic [3:0]  walk_new;
  logic        data_valid;

  // notice path
  logic        notice_ready;
  logic [9:0]  notice_tile;
  logic [7:0]  notice_status;
  logic        notice_lost;
  logic        notice_start;
  logic        writer_valid;
  logic [9:0]  writer_tile;
  logic [7:0]  writer_status;
  logic        map_free;
  logic        restart;
  logic        restart_pending;
  logic        notice_held;
  logic [10:0] restart_window;

  // fault map port
  logic        map_enable;
  logic        map_write;
  logic [7:0]  map_address;
  logic [31:0] map_write_data;
  logic [31:0] map_read_data;

  // INIT
  logic [7:0]  init_count;
  logic        init_done;

  // search requests
  logic [9:0]  tile_previous;
  logic        request;
  logic        request_pending;
  logic        start;
  logic        first_start;
  logic        source_cycle;
  logic        take;
  logic        source_take;
  logic        search_read;
  logic [9:0]  search_read_tile;
  logic        commit_next;

  assign request_pending = request || (cfg_tile != tile_previous);
  assign start = restart_pending || (request_pending && !searching && !init_busy && !core_start);
  assign first_start = start && !restart_pending;
  assign init_done = init_busy && (init_count == 8'd255);

  always_ff @(posedge clk) begin
    tile_previous <= cfg_tile;
  end

  // a notice that restarts the search is served by that restart and requests nothing more
  always_ff @(posedge clk) begin
    if (reset) begin
      request <= 1'b0;
    end else begin
      request <= (request_pending && !start) || core_start || command_recompute || (writer_valid && !restart) || (init_done && !command_init);
    end
  end

  // INIT sequencer
  always_ff @(posedge clk) begin
    if (reset) begin
      init_busy <= 1'b0;
      seq_clear_enable <= 1'b0;
    end else if (command_init) begin
      init_busy <= 1'b1;
      seq_clear_enable <= 1'b1;
    end else begin
      if (init_done) begin
        init_busy <= 1'b0;
      end
      if (init_count == 8'd127) begin
        seq_clear_enable <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (command_init) begin
      init_count <= 8'd0;
    end else if (init_busy) begin
      init_count <= init_count + 8'd1;
    end
  end

  assign seq_clear_address = init_count[6:0];

  // notices
  inj_notice_fifo u_notice_fifo (
    .clk         (clk),
    .flush       (command_init),
    .an_valid    (an_valid),
    .an_type     (an_type),
    .an_tile     (an_tile),
    .an_status   (an_status),
    .pop         (notice_start),
    .not_empty   (notice_ready),
    .head_tile   (notice_tile),
    .head_status (notice_status),
    .lost        (notice_lost)
  );

  // notices take the map ahead of the search, which waits for them
  assign notice_start = notice_ready && !writer_valid && !init_busy && !notice_held;
  assign map_free = !notice_start && !writer_valid;

  // init drops a notice that has been read but not yet written. INIT writes word 0 in that
  // cycle and overwrites the notice's word later anyway.
  always_ff @(posedge clk) begin
    writer_valid <= notice_start && !command_init;
    if (notice_start) begin
      writer_tile <= notice_tile;
      writer_status <= notice_status;
    end
  end

  // notice budget of a search request
  // A request whose first start is s and whose running search started in cycle t0 commits by cycle
  // t0 + 8,528 + 2m, where m counts the notices that start in cycles t0+1 and later (each holds the
  // map for two cycles). A notice starts while the search runs only if (t0 - s) + 2(m + 1) <= 3,470,
  // so the request commits by cycle s + 11,998. budget holds 3,470 - (t0 - s) - 2m: 3,470 at a first
  // start, and 1,422 + restart_window at a restart, since restart_window reads 2,048 - (t0 - s) in
  // cycle t0 (Castine-INJ interface, Path recompute).
  logic [11:0] budget;

  assign notice_held = searching && (budget[11:1] == 11'd0);

  always_ff @(posedge clk) begin
    if (start) begin
      budget <= first_start ? 12'd3470 : 12'd1422 + {1'b0, restart_window};
    end else if (notice_start && searching) begin
      budget <= budget - 12'd2;
    end
  end

  // lost notices, cleared by INIT and by the first cycle of a core reset
  // reset_seen has no reset, so the first reset after power-up can miss its first cycle. INIT,
  // which must follow power-up, clears both as well.
  logic reset_seen;

  always_ff @(posedge clk) begin
    reset_seen <= reset;
  end

  always_ff @(posedge clk) begin
    if ((reset && !reset_seen) || command_init) begin
      notices_lost <= 16'd0;
      notice_lost_flag <= 1'b0;
    end else if (notice_lost) begin
      notices_lost <= notices_lost + 16'd1;
      notice_lost_flag <= 1'b1;
    end else if (command_clear) begin
      notice_lost_flag <= 1'b0;
    end
  end

  // fault map
  always_comb begin
    map_enable = init_busy || writer_valid || notice_start || search_read;
    map_write = init_busy || writer_valid;
    // byte merge written as a mux, because a variable part-select on the left is read differently by synthesis
    for (int byte_index = 0; byte_index < 4; byte_index++)
      map_write_data[8 * byte_index +: 8] = (writer_tile[1:0] == 2'(byte_index)) ? writer_status : map_read_data[8 * byte_index +: 8];
    if (init_busy) begin
      map_address = init_count;
      map_write_data = 32'd0;
    end else if (writer_valid) begin
      map_address = writer_tile[9:2];
    end else if (notice_start) begin
      map_address = notice_tile[9:2];
    end else begin
      map_address = search_read_tile[9:2];
    end
  end

  inj_ram_256x32 u_fault_map (
    .clk        (clk),
    .enable     (map_enable),
    .write      (map_write),
    .address    (map_address),
    .write_data (map_write_data),
    .read_data  (map_read_data)
  );

  // neighbour of the cursor in the walk direction
  logic [3:0] exists;
  logic [9:0] step_tile;

  always_comb begin
    exists[0] = (cursor[9:5] != 5'd31);
    exists[1] = (cursor[4:0] != 5'd31);
    exists[2] = (cursor[9:5] != 5'd0);
    exists[3] = (cursor[4:0] != 5'd0);
    case (direction)
      2'd0: step_tile = cursor + 10'd32;
      2'd1: step_tile = cursor + 10'd1;
      2'd2: step_tile = cursor - 10'd32;
      default: step_tile = cursor - 10'd1;
    endcase
  end

  // per-tile flags
  logic [3:0]  neighbour_settled;
  logic [3:0]  neighbour_found;
  logic        probe_reached;
  logic [31:0] scan_current;
  logic [9:0]  scan_position;
  logic        apply_new;
  logic [9:0]  apply_tile;

  // a notice write never meets a walk step or a capture, which need the map in the cycle before,
  // so it can borrow the probe
  inj_recompute_flags u_flags (
    .clk               (clk),
    .clear             (start),
    .advance           (boundary),
    .mark_tile         (source_cycle ? parent : apply_tile),
    .mark_settled      (source_cycle),
    .mark_found        (apply_new),
    .probe_tile        (writer_valid ? writer_tile : cursor),
    .neighbour_settled (neighbour_settled),
    .neighbour_found   (neighbour_found),
    .probe_reached     (probe_reached),
    .scan_row          (scan_position[9:5]),
    .scan_current      (scan_current)
  );

  // queue and scan heads
  logic       queue_head_valid;
  logic [9:0] queue_head;
  logic       scan_head_valid;
  logic [9:0] scan_head;
  logic       scan_end;
  logic       head_valid;
  logic [9:0] head_tile;

  // A level taken from the queue was appended whole before it began, a take prefetches the next
  // head, and an empty queue passes an appended tile straight to the head, so the queue head is
  // loaded when a parent is wanted two cycles later.
  assign head_valid = scan_mode ? scan_head_valid : queue_head_valid;
  assign head_tile = scan_mode ? scan_head : queue_head;

  // search reads
  assign source_cycle = clearing && (phase_count == 8'd255);
  assign level_done = scan_mode ? (scan_end && !scan_head_valid) : (remaining == 8'd0);
  assign last_level = (level == 3'd6) || ((next_count == 8'd0) && !overflow);
  assign boundary = picking && level_done && !last_level;
  assign commit_next = picking && level_done && last_level;
  assign take = picking && !level_done && head_valid && map_free;
  assign source_take = source_reading && map_free;
  assign search_read = map_free && (picking ? (!level_done && head_valid) : (source_reading || launching || walking));

  always_comb begin
    if (picking) begin
      search_read_tile = head_tile;
    end else if (source_reading || (walking && !data_valid)) begin
      search_read_tile = cursor;
    end else begin
      search_read_tile = step_tile;
    end
  end

  assign table_read_enable = take;
  assign table_read_tile = head_tile;

  // parent capture
  logic [2:0]  capture_count;
  logic [48:0] capture_segments;
  logic [1:0]  last_direction;
  logic [3:0]  turns;
  logic [3:0]  status;
  logic [3:0]  capture_pending;
  logic [1:0]  capture_first;
  logic [1:0]  pending_first;

  assign capture_count = (level == 3'd0) ? 3'd0 : table_read_header[62:60];
  assign capture_segments = (level == 3'd0) ? 49'd0 : table_read_header[48:0];
  assign status = map_read_data[8 * cursor[1:0] +: 4];

  always_comb begin
    case (capture_count)
      3'd1: last_direction = capture_segments[6:5];
      3'd2: last_direction = capture_segments[13:12];
      3'd3: last_direction = capture_segments[20:19];
      3'd4: last_direction = capture_segments[27:26];
      3'd5: last_direction = capture_segments[34:33];
      default: last_direction = capture_segments[41:40];
    endcase
    if (level == 3'd0) begin
      turns = 4'b1111;
    end else if (last_direction[0]) begin
      turns = 4'b0101;
    end else begin
      turns = 4'b1010;
    end
    capture_pending = turns & exists & ~status & ~neighbour_settled;
    capture_first = capture_pending[0] ? 2'd0 : capture_pending[1] ? 2'd1 : capture_pending[2] ? 2'd2 : 2'd3;
    pending_first = walk_pending[0] ? 2'd0 : walk_pending[1] ? 2'd1 : walk_pending[2] ? 2'd2 : 2'd3;
  end

  // walk step
  logic pass;
  logic walk_end;
  logic step_new;

  assign pass = exists[direction] && !status[direction] && !neighbour_settled[direction];
  assign walk_end = walking && data_valid && !pass;
  assign step_new = launching ? walk_new[direction] : (walking && data_valid && pass && !neighbour_found[direction]);

  // restart window, open for the 2,047 cycles after a request's first start

  always_ff @(posedge clk) begin
    if (first_start) begin
      restart_window <= 11'd2047;
    end else if (restart_window != 11'd0) begin
      restart_window <= restart_window - 11'd1;
    end
  end

  // a notice to a tile that this search has reached restarts it while the window is open; the
  // bypass covers a step whose mark is applied in the notice's own cycle
  assign restart = writer_valid && exploring && !committing && (restart_window != 11'd0) &&
                   (probe_reached || (apply_new && (apply_tile == writer_tile)));

  // search sequence
  // table writes and marks are issued from flops one cycle after the step that decides them.
  // Only the map reads and the commit are visible, and they keep their cycles.
  always_ff @(posedge clk) begin
    if (reset || command_init) begin
      searching <= 1'b0;
      clearing <= 1'b0;
      source_reading <= 1'b0;
      picking <= 1'b0;
      capturing <= 1'b0;
      launching <= 1'b0;
      walking <= 1'b0;
      committing <= 1'b0;
      exploring <= 1'b0;
      restart_pending <= 1'b0;
      data_valid <= 1'b0;
    end else if (restart) begin
      clearing <= 1'b0;
      source_reading <= 1'b0;
      picking <= 1'b0;
      capturing <= 1'b0;
      launching <= 1'b0;
      walking <= 1'b0;
      committing <= 1'b0;
      exploring <= 1'b0;
      restart_pending <= 1'b1;
      data_valid <= 1'b0;
    end else begin
      searching <= start || (searching && !committing);
      clearing <= start || (clearing && (phase_count != 8'd255));
      source_reading <= source_cycle || (source_reading && !map_free);
      picking <= (capturing && (capture_pending == 4'd0)) || (walk_end && (walk_pending == 4'd0)) || (picking && !take && !commit_next);
      capturing <= source_take || take;
      launching <= (capturing && (capture_pending != 4'd0)) || (walk_end && (walk_pending != 4'd0));
      walking <= launching || (walking && !walk_end);
      committing <= commit_next;
      exploring <= source_cycle || (exploring && !commit_next);
      restart_pending <= 1'b0;
      data_valid <= search_read && (launching || (walking && !walk_end));
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      phase_count <= 8'd0;
    end else begin
      phase_count <= phase_count + 8'd1;
    end
    if (start) begin
      elapsed <= 16'd2;
      search_epoch <= epoch + 8'd1;
    end else begin
      elapsed <= elapsed + 16'd1;
    end
  end

  // parent, cursor and walk direction
  always_ff @(posedge clk) begin
    if (start) begin
      parent <= cfg_tile;
      cursor <= cfg_tile;
    end else if (take) begin
      parent <= head_tile;
      cursor <= head_tile;
    end else if (launching || (walking && data_valid && pass)) begin
      cursor <= step_tile;
    end else if (walk_end) begin
      cursor <= parent;
    end
    if (capturing) begin
      route_count <= capture_count;
      route_segments <= capture_segments;
      walk_pending <= capture_pending;
      walk_new <= ~neighbour_found;
      direction <= capture_first;
    end else if (launching) begin
      walk_pending[direction] <= 1'b0;
    end else if (walk_end) begin
      direction <= pending_first;
    end
    if (launching) begin
      run <= 5'd1;
    end else if (walking && data_valid && pass) begin
      run <= run + 5'd1;
    end
  end

  // level steps
  logic       append;
  logic       append_refused;
  logic [7:0] queue_count;

  assign append = apply_new && (level != 3'd6) && !overflow && (queue_count != 8'd128);
  assign append_refused = apply_new && (level != 3'd6) && !append;

  always_ff @(posedge clk) begin
    if (start) begin
      level <= 3'd0;
      scan_mode <= 1'b0;
      remaining <= 8'd0;
      next_count <= 8'd0;
      overflow <= 1'b0;
    end else if (boundary) begin
      level <= level + 3'd1;
      scan_mode <= overflow;
      remaining <= next_count;
      next_count <= 8'd0;
      overflow <= 1'b0;
    end else begin
      if (take && !scan_mode) begin
        remaining <= remaining - 8'd1;
      end
      if (append) begin
        next_count <= next_count + 8'd1;
      end
      if (append_refused) begin
        overflow <= 1'b1;
      end
    end
  end

  // epoch and commit
  assign epoch_change = committing || command_init;

  always_ff @(posedge clk) begin
    if (reset || command_init) begin
      epoch <= 8'd0;
      active_set <= 1'b0;
      routes_ready <= 1'b0;
    end else if (committing) begin
      epoch <= epoch + 8'd1;
      active_set <= !active_set;
      routes_ready <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      search_length <= 16'd0;
    end else if (committing && !command_init) begin
      search_length <= elapsed;
    end
  end

  assign search_cycles = search_length;

  // route of a step
  logic [2:0]  step_count;
  logic [48:0] step_segments;

  inj_recompute_extend u_extend (
    .parent_count    (route_count),
    .parent_segments (route_segments),
    .direction       (direction),
    .run             (launching ? 5'd1 : run + 5'd1),
    .route_count     (step_count),
    .route_segments  (step_segments)
  );

  always_ff @(posedge clk) begin
    if (start || reset || command_init || restart) begin
      apply_new <= 1'b0;
    end else begin
      apply_new <= step_new;
    end
    apply_tile <= step_tile;
  end

  // shadow table writes, one header for every enabled bank
  logic [3:0]  write_enable_next;
  logic [7:0]  write_address;
  logic        write_valid;
  logic [2:0]  write_count;
  logic [48:0] write_segments;

  always_comb begin
    write_enable_next = 4'd0;
    if (!reset && !command_init) begin
      if (start || (clearing && !source_cycle)) begin
        write_enable_next = 4'b1111;
      end else if (source_cycle) begin
        write_enable_next[parent[1:0]] = 1'b1;
      end else if (step_new && !restart) begin
        write_enable_next[step_tile[1:0]] = 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      table_write_enable <= 4'd0;
    end else begin
      table_write_enable <= write_enable_next;
    end
  end

  always_ff @(posedge clk) begin
    if (start || clearing) begin
      write_address <= start ? 8'd0 : phase_count + 8'd1;
      write_valid <= 1'b0;
      write_count <= 3'd0;
      write_segments <= 49'd0;
      if (source_cycle) begin
        write_address <= parent[9:2];
        write_valid <= 1'b1;
      end
    end else if (step_new) begin
      write_address <= step_tile[9:2];
      write_valid <= 1'b1;
      write_count <= step_count;
      write_segments <= step_segments;
    end
  end

  always_comb begin
    for (int b = 0; b < 4; b++) begin
      table_write_address[8 * b +: 8] = write_address;
      table_write_header[64 * b +: 64] = {write_valid, write_count, search_epoch, 3'd0, write_segments};
    end
  end

  // queue: whole entries of four tiles go to the register file, and the partial entry at the
  // tail stays in the gather lanes, where the head can take a tile in the cycle after its append
  logic [7:0]  read_position;
  logic [7:0]  write_position;
  logic [9:0]  gather [4];
  logic        fetch_pending;
  logic        queue_read_enable;
  logic [45:0] queue_read_data;
  logic        queue_write_enable;
  logic        queue_reset;
  logic        consume;
  logic        head_wanted;
  logic        stored_empty;
  logic        head_in_gather;
  logic        head_load;
  logic [9:0]  head_next;

  assign queue_reset = start || (boundary && overflow);
  assign queue_write_enable = append && (write_position[1:0] == 2'd3);
  assign consume = take && !scan_mode;
  assign head_wanted = !queue_head_valid || consume;
  assign stored_empty = (read_position == write_position);
  assign head_in_gather = (read_position[7:2] == write_position[7:2]);
  assign queue_read_enable = head_wanted && !stored_empty && !head_in_gather && !fetch_pending;

  // An empty queue hands an appended tile straight to the head. A tile that fills lane 3 goes to
  // the register file at once, and a read from there comes a cycle late for a level that begins
  // two cycles after the append.
  assign head_load = head_wanted && (stored_empty ? append : (head_in_gather || fetch_pending));
  assign head_next = stored_empty ? apply_tile :
                     head_in_gather ? gather[read_position[1:0]] : queue_read_data[10 * read_position[1:0] +: 10];

  always_ff @(posedge clk) begin
    if (append) begin
      gather[write_position[1:0]] <= apply_tile;
    end
  end

  always_ff @(posedge clk) begin
    if (queue_reset) begin
      queue_head_valid <= 1'b0;
      fetch_pending <= 1'b0;
      read_position <= 8'd0;
      write_position <= 8'd0;
      queue_count <= 8'd0;
    end else begin
      queue_head_valid <= (queue_head_valid && !consume) || head_load;
      fetch_pending <= queue_read_enable;
      read_position <= read_position + {7'd0, head_load};
      write_position <= write_position + {7'd0, append};
      queue_count <= queue_count + {7'd0, append} - {7'd0, consume};
    end
    if (head_load) begin
      queue_head <= head_next;
    end
  end

  inj_regfile_32x46 u_queue (
    .clk           (clk),
    .read_enable   (queue_read_enable),
    .read_address  (read_position[6:2]),
    .read_data     (queue_read_data),
    .write_enable  (queue_write_enable),
    .write_address (write_position[6:2]),
    .write_mask    ({46{1'b1}}),
    .write_data    ({6'd0, apply_tile, gather[2], gather[1], gather[0]})
  );

  // scan of the current level, one row per cycle while no head is held
  logic        scan_found;
  logic [4:0]  scan_column;
  logic [31:0] scan_request;
  logic [9:0]  scan_hit;

  assign scan_request = scan_current & ({32{1'b1}} << scan_position[4:0]);
  assign scan_hit = {scan_position[9:5], scan_column};

  inj_pick_lowest #(
    .COUNT      (32),
    .DATA_WIDTH (1)
  ) u_scan_pick (
    .request (scan_request),
    .data    ('0),
    .found   (scan_found),
    .index   (scan_column),
    .picked  ()
  );

  always_ff @(posedge clk) begin
    if (start || boundary) begin
      scan_position <= 10'd0;
      scan_end <= 1'b0;
      scan_head_valid <= 1'b0;
    end else if (take && scan_mode) begin
      scan_head_valid <= 1'b0;
    end else if (scan_mode && !scan_head_valid && !scan_end) begin
      if (scan_found) begin
        scan_head <= scan_hit;
        scan_head_valid <= 1'b1;
        scan_position <= scan_hit + 10'd1;
        scan_end <= (scan_hit == 10'd1023);
      end else begin
        scan_position <= {scan_position[9:5] + 5'd1, 5'd0};
        scan_end <= (scan_position[9:5] == 5'd31);
      end
    end
  end

endmodule
