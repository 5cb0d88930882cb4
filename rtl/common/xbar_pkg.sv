// Opotiki-XBAR parameters

package xbar_pkg;

  import xbar_slice_pkg::BANKS;

  localparam int PORTS = 8;
  localparam int SLICES = 4;
  localparam int SLICE_W = 2;
  localparam int FLIT_W = 283;
  localparam int DATA_W = 256;
  localparam int ADDR_W = 22;
  localparam int HEADER_W = FLIT_W - DATA_W;
  localparam int ADDR_LSB = DATA_W;
  localparam int PORT_DEPTH = 4;
  localparam int BANK_DEPTH = 64;
  localparam int BANK_ADDR_W = 6;

  // Reserve of (BANKS - 1) * (BANK_DEPTH - 1) entries, from the least-full bank select
  localparam int SLICE_CREDITS = BANK_DEPTH + BANKS - 1;
  localparam int SLICE_CREDIT_W = $clog2(SLICE_CREDITS + 1);
  localparam int MAX_LANDING = BANKS - 1;
  localparam int ORDER_DEPTH = SLICE_CREDITS;
  localparam int BANK_W = (BANKS > 1) ? $clog2(BANKS) : 1;

  localparam int L2_CREDIT_W = 4;

  // Payload clock gate groups
  // A gate drives one group of a payload's flops and no tree of its own, so its clock pin is not early.
  localparam int GATE_GROUP_W = 32;
  localparam int FLIT_GATE_GROUPS = (FLIT_W + GATE_GROUP_W - 1) / GATE_GROUP_W;

  // Scan chains, sized for about 360 flops each against the 400-flop limit
  localparam int CHAIN_FLOPS = 360;
  localparam int SLICE_FLOPS = PORTS * FLIT_W + PORTS + FLIT_W + ORDER_DEPTH * BANK_W + 300;
  localparam int INGRESS_FLOPS = PORTS * PORT_DEPTH * (FLIT_W + SLICE_W) + PORTS * FLIT_W + PORTS * SLICES + 400;
  localparam int SLICE_SCAN_CHAINS = (SLICE_FLOPS + CHAIN_FLOPS - 1) / CHAIN_FLOPS;
  localparam int INGRESS_SCAN_CHAINS = (INGRESS_FLOPS + CHAIN_FLOPS - 1) / CHAIN_FLOPS;
  localparam int TOP_CLK_SCAN_CHAINS = 8;
  localparam int TOP_PCLK_SCAN_CHAINS = 1;
  localparam int TOP_SCAN_CHAINS = TOP_CLK_SCAN_CHAINS + TOP_PCLK_SCAN_CHAINS;
  localparam int SCAN_CHAINS = SLICES * SLICE_SCAN_CHAINS + INGRESS_SCAN_CHAINS + TOP_SCAN_CHAINS;

  localparam logic [31:0] ID_VALUE = {16'h5842, 8'(BANKS), 8'h01};

  // Fold the line address into a slice number
  function automatic logic [SLICE_W-1:0] slice_hash(input logic [ADDR_W-1:0] addr);
    logic [SLICE_W-1:0] folded;
    folded = '0;
    for (int i = 0; i < ADDR_W; i += SLICE_W) begin
      folded ^= addr[i +: SLICE_W];
    end
    return folded;
  endfunction

endpackage
