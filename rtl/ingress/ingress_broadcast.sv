// Broadcast register

module ingress_broadcast
  import xbar_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     scan_en,
  input  logic [PORTS*SLICES-1:0]  lane_grant,
  input  logic [PORTS-1:0]         lane_head,
  input  logic [PORTS*FLIT_W-1:0]  head_flit,
  output logic [PORTS*SLICES-1:0]  bcast_valid,
  output logic [PORTS*FLIT_W-1:0]  bcast_flit
);

  for (genvar p = 0; p < PORTS; p++) begin : g_lane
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

    // Load the payload while the port holds a head flit, granted or not
    // A grant comes at the end of the arbiters, too late for a gate enable. A lane that is not granted only takes
    // its head again, which the stations and slices ignore while its valids are low.
    for (genvar g = 0; g < FLIT_GATE_GROUPS; g++) begin : g_group
      localparam int LOW = g * GATE_GROUP_W;
      localparam int HIGH = (LOW + GATE_GROUP_W < FLIT_W) ? LOW + GATE_GROUP_W - 1 : FLIT_W - 1;
      logic group_clk;

      clock_gate u_gate (
        .clk_in(clk),
        .enable(lane_head[p] || !rst_n),
        .test_enable(scan_en),
        .clk_out(group_clk)
      );

      always_ff @(posedge group_clk) begin
        lane_flit[HIGH:LOW] <= head_flit[p*FLIT_W+LOW +: HIGH-LOW+1];
      end
    end

    assign bcast_valid[p*SLICES +: SLICES] = lane_valid;
    assign bcast_flit[p*FLIT_W +: FLIT_W] = lane_flit;
  end

endmodule
