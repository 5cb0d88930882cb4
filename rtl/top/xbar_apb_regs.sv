// APB register block

module xbar_apb_regs
  import xbar_pkg::*;
#(
  parameter int COUNTERS = PORTS + SLICES,
  parameter int INDEX_W = $clog2(COUNTERS),
  parameter int COUNT_W = 32
) (
  // APB side
  input  logic               pclk,
  input  logic               apb_rst_n,
  input  logic               fabric_rst_pclk_n,
  input  logic               apb_psel,
  input  logic               apb_penable,
  input  logic               apb_pwrite,
  input  logic [11:0]        apb_paddr,
  input  logic [31:0]        apb_pwdata,
  output logic [31:0]        apb_prdata,
  output logic               apb_pready,
  output logic               apb_pslverr,

  // Fabric side
  input  logic               clk,
  input  logic               fabric_rst_n,
  input  logic               apb_rst_clk_n,
  input  logic               scan_en,
  output logic [PORTS-1:0]   port_enable,
  output logic               settings_valid,
  output logic [INDEX_W-1:0] snapshot_index,
  input  logic [COUNT_W-1:0] snapshot_count
);

  localparam logic [11:0] ID_ADDR = 12'h000;
  localparam logic [11:0] PORT_ENABLE_ADDR = 12'h004;
  localparam logic [11:0] STATUS_ADDR = 12'h008;
  localparam logic [5:0] COUNTER_PAGE = 6'h04;

  logic link_rst_pclk_n;
  logic fabric_reset;
  logic access;
  logic id_hit;
  logic port_enable_hit;
  logic status_hit;
  logic counter_hit;
  logic counter_read;
  logic counter_wait;
  logic write_error;
  logic read_error;
  logic fabric_error;
  logic port_enable_write;
  logic [PORTS-1:0] port_enable_reg;
  logic [31:0] register_value;
  logic [31:0] read_data;

  logic settings_req;
  logic settings_ack_sync;
  logic settings_pending;
  logic settings_outstanding;
  logic settings_send;
  logic settings_synced;
  logic [PORTS-1:0] settings_word;

  logic snapshot_req;
  logic snapshot_ack_sync;
  logic snapshot_wait;
  logic snapshot_ready;
  logic snapshot_start;
  logic snapshot_arrived;
  logic [COUNT_W-1:0] snapshot;

  logic link_rst_clk_n;
  logic apb_seen_clk_n;
  logic settings_req_sync;
  logic settings_ack;
  logic settings_take;
  logic snapshot_req_sync;
  logic snapshot_ack;
  logic snapshot_take;
  logic snapshot_clk;

  // Both halves of each handshake are held in reset while either reset is asserted
  assign link_rst_pclk_n = apb_rst_n & fabric_rst_pclk_n;
  assign fabric_reset = !fabric_rst_pclk_n;

  // Decode the transfer
  assign access = apb_psel & apb_penable;
  assign id_hit = (apb_paddr == ID_ADDR);
  assign port_enable_hit = (apb_paddr == PORT_ENABLE_ADDR);
  assign status_hit = (apb_paddr == STATUS_ADDR);
  assign counter_hit = (apb_paddr[11:6] == COUNTER_PAGE) & (apb_paddr[5:2] < 4'(COUNTERS)) & (apb_paddr[1:0] == 2'b00);
  assign counter_read = access & !apb_pwrite & counter_hit;
  assign port_enable_write = access & apb_pwrite & port_enable_hit;

  // Hold the port enable mask
  always_ff @(posedge pclk) begin
    if (!apb_rst_n) begin
      port_enable_reg <= '1;
    end else if (port_enable_write) begin
      port_enable_reg <= apb_pwdata[PORTS-1:0];
    end
  end

  // Send the settings word after a write and after either reset
  assign settings_outstanding = settings_req ^ settings_ack_sync;
  assign settings_send = settings_pending & !settings_outstanding;
  assign settings_synced = !settings_pending & !settings_outstanding;

  always_ff @(posedge pclk) begin
    if (!link_rst_pclk_n) begin
      settings_req <= 1'b0;
      settings_pending <= 1'b1;
    end else begin
      if (settings_send) begin
        settings_req <= !settings_req;
      end
      if (port_enable_write) begin
        settings_pending <= 1'b1;
      end else if (settings_send) begin
        settings_pending <= 1'b0;
      end
    end
  end

  always_ff @(posedge pclk) begin
    if (link_rst_pclk_n && settings_send) begin
      settings_word <= port_enable_reg;
    end
  end

  sync_2ff u_settings_ack_sync (
    .clk(pclk),
    .rst_n(link_rst_pclk_n),
    .data_in(settings_ack),
    .data_out(settings_ack_sync)
  );

  // Request a counter snapshot
  assign snapshot_start = counter_read & !snapshot_wait & !snapshot_ready;
  assign snapshot_arrived = snapshot_wait & !(snapshot_req ^ snapshot_ack_sync);

  always_ff @(posedge pclk) begin
    if (!link_rst_pclk_n) begin
      snapshot_req <= 1'b0;
      snapshot_wait <= 1'b0;
      snapshot_ready <= 1'b0;
    end else begin
      if (snapshot_start) begin
        snapshot_req <= !snapshot_req;
      end
      if (snapshot_start) begin
        snapshot_wait <= 1'b1;
      end else if (snapshot_arrived) begin
        snapshot_wait <= 1'b0;
      end
      snapshot_ready <= snapshot_arrived;
    end
  end

  always_ff @(posedge pclk) begin
    if (snapshot_start) begin
      snapshot_index <= INDEX_W'(apb_paddr[5:2]);
    end
  end

  sync_2ff u_snapshot_ack_sync (
    .clk(pclk),
    .rst_n(link_rst_pclk_n),
    .data_in(snapshot_ack),
    .data_out(snapshot_ack_sync)
  );

  // Select the register value
  always_comb begin
    register_value = '0;
    if (id_hit) begin
      register_value = ID_VALUE;
    end
    if (port_enable_hit) begin
      register_value[PORTS-1:0] = port_enable_reg;
    end
    if (status_hit) begin
      register_value[1:0] = {fabric_reset, settings_synced};
    end
  end

  // Register the read data, holding a snapshot until its transfer ends
  always_ff @(posedge pclk) begin
    if (snapshot_arrived) begin
      read_data <= snapshot;
    end else if (apb_psel && !snapshot_ready) begin
      read_data <= register_value;
    end
  end

  // Respond
  // A snapshot that arrived before the fabric reset was seen is still returned without an error.
  assign counter_wait = !apb_pwrite & counter_hit & !fabric_reset & !snapshot_ready;
  assign write_error = apb_pwrite & !port_enable_hit;
  assign read_error = !apb_pwrite & !(id_hit | port_enable_hit | status_hit | counter_hit);
  assign fabric_error = !apb_pwrite & counter_hit & fabric_reset & !snapshot_ready;

  assign apb_prdata = read_data;
  assign apb_pready = apb_rst_n & !counter_wait;
  assign apb_pslverr = access & (write_error | read_error | fabric_error);

  // Reset the fabric half of the handshakes with either reset, and hold it until the APB half has seen the fabric
  // reset. The APB half is reset on a pclk edge, so a short rst_n leaves its toggles stale for up to one pclk period
  // after the fabric is released; the fabric half then waits for the APB side's copy of the fabric reset, brought
  // back into clk, so that it takes only the settings word sent after the reset (specification, Resets).
  reset_sync u_apb_seen_sync (
    .clk(clk),
    .rst_n_in(fabric_rst_pclk_n),
    .rst_n_out(apb_seen_clk_n)
  );

  assign link_rst_clk_n = fabric_rst_n & apb_rst_clk_n & apb_seen_clk_n;

  sync_2ff u_settings_req_sync (
    .clk(clk),
    .rst_n(link_rst_clk_n),
    .data_in(settings_req),
    .data_out(settings_req_sync)
  );

  sync_2ff u_snapshot_req_sync (
    .clk(clk),
    .rst_n(link_rst_clk_n),
    .data_in(snapshot_req),
    .data_out(snapshot_req_sync)
  );

  assign settings_take = link_rst_clk_n & (settings_req_sync ^ settings_ack);
  assign snapshot_take = link_rst_clk_n & (snapshot_req_sync ^ snapshot_ack);

  // Acknowledge by following the request toggles
  always_ff @(posedge clk) begin
    if (!link_rst_clk_n) begin
      settings_ack <= 1'b0;
      snapshot_ack <= 1'b0;
    end else begin
      settings_ack <= settings_req_sync;
      snapshot_ack <= snapshot_req_sync;
    end
  end

  // Take the settings word
  always_ff @(posedge clk) begin
    if (!fabric_rst_n) begin
      port_enable <= '1;
      settings_valid <= 1'b0;
    end else if (settings_take) begin
      port_enable <= settings_word;
      settings_valid <= 1'b1;
    end
  end

  // Capture the snapshot
  clock_gate u_snapshot_gate (
    .clk_in(clk),
    .enable(snapshot_take | !fabric_rst_n),
    .test_enable(scan_en),
    .clk_out(snapshot_clk)
  );

  always_ff @(posedge snapshot_clk) begin
    snapshot <= snapshot_count;
  end

endmodule
