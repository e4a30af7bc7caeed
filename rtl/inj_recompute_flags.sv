module inj_recompute_flags (
  input  logic        clk,
  input  logic        clear,
  input  logic        advance,
  input  logic [9:0]  mark_tile,
  input  logic        mark_settled,
  input  logic        mark_found,
  input  logic [9:0]  probe_tile,
  output logic [3:0]  neighbour_settled,
  output logic [3:0]  neighbour_found,
  output logic        probe_reached,
  input  logic [4:0]  scan_row,
  output logic [31:0] scan_current
);

  // two bits per tile: unreached 00, next level 01, current level 10, earlier level 11
  // ({settled, found}). The level step moves next to current and current to earlier.
  logic [1023:0] settled;
  logic [1023:0] found;

  // mark position, one-hot by row and column
  logic [31:0] row_hit;
  logic [31:0] column_hit;

  always_comb begin
    for (int i = 0; i < 32; i++) begin
      row_hit[i] = (mark_tile[9:5] == i[4:0]);
      column_hit[i] = (mark_tile[4:0] == i[4:0]);
    end
  end

  // flag update
  always_ff @(posedge clk) begin
    for (int y = 0; y < 32; y++) begin
      for (int x = 0; x < 32; x++) begin
        if (clear) begin
          settled[32 * y + x] <= 1'b0;
          found[32 * y + x] <= 1'b0;
        end else if (advance) begin
          settled[32 * y + x] <= settled[32 * y + x] || found[32 * y + x];
          found[32 * y + x] <= settled[32 * y + x];
        end else if (row_hit[y] && column_hit[x]) begin
          if (mark_settled) begin
            settled[32 * y + x] <= 1'b1;
          end
          if (mark_found) begin
            found[32 * y + x] <= 1'b1;
          end
        end
      end
    end
  end

  // probe: the row through the tile gives east, west and the tile itself, the column gives
  // north and south
  logic [4:0]  probe_x;
  logic [4:0]  probe_y;
  logic [31:0] row_settled;
  logic [31:0] row_found;
  logic [31:0] column_settled;
  logic [31:0] column_found;

  assign probe_x = probe_tile[4:0];
  assign probe_y = probe_tile[9:5];
  assign row_settled = settled[32 * probe_y +: 32];
  assign row_found = found[32 * probe_y +: 32];

  always_comb begin
    for (int k = 0; k < 32; k++) begin
      column_settled[k] = settled[32 * k + int'(probe_x)];
      column_found[k] = found[32 * k + int'(probe_x)];
    end
  end

  // a neighbour off the mesh reads as unreached; the search checks the edge itself
  always_comb begin
    neighbour_settled = 4'd0;
    neighbour_found = 4'd0;
    if (probe_y != 5'd31) begin
      neighbour_settled[0] = column_settled[probe_y + 5'd1];
      neighbour_found[0] = column_found[probe_y + 5'd1];
    end
    if (probe_x != 5'd31) begin
      neighbour_settled[1] = row_settled[probe_x + 5'd1];
      neighbour_found[1] = row_found[probe_x + 5'd1];
    end
    if (probe_y != 5'd0) begin
      neighbour_settled[2] = column_settled[probe_y - 5'd1];
      neighbour_found[2] = column_found[probe_y - 5'd1];
    end
    if (probe_x != 5'd0) begin
      neighbour_settled[3] = row_settled[probe_x - 5'd1];
      neighbour_found[3] = row_found[probe_x - 5'd1];
    end
  end

  assign probe_reached = row_settled[probe_x] || row_found[probe_x];

  // tiles of the current level in one row, for the scan
  assign scan_current = settled[32 * scan_row +: 32] & ~found[32 * scan_row +: 32];

endmodule
