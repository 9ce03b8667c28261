// ============================================================================
// sync_cell.sv: two-flop synchroniser for one bit
// ============================================================================

module sync_cell (
  input  logic clk,
  input  logic data_in,
  output logic data_out
);

  logic first_stage;
  logic second_stage;

  // No reset: the first stage may go metastable and must feed only the second
  always_ff @(posedge clk) begin
    first_stage  <= data_in;
    second_stage <= first_stage;
  end

  assign data_out = second_stage;

endmodule
