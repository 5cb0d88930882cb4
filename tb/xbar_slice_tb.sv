// Slice partition testbench

`timescale 1ns/1ps

// Clock gate and SRAM pins seen by the taps
package xbar_slice_tb_pkg;

  import xbar_pkg::*;
  import xbar_slice_pkg::*;

  localparam int GATE_LIMIT = 128;

  int gate_taps = 0;
  int root_taps = 0;
  int stray_taps = 0;
  int lane_taps [PORTS][FLIT_GATE_GROUPS] = '{default: '{default: 0}};
  int drain_taps [FLIT_GATE_GROUPS] = '{default: 0};
  int header_taps [BANKS] = '{default: 0};
  int data_taps [BANKS] = '{default: 0};

  logic root_enable;
  logic lane_enable [PORTS][FLIT_GATE_GROUPS];
  logic drain_enable [FLIT_GATE_GROUPS];
  logic test_enable [GATE_LIMIT];

  logic header_select [BANKS];
  logic header_write [BANKS];
  logic [HEADER_W:0] header_word [BANKS];
  logic data_select [BANKS];
  logic data_write [BANKS];

  function automatic int find(string text, string pattern);
    for (int i = 0; i + pattern.len() <= text.len(); i++) begin
      if (text.substr(i, i + pattern.len() - 1) == pattern) begin
        return i;
      end
    end
    return -1;
  endfunction

  // Read the decimal index that follows a name, as in g_lane[5]
  function automatic int index_after(string text, string pattern);
    int at;
    int value;
    at = find(text, pattern);
    if (at < 0) begin
      return -1;
    end
    at += pattern.len();
    value = 0;
    while (at < text.len() && text[at] >= "0" && text[at] <= "9") begin
      value = value * 10 + int'(text[at] - "0");
      at++;
    end
    return value;
  endfunction

endpackage

// Clock gate tap
// Each tap finds its gate from its own path, because the RTL and a flattened netlist of the slice keep the same
// instance names while a hierarchical reference into the design would only resolve in the RTL.
module xbar_slice_gate_tap
  import xbar_pkg::*;
  import xbar_slice_tb_pkg::*;
(
  input wire ENA,
  input wire SE
);

  string path;
  int slot = -1;
  int lane = -1;
  int group = -1;
  bit root = 1'b0;

  initial begin
    path = $sformatf("%m");
    slot = gate_taps;
    gate_taps++;
    if (find(path, "u_root_gate") >= 0) begin
      root = 1'b1;
      root_taps++;
    end else if (find(path, "u_lane_gate") >= 0) begin
      lane = index_after(path, "g_lane[");
      group = index_after(path, "g_group[");
      lane_taps[lane][group]++;
    end else if (find(path, "u_payload_gate") >= 0) begin
      group = index_after(path, "g_group[");
      drain_taps[group]++;
    end else begin
      stray_taps++;
    end
  end

  always @(ENA, SE, slot) begin
    if (slot >= 0 && slot < GATE_LIMIT) begin
      test_enable[slot] = SE;
      if (root) begin
        root_enable = ENA;
      end else if (lane >= 0) begin
        lane_enable[lane][group] = ENA;
      end else if (group >= 0) begin
        drain_enable[group] = ENA;
      end
    end
  end

endmodule

// SRAM macro tap
module xbar_slice_ram_tap
  import xbar_pkg::*;
  import xbar_slice_tb_pkg::*;
#(
  parameter int WIDTH = HEADER_W + 1
) (
  input wire             ce_in,
  input wire             we_in,
  input wire [WIDTH-1:0] wd_in
);

  localparam bit HEADER = (WIDTH == HEADER_W + 1);

  int bank = -1;

  initial begin
    bank = index_after($sformatf("%m"), "g_bank[");
    if (HEADER) begin
      header_taps[bank]++;
    end else begin
      data_taps[bank]++;
    end
  end

  always @(ce_in, we_in, wd_in, bank) begin
    if (bank >= 0) begin
      if (HEADER) begin
        header_select[bank] = ce_in;
        header_write[bank] = we_in;
        header_word[bank] = (HEADER_W + 1)'(wd_in);
      end else begin
        data_select[bank] = ce_in;
        data_write[bank] = we_in;
      end
    end
  end

endmodule

bind ICGx1_ASAP7_75t_R xbar_slice_gate_tap u_slice_tap (.ENA(ENA), .SE(SE));
bind fakeram7_64x28 xbar_slice_ram_tap #(.WIDTH(28)) u_slice_tap (.ce_in(ce_in), .we_in(we_in), .wd_in(wd_in));
bind fakeram7_64x256 xbar_slice_ram_tap #(.WIDTH(256)) u_slice_tap (.ce_in(ce_in), .we_in(we_in), .wd_in(wd_in));

module xbar_slice_tb;

  import xbar_pkg::*;
  import xbar_slice_pkg::*;
  import xbar_slice_tb_pkg::*;

  typedef logic [FLIT_W-1:0] flit_t;

  typedef struct {
    flit_t flit;
    int    bank;
  } entry_t;

  localparam int HOLD_CYCLES = 4;
  localparam int L2_ENTRIES = 15;
  localparam int GATE_COUNT = 1 + (PORTS + 1) * FLIT_GATE_GROUPS;
  localparam int RUN_LIMIT_CYCLES = 20000;
  localparam int DRAIN_LIMIT_CYCLES = 2000;

  // Clock
  real period_ns;
  real clk_high_ns;
  real clk_low_ns;
  logic clk = 1'b0;
  int cycle = 0;
  string test_name;

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      period_ns = 0.909;
    end
    clk_high_ns = $floor(period_ns * 500.0) / 1000.0;
    clk_low_ns = period_ns - clk_high_ns;
    forever begin
      #(clk_low_ns) clk = 1'b1;
      #(clk_high_ns) clk = 1'b0;
    end
  end

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // Watchdog
  always @(posedge clk) begin
    if (cycle > RUN_LIMIT_CYCLES) begin
      fail($sformatf("watchdog: run passed %0d cycles", RUN_LIMIT_CYCLES));
    end
  end

  // Design ports
  logic rst_n = 1'b0;
  logic wake = 1'b0;
  logic [PORTS-1:0] land_valid = '0;
  logic [PORTS*FLIT_W-1:0] land_flit = '0;
  logic credit_return;
  logic out_valid;
  flit_t out_flit;
  logic out_credit = 1'b0;
  logic scan_en = 1'b0;
  logic [SLICE_SCAN_CHAINS-1:0] scan_in = '0;
  logic [SLICE_SCAN_CHAINS-1:0] scan_out;

  xbar_slice dut (
    .clk(clk),
    .rst_n(rst_n),
    .wake(wake),
    .land_valid(land_valid),
    .land_flit(land_flit),
    .credit_return(credit_return),
    .out_valid(out_valid),
    .out_flit(out_flit),
    .out_credit(out_credit),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // Report only the first failure, since $finish ends the run after this time step
  bit failed = 1'b0;

  function automatic void fail(string reason);
    if (failed) begin
      return;
    end
    failed = 1'b1;
    $display("[%0.3f ns] BENCH FAIL: %s", $realtime, reason);
    $finish;
  endfunction

  function automatic void note(string text);
    $display("[%0.3f ns] %s: %s", $realtime, test_name, text);
  endfunction

  function automatic int number_of(flit_t flit);
    return int'(flit[ADDR_LSB +: ADDR_W]);
  endfunction

  // Reference model
  // It holds the slice's state in the present cycle, and predict() steps it across the coming edge.
  bit model_live = 1'b0;
  bit reset_now = 1'b1;
  bit reset_before = 1'b1;
  int release_cycles = 0;
  logic [PORTS-1:0] landing = '0;
  flit_t landing_flit [PORTS];
  int lane_bank [PORTS];
  int lane_pointer = 0;
  int fill [BANKS];
  entry_t stored [$];
  int l2_credits = 0;
  bit credit_captured = 1'b0;
  bit load_valid = 1'b0;
  flit_t load_flit;
  bit out_expect = 1'b0;
  flit_t out_expect_flit;
  bit read_now = 1'b0;
  bit wake_held = 1'b0;
  int hold = 0;
  bit flit_known = 1'b0;
  flit_t last_flit;
  logic drain_enable_before [FLIT_GATE_GROUPS];
  bit drain_sampled = 1'b0;

  longint flits_landed = 0;
  longint flits_delivered = 0;
  longint flits_dropped = 0;
  longint closed_cycles = 0;
  longint read_excluded = 0;
  longint uneven_writes = 0;

  function automatic bit busy();
    return (landing != '0) || (stored.size() != 0) || load_valid || out_expect || credit_captured;
  endfunction

  function automatic string fills();
    string text;
    text = $sformatf("%0d", fill[0]);
    for (int b = 1; b < BANKS; b++) begin
      text = {text, $sformatf("/%0d", fill[b])};
    end
    return text;
  endfunction

  // out_valid is forced to 0 while rst_n is low, and credit_return follows the drain register alone
  function automatic void check_outputs();
    if (out_valid !== (out_expect && rst_n)) begin
      fail($sformatf("out_valid is %b, expected %b (rst_n %b)", out_valid, out_expect && rst_n, rst_n));
    end
    if (out_valid && out_flit !== out_expect_flit) begin
      fail($sformatf("out_flit carried flit %0d, expected flit %0d", number_of(out_flit), number_of(out_expect_flit)));
    end
    if (!out_expect && flit_known && out_flit !== last_flit) begin
      fail($sformatf("out_flit changed without out_valid, from flit %0d", number_of(last_flit)));
    end
    if (credit_return !== out_expect) begin
      fail($sformatf("credit_return is %b, expected %b", credit_return, out_expect));
    end
  endfunction

  // Root gate, lane gates, drain payload gates and their test enables
  function automatic void check_gates();
    bit expect_root;
    expect_root = reset_now || wake_held || busy() || hold != 0;

    // Skip the root gate for a few cycles after reset, because the specification's reset list leaves the hold out
    if (reset_now || release_cycles > HOLD_CYCLES) begin
      if (root_enable !== expect_root) begin
        fail($sformatf("root gate enable is %b, expected %b (reset %b, wake %b, busy %b, hold %0d)", root_enable,
                       expect_root, reset_now, wake_held, busy(), hold));
      end
    end
    if (land_valid != '0 && root_enable !== 1'b1) begin
      fail($sformatf("land_valid %b meets a closed root gate", land_valid));
    end
    closed_cycles += longint'(root_enable === 1'b0);

    for (int p = 0; p < PORTS; p++) begin
      for (int g = 0; g < FLIT_GATE_GROUPS; g++) begin
        if (lane_enable[p][g] !== (land_valid[p] || reset_now)) begin
          fail($sformatf("lane %0d gate %0d enable is %b with land_valid %b and reset %b", p, g, lane_enable[p][g],
                         land_valid[p], reset_now));
        end
      end
    end

    // The drain payload loads at the edge that presents its flit
    if (drain_sampled) begin
      for (int g = 0; g < FLIT_GATE_GROUPS; g++) begin
        if (drain_enable_before[g] !== (out_expect || reset_before)) begin
          fail($sformatf("drain gate %0d enable was %b ahead of the drain register %b", g, drain_enable_before[g],
                         out_expect));
        end
      end
    end
    drain_enable_before = drain_enable;
    drain_sampled = 1'b1;

    for (int i = 0; i < GATE_COUNT; i++) begin
      if (test_enable[i] !== scan_en) begin
        fail($sformatf("a clock gate test enable is %b with scan_en %b", test_enable[i], scan_en));
      end
    end
  endfunction

  // Bank select and the drain read, seen at the SRAM pins
  function automatic void check_banks();
    logic [BANKS-1:0] writes;
    logic [BANKS-1:0] reads;
    logic [BANKS-1:0] expect_reads;
    logic [PORTS-1:0] matched;
    bit found;
    bit uneven;

    for (int b = 0; b < BANKS; b++) begin
      if ($isunknown({header_select[b], header_write[b], data_select[b], data_write[b]})) begin
        fail($sformatf("bank %0d SRAM enables are unknown", b));
      end
      if (header_select[b] !== data_select[b] || header_write[b] !== data_write[b]) begin
        fail($sformatf("bank %0d data and header macros disagree", b));
      end
      writes[b] = header_select[b] && header_write[b];
      reads[b] = header_select[b] && !header_write[b];
    end

    // Read the order-queue head while an L2 credit is held
    expect_reads = '0;
    if (read_now) begin
      expect_reads[stored[0].bank] = 1'b1;
    end
    if (reads != expect_reads) begin
      fail($sformatf("banks read %b, expected %b (%0d stored, %0d L2 credits)", reads, expect_reads, stored.size(),
                     l2_credits));
    end

    // Write every landed flit at once, each into its own bank
    if ($countones(writes) != $countones(landing)) begin
      fail($sformatf("%0d banks written for %0d landed flits (lanes %b)", $countones(writes), $countones(landing),
                     landing));
    end
    matched = '0;
    for (int b = 0; b < BANKS; b++) begin
      if (!writes[b]) begin
        continue;
      end
      if (header_word[b][HEADER_W] !== 1'b0) begin
        fail($sformatf("bank %0d header bit %0d written as 1", b, HEADER_W));
      end
      found = 1'b0;
      for (int p = 0; p < PORTS; p++) begin
        if (landing[p] && !matched[p] && landing_flit[p][FLIT_W-1:DATA_W] == header_word[b][HEADER_W-1:0]) begin
          matched[p] = 1'b1;
          lane_bank[p] = b;
          found = 1'b1;
          break;
        end
      end
      if (!found) begin
        fail($sformatf("bank %0d written with a header that no landed flit carries", b));
      end

      // Take the least-full banks among those not being read
      if (fill[b] >= BANK_DEPTH) begin
        fail($sformatf("bank %0d written while full", b));
      end
      uneven = 1'b0;
      for (int c = 0; c < BANKS; c++) begin
        if (!writes[c] && !reads[c] && fill[c] < fill[b]) begin
          fail($sformatf("bank %0d written at fill %0d while bank %0d held %0d (fills %s, read %b)", b, fill[b], c,
                         fill[c], fills(), reads));
        end
        uneven |= !writes[c] && !reads[c] && fill[c] != fill[b];
      end
      uneven_writes += longint'(uneven);
    end
    if (reads != '0 && writes != '0) begin
      read_excluded++;
    end
  endfunction

  // Step the model across the coming edge, with the inputs just driven
  function automatic void predict();
    bit was_busy;
    int last;
    entry_t entry;
    was_busy = busy();
    if (reset_now) begin
      flits_dropped += $countones(landing) + stored.size() + int'(load_valid);
      landing = '0;
      lane_pointer = 0;
      stored.delete();
      for (int b = 0; b < BANKS; b++) begin
        fill[b] = 0;
      end
      l2_credits = 0;
      credit_captured = 1'b0;
      load_valid = 1'b0;
      out_expect = 1'b0;
      wake_held = 1'b0;
      hold = 0;
      flit_known = 1'b0;
    end else begin
      // Drain register and the word read for it
      out_expect = load_valid;
      out_expect_flit = load_flit;
      load_valid = read_now;
      if (read_now) begin
        load_flit = stored[0].flit;
        fill[stored[0].bank]--;
        void'(stored.pop_front());
      end

      // Order queue in round-robin lane order
      last = -1;
      for (int k = 0; k < PORTS; k++) begin
        int p;
        p = (lane_pointer + k) % PORTS;
        if (landing[p]) begin
          entry.flit = landing_flit[p];
          entry.bank = lane_bank[p];
          stored.push_back(entry);
          fill[lane_bank[p]]++;
          last = p;
        end
      end
      if (last >= 0) begin
        lane_pointer = (last + 1) % PORTS;
      end

      // L2 credits, a cycle after their capture
      l2_credits += int'(credit_captured) - int'(read_now);
      credit_captured = out_credit;

      // Root gate hold and the registered wake
      hold = was_busy ? HOLD_CYCLES : (hold > 0 ? hold - 1 : 0);
      wake_held = wake;

      landing = land_valid;
      for (int p = 0; p < PORTS; p++) begin
        landing_flit[p] = land_flit[p*FLIT_W +: FLIT_W];
      end
    end

    reset_before = reset_now;
    reset_now = !rst_n;
    release_cycles = reset_now ? 0 : release_cycles + 1;
    read_now = !reset_now && stored.size() != 0 && l2_credits > 0;
  endfunction

  // Ingress and L2 partners
  bit reset_request = 1'b1;
  int ingress_credits = SLICE_CREDITS;
  logic [PORTS-1:0] planned = '0;
  flit_t planned_flit [PORTS];
  int unsigned flit_number = 1;
  logic [PORTS-1:0] lane_script [$];

  int land_rate = 0;
  int land_most = 1;
  int wake_rate = 0;

  int l2_owed = L2_ENTRIES;
  int l2_held = 0;
  int l2_return_rate = 100;
  int l2_consume_rate = 100;
  bit l2_stall = 1'b0;
  int l2_release = 0;

  function automatic flit_t make_flit();
    flit_t flit;
    for (int word = 0; word < (FLIT_W + 31) / 32; word++) begin
      flit[32*word +: 32] = $urandom;
    end
    flit[ADDR_LSB +: ADDR_W] = ADDR_W'(flit_number);
    flit[31:0] = flit_number;
    flit_number++;
    return flit;
  endfunction

  function automatic logic [PORTS-1:0] pick_lanes(int count);
    logic [PORTS-1:0] lanes;
    int p;
    lanes = '0;
    while ($countones(lanes) < count) begin
      p = $urandom_range(PORTS - 1, 0);
      lanes[p] = 1'b1;
    end
    return lanes;
  endfunction

  // Plan the next cycle's landings, so that the wake can go out a cycle ahead of them
  function automatic logic [PORTS-1:0] plan_landing();
    logic [PORTS-1:0] lanes;
    lanes = '0;
    if (reset_request || !model_live || release_cycles < 2) begin
      return '0;
    end
    if (lane_script.size() != 0) begin
      if ($countones(lane_script[0]) <= ingress_credits) begin
        lanes = lane_script.pop_front();
      end
    end else if (int'($urandom_range(99, 0)) < land_rate) begin
      lanes = pick_lanes($urandom_range(land_most, 1));
      while ($countones(lanes) > ingress_credits) begin
        lanes &= lanes - 1;
      end
    end
    ingress_credits -= $countones(lanes);
    for (int p = 0; p < PORTS; p++) begin
      planned_flit[p] = lanes[p] ? make_flit() : '0;
    end
    return lanes;
  endfunction

  function automatic void drive_inputs();
    bit send;
    rst_n = !reset_request;
    if (reset_request) begin
      ingress_credits = SLICE_CREDITS;
      l2_owed = L2_ENTRIES;
      l2_held = 0;
      planned = '0;
    end

    land_valid = planned;
    for (int p = 0; p < PORTS; p++) begin
      land_flit[p*FLIT_W +: FLIT_W] = planned[p] ? planned_flit[p] : make_flit();
    end
    flits_landed += $countones(planned);
    planned = plan_landing();
    wake = (planned != '0) || (!reset_request && int'($urandom_range(99, 0)) < wake_rate);

    // The L2 slice frees entries at its own rate and returns a credit for each
    if (!reset_request && l2_held > 0 && int'($urandom_range(99, 0)) < l2_consume_rate) begin
      l2_held--;
      l2_owed++;
    end
    send = !reset_request && release_cycles >= 2 && l2_owed > 0;
    if (l2_stall) begin
      send = send && l2_release > 0;
      l2_release -= int'(send);
    end else begin
      send = send && int'($urandom_range(99, 0)) < l2_return_rate;
    end
    out_credit = send;
    l2_owed -= int'(send);
  endfunction

  // Check the present cycle, drive the next and predict it
  always @(negedge clk) begin
    if (model_live) begin
      check_outputs();
      check_gates();
      if (!reset_now) begin
        check_banks();
      end
    end
    if (model_live && out_expect) begin
      last_flit = out_flit;
      flit_known = 1'b1;
      flits_dropped += int'(!rst_n);
    end
    if (model_live && out_valid === 1'b1) begin
      flits_delivered++;
      l2_held++;
      if (l2_held > L2_ENTRIES) begin
        fail($sformatf("out_valid beyond the %0d L2 entries", L2_ENTRIES));
      end
    end
    if (model_live && credit_return === 1'b1 && !reset_request) begin
      ingress_credits++;
    end
    drive_inputs();
    predict();
  end

  // Test steps
  task automatic cycles(int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic check_taps();
    for (int p = 0; p < PORTS; p++) begin
      for (int g = 0; g < FLIT_GATE_GROUPS; g++) begin
        if (lane_taps[p][g] != 1) fail($sformatf("lane %0d gate %0d found %0d times", p, g, lane_taps[p][g]));
      end
    end
    for (int g = 0; g < FLIT_GATE_GROUPS; g++) begin
      if (drain_taps[g] != 1) fail($sformatf("drain gate %0d found %0d times", g, drain_taps[g]));
    end
    for (int b = 0; b < BANKS; b++) begin
      if (header_taps[b] != 1 || data_taps[b] != 1) fail($sformatf("bank %0d macros not found once", b));
    end
    if (root_taps != 1 || stray_taps != 0 || gate_taps != GATE_COUNT) begin
      fail($sformatf("%0d clock gates with %0d roots and %0d unknown, expected %0d", gate_taps, root_taps, stray_taps,
                     GATE_COUNT));
    end
    note($sformatf("%0d clock gates and %0d SRAM macros tapped", gate_taps, 2 * BANKS));
  endtask

  task automatic apply_reset(int length);
    reset_request = 1'b1;
    cycles(2);
    model_live = 1'b1;
    cycles(length - 2);
    reset_request = 1'b0;
    cycles(4);
  endtask

  task automatic set_traffic(int rate, int most);
    land_rate = rate;
    land_most = most;
  endtask

  task automatic wait_idle(string when);
    int waited;
    waited = 0;
    while (busy() || lane_script.size() != 0 || planned != '0 || ingress_credits != SLICE_CREDITS || l2_owed != 0 ||
           l2_held != 0) begin
      cycles(1);
      waited++;
      if (waited > DRAIN_LIMIT_CYCLES) begin
        fail($sformatf("%s: %0d flits still stored", when, stored.size()));
      end
    end
  endtask

  // Drain, then watch the root gate close after its hold and stay closed
  task automatic drain(string when);
    set_traffic(0, 1);
    wake_rate = 0;
    l2_stall = 1'b0;
    l2_return_rate = 100;
    l2_consume_rate = 100;
    wait_idle(when);
    cycles(HOLD_CYCLES + 1);
    for (int i = 0; i < 8; i++) begin
      if (root_enable !== 1'b0) fail($sformatf("%s: root gate still open %0d cycles after idle", when, i));
      cycles(1);
    end
  endtask

  task automatic finish_run();
    drain("at the end");
    note($sformatf("%0d flits landed and %0d delivered, %0d cycles with a write beside a read", flits_landed,
                   flits_delivered, read_excluded));
    note($sformatf("%0d writes chose among uneven banks, root gate closed for %0d cycles", uneven_writes,
                   closed_cycles));
    if (flits_landed != flits_delivered + flits_dropped) begin
      fail($sformatf("%0d flits landed but %0d delivered and %0d dropped in reset", flits_landed, flits_delivered,
                     flits_dropped));
    end
    if (!failed) begin
      $display("BENCH PASS");
    end
    $finish;
  endtask

  // Random landings, L2 credit rates and stray wakes, with idle gaps
  task automatic test_traffic();
    int rates [5] = '{0, 15, 40, 70, 100};
    int returns [4] = '{0, 20, 60, 100};
    apply_reset(6);
    check_taps();
    for (int phase = 0; phase < 12; phase++) begin
      set_traffic(rates[$urandom_range(4, 0)], $urandom_range(MAX_LANDING, 1));
      l2_return_rate = returns[$urandom_range(3, 0)];
      l2_consume_rate = returns[$urandom_range(3, 1)];
      wake_rate = ($urandom_range(2, 0) == 0) ? 10 : 0;
      cycles($urandom_range(300, 120));
      note($sformatf("phase %0d: %0d stored, fills %s", phase, stored.size(), fills()));
      if (phase % 4 == 3) begin
        drain($sformatf("idle gap after phase %0d", phase));
        note("slice idle with the root gate closed");
      end
    end

    // Saturate the slice with a full drain behind it
    set_traffic(100, MAX_LANDING);
    l2_return_rate = 100;
    l2_consume_rate = 100;
    cycles(400);
    note($sformatf("full load: %0d stored, fills %s", stored.size(), fills()));
    finish_run();
  endtask

  // Fill the banks with no L2 credit, then drain them unevenly
  task automatic test_fill();
    l2_stall = 1'b1;
    apply_reset(5);
    check_taps();

    // One flit per cycle on each lane in turn, up to every slice credit
    for (int i = 0; i < SLICE_CREDITS; i++) begin
      lane_script.push_back(PORTS'(1) << (i % PORTS));
    end
    cycles(SLICE_CREDITS + 20);
    if (stored.size() != SLICE_CREDITS) fail($sformatf("%0d flits stored, expected %0d", stored.size(), SLICE_CREDITS));
    note($sformatf("%0d flits held without an L2 credit, fills %s", stored.size(), fills()));

    // Single landings against one L2 credit at a time, so the read bank moves around
    set_traffic(35, 1);
    for (int i = 0; i < 150; i++) begin
      l2_release = 1;
      cycles($urandom_range(4, 1));
    end
    note($sformatf("single landings beside single reads, fills %s", fills()));

    // Bursts of two and three lanes against bursts of credits
    set_traffic(60, MAX_LANDING);
    for (int i = 0; i < 40; i++) begin
      l2_release = $urandom_range(L2_ENTRIES, 1);
      cycles($urandom_range(20, 4));
    end
    note($sformatf("bursts beside credit bursts, fills %s", fills()));
    drain("after the fill");

    // A lone flit with credits held crosses landing, write, read and drain on consecutive edges
    lane_script.push_back(PORTS'(1) << 4);
    cycles(12);
    note("lone flit delivered three edges after landing");
    finish_run();
  endtask

  // Resets with flits stored and landing, and traffic after each
  task automatic test_reset();
    int lengths [4] = '{3, 4, 6, 9};
    apply_reset(4);
    check_taps();
    for (int round = 0; round < 6; round++) begin
      set_traffic(80, $urandom_range(MAX_LANDING, 1));
      l2_return_rate = 40;
      l2_consume_rate = 50;
      l2_stall = (round % 2 == 1);
      wake_rate = 5;
      cycles($urandom_range(150, 60));
      note($sformatf("rst_n low for %0d cycles with %0d flits stored", lengths[round % 4], stored.size()));
      set_traffic(0, 1);
      lane_script.delete();
      l2_stall = 1'b0;
      l2_return_rate = 100;
      wake_rate = 0;
      apply_reset(lengths[round % 4]);

      // Let the L2 slice return its initial credits, then expect the gate shut
      while (l2_owed != 0) begin
        cycles(1);
      end
      cycles(HOLD_CYCLES + 3);
      if (root_enable !== 1'b0) fail("root gate open after reset with nothing to do");
      set_traffic(50, MAX_LANDING);
      l2_return_rate = 100;
      cycles(100);
      drain("after reset");
    end
    note("root gate open through every reset and closed after it");
    finish_run();
  endtask

  initial begin
    $assertoff;
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "traffic";
    end
    $display("[%0.3f ns] %s: clk period %0.3f ns", $realtime, test_name, period_ns);

    // Hold the design's assertions off until the registered reset has acted
    fork
      begin
        repeat (4) @(posedge clk);
        $asserton;
      end
    join_none

    case (test_name)
      "traffic": test_traffic();
      "fill": test_fill();
      "reset": test_reset();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
  end

endmodule
