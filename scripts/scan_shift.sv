`timescale 1ns/10ps

module scan_shift_tb;

  localparam int CHAINS = 16;
  localparam int EXTRA = 256;

  logic clk = 1'b0;
  logic apb_pclk = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  wire [CHAINS-1:0] scan_out;

  // both clocks at 100 MHz in shift, apb_pclk a quarter period behind
  always #5 clk = ~clk;
  initial begin
    #2.5;
    forever #5 apb_pclk = ~apb_pclk;
  end

  // functional inputs float: with scan_en high no flop reads them
  castine_inj dut (
    .clk         (clk),
    .rst_n       (1'b0),
    .apb_pclk    (apb_pclk),
    .apb_presetn (1'b0),
    .scan_en     (1'b1),
    .test_mode   (1'b1),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  int length [CHAINS];
  int longest = 0;

  initial begin
    string path;
    int handle;
    int index;
    int count;
    string domain;
    string first;
    string last;
    if (!$value$plusargs("chains=%s", path)) begin
      $display("FAIL scan_shift: no +chains=FILE");
      $finish;
    end
    handle = $fopen(path, "r");
    if (handle == 0) begin
      $display("FAIL scan_shift: cannot read %s", path);
      $finish;
    end
    foreach (length[chain]) length[chain] = 0;
    while ($fscanf(handle, "%d %s %d %s %s\n", index, domain, count, first, last) == 5) begin
      length[index] = count;
      longest = (count > longest) ? count : longest;
    end
    $fclose(handle);
  end

  // pattern history per chain, one bit per shift cycle
  localparam int DEPTH = 16384;
  bit history [CHAINS][DEPTH];
  int errors [CHAINS];
  int checked [CHAINS];
  int finished = 0;
  int failed = 0;

  for (genvar chain = 0; chain < CHAINS; chain++) begin : g_chain
    bit [31:0] lfsr;
    bit expected;

    initial begin
      lfsr = 32'h1234_5678 ^ (32'h9e37_79b9 * (chain + 1));
      errors[chain] = 0;
      checked[chain] = 0;
      #1;
      if (length[chain] == 0 || longest + EXTRA > DEPTH) begin
        $display("FAIL scan_shift: chain %0d missing from the chain list or too long", chain);
        $finish;
      end
      for (int cycle = 0; cycle < longest + EXTRA; cycle++) begin
        if (chain == CHAINS - 1) @(negedge apb_pclk);
        else @(negedge clk);
        lfsr = {lfsr[30:0], lfsr[31] ^ lfsr[21] ^ lfsr[1] ^ lfsr[0]};
        scan_in[chain] = lfsr[0];
        history[chain][cycle] = lfsr[0];
        if (chain == CHAINS - 1) @(posedge apb_pclk);
        else @(posedge clk);
        #2;
        // each SDFH stage inverts, so the output is the input of length-1 cycles ago, inverted once per flop
        if (cycle >= length[chain] - 1) begin
          expected = history[chain][cycle - length[chain] + 1] ^ length[chain][0];
          checked[chain]++;
          if (scan_out[chain] !== expected) begin
            if (errors[chain] < 4)
              $display("chain %0d cycle %0d: scan_out %b, expected %b", chain, cycle, scan_out[chain], expected);
            errors[chain]++;
          end
        end
      end
      finished++;
    end
  end

  initial begin
    wait (finished == CHAINS);
    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("chain %2d: %5d flops, %5d bits checked, %0d wrong", chain, length[chain], checked[chain], errors[chain]);
      if (errors[chain] != 0 || checked[chain] == 0) failed++;
    end
    if (failed) $display("FAIL scan_shift: %0d of %0d chains", failed, CHAINS);
    else $display("PASS scan_shift: %0d chains", CHAINS);
    $finish;
  end

endmodule
