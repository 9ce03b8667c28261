// ============================================================================
// ICGx1_ASAP7_75t_L.v: clock gate cell model for simulation
// ============================================================================

// The kit ships behavioural models of its RVT cells only. This model gives the
// LVT clock gate the same function: a latch open while CLK is low.
module ICGx1_ASAP7_75t_L (
  output GCLK,
  input  ENA,
  input  SE,
  input  CLK
);

  reg enable_latched;

  always @(CLK or ENA or SE)
    if (!CLK)
      enable_latched = ENA | SE;

  assign GCLK = CLK & enable_latched;

endmodule
