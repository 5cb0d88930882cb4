// Credit station

module xbar_credit_station
  import xbar_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,
  input  logic [SLICES-1:0] in_credit,
  output logic [SLICES-1:0] out_credit
);

  // Register the slice credits
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_credit <= '0;
    end else begin
      out_credit <= in_credit;
    end
  end

endmodule
