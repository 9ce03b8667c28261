// ============================================================================
// divider.sv: pipelined signed divide with rounding
// ============================================================================

module divider #(
  parameter int NUMERATOR_WIDTH = 28,
  parameter int QUOTIENT_WIDTH  = 12,
  parameter int STAGE_COUNT     = 6,
  parameter int TAG_WIDTH       = 1
) (
  input  logic                              clk,
  input  logic                              reset,

  // Operands
  input  logic                              in_valid,
  input  logic signed [NUMERATOR_WIDTH-1:0] in_numerator,
  input  logic        [15:0]                in_denominator,
  input  logic        [TAG_WIDTH-1:0]       in_tag,

  // Result, STAGE_COUNT + 2 cycles later
  output logic                              out_valid,
  output logic signed [QUOTIENT_WIDTH-1:0]  out_quotient,
  output logic                              out_zero_weight,
  output logic        [TAG_WIDTH-1:0]       out_tag
);

  // One quotient bit beyond the result carries the rounding. The result is
  // exact when |numerator| <= denominator * 2**(QUOTIENT_WIDTH - 1).
  localparam int STEPS           = QUOTIENT_WIDTH + 1;
  localparam int REMAINDER_WIDTH = 16;

  // ==========================================================================
  // Pipeline registers, index 0 after the magnitude stage
  // ==========================================================================

  logic [STAGE_COUNT:0]                        stage_valid;
  logic [STAGE_COUNT:0]                        stage_negative;
  logic [STAGE_COUNT-1:0][REMAINDER_WIDTH-1:0] stage_remainder;
  logic [STAGE_COUNT:0][STEPS-1:0]             stage_bits;
  logic [STAGE_COUNT:0][15:0]                  stage_denominator;
  logic [STAGE_COUNT:0][TAG_WIDTH-1:0]         stage_tag;

  // ==========================================================================
  // Magnitude
  // ==========================================================================

  logic [NUMERATOR_WIDTH-1:0] magnitude;

  assign magnitude = in_numerator[NUMERATOR_WIDTH-1] ? NUMERATOR_WIDTH'(-in_numerator)
                                                     : NUMERATOR_WIDTH'(in_numerator);

  // Twice the magnitude: the high part is the first remainder, the low part
  // shifts in one bit per step while the quotient bits fill in behind it
  always_ff @(posedge clk) begin
    if (reset) begin
      stage_valid[0]       <= 1'b0;
      stage_negative[0]    <= 1'b0;
      stage_remainder[0]   <= '0;
      stage_bits[0]        <= '0;
      stage_denominator[0] <= '0;
      stage_tag[0]         <= '0;
    end else begin
      stage_valid[0]       <= in_valid;
      stage_negative[0]    <= in_numerator[NUMERATOR_WIDTH-1];
      stage_remainder[0]   <= REMAINDER_WIDTH'(magnitude >> QUOTIENT_WIDTH);
      stage_bits[0]        <= {magnitude[QUOTIENT_WIDTH-1:0], 1'b0};
      stage_denominator[0] <= in_denominator;
      stage_tag[0]         <= in_tag;
    end
  end

  // ==========================================================================
  // Restoring division, steps spread evenly over the stages
  // ==========================================================================

  for (genvar stage = 0; stage < STAGE_COUNT; stage++) begin : g_stage

    localparam int STAGE_STEPS = ((stage + 1) * STEPS) / STAGE_COUNT - (stage * STEPS) / STAGE_COUNT;

    logic [REMAINDER_WIDTH-1:0] remainder;
    logic [STEPS-1:0]           bits;
    logic [REMAINDER_WIDTH:0]   trial;
    logic [REMAINDER_WIDTH-1:0] difference;
    logic                       fits;

    always_comb begin
      remainder  = stage_remainder[stage];
      bits       = stage_bits[stage];
      trial      = '0;
      difference = '0;
      fits       = 1'b0;
      for (int step = 0; step < STAGE_STEPS; step++) begin
        trial      = {remainder, bits[STEPS-1]};
        difference = trial[REMAINDER_WIDTH-1:0] - stage_denominator[stage];
        fits       = trial >= {1'b0, stage_denominator[stage]};
        remainder  = fits ? difference : trial[REMAINDER_WIDTH-1:0];
        bits       = {bits[STEPS-2:0], fits};
      end
    end

    always_ff @(posedge clk) begin
      if (reset) begin
        stage_valid[stage+1]       <= 1'b0;
        stage_negative[stage+1]    <= 1'b0;
        stage_bits[stage+1]        <= '0;
        stage_denominator[stage+1] <= '0;
        stage_tag[stage+1]         <= '0;
      end else begin
        stage_valid[stage+1]       <= stage_valid[stage];
        stage_negative[stage+1]    <= stage_negative[stage];
        stage_bits[stage+1]        <= bits;
        stage_denominator[stage+1] <= stage_denominator[stage];
        stage_tag[stage+1]         <= stage_tag[stage];
      end
    end

    // The last remainder is not needed
    if (stage < STAGE_COUNT - 1) begin : g_remainder
      always_ff @(posedge clk) begin
        if (reset) begin
          stage_remainder[stage+1] <= '0;
        end else begin
          stage_remainder[stage+1] <= remainder;
        end
      end
    end

  end

  // ==========================================================================
  // Rounding and sign
  // ==========================================================================

  logic [QUOTIENT_WIDTH-1:0] rounded;
  logic                      zero_weight;

  // Half of floor(2|n| / d), plus its last bit: ties round away from zero
  assign rounded     = QUOTIENT_WIDTH'(stage_bits[STAGE_COUNT][STEPS-1:1])
                     + QUOTIENT_WIDTH'(stage_bits[STAGE_COUNT][0]);
  assign zero_weight = stage_denominator[STAGE_COUNT] == 16'd0;

  always_ff @(posedge clk) begin
    if (reset) begin
      out_valid       <= 1'b0;
      out_quotient    <= '0;
      out_zero_weight <= 1'b0;
      out_tag         <= '0;
    end else begin
      out_valid       <= stage_valid[STAGE_COUNT];
      out_zero_weight <= zero_weight;
      out_tag         <= stage_tag[STAGE_COUNT];
      if (zero_weight) begin
        out_quotient <= '0;
      end else if (stage_negative[STAGE_COUNT]) begin
        out_quotient <= -rounded;
      end else begin
        out_quotient <= rounded;
      end
    end
  end

endmodule
