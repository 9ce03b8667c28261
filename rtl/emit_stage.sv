// ============================================================================
// emit_stage.sv: S3, vertex fit and result emission
// ============================================================================

module emit_stage (
  input  logic             clk,
  input  logic             reset,
  input  logic             port_reset,
  input  logic             scan_en,

  // Event from the sequencer, valid with start
  input  logic             start,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic             side,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [8:0]       track_count,
  input  logic [11:0]      edges_found,
  input  logic [9:0]       edges_stored,
  input  logic [6:0]       vertex_count,
  input  logic [1:0]       sweeps,
  input  logic             edge_overflow,
  input  logic             vertex_overflow,
  input  logic             non_converged,
  input  logic             framing,
  input  logic             track_overflow,
  input  logic [15:0]      event_number,
  output logic             busy,
  output logic             done,

  // Vertex accumulators, read port, one-cycle read latency
  output logic             acc_release,
  output logic             acc_ren,
  output logic [5:0]       acc_raddr,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [63:0]      sum_z_rdata,
  input  logic [63:0]      sum_t_rdata,
  /* verilator lint_on UNUSEDSIGNAL */

  // Track buffers of the event's side, reads only
  output logic [1:0]       track_ce,
  output logic [1:0][6:0]  track_addr,
  input  logic [1:0][63:0] track_rdata,

  // Result port
  output logic             result_valid,
  output logic [63:0]      result_data,
  input  logic             result_ready
);

  // Records in flight are bounded by the queue, so the dividers never stall
  localparam int QUEUE_DEPTH = 4;
  localparam int STAGE_COUNT = 6;

  // ==========================================================================
  // Clock gate
  // ==========================================================================

  logic unit_clk;

  clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (busy | start | reset | port_reset),
    .test_enable (scan_en),
    .gated_clk   (unit_clk)
  );

  // ==========================================================================
  // Accumulator reads
  // ==========================================================================

  logic       reading;
  logic [6:0] read_total;
  logic [5:0] read_index;
  logic [2:0] outstanding;
  logic       issue;
  logic       last_read;
  logic       record_taken;

  assign issue     = reading && outstanding != 3'(QUEUE_DEPTH);
  assign last_read = {1'b0, read_index} == read_total - 7'd1;
  assign acc_ren   = issue;
  assign acc_raddr = read_index;

  always_ff @(posedge unit_clk) begin
    if (reset) begin
      reading    <= 1'b0;
      read_total <= '0;
      read_index <= '0;
    end else if (start) begin
      reading    <= vertex_count != 7'd0;
      read_total <= vertex_count;
      read_index <= '0;
    end else if (issue) begin
      reading    <= !last_read;
      read_index <= read_index + 6'd1;
    end
  end

  // Issued reads whose records are not yet taken
  always_ff @(posedge unit_clk) begin
    if (reset) begin
      outstanding <= '0;
    end else if (issue && !record_taken) begin
      outstanding <= outstanding + 3'd1;
    end else if (!issue && record_taken) begin
      outstanding <= outstanding - 3'd1;
    end
  end

  // Release in the cycle the last read data is taken
  always_ff @(posedge unit_clk) begin
    if (reset) begin
      acc_release <= 1'b0;
    end else begin
      acc_release <= (start && vertex_count == 7'd0) || (issue && last_read);
    end
  end

  // ==========================================================================
  // Read data capture
  // ==========================================================================

  logic               read_pending;
  logic               capture_valid;
  logic [15:0]        capture_sum_w;
  logic signed [27:0] capture_sum_wz;
  logic [8:0]         capture_ntracks;
  logic signed [25:0] capture_sum_wt;

  // The macro output arrives late in its cycle, so it is registered first
  always_ff @(posedge unit_clk) begin
    if (reset) begin
      read_pending    <= 1'b0;
      capture_valid   <= 1'b0;
      capture_sum_w   <= '0;
      capture_sum_wz  <= '0;
      capture_ntracks <= '0;
      capture_sum_wt  <= '0;
    end else begin
      read_pending    <= issue;
      capture_valid   <= read_pending;
      capture_sum_w   <= sum_z_rdata[15:0];
      capture_sum_wz  <= sum_z_rdata[43:16];
      capture_ntracks <= sum_z_rdata[52:44];
      capture_sum_wt  <= sum_t_rdata[25:0];
    end
  end

  // ==========================================================================
  // Dividers
  // ==========================================================================

  logic               z_valid;
  logic signed [11:0] z_quotient;
  logic               z_zero_weight;
  logic [24:0]        z_tag;
  /* verilator lint_off UNUSEDSIGNAL */
  logic               t_valid;
  logic               t_zero_weight;
  logic               t_tag;
  /* verilator lint_on UNUSEDSIGNAL */
  logic signed [9:0]  t_quotient;

  divider #(
    .NUMERATOR_WIDTH (28),
    .QUOTIENT_WIDTH  (12),
    .STAGE_COUNT     (STAGE_COUNT),
    .TAG_WIDTH       (25)
  ) u_divider_z (
    .clk             (unit_clk),
    .reset           (reset),
    .in_valid        (capture_valid),
    .in_numerator    (capture_sum_wz),
    .in_denominator  (capture_sum_w),
    .in_tag          ({capture_ntracks, capture_sum_w}),
    .out_valid       (z_valid),
    .out_quotient    (z_quotient),
    .out_zero_weight (z_zero_weight),
    .out_tag         (z_tag)
  );

  // Runs in step with the z divider, whose flags and tag serve both
  divider #(
    .NUMERATOR_WIDTH (26),
    .QUOTIENT_WIDTH  (10),
    .STAGE_COUNT     (STAGE_COUNT),
    .TAG_WIDTH       (1)
  ) u_divider_t (
    .clk             (unit_clk),
    .reset           (reset),
    .in_valid        (capture_valid),
    .in_numerator    (capture_sum_wt),
    .in_denominator  (capture_sum_w),
    .in_tag          (1'b0),
    .out_valid       (t_valid),
    .out_quotient    (t_quotient),
    .out_zero_weight (t_zero_weight),
    .out_tag         (t_tag)
  );

  // ==========================================================================
  // Record queue
  // ==========================================================================

  // Entry: zero weight, ntracks, sum_w, z, t
  localparam int ENTRY_WIDTH = 48;

  logic [QUEUE_DEPTH-1:0][ENTRY_WIDTH-1:0] queue_entry;
  logic [1:0]                              queue_write;
  logic [1:0]                              queue_read;
  logic [2:0]                              queue_count;
  logic [ENTRY_WIDTH-1:0]                  queue_head;
  logic                                    record_valid;

  always_ff @(posedge unit_clk) begin
    if (reset) begin
      queue_entry <= '0;
    end else if (z_valid) begin
      queue_entry[queue_write] <= {z_zero_weight, z_tag, z_quotient, t_quotient};
    end
  end

  always_ff @(posedge unit_clk) begin
    if (reset) begin
      queue_write <= '0;
      queue_read  <= '0;
      queue_count <= '0;
    end else begin
      if (z_valid) begin
        queue_write <= queue_write + 2'd1;
      end
      if (record_taken) begin
        queue_read <= queue_read + 2'd1;
      end
      if (z_valid && !record_taken) begin
        queue_count <= queue_count + 3'd1;
      end else if (!z_valid && record_taken) begin
        queue_count <= queue_count - 3'd1;
      end
    end
  end

  assign queue_head   = queue_entry[queue_read];
  assign record_valid = queue_count != 3'd0;

  // ==========================================================================
  // Formatter
  // ==========================================================================

  result_formatter u_result_formatter (
    .clk                (unit_clk),
    .reset              (reset),
    .port_reset         (port_reset),
    .start              (start),
    .track_count        (track_count),
    .edges_found        (edges_found),
    .edges_stored       (edges_stored),
    .vertex_count       (vertex_count),
    .sweeps             (sweeps),
    .edge_overflow      (edge_overflow),
    .vertex_overflow    (vertex_overflow),
    .non_converged      (non_converged),
    .framing            (framing),
    .track_overflow     (track_overflow),
    .event_number       (event_number),
    .busy               (busy),
    .done               (done),
    .record_valid       (record_valid),
    .record_zero_weight (queue_head[47]),
    .record_ntracks     (queue_head[46:38]),
    .record_sum_w       (queue_head[37:22]),
    .record_z           (queue_head[21:10]),
    .record_t           (queue_head[9:0]),
    .record_taken       (record_taken),
    .track_ce           (track_ce),
    .track_addr         (track_addr),
    .track_rdata        (track_rdata),
    .result_valid       (result_valid),
    .result_data        (result_data),
    .result_ready       (result_ready)
  );

  // ==========================================================================
  // Checks
  // ==========================================================================

  // A new event starts only once the previous one is done
  always_ff @(posedge clk) begin
    if (!reset && !port_reset) begin
      assert (!(start && busy));
    end
  end

endmodule
