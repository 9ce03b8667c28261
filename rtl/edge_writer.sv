// ============================================================================
// edge_writer.sv: edge numbering and edge bank writes
// ============================================================================

module edge_writer (
  input  logic             clk,
  input  logic             reset,
  input  logic             scan_en,

  // Beat with its pair results from the edge finder
  input  logic             found_valid,
  input  logic             found_first,
  input  logic             found_last,
  input  logic             found_side,
  input  logic             found_framing,
  input  logic             found_overflow,
  input  logic [1:0]       found_stored,
  input  logic [7:0]       found_position,
  input  logic [31:0]      found_hits,

  // Hold of the stages upstream
  output logic             freeze,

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

  localparam int EDGE_LIMIT = 768;
  localparam int BANK_LIMIT = EDGE_LIMIT / 4;

  // ==========================================================================
  // Clock gates
  // ==========================================================================

  logic       rank_clk;
  logic       write_clk;
  logic       rank_enable;
  logic       write_enable;
  logic       rank_valid;
  logic [3:0] cycles_left;
  logic [3:0] selected;
  logic [3:0] selected_write;

  assign rank_enable  = (!freeze & (found_valid | rank_valid)) | reset;
  assign write_enable = rank_valid | (cycles_left != 4'd0) | (|selected_write) | (|edge_write) | done | reset;

  clock_gate rank_gate (
    .clk         (clk),
    .enable      (rank_enable),
    .test_enable (scan_en),
    .gated_clk   (rank_clk)
  );

  clock_gate write_gate (
    .clk         (clk),
    .enable      (write_enable),
    .test_enable (scan_en),
    .gated_clk   (write_clk)
  );

  // ==========================================================================
  // Rank stage, edge order within the beat
  // ==========================================================================

  // Edge e of the event goes to bank e mod 4, so each found pair is sorted
  // by its rank within the beat modulo 4. The event offset is added later.
  logic [1:0]  prefix [6][32];
  logic [1:0]  rank [32];
  logic [3:0][31:0] rank_class;

  always_comb begin
    for (int bit_index = 0; bit_index < 32; bit_index++) begin
      prefix[0][bit_index] = {1'b0, found_hits[bit_index]};
    end
    for (int level = 0; level < 5; level++) begin
      for (int bit_index = 0; bit_index < 32; bit_index++) begin
        if (bit_index >= (1 << level)) begin
          prefix[level + 1][bit_index] = prefix[level][bit_index] + prefix[level][bit_index - (1 << level)];
        end else begin
          prefix[level + 1][bit_index] = prefix[level][bit_index];
        end
      end
    end
  end

  for (genvar bit_index = 0; bit_index < 32; bit_index++) begin : ranks
    if (bit_index == 0) begin : lowest
      assign rank[0] = 2'd0;
    end else begin : higher
      assign rank[bit_index] = prefix[5][bit_index - 1];
    end
    for (genvar class_index = 0; class_index < 4; class_index++) begin : classes
      assign rank_class[class_index][bit_index] = found_hits[bit_index] & (rank[bit_index] == 2'(class_index));
    end
  end

  // Pair count by an adder tree
  logic [1:0] count_2 [16];
  logic [2:0] count_4 [8];
  logic [3:0] count_8 [4];
  logic [4:0] count_16 [2];
  logic [5:0] hit_count;

  for (genvar index = 0; index < 16; index++) begin : sum_2
    assign count_2[index] = {1'b0, found_hits[2 * index]} + {1'b0, found_hits[2 * index + 1]};
  end

  for (genvar index = 0; index < 8; index++) begin : sum_4
    assign count_4[index] = {1'b0, count_2[2 * index]} + {1'b0, count_2[2 * index + 1]};
  end

  for (genvar index = 0; index < 4; index++) begin : sum_8
    assign count_8[index] = {1'b0, count_4[2 * index]} + {1'b0, count_4[2 * index + 1]};
  end

  for (genvar index = 0; index < 2; index++) begin : sum_16
    assign count_16[index] = {1'b0, count_8[2 * index]} + {1'b0, count_8[2 * index + 1]};
  end

  assign hit_count = {1'b0, count_16[0]} + {1'b0, count_16[1]};

  logic             rank_first;
  logic             rank_last;
  logic             rank_side;
  logic             rank_framing;
  logic             rank_overflow;
  logic [1:0]       rank_stored;
  logic [7:0]       rank_position;
  logic [3:0][31:0] rank_masks;
  logic [5:0]       rank_count;

  always_ff @(posedge rank_clk) begin
    if (reset) begin
      rank_valid <= 1'b0;
    end else begin
      rank_valid <= found_valid;
    end
  end

  always_ff @(posedge rank_clk) begin
    rank_first    <= found_first;
    rank_last     <= found_last;
    rank_side     <= found_side;
    rank_framing  <= found_framing;
    rank_overflow <= found_overflow;
    rank_stored   <= found_stored;
    rank_position <= found_position;
    rank_masks    <= rank_class;
    rank_count    <= hit_count;
  end

  // ==========================================================================
  // Beat cost, counting stored edges only
  // ==========================================================================

  logic [11:0] event_found;
  logic [9:0]  event_room;
  logic [11:0] found_before;
  logic [9:0]  room_before;
  logic [5:0]  stored_now;
  logic [3:0]  beat_cycles;
  logic        accept;

  // Freeze while the beat held here needs another cycle after this one
  assign freeze = (cycles_left > 4'd1);
  assign accept = !freeze;

  assign found_before = rank_first ? 12'd0 : event_found;
  assign room_before  = rank_first ? 10'(EDGE_LIMIT) : event_room;
  assign stored_now   = (room_before < {4'b0, rank_count}) ? room_before[5:0] : rank_count;
  assign beat_cycles  = (stored_now == 6'd0) ? 4'd1 : 4'((stored_now + 6'd3) >> 2);

  // ==========================================================================
  // Write stage, one edge per bank and cycle
  // ==========================================================================

  logic [3:0][31:0] masks;
  logic [3:0][31:0] lowest;
  logic [3:0][4:0]  distance_code;
  logic [3:0][7:0]  bank_index;
  logic             write_last;
  logic             write_side;
  logic [7:0]       write_position;
  logic [8:0]       event_tracks;
  logic             event_track_overflow;
  logic             event_framing;

  // Lowest set bit of each bank's mask by a prefix OR
  for (genvar bank = 0; bank < 4; bank++) begin : banks
    logic [31:0] below [6];

    always_comb begin
      below[0] = {masks[bank][30:0], 1'b0};
      for (int level = 0; level < 5; level++) begin
        below[level + 1] = below[level] | (below[level] << (1 << level));
      end
    end

    assign lowest[bank]   = masks[bank] & ~below[5];
    assign selected[bank] = (cycles_left != 4'd0) & (|masks[bank]) & (bank_index[bank] < 8'(BANK_LIMIT));

    // Bit q of the index is set at these positions
    assign distance_code[bank][0] = |(lowest[bank] & 32'hAAAA_AAAA);
    assign distance_code[bank][1] = |(lowest[bank] & 32'hCCCC_CCCC);
    assign distance_code[bank][2] = |(lowest[bank] & 32'hF0F0_F0F0);
    assign distance_code[bank][3] = |(lowest[bank] & 32'hFF00_FF00);
    assign distance_code[bank][4] = |(lowest[bank] & 32'hFFFF_0000);
  end

  always_ff @(posedge write_clk) begin
    if (reset) begin
      cycles_left <= 4'd0;
    end else if (accept) begin
      cycles_left <= rank_valid ? beat_cycles : 4'd0;
    end else begin
      cycles_left <= cycles_left - 4'd1;
    end
  end

  // Bank b takes the pairs whose event number is b mod 4
  always_ff @(posedge write_clk) begin
    for (int bank = 0; bank < 4; bank++) begin
      if (accept) begin
        masks[bank] <= rank_masks[2'(bank) - found_before[1:0]];
      end else begin
        masks[bank] <= masks[bank] & ~lowest[bank];
      end
      if (accept && rank_valid && rank_first) begin
        bank_index[bank] <= 8'd0;
      end else begin
        bank_index[bank] <= bank_index[bank] + {7'b0, selected[bank]};
      end
    end
  end

  always_ff @(posedge write_clk) begin
    if (accept) begin
      write_last     <= rank_last;
      write_side     <= rank_side;
      write_position <= rank_position;
    end
  end

  // Event totals
  always_ff @(posedge write_clk) begin
    if (accept && rank_valid) begin
      event_found          <= found_before + {6'b0, rank_count};
      event_room           <= room_before - {4'b0, stored_now};
      event_tracks         <= (rank_first ? 9'd0 : event_tracks) + {8'b0, rank_stored[0]} + {8'b0, rank_stored[1]};
      event_track_overflow <= (!rank_first & event_track_overflow) | rank_overflow;
      event_framing        <= (!rank_first & event_framing) | rank_framing;
    end
  end

  // ==========================================================================
  // Bank port registers
  // ==========================================================================

  logic [3:0][4:0]  selected_code;
  logic [3:0][7:0]  selected_index;
  logic             selected_side;
  logic [7:0]       selected_position;

  always_ff @(posedge write_clk) begin
    if (reset) begin
      selected_write <= 4'b0;
    end else begin
      selected_write <= selected;
    end
  end

  always_ff @(posedge write_clk) begin
    selected_code     <= distance_code;
    selected_index    <= bank_index;
    selected_side     <= write_side;
    selected_position <= write_position;
  end

  // Hit bit 16 * slot + distance - 1 pairs track j = position + slot with
  // i = j - distance, and the four fields of a word share its data
  logic [3:0][15:0] field;
  logic [3:0][3:0]  field_select;

  always_ff @(posedge write_clk) begin
    if (reset) begin
      edge_write <= 4'b0;
    end else begin
      edge_write <= selected_write;
    end
  end

  for (genvar bank = 0; bank < 4; bank++) begin : ports
    logic [7:0] later;
    logic [7:0] earlier;

    assign later   = selected_position + {7'b0, selected_code[bank][4]};
    assign earlier = later + {4'hF, ~selected_code[bank][3:0]};

    always_ff @(posedge write_clk) begin
      edge_address[bank] <= {selected_side, selected_index[bank][7:2]};
      field[bank]        <= {earlier, later};
      field_select[bank] <= 4'b0001 << selected_index[bank][1:0];
    end

    assign edge_data[bank] = {4{field[bank]}};

    for (genvar slot = 0; slot < 4; slot++) begin : slots
      assign edge_mask[bank][16 * slot +: 16] = {16{field_select[bank][slot]}};
    end
  end

  // ==========================================================================
  // Event results
  // ==========================================================================

  logic last_cycle;

  assign last_cycle = (cycles_left == 4'd1) & write_last;

  always_ff @(posedge write_clk) begin
    if (reset) begin
      done <= 1'b0;
    end else begin
      done <= last_cycle;
    end
  end

  always_ff @(posedge write_clk) begin
    if (last_cycle) begin
      track_count    <= event_tracks;
      edges_found    <= event_found;
      edges_stored   <= (event_found > 12'(EDGE_LIMIT)) ? 10'(EDGE_LIMIT) : event_found[9:0];
      edge_overflow  <= (event_found > 12'(EDGE_LIMIT));
      track_overflow <= event_track_overflow;
      framing        <= event_framing;
    end
  end

  assign busy = rank_valid | (cycles_left != 4'd0) | (|selected_write) | (|edge_write);

endmodule
