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
    int slice;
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
    int max_landing;
    entry_t incoming [PORTS][$];
    entry_t queue [PORTS][$];
    entry_t expected [SLICES][$];
    int credits [SLICES];
    int grant_pointer [SLICES];
    int lane_pointer [SLICES];
    int full_grants [SLICES];
    longint credit_due [SLICES][$];
    int unsigned accepted [PORTS];
    int unsigned delivered [SLICES];
    int flushed;
    logic [7:0] port_enable;

    function new();
      slice_credits = BANK_DEPTH + BANKS - 1;
      max_landing = BANKS - 1;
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

    // Record a flit that the port samples at the given edge
    function void accept(int port, flit_t flit, longint cycle);
      entry_t entry;
      entry.flit = flit;
      entry.slice = slice_of(flit);
      entry.accept_cycle = cycle;
      incoming[port].push_back(entry);
      accepted[port]++;
    endfunction

    // Step the ingress through one clk edge
    function void clock(longint cycle);
      int granted [$];
      int head [PORTS];
      int allowed;
      int lane;
      int last;

      // Take every head request before any pop
      for (int port = 0; port < PORTS; port++) begin
        head[port] = queue[port].size() != 0 ? queue[port][0].slice : -1;
      end

      // Grant up to min(BANKS - 1, credits) heads per slice from its pointer
      for (int slice = 0; slice < SLICES; slice++) begin
        granted.delete();
        allowed = credits[slice] < max_landing ? credits[slice] : max_landing;
        for (int i = 0; i < PORTS && granted.size() < allowed; i++) begin
          int port;
          port = (grant_pointer[slice] + i) % PORTS;
          if (head[port] == slice) begin
            granted.push_back(port);
          end
        end
        credits[slice] -= granted.size();
        while (credit_due[slice].size() != 0 && credit_due[slice][0] <= cycle) begin
          void'(credit_due[slice].pop_front());
          credits[slice]++;
        end
        if (granted.size() == 0) begin
          continue;
        end
        grant_pointer[slice] = (granted[$] + 1) % PORTS;
        full_grants[slice] += (granted.size() == max_landing);

        // Queue the flits for delivery in lane order, since a landed flit is always written at the next edge
        for (int i = 0; i < PORTS; i++) begin
          lane = (lane_pointer[slice] + i) % PORTS;
          if (lane inside {granted}) begin
            expected[slice].push_back(queue[lane].pop_front());
            last = lane;
          end
        end
        lane_pointer[slice] = (last + 1) % PORTS;
      end

      // Write the flits sampled at this edge behind the heads
      for (int port = 0; port < PORTS; port++) begin
        while (incoming[port].size() != 0 && incoming[port][0].accept_cycle <= cycle) begin
          queue[port].push_back(incoming[port].pop_front());
        end
      end
    endfunction

    // Describe a flit for a message
    static function string name_of(flit_t flit);
      return $sformatf("flit %0d of port %0d", flit[31:0], flit[39:32]);
    endfunction

    // Match a delivered flit against the predicted delivery order of its slice
    function string deliver(int slice, flit_t flit, longint cycle, output longint latency);
      int hashed;
      hashed = slice_of(flit);
      latency = -1;
      delivered[slice]++;

      // The slice's credit reaches the ingress counter two edges after out<s>_valid
      credit_due[slice].push_back(cycle + 2);
      if (hashed != slice) begin
        return $sformatf("slice %0d delivered a flit that hashes to slice %0d (addr %06h)", slice, hashed,
                         flit[DATA_W +: 22]);
      end
      if (expected[slice].size() != 0 && expected[slice][0].flit == flit) begin
        latency = cycle - expected[slice][0].accept_cycle;
        void'(expected[slice].pop_front());
        return "";
      end
      if (expected[slice].size() == 0) begin
        return $sformatf("slice %0d delivered %s with no flit granted to it", slice, name_of(flit));
      end
      for (int i = 1; i < expected[slice].size(); i++) begin
        if (expected[slice][i].flit == flit) begin
          return $sformatf("slice %0d delivered %s ahead of %s, out of the round-robin order (%0d places early)",
                           slice, name_of(flit), name_of(expected[slice][0].flit), i);
        end
      end
      for (int port = 0; port < PORTS; port++) begin
        foreach (queue[port][i]) begin
          if (queue[port][i].flit == flit) begin
            return $sformatf("slice %0d delivered %s ahead of %s, before its grant was due", slice, name_of(flit),
                             name_of(expected[slice][0].flit));
          end
        end
      end
      return $sformatf("slice %0d delivered a flit that was never sent or was already delivered (id %0d, port %0d)",
                       slice, flit[31:0], flit[39:32]);
    endfunction

    function int outstanding();
      int total;
      total = 0;
      for (int slice = 0; slice < SLICES; slice++) begin
        total += outstanding_to(slice);
      end
      return total;
    endfunction

    function int outstanding_to(int slice);
      int total;
      total = expected[slice].size();
      for (int port = 0; port < PORTS; port++) begin
        foreach (incoming[port][i]) begin
          total += (incoming[port][i].slice == slice);
        end
        foreach (queue[port][i]) begin
          total += (queue[port][i].slice == slice);
        end
      end
      return total;
    endfunction

    function longint oldest_cycle();
      longint oldest;
      oldest = -1;
      for (int port = 0; port < PORTS; port++) begin
        if (queue[port].size() != 0 && (oldest < 0 || queue[port][0].accept_cycle < oldest)) begin
          oldest = queue[port][0].accept_cycle;
        end
      end
      for (int slice = 0; slice < SLICES; slice++) begin
        if (expected[slice].size() != 0 && (oldest < 0 || expected[slice][0].accept_cycle < oldest)) begin
          oldest = expected[slice][0].accept_cycle;
        end
      end
      return oldest;
    endfunction

    // Drop everything in flight, clear the counters and restart both pointers of every slice at 0
    function void fabric_reset();
      for (int port = 0; port < PORTS; port++) begin
        flushed += incoming[port].size() + queue[port].size();
        incoming[port].delete();
        queue[port].delete();
        accepted[port] = 0;
      end
      for (int slice = 0; slice < SLICES; slice++) begin
        flushed += expected[slice].size();
        expected[slice].delete();
        credit_due[slice].delete();
        credits[slice] = slice_credits;
        grant_pointer[slice] = 0;
        lane_pointer[slice] = 0;
        full_grants[slice] = 0;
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
