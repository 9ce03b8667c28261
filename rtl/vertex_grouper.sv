// ============================================================================
// vertex_grouper.sv: vertex grouper top level
// ============================================================================

module vertex_grouper #(
  parameter int LABEL_DEPTH = 192
) (
  input  logic        clk,
  input  logic        rst_n,

  // Track input
  input  logic        track_valid,
  output logic        track_ready,
  input  logic [95:0] track_data,
  input  logic        track_start,
  input  logic        track_end,

  // Results
  output logic        result_valid,
  input  logic        result_ready,
  output logic [63:0] result_data,

  // Register port
  input  logic        cfg_clk,
  input  logic        cfg_rst_n,
  input  logic        cfg_req,
  input  logic        cfg_write,
  input  logic [15:0] cfg_addr,
  input  logic [31:0] cfg_wdata,
  output logic        cfg_ack,
  output logic [31:0] cfg_rdata,

  // Test
  input  logic        test_mode,
  input  logic        scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [15:0] scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [15:0] scan_out
);

  // Scan chains are stitched after synthesis
  assign scan_out = 16'b0;

  // ==========================================================================
  // Core reset
  // ==========================================================================

  localparam int RESET_REGISTERS = 0;
  localparam int RESET_LOAD      = 1;
  localparam int RESET_GROUP     = 2;
  localparam int RESET_EMIT      = 3;
  localparam int RESET_SEQUENCER = 4;
  localparam int RESET_UNITS     = 5;

  logic                   port_reset;
  logic [RESET_UNITS-1:0] unit_reset;
  logic                   core_in_reset;

  core_reset_control #(
    .UNIT_COUNT (RESET_UNITS)
  ) core_reset (
    .clk           (clk),
    .rst_n         (rst_n),
    .test_mode     (test_mode),
    .port_reset    (port_reset),
    .unit_reset    (unit_reset),
    .core_in_reset (core_in_reset)
  );

  // ==========================================================================
  // Register port and registers
  // ==========================================================================

  logic        request_level;
  logic        request_write;
  logic [15:0] request_address;
  logic [31:0] request_data;
  logic        response_level;
  logic [31:0] response_data;
  logic [7:0]  z_tolerance;
  logic [10:0] t_window;
  logic        load_busy;
  logic        group_busy;
  logic        emit_busy;
  logic        group_waiting;
  logic        emit_waiting;
  logic        header_sent;
  logic        framing_error;
  logic        non_converged_event;
  logic        overflow_event;

  cfg_port register_port (
    .cfg_clk         (cfg_clk),
    .cfg_rst_n       (cfg_rst_n),
    .rst_n           (rst_n),
    .test_mode       (test_mode),
    .cfg_req         (cfg_req),
    .cfg_write       (cfg_write),
    .cfg_addr        (cfg_addr),
    .cfg_wdata       (cfg_wdata),
    .cfg_ack         (cfg_ack),
    .cfg_rdata       (cfg_rdata),
    .request_level   (request_level),
    .request_write   (request_write),
    .request_address (request_address),
    .request_data    (request_data),
    .response_level  (response_level),
    .response_data   (response_data),
    .core_in_reset   (core_in_reset)
  );

  config_registers registers (
    .clk                 (clk),
    .reset               (unit_reset[RESET_REGISTERS]),
    .scan_en             (scan_en),
    .request_level       (request_level),
    .request_write       (request_write),
    .request_address     (request_address),
    .request_data        (request_data),
    .response_level      (response_level),
    .response_data       (response_data),
    .z_tolerance         (z_tolerance),
    .t_window            (t_window),
    .load_busy           (load_busy),
    .group_busy          (group_busy | group_waiting),
    .emit_busy           (emit_busy | emit_waiting),
    .header_sent         (header_sent),
    .framing_error       (framing_error),
    .non_converged_event (non_converged_event),
    .overflow_event      (overflow_event)
  );

  // ==========================================================================
  // S1 load
  // ==========================================================================

  logic             load_side;
  logic             load_side_free;
  logic             load_start;
  logic             load_buffer_side;
  logic [1:0]       load_buffer_write;
  logic [1:0][6:0]  load_buffer_address;
  logic [1:0][63:0] load_buffer_data;
  logic [3:0]       edge_write;
  logic [3:0][6:0]  edge_write_address;
  logic [3:0][63:0] edge_write_data;
  logic [3:0][63:0] edge_write_mask;
  logic             load_done;
  logic [8:0]       load_track_count;
  logic [11:0]      load_edges_found;
  logic [9:0]       load_edges_stored;
  logic             load_edge_overflow;
  logic             load_track_overflow;
  logic             load_framing;

  load_stage #(
    .LABEL_DEPTH (LABEL_DEPTH)
  ) load (
    .clk            (clk),
    .reset          (unit_reset[RESET_LOAD]),
    .port_reset     (port_reset),
    .scan_en        (scan_en),
    .track_valid    (track_valid),
    .track_ready    (track_ready),
    .track_data     (track_data),
    .track_start    (track_start),
    .track_end      (track_end),
    .z_tolerance    (z_tolerance),
    .t_window       (t_window),
    .next_side      (load_side),
    .next_side_free (load_side_free),
    .event_start    (load_start),
    .framing_error  (framing_error),
    .buffer_side    (load_buffer_side),
    .buffer_write   (load_buffer_write),
    .buffer_address (load_buffer_address),
    .buffer_data    (load_buffer_data),
    .edge_write     (edge_write),
    .edge_address   (edge_write_address),
    .edge_data      (edge_write_data),
    .edge_mask      (edge_write_mask),
    .done           (load_done),
    .track_count    (load_track_count),
    .edges_found    (load_edges_found),
    .edges_stored   (load_edges_stored),
    .edge_overflow  (load_edge_overflow),
    .track_overflow (load_track_overflow),
    .framing        (load_framing),
    .busy           (load_busy)
  );

  // ==========================================================================
  // S2 group
  // ==========================================================================

  logic             group_start;
  logic             group_side;
  logic [8:0]       group_track_count;
  logic [9:0]       group_edges_stored;
  logic             group_done;
  logic [6:0]       group_vertex_count;
  logic             group_vertex_overflow;
  logic             group_non_converged;
  logic [1:0]       group_sweeps;
  logic [3:0]       edge_read;
  logic [3:0][6:0]  edge_read_address;
  logic [3:0][63:0] edge_read_data;
  logic [1:0]       group_track_ce;
  logic [1:0]       group_track_we;
  logic [1:0][6:0]  group_track_addr;
  logic [1:0][63:0] group_track_wdata;
  logic [1:0][63:0] group_track_rdata;
  logic             group_acc_claim;
  logic             group_acc_granted;
  logic             group_acc_ren;
  logic [5:0]       group_acc_raddr;
  logic             acc_write;
  logic [5:0]       acc_write_address;
  logic [63:0]      sum_z_write_data;
  logic [63:0]      sum_t_write_data;
  logic             group_acc_done;
  logic [63:0]      sum_z_read_data;
  logic [63:0]      sum_t_read_data;

  group_stage #(
    .LABEL_DEPTH (LABEL_DEPTH)
  ) group (
    .clk             (clk),
    .reset           (unit_reset[RESET_GROUP]),
    .scan_en         (scan_en),
    .start           (group_start),
    .side            (group_side),
    .track_count     (group_track_count),
    .edges_stored    (group_edges_stored),
    .busy            (group_busy),
    .done            (group_done),
    .vertex_count    (group_vertex_count),
    .vertex_overflow (group_vertex_overflow),
    .non_converged   (group_non_converged),
    .sweeps          (group_sweeps),
    .edge_ren        (edge_read),
    .edge_raddr      (edge_read_address),
    .edge_rdata      (edge_read_data),
    .track_ce        (group_track_ce),
    .track_we        (group_track_we),
    .track_addr      (group_track_addr),
    .track_wdata     (group_track_wdata),
    .track_rdata     (group_track_rdata),
    .acc_claim       (group_acc_claim),
    .acc_granted     (group_acc_granted),
    .acc_ren         (group_acc_ren),
    .acc_raddr       (group_acc_raddr),
    .sum_z_rdata     (sum_z_read_data),
    .sum_t_rdata     (sum_t_read_data),
    .acc_wen         (acc_write),
    .acc_waddr       (acc_write_address),
    .sum_z_wdata     (sum_z_write_data),
    .sum_t_wdata     (sum_t_write_data),
    .acc_done        (group_acc_done)
  );

  // ==========================================================================
  // S3 fit and emit
  // ==========================================================================

  logic             emit_start;
  logic             emit_side;
  logic [8:0]       emit_track_count;
  logic [11:0]      emit_edges_found;
  logic [9:0]       emit_edges_stored;
  logic [6:0]       emit_vertex_count;
  logic [1:0]       emit_sweeps;
  logic             emit_edge_overflow;
  logic             emit_vertex_overflow;
  logic             emit_non_converged;
  logic             emit_framing;
  logic             emit_track_overflow;
  logic [15:0]      emit_event_number;
  logic             emit_done;
  logic             emit_acc_release;
  logic             emit_acc_ren;
  logic [5:0]       emit_acc_raddr;
  logic [1:0]       emit_track_ce;
  logic [1:0][6:0]  emit_track_addr;
  logic [1:0][63:0] emit_track_rdata;

  emit_stage emit (
    .clk             (clk),
    .reset           (unit_reset[RESET_EMIT]),
    .port_reset      (port_reset),
    .scan_en         (scan_en),
    .start           (emit_start),
    .side            (emit_side),
    .track_count     (emit_track_count),
    .edges_found     (emit_edges_found),
    .edges_stored    (emit_edges_stored),
    .vertex_count    (emit_vertex_count),
    .sweeps          (emit_sweeps),
    .edge_overflow   (emit_edge_overflow),
    .vertex_overflow (emit_vertex_overflow),
    .non_converged   (emit_non_converged),
    .framing         (emit_framing),
    .track_overflow  (emit_track_overflow),
    .event_number    (emit_event_number),
    .busy            (emit_busy),
    .done            (emit_done),
    .acc_release     (emit_acc_release),
    .acc_ren         (emit_acc_ren),
    .acc_raddr       (emit_acc_raddr),
    .sum_z_rdata     (sum_z_read_data),
    .sum_t_rdata     (sum_t_read_data),
    .track_ce        (emit_track_ce),
    .track_addr      (emit_track_addr),
    .track_rdata     (emit_track_rdata),
    .result_valid    (result_valid),
    .result_data     (result_data),
    .result_ready    (result_ready)
  );

  // ==========================================================================
  // Event hand-over and memory ownership
  // ==========================================================================

  logic                  acc_read;
  logic [5:0]            acc_read_address;
  logic [1:0][1:0]       buffer_enable;
  logic [1:0][1:0]       buffer_write;
  logic [1:0][1:0][6:0]  buffer_address;
  logic [1:0][1:0][63:0] buffer_write_data;
  logic [1:0][1:0][63:0] buffer_read_data;

  event_sequencer sequencer (
    .clk                   (clk),
    .reset                 (unit_reset[RESET_SEQUENCER]),
    .scan_en               (scan_en),
    .load_side             (load_side),
    .load_side_free        (load_side_free),
    .load_start            (load_start),
    .load_done             (load_done),
    .load_track_count      (load_track_count),
    .load_edges_found      (load_edges_found),
    .load_edges_stored     (load_edges_stored),
    .load_edge_overflow    (load_edge_overflow),
    .load_track_overflow   (load_track_overflow),
    .load_framing          (load_framing),
    .load_buffer_side      (load_buffer_side),
    .load_buffer_write     (load_buffer_write),
    .load_buffer_address   (load_buffer_address),
    .load_buffer_data      (load_buffer_data),
    .group_start           (group_start),
    .group_side            (group_side),
    .group_track_count     (group_track_count),
    .group_edges_stored    (group_edges_stored),
    .group_done            (group_done),
    .group_vertex_count    (group_vertex_count),
    .group_vertex_overflow (group_vertex_overflow),
    .group_non_converged   (group_non_converged),
    .group_sweeps          (group_sweeps),
    .group_track_ce        (group_track_ce),
    .group_track_we        (group_track_we),
    .group_track_addr      (group_track_addr),
    .group_track_wdata     (group_track_wdata),
    .group_track_rdata     (group_track_rdata),
    .group_acc_claim       (group_acc_claim),
    .group_acc_granted     (group_acc_granted),
    .group_acc_ren         (group_acc_ren),
    .group_acc_raddr       (group_acc_raddr),
    .group_acc_wen         (acc_write),
    .group_acc_done        (group_acc_done),
    .emit_start            (emit_start),
    .emit_side             (emit_side),
    .emit_track_count      (emit_track_count),
    .emit_edges_found      (emit_edges_found),
    .emit_edges_stored     (emit_edges_stored),
    .emit_vertex_count     (emit_vertex_count),
    .emit_sweeps           (emit_sweeps),
    .emit_edge_overflow    (emit_edge_overflow),
    .emit_vertex_overflow  (emit_vertex_overflow),
    .emit_non_converged    (emit_non_converged),
    .emit_framing          (emit_framing),
    .emit_track_overflow   (emit_track_overflow),
    .emit_event_number     (emit_event_number),
    .emit_done             (emit_done),
    .emit_acc_release      (emit_acc_release),
    .emit_acc_ren          (emit_acc_ren),
    .emit_acc_raddr        (emit_acc_raddr),
    .emit_track_ce         (emit_track_ce),
    .emit_track_addr       (emit_track_addr),
    .emit_track_rdata      (emit_track_rdata),
    .acc_read              (acc_read),
    .acc_read_address      (acc_read_address),
    .buffer_enable         (buffer_enable),
    .buffer_write          (buffer_write),
    .buffer_address        (buffer_address),
    .buffer_write_data     (buffer_write_data),
    .buffer_read_data      (buffer_read_data),
    .result_valid          (result_valid),
    .result_ready          (result_ready),
    .result_type           (result_data[63:62]),
    .header_sent           (header_sent),
    .non_converged_event   (non_converged_event),
    .overflow_event        (overflow_event),
    .group_waiting         (group_waiting),
    .emit_waiting          (emit_waiting)
  );

  // ==========================================================================
  // Track buffers, sides a (0) and b (1)
  // ==========================================================================

  track_buffer track_buffer_a0 (
    .clk          (clk),
    .chip_enable  (buffer_enable[0][0]),
    .write_enable (buffer_write[0][0]),
    .address      (buffer_address[0][0]),
    .write_data   (buffer_write_data[0][0]),
    .read_data    (buffer_read_data[0][0])
  );

  track_buffer track_buffer_a1 (
    .clk          (clk),
    .chip_enable  (buffer_enable[0][1]),
    .write_enable (buffer_write[0][1]),
    .address      (buffer_address[0][1]),
    .write_data   (buffer_write_data[0][1]),
    .read_data    (buffer_read_data[0][1])
  );

  track_buffer track_buffer_b0 (
    .clk          (clk),
    .chip_enable  (buffer_enable[1][0]),
    .write_enable (buffer_write[1][0]),
    .address      (buffer_address[1][0]),
    .write_data   (buffer_write_data[1][0]),
    .read_data    (buffer_read_data[1][0])
  );

  track_buffer track_buffer_b1 (
    .clk          (clk),
    .chip_enable  (buffer_enable[1][1]),
    .write_enable (buffer_write[1][1]),
    .address      (buffer_address[1][1]),
    .write_data   (buffer_write_data[1][1]),
    .read_data    (buffer_read_data[1][1])
  );

  // ==========================================================================
  // Edge banks, S1 writing one half while S2 reads the other
  // ==========================================================================

  edge_bank edge_bank_0 (
    .clk           (clk),
    .read_enable   (edge_read[0]),
    .read_address  (edge_read_address[0]),
    .read_data     (edge_read_data[0]),
    .write_enable  (edge_write[0]),
    .write_address (edge_write_address[0]),
    .write_data    (edge_write_data[0]),
    .write_mask    (edge_write_mask[0])
  );

  edge_bank edge_bank_1 (
    .clk           (clk),
    .read_enable   (edge_read[1]),
    .read_address  (edge_read_address[1]),
    .read_data     (edge_read_data[1]),
    .write_enable  (edge_write[1]),
    .write_address (edge_write_address[1]),
    .write_data    (edge_write_data[1]),
    .write_mask    (edge_write_mask[1])
  );

  edge_bank edge_bank_2 (
    .clk           (clk),
    .read_enable   (edge_read[2]),
    .read_address  (edge_read_address[2]),
    .read_data     (edge_read_data[2]),
    .write_enable  (edge_write[2]),
    .write_address (edge_write_address[2]),
    .write_data    (edge_write_data[2]),
    .write_mask    (edge_write_mask[2])
  );

  edge_bank edge_bank_3 (
    .clk           (clk),
    .read_enable   (edge_read[3]),
    .read_address  (edge_read_address[3]),
    .read_data     (edge_read_data[3]),
    .write_enable  (edge_write[3]),
    .write_address (edge_write_address[3]),
    .write_data    (edge_write_data[3]),
    .write_mask    (edge_write_mask[3])
  );

  // ==========================================================================
  // Vertex accumulators, written whole by S2
  // ==========================================================================

  vertex_sum vertex_sum_z (
    .clk           (clk),
    .read_enable   (acc_read),
    .read_address  (acc_read_address),
    .read_data     (sum_z_read_data),
    .write_enable  (acc_write),
    .write_address (acc_write_address),
    .write_data    (sum_z_write_data),
    .write_mask    ({64{1'b1}})
  );

  vertex_sum vertex_sum_t (
    .clk           (clk),
    .read_enable   (acc_read),
    .read_address  (acc_read_address),
    .read_data     (sum_t_read_data),
    .write_enable  (acc_write),
    .write_address (acc_write_address),
    .write_data    (sum_t_write_data),
    .write_mask    ({64{1'b1}})
  );

endmodule
