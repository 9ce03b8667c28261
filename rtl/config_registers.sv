// ============================================================================
// config_registers.sv: configuration and status registers, core domain
// ============================================================================

module config_registers (
  input  logic        clk,
  input  logic        reset,
  input  logic        scan_en,

  // Request from the register port
  input  logic        request_level,
  input  logic        request_write,
  input  logic [15:0] request_address,
  input  logic [31:0] request_data,

  // Response to the register port
  output logic        response_level,
  output logic [31:0] response_data,

  // Configuration
  output logic [7:0]  z_tolerance,
  output logic [10:0] t_window,

  // Status
  input  logic        load_busy,
  input  logic        group_busy,
  input  logic        emit_busy,
  input  logic        header_sent,
  input  logic        framing_error,
  input  logic        non_converged_event,
  input  logic        overflow_event
);

  // ==========================================================================
  // Register map
  // ==========================================================================

  localparam logic [15:0] ADDRESS_ID                 = 16'h0000;
  localparam logic [15:0] ADDRESS_Z_TOLERANCE        = 16'h0004;
  localparam logic [15:0] ADDRESS_T_WINDOW           = 16'h0008;
  localparam logic [15:0] ADDRESS_STATUS             = 16'h000C;
  localparam logic [15:0] ADDRESS_EVENT_COUNT        = 16'h0010;
  localparam logic [15:0] ADDRESS_FRAMING_COUNT      = 16'h0014;
  localparam logic [15:0] ADDRESS_NONCONVERGED_COUNT = 16'h0018;
  localparam logic [15:0] ADDRESS_OVERFLOW_COUNT     = 16'h001C;
  localparam logic [15:0] ADDRESS_SCRATCH            = 16'h0020;

  localparam logic [31:0] ID_VALUE                   = 32'h5654_4701;
  localparam logic [7:0]  Z_TOLERANCE_RESET          = 8'd3;
  localparam logic [10:0] T_WINDOW_RESET             = 11'd16;

  // ==========================================================================
  // Request
  // ==========================================================================

  logic request_seen;
  logic serve;
  logic write_strobe;

  sync_cell u_request_sync (
    .clk      (clk),
    .data_in  (request_level),
    .data_out (request_seen)
  );

  // The held word has been stable for two cycles when the level arrives
  assign serve        = request_seen & !response_level & !reset;
  assign write_strobe = serve & request_write;

  // Response level follows the request
  always_ff @(posedge clk) begin
    if (reset) begin
      response_level <= 1'b0;
    end else begin
      response_level <= request_seen;
    end
  end

  // ==========================================================================
  // Configuration registers
  // ==========================================================================

  logic        config_clk;
  logic [31:0] scratch;

  clock_gate u_config_gate (
    .clk         (clk),
    .enable      (write_strobe | reset),
    .test_enable (scan_en),
    .gated_clk   (config_clk)
  );

  always_ff @(posedge config_clk) begin
    if (reset) begin
      z_tolerance <= Z_TOLERANCE_RESET;
      t_window    <= T_WINDOW_RESET;
      scratch     <= '0;
    end else if (write_strobe) begin
      if (request_address == ADDRESS_Z_TOLERANCE) begin
        z_tolerance <= request_data[7:0];
      end
      if (request_address == ADDRESS_T_WINDOW) begin
        t_window <= request_data[10:0];
      end
      if (request_address == ADDRESS_SCRATCH) begin
        scratch <= request_data;
      end
    end
  end

  // ==========================================================================
  // Status counters
  // ==========================================================================

  logic        counter_clk;
  logic [31:0] event_count;
  logic [15:0] framing_count;
  logic [15:0] nonconverged_count;
  logic [15:0] overflow_count;

  clock_gate u_counter_gate (
    .clk         (clk),
    .enable      (header_sent | framing_error | non_converged_event | overflow_event | reset),
    .test_enable (scan_en),
    .gated_clk   (counter_clk)
  );

  // Event count wraps, the others saturate
  always_ff @(posedge counter_clk) begin
    if (reset) begin
      event_count        <= '0;
      framing_count      <= '0;
      nonconverged_count <= '0;
      overflow_count     <= '0;
    end else begin
      if (header_sent) begin
        event_count <= event_count + 32'd1;
      end
      if (framing_error && framing_count != 16'hFFFF) begin
        framing_count <= framing_count + 16'd1;
      end
      if (non_converged_event && nonconverged_count != 16'hFFFF) begin
        nonconverged_count <= nonconverged_count + 16'd1;
      end
      if (overflow_event && overflow_count != 16'hFFFF) begin
        overflow_count <= overflow_count + 16'd1;
      end
    end
  end

  // ==========================================================================
  // Read data
  // ==========================================================================

  logic [31:0] read_value;

  always_comb begin
    case (request_address)
      ADDRESS_ID:                 read_value = ID_VALUE;
      ADDRESS_Z_TOLERANCE:        read_value = {24'd0, z_tolerance};
      ADDRESS_T_WINDOW:           read_value = {21'd0, t_window};
      ADDRESS_STATUS:             read_value = {29'd0, emit_busy, group_busy, load_busy};
      ADDRESS_EVENT_COUNT:        read_value = event_count;
      ADDRESS_FRAMING_COUNT:      read_value = {16'd0, framing_count};
      ADDRESS_NONCONVERGED_COUNT: read_value = {16'd0, nonconverged_count};
      ADDRESS_OVERFLOW_COUNT:     read_value = {16'd0, overflow_count};
      ADDRESS_SCRATCH:            read_value = scratch;
      default:                    read_value = '0;
    endcase
  end

  // Held response word, no reset; a write answers 0
  always_ff @(posedge clk) begin
    if (serve) begin
      response_data <= request_write ? 32'd0 : read_value;
    end
  end

endmodule
