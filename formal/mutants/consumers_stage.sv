module consumers_stage (clk, free);

  input logic clk;

  // unit inputs, held between rising edges of clk
  logic         reset;
  logic         test_mode;
  logic         write_enable;
  logic         write_head;
  logic         write_last;
  logic [9:0]   write_dest;
  logic [255:0] write_data;
  logic         arrival_issued;
  logic         stale_issued;
  logic [63:0]  arrival_header;
  logic         arrival_current;
  logic         arrival_routed;
  logic         arrival_void;
  logic [63:0]  stale_header;
  logic         stale_current;
  logic         stale_routed;
  logic         stale_void;
  logic         epoch_change;
  logic         grant_release;
  logic         routes_ok_next;
  logic [7:0]   list_valid_next;
  logic [79:0]  list_dest_next;
  logic [3:0]   resync_far_next;
  logic [66:0]  other_arrival;
  logic [66:0]  other_stale;

  input logic [$bits({reset, test_mode, write_enable, write_head, write_last, write_dest, write_data, arrival_issued, stale_issued,
                arrival_header, arrival_current, arrival_routed, arrival_void, stale_header, stale_current,
                stale_routed, stale_void, epoch_change, grant_release, routes_ok_next, list_valid_next,
                list_dest_next, resync_far_next, other_arrival, other_stale})-1:0] free;

  always_ff @(posedge clk) begin
    {reset, test_mode, write_enable, write_head, write_last, write_dest, write_data, arrival_issued, stale_issued,
     arrival_header, arrival_current, arrival_routed, arrival_void, stale_header, stale_current,
     stale_routed, stale_void, epoch_change, grant_release, routes_ok_next, list_valid_next,
     list_dest_next, resync_far_next, other_arrival, other_stale} <= free;
  end

  // lookup results seen by the mutant
  // A result may differ unless its lookup was issued in the cycle before: an issued arriving head for
  // the arrival result, stale_issued for the stale one.
  logic        arrival_before;
  logic        stale_before;
  logic [66:0] gate_arrival;
  logic [66:0] gate_stale;

  always_ff @(posedge clk) begin
    arrival_before <= write_enable && write_head && arrival_issued;
    stale_before <= stale_issued;
  end

`ifdef BAD
  assign gate_arrival = other_arrival;
`else
  assign gate_arrival = arrival_before ? {arrival_header, arrival_current, arrival_routed, arrival_void} : other_arrival;
`endif
  assign gate_stale = stale_before ? {stale_header, stale_current, stale_routed, stale_void} : other_stale;

  // gold outputs
  logic [1:0]   count_next;
  logic         drop_next;
  logic         dropped_head;
  logic         front_head;
  logic         front_last;
  logic [9:0]   front_dest;
  logic         front_old_next;
  logic         front_head_next;
  logic         front_dropping_next;
  logic         front_routed_next;
  logic         front_held_next;
  logic         stale_request;
  logic [9:0]   stale_dest;
  logic [255:0] granted_data;
  logic [63:0]  granted_header;

  // mutant outputs
  logic [1:0]   gate_count_next;
  logic         gate_drop_next;
  logic         gate_dropped_head;
  logic         gate_front_head;
  logic         gate_front_last;
  logic [9:0]   gate_front_dest;
  logic         gate_front_old_next;
  logic         gate_front_head_next;
  logic         gate_front_dropping_next;
  logic         gate_front_routed_next;
  logic         gate_front_held_next;
  logic         gate_stale_request;
  logic [9:0]   gate_stale_dest;
  logic [255:0] gate_granted_data;
  logic [63:0]  gate_granted_header;

  inj_stage u_gold (.*);

  inj_stage u_gate (
    .*,
    .arrival_header      (gate_arrival[66:3]),
    .arrival_current     (gate_arrival[2]),
    .arrival_routed      (gate_arrival[1]),
    .arrival_void        (gate_arrival[0]),
    .stale_header        (gate_stale[66:3]),
    .stale_current       (gate_stale[2]),
    .stale_routed        (gate_stale[1]),
    .stale_void          (gate_stale[0]),
    .count_next          (gate_count_next),
    .drop_next           (gate_drop_next),
    .dropped_head        (gate_dropped_head),
    .front_head          (gate_front_head),
    .front_last          (gate_front_last),
    .front_dest          (gate_front_dest),
    .front_old_next      (gate_front_old_next),
    .front_head_next     (gate_front_head_next),
    .front_dropping_next (gate_front_dropping_next),
    .front_routed_next   (gate_front_routed_next),
    .front_held_next     (gate_front_held_next),
    .stale_request       (gate_stale_request),
    .stale_dest          (gate_stale_dest),
    .granted_data        (gate_granted_data),
    .granted_header      (gate_granted_header)
  );

  always_ff @(posedge clk) begin
    assert ({gate_count_next, gate_drop_next, gate_dropped_head, gate_front_head, gate_front_last, gate_front_dest,
             gate_front_old_next, gate_front_head_next, gate_front_dropping_next, gate_front_routed_next,
             gate_front_held_next, gate_stale_request, gate_stale_dest, gate_granted_data, gate_granted_header}
            == {count_next, drop_next, dropped_head, front_head, front_last, front_dest,
                front_old_next, front_head_next, front_dropping_next, front_routed_next,
                front_held_next, stale_request, stale_dest, granted_data, granted_header});
  end

endmodule
