module inj_ce_rx #(
  parameter int STAGE_DEPTH = 2
) (
  input  logic        clk,
  input  logic        reset,

  input  logic        ce_valid,
  input  logic [1:0]  ce_tc,
  input  logic        ce_last,
  output logic [3:0]  ce_ready,

  input  logic [7:0]  stage_count_next,
  input  logic [3:0]  drop_next,
  input  logic [3:0]  grant_new_next,

  input  logic        command_drain,
  input  logic        command_resume,

  output logic [3:0]  stage_write,
  output logic        stage_write_head,
  output logic        stage_write_last,
  output logic [3:0]  head_open,

  output logic [15:0] framing
);

  logic [3:0] ready;
  logic [3:0] ready_kept;
  logic [3:0] ready_granted;
  logic [3:0] grant_copy;
  logic [1:0] position [4];
  logic [1:0] class_position;
  logic       accepted;
  logic       short_tail;
  logic       draining;
  logic       draining_next;
  logic [3:0] head_next;
  logic [3:0] closed_next;

  // drain closes a class before its next head
  // This copy of the grant's drain flag keeps the ready flops' inputs at the north edge. Its set and
  // clear are written as branches, so that an unknown command from an APB side that was never reset
  // leaves it at its reset value in four-state simulation, as the acknowledge flop does.
  always_comb begin
    draining_next = draining;
    if (command_drain)
      draining_next = 1'b1;
    else if (command_resume)
      draining_next = 1'b0;
  end

  always_ff @(posedge clk) begin
    if (reset)
      draining <= 1'b0;
    else
      draining <= draining_next;
  end

  for (genvar c = 0; c < 4; c++) begin : g_closed
    assign head_next[c] = stage_write[c] ? stage_write_last : (position[c] == 2'd0);
    assign closed_next[c] = draining_next && head_next[c];
  end

  // ready for the next cycle, after that cycle's release
  // Both outcomes of the next cycle's grant are registered, and a local copy of that grant picks
  // one, so the arbiter ends at a flop here. A grant and a drop never meet in one class.
  for (genvar c = 0; c < 4; c++) begin : g_ready
    logic [1:0] remaining;

    assign remaining = stage_count_next[2*c +: 2] - {1'b0, drop_next[c]};

    always_ff @(posedge clk) begin
      if (reset) begin
        ready_kept[c] <= 1'b0;
        ready_granted[c] <= 1'b0;
      end else begin
        ready_kept[c] <= (remaining < 2'(STAGE_DEPTH)) && !closed_next[c];
        ready_granted[c] <= (stage_count_next[2*c +: 2] - 2'd1 < 2'(STAGE_DEPTH)) && !closed_next[c];
      end
    end

    // the copy needs no reset because both of its candidates are reset
    always_ff @(posedge clk) begin
      grant_copy[c] <= grant_new_next[c];
    end

    assign ready[c] = grant_copy[c] ? ready_granted[c] : ready_kept[c];
  end

  assign ce_ready = ready & {4{!reset}};

  // the increment is kept apart from the late enable, which abc would otherwise fold into the
  // carry chain
  (* keep *) logic [15:0] framing_next;

  assign framing_next = framing + 16'd1;

  // acceptance and packet framing
  for (genvar c = 0; c < 4; c++) begin : g_open
    assign head_open[c] = ce_ready[c] && (position[c] == 2'd0);
  end

  assign accepted = ce_valid && ce_ready[ce_tc];
  assign stage_write = {4{accepted}} & (4'b0001 << ce_tc);
  assign class_position = position[ce_tc];
  assign stage_write_head = (class_position == 2'd0);
  assign stage_write_last = ce_last || (class_position == 2'd3);
  assign short_tail = accepted && !ce_last && (class_position == 2'd3);

  always_ff @(posedge clk) begin
    if (reset) begin
      for (int c = 0; c < 4; c++)
        position[c] <= 2'd0;
      framing <= '0;
    end else begin
      if (accepted)
        position[ce_tc] <= stage_write_last ? 2'd0 : class_position + 2'd1;
      if (short_tail)
        framing <= framing_next;
    end
  end

endmodule
