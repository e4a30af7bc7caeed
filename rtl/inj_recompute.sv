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
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [63:0]  table_read_header,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic         seq_clear_enable,
  output logic [6:0]   seq_clear_address
);

  // search phases, one-hot
  logic        clearing;
  logic        step_read;
  logic        step_compute;
  logic        step_apply;
  logic        step_last;
  logic        rescanning;
  logic        committing;
  logic        source_step;
  logic [7:0]  phase_count;
  logic [12:0] elapsed;
  logic [12:0] search_length;
  logic [7:0]  search_epoch;
  logic [9:0]  parent;

  // search queue
  logic [7:0]  queue_count;
  logic [9:0]  deferred_count;
  logic        head_valid;
  logic [9:0]  head_tile;
  logic [7:0]  read_position;
  logic [7:0]  write_position;
  logic [9:0]  gather [4];
  logic        fetch_pending;
  logic        queue_read_enable;
  logic [45:0] queue_read_data;
  logic        queue_write_enable;
  logic [45:0] queue_write_data;

  // notice path
  logic        notice_ready;
  logic [9:0]  notice_tile;
  logic [7:0]  notice_status;
  logic        notice_lost;
  logic        notice_start;
  logic        writer_valid;
  logic [9:0]  writer_tile;
  logic [7:0]  writer_status;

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
  logic        source_cycle;
  logic        step_read_next;
  logic        rescan_begin;
  logic        commit_next;

  assign source_cycle = clearing && (phase_count == 8'd255);
  assign rescan_begin = step_last && (queue_count == 8'd0) && (deferred_count != 10'd0);
  assign commit_next = step_last && (queue_count == 8'd0) && (deferred_count == 10'd0);
  assign step_read_next = !reset && !command_init && (source_cycle || (step_last && (queue_count != 8'd0)) || (rescanning && (phase_count == 8'd255)));

  assign request_pending = request || (cfg_tile != tile_previous);
  assign start = request_pending && !searching && !init_busy && !core_start;
  assign init_done = init_busy && (init_count == 8'd255);

  always_ff @(posedge clk) begin
    tile_previous <= cfg_tile;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      request <= 1'b0;
    end else begin
      request <= (request_pending && !start) || core_start || command_recompute || writer_valid || (init_done && !command_init);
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

  assign notice_start = notice_ready && !writer_valid && !init_busy && !step_read && !step_read_next;

  // init drops a notice that has been read but not yet written. INIT writes word 0 in that
  // cycle and overwrites the notice's word later anyway.
  always_ff @(posedge clk) begin
    writer_valid <= notice_start && !command_init;
    if (notice_start) begin
      writer_tile <= notice_tile;
      writer_status <= notice_status;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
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
    map_enable = init_busy || writer_valid || notice_start || step_read;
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
      map_address = head_tile[9:2];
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

  // search sequence
  // every table write is issued from flops one cycle after the interface's schedule (clear from
  // t0+1, the source at t0+257). Only the map reads and the commit are visible, and they keep
  // their cycles. The source step therefore takes its empty header from a constant.
  always_ff @(posedge clk) begin
    if (reset || command_init) begin
      searching <= 1'b0;
      clearing <= 1'b0;
      step_read <= 1'b0;
      step_compute <= 1'b0;
      step_apply <= 1'b0;
      step_last <= 1'b0;
      rescanning <= 1'b0;
      committing <= 1'b0;
      source_step <= 1'b0;
      table_read_enable <= 1'b0;
    end else begin
      searching <= start || (searching && !committing);
      clearing <= start || (clearing && (phase_count != 8'd255));
      step_read <= step_read_next;
      step_compute <= step_read;
      step_apply <= step_compute;
      step_last <= step_apply;
      rescanning <= rescan_begin || (rescanning && (phase_count != 8'd255));
      committing <= commit_next;
      source_step <= source_cycle || (source_step && !step_compute);
      table_read_enable <= step_read_next && !source_cycle;
    end
  end

  always_ff @(posedge clk) begin
    if (start || rescan_begin) begin
      phase_count <= 8'd0;
    end else begin
      phase_count <= phase_count + 8'd1;
    end
    if (start) begin
      elapsed <= 13'd2;
      search_epoch <= epoch + 8'd1;
      parent <= cfg_tile;
    end else begin
      elapsed <= elapsed + 13'd1;
      if (step_read) begin
        parent <= head_tile;
      end
    end
  end

  assign table_read_tile = head_tile;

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
      search_length <= 13'd0;
    end else if (committing && !command_init) begin
      search_length <= elapsed;
    end
  end

  assign search_cycles = {3'd0, search_length};

  // neighbours of the parent
  logic [9:0] neighbour [4];
  logic [3:0] exists;

  always_comb begin
    neighbour[0] = parent + 10'd32;
    neighbour[1] = parent + 10'd1;
    neighbour[2] = parent - 10'd32;
    neighbour[3] = parent - 10'd1;
    exists[0] = (parent[9:5] != 5'd31);
    exists[1] = (parent[4:0] != 5'd31);
    exists[2] = (parent[9:5] != 5'd0);
    exists[3] = (parent[4:0] != 5'd0);
  end

  // reached and deferred flags
  logic [3:0] probe_reached;
  logic [3:0] near_reached;
  logic [3:0] group_deferred;
  logic [3:0] rescan_deferred;
  logic [3:0] candidate;
  logic [3:0] appended;
  logic [3:0] newly;

  inj_recompute_flags u_flags (
    .clk              (clk),
    .clear            (start),
    .probe_tile       (head_tile),
    .probe_reached    (probe_reached),
    .parent_tile      (parent),
    .mark_parent      (source_cycle),
    .mark_reached     (step_apply ? newly : 4'd0),
    .mark_deferred    (step_apply ? (newly & ~appended) : 4'd0),
    .group            (rescanning ? (phase_count + 8'd1) : 8'd0),
    .group_deferred   (group_deferred),
    .release_group    (phase_count),
    .release_deferred (rescanning ? appended : 4'd0)
  );

  // the rescan reads each group of four flags one cycle ahead. Group 0 is loaded whenever no
  // rescan runs, to be ready in the cycle a rescan begins.
  always_ff @(posedge clk) begin
    if (step_read) begin
      near_reached <= probe_reached;
    end
    rescan_deferred <= group_deferred;
  end

  // route extension, from the parent header as it leaves the table
  logic [2:0]  parent_count;
  logic [48:0] parent_segments;
  logic [3:0]  parent_status;
  logic [3:0]  fits;
  logic [2:0]  route_count [4];
  logic [48:0] route_segments [4];
  logic [3:0]  newly_next;
  logic [2:0]  south_count;
  logic [48:0] south_segments;

  assign parent_count = source_step ? 3'd0 : table_read_header[62:60];
  assign parent_segments = source_step ? 49'd0 : table_read_header[48:0];
  assign parent_status = map_read_data[8 * parent[1:0] +: 4];

  for (genvar d = 0; d < 4; d++) begin : g_extend
    inj_recompute_extend #(
      .DIRECTION (d)
    ) u_extend (
      .parent_count    (parent_count),
      .parent_segments (parent_segments),
      .fits            (fits[d]),
      .route_count     (route_count[d]),
      .route_segments  (route_segments[d])
    );
  end

  assign newly_next = exists & ~parent_status & ~near_reached & fits;

  always_ff @(posedge clk) begin
    if (step_compute) begin
      newly <= newly_next;
      south_count <= route_count[2];
      south_segments <= route_segments[2];
    end
  end

  // shadow table writes
  logic [3:0]  write_enable_next;
  logic [7:0]  write_address [4];
  logic        write_valid [4];
  logic [2:0]  write_count [4];
  logic [48:0] write_segments [4];
  logic [1:0]  bank;

  assign bank = parent[1:0];

  always_comb begin
    write_enable_next = 4'd0;
    if (!reset && !command_init) begin
      if (start || (clearing && !source_cycle)) begin
        write_enable_next = 4'b1111;
      end else if (source_cycle) begin
        write_enable_next[bank] = 1'b1;
      end else if (step_compute) begin
        write_enable_next[bank] = newly_next[0];
        write_enable_next[bank + 2'd1] = newly_next[1];
        write_enable_next[bank - 2'd1] = newly_next[3];
      end else if (step_apply) begin
        write_enable_next[bank] = newly[2];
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
      for (int b = 0; b < 4; b++) begin
        write_address[b] <= start ? 8'd0 : phase_count + 8'd1;
        write_valid[b] <= 1'b0;
        write_count[b] <= 3'd0;
        write_segments[b] <= 49'd0;
      end
      if (source_cycle) begin
        write_address[bank] <= parent[9:2];
        write_valid[bank] <= 1'b1;
      end
    end else if (step_compute) begin
      write_address[bank] <= neighbour[0][9:2];
      write_valid[bank] <= 1'b1;
      write_count[bank] <= route_count[0];
      write_segments[bank] <= route_segments[0];
      write_address[bank + 2'd1] <= neighbour[1][9:2];
      write_valid[bank + 2'd1] <= 1'b1;
      write_count[bank + 2'd1] <= route_count[1];
      write_segments[bank + 2'd1] <= route_segments[1];
      write_address[bank - 2'd1] <= neighbour[3][9:2];
      write_valid[bank - 2'd1] <= 1'b1;
      write_count[bank - 2'd1] <= route_count[3];
      write_segments[bank - 2'd1] <= route_segments[3];
    end else if (step_apply) begin
      write_address[bank] <= neighbour[2][9:2];
      write_valid[bank] <= 1'b1;
      write_count[bank] <= south_count;
      write_segments[bank] <= south_segments;
    end
  end

  always_comb begin
    for (int b = 0; b < 4; b++) begin
      table_write_address[8 * b +: 8] = write_address[b];
      table_write_header[64 * b +: 64] = {write_valid[b], write_count[b], search_epoch, 3'd0, write_segments[b]};
    end
  end

  // appends: the source, a step's new tiles in direction order, or a rescan group
  logic [9:0] candidate_tile [4];
  logic [2:0] taken;
  logic [2:0] place [4];
  logic [2:0] append_count;
  logic [9:0] first_tile;

  always_comb begin
    candidate = 4'd0;
    for (int d = 0; d < 4; d++) begin
      candidate_tile[d] = neighbour[d];
    end
    if (source_cycle) begin
      candidate = 4'b0001;
      candidate_tile[0] = parent;
    end else if (step_apply) begin
      candidate = newly;
    end else if (rescanning) begin
      candidate = rescan_deferred;
      for (int d = 0; d < 4; d++) begin
        candidate_tile[d] = {phase_count, d[1:0]};
      end
    end
  end

  // room for k more tiles is a compare of the count flop with a constant, so a candidate's
  // append depends only on how many candidates come before it
  logic [3:0] room;
  logic [2:0] ahead;

  always_comb begin
    for (int k = 0; k < 4; k++)
      room[k] = queue_count < 8'(128 - k);
  end

  always_comb begin
    taken = 3'd0;
    ahead = 3'd0;
    first_tile = candidate_tile[3];
    for (int d = 0; d < 4; d++) begin
      place[d] = {1'b0, write_position[1:0]} + taken;
      appended[d] = candidate[d] && room[ahead[1:0]];
      taken = taken + {2'd0, appended[d]};
      ahead = ahead + {2'd0, candidate[d]};
    end
    for (int d = 3; d >= 0; d--) begin
      if (appended[d]) begin
        first_tile = candidate_tile[d];
      end
    end
    append_count = taken;
  end

  // only whole entries of four tiles go to the register file. The partial entry at the tail
  // stays in the gather lanes, where the head can take a tile in the cycle after its append.
  logic [9:0] lane_tile [8];
  logic       flush;

  always_comb begin
    for (int l = 0; l < 8; l++) begin
      lane_tile[l] = (l < 4) ? gather[l % 4] : 10'd0;
      for (int d = 0; d < 4; d++) begin
        if (appended[d] && (place[d] == l[2:0])) begin
          lane_tile[l] = candidate_tile[d];
        end
      end
    end
    flush = (append_count != 3'd0) && (({1'b0, write_position[1:0]} + append_count) >= 3'd4);
  end

  assign queue_write_enable = flush;
  assign queue_write_data = {6'd0, lane_tile[3], lane_tile[2], lane_tile[1], lane_tile[0]};

  always_ff @(posedge clk) begin
    for (int l = 0; l < 4; l++) begin
      gather[l] <= flush ? lane_tile[l + 4] : lane_tile[l];
    end
  end

  // head of the queue: the next parent, always held in a flop
  logic       stored_empty;
  logic       head_in_gather;
  logic       head_load;
  logic [9:0] head_next;

  assign stored_empty = (read_position == write_position);
  assign head_in_gather = (read_position[7:2] == write_position[7:2]);

  always_comb begin
    head_load = 1'b0;
    head_next = first_tile;
    queue_read_enable = 1'b0;
    if (searching && !head_valid) begin
      if (!stored_empty) begin
        if (head_in_gather) begin
          head_load = 1'b1;
          head_next = gather[read_position[1:0]];
        end else if (fetch_pending) begin
          head_load = 1'b1;
          head_next = queue_read_data[10 * read_position[1:0] +: 10];
        end else begin
          queue_read_enable = 1'b1;
        end
      end else if (append_count != 3'd0) begin
        head_load = 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      head_valid <= 1'b0;
      fetch_pending <= 1'b0;
      read_position <= 8'd0;
      write_position <= 8'd0;
      queue_count <= 8'd0;
      deferred_count <= 10'd0;
    end else begin
      head_valid <= (head_valid && !step_read) || head_load;
      fetch_pending <= queue_read_enable;
      read_position <= read_position + {7'd0, head_load};
      write_position <= write_position + {5'd0, append_count};
      queue_count <= queue_count + {5'd0, append_count} - {7'd0, step_read};
      if (step_apply) begin
        deferred_count <= deferred_count + {9'd0, newly[0] && !appended[0]} + {9'd0, newly[1] && !appended[1]} + {9'd0, newly[2] && !appended[2]} + {9'd0, newly[3] && !appended[3]};
      end else if (rescanning) begin
        deferred_count <= deferred_count - {7'd0, append_count};
      end
    end
    if (head_load) begin
      head_tile <= head_next;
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
    .write_data    (queue_write_data)
  );

endmodule
