// Broadcast register

module ingress_broadcast
  import xbar_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     scan_en,
  input  logic [PORTS*SLICES-1:0]  lane_grant,
  input  logic [PORTS*FLIT_W-1:0]  head_flit,
  output logic [PORTS*SLICES-1:0]  bcast_valid,
  output logic [PORTS*FLIT_W-1:0]  bcast_flit
);

  for (genvar p = 0; p < PORTS; p++) begin : g_lane
    logic lane_clk;
    logic [FLIT_W-1:0] lane_flit;
    logic [SLICES-1:0] lane_valid;

    // Register the lane valids
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        lane_valid <= '0;
      end else begin
        lane_valid <= lane_grant[p*SLICES +: SLICES];
      end
    end

    // Load the payload on a grant
    clock_gate u_gate (
      .clk_in(clk),
      .enable((|lane_grant[p*SLICES +: SLICES]) || !rst_n),
      .test_enable(scan_en),
      .clk_out(lane_clk)
    );

    always_ff @(posedge lane_clk) begin
      lane_flit <= head_flit[p*FLIT_W +: FLIT_W];
    end

    assign bcast_valid[p*SLICES +: SLICES] = lane_valid;
    assign bcast_flit[p*FLIT_W +: FLIT_W] = lane_flit;
  end

endmodule
