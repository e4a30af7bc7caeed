module table_enable_lookup (clk, free);

  input logic clk;

  // unit inputs, free in every cycle
  logic         reset;
  logic         active_set;
  logic [7:0]   epoch;
  logic         ce_valid;
  logic [1:0]   ce_tc;
  logic [3:0]   head_open;
  logic [9:0]   ce_dest;
  logic [3:0]   stale_request;
  logic [39:0]  stale_dest;
  logic [3:0]   replay_request;
  logic [39:0]  replay_request_dest;
  logic [3:0]   table_write_enable;
  logic [31:0]  table_write_address;
  logic [255:0] table_write_header;
  logic         table_read_enable;
  logic [9:0]   table_read_tile;

  // table contents and unknown read data
  logic [63:0]  content;
  logic [63:0]  written;
  logic [63:0]  gold_idle;
  logic [63:0]  gate_idle;
  logic [447:0] tables;

  // free values
  input logic [$bits({reset, active_set, epoch, ce_valid, ce_tc, head_open, ce_dest, stale_request, stale_dest, replay_request,
                      replay_request_dest, table_write_enable, table_write_address, table_write_header,
                      table_read_enable, table_read_tile, content, written, gold_idle, gate_idle, tables})-1:0] free;

  assign {reset, active_set, epoch, ce_valid, ce_tc, head_open, ce_dest, stale_request, stale_dest, replay_request,
          replay_request_dest, table_write_enable, table_write_address, table_write_header,
          table_read_enable, table_read_tile, content, written, gold_idle, gate_idle, tables} = free;

  // gold outputs
  logic         arrival_issued;
  logic [3:0]   stale_issued;
  logic [3:0]   replay_issued;
  logic [63:0]  arrival_header;
  logic         arrival_current;
  logic         arrival_routed;
  logic         arrival_void;
  logic [255:0] stale_header;
  logic [3:0]   stale_current;
  logic [3:0]   stale_routed;
  logic [3:0]   stale_void;
  logic [255:0] replay_lookup_header;
  logic [3:0]   replay_current;
  logic [3:0]   replay_void;
  logic [63:0]  table_read_header;

  // mutant outputs
  logic         gate_arrival_issued;
  logic [3:0]   gate_stale_issued;
  logic [3:0]   gate_replay_issued;
  logic [63:0]  gate_arrival_header;
  logic         gate_arrival_current;
  logic         gate_arrival_routed;
  logic         gate_arrival_void;
  logic [255:0] gate_stale_header;
  logic [3:0]   gate_stale_current;
  logic [3:0]   gate_stale_routed;
  logic [3:0]   gate_stale_void;
  logic [255:0] gate_replay_lookup_header;
  logic [3:0]   gate_replay_current;
  logic [3:0]   gate_replay_void;
  logic [63:0]  gate_table_read_header;

  inj_lookup u_gold (.*);

  inj_lookup u_gate (
    .*,
    .arrival_issued       (gate_arrival_issued),
    .stale_issued         (gate_stale_issued),
    .replay_issued        (gate_replay_issued),
    .arrival_header       (gate_arrival_header),
    .arrival_current      (gate_arrival_current),
    .arrival_routed       (gate_arrival_routed),
    .arrival_void         (gate_arrival_void),
    .stale_header         (gate_stale_header),
    .stale_current        (gate_stale_current),
    .stale_routed         (gate_stale_routed),
    .stale_void           (gate_stale_void),
    .replay_lookup_header (gate_replay_lookup_header),
    .replay_current       (gate_replay_current),
    .replay_void          (gate_replay_void),
    .table_read_header    (gate_table_read_header)
  );

  // table a0: the mutant's macro sees ce_in at 1
  // Its contents stay equal to the gold macro's because every write comes with the enable, which
  // is asserted below. A gold read and a mutant read of one address then return one value (content).
  // Any other read result is free, and free apart in the two copies where only the mutant reads.
  logic        gold_enable;
  logic        gold_write;
  logic [7:0]  gold_address;
  logic [63:0] gold_data;
  logic        gate_enable;
  logic        gate_write;
  logic [7:0]  gate_address;
  logic [63:0] gate_data;
  logic        gold_read;
  logic        gate_read;

  assign gold_enable = u_gold.u_table_a0.u_macro.ce_in;
  assign gold_write = u_gold.u_table_a0.u_macro.we_in;
  assign gold_address = u_gold.u_table_a0.u_macro.addr_in;
  assign gold_data = u_gold.u_table_a0.u_macro.wd_in;
`ifdef BAD
  assign gate_enable = 1'b0;
`else
  assign gate_enable = 1'b1;
`endif
  assign gate_write = u_gate.u_table_a0.u_macro.we_in;
  assign gate_address = u_gate.u_table_a0.u_macro.addr_in;
  assign gate_data = u_gate.u_table_a0.u_macro.wd_in;

  assign gold_read = gold_enable && !gold_write;
  assign gate_read = gate_enable && !gate_write;

  assign u_gold.u_table_a0.u_macro.read_value = gold_read ? content : (gold_enable ? written : gold_idle);
  assign u_gate.u_table_a0.u_macro.read_value = gate_read ? ((gold_read && (gold_address == gate_address)) ? content : gate_idle)
                                                          : (gate_enable ? written : gate_idle);

  always_ff @(posedge clk) begin
    assert (!gold_write || gold_enable);
    assert (u_gold.u_table_a0.u_macro.ce_in == u_gate.u_table_a0.u_macro.ce_in);
    assert (gold_write == gate_write);
    assert (gold_address == gate_address);
    assert (gold_data == gate_data);
  end

  // the other seven tables
  `define TABLE_PAIR(name, index) \
    ram_pair #(.ADDRESS(8), .WIDTH(64)) u_``name``_pair ( \
      .clk          (clk), \
      .gold_enable  (u_gold.u_``name``.u_macro.ce_in), \
      .gold_write   (u_gold.u_``name``.u_macro.we_in), \
      .gold_address (u_gold.u_``name``.u_macro.addr_in), \
      .gold_data    (u_gold.u_``name``.u_macro.wd_in), \
      .gate_enable  (u_gate.u_``name``.u_macro.ce_in), \
      .gate_write   (u_gate.u_``name``.u_macro.we_in), \
      .gate_address (u_gate.u_``name``.u_macro.addr_in), \
      .gate_data    (u_gate.u_``name``.u_macro.wd_in), \
      .content      (tables[64*index +: 64]), \
      .read_value   (u_gold.u_``name``.u_macro.read_value) \
    ); \
    assign u_gate.u_``name``.u_macro.read_value = u_gold.u_``name``.u_macro.read_value;

  `TABLE_PAIR(table_a1, 0)
  `TABLE_PAIR(table_a2, 1)
  `TABLE_PAIR(table_a3, 2)
  `TABLE_PAIR(table_b0, 3)
  `TABLE_PAIR(table_b1, 4)
  `TABLE_PAIR(table_b2, 5)
  `TABLE_PAIR(table_b3, 6)

  // each result is compared in the cycle after its read was issued
  logic       arrival_before;
  logic [3:0] stale_before;
  logic [3:0] replay_before;
  logic       search_before;

  always_ff @(posedge clk) begin
    arrival_before <= arrival_issued;
    stale_before <= stale_issued;
    replay_before <= replay_issued;
    search_before <= table_read_enable;
  end

  always_ff @(posedge clk) begin
    assert (gate_arrival_issued == arrival_issued);
    assert (gate_stale_issued == stale_issued);
    assert (gate_replay_issued == replay_issued);
    if (arrival_before)
      assert ({gate_arrival_header, gate_arrival_current, gate_arrival_routed, gate_arrival_void}
              == {arrival_header, arrival_current, arrival_routed, arrival_void});
    for (int c = 0; c < 4; c++) begin
      if (stale_before[c])
        assert ({gate_stale_header[64*c +: 64], gate_stale_current[c], gate_stale_routed[c], gate_stale_void[c]}
                == {stale_header[64*c +: 64], stale_current[c], stale_routed[c], stale_void[c]});
      if (replay_before[c])
        assert ({gate_replay_lookup_header[64*c +: 64], gate_replay_current[c], gate_replay_void[c]}
                == {replay_lookup_header[64*c +: 64], replay_current[c], replay_void[c]});
    end
    if (search_before)
      assert (gate_table_read_header == table_read_header);
  end

endmodule
