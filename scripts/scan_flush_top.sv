// Top in scan shift, with both clocks on one pin

module scan_flush_top #(
  parameter int CHAINS = 78
) (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,
  input  logic [CHAINS-1:0] scan_in,
  output logic [CHAINS-1:0] scan_out
);

  // Shift the APB chain on the fabric clock, since both clocks only shift
  xbar_top dut (
    .clk(clk),
    .rst_n(rst_n),
    .pclk(clk),
    .presetn(rst_n),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

endmodule
