// ============================================================================
// vertex_sum.sv: vertex accumulator memory, two port
// ============================================================================

module vertex_sum (
  input  logic        clk,
  input  logic        read_enable,
  input  logic [5:0]  read_address,
  output logic [63:0] read_data,
  input  logic        write_enable,
  input  logic [5:0]  write_address,
  input  logic [63:0] write_data,
  input  logic [63:0] write_mask
);

  // Both ports run on the core clock
  fakeregfile_64x64 ram (
    .rclk      (clk),
    .ren_in    (read_enable),
    .raddr_in  (read_address),
    .rdata_out (read_data),
    .wclk      (clk),
    .wen_in    (write_enable),
    .waddr_in  (write_address),
    .wdata_in  (write_data),
    .wmask_in  (write_mask)
  );

  // The macro's result for a read and a write of one address in one cycle
  // is not modelled, so the stages never ask for it
  always_ff @(posedge clk) begin
    assert (!(read_enable === 1'b1 && write_enable === 1'b1 && read_address === write_address));
  end

endmodule
