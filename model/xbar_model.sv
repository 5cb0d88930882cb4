// Crossbar reference model

package xbar_model_pkg;

  import xbar_pkg::PORTS;
  import xbar_pkg::SLICES;
  import xbar_pkg::FLIT_W;
  import xbar_pkg::DATA_W;
  import xbar_pkg::BANK_DEPTH;
  import xbar_slice_pkg::BANKS;

  typedef logic [FLIT_W-1:0] flit_t;

  typedef struct {
    flit_t flit;
    longint accept_cycle;
  } entry_t;

  typedef enum {
    ACCESS_FIXED,
    ACCESS_STATUS,
    ACCESS_COUNTER,
    ACCESS_ERROR
  } access_t;

  localparam logic [11:0] ADDR_ID = 12'h000;
  localparam logic [11:0] ADDR_PORT_ENABLE = 12'h004;
  localparam logic [11:0] ADDR_STATUS = 12'h008;
  localparam logic [11:0] ADDR_ACCEPTED = 12'h100;
  localparam logic [11:0] ADDR_DELIVERED = 12'h120;

  class xbar_model;

    int slice_credits;
    entry_t expected [PORTS][SLICES][$];
    int unsigned accepted [PORTS];
    int unsigned delivered [SLICES];
    int flushed;
    logic [7:0] port_enable;

    function new();
      slice_credits = BANK_DEPTH + BANKS - 1;
      port_enable = 8'hFF;
      fabric_reset();
      flushed = 0;
    endfunction

    // Fold the line address into a slice number
    static function int slice_of_addr(logic [21:0] addr);
      logic [1:0] folded;
      folded = 2'b00;
      for (int group = 0; group < 11; group++) begin
        folded = folded ^ addr[2*group +: 2];
      end
      return int'(folded);
    endfunction

    static function int slice_of(flit_t flit);
      return slice_of_addr(flit[DATA_W +: 22]);
    endfunction

    function logic [31:0] id_value();
      return {16'h5842, 8'(BANKS), 8'h01};
    endfunction

    // Record a flit sampled by the port
    function void accept(int port, flit_t flit, longint cycle);
      entry_t entry;
      entry.flit = flit;
      entry.accept_cycle = cycle;
      expected[port][slice_of(flit)].push_back(entry);
      accepted[port]++;
    endfunction

    // Match a delivered flit against the heads of the port queues for its slice
    function string deliver(int slice, flit_t flit, longint cycle, output longint latency);
      int hashed;
      hashed = slice_of(flit);
      latency = -1;
      delivered[slice]++;
      if (hashed != slice) begin
        return $sformatf("slice %0d delivered a flit that hashes to slice %0d (addr %06h)", slice, hashed,
                         flit[DATA_W +: 22]);
      end
      for (int port = 0; port < PORTS; port++) begin
        if (expected[port][slice].size() != 0 && expected[port][slice][0].flit == flit) begin
          latency = cycle - expected[port][slice][0].accept_cycle;
          void'(expected[port][slice].pop_front());
          return "";
        end
      end
      for (int port = 0; port < PORTS; port++) begin
        for (int i = 1; i < expected[port][slice].size(); i++) begin
          if (expected[port][slice][i].flit == flit) begin
            return $sformatf("slice %0d delivered flit %0d of port %0d ahead of %0d older ones", slice,
                             flit[31:0], port, i);
          end
        end
      end
      return $sformatf("slice %0d delivered a flit that was never sent or was already delivered (id %0d, port %0d)",
                       slice, flit[31:0], flit[39:32]);
    endfunction

    function int outstanding();
      int total;
      total = 0;
      for (int port = 0; port < PORTS; port++) begin
        for (int slice = 0; slice < SLICES; slice++) begin
          total += expected[port][slice].size();
        end
      end
      return total;
    endfunction

    function int outstanding_to(int slice);
      int total;
      total = 0;
      for (int port = 0; port < PORTS; port++) begin
        total += expected[port][slice].size();
      end
      return total;
    endfunction

    function longint oldest_cycle();
      longint oldest;
      oldest = -1;
      for (int port = 0; port < PORTS; port++) begin
        for (int slice = 0; slice < SLICES; slice++) begin
          if (expected[port][slice].size() != 0) begin
            if (oldest < 0 || expected[port][slice][0].accept_cycle < oldest) begin
              oldest = expected[port][slice][0].accept_cycle;
            end
          end
        end
      end
      return oldest;
    endfunction

    // Drop everything in flight and clear the counters
    function void fabric_reset();
      for (int port = 0; port < PORTS; port++) begin
        for (int slice = 0; slice < SLICES; slice++) begin
          flushed += expected[port][slice].size();
          expected[port][slice].delete();
        end
        accepted[port] = 0;
      end
      for (int slice = 0; slice < SLICES; slice++) begin
        delivered[slice] = 0;
      end
    endfunction

    function void apb_reset();
      port_enable = 8'hFF;
    endfunction

    function int unsigned counter(int index);
      if (index < PORTS) begin
        return accepted[index];
      end
      return delivered[index - PORTS];
    endfunction

    // Classify an access and give its fixed read data
    function access_t decode(bit write, logic [11:0] addr, output logic [31:0] rdata, output int index);
      rdata = 32'h0;
      index = -1;
      if (addr == ADDR_ID) begin
        rdata = id_value();
        return write ? ACCESS_ERROR : ACCESS_FIXED;
      end
      if (addr == ADDR_PORT_ENABLE) begin
        rdata = {24'h0, port_enable};
        return ACCESS_FIXED;
      end
      if (addr == ADDR_STATUS) begin
        return write ? ACCESS_ERROR : ACCESS_STATUS;
      end
      if (addr[1:0] == 2'b00 && addr >= ADDR_ACCEPTED && addr < ADDR_DELIVERED + 12'(4 * SLICES)) begin
        index = int'((addr - ADDR_ACCEPTED) >> 2);
        return write ? ACCESS_ERROR : ACCESS_COUNTER;
      end
      return ACCESS_ERROR;
    endfunction

    // Apply a write that completed without error
    function void write(logic [11:0] addr, logic [31:0] wdata);
      if (addr == ADDR_PORT_ENABLE) begin
        port_enable = wdata[7:0];
      end
    endfunction

  endclass

endpackage
