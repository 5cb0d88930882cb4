// Broadcast station

module xbar_bcast_station
  import xbar_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      scan_en,

  input  logic [PORTS*SLICES-1:0]   in_valid,
  input  logic [PORTS*FLIT_W-1:0]   in_flit,
  input  logic [SLICES-1:0]         in_wake,

  output logic [PORTS*SLICES-1:0]   out_valid,
  output logic [PORTS*FLIT_W-1:0]   out_flit,
  output logic [SLICES-1:0]         out_wake
);

  // Register the valids and wake
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= '0;
      out_wake <= '0;
    end else begin
      out_valid <= in_valid;
      out_wake <= in_wake;
    end
  end

  // Gate each lane's payload by its valids
  for (genvar lane = 0; lane < PORTS; lane++) begin : g_lane
    logic load;
    logic [FLIT_W-1:0] payload;

    assign load = (|in_valid[lane*SLICES +: SLICES]) | !rst_n;

    for (genvar g = 0; g < FLIT_GATE_GROUPS; g++) begin : g_group
      localparam int LOW = g * GATE_GROUP_W;
      localparam int HIGH = (LOW + GATE_GROUP_W < FLIT_W) ? LOW + GATE_GROUP_W - 1 : FLIT_W - 1;
      logic lane_clk;

      clock_gate u_gate (
        .clk_in(clk),
        .enable(load),
        .test_enable(scan_en),
        .clk_out(lane_clk)
      );

      always_ff @(posedge lane_clk) begin
        payload[HIGH:LOW] <= in_flit[lane*FLIT_W+LOW +: HIGH-LOW+1];
      end
    end

    assign out_flit[lane*FLIT_W +: FLIT_W] = payload;
  end

endmodule
