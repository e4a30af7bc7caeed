module inj_lookup (
  input  logic         clk,
  input  logic         reset,

  input  logic         active_set,
  input  logic [7:0]   epoch,

  input  logic         ce_valid,
  input  logic [1:0]   ce_tc,
  input  logic [3:0]   head_open,
  input  logic [9:0]   ce_dest,
  input  logic [3:0]   stale_request,
  input  logic [39:0]  stale_dest,
  input  logic [3:0]   replay_request,
  input  logic [39:0]  replay_request_dest,

  output logic         arrival_issued,
  output logic [3:0]   stale_issued,
  output logic [3:0]   replay_issued,
  output logic [63:0]  arrival_header,
  output logic         arrival_current,
  output logic         arrival_routed,
  output logic         arrival_void,
  output logic [255:0] stale_header,
  output logic [3:0]   stale_current,
  output logic [3:0]   stale_routed,
  output logic [3:0]   stale_void,
  output logic [255:0] replay_lookup_header,
  output logic [3:0]   replay_current,
  output logic [3:0]   replay_void,

  input  logic [3:0]   table_write_enable,
  input  logic [31:0]  table_write_address,
  input  logic [255:0] table_write_header,
  input  logic         table_read_enable,
  input  logic [9:0]   table_read_tile,
  output logic [63:0]  table_read_header
);

  // bank claims
  // Requesters 0 to 3 are the stale heads of classes 0 to 3, and 4 to 7 their replay engines.
  logic [3:0]      arrival_win;
  logic [3:0]      refuse_arrival;
  logic [3:0][7:0] waiting_win;
  logic [7:0][7:0] waiting_address;

  always_comb begin
    for (int c = 0; c < 4; c++) begin
      waiting_address[c] = stale_dest[10*c+2 +: 8];
      waiting_address[4+c] = replay_request_dest[10*c+2 +: 8];
    end
  end

  // every request but the arrival is settled per macro first, and the arrival selects last
  // A bank refuses the arrival in the cycle after it refused a requester, so a waiting requester
  // is held back only by the round robin, which starts at the bank's turn.
  logic [3:0]      other_read;
  logic [3:0][7:0] other_address;

  for (genvar b = 0; b < 4; b++) begin : g_bank
    logic [2:0] turn;
    logic [7:0] claim;
    logic [7:0] pick;
    logic       found;
    logic [3:0] index;

    always_comb begin
      for (int c = 0; c < 4; c++) begin
        claim[c] = stale_request[c] && (stale_dest[10*c +: 2] == 2'(b));
        claim[4+c] = replay_request[c] && (replay_request_dest[10*c +: 2] == 2'(b));
      end
    end

    // the requesters from the turn on come first, then all of them again
    inj_pick_lowest #(
      .COUNT      (16),
      .DATA_WIDTH (8)
    ) u_pick (
      .request ({claim, claim & (8'hFF << turn)}),
      .data    ({waiting_address, waiting_address}),
      .found   (found),
      .index   (index),
      .picked  (other_address[b])
    );

    assign other_read[b] = |claim;
    assign pick = found ? (8'd1 << index[2:0]) : 8'd0;
    assign waiting_win[b] = arrival_win[b] ? 8'd0 : pick;

    always_ff @(posedge clk) begin
      if (reset) begin
        refuse_arrival[b] <= 1'b0;
        turn <= 3'd0;
      end else begin
        refuse_arrival[b] <= |(claim & ~waiting_win[b]);
        if (found && !arrival_win[b])
          turn <= index[2:0] + 3'd1;
      end
    end
  end

  always_comb begin
    arrival_issued = |arrival_win;
    for (int c = 0; c < 4; c++) begin
      stale_issued[c] = waiting_win[0][c] | waiting_win[1][c] | waiting_win[2][c] | waiting_win[3][c];
      replay_issued[c] = waiting_win[0][4+c] | waiting_win[1][4+c] | waiting_win[2][4+c] | waiting_win[3][4+c];
    end
  end

  // the search uses the shadow set only
  logic [3:0]  search_read;
  logic [3:0]  search_access;
  logic [7:0]  search_address [4];

  for (genvar b = 0; b < 4; b++) begin : g_search
    assign search_read[b] = table_read_enable && (table_read_tile[1:0] == 2'(b));
    assign search_access[b] = table_write_enable[b] || search_read[b];
    assign search_address[b] = table_write_enable[b] ? table_write_address[8*b +: 8] : table_read_tile[9:2];
  end

  // arrival claims by set
  // Every flop term is folded per bank, set and class ahead of the select by ce_tc, so that the
  // compute-engine pins pass one select and one gate on their way to the address muxes of tables
  // at both ends of the macro row.
  (* keep *) logic [3:0][3:0] set_a_open;
  (* keep *) logic [3:0][3:0] set_b_open;
  logic [3:0]                 set_a_arrival;
  logic [3:0]                 set_b_arrival;

  always_comb begin
    for (int b = 0; b < 4; b++) begin
      for (int c = 0; c < 4; c++) begin
        set_a_open[b][c] = head_open[c] && !refuse_arrival[b] && !active_set;
        set_b_open[b][c] = head_open[c] && !refuse_arrival[b] && active_set;
      end
      set_a_arrival[b] = ce_valid && (ce_dest[1:0] == 2'(b)) && set_a_open[b][ce_tc];
      set_b_arrival[b] = ce_valid && (ce_dest[1:0] == 2'(b)) && set_b_open[b][ce_tc];
      arrival_win[b] = set_a_arrival[b] || set_b_arrival[b];
    end
  end

  // macro ports without the arrival
  // The early address is kept, or abc puts the late arrival claim back at the head of the
  // and-or chain.
  logic [3:0]                 set_a_early_enable;
  logic [3:0]                 set_b_early_enable;
  (* keep *) logic [3:0][7:0] set_a_early_address;
  (* keep *) logic [3:0][7:0] set_b_early_address;

  logic [3:0]  set_a_enable;
  logic [3:0]  set_b_enable;
  logic [3:0]  set_a_write;
  logic [3:0]  set_b_write;
  logic [7:0]  set_a_address [4];
  logic [7:0]  set_b_address [4];
  logic [63:0] set_a_data [4];
  logic [63:0] set_b_data [4];

  always_comb begin
    for (int b = 0; b < 4; b++) begin
      set_a_write[b] = active_set && table_write_enable[b];
      set_b_write[b] = !active_set && table_write_enable[b];
      if (active_set) begin
        set_a_early_enable[b] = search_access[b];
        set_a_early_address[b] = search_address[b];
        set_b_early_enable[b] = other_read[b];
        set_b_early_address[b] = other_address[b];
      end else begin
        set_a_early_enable[b] = other_read[b];
        set_a_early_address[b] = other_address[b];
        set_b_early_enable[b] = search_access[b];
        set_b_early_address[b] = search_address[b];
      end
      set_a_enable[b] = set_a_arrival[b] || set_a_early_enable[b];
      set_b_enable[b] = set_b_arrival[b] || set_b_early_enable[b];
      set_a_address[b] = set_a_arrival[b] ? ce_dest[9:2] : set_a_early_address[b];
      set_b_address[b] = set_b_arrival[b] ? ce_dest[9:2] : set_b_early_address[b];
    end
  end

  inj_ram_256x64 u_table_a0 (.clk(clk), .enable(set_a_enable[0]), .write(set_a_write[0]), .address(set_a_address[0]), .write_data(table_write_header[63:0]), .read_data(set_a_data[0]));
  inj_ram_256x64 u_table_a1 (.clk(clk), .enable(set_a_enable[1]), .write(set_a_write[1]), .address(set_a_address[1]), .write_data(table_write_header[127:64]), .read_data(set_a_data[1]));
  inj_ram_256x64 u_table_a2 (.clk(clk), .enable(set_a_enable[2]), .write(set_a_write[2]), .address(set_a_address[2]), .write_data(table_write_header[191:128]), .read_data(set_a_data[2]));
  inj_ram_256x64 u_table_a3 (.clk(clk), .enable(set_a_enable[3]), .write(set_a_write[3]), .address(set_a_address[3]), .write_data(table_write_header[255:192]), .read_data(set_a_data[3]));
  inj_ram_256x64 u_table_b0 (.clk(clk), .enable(set_b_enable[0]), .write(set_b_write[0]), .address(set_b_address[0]), .write_data(table_write_header[63:0]), .read_data(set_b_data[0]));
  inj_ram_256x64 u_table_b1 (.clk(clk), .enable(set_b_enable[1]), .write(set_b_write[1]), .address(set_b_address[1]), .write_data(table_write_header[127:64]), .read_data(set_b_data[1]));
  inj_ram_256x64 u_table_b2 (.clk(clk), .enable(set_b_enable[2]), .write(set_b_write[2]), .address(set_b_address[2]), .write_data(table_write_header[191:128]), .read_data(set_b_data[2]));
  inj_ram_256x64 u_table_b3 (.clk(clk), .enable(set_b_enable[3]), .write(set_b_write[3]), .address(set_b_address[3]), .write_data(table_write_header[255:192]), .read_data(set_b_data[3]));

  // return path, one cycle after the read
  // The set select is registered once for each bank, and synthesis keeps the copies apart, so that
  // each drives only its own bank's 64 header muxes near that bank's macros. One shared select
  // needed a buffer tree across the die, which started the worst setup paths into the retry unit.
  logic [3:0]  set_select;
  logic        search_set_select;
  logic [1:0]  arrival_bank;
  logic [1:0]  stale_bank [4];
  logic [1:0]  replay_bank [4];
  logic [1:0]  search_bank;
  logic [63:0] active_data [4];

  for (genvar b = 0; b < 4; b++) begin : g_set_select
    always_ff @(posedge clk) set_select[b] <= active_set;
  end

  always_ff @(posedge clk) begin
    search_set_select <= active_set;
    arrival_bank <= ce_dest[1:0];
    search_bank <= table_read_tile[1:0];
    for (int c = 0; c < 4; c++) begin
      stale_bank[c] <= stale_dest[10*c +: 2];
      replay_bank[c] <= replay_request_dest[10*c +: 2];
    end
  end

  always_comb begin
    for (int b = 0; b < 4; b++)
      active_data[b] = set_select[b] ? set_b_data[b] : set_a_data[b];
    arrival_header = active_data[arrival_bank];
    for (int c = 0; c < 4; c++) begin
      stale_header[64*c +: 64] = active_data[stale_bank[c]];
      replay_lookup_header[64*c +: 64] = active_data[replay_bank[c]];
    end
    table_read_header = search_set_select ? set_a_data[search_bank] : set_b_data[search_bank];
  end

  // epoch and valid flags for the staging fronts and the replay engines
  // Each macro's word is compared before the set and bank select, and a copy of the set select
  // drives only these one-bit muxes, so the 64-bit header fanout stays off the grant path. The
  // compare results are kept, or abc shares the header mux and compares after it. The void flag
  // (current epoch, no route) is found per macro as well, because it decides the drop.
  logic       compare_set;
  (* keep *) logic [3:0] set_a_current;
  (* keep *) logic [3:0] set_b_current;
  (* keep *) logic [3:0] set_a_routed;
  (* keep *) logic [3:0] set_b_routed;
  (* keep *) logic [3:0] set_a_void;
  (* keep *) logic [3:0] set_b_void;
  logic [3:0] bank_current;
  logic [3:0] bank_routed;
  logic [3:0] bank_void;

  always_ff @(posedge clk) begin
    compare_set <= active_set;
  end

  always_comb begin
    for (int b = 0; b < 4; b++) begin
      set_a_current[b] = (set_a_data[b][59:52] == epoch);
      set_b_current[b] = (set_b_data[b][59:52] == epoch);
      set_a_routed[b] = set_a_current[b] && set_a_data[b][63];
      set_b_routed[b] = set_b_current[b] && set_b_data[b][63];
      set_a_void[b] = set_a_current[b] && !set_a_data[b][63];
      set_b_void[b] = set_b_current[b] && !set_b_data[b][63];
      bank_current[b] = compare_set ? set_b_current[b] : set_a_current[b];
      bank_routed[b] = compare_set ? set_b_routed[b] : set_a_routed[b];
      bank_void[b] = compare_set ? set_b_void[b] : set_a_void[b];
    end
    arrival_current = bank_current[arrival_bank];
    arrival_routed = bank_routed[arrival_bank];
    arrival_void = bank_void[arrival_bank];
    for (int c = 0; c < 4; c++) begin
      stale_current[c] = bank_current[stale_bank[c]];
      stale_routed[c] = bank_routed[stale_bank[c]];
      stale_void[c] = bank_void[stale_bank[c]];
      replay_current[c] = bank_current[replay_bank[c]];
      replay_void[c] = bank_void[replay_bank[c]];
    end
  end

endmodule
