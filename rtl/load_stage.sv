// ============================================================================
// load_stage.sv: S1, track loading and edge finding
// ============================================================================

module load_stage #(
  parameter int LABEL_DEPTH = 256
) (
  input  logic             clk,
  input  logic             reset,
  input  logic             port_reset,
  input  logic             scan_en,

  // Track port
  input  logic             track_valid,
  output logic             track_ready,
  input  logic [95:0]      track_data,
  input  logic             track_start,
  input  logic             track_end,

  // Configuration
  input  logic [7:0]       z_tolerance,
  input  logic [10:0]      t_window,

  // Side of the next event
  input  logic             next_side,
  input  logic             next_side_free,
  output logic             event_start,
  output logic             framing_error,

  // Track buffer writes, index = buffer
  output logic             buffer_side,
  output logic [1:0]       buffer_write,
  output logic [1:0][6:0]  buffer_address,
  output logic [1:0][63:0] buffer_data,

  // Edge bank write ports
  output logic [3:0]       edge_write,
  output logic [3:0][6:0]  edge_address,
  output logic [3:0][63:0] edge_data,
  output logic [3:0][63:0] edge_mask,

  // Event results, held from the done pulse to the next
  output logic             done,
  output logic [8:0]       track_count,
  output logic [11:0]      edges_found,
  output logic [9:0]       edges_stored,
  output logic             edge_overflow,
  output logic             track_overflow,
  output logic             framing,

  output logic             busy
);

  logic             freeze;
  logic             loader_busy;
  logic             finder_busy;
  logic             writer_busy;

  logic             token_valid;
  logic             token_first;
  logic             token_last;
  logic             token_side;
  logic             token_framing;
  logic             token_overflow;
  logic [1:0]       token_stored;
  logic [7:0]       token_position;
  logic [1:0][11:0] token_z_low;
  logic [1:0][11:0] token_z_high;
  logic [1:0][11:0] token_z_up;
  logic [1:0][11:0] token_z_down;
  logic [1:0][9:0]  token_t_low;
  logic [1:0][9:0]  token_t_high;
  logic [1:0][9:0]  token_t;

  logic             found_valid;
  logic             found_first;
  logic             found_last;
  logic             found_side;
  logic             found_framing;
  logic             found_overflow;
  logic [1:0]       found_stored;
  logic [7:0]       found_position;
  logic [31:0]      found_hits;

  // ==========================================================================
  // Beats in, tracks stored
  // ==========================================================================

  loader #(
    .LABEL_DEPTH (LABEL_DEPTH)
  ) beat_loader (
    .clk            (clk),
    .reset          (reset),
    .port_reset     (port_reset),
    .scan_en        (scan_en),
    .track_valid    (track_valid),
    .track_ready    (track_ready),
    .track_data     (track_data),
    .track_start    (track_start),
    .track_end      (track_end),
    .z_tolerance    (z_tolerance),
    .t_window       (t_window),
    .next_side      (next_side),
    .next_side_free (next_side_free),
    .event_start    (event_start),
    .framing_error  (framing_error),
    .freeze         (freeze),
    .token_valid    (token_valid),
    .token_first    (token_first),
    .token_last     (token_last),
    .token_side     (token_side),
    .token_framing  (token_framing),
    .token_overflow (token_overflow),
    .token_stored   (token_stored),
    .token_position (token_position),
    .token_z_low    (token_z_low),
    .token_z_high   (token_z_high),
    .token_z_up     (token_z_up),
    .token_z_down   (token_z_down),
    .token_t_low    (token_t_low),
    .token_t_high   (token_t_high),
    .token_t        (token_t),
    .buffer_side    (buffer_side),
    .buffer_write   (buffer_write),
    .buffer_address (buffer_address),
    .buffer_data    (buffer_data),
    .busy           (loader_busy)
  );

  // ==========================================================================
  // Pair tests
  // ==========================================================================

  edge_finder pair_finder (
    .clk            (clk),
    .reset          (reset),
    .scan_en        (scan_en),
    .freeze         (freeze),
    .token_valid    (token_valid),
    .token_first    (token_first),
    .token_last     (token_last),
    .token_side     (token_side),
    .token_framing  (token_framing),
    .token_overflow (token_overflow),
    .token_stored   (token_stored),
    .token_position (token_position),
    .token_z_low    (token_z_low),
    .token_z_high   (token_z_high),
    .token_z_up     (token_z_up),
    .token_z_down   (token_z_down),
    .token_t_low    (token_t_low),
    .token_t_high   (token_t_high),
    .token_t        (token_t),
    .found_valid    (found_valid),
    .found_first    (found_first),
    .found_last     (found_last),
    .found_side     (found_side),
    .found_framing  (found_framing),
    .found_overflow (found_overflow),
    .found_stored   (found_stored),
    .found_position (found_position),
    .found_hits     (found_hits),
    .busy           (finder_busy)
  );

  // ==========================================================================
  // Edge numbering and bank writes
  // ==========================================================================

  edge_writer bank_writer (
    .clk            (clk),
    .reset          (reset),
    .scan_en        (scan_en),
    .found_valid    (found_valid),
    .found_first    (found_first),
    .found_last     (found_last),
    .found_side     (found_side),
    .found_framing  (found_framing),
    .found_overflow (found_overflow),
    .found_stored   (found_stored),
    .found_position (found_position),
    .found_hits     (found_hits),
    .freeze         (freeze),
    .edge_write     (edge_write),
    .edge_address   (edge_address),
    .edge_data      (edge_data),
    .edge_mask      (edge_mask),
    .done           (done),
    .track_count    (track_count),
    .edges_found    (edges_found),
    .edges_stored   (edges_stored),
    .edge_overflow  (edge_overflow),
    .track_overflow (track_overflow),
    .framing        (framing),
    .busy           (writer_busy)
  );

  assign busy = loader_busy | finder_busy | writer_busy;

endmodule
