// ============================================================================
// reset_sync.sv: reset synchroniser with scan bypass
// ============================================================================

module reset_sync (
  input  logic clk,
  input  logic reset_pin_n,
  input  logic test_mode,
  output logic reset
);

  logic reset_pin_synced_n;

  // Assert and release on clock edges
  sync_cell u_sync (
    .clk      (clk),
    .data_in  (reset_pin_n),
    .data_out (reset_pin_synced_n)
  );

  // Scan test drives the domain reset from the pin
  assign reset = test_mode ? !reset_pin_n : !reset_pin_synced_n;

endmodule
