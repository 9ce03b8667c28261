// ============================================================================
// index_decoder.sv: one-hot decode of an eight-bit index
// ============================================================================

module index_decoder #(
  parameter int DEPTH = 256
) (
  input  logic             valid,
  input  logic [7:0]       index,
  output logic [DEPTH-1:0] select
);

  localparam int UPPER_COUNT = (DEPTH + 15) / 16;

  logic [UPPER_COUNT-1:0] upper_select;
  logic [15:0]            lower_select;

  // Predecode by nibble
  always_comb begin
    for (int upper = 0; upper < UPPER_COUNT; upper++) begin
      upper_select[upper] = valid && (index[7:4] == 4'(upper));
    end
    for (int lower = 0; lower < 16; lower++) begin
      lower_select[lower] = (index[3:0] == 4'(lower));
    end
  end

  // Entry select
  always_comb begin
    for (int entry = 0; entry < DEPTH; entry++) begin
      select[entry] = upper_select[entry / 16] && lower_select[entry % 16];
    end
  end

endmodule
