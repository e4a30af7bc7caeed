module inj_recompute_extend (
  input  logic [2:0]  parent_count,
  input  logic [48:0] parent_segments,
  input  logic [1:0]  direction,
  input  logic [4:0]  run,
  output logic [2:0]  route_count,
  output logic [48:0] route_segments
);

  // the parent route with one more segment, which never exceeds seven because parents of
  // level 7 are never taken
  assign route_count = parent_count + 3'd1;

  always_comb begin
    for (int i = 0; i < 7; i++) begin
      if (parent_count == i[2:0]) begin
        route_segments[7 * i +: 7] = {direction, run};
      end else begin
        route_segments[7 * i +: 7] = parent_segments[7 * i +: 7];
      end
    end
  end

endmodule
