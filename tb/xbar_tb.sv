// Crossbar top-level testbench

`timescale 1ns/1ps

module xbar_tb;

  import xbar_pkg::PORTS;
  import xbar_pkg::SLICES;
  import xbar_pkg::FLIT_W;
  import xbar_pkg::SCAN_CHAINS;
  import xbar_model_pkg::*;

  localparam int L2_CREDITS = 8;
  localparam int CLUSTER_CREDITS = 4;
  localparam int FIRST_CREDIT_EDGE = 8;
  localparam int WATCHDOG_CYCLES = 3000;
  localparam int AGE_LIMIT_CYCLES = 8000;
  localparam longint RUN_LIMIT_CYCLES = 120000;
  localparam int APB_WAIT_LIMIT = 16;
  localparam int PROGRESS_CYCLES = 2000;
  localparam int SHORT_PULSES = 16;
  localparam int SETTINGS_PULSES = 12;
  localparam int FULL_QUEUE_PULSES = 8;
  localparam int WRITE_ROUNDS = 3;

  // Clocks and resets
  real period_ns;
  real clk_high_ns;
  real clk_low_ns;
  logic clk = 1'b0;
  logic pclk = 1'b0;
  logic rst_n = 1'b1;
  logic presetn = 1'b1;
  longint cycle = 0;
  string test_name;

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      period_ns = 0.909;
    end
    set_clk_period(period_ns);
    forever begin
      #(clk_low_ns) clk = 1'b1;
      #(clk_high_ns) clk = 1'b0;
    end
  end

  // Change the clk period from the next rising edge
  function automatic void set_clk_period(real ns);
    clk_high_ns = $floor(ns * 500.0) / 1000.0;
    clk_low_ns = ns - clk_high_ns;
  endfunction

  // Drop both resets before the first edges, so that the synchronizers see a falling edge from any initial state
  // The design's assertions are held off for the first 16 edges, because the registered resets inside the partitions
  // carry their random power-up values for a few edges in a gate-level run.
  initial begin
    $assertoff;
    #0.1;
    rst_n = 1'b0;
    presetn = 1'b0;
    repeat (16) @(negedge clk);
    $asserton;
  end

  // Start pclk at an odd offset so that its edges drift across clk
  initial begin
    #3.137;
    forever begin
      pclk = 1'b1;
      #5.0;
      pclk = 1'b0;
      #5.0;
    end
  end

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // Design ports
  logic in_valid [PORTS];
  logic [FLIT_W-1:0] in_flit [PORTS];
  logic in_credit [PORTS];
  logic out_valid [SLICES];
  logic [FLIT_W-1:0] out_flit [SLICES];
  logic out_credit [SLICES];
  logic apb_psel = 1'b0;
  logic apb_penable = 1'b0;
  logic apb_pwrite = 1'b0;
  logic [11:0] apb_paddr = 12'h0;
  logic [31:0] apb_pwdata = 32'h0;
  logic [31:0] apb_prdata;
  logic apb_pready;
  logic apb_pslverr;
  logic scan_en = 1'b0;
  logic [SCAN_CHAINS-1:0] scan_in = '0;
  logic [SCAN_CHAINS-1:0] scan_out;

  initial begin
    for (int p = 0; p < PORTS; p++) begin
      in_valid[p] = 1'b0;
      in_flit[p] = '0;
    end
    for (int s = 0; s < SLICES; s++) begin
      out_credit[s] = 1'b0;
    end
  end

  xbar_top dut (
    .clk(clk),
    .rst_n(rst_n),
    .pclk(pclk),
    .presetn(presetn),
    .in0_valid(in_valid[0]),
    .in0_flit(in_flit[0]),
    .in0_credit(in_credit[0]),
    .in1_valid(in_valid[1]),
    .in1_flit(in_flit[1]),
    .in1_credit(in_credit[1]),
    .in2_valid(in_valid[2]),
    .in2_flit(in_flit[2]),
    .in2_credit(in_credit[2]),
    .in3_valid(in_valid[3]),
    .in3_flit(in_flit[3]),
    .in3_credit(in_credit[3]),
    .in4_valid(in_valid[4]),
    .in4_flit(in_flit[4]),
    .in4_credit(in_credit[4]),
    .in5_valid(in_valid[5]),
    .in5_flit(in_flit[5]),
    .in5_credit(in_credit[5]),
    .in6_valid(in_valid[6]),
    .in6_flit(in_flit[6]),
    .in6_credit(in_credit[6]),
    .in7_valid(in_valid[7]),
    .in7_flit(in_flit[7]),
    .in7_credit(in_credit[7]),
    .out0_valid(out_valid[0]),
    .out0_flit(out_flit[0]),
    .out0_credit(out_credit[0]),
    .out1_valid(out_valid[1]),
    .out1_flit(out_flit[1]),
    .out1_credit(out_credit[1]),
    .out2_valid(out_valid[2]),
    .out2_flit(out_flit[2]),
    .out2_credit(out_credit[2]),
    .out3_valid(out_valid[3]),
    .out3_flit(out_flit[3]),
    .out3_credit(out_credit[3]),
    .apb_psel(apb_psel),
    .apb_penable(apb_penable),
    .apb_pwrite(apb_pwrite),
    .apb_paddr(apb_paddr),
    .apb_pwdata(apb_pwdata),
    .apb_prdata(apb_prdata),
    .apb_pready(apb_pready),
    .apb_pslverr(apb_pslverr),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // Reference model and link partners
  xbar_model model = new();

  bit fabric_up = 1'b0;
  longint rise_cycle = 0;
  bit partner_spread = 1'b0;
  bit reset_noise = 1'b0;
  bit ignore_outputs = 1'b0;
  longint fall_cycle = 0;

  bit cluster_reset [PORTS];
  int cluster_delay [PORTS];
  int cluster_credits [PORTS];
  int cluster_rate [PORTS];
  logic [SLICES-1:0] cluster_slices [PORTS];
  int cluster_budget [PORTS];
  int cluster_gap [PORTS];
  flit_t cluster_pending [PORTS][$];
  bit credit_forbidden [PORTS];
  longint sent_total [PORTS];
  longint credits_total [PORTS];
  int credits_since_reset [PORTS];
  longint last_credit_cycle [PORTS];
  longint last_send_cycle [PORTS];
  longint port_progress_cycle [PORTS];
  int unsigned flit_number = 0;

  bit l2_reset [SLICES];
  int l2_reset_delay [SLICES];
  bit l2_initial_done [SLICES];
  int l2_initial_extra = 0;
  int l2_initial_count = L2_CREDITS;
  int l2_held [SLICES];
  longint l2_due [SLICES][$];
  int l2_owed [SLICES];
  longint l2_sent [SLICES];
  longint l2_received [SLICES];
  int l2_delay_min [SLICES];
  int l2_delay_max [SLICES];
  bit l2_withhold [SLICES];
  int l2_release [SLICES];
  longint l2_mark [SLICES];
  flit_t l2_last_flit [SLICES];
  bit l2_last_valid [SLICES];
  longint l2_latency [SLICES];

  longint delivered_total = 0;
  longint stall_since = 0;
  longint withhold_seen = 0;

  initial begin
    for (int p = 0; p < PORTS; p++) begin
      cluster_reset[p] = 1'b1;
      cluster_delay[p] = 0;
      cluster_credits[p] = 0;
      cluster_rate[p] = 0;
      cluster_slices[p] = '1;
      cluster_budget[p] = 0;
      cluster_gap[p] = 0;
      credit_forbidden[p] = 1'b0;
      sent_total[p] = 0;
      credits_total[p] = 0;
      credits_since_reset[p] = 0;
      last_credit_cycle[p] = 0;
      last_send_cycle[p] = 0;
      port_progress_cycle[p] = 0;
    end
    for (int s = 0; s < SLICES; s++) begin
      l2_reset[s] = 1'b1;
      l2_reset_delay[s] = 0;
      l2_initial_done[s] = 1'b0;
      l2_held[s] = 0;
      l2_owed[s] = 0;
      l2_sent[s] = 0;
      l2_received[s] = 0;
      l2_delay_min[s] = 1;
      l2_delay_max[s] = 1;
      l2_withhold[s] = 1'b0;
      l2_release[s] = 0;
      l2_mark[s] = 0;
      l2_last_valid[s] = 1'b0;
      l2_latency[s] = 0;
    end
  end

  function automatic void fail(string reason);
    $display("[%0.3f ns] BENCH FAIL: %s", $realtime, reason);
    $finish;
  endfunction

  function automatic void note(string text);
    $display("[%0.3f ns] %s: %s", $realtime, test_name, text);
  endfunction

  // Flit generation
  function automatic int pick_slice(logic [SLICES-1:0] allowed);
    int choices [$];
    for (int s = 0; s < SLICES; s++) begin
      if (allowed[s]) begin
        choices.push_back(s);
      end
    end
    if (choices.size() == 0) begin
      return -1;
    end
    return choices[$urandom_range(choices.size() - 1, 0)];
  endfunction

  // Unique number and port in the low data bits keep every flit distinct
  function automatic flit_t make_flit(int port, int slice);
    logic [21:0] addr;
    logic [255:0] data;
    addr = 22'($urandom);
    if (slice >= 0) begin
      addr[1:0] = addr[1:0] ^ 2'(xbar_model::slice_of_addr(addr)) ^ 2'(slice);
    end
    for (int word = 0; word < 8; word++) begin
      data[32*word +: 32] = $urandom;
    end
    data[31:0] = flit_number;
    data[39:32] = 8'(port);
    flit_number++;
    return {2'($urandom), 3'($urandom), addr, data};
  endfunction

  function automatic bit any_withhold();
    for (int s = 0; s < SLICES; s++) begin
      if (l2_withhold[s]) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  // Track rst_n and the partners leaving reset after it
  function automatic void track_reset();
    longint since;
    if (!rst_n) begin
      if (fabric_up) begin
        fabric_up = 1'b0;
        fall_cycle = cycle;
        note($sformatf("rst_n asserted at cycle %0d with %0d flits in flight", cycle, model.outstanding()));
        model.fabric_reset();
        for (int p = 0; p < PORTS; p++) begin
          cluster_reset[p] = 1'b1;
          cluster_credits[p] = 0;
          credits_since_reset[p] = 0;
        end
        for (int s = 0; s < SLICES; s++) begin
          l2_reset[s] = 1'b1;
          l2_initial_done[s] = 1'b0;
          l2_held[s] = 0;
          l2_due[s].delete();
          l2_owed[s] = 0;
          l2_sent[s] = 0;
          l2_received[s] = 0;
          l2_release[s] = 0;
          l2_last_valid[s] = 1'b0;
        end
      end
      return;
    end

    if (!fabric_up) begin
      fabric_up = 1'b1;
      rise_cycle = cycle - 1;
      for (int p = 0; p < PORTS; p++) begin
        cluster_delay[p] = partner_spread ? $urandom_range(4, 0) : 0;
        port_progress_cycle[p] = cycle;
      end
      for (int s = 0; s < SLICES; s++) begin
        l2_reset_delay[s] = partner_spread ? $urandom_range(4, 0) : 0;
      end
      stall_since = cycle;
    end

    since = cycle - rise_cycle;
    for (int p = 0; p < PORTS; p++) begin
      if (cluster_reset[p] && since >= cluster_delay[p]) begin
        cluster_reset[p] = 1'b0;
      end
    end
    for (int s = 0; s < SLICES; s++) begin
      if (l2_reset[s] && since >= l2_reset_delay[s]) begin
        l2_reset[s] = 1'b0;
      end
      // Return the initial credits from edge 8 after the rise, moved by the extra delay
      if (!l2_reset[s] && !l2_initial_done[s] && since >= FIRST_CREDIT_EDGE - 1 + l2_initial_extra) begin
        l2_initial_done[s] = 1'b1;
        l2_owed[s] += l2_initial_count;
      end
    end
  endfunction

  // L2 slice model
  function automatic void serve_l2(int s);
    string error;
    longint latency;
    out_credit[s] = 1'b0;
    if (!rst_n) begin
      if (reset_noise && cycle - fall_cycle > 4) begin
        out_credit[s] = 1'($urandom);
      end
      return;
    end
    if (ignore_outputs) begin
      return;
    end

    if (out_valid[s]) begin
      if (l2_reset[s]) begin
        fail($sformatf("out%0d_valid while L2 slice %0d is still in reset", s, s));
      end
      if (l2_received[s] >= l2_sent[s]) begin
        fail($sformatf("L2 slice %0d overflow: flit %0d arrived with no credit left (%0d credits given, %0d flits taken)",
                       s, out_flit[s][31:0], l2_sent[s], l2_received[s]));
      end
      l2_received[s]++;
      error = model.deliver(s, out_flit[s], cycle, latency);
      if (error != "") begin
        fail(error);
      end
      l2_latency[s] = latency;
      l2_last_flit[s] = out_flit[s];
      l2_last_valid[s] = 1'b1;
      if (l2_mark[s] < 0) begin
        l2_mark[s] = cycle;
      end
      delivered_total++;
      stall_since = cycle;
      l2_held[s]++;
      l2_due[s].push_back(cycle + $urandom_range(l2_delay_max[s], l2_delay_min[s]));
    end else if (l2_last_valid[s] && out_flit[s] != l2_last_flit[s]) begin
      fail($sformatf("out%0d_flit changed while out%0d_valid was 0", s, s));
    end

    // Free entries and return their credits, one per cycle
    if (!l2_withhold[s]) begin
      while (l2_due[s].size() != 0 && l2_due[s][0] <= cycle) begin
        void'(l2_due[s].pop_front());
        l2_held[s]--;
        l2_owed[s]++;
      end
    end else if (l2_release[s] > 0 && l2_due[s].size() != 0) begin
      void'(l2_due[s].pop_front());
      l2_held[s]--;
      l2_owed[s]++;
      l2_release[s]--;
    end
    if (l2_owed[s] > 0 && !l2_reset[s]) begin
      out_credit[s] = 1'b1;
      l2_owed[s]--;
      l2_sent[s]++;
    end
  endfunction

  // Cluster model
  function automatic void serve_cluster(int p);
    flit_t flit;
    int slice;
    in_valid[p] = 1'b0;
    if (!rst_n) begin
      if (reset_noise && cycle - fall_cycle > 4) begin
        in_valid[p] = 1'($urandom);
        in_flit[p] = make_flit(p, -1);
      end
      return;
    end
    if (ignore_outputs) begin
      return;
    end

    if (in_credit[p]) begin
      if (cluster_reset[p]) begin
        fail($sformatf("in%0d_credit at edge %0d after rst_n rose, while cluster %0d is still in reset", p,
                       cycle - rise_cycle, p));
      end
      if (cycle - rise_cycle < FIRST_CREDIT_EDGE) begin
        fail($sformatf("in%0d_credit at edge %0d after rst_n rose, before edge %0d", p, cycle - rise_cycle,
                       FIRST_CREDIT_EDGE));
      end
      if (credit_forbidden[p]) begin
        fail($sformatf("in%0d_credit while port %0d is disabled", p, p));
      end
      cluster_credits[p]++;
      credits_total[p]++;
      credits_since_reset[p]++;
      last_credit_cycle[p] = cycle;
      port_progress_cycle[p] = cycle;
      if (cluster_credits[p] > CLUSTER_CREDITS) begin
        fail($sformatf("cluster %0d holds %0d credits, more than %0d", p, cluster_credits[p], CLUSTER_CREDITS));
      end
    end

    if (cluster_reset[p] || cluster_credits[p] == 0) begin
      return;
    end

    // Leave the requested idle cycles between flits
    if (cycle + 1 - last_send_cycle[p] <= cluster_gap[p]) begin
      return;
    end

    if (cluster_pending[p].size() != 0) begin
      flit = cluster_pending[p].pop_front();
    end else if (cluster_budget[p] != 0 && cluster_rate[p] > 0 && $urandom_range(99, 0) < cluster_rate[p]) begin
      slice = pick_slice(cluster_slices[p]);
      if (slice < 0) begin
        return;
      end
      flit = make_flit(p, cluster_slices[p] == '1 ? -1 : slice);
      if (cluster_budget[p] > 0) begin
        cluster_budget[p]--;
      end
    end else begin
      return;
    end

    if (cluster_credits[p] == CLUSTER_CREDITS) begin
      port_progress_cycle[p] = cycle;
    end
    in_valid[p] = 1'b1;
    in_flit[p] = flit;
    cluster_credits[p]--;
    sent_total[p]++;
    last_send_cycle[p] = cycle + 1;
    model.accept(p, flit, cycle + 1);
  endfunction

  // Watchdogs and progress
  function automatic void watch();
    longint oldest;
    if (cycle > RUN_LIMIT_CYCLES) begin
      fail($sformatf("run passed %0d cycles", RUN_LIMIT_CYCLES));
    end
    if (!fabric_up || ignore_outputs) begin
      return;
    end
    if (any_withhold()) begin
      withhold_seen = cycle;
    end
    if (model.outstanding() == 0 || any_withhold()) begin
      stall_since = cycle;
    end
    if (cycle - stall_since > WATCHDOG_CYCLES) begin
      fail($sformatf("watchdog: %0d flits outstanding and no delivery for %0d cycles", model.outstanding(),
                     WATCHDOG_CYCLES));
    end
    oldest = model.oldest_cycle();
    if (oldest >= 0 && oldest < withhold_seen) begin
      oldest = withhold_seen;
    end
    if (oldest >= 0 && cycle - oldest > AGE_LIMIT_CYCLES) begin
      fail($sformatf("watchdog: a flit accepted at cycle %0d is still not delivered", model.oldest_cycle()));
    end
    for (int p = 0; p < PORTS; p++) begin
      if (cluster_reset[p] || credit_forbidden[p] || !model.port_enable[p] || any_withhold()) begin
        port_progress_cycle[p] = cycle;
      end
      if (cluster_credits[p] < CLUSTER_CREDITS && cycle - port_progress_cycle[p] > WATCHDOG_CYCLES) begin
        fail($sformatf("watchdog: cluster %0d holds %0d credits and got none for %0d cycles", p, cluster_credits[p],
                       WATCHDOG_CYCLES));
      end
    end
    if (cycle % PROGRESS_CYCLES == 0) begin
      note($sformatf("cycle %0d, %0d flits delivered, %0d in flight", cycle, delivered_total, model.outstanding()));
    end
  endfunction

  // Edges of clk and pclk since rst_n last rose
  int rise_edges = 1000;
  int rise_pclk_edges = 1000;
  realtime clk_rise_time = 0.0;
  int quiet_edges_checked = 0;
  int first_credit_edge = -1;
  int first_credit_pclk_edge = -1;

  // Restart the pclk count at the fall, because a short pulse can end between two pclk edges
  always @(posedge pclk or negedge rst_n) begin
    if (!rst_n) begin
      rise_pclk_edges = 0;
    end else if (rise_pclk_edges < 1000) begin
      rise_pclk_edges++;
    end
  end

  function automatic string add_name(string list, string name);
    return list == "" ? name : {list, ", ", name};
  endfunction

  // Check that no link output is 1 at edges 1 to 4 after the rise
  function automatic void check_quiet_outputs(int edge_number);
    string high_outputs;
    high_outputs = "";
    for (int p = 0; p < PORTS; p++) begin
      if (in_credit[p] !== 1'b0) begin
        high_outputs = add_name(high_outputs, $sformatf("in%0d_credit", p));
      end
    end
    for (int s = 0; s < SLICES; s++) begin
      if (out_valid[s] !== 1'b0) begin
        high_outputs = add_name(high_outputs, $sformatf("out%0d_valid", s));
      end
    end
    if (high_outputs != "") begin
      fail($sformatf("%s sampled 1 at edge %0d after rst_n rose", high_outputs, edge_number));
    end
  endfunction

  // Cluster valids and L2 credits that the fabric must ignore at edges 1 to 4 after the rise
  bit start_noise = 1'b0;
  logic [PORTS-1:0] noise_ports;
  logic [4:1] noise_edges;
  logic [PORTS-1:0] edge_one_ports;

  // Drive them for the next edge, with flits that the model never expects
  function automatic void drive_start_noise();
    for (int p = 0; p < PORTS; p++) begin
      in_valid[p] = noise_ports[p];
      if (noise_ports[p]) begin
        in_flit[p] = make_flit(p, -1);
      end
    end
    for (int s = 0; s < SLICES; s++) begin
      out_credit[s] = ($urandom_range(9, 0) < 7);
    end
    noise_edges[rise_edges + 1] = 1'b1;
    if (rise_edges == 0) begin
      edge_one_ports |= noise_ports;
    end
  endfunction

  // Check the link outputs that each clk edge samples after rst_n rises
  // A credit before the second pclk edge after the rise is one that a settings word sent before the reset has
  // released, because the APB side sees the fabric leave reset through two flops on pclk.
  always @(posedge clk) begin
    string early_credits;
    clk_rise_time = $realtime;
    if (!rst_n) begin
      rise_edges = 0;
      first_credit_edge = -1;
      first_credit_pclk_edge = -1;
    end else begin
      if (rise_edges < 1000) begin
        rise_edges++;
      end
      if (rise_edges <= 4) begin
        check_quiet_outputs(rise_edges);
        quiet_edges_checked++;
      end
      early_credits = "";
      for (int p = 0; p < PORTS; p++) begin
        if (in_credit[p] === 1'b1) begin
          if (first_credit_edge < 0) begin
            first_credit_edge = rise_edges;
            first_credit_pclk_edge = rise_pclk_edges;
          end
          if (rise_pclk_edges < 2) begin
            early_credits = add_name(early_credits, $sformatf("in%0d_credit", p));
          end
        end
      end
      if (early_credits != "") begin
        fail($sformatf("%s sampled 1 at edge %0d after rst_n rose, with %0d pclk edges since the rise, fewer than 2",
                       early_credits, rise_edges, rise_pclk_edges));
      end
    end
  end

  always @(negedge clk) begin
    // Check what the next edge samples ahead of the link partners
    if (rst_n && rise_edges < 4) begin
      check_quiet_outputs(rise_edges + 1);
    end
    track_reset();
    if (fabric_up) begin
      model.clock(cycle);
    end
    for (int s = 0; s < SLICES; s++) begin
      serve_l2(s);
    end
    for (int p = 0; p < PORTS; p++) begin
      serve_cluster(p);
    end
    if (start_noise && rst_n && rise_edges < 4) begin
      drive_start_noise();
    end
    watch();
  end

  // Act just after the link process at each falling edge
  task automatic cycles(int count);
    repeat (count) @(negedge clk);
    #0.1;
  endtask

  // APB master
  task automatic apb_transfer(input bit write, input logic [11:0] addr, input logic [31:0] wdata,
                              output logic [31:0] rdata, output bit error, output int waits);
    @(negedge pclk);
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = write;
    apb_paddr = addr;
    apb_pwdata = wdata;
    @(negedge pclk);
    apb_penable = 1'b1;
    waits = 0;

    // Sample just before the rising edge that completes the transfer
    #4.9;
    while (!apb_pready) begin
      waits++;
      if (waits > APB_WAIT_LIMIT) begin
        fail(write ? $sformatf("APB write of 0x%03h hung for %0d wait states", addr, waits)
                   : $sformatf("APB read of 0x%03h hung for %0d wait states", addr, waits));
      end
      @(negedge pclk);
      #4.9;
    end
    rdata = apb_prdata;
    error = apb_pslverr;
    @(negedge pclk);
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite = 1'b0;
  endtask

  // Checked APB access against the register model
  task automatic apb_access(input bit write, input logic [11:0] addr, input logic [31:0] wdata,
                            output logic [31:0] rdata, input bit fabric_down = 1'b0);
    access_t kind;
    logic [31:0] fixed;
    int index;
    int unsigned low;
    int unsigned high;
    bit error;
    int waits;
    string what;
    kind = model.decode(write, addr, fixed, index);
    low = (kind == ACCESS_COUNTER) ? model.counter(index) : 0;
    apb_transfer(write, addr, wdata, rdata, error, waits);
    high = (kind == ACCESS_COUNTER) ? model.counter(index) : 0;
    what = write ? $sformatf("APB write of 0x%03h", addr) : $sformatf("APB read of 0x%03h", addr);
    case (kind)
      ACCESS_FIXED: begin
        if (error) fail({what, " ended with pslverr"});
        if (waits != 0) fail($sformatf("%s took %0d wait states", what, waits));
        if (!write && rdata != fixed) fail($sformatf("%s gave 0x%08h, expected 0x%08h", what, rdata, fixed));
        if (write) model.write(addr, wdata);
      end
      ACCESS_STATUS: begin
        if (error) fail({what, " ended with pslverr"});
        if (waits != 0) fail($sformatf("%s took %0d wait states", what, waits));
        if (rdata[31:2] != 0) fail($sformatf("%s gave 0x%08h with reserved bits set", what, rdata));
      end
      ACCESS_COUNTER: begin
        if (fabric_down) begin
          if (!error || rdata != 0) begin
            fail($sformatf("%s with the fabric in reset gave 0x%08h, pslverr %0d", what, rdata, error));
          end
        end else begin
          if (error) fail({what, " ended with pslverr"});
          if (rdata < low || rdata > high) begin
            fail($sformatf("%s gave %0d, expected %0d to %0d", what, rdata, low, high));
          end
        end
      end
      default: begin
        if (!error) fail({what, " completed without pslverr"});
        if (!write && rdata != 0) fail($sformatf("%s gave 0x%08h with pslverr", what, rdata));
      end
    endcase
  endtask

  task automatic apb_read(input logic [11:0] addr, input bit fabric_down = 1'b0);
    logic [31:0] rdata;
    apb_access(1'b0, addr, 32'h0, rdata, fabric_down);
  endtask

  task automatic apb_write(input logic [11:0] addr, input logic [31:0] wdata);
    logic [31:0] rdata;
    apb_access(1'b1, addr, wdata, rdata);
  endtask

  task automatic read_status(output logic [31:0] status);
    apb_access(1'b0, ADDR_STATUS, 32'h0, status);
  endtask

  task automatic wait_synced();
    logic [31:0] status;
    for (int attempt = 0; attempt < 20; attempt++) begin
      read_status(status);
      if (status[1]) fail("STATUS.fabric_reset is 1 with the fabric running");
      if (status[0]) return;
    end
    fail("STATUS.settings_synced stayed 0 after a settings change");
  endtask

  task automatic read_counters();
    for (int p = 0; p < PORTS; p++) begin
      apb_read(ADDR_ACCEPTED + 12'(4 * p));
    end
    for (int s = 0; s < SLICES; s++) begin
      apb_read(ADDR_DELIVERED + 12'(4 * s));
    end
  endtask

  // Read every counter so that no two reads in a row expect the same value
  task automatic read_counters_apart();
    int left [$];
    int previous;
    int pick;
    for (int i = 0; i < PORTS + SLICES; i++) begin
      left.push_back(i);
    end
    previous = -1;
    while (left.size() != 0) begin
      pick = 0;
      foreach (left[i]) begin
        if (previous < 0 || model.counter(left[i]) != model.counter(previous)) begin
          pick = i;
          break;
        end
      end
      previous = left[pick];
      left.delete(pick);
      apb_read(previous < PORTS ? ADDR_ACCEPTED + 12'(4 * previous) : ADDR_DELIVERED + 12'(4 * (previous - PORTS)));
    end
  endtask

  // Enable ports before the write and forbid credits on disabled ones once the fabric holds the mask
  task automatic set_port_enable(logic [7:0] mask);
    for (int p = 0; p < PORTS; p++) begin
      if (mask[p]) begin
        credit_forbidden[p] = 1'b0;
      end
    end
    apb_write(ADDR_PORT_ENABLE, {24'h0, mask});
    wait_synced();
    for (int p = 0; p < PORTS; p++) begin
      if (!mask[p]) begin
        credit_forbidden[p] = 1'b1;
      end
    end
    note($sformatf("PORT_ENABLE 0x%02h held by the fabric", mask));
  endtask

  // Traffic control
  task automatic traffic(int rate, logic [SLICES-1:0] slices, int budget = -1);
    for (int p = 0; p < PORTS; p++) begin
      cluster_rate[p] = rate;
      cluster_slices[p] = slices;
      cluster_budget[p] = budget;
    end
  endtask

  task automatic stop_traffic();
    traffic(0, '1, 0);
  endtask

  task automatic set_l2_delay(int low, int high);
    for (int s = 0; s < SLICES; s++) begin
      l2_delay_min[s] = low;
      l2_delay_max[s] = high;
    end
  endtask

  function automatic bit senders_idle();
    for (int p = 0; p < PORTS; p++) begin
      if (cluster_pending[p].size() != 0) begin
        return 1'b0;
      end
      if (cluster_rate[p] > 0 && cluster_budget[p] != 0 && !credit_forbidden[p]) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  function automatic bit l2_idle();
    for (int s = 0; s < SLICES; s++) begin
      if (l2_held[s] != 0 || l2_owed[s] != 0) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  task automatic wait_drained(int timeout, string what);
    int waited;
    waited = 0;
    while (!(senders_idle() && model.outstanding() == 0 && l2_idle())) begin
      cycles(1);
      waited++;
      if (waited > timeout) begin
        fail($sformatf("%s: not drained after %0d cycles (%0d flits in flight)", what, timeout,
                       model.outstanding()));
      end
    end
  endtask

  task automatic wait_pending_sent(int timeout, string what);
    int waited;
    waited = 0;
    while (!senders_idle()) begin
      cycles(1);
      waited++;
      if (waited > timeout) begin
        fail($sformatf("%s: clusters still hold flits to send after %0d cycles", what, timeout));
      end
    end
  endtask

  // Every enabled cluster must hold all its credits once the fabric is quiet
  task automatic check_settled(string what);
    cycles(30);
    for (int p = 0; p < PORTS; p++) begin
      if (!credit_forbidden[p] && cluster_credits[p] != CLUSTER_CREDITS) begin
        fail($sformatf("%s: cluster %0d holds %0d credits when quiet", what, p, cluster_credits[p]));
      end
    end
    for (int s = 0; s < SLICES; s++) begin
      if (l2_sent[s] - l2_received[s] != L2_CREDITS) begin
        fail($sformatf("%s: slice %0d holds %0d L2 credits when quiet", what, s, l2_sent[s] - l2_received[s]));
      end
    end
  endtask

  // Fill one slice with its L2 credits withheld, so that the L2 takes 8 flits and the slice its credit count
  task automatic fill_slice(int s, logic [PORTS-1:0] senders, int extra);
    int total;
    int port;
    total = L2_CREDITS + model.slice_credits + extra;
    port = 0;
    l2_withhold[s] = 1'b1;
    for (int i = 0; i < total; i++) begin
      while (!senders[port]) begin
        port = (port + 1) % PORTS;
      end
      cluster_pending[port].push_back(make_flit(port, s));
      port = (port + 1) % PORTS;
    end
    wait_pending_sent(600, $sformatf("fill slice %0d", s));
    cycles(40);
  endtask

  // Check the L2 and ingress credit counts by filling each slice with its L2 credits withheld
  task automatic check_link_credits(string what, int only_port = -1);
    longint received_before;
    longint sent_before [PORTS];
    longint credits_before [PORTS];
    longint queued;
    logic [PORTS-1:0] senders;
    for (int p = 0; p < PORTS; p++) begin
      senders[p] = only_port < 0 ? !credit_forbidden[p] : (p == only_port);
    end
    for (int s = 0; s < SLICES; s++) begin
      received_before = l2_received[s];
      for (int p = 0; p < PORTS; p++) begin
        sent_before[p] = sent_total[p];
        credits_before[p] = credits_total[p];
      end
      fill_slice(s, senders, 2);
      if (l2_received[s] - received_before != L2_CREDITS) begin
        fail($sformatf("%s: slice %0d sent %0d flits on %0d L2 credits", what, s, l2_received[s] - received_before,
                       L2_CREDITS));
      end
      queued = 0;
      for (int p = 0; p < PORTS; p++) begin
        queued += (sent_total[p] - sent_before[p]) - (credits_total[p] - credits_before[p]);
      end
      if (queued != 2) begin
        fail($sformatf("%s: slice %0d took %0d flits with its L2 credits withheld, expected %0d", what, s,
                       L2_CREDITS + model.slice_credits + 2 - queued, L2_CREDITS + model.slice_credits));
      end
      l2_withhold[s] = 1'b0;
      wait_drained(1000, what);
    end
    note($sformatf("%s: every slice took %0d L2 and %0d ingress credits", what, L2_CREDITS, model.slice_credits));
  endtask

  // Resets
  task automatic assert_fabric_reset();
    @(negedge clk);
    #0.1;
    rst_n = 1'b0;
  endtask

  task automatic release_fabric_reset();
    @(negedge clk);
    #0.1;
    rst_n = 1'b1;
  endtask

  // Link outputs just before the last short pulse
  logic [PORTS-1:0] fall_credit;
  logic [SLICES-1:0] fall_valid;

  // Drop rst_n for one clk period from now, so that exactly one clk edge falls inside the pulse
  // Both ends are kept at least a picosecond off every clk edge, because a change on an edge would race the flops.
  task automatic short_fabric_reset(output int phase_ps, output int width_ps);
    int period_ps;
    int high_ps;
    int longest_ps;
    period_ps = int'((clk_high_ns + clk_low_ns) * 1000.0);
    high_ps = int'(clk_high_ns * 1000.0);
    phase_ps = int'(($realtime - clk_rise_time) * 1000.0);
    while (phase_ps <= 0 || phase_ps == high_ps || phase_ps >= period_ps) begin
      #0.001;
      phase_ps = int'(($realtime - clk_rise_time) * 1000.0);
    end

    // End the pulse before the second clk edge and off the falling edge between
    longest_ps = 2 * period_ps - 1 - phase_ps;
    if (longest_ps > period_ps + 50) begin
      longest_ps = period_ps + 50;
    end
    width_ps = $urandom_range(longest_ps, period_ps);
    if (phase_ps + width_ps == period_ps + high_ps) begin
      width_ps += (width_ps < longest_ps) ? 1 : -1;
    end

    // Record the link outputs and drop rst_n
    for (int p = 0; p < PORTS; p++) begin
      fall_credit[p] = in_credit[p];
    end
    for (int s = 0; s < SLICES; s++) begin
      fall_valid[s] = out_valid[s];
    end
    rst_n = 1'b0;
    #(real'(width_ps) / 1000.0);
    rst_n = 1'b1;
  endtask

  // Wait for the initial credits after a short pulse, and check that the bench saw the pulse
  task automatic wait_short_restart(string what, int checked_before, longint fall_before);
    wait_initial_credits(what);
    if (fall_cycle == fall_before) begin
      fail($sformatf("%s: the link partners missed the rst_n pulse", what));
    end
    if (quiet_edges_checked - checked_before != 4) begin
      fail($sformatf("%s: %0d edges checked after the rise, expected 4", what, quiet_edges_checked - checked_before));
    end
  endtask

  // Pulse rst_n at a random phase of clk and wait for the restart
  task automatic short_reset_pulse(string what, output int phase_ps, output int width_ps);
    int checked_before;
    longint fall_before;
    checked_before = quiet_edges_checked;
    fall_before = fall_cycle;
    @(posedge clk);
    #(real'($urandom_range(int'((clk_high_ns + clk_low_ns) * 1000.0) - 1, 1)) / 1000.0);
    short_fabric_reset(phase_ps, width_ps);
    wait_short_restart(what, checked_before, fall_before);
  endtask

  task automatic wait_initial_credits(string what);
    int waited;
    bit complete;
    waited = 0;
    do begin
      cycles(1);
      waited++;
      complete = 1'b1;
      for (int p = 0; p < PORTS; p++) begin
        if (!credit_forbidden[p] && credits_since_reset[p] < CLUSTER_CREDITS) begin
          complete = 1'b0;
        end
      end
      for (int s = 0; s < SLICES; s++) begin
        if (!l2_initial_done[s] || l2_owed[s] != 0) begin
          complete = 1'b0;
        end
      end
      if (waited > 200 + l2_initial_extra) begin
        fail($sformatf("%s: initial credits incomplete %0d cycles after rst_n rose", what, waited));
      end
    end while (!complete);
    for (int p = 0; p < PORTS; p++) begin
      if (credit_forbidden[p] && credits_since_reset[p] != 0) begin
        fail($sformatf("%s: disabled port %0d returned initial credits", what, p));
      end
    end
  endtask

  task automatic start_up(int l2_extra = 0);
    l2_initial_extra = l2_extra;
    rst_n = 1'b0;
    presetn = 1'b0;
    repeat (20) @(negedge clk);
    @(negedge pclk);
    presetn = 1'b1;
    cycles(6);
    release_fabric_reset();
    wait_initial_credits("start-up");
    note("start-up complete, every link holds its initial credits");
  endtask

  task automatic finish_run();
    stop_traffic();
    for (int s = 0; s < SLICES; s++) begin
      l2_withhold[s] = 1'b0;
    end
    wait_drained(3000, "final drain");
    check_settled("end of run");
    read_counters();
    if (model.flushed == 0) begin
      note($sformatf("%0d flits delivered, counters match", delivered_total));
    end else begin
      note($sformatf("%0d flits delivered, %0d dropped by fabric resets, counters match", delivered_total,
                     model.flushed));
    end
    $display("FIGURE cycles %0d", cycle);
    $display("BENCH PASS");
    $finish;
  endtask

  // Uniform load on all ports
  task automatic test_workload();
    longint start;
    longint window;
    start_up();
    set_l2_delay(1, 1);
    traffic(100, '1);
    note("uniform load on all eight ports");
    cycles(1000);
    window = 12000;
    start = delivered_total;
    cycles(int'(window));
    $display("FIGURE flits_per_cycle %0.3f", real'(delivered_total - start) / real'(window));
    finish_run();
  endtask

  // Latency without contention
  task automatic test_latency();
    longint worst_accept;
    longint worst_credit;
    longint credits_before;
    longint value;
    int waited;
    logic [PORTS-1:0] everyone;
    start_up();
    set_l2_delay(1, 1);

    // Measure accept to slice port for every port and slice
    worst_accept = 0;
    for (int p = 0; p < PORTS; p++) begin
      for (int s = 0; s < SLICES; s++) begin
        cluster_pending[p].push_back(make_flit(p, s));
        wait_drained(200, $sformatf("single flit port %0d slice %0d", p, s));
        if (l2_latency[s] > worst_accept) begin
          worst_accept = l2_latency[s];
        end
        cycles(4);
      end
    end
    note($sformatf("accept to slice port: worst %0d cycles", worst_accept));

    // Measure credit return from a full slice for every slice and port
    everyone = '1;
    worst_credit = 0;
    for (int s = 0; s < SLICES; s++) begin
      fill_slice(s, everyone, 0);
      for (int p = 0; p < PORTS; p++) begin
        if (cluster_credits[p] != CLUSTER_CREDITS) begin
          fail($sformatf("slice %0d full: cluster %0d holds %0d credits", s, p, cluster_credits[p]));
        end
      end
      for (int p = 0; p < PORTS; p++) begin
        cluster_pending[p].push_back(make_flit(p, s));
        cycles(12);
        if (cluster_credits[p] != CLUSTER_CREDITS - 1) begin
          fail($sformatf("slice %0d took a flit beyond its %0d credits from port %0d", s, model.slice_credits, p));
        end
        credits_before = credits_total[p];
        l2_mark[s] = -1;
        l2_release[s] = 1;
        waited = 0;
        while (credits_total[p] == credits_before) begin
          cycles(1);
          waited++;
          if (waited > 100) fail($sformatf("port %0d got no credit after slice %0d drained", p, s));
        end
        if (l2_mark[s] < 0) fail($sformatf("port %0d got its credit before slice %0d drained", p, s));
        value = last_credit_cycle[p] - (l2_mark[s] - 1);
        if (value > worst_credit) begin
          worst_credit = value;
        end
        cycles(4);
      end
      l2_withhold[s] = 1'b0;
      wait_drained(1000, $sformatf("credit return slice %0d", s));
    end
    note($sformatf("credit return: worst %0d cycles", worst_credit));
    $display("FIGURE accept_to_port_cycles %0d", worst_accept);
    $display("FIGURE credit_return_cycles %0d", worst_credit);
    finish_run();
  endtask

  // All ports into one slice, and flits for idle slices behind them
  task automatic test_hotspot();
    longint start;
    int waited;
    start_up();
    set_l2_delay(1, 1);
    for (int hot = 0; hot < SLICES; hot += 3) begin
      traffic(100, 4'(1 << hot));
      start = delivered_total;
      cycles(800);
      note($sformatf("all ports into slice %0d: %0.3f flits per cycle", hot,
                     real'(delivered_total - start) / 800.0));

      // Let credits bind so that idle-slice flits wait long in the port queues
      l2_delay_min[hot] = 30;
      l2_delay_max[hot] = 40;
      cycles(300);
      for (int idle = 0; idle < SLICES; idle++) begin
        if (idle == hot) continue;
        for (int p = 0; p < PORTS; p++) begin
          cluster_pending[p].push_back(make_flit(p, idle));
        end
        waited = 0;
        while (cluster_pending_total() != 0 || model.outstanding_to(idle) != 0) begin
          cycles(1);
          waited++;
          if (waited > 2000) begin
            fail($sformatf("flits for idle slice %0d behind hot slice %0d not delivered (%0d left)", idle, hot,
                           model.outstanding_to(idle)));
          end
        end
        note($sformatf("flits for idle slice %0d delivered %0d cycles after queueing behind slice %0d", idle,
                       waited, hot));
        cycles(20);
      end
      stop_traffic();
      set_l2_delay(1, 1);
      wait_drained(3000, $sformatf("hotspot slice %0d", hot));
      cycles(20);
    end

    // Spend every credit of each slice in bursts that land beside reads
    for (int s = 0; s < SLICES; s++) begin
      spend_slice_credits(s, 24);
    end
    finish_run();
  endtask

  // Feed one slice from every port while its L2 returns one credit per cycle, so that each read takes the head
  // bank out of bank select while a burst of BANKS - 1 fills the others. Once the ingress has spent all its
  // credits, return BANKS - 1 of them and land a last burst with the L2 stopped.
  task automatic spend_slice_credits(int s, int reads);
    longint received_before;
    int bursts_before;
    int total;
    int port;
    int waiting;

    // Let the L2 take and hold its eight flits
    l2_withhold[s] = 1'b1;
    received_before = l2_received[s];
    for (int i = 0; i < L2_CREDITS; i++) begin
      cluster_pending[i % PORTS].push_back(make_flit(i % PORTS, s));
    end
    wait_pending_sent(100, $sformatf("L2 fill of slice %0d", s));
    cycles(30);
    if (l2_received[s] - received_before != L2_CREDITS) begin
      fail($sformatf("slice %0d sent %0d flits on %0d L2 credits", s, l2_received[s] - received_before, L2_CREDITS));
    end

    // Stream from every port and release one L2 credit per cycle
    received_before = l2_received[s];
    bursts_before = model.full_grants[s];
    total = model.slice_credits + reads;
    for (int i = 0; i < total; i++) begin
      cluster_pending[i % PORTS].push_back(make_flit(i % PORTS, s));
    end
    cycles(4);
    l2_release[s] = reads;
    wait_pending_sent(300, $sformatf("credit bursts into slice %0d", s));
    cycles(30);
    if (l2_received[s] - received_before != reads) begin
      fail($sformatf("slice %0d sent %0d flits on %0d returned L2 credits", s, l2_received[s] - received_before,
                     reads));
    end
    for (int p = 0; p < PORTS; p++) begin
      if (cluster_credits[p] != CLUSTER_CREDITS) begin
        fail($sformatf("slice %0d left cluster %0d with %0d credits after %0d flits on %0d credits", s, p,
                       cluster_credits[p], total, model.slice_credits + reads));
      end
    end
    if (model.credits[s] != 0 || model.outstanding_to(s) != model.slice_credits) begin
      fail($sformatf("slice %0d stream left %0d ingress credits and %0d flits in the model", s, model.credits[s],
                     model.outstanding_to(s)));
    end
    if (2 * model.max_landing * (model.full_grants[s] - bursts_before) < total) begin
      fail($sformatf("slice %0d took only %0d full bursts of %0d flits", s, model.full_grants[s] - bursts_before,
                     total));
    end
    note($sformatf("slice %0d took %0d flits in %0d bursts of %0d beside %0d reads, all %0d credits spent", s, total,
                   model.full_grants[s] - bursts_before, model.max_landing, reads, model.slice_credits));

    // Free one burst of credits, then stop the L2
    received_before = l2_received[s];
    l2_release[s] = model.max_landing;
    cycles(20);
    if (l2_received[s] - received_before != model.max_landing || l2_sent[s] != l2_received[s]) begin
      fail($sformatf("slice %0d sent %0d flits on %0d L2 credits and holds %0d more", s,
                     l2_received[s] - received_before, model.max_landing, l2_sent[s] - l2_received[s]));
    end

    // Offer one flit more than the burst, which must wait
    bursts_before = model.full_grants[s];
    for (int i = 0; i <= model.max_landing; i++) begin
      port = (s + 2 * i) % PORTS;
      cluster_pending[port].push_back(make_flit(port, s));
    end
    cycles(20);
    waiting = 0;
    for (int p = 0; p < PORTS; p++) begin
      waiting += CLUSTER_CREDITS - cluster_credits[p];
    end
    if (waiting != 1 || model.full_grants[s] - bursts_before != 1) begin
      fail($sformatf("last burst into slice %0d left %0d flits waiting after %0d full grants", s, waiting,
                     model.full_grants[s] - bursts_before));
    end
    if (l2_received[s] != received_before + model.max_landing) begin
      fail($sformatf("slice %0d sent a flit with the L2 stopped", s));
    end

    // Resume the L2 and drain in the predicted order
    l2_withhold[s] = 1'b0;
    wait_drained(1000, $sformatf("slice %0d after its last burst", s));
    note($sformatf("slice %0d held %0d flits after a last burst with the L2 stopped, all delivered in order", s,
                   model.slice_credits));
    cycles(20);
  endtask

  function automatic int cluster_pending_total();
    int total;
    total = 0;
    for (int p = 0; p < PORTS; p++) begin
      total += cluster_pending[p].size();
    end
    return total;
  endfunction

  // One port streaming to one slice
  task automatic test_stream();
    int pairs [4][2] = '{'{0, 0}, '{3, 2}, '{6, 1}, '{7, 3}};
    int port;
    int slice;
    longint first;
    start_up();
    set_l2_delay(1, 1);
    for (int i = 0; i < 4; i++) begin
      port = pairs[i][0];
      slice = pairs[i][1];
      first = cycle + 1;
      cluster_rate[port] = 100;
      cluster_slices[port] = 4'(1 << slice);
      cluster_budget[port] = 400;
      wait_pending_sent(2000, "stream");
      note($sformatf("port %0d streamed 400 flits to slice %0d at %0.3f flits per cycle", port, slice,
                     400.0 / real'(last_send_cycle[port] - first)));
      wait_drained(1000, "stream");
      cycles(10);
    end

    // Fill every slice from one port, one landing per cycle, so that bank select alone spreads the entries
    for (int i = 0; i < 4; i++) begin
      check_link_credits($sformatf("port %0d alone", pairs[i][0]), pairs[i][0]);
    end
    finish_run();
  endtask

  // L2 credits late, withheld and returned after a sweep of delays
  task automatic test_l2_credits();
    longint received_before [SLICES];
    int delays [11] = '{0, 1, 2, 3, 5, 8, 13, 20, 30, 40, 50};
    int port;
    longint sent_before [SLICES];
    longint credits_before [SLICES];

    // Fill each slice from one port while its L2 has returned only two of its initial credits, so that
    // nearly every entry lands alone after a fresh reset. The second fill leaves an idle cycle between
    // landings, so that bank select sees settled fill levels at every landing.
    for (int gap = 0; gap < 2; gap++) begin
      l2_initial_count = 2;
      start_up();
      l2_initial_count = L2_CREDITS;
      set_l2_delay(1, 1);
      for (int s = 0; s < SLICES; s++) begin
        port = 2 * s + 1;
        cluster_gap[port] = gap;
        l2_withhold[s] = 1'b1;
        sent_before[s] = sent_total[port];
        credits_before[s] = credits_total[port];
        for (int i = 0; i < 2 + model.slice_credits + 1; i++) begin
          cluster_pending[port].push_back(make_flit(port, s));
        end
      end
      wait_pending_sent(600, "fill after reset");
      cycles(40);
      for (int s = 0; s < SLICES; s++) begin
        port = 2 * s + 1;
        cluster_gap[port] = 0;
        if (l2_received[s] != 2) fail($sformatf("slice %0d sent %0d flits on 2 L2 credits", s, l2_received[s]));
        if ((sent_total[port] - sent_before[s]) - (credits_total[port] - credits_before[s]) != 1) begin
          fail($sformatf("slice %0d took %0d flits from port %0d, expected %0d", s,
                         sent_total[port] - sent_before[s] - 1, port, 2 + model.slice_credits));
        end
        l2_withhold[s] = 1'b0;
        l2_owed[s] += L2_CREDITS - 2;
      end
      wait_drained(1000, "fill after reset");
      note($sformatf("every slice filled from one port on two L2 credits, one flit every %0d cycles", gap + 1));
    end

    // Send at once after reset while the L2 holds its credits back for 100 cycles
    for (int p = 0; p < PORTS; p++) begin
      for (int i = 0; i < 4; i++) begin
        cluster_pending[p].push_back(make_flit(p, (p + i) % SLICES));
      end
    end
    start_up(100 - FIRST_CREDIT_EDGE);
    set_l2_delay(1, 1);
    wait_drained(400, "late initial L2 credits");
    note("flits sent before the initial L2 credits delivered");

    // Withhold every L2 credit, then release
    for (int s = 0; s < SLICES; s++) begin
      l2_withhold[s] = 1'b1;
      received_before[s] = l2_received[s];
    end
    traffic(100, '1, 24);
    wait_pending_sent(1000, "withheld");
    cycles(300);
    for (int s = 0; s < SLICES; s++) begin
      if (l2_received[s] - received_before[s] != L2_CREDITS) begin
        fail($sformatf("slice %0d sent %0d flits with %0d L2 credits", s, l2_received[s] - received_before[s],
                       L2_CREDITS));
      end
      l2_withhold[s] = 1'b0;
    end
    wait_drained(1000, "withheld");
    note("withheld L2 credits released, all delivered");

    // Sweep the credit delay with idle gaps longer than the credit tail
    foreach (delays[i]) begin
      set_l2_delay(delays[i], delays[i]);
      for (int s = 0; s < SLICES; s++) begin
        for (int n = 0; n < 12; n++) begin
          cluster_pending[(s * 3 + n) % PORTS].push_back(make_flit((s * 3 + n) % PORTS, s));
        end
      end
      wait_drained(2000, $sformatf("L2 credit delay %0d", delays[i]));
      cycles(delays[i] + 60);
    end
    note("L2 credit delay swept from 0 to 50 cycles");

    // Random delays under load
    set_l2_delay(0, 50);
    traffic(30, '1);
    cycles(1500);
    finish_run();
  endtask

  // Register access, counters and port enable
  task automatic test_apb();
    logic [31:0] rdata;
    logic [11:0] unmapped [26] = '{12'h00C, 12'h010, 12'h0FC, 12'h0F8, 12'h130, 12'h134, 12'h13C, 12'h140, 12'h1FC,
                                   12'h500, 12'h800, 12'hFFC, 12'h001, 12'h002, 12'h003, 12'h005, 12'h00B, 12'h101,
                                   12'h102, 12'h107, 12'h11F, 12'h121, 12'h12E, 12'h133, 12'h903, 12'hFFF};
    logic [PORTS-1:0] others;
    start_up();
    set_l2_delay(1, 1);

    // Identification, enable, status
    apb_read(ADDR_ID);
    apb_read(ADDR_PORT_ENABLE);
    read_status(rdata);
    if (rdata[1:0] != 2'b01) fail($sformatf("STATUS reads 0x%08h after start-up, expected 0x1", rdata));
    read_counters();

    // Unmapped addresses and read-only registers
    foreach (unmapped[i]) begin
      apb_read(unmapped[i]);
      apb_write(unmapped[i], 32'hFFFF_FFFF);
    end
    apb_write(ADDR_ID, 32'h1234_5678);
    apb_write(ADDR_STATUS, 32'hFFFF_FFFF);
    apb_write(ADDR_ACCEPTED + 12'h4, 32'h0000_0100);
    apb_write(ADDR_DELIVERED + 12'hC, 32'h0000_0100);
    apb_read(ADDR_ID);
    apb_read(ADDR_PORT_ENABLE);
    read_counters();
    set_port_enable(8'h5A);
    apb_write(ADDR_PORT_ENABLE, 32'hFFFF_FF3C);
    apb_read(ADDR_PORT_ENABLE);
    wait_synced();
    set_port_enable(8'hFF);
    note("register map checked");

    // Write twice before the first settings word is acknowledged, so the later word must win
    traffic(40, '1);
    cycles(100);
    apb_write(ADDR_PORT_ENABLE, 32'h0000_000F);
    apb_write(ADDR_PORT_ENABLE, 32'h0000_00F0);
    wait_synced();
    for (int p = 0; p < 4; p++) begin
      credit_forbidden[p] = 1'b1;
    end
    cycles(300);
    for (int p = 0; p < 4; p++) begin
      if (cluster_credits[p] != 0) fail($sformatf("port %0d still returns credits after PORT_ENABLE 0xF0", p));
    end
    set_port_enable(8'hFF);
    stop_traffic();
    wait_drained(1000, "back-to-back writes");
    note("back-to-back PORT_ENABLE writes: the later word is held by the fabric");

    // Counters under traffic and when quiet
    traffic(50, '1);
    for (int i = 0; i < 3; i++) begin
      cycles(200);
      read_counters();
    end
    stop_traffic();
    wait_drained(1000, "counters");
    read_counters();
    note("counters match under traffic and when quiet");

    // Slow clk to its 10 ns shift period, so that a snapshot takes longer than a pclk cycle to cross
    set_clk_period(10.0);
    cycles(2);
    for (int p = 0; p < PORTS; p++) begin
      for (int i = 0; i <= p; i++) begin
        cluster_pending[p].push_back(make_flit(p, (p + i) % SLICES));
      end
    end
    wait_drained(1000, "counters at a slow clk");
    read_counters_apart();
    set_clk_period(period_ns);
    cycles(2);
    note("counters read exactly with clk slower than pclk");

    // Disable port 3 while it holds two credits and two flits wait in its queue
    others = 8'hF7;
    fill_slice(0, others, 0);
    cluster_pending[3].push_back(make_flit(3, 0));
    cluster_pending[3].push_back(make_flit(3, 0));
    cycles(12);
    if (cluster_credits[3] != 2) fail($sformatf("cluster 3 holds %0d credits, expected 2", cluster_credits[3]));
    set_port_enable(8'hF7);
    cluster_pending[3].push_back(make_flit(3, 1));
    cluster_pending[3].push_back(make_flit(3, 2));
    cycles(12);
    if (cluster_credits[3] != 0) fail($sformatf("cluster 3 holds %0d credits, expected 0", cluster_credits[3]));
    l2_withhold[0] = 1'b0;
    wait_drained(1000, "port 3 disabled");
    cycles(50);
    if (cluster_credits[3] != 0) fail("disabled port 3 returned credits");
    set_port_enable(8'hFF);
    cycles(40);
    if (cluster_credits[3] != CLUSTER_CREDITS) begin
      fail($sformatf("cluster 3 holds %0d credits after enable, expected %0d", cluster_credits[3], CLUSTER_CREDITS));
    end
    note("port 3 returned exactly its four held credits on enable");

    // Disable port 6 in mid-traffic
    traffic(60, '1);
    cycles(200);
    set_port_enable(8'hBF);
    cycles(300);
    if (cluster_credits[6] != 0) fail($sformatf("disabled port 6 left cluster 6 with %0d credits", cluster_credits[6]));
    read_counters();
    set_port_enable(8'hFF);
    cycles(300);
    read_counters();
    finish_run();
  endtask

  // Counter read that rst_n interrupts between request and acknowledge
  task automatic reset_during_counter_read(int index);
    logic [31:0] rdata;
    bit error;
    int waits;
    fork
      apb_transfer(1'b0, ADDR_ACCEPTED + 12'(4 * index), 32'h0, rdata, error, waits);
      begin
        wait (apb_psel && apb_penable);
        @(posedge pclk);
        #1.0;
        rst_n = 1'b0;
      end
    join
    if (!error || rdata != 0) begin
      fail($sformatf("counter read cut by rst_n gave 0x%08h, pslverr %0d", rdata, error));
    end
    note($sformatf("counter read cut by rst_n ended with pslverr after %0d wait states", waits));
  endtask

  // Release rst_n just after a pclk edge, then read a counter in the next pclk cycle
  task automatic release_with_counter_read();
    @(posedge pclk);
    @(negedge clk);
    #0.1;
    rst_n = 1'b1;
    apb_read(ADDR_ACCEPTED, 1'b1);
    note("counter read in the first pclk cycle after rst_n ended with pslverr");
  endtask

  // rst_n alone in mid-traffic
  task automatic test_fabric_reset();
    logic [31:0] status;
    start_up();
    set_l2_delay(1, 3);
    partner_spread = 1'b1;

    // After one mask write, with port 6 and slice 3 idle
    traffic(50, '1);
    cycles(500);
    cluster_rate[6] = 0;
    for (int p = 0; p < PORTS; p++) begin
      cluster_slices[p] = 4'b0111;
    end
    set_port_enable(8'hDF);
    cycles(300);
    if (model.outstanding_to(3) != 0) fail("slice 3 still busy before the reset");
    reset_noise = 1'b1;
    assert_fabric_reset();
    cycles(4);
    for (int p = 0; p < PORTS; p++) begin
      if (p != 5 && p != 6) begin
        cluster_pending[p].push_back(make_flit(p, p % 3));
      end
    end
    repeat (4) @(posedge pclk);
    read_status(status);
    if (!status[1]) fail($sformatf("STATUS reads 0x%08h with rst_n asserted", status));
    apb_read(ADDR_DELIVERED, 1'b1);
    reset_noise = 1'b0;
    release_fabric_reset();
    wait_initial_credits("rst_n after one mask write");
    cycles(40);
    apb_read(ADDR_ACCEPTED + 12'(4 * 6));
    apb_read(ADDR_DELIVERED + 12'(4 * 3));
    apb_read(ADDR_PORT_ENABLE);
    wait_synced();
    cycles(300);
    if (cluster_credits[5] != 0) fail("disabled port 5 returned credits after rst_n");
    stop_traffic();
    wait_drained(1000, "rst_n after one mask write");
    read_counters();
    check_link_credits("rst_n after one mask write");
    set_port_enable(8'hFF);
    cycles(40);
    if (cluster_credits[5] != CLUSTER_CREDITS) fail("port 5 did not return its initial credits on enable");
    note("rst_n after one mask write: mask kept, counters cleared, credits restored");

    // After two mask writes, cutting a counter read
    traffic(50, '1);
    set_port_enable(8'h7F);
    set_port_enable(8'hBF);
    cycles(200);
    reset_during_counter_read(2);
    cycles(20);
    release_with_counter_read();
    wait_initial_credits("rst_n after two mask writes");
    apb_read(ADDR_PORT_ENABLE);
    wait_synced();
    cycles(300);
    if (cluster_credits[6] != 0) fail("disabled port 6 returned credits after rst_n");
    stop_traffic();
    wait_drained(1000, "rst_n after two mask writes");
    read_counters();
    set_port_enable(8'hFF);
    cycles(40);
    if (cluster_credits[6] != CLUSTER_CREDITS) fail("port 6 did not return its initial credits on enable");
    note("rst_n after two mask writes: mask kept, counters cleared, credits restored");

    // While the L2 holds flits and the slices are full
    traffic(50, '1);
    cycles(100);
    for (int s = 0; s < SLICES; s++) begin
      l2_withhold[s] = 1'b1;
    end
    cycles(150);
    assert_fabric_reset();
    cycles(2);
    for (int s = 0; s < SLICES; s++) begin
      l2_withhold[s] = 1'b0;
    end

    // Return the initial L2 credits from the 5th edge, the earliest the slice must take them
    l2_initial_extra = 5 - FIRST_CREDIT_EDGE;
    cycles(18);
    release_fabric_reset();
    wait_initial_credits("rst_n with full slices");
    l2_initial_extra = 0;
    cycles(200);
    stop_traffic();
    wait_drained(1000, "rst_n with full slices");
    read_counters();
    check_link_credits("rst_n with full slices");

    // Pulses of one clk period, with every partner out of reset at edge 1
    partner_spread = 1'b0;
    short_reset_traffic();
    short_reset_settings();
    short_reset_full_queues();
    finish_run();
  endtask

  // presetn alone in mid-traffic
  task automatic presetn_in_traffic(logic [11:0] first_addr);
    longint delivered_before;
    longint credits_before [PORTS];
    logic [31:0] rdata;
    bit error;
    int waits;
    logic [31:0] fixed;
    int index;
    delivered_before = delivered_total;
    @(negedge pclk);
    #2.3;
    presetn = 1'b0;
    model.apb_reset();
    repeat (6) @(posedge pclk);
    if (delivered_total == delivered_before) fail("traffic stopped while presetn was asserted");

    // Release just after a pclk edge and start a transfer in the next pclk cycle
    @(posedge pclk);
    #1.3;
    presetn = 1'b1;
    for (int p = 0; p < PORTS; p++) begin
      credit_forbidden[p] = 1'b0;
      credits_before[p] = credits_total[p];
    end
    void'(model.decode(1'b0, first_addr, fixed, index));
    apb_transfer(1'b0, first_addr, 32'h0, rdata, error, waits);
    if (error || rdata != fixed || waits == 0) begin
      fail($sformatf("read of 0x%03h right after presetn gave 0x%08h, pslverr %0d, %0d wait states", first_addr, rdata,
                     error, waits));
    end
    note($sformatf("read of 0x%03h right after presetn completed after %0d wait states", first_addr, waits));
    apb_read(ADDR_PORT_ENABLE);
    wait_synced();
    cycles(200);
    for (int p = 0; p < PORTS; p++) begin
      if (credits_total[p] == credits_before[p]) fail($sformatf("port %0d returned no credit after presetn", p));
    end
  endtask

  task automatic test_apb_reset();
    start_up();
    set_l2_delay(1, 3);
    traffic(60, '1);
    cycles(200);

    // After one mask write
    set_port_enable(8'hFB);
    cycles(200);
    if (cluster_credits[2] != 0) fail("disabled port 2 kept credits");
    presetn_in_traffic(ADDR_PORT_ENABLE);
    note("presetn after one mask write: port 2 enabled again by the resent word");

    // After two mask writes
    set_port_enable(8'h7F);
    set_port_enable(8'hBF);
    cycles(200);
    presetn_in_traffic(ADDR_ID);
    note("presetn after two mask writes: port 6 enabled again by the resent word");
    cycles(200);
    finish_run();
  endtask

  // Idle stretch with clocks running
  task automatic test_idle();
    int waited;
    start_up();
    set_l2_delay(1, 1);
    for (int p = 0; p < PORTS; p++) begin
      cluster_pending[p].push_back(make_flit(p, p % SLICES));
      cluster_pending[p].push_back(make_flit(p, (p + 1) % SLICES));
    end
    wait_drained(300, "before idle");
    cycles(50);
    $display("FIGURE idle_start_ns %0.3f", $realtime);
    cycles(3000);
    $display("FIGURE idle_end_ns %0.3f", $realtime);
    for (int p = 0; p < PORTS; p++) begin
      cluster_pending[p].push_back(make_flit(p, (p + 2) % SLICES));
    end
    wait_drained(300, "after idle");
    note("idle stretch done, fabric wakes for new flits");

    // Hold flits for sleeping slices behind a head that waits for a full slice, on every port, queue entry
    // and slice
    for (int blocked = 0; blocked < SLICES; blocked++) begin
      fill_slice(blocked, '1, 0);
      for (int p = 0; p < PORTS; p++) begin
        for (int round = 0; round < CLUSTER_CREDITS; round++) begin
          cluster_pending[p].push_back(make_flit(p, blocked));
          cluster_pending[p].push_back(make_flit(p, (blocked + 1 + round % 3) % SLICES));
          cluster_pending[p].push_back(make_flit(p, (blocked + 1 + (round + 1) % 3) % SLICES));
          cycles(20);
          l2_release[blocked] = 1;
          waited = 0;
          while (cluster_pending[p].size() != 0 || model.outstanding() != model.outstanding_to(blocked)) begin
            cycles(1);
            waited++;
            if (waited > 100) fail($sformatf("flits behind a blocked head on port %0d not delivered", p));
          end
        end
      end
      l2_withhold[blocked] = 1'b0;
      wait_drained(1000, "behind a blocked head");
    end
    note("sleeping slices woke for flits held behind a blocked head");
    finish_run();
  endtask

  // Single flits with gaps, and queues drained and refilled
  task automatic test_single();
    logic [PORTS-1:0] others;
    set_l2_delay(1, 1);
    start_up();
    for (int p = 0; p < PORTS; p++) begin
      for (int s = 0; s < SLICES; s++) begin
        cluster_pending[p].push_back(make_flit(p, s));
        wait_drained(200, "single flit");
        cycles(12);
      end
    end
    note("one delivery per single flit on every port and slice");

    // Fill a port queue behind a full slice, drain it, refill at once
    for (int p = 0; p < PORTS; p += 3) begin
      others = ~(8'(1) << p);
      fill_slice((p + 1) % SLICES, others, 0);
      for (int i = 0; i < CLUSTER_CREDITS; i++) begin
        cluster_pending[p].push_back(make_flit(p, (p + 1) % SLICES));
      end
      cycles(12);
      if (cluster_credits[p] != 0) fail($sformatf("cluster %0d holds %0d credits with its queue full", p,
                                                 cluster_credits[p]));
      for (int i = 0; i < CLUSTER_CREDITS; i++) begin
        cluster_pending[p].push_back(make_flit(p, (p + 2 + i) % SLICES));
      end
      l2_withhold[(p + 1) % SLICES] = 1'b0;
      wait_drained(1000, "queue refill");
      cycles(12);
    end

    // Bursts of four with gaps on every port
    for (int round = 0; round < 6; round++) begin
      for (int p = 0; p < PORTS; p++) begin
        for (int i = 0; i < CLUSTER_CREDITS; i++) begin
          cluster_pending[p].push_back(make_flit(p, pick_slice(4'($urandom_range(15, 1)))));
        end
      end
      wait_drained(500, "bursts");
      cycles(15);
    end
    note("queues drained and refilled without loss or repeat");
    cycles(200);
    finish_run();
  endtask

  // Random traffic, back-pressure and port enables
  task automatic test_random();
    int rates [4] = '{0, 20, 50, 100};
    int delays [4] = '{0, 2, 10, 40};
    logic [7:0] mask;
    start_up();
    for (int phase = 0; phase < 12; phase++) begin
      for (int p = 0; p < PORTS; p++) begin
        cluster_rate[p] = rates[$urandom_range(3, 0)];
        cluster_slices[p] = $urandom_range(1, 0) ? 4'hF : 4'($urandom_range(15, 1));
        cluster_budget[p] = -1;
      end
      for (int s = 0; s < SLICES; s++) begin
        l2_delay_min[s] = 0;
        l2_delay_max[s] = delays[$urandom_range(3, 0)];
        l2_withhold[s] = ($urandom_range(4, 0) == 0);
      end
      if (phase % 3 == 1) begin
        mask = 8'($urandom_range(255, 1));
        set_port_enable(mask);
      end
      note($sformatf("phase %0d, %0d flits in flight", phase, model.outstanding()));
      cycles(400);
    end
    for (int s = 0; s < SLICES; s++) begin
      l2_withhold[s] = 1'b0;
    end
    set_port_enable(8'hFF);
    stop_traffic();
    set_l2_delay(1, 1);
    wait_drained(3000, "random");
    check_link_credits("random");
    finish_run();
  endtask

  // Scan shift with random contents, then a full reset
  task automatic test_scan_reset();
    start_up();
    set_l2_delay(1, 2);
    traffic(50, '1);
    cycles(400);
    stop_traffic();
    wait_drained(1000, "before scan");
    read_counters();

    // Shift random data with traffic stopped
    // The design's assertions stay off until the reset has reached every register, since the shifted state is arbitrary.
    ignore_outputs = 1'b1;
    $assertoff;
    scan_en = 1'b1;
    for (int i = 0; i < 200; i++) begin
      for (int word = 0; word < SCAN_CHAINS; word += 32) begin
        scan_in[word +: 32] = $urandom;
      end
      cycles(1);
    end
    scan_en = 1'b0;
    scan_in = '0;
    cycles(3);

    // Reset both domains, since the shift also reaches the APB registers
    rst_n = 1'b0;
    presetn = 1'b0;
    model.apb_reset();
    cycles(2);
    ignore_outputs = 1'b0;
    cycles(18);
    $asserton;
    @(negedge pclk);
    presetn = 1'b1;
    cycles(4);
    release_fabric_reset();
    wait_initial_credits("after scan");
    cycles(40);
    apb_read(ADDR_ACCEPTED);
    read_counters();
    note("counters restart at 0 after the scan shift");
    traffic(50, '1);
    cycles(300);
    stop_traffic();
    wait_drained(1000, "after scan");
    check_link_credits("after scan");
    finish_run();
  endtask

  // rst_n pulses of one clk period under full load
  task automatic short_reset_traffic();
    logic [PORTS-1:0] credit_seen;
    logic [SLICES-1:0] valid_seen;
    int phase_ps;
    int width_ps;
    set_l2_delay(1, 1);
    traffic(100, '1);
    credit_seen = '0;
    valid_seen = '0;
    for (int pulse = 0; pulse < SHORT_PULSES; pulse++) begin
      cycles($urandom_range(400, 150));
      short_reset_pulse($sformatf("short rst_n %0d", pulse), phase_ps, width_ps);
      credit_seen |= fall_credit;
      valid_seen |= fall_valid;
      note({$sformatf("pulse %0d: %0d ps wide, %0d ps after a clk edge, %0d credits and %0d valids high at the fall, ",
                      pulse, width_ps, phase_ps, $countones(fall_credit), $countones(fall_valid)),
            $sformatf("edges 1 to 4 quiet, first credit at edge %0d", first_credit_edge)});
    end

    // Every link output must have been high at some fall for the pulses to mean anything
    if (credit_seen != '1 || valid_seen != '1) begin
      fail($sformatf("credits 0x%02h and valids 0x%01h were high at the falls, expected every one", credit_seen,
                     valid_seen));
    end
    stop_traffic();
    wait_drained(3000, "short rst_n");
    read_counters();
    check_link_credits("short rst_n");
  endtask

  // Settings word after rst_n pulses of one clk period
  task automatic short_reset_settings();
    int phase_ps;
    int width_ps;
    int delay_ps;
    int words;
    bit odd;
    string parity;
    int checked_before;
    longint fall_before;
    set_l2_delay(1, 1);
    words = 1;

    // Pulse with 0xFB held by the fabric and no traffic
    set_port_enable(8'hFB);
    words++;
    for (int pulse = 0; pulse < SETTINGS_PULSES; pulse++) begin
      wait_synced();
      cycles($urandom_range(40, 0));
      short_reset_pulse($sformatf("short rst_n %0d with 0xFB", pulse), phase_ps, width_ps);
      words = 1;
      note($sformatf("pulse %0d: %0d ps wide, %0d ps after a clk edge, first credit at edge %0d, pclk edge %0d", pulse,
                     width_ps, phase_ps, first_credit_edge, first_credit_pclk_edge));
      apb_read(ADDR_PORT_ENABLE);
      cycles(100);
      if (cluster_credits[2] != 0) fail("disabled port 2 returned credits after a short rst_n");
    end
    wait_synced();
    note("0xFB kept through every pulse, no credit before the resent word");

    // Pulse just after a write of 0xFB, with the toggle left at each value in turn
    for (int round = 0; round < 2 * WRITE_ROUNDS; round++) begin
      odd = (round % 2 == 0);
      if (odd) begin
        parity = "odd";
      end else begin
        parity = "even";
      end

      // Bring the count of words since rst_n to the wanted parity with 0xFF in force
      set_port_enable(8'hFF);
      words++;
      if (words % 2 != int'(odd)) begin
        set_port_enable(8'hFF);
        words++;
      end
      note($sformatf("0xFF held after %0d settings words since rst_n", words));

      // Write 0xFB and pulse rst_n before the next pclk edge
      credit_forbidden[2] = 1'b1;
      checked_before = quiet_edges_checked;
      fall_before = fall_cycle;
      fork
        apb_write(ADDR_PORT_ENABLE, 32'h0000_00FB);
        begin
          do begin
            @(posedge pclk);
          end while (!(apb_psel && apb_penable && apb_pready));
          delay_ps = $urandom_range(3800, 500);
          #(real'(delay_ps) / 1000.0);
          short_fabric_reset(phase_ps, width_ps);
        end
      join
      wait_short_restart($sformatf("short rst_n after the write, %s words", parity), checked_before, fall_before);
      words = 1;
      note($sformatf("rst_n low %0d ps from %0d ps after the write's edge, first credit at edge %0d, pclk edge %0d",
                     width_ps, delay_ps, first_credit_edge, first_credit_pclk_edge));

      // Enable port 2 once the fabric holds 0xFB
      wait_synced();
      apb_read(ADDR_PORT_ENABLE);
      cycles(100);
      if (cluster_credits[2] != 0) fail("disabled port 2 returned credits after a short rst_n");
      set_port_enable(8'hFF);
      words++;
      cycles(40);
      if (cluster_credits[2] != CLUSTER_CREDITS) begin
        fail($sformatf("cluster 2 holds %0d credits after enable, expected %0d", cluster_credits[2],
                       CLUSTER_CREDITS));
      end
      note($sformatf("%s words: port 2 held its credits until enabled", parity));
    end

    // Run traffic on the restarted fabric
    traffic(50, '1);
    cycles(400);
  endtask

  // Fill every port queue, with the L2 slices keeping each flit that they receive
  // A cluster that holds no credit and has got none for 50 cycles has four flits in its port queue.
  task automatic fill_port_queues(string what);
    int waited;
    bit full;
    for (int s = 0; s < SLICES; s++) begin
      l2_withhold[s] = 1'b1;
    end
    traffic(100, '1);
    waited = 0;
    do begin
      cycles(1);
      waited++;
      full = 1'b1;
      for (int p = 0; p < PORTS; p++) begin
        if (cluster_credits[p] != 0 || cycle - last_credit_cycle[p] < 50) begin
          full = 1'b0;
        end
      end
      if (waited > 2000) begin
        fail($sformatf("%s: port queues not full after %0d cycles", what, waited));
      end
    end while (!full);
    stop_traffic();
  endtask

  // rst_n pulses of one clk period with every port queue full, and cluster valids and L2 credits at edges 1 to 4
  task automatic short_reset_full_queues();
    int phase_ps;
    int width_ps;
    int checked_before;
    longint fall_before;
    string what;
    set_l2_delay(1, 1);
    edge_one_ports = '0;
    for (int pulse = 0; pulse < FULL_QUEUE_PULSES; pulse++) begin
      what = $sformatf("full queues, short rst_n %0d", pulse);
      fill_port_queues(what);

      // Drive valids on about half the ports, always including one port in turn
      noise_ports = 8'($urandom) | (8'(1) << (pulse % PORTS));
      noise_edges = '0;
      checked_before = quiet_edges_checked;
      fall_before = fall_cycle;
      @(posedge clk);
      #(real'($urandom_range(int'((clk_high_ns + clk_low_ns) * 1000.0) - 1, 1)) / 1000.0);
      start_noise = 1'b1;
      short_fabric_reset(phase_ps, width_ps);
      for (int s = 0; s < SLICES; s++) begin
        l2_withhold[s] = 1'b0;
      end

      // Edge 1 may come before the next falling edge of clk
      drive_start_noise();
      wait_short_restart(what, checked_before, fall_before);
      start_noise = 1'b0;
      if (noise_edges != 4'b1111) begin
        fail($sformatf("%s: valids and credits driven at edges 0b%04b of 1 to 4", what, noise_edges));
      end
      read_counters();
      note($sformatf("pulse %0d: %0d ps wide, %0d ps after a clk edge, valids on ports 0x%02h at edges 1 to 4, ignored",
                     pulse, width_ps, phase_ps, noise_ports));
    end
    if (edge_one_ports != '1) begin
      fail($sformatf("ports 0x%02h drove a valid at edge 1, expected every port", edge_one_ports));
    end

    // Run traffic on the restarted fabric and count both credit loops
    traffic(50, '1);
    cycles(300);
    stop_traffic();
    wait_drained(1000, "full queues");
    check_link_credits("full queues");
  endtask

  initial begin
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "workload";
    end
    $display("[%0.3f ns] %s: clk period %0.3f ns", $realtime, test_name, period_ns);
    case (test_name)
      "workload": test_workload();
      "latency": test_latency();
      "hotspot": test_hotspot();
      "stream": test_stream();
      "l2_credits": test_l2_credits();
      "apb": test_apb();
      "fabric_reset": test_fabric_reset();
      "apb_reset": test_apb_reset();
      "idle": test_idle();
      "single": test_single();
      "random": test_random();
      "scan_reset": test_scan_reset();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
  end

endmodule
