// Slice write bank

module slice_bank
  import xbar_pkg::*;
(
  input  logic              clk,
  input  logic              clk_root,
  input  logic              reset,
  input  logic              write,
  input  logic              read,
  input  logic [FLIT_W-1:0] write_word,
  output logic [FLIT_W-1:0] read_word
);

  logic [BANK_ADDR_W-1:0] write_address;
  logic [BANK_ADDR_W-1:0] read_address;
  logic [BANK_ADDR_W-1:0] address;
  logic                   enable;
  logic [HEADER_W:0]      write_header;
  logic [HEADER_W:0]      read_header;
  logic [DATA_W-1:0]      read_data;

  // Advance the FIFO pointers
  always_ff @(posedge clk) begin
    if (reset) begin
      write_address <= '0;
      read_address <= '0;
    end else begin
      if (write) begin
        write_address <= write_address + BANK_ADDR_W'(1);
      end
      if (read) begin
        read_address <= read_address + BANK_ADDR_W'(1);
      end
    end
  end

  // Share the single port between write and read
  assign enable = write | read;
  assign address = read ? read_address : write_address;

  // Write the spare header bit as 0
  assign write_header = {1'b0, write_word[FLIT_W-1:DATA_W]};

  sram_64x256 u_data (
    .clk(clk_root),
    .ce(enable),
    .we(write),
    .addr(address),
    .wdata(write_word[DATA_W-1:0]),
    .rdata(read_data)
  );

  sram_64x28 u_header (
    .clk(clk_root),
    .ce(enable),
    .we(write),
    .addr(address),
    .wdata(write_header),
    .rdata(read_header)
  );

  assign read_word = {read_header[HEADER_W-1:0], read_data};

endmodule
