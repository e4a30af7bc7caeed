module inj_pick_lowest #(
  parameter int COUNT = 256,
  parameter int DATA_WIDTH = 1
) (
  input  logic [COUNT-1:0]                 request,
  input  logic [COUNT-1:0][DATA_WIDTH-1:0] data,
  output logic                             found,
  output logic [$clog2(COUNT)-1:0]         index,
  output logic [DATA_WIDTH-1:0]            picked
);

  localparam int LEVELS = $clog2(COUNT);

  // A tree of two-way selects, one level per index bit. Unlike a prefix chain it is no larger
  // than a linear priority select, so the gate mapper has no area reason to flatten it.
  logic [LEVELS:0][COUNT-1:0]                 node_valid;
  logic [LEVELS:0][COUNT-1:0][LEVELS-1:0]     node_index;
  logic [LEVELS:0][COUNT-1:0][DATA_WIDTH-1:0] node_data;

  // the last leaf is masked, so an empty request gives zero data
  for (genvar i = 0; i < COUNT; i++) begin : g_leaf
    assign node_valid[0][i] = request[i];
    assign node_index[0][i] = '0;
    if (i == COUNT - 1) begin : g_last
      assign node_data[0][i] = request[i] ? data[i] : '0;
    end else begin : g_other
      assign node_data[0][i] = data[i];
    end
  end

  for (genvar level = 1; level <= LEVELS; level++) begin : g_level
    for (genvar n = 0; n < COUNT; n++) begin : g_node
      if (n < (COUNT >> level)) begin : g_pair
        assign node_valid[level][n] = node_valid[level-1][2*n] || node_valid[level-1][2*n+1];
        assign node_index[level][n] = node_valid[level-1][2*n] ? node_index[level-1][2*n]
                                      : node_index[level-1][2*n+1] | LEVELS'(1 << (level - 1));
        assign node_data[level][n] = node_valid[level-1][2*n] ? node_data[level-1][2*n] : node_data[level-1][2*n+1];
      end else begin : g_unused
        assign node_valid[level][n] = 1'b0;
        assign node_index[level][n] = '0;
        assign node_data[level][n] = '0;
      end
    end
  end

  assign found = node_valid[LEVELS][0];
  assign index = node_index[LEVELS][0];
  assign picked = node_data[LEVELS][0];

endmodule
