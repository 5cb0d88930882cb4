// Slice wake and root clock gate

module slice_wake (
  input  logic clk,
  input  logic reset,
  input  logic scan_en,
  input  logic wake,
  input  logic busy,
  output logic clock_enable,
  output logic clk_root
);

  localparam int HOLD_CYCLES = 4;
  localparam int HOLD_W = $clog2(HOLD_CYCLES + 1);

  logic              wake_held;
  logic [HOLD_W-1:0] hold;

  // Register the wake on the free-running clock
  always_ff @(posedge clk) begin
    if (reset) begin
      wake_held <= 1'b0;
    end else begin
      wake_held <= wake;
    end
  end

  // Keep the gate open for a few cycles after the slice goes idle
  always_ff @(posedge clk) begin
    if (reset) begin
      hold <= '0;
    end else if (busy) begin
      hold <= HOLD_W'(HOLD_CYCLES);
    end else if (hold != '0) begin
      hold <= hold - HOLD_W'(1);
    end
  end

  // Open the gate through reset so gated flops see it
  assign clock_enable = wake_held | busy | (hold != '0) | reset;

  clock_gate u_root_gate (
    .clk_in(clk),
    .enable(clock_enable),
    .test_enable(scan_en),
    .clk_out(clk_root)
  );

endmodule
