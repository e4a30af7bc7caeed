module inj_reset_sync (
  input  logic clk,
  input  logic reset_n,
  input  logic test_mode,
  output logic reset
);

  logic stage1;
  logic stage2;

  // assertion is synchronous too, because the kit's scan flops have no
  // asynchronous reset
  always_ff @(posedge clk) begin
    stage1 <= reset_n;
    stage2 <= stage1;
  end

  assign reset = test_mode ? !reset_n : !stage2;

endmodule
