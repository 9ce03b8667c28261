// ============================================================================
// edge_finder.sv: pair test against the previous 16 tracks
// ============================================================================

module edge_finder (
  input  logic             clk,
  input  logic             reset,
  input  logic             scan_en,

  input  logic             freeze,

  // Beat token from the loader
  input  logic             token_valid,
  input  logic             token_first,
  input  logic             token_last,
  input  logic             token_side,
  input  logic             token_framing,
  input  logic             token_overflow,
  input  logic [1:0]       token_stored,
  input  logic [7:0]       token_position,
  input  logic [1:0][11:0] token_z_low,
  input  logic [1:0][11:0] token_z_high,
  input  logic [1:0][11:0] token_z_up,
  input  logic [1:0][11:0] token_z_down,
  input  logic [1:0][9:0]  token_t_low,
  input  logic [1:0][9:0]  token_t_high,
  input  logic [1:0][9:0]  token_t,

  // Beat with its pair results to the edge writer
  output logic             found_valid,
  output logic             found_first,
  output logic             found_last,
  output logic             found_side,
  output logic             found_framing,
  output logic             found_overflow,
  output logic [1:0]       found_stored,
  output logic [7:0]       found_position,
  output logic [31:0]      found_hits,

  output logic             busy
);

  // ==========================================================================
  // Clock gate
  // ==========================================================================

  logic finder_clk;
  logic finder_enable;

  assign finder_enable = (!freeze & (token_valid | found_valid)) | reset;

  clock_gate finder_gate (
    .clk         (clk),
    .enable      (finder_enable),
    .test_enable (scan_en),
    .gated_clk   (finder_clk)
  );

  // ==========================================================================
  // Window of the last 16 stored tracks, entry 0 the most recent
  // ==========================================================================

  logic [15:0]       window_valid;
  logic [15:0][11:0] window_z_up;
  logic [15:0][11:0] window_z_down;
  logic [15:0][9:0]  window_t;
  logic [15:0]       current_valid;
  logic              first;

  // A new event starts from an empty window
  assign first         = token_valid & token_first;
  assign current_valid = window_valid & {16{!first}};

  // ==========================================================================
  // Pair tests, bit 16 * slot + distance - 1
  // ==========================================================================

  function automatic logic pair_test(
    input logic [11:0] z_low,
    input logic [11:0] z_high,
    input logic [9:0]  t_low,
    input logic [9:0]  t_high,
    input logic        earlier_valid,
    input logic [11:0] earlier_z_up,
    input logic [11:0] earlier_z_down,
    input logic [9:0]  earlier_t
  );
    logic z_inside;
    logic t_inside;

    z_inside = ($signed(z_low) <= $signed(earlier_z_up)) & ($signed(earlier_z_down) <= $signed(z_high));
    t_inside = ($signed(t_low) <= $signed(earlier_t)) & ($signed(earlier_t) <= $signed(t_high));
    return earlier_valid & z_inside & t_inside;
  endfunction

  // Slot 1 meets slot 0 of its own beat at distance 1
  logic [1:0][15:0]       partner_valid;
  logic [1:0][15:0][11:0] partner_z_up;
  logic [1:0][15:0][11:0] partner_z_down;
  logic [1:0][15:0][9:0]  partner_t;

  assign partner_valid[0]  = current_valid;
  assign partner_z_up[0]   = window_z_up;
  assign partner_z_down[0] = window_z_down;
  assign partner_t[0]      = window_t;

  assign partner_valid[1]  = {current_valid[14:0], token_stored[0]};
  assign partner_z_up[1]   = {window_z_up[14:0], token_z_up[0]};
  assign partner_z_down[1] = {window_z_down[14:0], token_z_down[0]};
  assign partner_t[1]      = {window_t[14:0], token_t[0]};

  logic [31:0] hits;

  for (genvar slot = 0; slot < 2; slot++) begin : slots
    for (genvar distance = 1; distance <= 16; distance++) begin : distances
      assign hits[16 * slot + distance - 1] = token_stored[slot] & pair_test(
        token_z_low[slot],
        token_z_high[slot],
        token_t_low[slot],
        token_t_high[slot],
        partner_valid[slot][distance - 1],
        partner_z_up[slot][distance - 1],
        partner_z_down[slot][distance - 1],
        partner_t[slot][distance - 1]
      );
    end
  end

  // ==========================================================================
  // Window shift by the number of stored tracks
  // ==========================================================================

  always_ff @(posedge finder_clk) begin
    if (reset) begin
      window_valid <= 16'b0;
    end else if (token_stored[1]) begin
      window_valid <= {current_valid[13:0], 2'b11};
    end else if (token_stored[0]) begin
      window_valid <= {current_valid[14:0], 1'b1};
    end else begin
      window_valid <= current_valid;
    end
  end

  always_ff @(posedge finder_clk) begin
    if (token_stored[1]) begin
      window_z_up   <= {window_z_up[13:0], token_z_up[0], token_z_up[1]};
      window_z_down <= {window_z_down[13:0], token_z_down[0], token_z_down[1]};
      window_t      <= {window_t[13:0], token_t[0], token_t[1]};
    end else if (token_stored[0]) begin
      window_z_up   <= {window_z_up[14:0], token_z_up[0]};
      window_z_down <= {window_z_down[14:0], token_z_down[0]};
      window_t      <= {window_t[14:0], token_t[0]};
    end
  end

  // ==========================================================================
  // Output register
  // ==========================================================================

  always_ff @(posedge finder_clk) begin
    if (reset) begin
      found_valid <= 1'b0;
    end else begin
      found_valid <= token_valid;
    end
  end

  always_ff @(posedge finder_clk) begin
    found_first    <= token_first;
    found_last     <= token_last;
    found_side     <= token_side;
    found_framing  <= token_framing;
    found_overflow <= token_overflow;
    found_stored   <= token_stored;
    found_position <= token_position;
    found_hits     <= hits;
  end

  assign busy = found_valid;

endmodule
