// Slice order queue

module slice_order_queue
  import xbar_pkg::*;
  import xbar_slice_pkg::*;
(
  input  logic                               clk,
  input  logic                               clk_root,
  input  logic                               reset,
  input  logic [MAX_LANDING-1:0]             push_valid,
  input  logic [BANK_W-1:0]                  push_bank [MAX_LANDING],
  input  logic                               pop,
  output logic [BANKS-1:0]                   head_bank,
  output logic                               stored
);

  localparam int INDEX_W = $clog2(ORDER_DEPTH);
  localparam int COUNT_W = $clog2(ORDER_DEPTH + 1);

  logic [BANK_W-1:0]                     entry [ORDER_DEPTH];
  logic [INDEX_W-1:0]                    head_index;
  logic [INDEX_W-1:0]                    tail_index;
  logic [COUNT_W-1:0]                    count;
  logic [COUNT_W-1:0]                    remaining;
  logic [COUNT_W:0]                      total;
  logic [INDEX_W-1:0]                    tail_step [MAX_LANDING + 1];
  logic [INDEX_W-1:0]                    next_tail;
  logic [ORDER_DEPTH-1:0]                entry_write;
  logic [BANK_W-1:0]                     entry_data [ORDER_DEPTH];
  logic [INDEX_W-1:0]                    second_index;
  logic [BANK_W-1:0]                     second_bank;

  // Step an index around the ring, comparing ahead of the add to keep it shallow
  function automatic logic [INDEX_W-1:0] advance(input logic [INDEX_W-1:0] index, input logic [INDEX_W-1:0] step);
    logic [INDEX_W:0] wrap_at;
    wrap_at = (INDEX_W+1)'(ORDER_DEPTH) - {1'b0, step};
    if ({1'b0, index} >= wrap_at) begin
      return INDEX_W'({1'b0, index} - wrap_at);
    end
    return index + step;
  endfunction

  // Decode a bank number
  function automatic logic [BANKS-1:0] bank_bit(input logic [BANK_W-1:0] bank);
    logic [BANKS-1:0] decoded;
    for (int b = 0; b < BANKS; b++) begin
      decoded[b] = bank == BANK_W'(b);
    end
    return decoded;
  endfunction

  // Work out every push outcome ahead and select by the pushes, which always
  // fill the slots from the first
  always_comb begin
    for (int j = 0; j <= MAX_LANDING; j++) begin
      tail_step[j] = advance(tail_index, INDEX_W'(j));
    end
    remaining = count - COUNT_W'(pop);
    next_tail = tail_index;
    total = {1'b0, remaining};
    for (int j = 0; j < MAX_LANDING; j++) begin
      if (push_valid[j]) begin
        next_tail = tail_step[j+1];
        total = {1'b0, count} + (COUNT_W+1)'(j + 1) - (COUNT_W+1)'(pop);
      end
    end
    second_index = advance(head_index, INDEX_W'(1));
    second_bank = entry[second_index];
  end

  // Match each entry against the tail directly, since the slots never overlap
  always_comb begin
    for (int e = 0; e < ORDER_DEPTH; e++) begin
      entry_write[e] = 1'b0;
      entry_data[e] = '0;
      for (int j = 0; j < MAX_LANDING; j++) begin
        if (push_valid[j] && tail_index == INDEX_W'((e - j + ORDER_DEPTH) % ORDER_DEPTH)) begin
          entry_write[e] = 1'b1;
          entry_data[e] |= push_bank[j];
        end
      end
    end
  end

  // Write the pushed bank numbers behind the tail
  always_ff @(posedge clk_root) begin
    for (int e = 0; e < ORDER_DEPTH; e++) begin
      if (entry_write[e]) begin
        entry[e] <= entry_data[e];
      end
    end
  end

  // Move the ring indices and the count
  always_ff @(posedge clk) begin
    if (reset) begin
      head_index <= '0;
      tail_index <= '0;
      count <= '0;
      stored <= 1'b0;
    end else begin
      if (pop) begin
        head_index <= second_index;
      end
      tail_index <= next_tail;
      count <= total[COUNT_W-1:0];
      stored <= total != '0;
    end
  end

  // Keep the head bank in a register, taking a push directly when the queue empties
  always_ff @(posedge clk) begin
    if (reset) begin
      head_bank <= '0;
    end else if (remaining == '0) begin
      if (push_valid[0]) begin
        head_bank <= bank_bit(push_bank[0]);
      end
    end else if (pop) begin
      head_bank <= bank_bit(second_bank);
    end
  end

  // Check the queue never holds more than its depth
  always @(posedge clk) begin
    if (!reset) begin
      assert (total <= (COUNT_W+1)'(ORDER_DEPTH))
      else $error("order queue overflow");
    end
  end

endmodule
