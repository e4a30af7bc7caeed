module inj_recompute_extend #(
  parameter logic [1:0] DIRECTION = 2'd0
) (
  input  logic [2:0]  parent_count,
  input  logic [48:0] parent_segments,
  output logic        fits,
  output logic [2:0]  route_count,
  output logic [48:0] route_segments
);

  logic [2:0] last;
  logic [6:0] last_segment;
  logic       same;

  // last segment of the parent route
  always_comb begin
    last = parent_count - 3'd1;
    case (parent_count)
      3'd1: last_segment = parent_segments[6:0];
      3'd2: last_segment = parent_segments[13:7];
      3'd3: last_segment = parent_segments[20:14];
      3'd4: last_segment = parent_segments[27:21];
      3'd5: last_segment = parent_segments[34:28];
      3'd6: last_segment = parent_segments[41:35];
      3'd7: last_segment = parent_segments[48:42];
      default: last_segment = 7'd0;
    endcase
  end

  assign same = (parent_count != 3'd0) && (last_segment[6:5] == DIRECTION);
  assign fits = same || (parent_count != 3'd7);
  assign route_count = same ? parent_count : parent_count + 3'd1;

  // one more hop: a longer last run or a new segment
  always_comb begin
    for (int i = 0; i < 7; i++) begin
      if (same && (last == i[2:0])) begin
        route_segments[7 * i +: 7] = {DIRECTION, last_segment[4:0] + 5'd1};
      end else if (!same && (parent_count == i[2:0])) begin
        route_segments[7 * i +: 7] = {DIRECTION, 5'd1};
      end else begin
        route_segments[7 * i +: 7] = parent_segments[7 * i +: 7];
      end
    end
  end

endmodule
