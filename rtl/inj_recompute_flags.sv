module inj_recompute_flags (
  input  logic       clk,
  input  logic       clear,
  input  logic [9:0] probe_tile,
  output logic [3:0] probe_reached,
  input  logic [9:0] parent_tile,
  input  logic       mark_parent,
  input  logic [3:0] mark_reached,
  input  logic [3:0] mark_deferred,
  input  logic [7:0] group,
  output logic [3:0] group_deferred,
  input  logic [7:0] release_group,
  input  logic [3:0] release_deferred
);

  logic [1023:0] reached;
  logic [1023:0] deferred;

  // parent position, one-hot by row and column
  logic [31:0] row_hit;
  logic [31:0] column_hit;

  always_comb begin
    for (int i = 0; i < 32; i++) begin
      row_hit[i] = (parent_tile[9:5] == i[4:0]);
      column_hit[i] = (parent_tile[4:0] == i[4:0]);
    end
  end

  // marks are split into a row term and a column term. Each flag then needs one AND-OR pair
  // instead of its own ten-bit decoder.
  logic [31:0] vertical_reached;
  logic [31:0] horizontal_reached;
  logic [31:0] vertical_deferred;
  logic [31:0] horizontal_deferred;

  always_comb begin
    for (int i = 0; i < 32; i++) begin
      vertical_reached[i] = row_hit[i] && mark_parent;
      vertical_deferred[i] = 1'b0;
      horizontal_reached[i] = 1'b0;
      horizontal_deferred[i] = 1'b0;
      if (i > 0) begin
        vertical_reached[i] = vertical_reached[i] || (row_hit[i - 1] && mark_reached[0]);
        vertical_deferred[i] = vertical_deferred[i] || (row_hit[i - 1] && mark_deferred[0]);
        horizontal_reached[i] = horizontal_reached[i] || (column_hit[i - 1] && mark_reached[1]);
        horizontal_deferred[i] = horizontal_deferred[i] || (column_hit[i - 1] && mark_deferred[1]);
      end
      if (i < 31) begin
        vertical_reached[i] = vertical_reached[i] || (row_hit[i + 1] && mark_reached[2]);
        vertical_deferred[i] = vertical_deferred[i] || (row_hit[i + 1] && mark_deferred[2]);
        horizontal_reached[i] = horizontal_reached[i] || (column_hit[i + 1] && mark_reached[3]);
        horizontal_deferred[i] = horizontal_deferred[i] || (column_hit[i + 1] && mark_deferred[3]);
      end
    end
  end

  // rescan release, by row and group of four columns
  logic [31:0] release_row;
  logic [7:0]  release_column;

  always_comb begin
    for (int i = 0; i < 32; i++) begin
      release_row[i] = (release_group[7:3] == i[4:0]);
    end
    for (int i = 0; i < 8; i++) begin
      release_column[i] = (release_group[2:0] == i[2:0]);
    end
  end

  // flag update
  always_ff @(posedge clk) begin
    for (int y = 0; y < 32; y++) begin
      for (int x = 0; x < 32; x++) begin
        if (clear) begin
          reached[32 * y + x] <= 1'b0;
          deferred[32 * y + x] <= 1'b0;
        end else begin
          if ((column_hit[x] && vertical_reached[y]) || (row_hit[y] && horizontal_reached[x])) begin
            reached[32 * y + x] <= 1'b1;
          end
          if ((column_hit[x] && vertical_deferred[y]) || (row_hit[y] && horizontal_deferred[x])) begin
            deferred[32 * y + x] <= 1'b1;
          end else if (release_row[y] && release_column[x / 4] && release_deferred[x % 4]) begin
            deferred[32 * y + x] <= 1'b0;
          end
        end
      end
    end
  end

  // neighbour reads: rows above, level with and below the probe, then the column
  logic [31:0] rows_above [32];
  logic [31:0] rows_level [32];
  logic [31:0] rows_below [32];
  logic [31:0] row_above;
  logic [31:0] row_level;
  logic [31:0] row_below;
  logic [31:0] east_bits;
  logic [31:0] west_bits;

  always_comb begin
    for (int k = 0; k < 32; k++) begin
      rows_level[k] = reached[32 * k +: 32];
      rows_above[k] = '0;
      rows_below[k] = '0;
      if (k < 31) begin
        rows_above[k] = reached[32 * (k + 1) +: 32];
      end
      if (k > 0) begin
        rows_below[k] = reached[32 * (k - 1) +: 32];
      end
    end
  end

  assign row_above = rows_above[probe_tile[9:5]];
  assign row_level = rows_level[probe_tile[9:5]];
  assign row_below = rows_below[probe_tile[9:5]];
  assign east_bits = {1'b0, row_level[31:1]};
  assign west_bits = {row_level[30:0], 1'b0};
  assign probe_reached = {west_bits[probe_tile[4:0]], row_below[probe_tile[4:0]], east_bits[probe_tile[4:0]], row_above[probe_tile[4:0]]};

  assign group_deferred = deferred[4 * group +: 4];

endmodule
