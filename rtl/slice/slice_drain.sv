// Slice drain

module slice_drain
  import xbar_pkg::*;
  import xbar_slice_pkg::*;
(
  input  logic                         clk,
  input  logic                         clk_root,
  input  logic                         reset,
  input  logic                         link_rst_n,
  input  logic                         scan_en,
  input  logic                         stored,
  input  logic [BANKS-1:0]             head_bank,
  input  logic [FLIT_W-1:0]            read_word [BANKS],
  input  logic                         out_credit,
  output logic                         read,
  output logic [BANKS-1:0]             read_bank,
  output logic                         busy,
  output logic                         out_valid,
  output logic [FLIT_W-1:0]            out_flit,
  output logic                         credit_return
);

  logic                     credit_in;
  logic [L2_CREDIT_W-1:0]   credits;
  logic                     credit_ready;
  logic [L2_CREDIT_W:0]     credit_total;
  logic [BANKS-1:0]         drain_bank;
  logic                     drain_load;
  logic                     drain_valid;
  logic                     payload_enable;
  logic [FLIT_W-1:0]        drain_word;

  // Read the head bank while an L2 credit is held
  assign read = stored & credit_ready;
  assign read_bank = head_bank & {BANKS{read}};

  // Capture the returned L2 credits
  always_ff @(posedge clk) begin
    if (reset) begin
      credit_in <= 1'b0;
    end else begin
      credit_in <= out_credit;
    end
  end

  // Spend a credit on each read and add the captured return
  assign credit_total = {1'b0, credits} + (L2_CREDIT_W+1)'(credit_in) - (L2_CREDIT_W+1)'(read);

  always_ff @(posedge clk) begin
    if (reset) begin
      credits <= '0;
      credit_ready <= 1'b0;
    end else begin
      credits <= credit_total[L2_CREDIT_W-1:0];
      credit_ready <= credit_total != '0;
    end
  end

  // Register the read bank for the drain multiplexer
  always_ff @(posedge clk) begin
    if (reset) begin
      drain_bank <= '0;
      drain_valid <= 1'b0;
    end else begin
      drain_bank <= read_bank;
      drain_valid <= drain_load;
    end
  end

  assign drain_load = |drain_bank;

  // Select the word read in the previous cycle
  always_comb begin
    drain_word = '0;
    for (int b = 0; b < BANKS; b++) begin
      drain_word |= read_word[b] & {FLIT_W{drain_bank[b]}};
    end
  end

  // Clock the payload only when a word arrives, so out_flit holds between flits
  assign payload_enable = drain_load | reset;

  for (genvar g = 0; g < FLIT_GATE_GROUPS; g++) begin : g_group
    localparam int LOW = g * GATE_GROUP_W;
    localparam int HIGH = (LOW + GATE_GROUP_W < FLIT_W) ? LOW + GATE_GROUP_W - 1 : FLIT_W - 1;
    logic payload_clock;

    clock_gate u_payload_gate (
      .clk_in(clk_root),
      .enable(payload_enable),
      .test_enable(scan_en),
      .clk_out(payload_clock)
    );

    always_ff @(posedge payload_clock) begin
      out_flit[HIGH:LOW] <= drain_word[HIGH:LOW];
    end
  end

  // Return the credit with the flit, both at D+1
  // out_valid is 0 while the partition's rst_n is low, which the top asserts at the fall of its rst_n pin, so that an
  // L2 slice that leaves reset at edge 1 sees no valid from before the reset (specification, Resets).
  assign out_valid = drain_valid & link_rst_n;
  assign credit_return = drain_valid;

  assign busy = drain_load | drain_valid | credit_in;

  // Check that the release of rst_n meets the drain register at 0, so that it never raises out_valid. The slice's
  // timing exception from rst_n to out_valid rests on this (constraints, slice). reset is rst_n one edge earlier.
  always @(posedge clk) begin
    if (link_rst_n && reset) begin
      assert (!drain_valid)
      else $error("out_valid's register was 1 when rst_n was released");
    end
  end

  // Check the credit count stays in range
  always @(posedge clk) begin
    if (!reset) begin
      assert (credit_total <= (L2_CREDIT_W+1)'({L2_CREDIT_W{1'b1}}))
      else $error("L2 credit count out of range");
    end
  end

endmodule
