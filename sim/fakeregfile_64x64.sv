// ============================================================================
// fakeregfile_64x64.sv: simulation model, 64 x 64 two port, bit mask
// ============================================================================

module fakeregfile_64x64 (
  input  logic        rclk,
  input  logic        ren_in,
  input  logic [5:0]  raddr_in,
  output logic [63:0] rdata_out,
  input  logic        wclk,
  input  logic        wen_in,
  input  logic [5:0]  waddr_in,
  input  logic [63:0] wdata_in,
  input  logic [63:0] wmask_in
);

  logic [63:0] memory [0:63];

  // Masked write, mask bit 1 writes
  always @(posedge wclk) begin
    if (wen_in) begin
      memory[waddr_in] <= (memory[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
    end
  end

  // Registered read
  always @(posedge rclk) begin
    if (ren_in) begin
      rdata_out <= memory[raddr_in];
    end
  end

  // The macro has no reset pin, so the same-address check waits for an edge
  // with both ports idle, because the ports carry the start state until reset has acted.
  logic check_armed;

  initial check_armed = 1'b0;

  always @(posedge rclk) begin
    if (ren_in === 1'b0 && wen_in === 1'b0) begin
      check_armed <= 1'b1;
    end
  end

  // Both clocks are one net, so one edge sees both ports. The macro's
  // result for a read and a write of one address in one cycle is not modelled.
  always @(posedge rclk) begin
    assert (!(check_armed === 1'b1 && ren_in === 1'b1 && wen_in === 1'b1 && raddr_in === waddr_in))
      else $error("%m: read and write of address %0d in one cycle", raddr_in);
  end

endmodule
