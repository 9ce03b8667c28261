// ============================================================================
// propagation_lane.sv: one edge per cycle, read to candidate label
// ============================================================================

module propagation_lane (
  input  logic            clk,
  input  logic            reset,
  input  logic            edge_valid_next,
  input  logic [7:0]      first_address,
  input  logic [7:0]      second_address,
  input  logic [7:0]      first_read,
  input  logic [7:0]      second_read,
  input  logic [3:0]      write_valid,
  input  logic [3:0][7:0] write_address,
  input  logic [3:0][7:0] write_data,
  input  logic [3:0]      merge_valid,
  input  logic [3:0][7:0] merge_target,
  input  logic [3:0][7:0] merge_label,
  input  logic [3:0][3:0] merge_less,
  output logic            candidate_valid,
  output logic [7:0]      candidate_target,
  output logic [7:0]      candidate_label
);

  logic            read_valid;
  logic            first_write_hit;
  logic [7:0]      first_write_label;
  logic            second_write_hit;
  logic [7:0]      second_write_label;
  logic            first_recent_hit;
  logic [7:0]      first_recent_label;
  logic            second_recent_hit;
  logic [7:0]      second_recent_label;
  logic [7:0]      first_corrected;
  logic [7:0]      second_corrected;

  logic            compare_valid;
  logic [7:0]      compare_first_address;
  logic [7:0]      compare_second_address;
  logic [7:0]      compare_first_label;
  logic [7:0]      compare_second_label;

  logic            early_larger;
  logic            early_equal;
  logic [3:0]      first_merge_larger;
  logic [3:0]      first_merge_equal;
  logic [3:0]      second_merge_larger;
  logic [3:0]      second_merge_equal;

  logic [3:0]      first_select;
  logic [3:0]      second_select;
  logic            first_merge_hit;
  logic            second_merge_hit;
  logic [7:0]      first_merge_label;
  logic [7:0]      second_merge_label;
  logic            both_larger;
  logic            both_equal;
  logic            first_larger;
  logic            labels_equal;
  logic [7:0]      first_label;
  logic [7:0]      second_label;

  // ==========================================================================
  // Cycle 1: read both endpoint labels
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (reset) begin
      read_valid <= 1'b0;
    end else begin
      read_valid <= edge_valid_next;
    end
  end

  // Write stage, from the read three cycles back
  label_forward u_first_write (
    .address        (first_address),
    .source_valid   (write_valid),
    .source_address (write_address),
    .source_label   (write_data),
    .hit            (first_write_hit),
    .label          (first_write_label)
  );

  label_forward u_second_write (
    .address        (second_address),
    .source_valid   (write_valid),
    .source_address (write_address),
    .source_label   (write_data),
    .hit            (second_write_hit),
    .label          (second_write_label)
  );

  // Merge stage, from the read two cycles back
  label_forward u_first_recent (
    .address        (first_address),
    .source_valid   (merge_valid),
    .source_address (merge_target),
    .source_label   (merge_label),
    .hit            (first_recent_hit),
    .label          (first_recent_label)
  );

  label_forward u_second_recent (
    .address        (second_address),
    .source_valid   (merge_valid),
    .source_address (merge_target),
    .source_label   (merge_label),
    .hit            (second_recent_hit),
    .label          (second_recent_label)
  );

  // A later read cycle's label for one entry is always the smaller, so the
  // newest match replaces the operand without a compare.
  always_comb begin
    if (first_recent_hit) begin
      first_corrected = first_recent_label;
    end else if (first_write_hit) begin
      first_corrected = first_write_label;
    end else begin
      first_corrected = first_read;
    end
  end

  always_comb begin
    if (second_recent_hit) begin
      second_corrected = second_recent_label;
    end else if (second_write_hit) begin
      second_corrected = second_write_label;
    end else begin
      second_corrected = second_read;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      compare_valid <= 1'b0;
    end else begin
      compare_valid <= read_valid;
    end
  end

  always_ff @(posedge clk) begin
    compare_first_address  <= first_address;
    compare_second_address <= second_address;
    compare_first_label    <= first_corrected;
    compare_second_label   <= second_corrected;
  end

  // ==========================================================================
  // Cycle 2: forwarding and minimum compare
  // ==========================================================================

  // The merge stage's survivors arrive late, so every order that they can
  // need is compared in parallel and the survivors only pick a result.
  assign early_larger = compare_first_label > compare_second_label;
  assign early_equal  = compare_first_label == compare_second_label;

  always_comb begin
    for (int lane = 0; lane < 4; lane++) begin
      first_merge_larger[lane]  = merge_label[lane] > compare_second_label;
      first_merge_equal[lane]   = merge_label[lane] == compare_second_label;
      second_merge_larger[lane] = compare_first_label > merge_label[lane];
      second_merge_equal[lane]  = compare_first_label == merge_label[lane];
    end
  end

  // Merge stage, from the read one cycle back
  always_comb begin
    for (int lane = 0; lane < 4; lane++) begin
      first_select[lane]  = merge_valid[lane] && (merge_target[lane] == compare_first_address);
      second_select[lane] = merge_valid[lane] && (merge_target[lane] == compare_second_address);
    end
  end

  assign first_merge_hit  = |first_select;
  assign second_merge_hit = |second_select;

  always_comb begin
    first_merge_label  = '0;
    second_merge_label = '0;
    for (int lane = 0; lane < 4; lane++) begin
      first_merge_label  = first_merge_label | ({8{first_select[lane]}} & merge_label[lane]);
      second_merge_label = second_merge_label | ({8{second_select[lane]}} & merge_label[lane]);
    end
  end

  // Both endpoints taken from the merge stage, by two different lanes
  always_comb begin
    both_larger = 1'b0;
    both_equal  = 1'b0;
    for (int first_lane = 0; first_lane < 4; first_lane++) begin
      for (int second_lane = 0; second_lane < 4; second_lane++) begin
        if (first_lane != second_lane) begin
          both_larger = both_larger | (first_select[first_lane] && second_select[second_lane] && merge_less[second_lane][first_lane]);
          both_equal  = both_equal | (first_select[first_lane] && second_select[second_lane] && !merge_less[second_lane][first_lane] && !merge_less[first_lane][second_lane]);
        end
      end
    end
  end

  // Minimum compare
  always_comb begin
    if (first_merge_hit && second_merge_hit) begin
      first_larger = both_larger;
      labels_equal = both_equal;
    end else if (first_merge_hit) begin
      first_larger = |(first_select & first_merge_larger);
      labels_equal = |(first_select & first_merge_equal);
    end else if (second_merge_hit) begin
      first_larger = |(second_select & second_merge_larger);
      labels_equal = |(second_select & second_merge_equal);
    end else begin
      first_larger = early_larger;
      labels_equal = early_equal;
    end
  end

  assign first_label  = first_merge_hit ? first_merge_label : compare_first_label;
  assign second_label = second_merge_hit ? second_merge_label : compare_second_label;

  always_ff @(posedge clk) begin
    if (reset) begin
      candidate_valid <= 1'b0;
    end else begin
      candidate_valid <= compare_valid && !labels_equal;
    end
  end

  always_ff @(posedge clk) begin
    candidate_target <= first_larger ? compare_first_address : compare_second_address;
    candidate_label  <= first_larger ? second_label : first_label;
  end

endmodule
