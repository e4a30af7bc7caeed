module inj_reset_sync #(
  parameter int COPIES = 1
) (
  input  logic              clk,
  input  logic              reset_n,
  input  logic              test_mode,
  output logic [COPIES-1:0] reset
);

  logic              stage1;
  logic [COPIES-1:0] stage2;

  // assertion is synchronous too, because the kit's scan flops have no
  // asynchronous reset
  always_ff @(posedge clk) begin
    stage1 <= reset_n;
  end

  // One copy of the last stage for each unit, so that no single reset tree spans the core. Each
  // copy has a kept process of its own, because synthesis merges equal flops written by one process.
  for (genvar copy = 0; copy < COPIES; copy++) begin : g_copy
    (* keep *) always_ff @(posedge clk) begin
      stage2[copy] <= stage1;
    end
  end

  assign reset = test_mode ? {COPIES{!reset_n}} : ~stage2;

endmodule
