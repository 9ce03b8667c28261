// ============================================================================
// group_stage.sv: S2, label propagation, compaction and association
// ============================================================================

module group_stage #(
  parameter int LABEL_DEPTH = 256  // a multiple of 16, from 192 to 256
) (
  input  logic             clk,
  input  logic             reset,
  input  logic             scan_en,
  input  logic             start,
  input  logic             side,
  input  logic [8:0]       track_count,
  input  logic [9:0]       edges_stored,
  output logic             busy,
  output logic             done,
  output logic [6:0]       vertex_count,
  output logic             vertex_overflow,
  output logic             non_converged,
  output logic [1:0]       sweeps,
  output logic [3:0]       edge_ren,
  output logic [3:0][6:0]  edge_raddr,
  input  logic [3:0][63:0] edge_rdata,
  output logic [1:0]       track_ce,
  output logic [1:0]       track_we,
  output logic [1:0][6:0]  track_addr,
  output logic [1:0][63:0] track_wdata,
  input  logic [1:0][63:0] track_rdata,
  output logic             acc_claim,
  input  logic             acc_granted,
  output logic             acc_ren,
  output logic [5:0]       acc_raddr,
  input  logic [63:0]      sum_z_rdata,
  input  logic [63:0]      sum_t_rdata,
  output logic             acc_wen,
  output logic [5:0]       acc_waddr,
  output logic [63:0]      sum_z_wdata,
  output logic [63:0]      sum_t_wdata,
  output logic             acc_done
);

  logic [8:0]                  event_track_count;

  logic                        initialise;
  logic                        sweep_active;
  logic                        sweep_done;
  logic [3:0]                  edge_valid;
  logic [3:0][7:0]             first_index;
  logic [3:0][7:0]             second_index;

  logic [7:0][7:0]             read_address_next;
  logic [7:0][7:0]             read_address;
  logic [7:0][7:0]             read_data;
  logic [3:0]                  write_valid_next;
  logic [3:0][7:0]             write_address_next;
  logic [3:0][7:0]             write_data_next;
  logic [3:0]                  write_valid;
  logic [3:0][7:0]             write_address;
  logic [3:0][7:0]             write_data;

  logic                        lane_gate_enable;
  logic                        lane_clock;
  logic [3:0]                  candidate_valid;
  logic [3:0][7:0]             candidate_target;
  logic [3:0][7:0]             candidate_label;
  logic [3:0]                  survive;
  logic [3:0][3:0]             label_less;

  logic                        compactor_gate_enable;
  logic                        compactor_clock;
  logic                        compactor_active;
  logic                        compactor_done;
  logic [7:0][7:0]             compactor_address;
  logic [3:0]                  compactor_write_valid;
  logic [3:0][7:0]             compactor_write_address;
  logic [3:0][7:0]             compactor_write_data;
  logic [LABEL_DEPTH-1:0]      vertex_flag;
  logic [7:0]                  vertex_total;

  logic                        association_gate_enable;
  logic                        association_clock;
  logic                        association_active;
  logic [7:0]                  label_address_next;
  logic [7:0]                  root_address_next;
  logic [7:0][7:0]             association_address;

  // ==========================================================================
  // Event
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (start) begin
      event_track_count <= track_count;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      busy <= 1'b0;
    end else if (start) begin
      busy <= 1'b1;
    end else if (done) begin
      busy <= 1'b0;
    end
  end

  assign done            = acc_done;
  assign vertex_overflow = (vertex_total > 8'd64);
  assign vertex_count    = vertex_overflow ? 7'd64 : vertex_total[6:0];

  // ==========================================================================
  // Sweeps
  // ==========================================================================

  sweep_control u_sweep_control (
    .clk           (clk),
    .reset         (reset),
    .start         (start),
    .side          (side),
    .edges_stored  (edges_stored),
    .any_candidate (|candidate_valid),
    .initialise    (initialise),
    .active        (sweep_active),
    .done          (sweep_done),
    .sweeps        (sweeps),
    .non_converged (non_converged),
    .edge_ren      (edge_ren),
    .edge_raddr    (edge_raddr),
    .edge_rdata    (edge_rdata),
    .edge_valid    (edge_valid),
    .first_index   (first_index),
    .second_index  (second_index)
  );

  // ==========================================================================
  // Label file ports
  // ==========================================================================

  // Read addresses by phase
  assign association_address = {48'd0, root_address_next, label_address_next};

  always_comb begin
    for (int port = 0; port < 8; port++) begin
      if (compactor_active) begin
        read_address_next[port] = compactor_address[port];
      end else if (association_active) begin
        read_address_next[port] = association_address[port];
      end else if (port % 2 == 0) begin
        read_address_next[port] = first_index[port / 2];
      end else begin
        read_address_next[port] = second_index[port / 2];
      end
    end
  end

  // Writes by phase
  always_comb begin
    if (compactor_active) begin
      write_valid_next   = compactor_write_valid;
      write_address_next = compactor_write_address;
      write_data_next    = compactor_write_data;
    end else begin
      write_valid_next   = survive;
      write_address_next = candidate_target;
      write_data_next    = candidate_label;
    end
  end

  label_file #(
    .LABEL_DEPTH (LABEL_DEPTH)
  ) u_label_file (
    .clk                (clk),
    .reset              (reset),
    .scan_en            (scan_en),
    .port_enable        (busy),
    .initialise         (initialise),
    .read_address_next  (read_address_next),
    .read_address       (read_address),
    .read_data          (read_data),
    .write_valid_next   (write_valid_next),
    .write_address_next (write_address_next),
    .write_data_next    (write_data_next),
    .write_valid        (write_valid),
    .write_address      (write_address),
    .write_data         (write_data)
  );

  // ==========================================================================
  // Propagation lanes and merge
  // ==========================================================================

  assign lane_gate_enable = sweep_active | reset;

  clock_gate u_lane_gate (
    .clk         (clk),
    .enable      (lane_gate_enable),
    .test_enable (scan_en),
    .gated_clk   (lane_clock)
  );

  for (genvar lane = 0; lane < 4; lane++) begin : gen_lane
    propagation_lane u_lane (
      .clk              (lane_clock),
      .reset            (reset),
      .edge_valid_next  (edge_valid[lane]),
      .first_address    (read_address[2 * lane]),
      .second_address   (read_address[2 * lane + 1]),
      .first_read       (read_data[2 * lane]),
      .second_read      (read_data[2 * lane + 1]),
      .write_valid      (write_valid),
      .write_address    (write_address),
      .write_data       (write_data),
      .merge_valid      (survive),
      .merge_target     (candidate_target),
      .merge_label      (candidate_label),
      .merge_less       (label_less),
      .candidate_valid  (candidate_valid[lane]),
      .candidate_target (candidate_target[lane]),
      .candidate_label  (candidate_label[lane])
    );
  end

  conflict_merge u_conflict_merge (
    .candidate_valid  (candidate_valid),
    .candidate_target (candidate_target),
    .candidate_label  (candidate_label),
    .survive          (survive),
    .label_less       (label_less)
  );

  // ==========================================================================
  // Compaction
  // ==========================================================================

  assign compactor_gate_enable = compactor_active | sweep_done | initialise | reset;

  clock_gate u_compactor_gate (
    .clk         (clk),
    .enable      (compactor_gate_enable),
    .test_enable (scan_en),
    .gated_clk   (compactor_clock)
  );

  compactor #(
    .LABEL_DEPTH (LABEL_DEPTH)
  ) u_compactor (
    .clk                (compactor_clock),
    .reset              (reset),
    .clear              (initialise),
    .start              (sweep_done),
    .track_count        (event_track_count),
    .read_data          (read_data),
    .active             (compactor_active),
    .read_address_next  (compactor_address),
    .write_valid_next   (compactor_write_valid),
    .write_address_next (compactor_write_address),
    .write_data_next    (compactor_write_data),
    .vertex_flag        (vertex_flag),
    .vertex_total       (vertex_total),
    .done               (compactor_done)
  );

  // ==========================================================================
  // Association and accumulation
  // ==========================================================================

  assign association_gate_enable = association_active | compactor_done | reset;

  clock_gate u_association_gate (
    .clk         (clk),
    .enable      (association_gate_enable),
    .test_enable (scan_en),
    .gated_clk   (association_clock)
  );

  association #(
    .LABEL_DEPTH (LABEL_DEPTH)
  ) u_association (
    .clk                (association_clock),
    .reset              (reset),
    .start              (compactor_done),
    .track_count        (event_track_count),
    .vertex_total       (vertex_total),
    .vertex_flag        (vertex_flag),
    .label_read         (read_data[0]),
    .root_read          (read_data[1]),
    .active             (association_active),
    .label_address_next (label_address_next),
    .root_address_next  (root_address_next),
    .track_ce           (track_ce),
    .track_we           (track_we),
    .track_addr         (track_addr),
    .track_wdata        (track_wdata),
    .track_rdata        (track_rdata),
    .acc_claim          (acc_claim),
    .acc_granted        (acc_granted),
    .acc_ren            (acc_ren),
    .acc_raddr          (acc_raddr),
    .sum_z_rdata        (sum_z_rdata),
    .sum_t_rdata        (sum_t_rdata),
    .acc_wen            (acc_wen),
    .acc_waddr          (acc_waddr),
    .sum_z_wdata        (sum_z_wdata),
    .sum_t_wdata        (sum_t_wdata),
    .acc_done           (acc_done)
  );

  // ==========================================================================
  // Checks
  // ==========================================================================

  // Label loop: the label that a lane computes from a read is seen on every
  // read port four cycles after that read.
  for (genvar lane = 0; lane < 4; lane++) begin : gen_loop_check
    for (genvar port = 0; port < 8; port++) begin : gen_port
      label_loop : assert property (@(posedge clk) disable iff (reset)
        $past(candidate_valid[lane], 2) && (read_address[port] == $past(candidate_target[lane], 2))
        |-> (read_data[port] <= $past(candidate_label[lane], 2)));
    end
  end

  start_idle : assert property (@(posedge clk) disable iff (reset)
    start |-> !busy);

endmodule
