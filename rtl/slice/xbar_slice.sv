// Slice partition

module xbar_slice
  import xbar_pkg::*;
  import xbar_slice_pkg::*;
(
  input  logic                         clk,
  input  logic                         rst_n,
  input  logic                         wake,
  input  logic [PORTS-1:0]             land_valid,
  input  logic [PORTS*FLIT_W-1:0]      land_flit,
  output logic                         credit_return,
  output logic                         out_valid,
  output logic [FLIT_W-1:0]            out_flit,
  input  logic                         out_credit,
  input  logic                         scan_en,
  input  logic [SLICE_SCAN_CHAINS-1:0] scan_in,
  output logic [SLICE_SCAN_CHAINS-1:0] scan_out
);

  logic                               rst_n_entry;
  logic                               reset;
  logic                               clk_root;
  logic                               clock_enable;
  logic                               busy;

  logic [PORTS-1:0]                   landing_valid;
  logic [FLIT_W-1:0]                  landing_flit [PORTS];
  logic [PORTS-1:0]                   accepted;

  logic [PORTS-1:0]                   lane_select [BANKS];
  logic [BANKS-1:0]                   bank_write;
  logic [FLIT_W-1:0]                  write_word [BANKS];
  logic [FLIT_W-1:0]                  read_word [BANKS];
  logic [MAX_LANDING-1:0]             push_valid;
  logic [BANK_W-1:0]                  push_bank [MAX_LANDING];

  logic [BANKS-1:0]                   head_bank;
  logic                               stored;
  logic                               read;
  logic [BANKS-1:0]                   read_bank;
  logic                               drain_busy;

  // Register the partition reset once more
  always_ff @(posedge clk) begin
    rst_n_entry <= rst_n;
  end

  assign reset = !rst_n_entry;

  // Wake and root gate
  assign busy = (|landing_valid) | stored | drain_busy;

  slice_wake u_wake (
    .clk(clk),
    .reset(reset),
    .scan_en(scan_en),
    .wake(wake),
    .busy(busy),
    .clock_enable(clock_enable),
    .clk_root(clk_root)
  );

  // Landing registers
  slice_landing u_landing (
    .clk(clk),
    .clk_root(clk_root),
    .reset(reset),
    .scan_en(scan_en),
    .land_valid(land_valid),
    .land_flit(land_flit),
    .accepted(accepted),
    .landing_valid(landing_valid),
    .landing_flit(landing_flit)
  );

  // Bank select
  slice_bank_select u_bank_select (
    .clk(clk),
    .reset(reset),
    .landing_valid(landing_valid),
    .read(read),
    .head_bank(head_bank),
    .read_bank(read_bank),
    .accepted(accepted),
    .lane_select(lane_select),
    .bank_write(bank_write),
    .push_valid(push_valid),
    .push_bank(push_bank)
  );

  // Write multiplexers and banks
  for (genvar b = 0; b < BANKS; b++) begin : g_bank
    slice_write_mux u_write_mux (
      .landing_flit(landing_flit),
      .lane_select(lane_select[b]),
      .write_word(write_word[b])
    );

    slice_bank u_bank (
      .clk(clk),
      .clk_root(clk_root),
      .reset(reset),
      .write(bank_write[b]),
      .read(read_bank[b]),
      .write_word(write_word[b]),
      .read_word(read_word[b])
    );
  end

  // Order queue
  slice_order_queue u_order_queue (
    .clk(clk),
    .clk_root(clk_root),
    .reset(reset),
    .push_valid(push_valid),
    .push_bank(push_bank),
    .pop(read),
    .head_bank(head_bank),
    .stored(stored)
  );

  // Drain
  slice_drain u_drain (
    .clk(clk),
    .clk_root(clk_root),
    .reset(reset),
    .link_rst_n(rst_n),
    .scan_en(scan_en),
    .stored(stored),
    .head_bank(head_bank),
    .read_word(read_word),
    .out_credit(out_credit),
    .read(read),
    .read_bank(read_bank),
    .busy(drain_busy),
    .out_valid(out_valid),
    .out_flit(out_flit),
    .credit_return(credit_return)
  );

  // Tie the scan outputs, since the chains are stitched after synthesis
  assign scan_out = '0;

  // Check no flit lands on a stopped clock
  always @(posedge clk) begin
    if (!reset) begin
      assert (!(|land_valid) || clock_enable)
      else $error("land_valid while the root clock gate is closed");
    end
  end

endmodule
