module inj_retry_checks (
  input logic              clk,
  input logic              reset,
  input logic              test_mode,
  input logic [3:0][2:0]   engine_state,
  input logic [3:0][1:0]   engine_index,
  input logic [3:0][5:0]   engine_slot,
  input logic [3:0][9:0]   engine_dest,
  input logic [255:0]      slot_valid,
  input logic [9:0]        slot_dest [256]
);

  localparam logic [2:0] FETCH = 3'd2;
  localparam logic [2:0] HOLD = 3'd3;
  localparam logic [2:0] LOOKUP = 3'd4;
  localparam logic [2:0] RETURN = 3'd5;
  localparam logic [2:0] READY = 3'd6;

  // flops hold power-up values until the first reset
  bit armed = 1'b0;

  always @(posedge clk) if (reset) armed <= 1'b1;

  // replay engine destination
  // An engine loads its destination from the tracker read, so the check starts in the state after
  // that read. A first flit still in FETCH may be waiting for it and is left out.
  always @(negedge clk) begin
    int index;
    bit loaded;
    if (armed && !reset && !test_mode) begin
      for (int c = 0; c < 4; c++) begin
        index = 64 * c + int'(engine_slot[c]);
        loaded = engine_state[c] == HOLD || engine_state[c] == LOOKUP || engine_state[c] == RETURN
                 || engine_state[c] == READY || (engine_state[c] == FETCH && engine_index[c] != 2'd0);
        if (loaded && slot_valid[index] && engine_dest[c] != slot_dest[index])
          $error("class %0d replay engine destination %0d, its slot %0d holds %0d", c, engine_dest[c],
                 engine_slot[c], slot_dest[index]);
      end
    end
  end

endmodule

bind inj_retry inj_retry_checks u_checks (.*);

// power-up values for the drain_reset run
// The recompute unit's first-reset flop and both loss registers start nonzero in the design and in the
// model, while rst_n and apb_presetn are low from before the first clk edge. Each line names one flop,
// so a rename in the RTL or the model needs the same change here.
module inj_recompute_power_up;

  initial begin
    string test;
    if ($value$plusargs("test=%s", test) && test == "drain_reset") begin
      inj_recompute.reset_seen = 1'b1;
      inj_recompute.notices_lost = 16'hF68A;
      inj_recompute.notice_lost_flag = 1'b1;
      castine_inj_tb.model.reset_seen = 1'b1;
      castine_inj_tb.model.notice_lost_count = 16'hF68A;
      castine_inj_tb.model.notice_lost = 1'b1;
      castine_inj_tb.power_up_values = 1'b1;
    end
  end

endmodule

bind inj_recompute inj_recompute_power_up u_power_up ();
