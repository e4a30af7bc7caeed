module fakeregfile_128x64 (
  input              rclk,
  input              ren_in,
  input  [6:0]  raddr_in,
  output reg [63:0] rdata_out,
  input              wclk,
  input              wen_in,
  input  [6:0]  waddr_in,
  input  [63:0] wmask_in,
  input  [63:0] wdata_in
);

  reg [63:0] mem [0:127];
  integer i;

  // a read at the edge of a write to the same word returns the old word
  always @(posedge rclk) begin
    if (ren_in === 1'b1 && ^raddr_in !== 1'bx)
      rdata_out <= mem[raddr_in];
    else
      rdata_out <= {64{1'bx}};
  end

  always @(posedge wclk) begin
    if (wen_in === 1'b1 && ^waddr_in !== 1'bx)
      mem[waddr_in] <= (mem[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
    else if (wen_in !== 1'b0)
      for (i = 0; i < 128; i = i + 1)
        mem[i] <= {64{1'bx}};
  end

endmodule
