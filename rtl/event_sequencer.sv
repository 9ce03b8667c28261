// ============================================================================
// event_sequencer.sv: event hand-over, side and accumulator ownership
// ============================================================================

module event_sequencer (
  input  logic                  clk,
  input  logic                  reset,
  input  logic                  scan_en,

  // Load stage (S1)
  output logic                  load_side,
  output logic                  load_side_free,
  input  logic                  load_start,
  input  logic                  load_done,
  input  logic [8:0]            load_track_count,
  input  logic [11:0]           load_edges_found,
  input  logic [9:0]            load_edges_stored,
  input  logic                  load_edge_overflow,
  input  logic                  load_track_overflow,
  input  logic                  load_framing,
  input  logic                  load_buffer_side,
  input  logic [1:0]            load_buffer_write,
  input  logic [1:0][6:0]       load_buffer_address,
  input  logic [1:0][63:0]      load_buffer_data,

  // Group stage (S2)
  output logic                  group_start,
  output logic                  group_side,
  output logic [8:0]            group_track_count,
  output logic [9:0]            group_edges_stored,
  input  logic                  group_done,
  input  logic [6:0]            group_vertex_count,
  input  logic                  group_vertex_overflow,
  input  logic                  group_non_converged,
  input  logic [1:0]            group_sweeps,
  input  logic [1:0]            group_track_ce,
  input  logic [1:0]            group_track_we,
  input  logic [1:0][6:0]       group_track_addr,
  input  logic [1:0][63:0]      group_track_wdata,
  output logic [1:0][63:0]      group_track_rdata,
  input  logic                  group_acc_claim,
  output logic                  group_acc_granted,
  input  logic                  group_acc_ren,
  input  logic [5:0]            group_acc_raddr,
  input  logic                  group_acc_wen,
  input  logic                  group_acc_done,

  // Emit stage (S3)
  output logic                  emit_start,
  output logic                  emit_side,
  output logic [8:0]            emit_track_count,
  output logic [11:0]           emit_edges_found,
  output logic [9:0]            emit_edges_stored,
  output logic [6:0]            emit_vertex_count,
  output logic [1:0]            emit_sweeps,
  output logic                  emit_edge_overflow,
  output logic                  emit_vertex_overflow,
  output logic                  emit_non_converged,
  output logic                  emit_framing,
  output logic                  emit_track_overflow,
  output logic [15:0]           emit_event_number,
  input  logic                  emit_done,
  input  logic                  emit_acc_release,
  input  logic                  emit_acc_ren,
  input  logic [5:0]            emit_acc_raddr,
  input  logic [1:0]            emit_track_ce,
  input  logic [1:0][6:0]       emit_track_addr,
  output logic [1:0][63:0]      emit_track_rdata,

  // Accumulator read port
  output logic                  acc_read,
  output logic [5:0]            acc_read_address,

  // Track buffers, index side then buffer
  output logic [1:0][1:0]       buffer_enable,
  output logic [1:0][1:0]       buffer_write,
  output logic [1:0][1:0][6:0]  buffer_address,
  output logic [1:0][1:0][63:0] buffer_write_data,
  input  logic [1:0][1:0][63:0] buffer_read_data,

  // Result port, watched for headers
  input  logic                  result_valid,
  input  logic                  result_ready,
  input  logic [1:0]            result_type,

  // Status pulses
  output logic                  header_sent,
  output logic                  non_converged_event,
  output logic                  overflow_event,

  // Events between stages, for STATUS
  output logic                  group_waiting,
  output logic                  emit_waiting
);

  // ==========================================================================
  // Owners and event records
  // ==========================================================================

  typedef enum logic [1:0] {
    OWNER_NONE  = 2'd0,
    OWNER_LOAD  = 2'd1,
    OWNER_GROUP = 2'd2,
    OWNER_EMIT  = 2'd3
  } owner_t;

  typedef enum logic [1:0] {
    HOLDER_FREE  = 2'd0,
    HOLDER_GROUP = 2'd1,
    HOLDER_EMIT  = 2'd2
  } holder_t;

  typedef struct packed {
    logic [15:0] number;
    logic [8:0]  track_count;
    logic [11:0] edges_found;
    logic [9:0]  edges_stored;
    logic        edge_overflow;
    logic        track_overflow;
    logic        framing;
  } loaded_t;

  typedef struct packed {
    loaded_t     loaded;
    logic [6:0]  vertex_count;
    logic        vertex_overflow;
    logic        non_converged;
    logic [1:0]  sweeps;
    logic        sums_held;
  } grouped_t;

  localparam logic [1:0] HEADER_TYPE = 2'b01;

  owner_t      side_owner [2];
  holder_t     sums_holder;
  logic [15:0] start_number;
  logic [15:0] finish_number;
  logic        waiting_valid;
  loaded_t     waiting;
  logic        group_active;
  loaded_t     group_event;
  logic        group_sums_held;
  logic        handoff_valid;
  grouped_t    handoff;
  logic        emit_active;
  grouped_t    emit_event;

  // ==========================================================================
  // Hand-over conditions
  // ==========================================================================

  logic begin_group;
  logic begin_emit;
  logic finish_group;
  logic finish_emit;
  logic grant;
  logic pass;
  logic release_sums;
  logic header_now;

  // S2 starts only once S3 has taken the event before, so its result always
  // has a free hand-over register
  assign begin_group  = waiting_valid & !group_active & !handoff_valid;
  assign begin_emit   = handoff_valid & !emit_active;
  assign finish_group = group_done & group_active;
  assign finish_emit  = emit_done & emit_active;

  // Accumulators: S2 claims them, they pass to S3 of the same event with the
  // last write, and S3 frees them after the last divider read. A stage that
  // ends still holding them hands them on as well, so they are never lost.
  assign grant        = (sums_holder == HOLDER_FREE) & group_acc_claim & group_active;
  assign pass         = (sums_holder == HOLDER_GROUP) & (group_acc_done | group_done);
  assign release_sums = (sums_holder == HOLDER_EMIT) & emit_event.sums_held & emit_active & (emit_acc_release | emit_done);

  // ==========================================================================
  // Clock gate
  // ==========================================================================

  logic sequencer_clk;
  logic sequencer_enable;

  assign sequencer_enable = load_start | load_done | begin_group | finish_group | begin_emit | finish_emit
                          | grant | pass | release_sums | group_start | emit_start | header_now | header_sent
                          | reset;

  clock_gate sequencer_gate (
    .clk         (clk),
    .enable      (sequencer_enable),
    .test_enable (scan_en),
    .gated_clk   (sequencer_clk)
  );

  // ==========================================================================
  // Side ownership
  // ==========================================================================

  assign load_side      = start_number[0];
  assign load_side_free = (side_owner[load_side] == OWNER_NONE);

  always_ff @(posedge sequencer_clk) begin
    for (int side = 0; side < 2; side++) begin
      if (reset) begin
        side_owner[side] <= OWNER_NONE;
      end else begin
        if (load_start && load_side == side[0]) begin
          side_owner[side] <= OWNER_LOAD;
        end
        if (begin_group && waiting.number[0] == side[0]) begin
          side_owner[side] <= OWNER_GROUP;
        end
        if (begin_emit && handoff.loaded.number[0] == side[0]) begin
          side_owner[side] <= OWNER_EMIT;
        end
        if (finish_emit && emit_event.loaded.number[0] == side[0]) begin
          side_owner[side] <= OWNER_NONE;
        end
      end
    end
  end

  // ==========================================================================
  // Event numbers and records
  // ==========================================================================

  // Events leave S1 in the order they entered it, so the count of finished
  // loads is the number of the event just loaded
  always_ff @(posedge sequencer_clk) begin
    if (reset) begin
      start_number  <= 16'd0;
      finish_number <= 16'd0;
      waiting_valid <= 1'b0;
      group_active  <= 1'b0;
      handoff_valid <= 1'b0;
      emit_active   <= 1'b0;
      group_start   <= 1'b0;
      emit_start    <= 1'b0;
    end else begin
      group_start <= begin_group;
      emit_start  <= begin_emit;
      if (load_start) begin
        start_number <= start_number + 16'd1;
      end
      if (load_done) begin
        finish_number <= finish_number + 16'd1;
      end
      if (begin_group) begin
        waiting_valid <= 1'b0;
      end
      if (load_done) begin
        waiting_valid <= 1'b1;
      end
      if (begin_group) begin
        group_active <= 1'b1;
      end
      if (finish_group) begin
        group_active <= 1'b0;
      end
      if (finish_group) begin
        handoff_valid <= 1'b1;
      end
      if (begin_emit) begin
        handoff_valid <= 1'b0;
      end
      if (begin_emit) begin
        emit_active <= 1'b1;
      end
      if (finish_emit) begin
        emit_active <= 1'b0;
      end
    end
  end

  always_ff @(posedge sequencer_clk) begin
    if (load_done) begin
      waiting.number         <= finish_number;
      waiting.track_count    <= load_track_count;
      waiting.edges_found    <= load_edges_found;
      waiting.edges_stored   <= load_edges_stored;
      waiting.edge_overflow  <= load_edge_overflow;
      waiting.track_overflow <= load_track_overflow;
      waiting.framing        <= load_framing;
    end
    if (begin_group) begin
      group_event <= waiting;
    end
    if (finish_group) begin
      handoff.loaded          <= group_event;
      handoff.vertex_count    <= group_vertex_count;
      handoff.vertex_overflow <= group_vertex_overflow;
      handoff.non_converged   <= group_non_converged;
      handoff.sweeps          <= group_sweeps;
      handoff.sums_held       <= group_sums_held | pass;
    end
    if (begin_emit) begin
      emit_event <= handoff;
    end
    if (release_sums) begin
      emit_event.sums_held <= 1'b0;
    end
  end

  // ==========================================================================
  // Accumulator ownership
  // ==========================================================================

  always_ff @(posedge sequencer_clk) begin
    if (reset) begin
      sums_holder     <= HOLDER_FREE;
      group_sums_held <= 1'b0;
    end else begin
      if (grant) begin
        sums_holder <= HOLDER_GROUP;
      end
      if (pass) begin
        sums_holder <= HOLDER_EMIT;
      end
      if (release_sums) begin
        sums_holder <= HOLDER_FREE;
      end
      if (pass) begin
        group_sums_held <= 1'b1;
      end
      if (finish_group) begin
        group_sums_held <= 1'b0;
      end
    end
  end

  assign group_acc_granted = (sums_holder == HOLDER_GROUP);

  // ==========================================================================
  // Events held between stages
  // ==========================================================================

  // An event is in none of the stages' busy flags from S1's done pulse until
  // S2 has started on it, and from S2's done until S3 has left idle. STATUS
  // counts these cycles to the next stage, so it never reads 0 with an event
  // inside the block.
  assign group_waiting = load_done | waiting_valid | group_start;
  assign emit_waiting  = handoff_valid | emit_start;

  // Read port follows the holder
  always_comb begin
    if (sums_holder == HOLDER_EMIT) begin
      acc_read         = emit_acc_ren;
      acc_read_address = emit_acc_raddr;
    end else begin
      acc_read         = group_acc_ren;
      acc_read_address = group_acc_raddr;
    end
  end

  // ==========================================================================
  // Stage outputs
  // ==========================================================================

  assign group_side         = group_event.number[0];
  assign group_track_count  = group_event.track_count;
  assign group_edges_stored = group_event.edges_stored;

  assign emit_side            = emit_event.loaded.number[0];
  assign emit_track_count     = emit_event.loaded.track_count;
  assign emit_edges_found     = emit_event.loaded.edges_found;
  assign emit_edges_stored    = emit_event.loaded.edges_stored;
  assign emit_vertex_count    = emit_event.vertex_count;
  assign emit_sweeps          = emit_event.sweeps;
  assign emit_edge_overflow   = emit_event.loaded.edge_overflow;
  assign emit_vertex_overflow = emit_event.vertex_overflow;
  assign emit_non_converged   = emit_event.non_converged;
  assign emit_framing         = emit_event.loaded.framing;
  assign emit_track_overflow  = emit_event.loaded.track_overflow;
  assign emit_event_number    = emit_event.loaded.number;

  // ==========================================================================
  // Track buffer multiplexer
  // ==========================================================================

  always_comb begin
    for (int side = 0; side < 2; side++) begin
      for (int buffer = 0; buffer < 2; buffer++) begin
        case (side_owner[side])
          OWNER_LOAD: begin
            buffer_enable[side][buffer]  = load_buffer_write[buffer] & (load_buffer_side == side[0]);
            buffer_write[side][buffer]   = load_buffer_write[buffer] & (load_buffer_side == side[0]);
            buffer_address[side][buffer] = load_buffer_address[buffer];
          end
          OWNER_GROUP: begin
            buffer_enable[side][buffer]  = group_track_ce[buffer];
            buffer_write[side][buffer]   = group_track_we[buffer];
            buffer_address[side][buffer] = group_track_addr[buffer];
          end
          OWNER_EMIT: begin
            buffer_enable[side][buffer]  = emit_track_ce[buffer];
            buffer_write[side][buffer]   = 1'b0;
            buffer_address[side][buffer] = emit_track_addr[buffer];
          end
          default: begin
            buffer_enable[side][buffer]  = 1'b0;
            buffer_write[side][buffer]   = 1'b0;
            buffer_address[side][buffer] = load_buffer_address[buffer];
          end
        endcase
      end
    end
  end

  // Only S1 and S2 write
  always_comb begin
    for (int side = 0; side < 2; side++) begin
      for (int buffer = 0; buffer < 2; buffer++) begin
        if (side_owner[side] == OWNER_GROUP) begin
          buffer_write_data[side][buffer] = group_track_wdata[buffer];
        end else begin
          buffer_write_data[side][buffer] = load_buffer_data[buffer];
        end
      end
    end
  end

  assign group_track_rdata = buffer_read_data[group_side];
  assign emit_track_rdata  = buffer_read_data[emit_side];

  // ==========================================================================
  // Header watch for the status counters
  // ==========================================================================

  logic       result_valid_seen;
  logic       result_ready_seen;
  logic [1:0] result_type_seen;

  // Sampled on the free clock, so result_ready goes straight into a flip-flop
  always_ff @(posedge clk) begin
    if (reset) begin
      result_valid_seen <= 1'b0;
    end else begin
      result_valid_seen <= result_valid;
    end
    result_ready_seen <= result_ready;
    result_type_seen  <= result_type;
  end

  assign header_now = result_valid_seen & result_ready_seen & (result_type_seen == HEADER_TYPE);

  always_ff @(posedge sequencer_clk) begin
    if (reset) begin
      header_sent         <= 1'b0;
      non_converged_event <= 1'b0;
      overflow_event      <= 1'b0;
    end else begin
      header_sent         <= header_now;
      non_converged_event <= header_now & emit_event.non_converged;
      overflow_event      <= header_now & (emit_event.loaded.edge_overflow | emit_event.vertex_overflow | emit_event.loaded.track_overflow);
    end
  end

  // ==========================================================================
  // Ownership checks
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (!reset) begin
      assert (!load_start || load_side_free);
      assert (!load_done || !waiting_valid || begin_group);
      assert (!(|load_buffer_write) || side_owner[load_buffer_side] == OWNER_LOAD);
      assert (!(|group_track_ce) || (group_active && side_owner[group_side] == OWNER_GROUP));
      assert (!(|emit_track_ce) || (emit_active && side_owner[emit_side] == OWNER_EMIT));
      assert (!group_done || group_active);
      assert (!emit_done || emit_active);
      assert (!(side_owner[0] == OWNER_GROUP && side_owner[1] == OWNER_GROUP));
      assert (!(side_owner[0] == OWNER_EMIT && side_owner[1] == OWNER_EMIT));
      assert (!(group_acc_ren || group_acc_wen) || sums_holder == HOLDER_GROUP);
      assert (!emit_acc_ren || (sums_holder == HOLDER_EMIT && emit_event.sums_held));
    end
  end

endmodule
