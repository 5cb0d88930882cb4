// Opotiki-XBAR top level

module xbar_top
  import xbar_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   pclk,
  input  logic                   presetn,

  // Cluster ports
  input  logic                   in0_valid,
  input  logic [FLIT_W-1:0]      in0_flit,
  output logic                   in0_credit,

  input  logic                   in1_valid,
  input  logic [FLIT_W-1:0]      in1_flit,
  output logic                   in1_credit,

  input  logic                   in2_valid,
  input  logic [FLIT_W-1:0]      in2_flit,
  output logic                   in2_credit,

  input  logic                   in3_valid,
  input  logic [FLIT_W-1:0]      in3_flit,
  output logic                   in3_credit,

  input  logic                   in4_valid,
  input  logic [FLIT_W-1:0]      in4_flit,
  output logic                   in4_credit,

  input  logic                   in5_valid,
  input  logic [FLIT_W-1:0]      in5_flit,
  output logic                   in5_credit,

  input  logic                   in6_valid,
  input  logic [FLIT_W-1:0]      in6_flit,
  output logic                   in6_credit,

  input  logic                   in7_valid,
  input  logic [FLIT_W-1:0]      in7_flit,
  output logic                   in7_credit,

  // L2 slice ports
  output logic                   out0_valid,
  output logic [FLIT_W-1:0]      out0_flit,
  input  logic                   out0_credit,

  output logic                   out1_valid,
  output logic [FLIT_W-1:0]      out1_flit,
  input  logic                   out1_credit,

  output logic                   out2_valid,
  output logic [FLIT_W-1:0]      out2_flit,
  input  logic                   out2_credit,

  output logic                   out3_valid,
  output logic [FLIT_W-1:0]      out3_flit,
  input  logic                   out3_credit,

  // APB
  input  logic                   apb_psel,
  input  logic                   apb_penable,
  input  logic                   apb_pwrite,
  input  logic [11:0]            apb_paddr,
  input  logic [31:0]            apb_pwdata,
  output logic [31:0]            apb_prdata,
  output logic                   apb_pready,
  output logic                   apb_pslverr,

  // Scan
  input  logic                   scan_en,
  input  logic [SCAN_CHAINS-1:0] scan_in,
  output logic [SCAN_CHAINS-1:0] scan_out
);

  localparam int COUNTERS = PORTS + SLICES;
  localparam int INDEX_W = $clog2(COUNTERS);
  localparam int INGRESS_SCAN_LSB = SLICES * SLICE_SCAN_CHAINS;
  localparam int TOP_SCAN_LSB = INGRESS_SCAN_LSB + INGRESS_SCAN_CHAINS;

  logic fabric_rst_n;
  logic apb_rst_n;
  logic fabric_rst_pclk_n;
  logic apb_rst_clk_n;
  logic ingress_rst_n;
  logic [SLICES-1:0] slice_rst_n;
  logic [SLICES-1:0] slice_link_rst_n;
  logic [PORTS-1:0] ingress_credit;
  logic [PORTS-1:0] bcast_lane_rst_n;
  logic [SLICES-1:0] bcast_slice_rst_n;
  logic credit_rst_n;
  logic counters_rst_n;
  logic regs_rst_n;

  logic [PORTS-1:0] port_enable;
  logic settings_valid;
  logic [PORTS*SLICES-1:0] bcast_valid;
  logic [PORTS*FLIT_W-1:0] bcast_flit;
  logic [SLICES-1:0] bcast_wake;
  logic [PORTS*SLICES-1:0] station_valid;
  logic [PORTS*FLIT_W-1:0] station_flit;
  logic [SLICES-1:0] station_wake;
  logic [PORTS-1:0] land_valid [SLICES];
  logic [SLICES-1:0] credit_return;
  logic [SLICES-1:0] slice_credit;
  logic [PORTS-1:0] accept;
  logic [PORTS-1:0] accept_q;
  logic [SLICES-1:0] deliver;
  logic [INDEX_W-1:0] snapshot_index;
  logic [31:0] snapshot_count;

  // Synchronize the resets in their own domains
  reset_sync u_rst_sync_clk (
    .clk(clk),
    .rst_n_in(rst_n),
    .rst_n_out(fabric_rst_n)
  );

  reset_sync u_rst_sync_pclk (
    .clk(pclk),
    .rst_n_in(presetn),
    .rst_n_out(apb_rst_n)
  );

  // Cross each reset into the other domain
  reset_sync u_rst_cross_pclk (
    .clk(pclk),
    .rst_n_in(rst_n),
    .rst_n_out(fabric_rst_pclk_n)
  );

  reset_sync u_presetn_cross_clk (
    .clk(clk),
    .rst_n_in(presetn),
    .rst_n_out(apb_rst_clk_n)
  );

  // Register the fabric reset once per destination
  // Keep the registers apart so that each can be placed beside its own unit, because synthesis would merge them.
  (* keep *) always_ff @(posedge clk) begin
    ingress_rst_n <= fabric_rst_n;
  end

  for (genvar s = 0; s < SLICES; s++) begin : g_slice_reset
    (* keep *) always_ff @(posedge clk) begin
      slice_rst_n[s] <= fabric_rst_n;
    end
  end

  // The broadcast station takes one copy for each lane's clock gates, which stand under that lane's ingress port, and
  // one for each slice's valids and wake, which stand near that slice, so that no copy crosses the band
  for (genvar p = 0; p < PORTS; p++) begin : g_lane_reset
    (* keep *) always_ff @(posedge clk) begin
      bcast_lane_rst_n[p] <= fabric_rst_n;
    end
  end

  for (genvar s = 0; s < SLICES; s++) begin : g_station_reset
    (* keep *) always_ff @(posedge clk) begin
      bcast_slice_rst_n[s] <= fabric_rst_n;
    end
  end

  (* keep *) always_ff @(posedge clk) begin
    credit_rst_n <= fabric_rst_n;
  end

  (* keep *) always_ff @(posedge clk) begin
    counters_rst_n <= fabric_rst_n;
  end

  (* keep *) always_ff @(posedge clk) begin
    regs_rst_n <= fabric_rst_n;
  end

  // Hold each slice's reset from the fall of rst_n, through its release by the instance's register
  // The slice forces out_valid to 0 while its rst_n is low, so an L2 slice that leaves reset at edge 1 sees no valid
  // from before the reset (specification, Resets).
  assign slice_link_rst_n = slice_rst_n & {SLICES{fabric_rst_n}};

  // Ingress
  xbar_ingress u_ingress (
    .clk(clk),
    .rst_n(ingress_rst_n),
    .in0_valid(in0_valid),
    .in0_flit(in0_flit),
    .in0_credit(ingress_credit[0]),
    .in1_valid(in1_valid),
    .in1_flit(in1_flit),
    .in1_credit(ingress_credit[1]),
    .in2_valid(in2_valid),
    .in2_flit(in2_flit),
    .in2_credit(ingress_credit[2]),
    .in3_valid(in3_valid),
    .in3_flit(in3_flit),
    .in3_credit(ingress_credit[3]),
    .in4_valid(in4_valid),
    .in4_flit(in4_flit),
    .in4_credit(ingress_credit[4]),
    .in5_valid(in5_valid),
    .in5_flit(in5_flit),
    .in5_credit(ingress_credit[5]),
    .in6_valid(in6_valid),
    .in6_flit(in6_flit),
    .in6_credit(ingress_credit[6]),
    .in7_valid(in7_valid),
    .in7_flit(in7_flit),
    .in7_credit(ingress_credit[7]),
    .port_enable(port_enable),
    .settings_valid(settings_valid),
    .bcast_valid(bcast_valid),
    .bcast_flit(bcast_flit),
    .bcast_wake(bcast_wake),
    .slice_credit(slice_credit),
    .accept(accept),
    .scan_en(scan_en),
    .scan_in(scan_in[INGRESS_SCAN_LSB +: INGRESS_SCAN_CHAINS]),
    .scan_out(scan_out[INGRESS_SCAN_LSB +: INGRESS_SCAN_CHAINS])
  );

  // Force the port credits to 0 from the fall of rst_n, so that a cluster that leaves reset at edge 1 counts no credit
  // from before the reset (specification, Resets). The ingress's credit registers are reset only at the third edge.
  assign {in7_credit, in6_credit, in5_credit, in4_credit, in3_credit, in2_credit, in1_credit, in0_credit} =
    ingress_credit & {PORTS{fabric_rst_n}};

  // Check that the release of fabric_rst_n meets every credit register at 0, so that it never raises a port credit.
  // The gates' timing exception from the synchronizer rests on this (constraints, top functional mode).
  always @(posedge clk) begin
    if (fabric_rst_n && !ingress_rst_n) begin
      assert (ingress_credit == '0)
      else $error("a port credit was 1 when the fabric reset was released");
    end
  end

  // Broadcast station
  xbar_bcast_station u_bcast_station (
    .clk(clk),
    .lane_rst_n(bcast_lane_rst_n),
    .slice_rst_n(bcast_slice_rst_n),
    .scan_en(scan_en),
    .in_valid(bcast_valid),
    .in_flit(bcast_flit),
    .in_wake(bcast_wake),
    .out_valid(station_valid),
    .out_flit(station_flit),
    .out_wake(station_wake)
  );

  // Sort the station valids by slice
  always_comb begin
    for (int s = 0; s < SLICES; s++) begin
      for (int p = 0; p < PORTS; p++) begin
        land_valid[s][p] = station_valid[p*SLICES + s];
      end
    end
  end

  // Slices
  xbar_slice u_slice0 (
    .clk(clk),
    .rst_n(slice_link_rst_n[0]),
    .wake(station_wake[0]),
    .land_valid(land_valid[0]),
    .land_flit(station_flit),
    .credit_return(credit_return[0]),
    .out_valid(out0_valid),
    .out_flit(out0_flit),
    .out_credit(out0_credit),
    .scan_en(scan_en),
    .scan_in(scan_in[0*SLICE_SCAN_CHAINS +: SLICE_SCAN_CHAINS]),
    .scan_out(scan_out[0*SLICE_SCAN_CHAINS +: SLICE_SCAN_CHAINS])
  );

  xbar_slice u_slice1 (
    .clk(clk),
    .rst_n(slice_link_rst_n[1]),
    .wake(station_wake[1]),
    .land_valid(land_valid[1]),
    .land_flit(station_flit),
    .credit_return(credit_return[1]),
    .out_valid(out1_valid),
    .out_flit(out1_flit),
    .out_credit(out1_credit),
    .scan_en(scan_en),
    .scan_in(scan_in[1*SLICE_SCAN_CHAINS +: SLICE_SCAN_CHAINS]),
    .scan_out(scan_out[1*SLICE_SCAN_CHAINS +: SLICE_SCAN_CHAINS])
  );

  xbar_slice u_slice2 (
    .clk(clk),
    .rst_n(slice_link_rst_n[2]),
    .wake(station_wake[2]),
    .land_valid(land_valid[2]),
    .land_flit(station_flit),
    .credit_return(credit_return[2]),
    .out_valid(out2_valid),
    .out_flit(out2_flit),
    .out_credit(out2_credit),
    .scan_en(scan_en),
    .scan_in(scan_in[2*SLICE_SCAN_CHAINS +: SLICE_SCAN_CHAINS]),
    .scan_out(scan_out[2*SLICE_SCAN_CHAINS +: SLICE_SCAN_CHAINS])
  );

  xbar_slice u_slice3 (
    .clk(clk),
    .rst_n(slice_link_rst_n[3]),
    .wake(station_wake[3]),
    .land_valid(land_valid[3]),
    .land_flit(station_flit),
    .credit_return(credit_return[3]),
    .out_valid(out3_valid),
    .out_flit(out3_flit),
    .out_credit(out3_credit),
    .scan_en(scan_en),
    .scan_in(scan_in[3*SLICE_SCAN_CHAINS +: SLICE_SCAN_CHAINS]),
    .scan_out(scan_out[3*SLICE_SCAN_CHAINS +: SLICE_SCAN_CHAINS])
  );

  // Credit station
  xbar_credit_station u_credit_station (
    .clk(clk),
    .rst_n(credit_rst_n),
    .in_credit(credit_return),
    .out_credit(slice_credit)
  );

  // Register block
  xbar_apb_regs #(
    .COUNTERS(COUNTERS)
  ) u_apb_regs (
    .pclk(pclk),
    .apb_rst_n(apb_rst_n),
    .fabric_rst_pclk_n(fabric_rst_pclk_n),
    .apb_psel(apb_psel),
    .apb_penable(apb_penable),
    .apb_pwrite(apb_pwrite),
    .apb_paddr(apb_paddr),
    .apb_pwdata(apb_pwdata),
    .apb_prdata(apb_prdata),
    .apb_pready(apb_pready),
    .apb_pslverr(apb_pslverr),
    .clk(clk),
    .fabric_rst_n(regs_rst_n),
    .apb_rst_clk_n(apb_rst_clk_n),
    .scan_en(scan_en),
    .port_enable(port_enable),
    .settings_valid(settings_valid),
    .snapshot_index(snapshot_index),
    .snapshot_count(snapshot_count)
  );

  // Counters
  // Register the accepts and deliveries before their counters' gates. Each out_valid leaves its slice at the south
  // edge, about 160 um below the band that holds the counters, with no rows beside the slices for a buffer, and an
  // accept crosses up to 250 um of the band from its port.
  always_ff @(posedge clk) begin
    accept_q <= accept;
    deliver <= {out3_valid, out2_valid, out1_valid, out0_valid};
  end

  xbar_counters #(
    .COUNTERS(COUNTERS)
  ) u_counters (
    .clk(clk),
    .rst_n(counters_rst_n),
    .scan_en(scan_en),
    .accept(accept_q),
    .deliver(deliver),
    .snapshot_index(snapshot_index),
    .snapshot_count(snapshot_count)
  );

  // The top's own chains are stitched in the flow
  assign scan_out[TOP_SCAN_LSB +: TOP_SCAN_CHAINS] = '0;

endmodule
