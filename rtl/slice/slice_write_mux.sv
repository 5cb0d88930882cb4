// Slice write multiplexer

module slice_write_mux
  import xbar_pkg::*;
(
  input  logic [FLIT_W-1:0] landing_flit [PORTS],
  input  logic [PORTS-1:0]  lane_select,
  output logic [FLIT_W-1:0] write_word
);

  // Merge the selected lane, one-hot by construction
  always_comb begin
    write_word = '0;
    for (int p = 0; p < PORTS; p++) begin
      write_word |= landing_flit[p] & {FLIT_W{lane_select[p]}};
    end
  end

endmodule
