// Ingress port queue

module ingress_port
  import xbar_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,
  input  logic              rst_n_next,
  input  logic              scan_en,

  input  logic              in_valid,
  input  logic [FLIT_W-1:0] in_flit,
  output logic              in_credit,

  input  logic              port_enable,
  input  logic              settings_valid,
  input  logic              link_ready,

  output logic [SLICES-1:0] head_request,
  output logic [FLIT_W-1:0] head_flit,
  input  logic              pop,

  output logic [SLICES-1:0] wake,
  output logic              accept
);

  localparam int ENTRY_W = $clog2(PORT_DEPTH);
  localparam int OWED_W = $clog2(PORT_DEPTH + 1);

  logic [SLICE_W-1:0] in_slice;
  logic [SLICES-1:0] in_request;
  logic [PORT_DEPTH-1:0] write_entry;
  logic [PORT_DEPTH-1:0] pop_entry;
  logic [PORT_DEPTH-1:0] behind_entry;
  logic [PORT_DEPTH-1:0] entry_valid;
  logic [FLIT_W-1:0] entry_flit [PORT_DEPTH];
  logic [SLICE_W-1:0] entry_slice [PORT_DEPTH];
  logic [ENTRY_W-1:0] head_pointer;
  logic [ENTRY_W-1:0] second_pointer;
  logic [ENTRY_W-1:0] tail_pointer;
  logic [SLICES-1:0] arrival;
  logic arrival_head;
  logic [SLICES-1:0] held_request;
  logic [SLICES-1:0] held_request_q;
  logic take_incoming;
  logic [SLICES-1:0] held_wake;
  logic [SLICES-1:0] holding_behind;
  logic [OWED_W-1:0] owed;
  logic [OWED_W-1:0] owed_kept;
  logic credit_send;

  // Hash the line address
  assign in_slice = slice_hash(in_flit[ADDR_LSB +: ADDR_W]);

  always_comb begin
    for (int s = 0; s < SLICES; s++) begin
      in_request[s] = in_valid && (in_slice == SLICE_W'(s));
    end
  end

  // Decode the tail write, the head pop and the entries behind the head
  always_comb begin
    for (int i = 0; i < PORT_DEPTH; i++) begin
      write_entry[i] = in_valid && (tail_pointer == ENTRY_W'(i));
      pop_entry[i] = pop && (head_pointer == ENTRY_W'(i));
      behind_entry[i] = entry_valid[i] && (head_pointer != ENTRY_W'(i));
    end
  end

  // Capture into the tail entry
  for (genvar i = 0; i < PORT_DEPTH; i++) begin : g_entry
    logic [FLIT_W-1:0] flit;
    logic [SLICE_W-1:0] slice;

    for (genvar g = 0; g < FLIT_GATE_GROUPS; g++) begin : g_group
      localparam int LOW = g * GATE_GROUP_W;
      localparam int HIGH = (LOW + GATE_GROUP_W < FLIT_W) ? LOW + GATE_GROUP_W - 1 : FLIT_W - 1;
      logic group_clk;

      clock_gate u_gate (
        .clk_in(clk),
        .enable(write_entry[i] || !rst_n),
        .test_enable(scan_en),
        .clk_out(group_clk)
      );

      always_ff @(posedge group_clk) begin
        flit[HIGH:LOW] <= in_flit[HIGH:LOW];
      end

      // Keep the hashed slice with the last group
      if (g == FLIT_GATE_GROUPS - 1) begin : g_slice
        always_ff @(posedge group_clk) begin
          slice <= in_slice;
        end
      end
    end

    assign entry_flit[i] = flit;
    assign entry_slice[i] = slice;
  end

  // Track occupancy
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      entry_valid <= '0;
      head_pointer <= '0;
      tail_pointer <= '0;
    end else begin
      entry_valid <= (entry_valid & ~pop_entry) | write_entry;
      head_pointer <= head_pointer + ENTRY_W'(pop);
      tail_pointer <= tail_pointer + ENTRY_W'(in_valid);
    end
  end

  // Present the head
  assign head_flit = entry_flit[head_pointer];

  // Register the incoming slice request
  // Only the hash and a decode lie between the cluster pins and these flops, because the inputs
  // arrive at half the period. The bits are the wake set at A, and they stand for the head request
  // in the first cycle of a flit that lands at the head of the queue.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      arrival <= '0;
    end else begin
      arrival <= in_request;
    end
  end

  assign head_request = held_request_q | (arrival & {SLICES{arrival_head}});

  // Prepare the head request for both outcomes of the arbitration, so the late pop only selects
  assign second_pointer = head_pointer + 1'b1;

  always_comb begin
    if (pop) begin
      take_incoming = !entry_valid[second_pointer];
    end else begin
      take_incoming = !(|entry_valid);
    end
    for (int s = 0; s < SLICES; s++) begin
      if (pop) begin
        held_request[s] = entry_valid[second_pointer] && (entry_slice[second_pointer] == SLICE_W'(s));
      end else begin
        held_request[s] = head_request[s];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      held_request_q <= '0;
      arrival_head <= 1'b0;
    end else begin
      held_request_q <= held_request;
      arrival_head <= take_incoming;
    end
  end

  // Wake every slice that a flit left in the queue is bound for
  always_comb begin
    for (int s = 0; s < SLICES; s++) begin
      holding_behind[s] = 1'b0;
      for (int i = 0; i < PORT_DEPTH; i++) begin
        holding_behind[s] |= behind_entry[i] && (entry_slice[i] == SLICE_W'(s));
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      held_wake <= '0;
    end else begin
      held_wake <= holding_behind | (head_request & {SLICES{!pop}});
    end
  end

  assign wake = held_wake | arrival;

  // Return one owed credit per cycle
  assign credit_send = (owed != '0) && port_enable && settings_valid && link_ready;

  assign owed_kept = owed - OWED_W'(credit_send);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      owed <= OWED_W'(PORT_DEPTH);
      in_credit <= 1'b0;
      accept <= 1'b0;
    end else begin
      owed <= pop ? owed_kept + 1'b1 : owed_kept;
      in_credit <= credit_send;
      accept <= in_valid;
    end
  end

  // Check the queue and credit limits
  // The full-queue check skips an edge after which rst_n falls. After an rst_n pulse of one period at the top, that
  // edge is the pins' edge 1, whose in_valid must be ignored, and the reset at the next edge clears what it writes.
  always @(posedge clk) begin
    if (rst_n) begin
      if (rst_n_next) begin
        assert (!(in_valid && (&entry_valid)))
          else $error("flit sent into a full ingress queue");
      end
      assert (owed <= OWED_W'(PORT_DEPTH))
        else $error("ingress port owes more credits than PORT_DEPTH");
    end
  end

endmodule
