module fakeregfile_32x46 (
  input              rclk,
  input              ren_in,
  input  [4:0]  raddr_in,
  output reg [45:0] rdata_out,
  input              wclk,
  input              wen_in,
  input  [4:0]  waddr_in,
  input  [45:0] wmask_in,
  input  [45:0] wdata_in
);

  reg [45:0] mem [0:31];
  integer i;

  // a read at the edge of a write to the same word returns the old word
  always @(posedge rclk) begin
    if (ren_in === 1'b1 && ^raddr_in !== 1'bx)
      rdata_out <= mem[raddr_in];
    else
      rdata_out <= {46{1'bx}};
  end

  always @(posedge wclk) begin
    if (wen_in === 1'b1 && ^waddr_in !== 1'bx)
      mem[waddr_in] <= (mem[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
    else if (wen_in !== 1'b0)
      for (i = 0; i < 32; i = i + 1)
        mem[i] <= {46{1'bx}};
  end

endmodule
