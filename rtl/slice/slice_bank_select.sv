// Slice bank select

module slice_bank_select
  import xbar_pkg::*;
  import xbar_slice_pkg::*;
(
  input  logic                    clk,
  input  logic                    reset,
  input  logic [PORTS-1:0]        landing_valid,
  input  logic                    read,
  input  logic [BANKS-1:0]        head_bank,
  input  logic [BANKS-1:0]        read_bank,
  output logic [PORTS-1:0]        accepted,
  output logic [PORTS-1:0]        lane_select [BANKS],
  output logic [BANKS-1:0]        bank_write,
  output logic [MAX_LANDING-1:0]  push_valid,
  output logic [BANK_W-1:0]       push_bank [MAX_LANDING]
);

  localparam int FILL_W = $clog2(BANK_DEPTH + 1);
  localparam int TALLY_W = MAX_LANDING + 1;

  logic [FILL_W-1:0]       fill [BANKS];
  logic [BANKS*BANKS-1:0]  precedes;
  logic [BANKS-1:0]        bank_pointer;
  logic [BANKS-1:0]        next_bank_pointer;
  logic [PORTS-1:0]        lane_from;
  logic [PORTS-1:0]        next_lane_from;

  logic [MAX_LANDING-1:0]  rank_all [BANKS];
  logic [MAX_LANDING-1:0]  rank_skip [BANKS];
  logic [MAX_LANDING-1:0]  slot_all [BANKS];
  logic [MAX_LANDING-1:0]  slot_skip [BANKS];
  logic [MAX_LANDING-1:0]  bank_slot [BANKS];

  logic [PORTS-1:0]        ahead [PORTS];
  logic [MAX_LANDING-1:0]  position [PORTS];
  logic [MAX_LANDING-1:0]  lane_slot [PORTS];
  logic [MAX_LANDING-1:0]  landed_beyond;
  logic [MAX_LANDING-1:0]  last_slot;
  logic [PORTS-1:0]        last_lane;
  logic [BANKS-1:0]        last_bank;

  // Count set bits as a thermometer code (bit k set for more than k), merged as a
  // tree because an adder chain is too deep for this cycle. The partial counts sit
  // in one flat vector, because Icarus shares a local array between callers.
  function automatic logic [MAX_LANDING-1:0] tally(input logic [PORTS-1:0] bits);
    logic [PORTS*TALLY_W-1:0] part;
    logic [TALLY_W-1:0]       merged;
    for (int i = 0; i < PORTS; i++) begin
      part[i*TALLY_W +: TALLY_W] = {{(MAX_LANDING-1){1'b0}}, bits[i], 1'b1};
    end
    for (int span = 1; span < PORTS; span *= 2) begin
      for (int i = 0; i + span < PORTS; i += 2 * span) begin
        merged = '0;
        for (int k = 0; k <= MAX_LANDING; k++) begin
          for (int m = 0; m <= k; m++) begin
            merged[k] |= part[i*TALLY_W+m] & part[(i+span)*TALLY_W+k-m];
          end
        end
        part[i*TALLY_W +: TALLY_W] = merged;
      end
    end
    return MAX_LANDING'(part >> 1);
  endfunction

  // Turn a thermometer code into a one-hot count
  function automatic logic [MAX_LANDING-1:0] exactly(input logic [MAX_LANDING-1:0] beyond);
    return ~beyond & MAX_LANDING'({beyond, 1'b1});
  endfunction

  // Rank the banks with and without the head bank
  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      logic [BANKS-1:0] above;
      logic [BANKS-1:0] above_other;
      for (int a = 0; a < BANKS; a++) begin
        above[a] = precedes[a*BANKS+b];
      end
      above_other = above & ~head_bank;
      rank_all[b] = tally(PORTS'(above));
      rank_skip[b] = tally(PORTS'(above_other));
      slot_all[b] = exactly(rank_all[b]);
      slot_skip[b] = exactly(rank_skip[b]) & {MAX_LANDING{!head_bank[b]}};
    end
  end

  // Drop the read bank last, because the read decision is the latest input
  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      bank_slot[b] = read ? slot_skip[b] : slot_all[b];
    end
  end

  // Place the landed lanes in round-robin order. The lane pointer is kept as a
  // thermometer code (bit k set when the pointer is at or below lane k), so the
  // order of two lanes takes one gate.
  always_comb begin
    for (int p = 0; p < PORTS; p++) begin
      for (int q = 0; q < PORTS; q++) begin
        if (q < p) begin
          ahead[p][q] = lane_from[q] || !lane_from[p];
        end else if (q > p) begin
          ahead[p][q] = lane_from[q] && !lane_from[p];
        end else begin
          ahead[p][q] = 1'b0;
        end
      end
      position[p] = tally(landing_valid & ahead[p]);
      lane_slot[p] = exactly(position[p]) & {MAX_LANDING{landing_valid[p]}};
      accepted[p] = |lane_slot[p];
    end
    landed_beyond = tally(landing_valid);
  end

  // Match lanes and banks by slot
  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      bank_write[b] = |(bank_slot[b] & landed_beyond);
      for (int p = 0; p < PORTS; p++) begin
        lane_select[b][p] = |(bank_slot[b] & lane_slot[p]);
      end
    end
  end

  // Push the chosen banks in slot order
  always_comb begin
    for (int j = 0; j < MAX_LANDING; j++) begin
      push_bank[j] = '0;
      for (int b = 0; b < BANKS; b++) begin
        push_bank[j] |= bank_slot[b][j] ? BANK_W'(b) : '0;
      end
    end
    push_valid = landed_beyond;
  end

  // Find the last lane and bank taken
  always_comb begin
    last_slot = landed_beyond & ~(landed_beyond >> 1);
    for (int p = 0; p < PORTS; p++) begin
      last_lane[p] = |(lane_slot[p] & last_slot);
    end
    for (int b = 0; b < BANKS; b++) begin
      last_bank[b] = |(bank_slot[b] & last_slot);
    end
  end

  // Move both pointers one past the last lane and bank taken. Lane k is at or
  // above the new lane pointer when the last lane is below k or is the top lane.
  always_comb begin
    for (int k = 0; k < PORTS; k++) begin
      next_lane_from[k] = |(last_lane & PORTS'((1 << k) - 1 + (1 << (PORTS - 1))));
    end
  end

  assign next_bank_pointer = landed_beyond[0] ? {last_bank[BANKS-2:0], last_bank[BANKS-1]} : bank_pointer;

  // Advance both pointers only on acceptance
  always_ff @(posedge clk) begin
    if (reset) begin
      lane_from <= '1;
      bank_pointer <= BANKS'(1);
    end else begin
      if (landed_beyond[0]) begin
        lane_from <= next_lane_from;
      end
      bank_pointer <= next_bank_pointer;
    end
  end

  // Count the entries held in each bank
  always_ff @(posedge clk) begin
    for (int b = 0; b < BANKS; b++) begin
      if (reset) begin
        fill[b] <= '0;
      end else if (bank_write[b]) begin
        fill[b] <= fill[b] + FILL_W'(1);
      end else if (read_bank[b]) begin
        fill[b] <= fill[b] - FILL_W'(1);
      end
    end
  end

  // Order each bank pair for the next cycle. The present fill levels are compared
  // for each possible change of their difference (index 0 to 4 for -2 to +2), so
  // only a small AND-OR follows the write and read decisions.
  for (genvar a = 0; a < BANKS; a++) begin : g_first
    for (genvar b = a + 1; b < BANKS; b++) begin : g_second
      logic [4:0]  lower;
      logic [4:0]  level;
      logic [2:0]  change_a;
      logic [2:0]  change_b;
      logic [4:0]  step;
      logic        tie_first;
      logic        next_order;
      logic        order;

      always_comb begin
        for (int i = 0; i < 5; i++) begin
          lower[i] = {1'b0, fill[a]} + (FILL_W+1)'(i) < {1'b0, fill[b]} + (FILL_W+1)'(2);
          level[i] = {1'b0, fill[a]} + (FILL_W+1)'(i) == {1'b0, fill[b]} + (FILL_W+1)'(2);
        end
      end

      // Decode each bank's change as down, none or up
      assign change_a = {bank_write[a], !bank_write[a] && !read_bank[a], read_bank[a]};
      assign change_b = {bank_write[b], !bank_write[b] && !read_bank[b], read_bank[b]};

      always_comb begin
        step = '0;
        for (int x = 0; x < 3; x++) begin
          for (int y = 0; y < 3; y++) begin
            step[x-y+2] |= change_a[x] && change_b[y];
          end
        end
      end

      // Break a tie toward the bank met first from the bank pointer
      assign tie_first = !(|next_bank_pointer[b:a+1]);
      assign next_order = |(step & lower) || (|(step & level) && tie_first);

      always_ff @(posedge clk) begin
        if (reset) begin
          order <= 1'b1;
        end else begin
          order <= next_order;
        end
      end

      assign precedes[a*BANKS+b] = order;
      assign precedes[b*BANKS+a] = !order;
    end

    assign precedes[a*BANKS+a] = 1'b0;
  end

  // Check every write finds room and avoids the read bank
  always @(posedge clk) begin
    if (!reset) begin
      for (int b = 0; b < BANKS; b++) begin
        assert (!bank_write[b] || fill[b] < FILL_W'(BANK_DEPTH))
        else $error("bank select meets a full bank");
      end
      assert ((bank_write & read_bank) == '0)
      else $error("bank select meets the read bank");
    end
  end

endmodule
