module inj_stage #(
  parameter int STAGE_DEPTH = 2
) (
  input  logic         clk,
  input  logic         reset,
  input  logic         test_mode,

  input  logic         write_enable,
  input  logic         write_head,
  input  logic         write_last,
  input  logic [9:0]   write_dest,
  input  logic [255:0] write_data,

  input  logic         arrival_issued,
  input  logic         stale_issued,
  input  logic [63:0]  arrival_header,
  input  logic         arrival_current,
  input  logic         arrival_routed,
  input  logic         arrival_void,
  input  logic [63:0]  stale_header,
  input  logic         stale_current,
  input  logic         stale_routed,
  input  logic         stale_void,
  input  logic         epoch_change,

  input  logic         grant_release,
  input  logic         routes_ok_next,
  input  logic [7:0]   list_valid_next,
  input  logic [79:0]  list_dest_next,
  input  logic [3:0]   resync_far_next,

  output logic [1:0]   count_next,
  output logic         drop_next,
  output logic         dropped_head,

  output logic         front_head,
  output logic         front_last,
  output logic [9:0]   front_dest,

  output logic         front_old_next,
  output logic         front_head_next,
  output logic         front_dropping_next,
  output logic         front_routed_next,
  output logic         front_held_next,

  output logic         stale_request,
  output logic [9:0]   stale_dest,

  output logic [255:0] granted_data,
  output logic [63:0]  granted_header
);

  // one spare entry keeps a granted flit for the cycle in which the flit mux reads it
  localparam int ENTRIES = STAGE_DEPTH + 1;
  localparam int INDEX_WIDTH = 2;

  logic [255:0] entry_data [ENTRIES];
  logic [63:0]  entry_header [ENTRIES];
  logic [9:0]   entry_dest [ENTRIES];
  logic [ENTRIES-1:0] entry_head;
  logic [ENTRIES-1:0] entry_last;
  logic [ENTRIES-1:0] entry_present;

  logic [INDEX_WIDTH-1:0] read_pointer;
  logic [INDEX_WIDTH-1:0] write_pointer;
  logic [1:0]             count;
  logic                   dropping;
  logic                   drop;

  logic                   arrival_pending;
  logic [INDEX_WIDTH-1:0] arrival_index;
  logic                   stale_pending;

  function automatic logic [INDEX_WIDTH-1:0] advance(input logic [INDEX_WIDTH-1:0] index);
    if (index == INDEX_WIDTH'(ENTRIES - 1))
      advance = '0;
    else
      advance = index + 1'b1;
  endfunction

  // pointer and count update
  logic                   release_front;
  logic [INDEX_WIDTH-1:0] read_pointer_next;
  logic [INDEX_WIDTH-1:0] write_pointer_next;

  assign release_front = grant_release || drop;
  assign read_pointer_next = release_front ? advance(read_pointer) : read_pointer;
  assign write_pointer_next = write_enable ? advance(write_pointer) : write_pointer;
  assign count_next = count + {1'b0, write_enable} - {1'b0, release_front};

  always_ff @(posedge clk) begin
    if (reset) begin
      read_pointer <= '0;
      write_pointer <= '0;
      count <= '0;
    end else begin
      read_pointer <= read_pointer_next;
      write_pointer <= write_pointer_next;
      count <= count_next;
    end
  end

  // entry storage
  logic [ENTRIES-1:0] data_clk;
  logic [ENTRIES-1:0] header_clk;
  logic [ENTRIES-1:0] data_load;
  logic [ENTRIES-1:0] header_load;
  logic [ENTRIES-1:0] arrival_return;
  logic [ENTRIES-1:0] stale_return;
  logic [63:0]        header_next [ENTRIES];
  logic [ENTRIES-1:0] present_kept;
  logic [ENTRIES-1:0] present_next;

  for (genvar e = 0; e < ENTRIES; e++) begin : g_entry
    logic data_open;

    assign data_load[e] = write_enable && (write_pointer == INDEX_WIDTH'(e));
    assign arrival_return[e] = arrival_pending && (arrival_index == INDEX_WIDTH'(e));
    assign stale_return[e] = stale_pending && (read_pointer == INDEX_WIDTH'(e));
    assign header_load[e] = arrival_return[e] || stale_return[e];

    // The flit word is clocked whenever its entry is the write target, with or without a write,
    // because the enable from ce_valid and ce_tc reached the far copies of this gate 294 ps late
    // after the clock tree (run route9). That entry holds no flit the stage still needs.
    assign data_open = (write_pointer == INDEX_WIDTH'(e));

    inj_clock_gate u_data_gate (
      .clk         (clk),
      .enable      (data_open),
      .test_enable (test_mode),
      .gated_clk   (data_clk[e])
    );

    inj_clock_gate u_header_gate (
      .clk         (clk),
      .enable      (header_load[e]),
      .test_enable (test_mode),
      .gated_clk   (header_clk[e])
    );

    logic [255:0] data;
    logic [63:0]  header;
    logic [9:0]   dest;
    logic         head;
    logic         last;

    always_ff @(posedge data_clk[e]) begin
      data <= write_data;
    end

    always_ff @(posedge clk) begin
      if (data_load[e]) begin
        dest <= write_dest;
        head <= write_head;
        last <= write_last;
      end
    end

    always_ff @(posedge header_clk[e]) begin
      header <= header_next[e];
    end

    assign entry_data[e] = data;
    assign entry_header[e] = header;
    assign entry_dest[e] = dest;
    assign entry_head[e] = head;
    assign entry_last[e] = last;

    // a returning header counts only with the epoch of its own cycle, and a commit wins
    always_comb begin
      header_next[e] = entry_header[e];
      present_kept[e] = entry_present[e];
      if (arrival_return[e]) begin
        header_next[e] = arrival_header;
        present_kept[e] = arrival_current;
      end else if (stale_return[e]) begin
        header_next[e] = stale_header;
        present_kept[e] = stale_current;
      end
      if (epoch_change)
        present_kept[e] = 1'b0;
    end

    assign present_next[e] = present_kept[e] && !data_load[e];
  end

  always_ff @(posedge clk) begin
    if (reset)
      entry_present <= '0;
    else
      entry_present <= present_next;
  end

  // current front
  assign front_head = entry_head[read_pointer];
  assign front_last = entry_last[read_pointer];
  assign front_dest = entry_dest[read_pointer];

  always_ff @(posedge clk) begin
    if (reset) begin
      arrival_pending <= 1'b0;
      stale_pending <= 1'b0;
    end else begin
      arrival_pending <= write_enable && write_head && arrival_issued;
      stale_pending <= stale_issued;
    end
  end

  always_ff @(posedge clk) begin
    arrival_index <= write_pointer;
  end

  // front candidates
  // The kept set holds the front of this cycle, which stays the front of the next one unless it
  // is released. The granted set holds the entry behind it, which takes over on a grant or a drop.
  logic [ENTRIES-1:0]     head_next;
  logic [ENTRIES-1:0]     last_next;
  logic [9:0]             dest_next [ENTRIES];
  logic                   dropping_next;
  logic                   arrival_next;
  logic [INDEX_WIDTH-1:0] advanced_index;

  for (genvar e = 0; e < ENTRIES; e++) begin : g_flags
    assign head_next[e] = data_load[e] ? write_head : entry_head[e];
    assign last_next[e] = data_load[e] ? write_last : entry_last[e];
    assign dest_next[e] = data_load[e] ? write_dest : entry_dest[e];
  end

  assign dropping_next = drop ? !front_last : dropping;
  assign arrival_next = write_enable && write_head && arrival_issued;
  assign advanced_index = advance(read_pointer_next);

  logic       advanced_old;
  logic       advanced_head;
  logic       advanced_present;
  logic       advanced_valid;
  logic       advanced_arrival;
  logic [9:0] advanced_dest;

  assign advanced_old = (count_next - 2'd1) != 2'd0;
  assign advanced_head = head_next[advanced_index];
  assign advanced_present = present_next[advanced_index];
  assign advanced_valid = header_next[advanced_index][63];
  assign advanced_arrival = arrival_next && (write_pointer == advanced_index);
  assign advanced_dest = dest_next[advanced_index];

  logic       kept_old;
  logic       kept_head;
  logic       kept_last;
  logic       kept_present;
  logic       kept_valid;
  logic       kept_arrival;
  logic       kept_stale;
  logic [9:0] kept_dest;
  logic       granted_old;
  logic       granted_head;
  logic       granted_present;
  logic       granted_valid;
  logic       granted_arrival;
  logic [9:0] granted_dest;

  always_ff @(posedge clk) begin
    if (reset) begin
      kept_old <= 1'b0;
      kept_head <= 1'b0;
      kept_last <= 1'b0;
      kept_present <= 1'b0;
      kept_valid <= 1'b0;
      kept_arrival <= 1'b0;
      kept_stale <= 1'b0;
      kept_dest <= '0;
      granted_old <= 1'b0;
      granted_head <= 1'b0;
      granted_present <= 1'b0;
      granted_valid <= 1'b0;
      granted_arrival <= 1'b0;
      granted_dest <= '0;
    end else begin
      kept_old <= (count_next != 2'd0);
      kept_head <= head_next[read_pointer_next];
      kept_last <= last_next[read_pointer_next];
      kept_present <= present_next[read_pointer_next];
      kept_valid <= header_next[read_pointer_next][63];
      kept_arrival <= arrival_next && (write_pointer == read_pointer_next);
      kept_stale <= stale_issued;
      kept_dest <= dest_next[read_pointer_next];
      granted_old <= advanced_old;
      granted_head <= advanced_head;
      granted_present <= advanced_present;
      granted_valid <= advanced_valid;
      granted_arrival <= advanced_arrival;
      granted_dest <= advanced_dest;
    end
  end

  // stale lookup, skipped in the cycle after a lookup for the same head
  assign stale_request = kept_old && kept_head && !kept_present && !kept_arrival && !kept_stale;
  assign stale_dest = kept_dest;

  // front in the next cycle
  // The drop flop picks between the two sets first and the grant then selects, so the grant keeps
  // a single mux. The header flags returning in this cycle join last.
  (* keep *) logic       resting_old;
  (* keep *) logic       resting_head;
  (* keep *) logic       resting_present;
  (* keep *) logic       resting_valid;
  (* keep *) logic       resting_arrival;
  (* keep *) logic       resting_stale;
  (* keep *) logic [9:0] resting_dest;

  assign resting_old = drop ? granted_old : kept_old;
  assign resting_head = drop ? granted_head : kept_head;
  assign resting_present = drop ? granted_present : kept_present;
  assign resting_valid = drop ? granted_valid : kept_valid;
  assign resting_arrival = drop ? granted_arrival : kept_arrival;
  assign resting_stale = !drop && kept_stale;
  assign resting_dest = drop ? granted_dest : kept_dest;

  logic front_arrival;
  logic front_stale;
  logic front_present_kept;
  logic front_valid_kept;
  logic front_void;

  assign front_old_next = grant_release ? granted_old : resting_old;
  assign front_head_next = grant_release ? granted_head : resting_head;
  assign front_dropping_next = drop ? !kept_last : dropping;
  assign front_arrival = grant_release ? granted_arrival : resting_arrival;
  assign front_stale = !grant_release && resting_stale;
  assign front_present_kept = grant_release ? granted_present : resting_present;
  assign front_valid_kept = grant_release ? granted_valid : resting_valid;

  // void: the header is current and holds no route
  always_comb begin
    if (front_arrival) begin
      front_routed_next = arrival_routed;
      front_void = arrival_void;
    end else if (front_stale) begin
      front_routed_next = stale_routed;
      front_void = stale_void;
    end else begin
      front_routed_next = front_present_kept && front_valid_kept;
      front_void = front_present_kept && !front_valid_kept;
    end
    if (epoch_change) begin
      front_routed_next = 1'b0;
      front_void = 1'b0;
    end
  end

  // destination held by the replay or resync lists, compared for both candidates
  logic [7:0] resting_match;
  logic [7:0] granted_match;
  logic       resting_held;
  logic       granted_held;

  always_comb begin
    for (int i = 0; i < 8; i++) begin
      resting_match[i] = (resting_dest == list_dest_next[10*i +: 10]);
      granted_match[i] = (granted_dest == list_dest_next[10*i +: 10]);
    end
  end

  assign resting_held = |(resting_match & list_valid_next);
  assign granted_held = |(granted_match & list_valid_next);
  assign front_held_next = grant_release ? granted_held : resting_held;

  // destination that its resync entry can no longer reach
  logic resting_far;
  logic granted_far;
  logic front_far;

  assign resting_far = |(resting_match[7:4] & resync_far_next);
  assign granted_far = |(granted_match[7:4] & resync_far_next);
  assign front_far = grant_release ? granted_far : resting_far;

  // drop of a head without a route or past its resync window, and of the rest of its packet
  // Drops wait while ROUTES is clear. A far head waits for its header too, so that no stale lookup
  // for it can return into the entry behind it.
  assign drop_next = routes_ok_next && front_old_next
                     && (front_head_next ? (front_void || (front_routed_next && front_far)) : front_dropping_next);
  assign dropped_head = drop && front_head;

  always_ff @(posedge clk) begin
    if (reset) begin
      drop <= 1'b0;
      dropping <= 1'b0;
    end else begin
      drop <= drop_next;
      dropping <= dropping_next;
    end
  end

  // read port for the flit mux
  // The entry select is held one-hot, in a copy for each 32-bit group of the data and one for the
  // header, so each copy drives only its own group's terms. Each copy is written by a kept process,
  // because synthesis merges identical flops. All copies take the next value from one hold mux,
  // which keeps the grant's load to a single gate per bit.
  logic [ENTRIES-1:0] header_select;
  logic [ENTRIES-1:0] front_select;
  logic [ENTRIES-1:0] select_next;

  for (genvar e = 0; e < ENTRIES; e++) begin : g_front_select
    assign front_select[e] = (read_pointer == INDEX_WIDTH'(e));
  end

  assign select_next = grant_release ? front_select : header_select;

  (* keep *) always_ff @(posedge clk) begin
    header_select <= select_next;
  end

  always_comb begin
    granted_header = '0;
    for (int e = 0; e < ENTRIES; e++) begin
      if (header_select[e])
        granted_header = granted_header | entry_header[e];
    end
  end

  for (genvar g = 0; g < 8; g++) begin : g_read_group
    logic [ENTRIES-1:0] select;
    logic [31:0]        data;

    (* keep *) always_ff @(posedge clk) begin
      select <= select_next;
    end

    always_comb begin
      data = '0;
      for (int e = 0; e < ENTRIES; e++) begin
        if (select[e])
          data = data | entry_data[e][32*g +: 32];
      end
    end

    assign granted_data[32*g +: 32] = data;
  end

endmodule
