// Ingress partition

module xbar_ingress
  import xbar_pkg::*;
(
  input  logic                           clk,
  input  logic                           rst_n,

  input  logic                           in0_valid,
  input  logic [FLIT_W-1:0]              in0_flit,
  output logic                           in0_credit,

  input  logic                           in1_valid,
  input  logic [FLIT_W-1:0]              in1_flit,
  output logic                           in1_credit,

  input  logic                           in2_valid,
  input  logic [FLIT_W-1:0]              in2_flit,
  output logic                           in2_credit,

  input  logic                           in3_valid,
  input  logic [FLIT_W-1:0]              in3_flit,
  output logic                           in3_credit,

  input  logic                           in4_valid,
  input  logic [FLIT_W-1:0]              in4_flit,
  output logic                           in4_credit,

  input  logic                           in5_valid,
  input  logic [FLIT_W-1:0]              in5_flit,
  output logic                           in5_credit,

  input  logic                           in6_valid,
  input  logic [FLIT_W-1:0]              in6_flit,
  output logic                           in6_credit,

  input  logic                           in7_valid,
  input  logic [FLIT_W-1:0]              in7_flit,
  output logic                           in7_credit,

  input  logic [PORTS-1:0]               port_enable,
  input  logic                           settings_valid,

  output logic [PORTS*SLICES-1:0]        bcast_valid,
  output logic [PORTS*FLIT_W-1:0]        bcast_flit,
  output logic [SLICES-1:0]              bcast_wake,
  input  logic [SLICES-1:0]              slice_credit,
  output logic [PORTS-1:0]               accept,

  input  logic                           scan_en,
  input  logic [INGRESS_SCAN_CHAINS-1:0] scan_in,
  output logic [INGRESS_SCAN_CHAINS-1:0] scan_out
);

  // The registered reset rises four edges after the rst_n pin of the top. Three more cycles put the
  // first credit on in<p>_credit no earlier than the eighth edge, when every cluster has left reset.
  localparam int STARTUP_CYCLES = 3;
  localparam int STARTUP_W = $clog2(STARTUP_CYCLES + 1);

  logic rst_n_q;
  logic [STARTUP_W-1:0] startup_count;
  logic link_ready;
  logic [PORTS-1:0] in_valid;
  logic [FLIT_W-1:0] in_flit [PORTS];
  logic [PORTS-1:0] in_credit;
  logic [SLICES-1:0] head_request [PORTS];
  logic [PORTS*FLIT_W-1:0] head_flit;
  logic [SLICES-1:0] wake [PORTS];
  logic [PORTS-1:0] slice_request [SLICES];
  logic [PORTS-1:0] slice_grant [SLICES];
  logic [PORTS-1:0] pop;
  logic [PORTS*SLICES-1:0] lane_grant;
  logic [PORTS-1:0] lane_head;

  // Register the partition reset
  always_ff @(posedge clk) begin
    rst_n_q <= rst_n;
  end

  // Count the start-up cycles
  always_ff @(posedge clk) begin
    if (!rst_n_q) begin
      startup_count <= '0;
    end else if (!link_ready) begin
      startup_count <= startup_count + 1'b1;
    end
  end

  assign link_ready = (startup_count == STARTUP_W'(STARTUP_CYCLES));

  // Gather the port pins
  assign in_valid = {in7_valid, in6_valid, in5_valid, in4_valid, in3_valid, in2_valid, in1_valid, in0_valid};

  assign in_flit[0] = in0_flit;
  assign in_flit[1] = in1_flit;
  assign in_flit[2] = in2_flit;
  assign in_flit[3] = in3_flit;
  assign in_flit[4] = in4_flit;
  assign in_flit[5] = in5_flit;
  assign in_flit[6] = in6_flit;
  assign in_flit[7] = in7_flit;

  assign in0_credit = in_credit[0];
  assign in1_credit = in_credit[1];
  assign in2_credit = in_credit[2];
  assign in3_credit = in_credit[3];
  assign in4_credit = in_credit[4];
  assign in5_credit = in_credit[5];
  assign in6_credit = in_credit[6];
  assign in7_credit = in_credit[7];

  // Ports
  for (genvar p = 0; p < PORTS; p++) begin : g_port
    ingress_port u_port (
      .clk(clk),
      .rst_n(rst_n_q),
      .rst_n_next(rst_n),
      .scan_en(scan_en),
      .in_valid(in_valid[p]),
      .in_flit(in_flit[p]),
      .in_credit(in_credit[p]),
      .port_enable(port_enable[p]),
      .settings_valid(settings_valid),
      .link_ready(link_ready),
      .head_request(head_request[p]),
      .head_flit(head_flit[p*FLIT_W +: FLIT_W]),
      .pop(pop[p]),
      .wake(wake[p]),
      .accept(accept[p])
    );
  end

  // Route head requests to the slice arbiters
  always_comb begin
    for (int s = 0; s < SLICES; s++) begin
      for (int p = 0; p < PORTS; p++) begin
        slice_request[s][p] = head_request[p][s];
      end
    end
  end

  // Slice arbiters
  for (genvar s = 0; s < SLICES; s++) begin : g_slice
    ingress_arbiter u_arbiter (
      .clk(clk),
      .rst_n(rst_n_q),
      .request(slice_request[s]),
      .grant(slice_grant[s]),
      .credit_return(slice_credit[s])
    );
  end

  // Collect the grants per port and lane
  always_comb begin
    for (int p = 0; p < PORTS; p++) begin
      pop[p] = 1'b0;
      lane_head[p] = |head_request[p];
      for (int s = 0; s < SLICES; s++) begin
        lane_grant[p*SLICES + s] = slice_grant[s][p];
        pop[p] |= slice_grant[s][p];
      end
    end
  end

  // Broadcast register
  ingress_broadcast u_broadcast (
    .clk(clk),
    .rst_n(rst_n_q),
    .scan_en(scan_en),
    .lane_grant(lane_grant),
    .lane_head(lane_head),
    .head_flit(head_flit),
    .bcast_valid(bcast_valid),
    .bcast_flit(bcast_flit)
  );

  // Merge the wake registers
  always_comb begin
    for (int s = 0; s < SLICES; s++) begin
      bcast_wake[s] = 1'b0;
      for (int p = 0; p < PORTS; p++) begin
        bcast_wake[s] |= wake[p][s];
      end
    end
  end

  // Scan chains are stitched in the flow
  assign scan_out = '0;

endmodule
