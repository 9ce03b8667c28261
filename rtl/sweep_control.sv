// ============================================================================
// sweep_control.sv: label initialisation, sweep order and edge fetch
// ============================================================================

module sweep_control (
  input  logic             clk,
  input  logic             reset,
  input  logic             start,
  input  logic             side,
  input  logic [9:0]       edges_stored,
  input  logic             any_candidate,
  output logic             initialise,
  output logic             active,
  output logic             done,
  output logic [1:0]       sweeps,
  output logic             non_converged,
  output logic [3:0]       edge_ren,
  output logic [3:0][6:0]  edge_raddr,
  input  logic [3:0][63:0] edge_rdata,
  output logic [3:0]       edge_valid,
  output logic [3:0][7:0]  first_index,
  output logic [3:0][7:0]  second_index
);

  typedef enum logic [1:0] {
    IDLE  = 2'd0,
    SWEEP = 2'd1,
    DRAIN = 2'd2
  } sweep_state_t;

  // Drain after the last fetch: data, read, compare, and one cycle in which
  // the last candidates are seen before the next sweep's first fetch.
  localparam logic [1:0] DRAIN_LAST = 2'd3;

  sweep_state_t state;
  logic         backward;
  logic [7:0]   index;
  logic [7:0]   last_index;
  logic [9:0]   edge_count;
  logic         half;
  logic [1:0]   drain_count;
  logic         changed;
  logic         changed_now;
  logic         sweep_end;
  logic         decide;
  logic         continue_sweep;
  logic [1:0]   data_slot;

  // ==========================================================================
  // Sweep sequence
  // ==========================================================================

  assign sweep_end      = backward ? (index == 8'd0) : (index == last_index);
  assign decide         = (state == DRAIN) && (drain_count == 2'd0);
  assign changed_now    = changed | any_candidate;
  assign continue_sweep = changed_now && (sweeps != 2'd3);

  always_ff @(posedge clk) begin
    if (reset) begin
      state         <= IDLE;
      initialise    <= 1'b0;
      done          <= 1'b0;
      sweeps        <= 2'd0;
      non_converged <= 1'b0;
    end else begin
      initialise <= start;
      done       <= 1'b0;
      case (state)
        IDLE: begin
          if (start) begin
            sweeps        <= (edges_stored != 10'd0) ? 2'd1 : 2'd0;
            non_converged <= 1'b0;
            if (edges_stored != 10'd0) begin
              state <= SWEEP;
            end else begin
              done <= 1'b1;
            end
          end
        end
        SWEEP: begin
          if (sweep_end) begin
            state <= DRAIN;
          end
        end
        default: begin
          if (decide) begin
            if (continue_sweep) begin
              state  <= SWEEP;
              sweeps <= sweeps + 2'd1;
            end else begin
              state         <= IDLE;
              done          <= 1'b1;
              non_converged <= changed_now;
            end
          end
        end
      endcase
    end
  end

  // Position within the sweep
  always_ff @(posedge clk) begin
    if (start) begin
      edge_count <= edges_stored;
      half       <= side;
      last_index <= 8'((edges_stored - 10'd1) >> 2);
      backward   <= 1'b0;
      index      <= 8'd0;
    end else if (state == SWEEP) begin
      if (sweep_end) begin
        drain_count <= DRAIN_LAST;
      end else if (backward) begin
        index <= index - 8'd1;
      end else begin
        index <= index + 8'd1;
      end
    end else if (state == DRAIN) begin
      drain_count <= drain_count - 2'd1;
      if (decide) begin
        backward <= !backward;
        index    <= backward ? 8'd0 : last_index;
      end
    end
  end

  // A sweep changed the file when any lane produced a candidate
  always_ff @(posedge clk) begin
    if (start || decide) begin
      changed <= 1'b0;
    end else begin
      changed <= changed_now;
    end
  end

  assign active = (state != IDLE);

  // ==========================================================================
  // Edge fetch
  // ==========================================================================

  // Lane b handles edge 4k+b while it is below the stored count
  always_comb begin
    for (int lane = 0; lane < 4; lane++) begin
      edge_ren[lane]   = (state == SWEEP) && ({index, 2'(lane)} < edge_count);
      edge_raddr[lane] = {half, index[7:2]};
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      edge_valid <= '0;
    end else begin
      edge_valid <= edge_ren;
    end
  end

  always_ff @(posedge clk) begin
    data_slot <= index[1:0];
  end

  // Slot select, endpoint i in the upper byte
  always_comb begin
    for (int lane = 0; lane < 4; lane++) begin
      first_index[lane]  = edge_rdata[lane][16 * data_slot + 8 +: 8];
      second_index[lane] = edge_rdata[lane][16 * data_slot +: 8];
    end
  end

endmodule
