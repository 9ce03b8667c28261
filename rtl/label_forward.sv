// ============================================================================
// label_forward.sv: picks an in-flight label written to one entry
// ============================================================================

module label_forward (
  input  logic [7:0]      address,
  input  logic [3:0]      source_valid,
  input  logic [3:0][7:0] source_address,
  input  logic [3:0][7:0] source_label,
  output logic            hit,
  output logic [7:0]      label
);

  logic [3:0] match;

  // At most one source per entry, or several with one label, so an OR selects
  always_comb begin
    label = '0;
    for (int source = 0; source < 4; source++) begin
      match[source] = source_valid[source] && (source_address[source] == address);
      label         = label | ({8{match[source]}} & source_label[source]);
    end
  end

  assign hit = |match;

endmodule
