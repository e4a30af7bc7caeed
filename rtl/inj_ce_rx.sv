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

  output logic [3:0]  stage_write,
  output logic        stage_write_head,
  output logic        stage_write_last,
  output logic        lookup_arrival,

  output logic [15:0] framing
);

  logic [3:0] ready;
  logic [1:0] position [4];
  logic [1:0] class_position;
  logic       accepted;
  logic       short_tail;

  // ready for the next cycle, after that cycle's release
  // a grant and a drop never meet in one class, so the late grant only selects between two
  // precomputed values
  for (genvar c = 0; c < 4; c++) begin : g_ready
    logic [1:0] remaining;
    logic       ready_granted;
    logic       ready_kept;

    assign remaining = stage_count_next[2*c +: 2] - {1'b0, drop_next[c]};
    assign ready_kept = (remaining < 2'(STAGE_DEPTH));
    assign ready_granted = (stage_count_next[2*c +: 2] - 2'd1 < 2'(STAGE_DEPTH));

    always_ff @(posedge clk) begin
      if (reset)
        ready[c] <= 1'b0;
      else
        ready[c] <= grant_new_next[c] ? ready_granted : ready_kept;
    end
  end

  assign ce_ready = ready & {4{!reset}};

  // the increment is kept apart from the late enable, which abc would otherwise fold into the
  // carry chain
  (* keep *) logic [15:0] framing_next;

  assign framing_next = framing + 16'd1;

  // acceptance and packet framing
  assign accepted = ce_valid && ce_ready[ce_tc];
  assign stage_write = {4{accepted}} & (4'b0001 << ce_tc);
  assign class_position = position[ce_tc];
  assign stage_write_head = (class_position == 2'd0);
  assign stage_write_last = ce_last || (class_position == 2'd3);
  assign lookup_arrival = accepted && stage_write_head;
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
