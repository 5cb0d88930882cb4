// Flit counters

module xbar_counters
  import xbar_pkg::*;
#(
  parameter int COUNTERS = PORTS + SLICES,
  parameter int INDEX_W = $clog2(COUNTERS),
  parameter int COUNT_W = 32
) (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,

  input  logic [PORTS-1:0]   accept,
  input  logic [SLICES-1:0]  deliver,

  input  logic [INDEX_W-1:0] snapshot_index,
  output logic [COUNT_W-1:0] snapshot_count
);

  logic [COUNTERS-1:0] increment;
  logic [COUNT_W-1:0] count [COUNTERS];

  // Number the accepted counters first, then the delivered ones
  assign increment = {deliver, accept};

  // Gate each counter by its increment
  for (genvar i = 0; i < COUNTERS; i++) begin : g_counter
    logic counter_clk;
    logic [COUNT_W-1:0] value;

    clock_gate u_gate (
      .clk_in(clk),
      .enable(increment[i] | !rst_n),
      .test_enable(scan_en),
      .clk_out(counter_clk)
    );

    // Every edge of the gated clock outside reset is one increment
    always_ff @(posedge counter_clk) begin
      if (!rst_n) begin
        value <= '0;
      end else begin
        value <= value + 1'b1;
      end
    end

    assign count[i] = value;
  end

  // Select the requested counter
  always_comb begin
    snapshot_count = '0;
    for (int i = 0; i < COUNTERS; i++) begin
      if (snapshot_index == INDEX_W'(i)) begin
        snapshot_count = count[i];
      end
    end
  end

endmodule
