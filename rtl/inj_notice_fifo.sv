module inj_notice_fifo (
  input  logic       clk,
  input  logic       flush,
  input  logic       an_valid,
  input  logic [1:0] an_type,
  input  logic [9:0] an_tile,
  input  logic [7:0] an_status,
  input  logic       pop,
  output logic       not_empty,
  output logic [9:0] head_tile,
  output logic [7:0] head_status,
  output logic       lost
);

  // input register
  logic       notice_valid;
  logic [9:0] notice_tile;
  logic [7:0] notice_status;

  always_ff @(posedge clk) begin
    notice_valid <= an_valid && (an_type == 2'd2);
    notice_tile <= an_tile;
    notice_status <= an_status;
  end

  // sixteen entries
  logic [17:0] entry [16];
  logic [3:0]  read_pointer;
  logic [3:0]  write_pointer;
  logic [4:0]  count;
  logic        push;

  assign lost = notice_valid && count[4];
  assign push = notice_valid && !count[4];
  assign not_empty = (count != 5'd0);
  assign head_tile = entry[read_pointer][17:8];
  assign head_status = entry[read_pointer][7:0];

  always_ff @(posedge clk) begin
    if (push) begin
      entry[write_pointer] <= {notice_tile, notice_status};
    end
  end

  // the pointers have no core reset because notices must survive one. They are unknown from
  // power-up until the first INIT (flush).
  always_ff @(posedge clk) begin
    if (flush) begin
      read_pointer <= 4'd0;
      write_pointer <= 4'd0;
      count <= 5'd0;
    end else begin
      read_pointer <= read_pointer + {3'd0, pop};
      write_pointer <= write_pointer + {3'd0, push};
      count <= count + {4'd0, push} - {4'd0, pop};
    end
  end

endmodule
