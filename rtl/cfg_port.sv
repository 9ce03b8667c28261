// ============================================================================
// cfg_port.sv: register port handshake in the cfg_clk domain
// ============================================================================

module cfg_port (
  // Clock and resets
  input  logic        cfg_clk,
  input  logic        cfg_rst_n,
  input  logic        rst_n,
  input  logic        test_mode,

  // Register port pins
  input  logic        cfg_req,
  input  logic        cfg_write,
  input  logic [15:0] cfg_addr,
  input  logic [31:0] cfg_wdata,
  output logic        cfg_ack,
  output logic [31:0] cfg_rdata,

  // Request to the core
  output logic        request_level,
  output logic        request_write,
  output logic [15:0] request_address,
  output logic [31:0] request_data,

  // Response from the core
  input  logic        response_level,
  input  logic [31:0] response_data,
  input  logic        core_in_reset
);

  // ==========================================================================
  // Domain reset
  // ==========================================================================

  logic synced_reset;
  logic port_reset;
  logic reset;

  reset_sync u_reset_sync (
    .clk         (cfg_clk),
    .reset_pin_n (cfg_rst_n),
    .test_mode   (test_mode),
    .reset       (synced_reset)
  );

  // cfg_ack one cycle ahead of the rest
  always_ff @(posedge cfg_clk) begin
    port_reset <= synced_reset;
    reset      <= port_reset;
  end

  // ==========================================================================
  // Synchronisers
  // ==========================================================================

  logic core_pin_synced_n;
  logic core_window_seen;
  logic response_seen;
  logic core_blocked;

  sync_cell u_core_pin_sync (
    .clk      (cfg_clk),
    .data_in  (rst_n),
    .data_out (core_pin_synced_n)
  );

  sync_cell u_core_window_sync (
    .clk      (cfg_clk),
    .data_in  (core_in_reset),
    .data_out (core_window_seen)
  );

  sync_cell u_response_sync (
    .clk      (cfg_clk),
    .data_in  (response_level),
    .data_out (response_seen)
  );

  // The pin gives the early view, the window holds it until the core is out
  assign core_blocked = !core_pin_synced_n | core_window_seen;

  // ==========================================================================
  // Boundary registers
  // ==========================================================================

  logic        request_in;
  logic        write_in;
  logic [15:0] address_in;
  logic [31:0] wdata_in;

  always_ff @(posedge cfg_clk) begin
    if (reset) begin
      request_in <= 1'b0;
      write_in   <= 1'b0;
      address_in <= '0;
      wdata_in   <= '0;
    end else begin
      request_in <= cfg_req;
      write_in   <= cfg_write;
      address_in <= cfg_addr;
      wdata_in   <= cfg_wdata;
    end
  end

  // ==========================================================================
  // Handshake
  // ==========================================================================

  logic launch;
  logic complete;

  // A withdrawn request is launched again by the same rule
  assign launch   = request_in & !cfg_ack & !request_level & !response_seen & !core_blocked
                  & !port_reset & !reset;
  assign complete = request_in & !cfg_ack & request_level & response_seen & !core_blocked;

  // Request level
  always_ff @(posedge cfg_clk) begin
    if (reset) begin
      request_level <= 1'b0;
    end else if (launch) begin
      request_level <= 1'b1;
    end else if (response_seen | core_blocked | !request_in) begin
      request_level <= 1'b0;
    end
  end

  // Held request word, no reset so that a reset never changes it mid-capture
  always_ff @(posedge cfg_clk) begin
    if (launch) begin
      request_write   <= write_in;
      request_address <= address_in;
      request_data    <= wdata_in;
    end
  end

  // Acknowledge, held while cfg_req stays high
  always_ff @(posedge cfg_clk) begin
    if (port_reset) begin
      cfg_ack <= 1'b0;
    end else begin
      cfg_ack <= request_in & (cfg_ack | complete);
    end
  end

  // Read data
  always_ff @(posedge cfg_clk) begin
    if (reset) begin
      cfg_rdata <= '0;
    end else if (complete) begin
      cfg_rdata <= response_data;
    end
  end

endmodule
