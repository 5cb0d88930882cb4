// Four-state reset testbench

`timescale 1ns/1ps

module reset_xcheck_tb;

  import xbar_pkg::PORTS;
  import xbar_pkg::SLICES;
  import xbar_pkg::FLIT_W;
  import xbar_pkg::SCAN_CHAINS;

  // Both resets span four pclk periods, so the APB side sees at least three pclk edges in reset.
  localparam int RESET_CYCLES = 44;
  // Judging starts at the eighth clk edge after assertion. The fabric needs four edges (reset synchronizer,
  // per-destination register, partition entry register, the flop itself) and one more for an output register.
  localparam int JUDGE_FROM = 8;
  localparam int RUN_CYCLES = 400;
  localparam int PROGRESS_CYCLES = 100;

  logic clk = 1'b0;
  logic pclk = 1'b0;
  logic rst_n = 1'b0;
  logic presetn = 1'b0;
  int cycle = 0;

  logic [PORTS-1:0] in_valid;
  logic [PORTS-1:0][FLIT_W-1:0] in_flit;
  wire [PORTS-1:0] in_credit;
  wire [SLICES-1:0] out_valid;
  wire [SLICES-1:0][FLIT_W-1:0] out_flit;
  logic [SLICES-1:0] out_credit;
  logic apb_psel;
  logic apb_penable;
  logic apb_pwrite;
  logic [11:0] apb_paddr;
  logic [31:0] apb_pwdata;
  wire [31:0] apb_prdata;
  wire apb_pready;
  wire apb_pslverr;
  logic scan_en;
  logic [SCAN_CHAINS-1:0] scan_in;
  wire [SCAN_CHAINS-1:0] scan_out;

  // Run clk at 909 ps
  initial begin
    forever begin
      #0.455 clk = 1'b1;
      #0.454 clk = 1'b0;
    end
  end

  // Run pclk at 10 ns from an offset, asynchronous to clk
  initial begin
    #3.137;
    forever begin
      pclk = 1'b1;
      #5.0;
      pclk = 1'b0;
      #5.0;
    end
  end

  // Hold every input at its idle value
  initial begin
    in_valid = '0;
    in_flit = '0;
    out_credit = '0;
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite = 1'b0;
    apb_paddr = '0;
    apb_pwdata = '0;
    scan_en = 1'b0;
    scan_in = '0;
  end

  xbar_top u_dut (
    .clk(clk),
    .rst_n(rst_n),
    .pclk(pclk),
    .presetn(presetn),
    .in0_valid(in_valid[0]),
    .in0_flit(in_flit[0]),
    .in0_credit(in_credit[0]),
    .in1_valid(in_valid[1]),
    .in1_flit(in_flit[1]),
    .in1_credit(in_credit[1]),
    .in2_valid(in_valid[2]),
    .in2_flit(in_flit[2]),
    .in2_credit(in_credit[2]),
    .in3_valid(in_valid[3]),
    .in3_flit(in_flit[3]),
    .in3_credit(in_credit[3]),
    .in4_valid(in_valid[4]),
    .in4_flit(in_flit[4]),
    .in4_credit(in_credit[4]),
    .in5_valid(in_valid[5]),
    .in5_flit(in_flit[5]),
    .in5_credit(in_credit[5]),
    .in6_valid(in_valid[6]),
    .in6_flit(in_flit[6]),
    .in6_credit(in_credit[6]),
    .in7_valid(in_valid[7]),
    .in7_flit(in_flit[7]),
    .in7_credit(in_credit[7]),
    .out0_valid(out_valid[0]),
    .out0_flit(out_flit[0]),
    .out0_credit(out_credit[0]),
    .out1_valid(out_valid[1]),
    .out1_flit(out_flit[1]),
    .out1_credit(out_credit[1]),
    .out2_valid(out_valid[2]),
    .out2_flit(out_flit[2]),
    .out2_credit(out_credit[2]),
    .out3_valid(out_valid[3]),
    .out3_flit(out_flit[3]),
    .out3_credit(out_credit[3]),
    .apb_psel(apb_psel),
    .apb_penable(apb_penable),
    .apb_pwrite(apb_pwrite),
    .apb_paddr(apb_paddr),
    .apb_pwdata(apb_pwdata),
    .apb_prdata(apb_prdata),
    .apb_pready(apb_pready),
    .apb_pslverr(apb_pslverr),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // Count the rising clk edges
  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // Sample the outputs in the middle of every clk cycle
  int samples = 0;
  int unknown_control = 0;
  int unknown_valid_data = 0;
  int last_unknown_cycle = -1;
  int unknown_flit [SLICES];
  int unknown_prdata = 0;
  int credits [PORTS];
  bit judging = 1'b0;

  initial begin
    for (int s = 0; s < SLICES; s++) begin
      unknown_flit[s] = 0;
    end
    for (int p = 0; p < PORTS; p++) begin
      credits[p] = 0;
    end
  end

  // Find an X or Z bit by the reduction operator, because $isunknown on packed array elements disagreed
  // with the values in Icarus 13
  function automatic bit unknown(input logic [511:0] value);
    return (^value) === 1'bx;
  endfunction

  // Count an unknown control output, printing the first few
  task automatic flag(input string name);
    if (judging) begin
      if (unknown_control < 20) begin
        $display("reset_xcheck: clk edge %0d %s is unknown", cycle, name);
      end
      unknown_control++;
    end
  endtask

  always @(negedge clk) begin
    if (unknown({in_credit, out_valid, apb_pready, apb_pslverr, scan_out})) begin
      last_unknown_cycle = cycle;
    end
    if (judging) begin
      samples++;
    end
    for (int p = 0; p < PORTS; p++) begin
      if (unknown(in_credit[p])) begin
        flag($sformatf("in%0d_credit", p));
      end else if (in_credit[p] && rst_n) begin
        credits[p]++;
      end
    end
    for (int s = 0; s < SLICES; s++) begin
      if (unknown(out_valid[s])) begin
        flag($sformatf("out%0d_valid", s));
      end
      if (judging && unknown(out_flit[s])) begin
        unknown_flit[s]++;
        if (out_valid[s] === 1'b1) begin
          unknown_valid_data++;
          $display("reset_xcheck: clk edge %0d out%0d_flit unknown while out%0d_valid is 1", cycle, s, s);
        end
      end
    end
    if (unknown(apb_pready)) begin
      flag("apb_pready");
    end
    if (unknown(apb_pslverr)) begin
      flag("apb_pslverr");
    end
    if (unknown(scan_out)) begin
      flag("scan_out");
    end
    if (judging && unknown(apb_prdata)) begin
      unknown_prdata++;
      if (apb_pready === 1'b1 && apb_penable === 1'b1 && apb_pwrite === 1'b0) begin
        unknown_valid_data++;
        $display("reset_xcheck: clk edge %0d apb_prdata unknown in a read", cycle);
      end
    end
  end

  // Assert both resets, release them together, then keep running idle
  initial begin
    $display("reset_xcheck: resets asserted for %0d clk cycles, judging from clk edge %0d", RESET_CYCLES, JUDGE_FROM);
    wait (cycle == JUDGE_FROM);
    judging = 1'b1;
    wait (cycle == RESET_CYCLES);
    @(negedge clk);
    rst_n = 1'b1;
    presetn = 1'b1;
    $display("reset_xcheck: resets released at clk edge %0d, last unknown control output at edge %0d",
             cycle, last_unknown_cycle);
    for (int i = 1; i <= RUN_CYCLES / PROGRESS_CYCLES; i++) begin
      wait (cycle == RESET_CYCLES + i * PROGRESS_CYCLES);
      $display("reset_xcheck: clk edge %0d, %0d unknown control samples so far", cycle, unknown_control);
    end
    @(negedge clk);
    @(posedge clk);
    judging = 1'b0;
    report();
    $finish;
  end

  // Name the state of a value for the report
  function automatic string state(input logic [511:0] value);
    return unknown(value) ? "unknown" : "known";
  endfunction

  // Print the data outputs and the credit start-up, then the result line
  task automatic report();
    for (int s = 0; s < SLICES; s++) begin
      $display("reset_xcheck: out%0d_flit unknown in %0d of %0d samples, final value %s", s, unknown_flit[s],
               samples, state(out_flit[s]));
    end
    $display("reset_xcheck: apb_prdata unknown in %0d of %0d samples, final value %s", unknown_prdata, samples,
             state(apb_prdata));
    for (int p = 0; p < PORTS; p++) begin
      $display("reset_xcheck: in%0d_credit pulses after release %0d", p, credits[p]);
    end
    $display("reset_xcheck: last unknown control output at clk edge %0d", last_unknown_cycle);
    $display("RESULT samples=%0d unknown_control=%0d unknown_valid_data=%0d", samples, unknown_control,
             unknown_valid_data);
  endtask

endmodule
