// Slice arbiter

module ingress_arbiter
  import xbar_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,
  input  logic [PORTS-1:0] request,
  output logic [PORTS-1:0] grant,
  input  logic             credit_return
);

  localparam int PLACES = 2 * PORTS;
  localparam int COUNT_W = $clog2(MAX_LANDING + 1);

  logic [PORTS-1:0] pointer_mask;
  logic [PORTS-1:0] next_pointer_mask;
  logic [SLICE_CREDIT_W-1:0] credits;
  logic [SLICE_CREDIT_W-1:0] credit_choice [MAX_LANDING+1];
  logic [MAX_LANDING-1:0] allowed;
  logic [MAX_LANDING-1:0] requested;
  logic [MAX_LANDING-1:0] granted;
  logic [COUNT_W-1:0] grant_count;
  logic [PLACES-1:0] ordered;
  logic [PLACES*MAX_LANDING-1:0] counts;
  logic [PLACES*MAX_LANDING-1:0] ahead_counts;
  logic [PLACES-1:0] place_grant;
  logic [PLACES-1:0] last_place;
  logic [PORTS-1:0] last_port;

  // Counts are thermometer codes that saturate at MAX_LANDING
  function automatic logic [MAX_LANDING-1:0] add_counts(
    input logic [MAX_LANDING-1:0] left,
    input logic [MAX_LANDING-1:0] right
  );
    logic [MAX_LANDING-1:0] sum;
    sum = left | right;
    for (int i = 0; i < MAX_LANDING; i++) begin
      sum |= {MAX_LANDING{left[i]}} & (right << (i + 1));
    end
    return sum;
  endfunction

  // Count the requests up to each place in a prefix tree, to keep the depth logarithmic
  function automatic logic [PLACES*MAX_LANDING-1:0] prefix_counts(input logic [PLACES-1:0] bits);
    logic [PLACES*MAX_LANDING-1:0] count;
    logic [PLACES*MAX_LANDING-1:0] previous;
    for (int j = 0; j < PLACES; j++) begin
      count[j*MAX_LANDING +: MAX_LANDING] = MAX_LANDING'(bits[j]);
    end
    for (int span = 1; span < PLACES; span *= 2) begin
      previous = count;
      for (int j = span; j < PLACES; j++) begin
        count[j*MAX_LANDING +: MAX_LANDING] = add_counts(previous[j*MAX_LANDING +: MAX_LANDING],
                                                         previous[(j-span)*MAX_LANDING +: MAX_LANDING]);
      end
    end
    return count;
  endfunction

  // Allow as many grants as credits
  always_comb begin
    for (int k = 0; k < MAX_LANDING; k++) begin
      allowed[k] = credits > SLICE_CREDIT_W'(k);
    end
  end

  // Order the requests from the pointer
  // The pointer is kept as a mask of the ports at or after it. Those ports take the lower places and
  // the others follow, so the places run once round the ports.
  assign ordered = {request & ~pointer_mask, request & pointer_mask};

  // Count the requests ahead of each place
  assign counts = prefix_counts(ordered);
  assign ahead_counts = counts << MAX_LANDING;
  assign requested = counts[(PLACES-1)*MAX_LANDING +: MAX_LANDING];
  assign granted = requested & allowed;

  // Grant while fewer requests are ahead than allowed
  always_comb begin
    for (int j = 0; j < PLACES; j++) begin
      logic [MAX_LANDING-1:0] ahead;
      logic [MAX_LANDING-1:0] through;
      ahead = ahead_counts[j*MAX_LANDING +: MAX_LANDING];
      through = (ahead << 1) | MAX_LANDING'(1);
      place_grant[j] = ordered[j] && (|(allowed & ~ahead));
      last_place[j] = place_grant[j] && ((granted & ~through) == '0);
    end
  end

  always_comb begin
    for (int p = 0; p < PORTS; p++) begin
      grant[p] = place_grant[p] || place_grant[p + PORTS];
      last_port[p] = last_place[p] || last_place[p + PORTS];
    end
  end

  // Move the pointer past the last grant
  always_comb begin
    for (int p = 0; p < PORTS; p++) begin
      next_pointer_mask[p] = |(last_port & PORTS'((1 << p) - 1));
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pointer_mask <= '1;
    end else if (granted[0]) begin
      pointer_mask <= next_pointer_mask;
    end
  end

  // Precompute the credit count for each number of grants
  always_comb begin
    for (int g = 0; g <= MAX_LANDING; g++) begin
      credit_choice[g] = credits + SLICE_CREDIT_W'(credit_return) - SLICE_CREDIT_W'(g);
    end
  end

  always_comb begin
    grant_count = '0;
    for (int k = 0; k < MAX_LANDING; k++) begin
      grant_count += COUNT_W'(granted[k]);
    end
  end

  // Spend and return slice credits
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credits <= SLICE_CREDIT_W'(SLICE_CREDITS);
    end else begin
      credits <= credit_choice[grant_count];
    end
  end

  // Check the credit count and the landing limit
  always @(posedge clk) begin
    if (rst_n) begin
      assert (credits <= SLICE_CREDIT_W'(SLICE_CREDITS))
        else $error("slice credit count above SLICE_CREDITS");
      assert ($countones(grant) <= int'(credits))
        else $error("slice credit count below 0");
      assert ($countones(grant) <= MAX_LANDING)
        else $error("more than BANKS-1 grants to one slice");
    end
  end

endmodule
