// Slice landing registers

module slice_landing
  import xbar_pkg::*;
  import xbar_slice_pkg::*;
(
  input  logic                         clk,
  input  logic                         clk_root,
  input  logic                         reset,
  input  logic                         scan_en,
  input  logic [PORTS-1:0]             land_valid,
  input  logic [PORTS*FLIT_W-1:0]      land_flit,
  input  logic [PORTS-1:0]             accepted,
  output logic [PORTS-1:0]             landing_valid,
  output logic [FLIT_W-1:0]            landing_flit [PORTS]
);

  // Hold each flit until bank select takes it
  always_ff @(posedge clk) begin
    if (reset) begin
      landing_valid <= '0;
    end else begin
      landing_valid <= land_valid | (landing_valid & ~accepted);
    end
  end

  for (genvar p = 0; p < PORTS; p++) begin : g_lane
    logic               lane_enable;
    logic [FLIT_W-1:0]  payload;

    // Clock the payload only when its lane delivers
    assign lane_enable = land_valid[p] | reset;

    for (genvar g = 0; g < FLIT_GATE_GROUPS; g++) begin : g_group
      localparam int LOW = g * GATE_GROUP_W;
      localparam int HIGH = (LOW + GATE_GROUP_W < FLIT_W) ? LOW + GATE_GROUP_W - 1 : FLIT_W - 1;
      logic lane_clock;

      clock_gate u_lane_gate (
        .clk_in(clk_root),
        .enable(lane_enable),
        .test_enable(scan_en),
        .clk_out(lane_clock)
      );

      always_ff @(posedge lane_clock) begin
        payload[HIGH:LOW] <= land_flit[p*FLIT_W+LOW +: HIGH-LOW+1];
      end
    end

    assign landing_flit[p] = payload;
  end

  // Check the lanes against the landing rules
  always @(posedge clk) begin
    if (!reset) begin
      assert ((land_valid & landing_valid & ~accepted) == '0)
      else $error("landing register full when its lane delivers again");
      assert ($countones(land_valid) <= MAX_LANDING)
      else $error("more than BANKS-1 lanes land in one cycle");
    end
  end

endmodule
