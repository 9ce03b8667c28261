// ============================================================================
// core_reset_control.sv: core reset delay and distribution
// ============================================================================

module core_reset_control #(
  parameter int UNIT_COUNT = 8
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  test_mode,
  output logic                  port_reset,
  output logic [UNIT_COUNT-1:0] unit_reset,
  output logic                  core_in_reset
);

  // Port reset and unit copies take the last two cycles of the delay
  localparam int CORE_RESET_DELAY = 48;
  localparam int DELAY_STAGES     = CORE_RESET_DELAY - 2;

  logic                    synced_reset;
  logic [DELAY_STAGES-1:0] delay_line;

  // Synchroniser
  reset_sync u_reset_sync (
    .clk         (clk),
    .reset_pin_n (rst_n),
    .test_mode   (test_mode),
    .reset       (synced_reset)
  );

  // The register port sees rst_n within three cfg_clk cycles, so it blocks
  // cfg_ack before the core acts on the reset.
  always_ff @(posedge clk) begin
    delay_line <= {delay_line[DELAY_STAGES-2:0], synced_reset};
  end

  // Port handshake registers, one cycle early
  always_ff @(posedge clk) begin
    port_reset <= delay_line[DELAY_STAGES-1];
  end

  // Registered copies, one per unit; keep stops synthesis merging them
  for (genvar unit = 0; unit < UNIT_COUNT; unit++) begin : g_unit
    (* keep *) always_ff @(posedge clk) begin
      unit_reset[unit] <= port_reset;
    end
  end

  // Window from the synchronised pin to the release of every unit
  always_ff @(posedge clk) begin
    core_in_reset <= synced_reset | (|delay_line) | port_reset;
  end

endmodule
