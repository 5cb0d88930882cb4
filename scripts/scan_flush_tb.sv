// Scan flush testbench

`timescale 1ns / 1ps

module scan_flush_tb;

  parameter int CHAINS = 1;
  parameter int LONGEST = 1;

  // Shift a pattern longer than every chain, and look for it up to a margin beyond the longest
  localparam int PATTERN = LONGEST + 64;
  localparam int REACH = LONGEST + 64;
  localparam int CYCLES = PATTERN + REACH;

  logic clk = 1'b0;
  logic rst_n = 1'b1;
  logic scan_en = 1'b1;
  logic [CHAINS-1:0] scan_in = '0;
  wire [CHAINS-1:0] scan_out;

  logic [PATTERN-1:0] sent [CHAINS];
  logic [CYCLES-1:0] seen [CHAINS];
  logic [31:0] state [CHAINS];

  `DESIGN dut (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  initial begin
    int length;
    int inverted;
    int found;

    // Seed one pseudo-random sequence a chain, so that swapped chains differ
    for (int chain = 0; chain < CHAINS; chain++) begin
      state[chain] = 32'h1234_5678 ^ (32'h9e37_79b9 * (chain + 1));
    end

    // Shift, driving and sampling on the falling edge
    $display("scan_flush: shifting %0d bits into %0d chains over %0d cycles", PATTERN, CHAINS, CYCLES);
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        state[chain] = {state[chain][30:0], state[chain][31] ^ state[chain][21] ^ state[chain][1] ^ state[chain][0]};
        scan_in[chain] = state[chain][0];
        if (cycle < PATTERN) begin
          sent[chain][cycle] = state[chain][0];
        end
      end
      #5 clk = 1'b1;
      #5 clk = 1'b0;
      for (int chain = 0; chain < CHAINS; chain++) begin
        seen[chain][cycle] = scan_out[chain];
      end
    end

    // Find the delay and polarity at which each scan output repeats its pattern
    for (int chain = 0; chain < CHAINS; chain++) begin
      found = 0;
      for (length = 1; length <= REACH && found == 0; length++) begin
        for (inverted = 0; inverted < 2 && found == 0; inverted++) begin
          if (seen[chain][length - 1 +: PATTERN] === (sent[chain] ^ {PATTERN{inverted[0]}})) begin
            found = 1;
            $display("scan_flush: chain %0d length %0d inverted %0d", chain, length, inverted);
          end
        end
      end
      if (found == 0) begin
        $display("scan_flush: chain %0d length none", chain);
      end
    end
    $display("scan_flush: done");
    $finish(0);
  end

endmodule
