module inj_ws_pipe (
  input  logic         clk,
  input  logic         reset,
  input  logic         test_mode,
  input  logic         wsi_valid,
  input  logic [511:0] wsi_data,
  output logic         wso_valid,
  output logic [511:0] wso_data
);

  logic         stage1_valid;
  logic [511:0] stage1_data;
  logic         stage2_valid;
  logic [511:0] stage2_data;
  logic         stage1_clk;
  logic         stage2_clk;

  // valid flops
  always_ff @(posedge clk) begin
    if (reset) begin
      stage1_valid <= 1'b0;
      stage2_valid <= 1'b0;
    end else begin
      stage1_valid <= wsi_valid;
      stage2_valid <= stage1_valid;
    end
  end

  // stage 1 data
  inj_clock_gate u_stage1_gate (
    .clk         (clk),
    .enable      (wsi_valid),
    .test_enable (test_mode),
    .gated_clk   (stage1_clk)
  );

  always_ff @(posedge stage1_clk) begin
    stage1_data <= wsi_data;
  end

  // stage 2 data
  inj_clock_gate u_stage2_gate (
    .clk         (clk),
    .enable      (stage1_valid),
    .test_enable (test_mode),
    .gated_clk   (stage2_clk)
  );

  always_ff @(posedge stage2_clk) begin
    stage2_data <= stage1_data;
  end

  // the valid flop clears one edge after reset asserts
  assign wso_valid = stage2_valid && !reset;
  assign wso_data = stage2_data;

endmodule
