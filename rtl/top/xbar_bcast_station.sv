// Broadcast station

module xbar_bcast_station
  import xbar_pkg::*;
(
  input  logic                      clk,
  input  logic [PORTS-1:0]          lane_rst_n,
  input  logic [SLICES-1:0]         slice_rst_n,
  input  logic                      scan_en,

  input  logic [PORTS*SLICES-1:0]   in_valid,
  input  logic [PORTS*FLIT_W-1:0]   in_flit,
  input  logic [SLICES-1:0]         in_wake,

  output logic [PORTS*SLICES-1:0]   out_valid,
  output logic [PORTS*FLIT_W-1:0]   out_flit,
  output logic [SLICES-1:0]         out_wake
);

  // Register the valids and wake, each under the reset copy of its slice
  for (genvar slice = 0; slice < SLICES; slice++) begin : g_slice
    always_ff @(posedge clk) begin
      if (!slice_rst_n[slice]) begin
        out_wake[slice] <= 1'b0;
      end else begin
        out_wake[slice] <= in_wake[slice];
      end
    end

    for (genvar port = 0; port < PORTS; port++) begin : g_port
      always_ff @(posedge clk) begin
        if (!slice_rst_n[slice]) begin
          out_valid[port*SLICES + slice] <= 1'b0;
        end else begin
          out_valid[port*SLICES + slice] <= in_valid[port*SLICES + slice];
        end
      end
    end
  end

  // Gate each lane's payload by its valids
  for (genvar lane = 0; lane < PORTS; lane++) begin : g_lane
    logic load;
    logic [FLIT_W-1:0] payload;

    assign load = (|in_valid[lane*SLICES +: SLICES]) | !lane_rst_n[lane];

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
