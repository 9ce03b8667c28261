// ============================================================================
// loader.sv: track port, skid buffer, event framing
// ============================================================================

module loader #(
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

  // Pipeline hold from the edge writer
  input  logic             freeze,

  // Beat token to the edge finder
  output logic             token_valid,
  output logic             token_first,
  output logic             token_last,
  output logic             token_side,
  output logic             token_framing,
  output logic             token_overflow,
  output logic [1:0]       token_stored,
  output logic [7:0]       token_position,
  output logic [1:0][11:0] token_z_low,
  output logic [1:0][11:0] token_z_high,
  output logic [1:0][11:0] token_z_up,
  output logic [1:0][11:0] token_z_down,
  output logic [1:0][9:0]  token_t_low,
  output logic [1:0][9:0]  token_t_high,
  output logic [1:0][9:0]  token_t,

  // Track buffer writes, index = buffer
  output logic             buffer_side,
  output logic [1:0]       buffer_write,
  output logic [1:0][6:0]  buffer_address,
  output logic [1:0][63:0] buffer_data,

  output logic             busy
);

  // ==========================================================================
  // Beat record
  // ==========================================================================

  typedef struct packed {
    logic [95:0] data;
    logic        start;
    logic        stop;
    logic [7:0]  z_tolerance;
    logic [10:0] t_window;
  } beat_t;

  logic       capture_valid;
  logic       capture_ready;
  logic       taken;
  beat_t      capture_beat;
  beat_t      skid_beat [2];
  logic [1:0] skid_count;
  logic       head_valid;
  beat_t      head;
  logic       pop;
  logic       event_open;
  logic       framing_pending;
  logic       error_next;

  // ==========================================================================
  // Clock gates
  // ==========================================================================

  logic capture_clk;
  logic skid_clk;
  logic token_clk;
  logic write_clk;
  logic capture_enable;
  logic skid_enable;
  logic token_enable;
  logic write_enable;

  // The capture register only matters in a cycle after track_ready was high
  assign capture_enable = track_ready | reset;
  assign skid_enable    = taken | (skid_count != 2'd0) | reset;
  assign token_enable   = (!freeze & (head_valid | token_valid)) | reset;
  assign write_enable   = (!freeze & head_valid) | (|buffer_write) | framing_error | reset;

  clock_gate capture_gate (
    .clk         (clk),
    .enable      (capture_enable),
    .test_enable (scan_en),
    .gated_clk   (capture_clk)
  );

  clock_gate skid_gate (
    .clk         (clk),
    .enable      (skid_enable),
    .test_enable (scan_en),
    .gated_clk   (skid_clk)
  );

  clock_gate token_gate (
    .clk         (clk),
    .enable      (token_enable),
    .test_enable (scan_en),
    .gated_clk   (token_clk)
  );

  clock_gate write_gate (
    .clk         (clk),
    .enable      (write_enable),
    .test_enable (scan_en),
    .gated_clk   (write_clk)
  );

  // ==========================================================================
  // Port capture
  // ==========================================================================

  // Handshake flags stay on the free clock, so a stale valid never repeats.
  // A beat taken on the edge where port_reset clears track_ready is still
  // captured, and the core reset one cycle later discards it with its event.
  always_ff @(posedge clk) begin
    if (reset) begin
      capture_valid <= 1'b0;
      capture_ready <= 1'b0;
    end else begin
      capture_valid <= track_valid;
      capture_ready <= track_ready;
    end
  end

  always_ff @(posedge capture_clk) begin
    capture_beat.data        <= track_data;
    capture_beat.start       <= track_start;
    capture_beat.stop        <= track_end;
    capture_beat.z_tolerance <= z_tolerance;
    capture_beat.t_window    <= t_window;
  end

  assign taken = capture_valid & capture_ready;

  // ==========================================================================
  // Skid buffer
  // ==========================================================================

  // Oldest beat first, from a skid entry or else the capture register
  assign head_valid = (skid_count != 2'd0) | taken;
  assign head       = (skid_count != 2'd0) ? skid_beat[0] : capture_beat;

  always_ff @(posedge skid_clk) begin
    if (reset) begin
      skid_count <= 2'd0;
    end else begin
      skid_count <= skid_count + {1'b0, taken} - {1'b0, pop};
    end
  end

  always_ff @(posedge skid_clk) begin
    if (pop && skid_count == 2'd2) begin
      skid_beat[0] <= skid_beat[1];
    end
    if (pop && skid_count == 2'd1 && taken) begin
      skid_beat[0] <= capture_beat;
    end
    if (!pop && skid_count == 2'd0 && taken) begin
      skid_beat[0] <= capture_beat;
    end
    if (pop && skid_count == 2'd2 && taken) begin
      skid_beat[1] <= capture_beat;
    end
    if (!pop && skid_count == 2'd1 && taken) begin
      skid_beat[1] <= capture_beat;
    end
  end

  // Ready counts a beat in flight whenever it was high, so a beat already
  // on its way always fits
  logic [2:0] occupancy;

  assign occupancy = {1'b0, skid_count} + {2'b0, taken} + {2'b0, track_ready} - {2'b0, pop};

  always_ff @(posedge clk) begin
    if (reset || port_reset) begin
      track_ready <= 1'b0;
    end else begin
      track_ready <= (occupancy <= 3'd1);
    end
  end

  always_ff @(posedge clk) begin
    if (!reset) begin
      assert (!(taken && !pop && skid_count == 2'd2));
    end
  end

  // ==========================================================================
  // Framing decisions on the head beat
  // ==========================================================================

  logic [47:0] slot0;
  logic [47:0] slot1;
  logic        slot1_empty;
  logic        empty_event;
  logic        close_open;
  logic        wait_side;
  logic        stray;
  logic        begin_event;
  logic        tracks_in;
  logic        missing_end;

  assign slot0 = head.data[47:0];
  assign slot1 = head.data[95:48];

  assign slot1_empty = (slot1 == slot0);
  assign empty_event = head.start & head.stop & ($signed(slot1[47:36]) < $signed(slot0[47:36]));

  // F1 closes the open event with a token of its own, then the beat waits one cycle
  assign close_open = head_valid & head.start & event_open;
  assign wait_side  = head_valid & head.start & !event_open & !next_side_free;
  assign stray      = !head.start & !event_open;

  assign pop         = head_valid & !freeze & !close_open & !wait_side;
  assign begin_event = pop & head.start;
  assign tracks_in   = pop & !stray & !empty_event;
  assign missing_end = slot1_empty & !head.stop;

  assign event_start = begin_event;

  // ==========================================================================
  // Positions and overflow
  // ==========================================================================

  logic [8:0] next_position;
  logic [8:0] base;
  logic [8:0] base_plus_one;
  logic       slot0_stored;
  logic       slot1_stored;
  logic       slot1_real;
  logic       dropped;

  assign base          = head.start ? 9'd0 : next_position;
  assign base_plus_one = base + 9'd1;

  assign slot1_real   = !slot1_empty;
  assign slot0_stored = (base < 9'(LABEL_DEPTH));
  assign slot1_stored = slot1_real & (base_plus_one < 9'(LABEL_DEPTH));
  assign dropped      = !slot0_stored | (slot1_real & !slot1_stored);

  // ==========================================================================
  // Bounds for the edge finder
  // ==========================================================================

  logic               event_side;
  logic [7:0]         event_z_tolerance;
  logic [10:0]        event_t_window;
  logic [7:0]         tolerance;
  logic [10:0]        window;
  logic [1:0][47:0]   slots;
  logic [1:0][11:0]   z_low;
  logic [1:0][11:0]   z_high;
  logic [1:0][11:0]   z_up;
  logic [1:0][11:0]   z_down;
  logic [1:0][9:0]    t_low;
  logic [1:0][9:0]    t_high;
  logic [1:0][9:0]    t_value;

  // The start beat carries the configuration seen when it crossed the port
  assign tolerance = head.start ? head.z_tolerance : event_z_tolerance;
  assign window    = head.start ? head.t_window : event_t_window;

  assign slots[0] = slot0;
  assign slots[1] = slot1;

  // Pair test |dz0| <= dz(i) + dz(j) + tol and |dt| <= window, split into
  // one-sided bounds so the finder only compares
  for (genvar slot = 0; slot < 2; slot++) begin : bounds
    logic signed [12:0] z;
    logic signed [12:0] spread;
    logic signed [12:0] reach;
    logic signed [12:0] t;
    logic signed [12:0] w;
    logic signed [12:0] z_low_wide;
    logic signed [12:0] z_high_wide;
    logic signed [12:0] z_up_wide;
    logic signed [12:0] z_down_wide;
    logic signed [12:0] t_low_wide;
    logic signed [12:0] t_high_wide;

    assign z      = 13'(signed'(slots[slot][47:36]));
    assign spread = {7'b0, slots[slot][25:20]};
    assign reach  = spread + {5'b0, tolerance};
    assign t      = 13'(signed'(slots[slot][35:26]));
    assign w      = {2'b0, window};

    assign z_low_wide  = z - reach;
    assign z_high_wide = z + reach;
    assign z_up_wide   = z + spread;
    assign z_down_wide = z - spread;
    assign t_low_wide  = t - w;
    assign t_high_wide = t + w;

    // Each bound only leaves the field range on the side where its
    // comparison is true anyway, so clamping it there keeps every result
    assign z_low[slot]   = (z_low_wide < -13'sd2048) ? 12'h800 : z_low_wide[11:0];
    assign z_high[slot]  = (z_high_wide > 13'sd2047) ? 12'h7FF : z_high_wide[11:0];
    assign z_up[slot]    = (z_up_wide > 13'sd2047) ? 12'h7FF : z_up_wide[11:0];
    assign z_down[slot]  = (z_down_wide < -13'sd2048) ? 12'h800 : z_down_wide[11:0];
    assign t_low[slot]   = (t_low_wide < -13'sd512) ? 10'h200 : t_low_wide[9:0];
    assign t_high[slot]  = (t_high_wide > 13'sd511) ? 10'h1FF : t_high_wide[9:0];
    assign t_value[slot] = slots[slot][35:26];
  end

  // ==========================================================================
  // Event state and token
  // ==========================================================================

  always_ff @(posedge token_clk) begin
    if (reset) begin
      event_open      <= 1'b0;
      framing_pending <= 1'b0;
      token_valid     <= 1'b0;
    end else begin
      token_valid <= close_open | tracks_in | (pop & empty_event);
      if (close_open) begin
        event_open <= 1'b0;
      end
      if (pop && !stray) begin
        event_open <= !head.stop;
      end
      if (pop && stray) begin
        framing_pending <= 1'b1;
      end
      if (begin_event) begin
        framing_pending <= 1'b0;
      end
    end
  end

  always_ff @(posedge token_clk) begin
    if (begin_event) begin
      event_side        <= next_side;
      event_z_tolerance <= head.z_tolerance;
      event_t_window    <= head.t_window;
    end
    if (tracks_in) begin
      next_position <= base + {8'b0, slot0_stored} + {8'b0, slot1_stored};
    end
  end

  always_ff @(posedge token_clk) begin
    token_first    <= !close_open & head.start;
    token_last     <= close_open | head.stop;
    token_side     <= begin_event ? next_side : event_side;
    token_framing  <= close_open | (tracks_in & missing_end) | (begin_event & framing_pending);
    token_overflow <= tracks_in & dropped;
    token_stored   <= tracks_in ? {slot1_stored, slot0_stored} : 2'b00;
    token_position <= base[7:0];
    token_z_low    <= z_low;
    token_z_high   <= z_high;
    token_z_up     <= z_up;
    token_z_down   <= z_down;
    token_t_low    <= t_low;
    token_t_high   <= t_high;
    token_t        <= t_value;
  end

  // ==========================================================================
  // Track buffer writes and error pulse
  // ==========================================================================

  // Track p goes to buffer p mod 2 at address p div 2, which is the beat
  // number while every slot 1 is a track
  logic [1:0] write_slot;
  logic       swap;

  assign swap          = base[0];
  assign write_slot[0] = tracks_in & (swap ? slot1_stored : slot0_stored);
  assign write_slot[1] = tracks_in & (swap ? slot0_stored : slot1_stored);

  assign error_next = (!freeze & close_open) | (pop & stray) | (tracks_in & missing_end);

  always_ff @(posedge write_clk) begin
    if (reset) begin
      buffer_write  <= 2'b00;
      framing_error <= 1'b0;
    end else begin
      buffer_write  <= write_slot;
      framing_error <= error_next;
    end
  end

  always_ff @(posedge write_clk) begin
    buffer_side       <= begin_event ? next_side : event_side;
    buffer_address[0] <= swap ? base_plus_one[7:1] : base[7:1];
    buffer_address[1] <= base[7:1];
    buffer_data[0]    <= {16'b0, swap ? slot1 : slot0};
    buffer_data[1]    <= {16'b0, swap ? slot0 : slot1};
  end

  assign busy = event_open | head_valid | token_valid;

endmodule
