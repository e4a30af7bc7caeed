module fakeram7_256x32 (
  input              clk,
  input              ce_in,
  input              we_in,
  input  [7:0]  addr_in,
  input  [31:0] wd_in,
  output reg [31:0] rd_out
);

  reg [31:0] mem [0:255];
  integer i;

  // the read port shows no usable data after a write or an idle cycle
  always @(posedge clk) begin
    if (ce_in === 1'b1 && (^we_in === 1'bx || ^addr_in === 1'bx)) begin
      for (i = 0; i < 256; i = i + 1)
        mem[i] <= {32{1'bx}};
      rd_out <= {32{1'bx}};
    end else if (ce_in === 1'b1 && we_in) begin
      mem[addr_in] <= wd_in;
      rd_out <= {32{1'bx}};
    end else if (ce_in === 1'b1) begin
      rd_out <= mem[addr_in];
    end else begin
      rd_out <= {32{1'bx}};
    end
  end

endmodule
