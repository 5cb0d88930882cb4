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
    logic lane_clk;
    logic [FLIT_W-1:0] payload;

    assign load = (|in_valid[lane*SLICES +: SLICES]) | !rst_n;

    clock_gate u_gate (
      .clk_in(clk),
      .enable(load),
      .test_enable(scan_en),
      .clk_out(lane_clk)
    );

    always_ff @(posedge lane_clk) begin
      payload <= in_flit[lane*FLIT_W +: FLIT_W];
    end

    assign out_flit[lane*FLIT_W +: FLIT_W] = payload;
  end

endmodule
