// ============================================================================
// compactor.sv: pointer jump, roots, members and vertex ordinals
// ============================================================================

module compactor #(
  parameter int LABEL_DEPTH = 256
) (
  input  logic                   clk,
  input  logic                   reset,
  input  logic                   clear,
  input  logic                   start,
  input  logic [8:0]             track_count,
  input  logic [7:0][7:0]        read_data,
  output logic                   active,
  output logic [7:0][7:0]        read_address_next,
  output logic [3:0]             write_valid_next,
  output logic [3:0][7:0]        write_address_next,
  output logic [3:0][7:0]        write_data_next,
  output logic [LABEL_DEPTH-1:0] vertex_flag,
  output logic [7:0]             vertex_total,
  output logic                   done
);

  localparam int GROUP_COUNT = LABEL_DEPTH / 4;
  localparam int UPPER_COUNT = LABEL_DEPTH / 16;

  logic                        issue_valid;
  logic [5:0]                  issue_group;
  logic                        fetch_valid;
  logic [5:0]                  fetch_group;
  logic                        jump_valid;
  logic [5:0]                  jump_group;
  logic                        update_valid;
  logic [5:0]                  update_group;
  logic [3:0][7:0]             update_label;

  logic [3:0][7:0]             position;
  logic [3:0]                  root;
  logic [3:0]                  stored_member;
  logic [3:0]                  group_member;
  logic [3:0]                  vertex;
  logic [3:0][7:0]             ordinal;
  logic [7:0]                  next_total;
  logic [3:0]                  member_valid;
  logic [3:0][UPPER_COUNT-1:0] member_upper;
  logic [3:0][15:0]            member_lower;
  logic [LABEL_DEPTH-1:0]      member_hit;
  logic [GROUP_COUNT-1:0]      group_select;

  // ==========================================================================
  // Group sequence
  // ==========================================================================

  // Groups of four entries go in descending order. A label never exceeds its
  // own index, so no entry is read after its group has rewritten it and the
  // jump works in place.
  always_ff @(posedge clk) begin
    if (reset) begin
      issue_valid  <= 1'b0;
      fetch_valid  <= 1'b0;
      jump_valid   <= 1'b0;
      update_valid <= 1'b0;
      done         <= 1'b0;
    end else begin
      if (start) begin
        issue_valid <= (track_count != 9'd0);
      end else if (issue_group == 6'd0) begin
        issue_valid <= 1'b0;
      end
      fetch_valid  <= issue_valid;
      jump_valid   <= fetch_valid;
      update_valid <= jump_valid;
      done         <= (start && (track_count == 9'd0)) || (update_valid && (update_group == 6'd0));
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      issue_group <= 6'((track_count - 9'd1) >> 2);
    end else begin
      issue_group <= issue_group - 6'd1;
    end
  end

  always_ff @(posedge clk) begin
    fetch_group  <= issue_group;
    jump_group   <= fetch_group;
    update_group <= jump_group;
    update_label <= {read_data[7], read_data[5], read_data[3], read_data[1]};
  end

  assign active = issue_valid | fetch_valid | jump_valid | update_valid | done;

  // ==========================================================================
  // Pointer jump reads
  // ==========================================================================

  // Port 2b reads label[p], port 2b+1 then reads label[label[p]]
  always_comb begin
    for (int lane = 0; lane < 4; lane++) begin
      read_address_next[2 * lane]     = {issue_group, 2'(lane)};
      read_address_next[2 * lane + 1] = read_data[2 * lane];
    end
  end

  // ==========================================================================
  // Roots, members and ordinals
  // ==========================================================================

  // Members from higher groups are already in the flags, and members from
  // this group can only point to a lower lane.
  always_comb begin
    for (int lane = 0; lane < 4; lane++) begin
      position[lane]      = {update_group, 2'(lane)};
      root[lane]          = (update_label[lane] == position[lane]);
      stored_member[lane] = vertex_flag[position[lane]];
      group_member[lane]  = 1'b0;
      for (int upper = lane + 1; upper < 4; upper++) begin
        group_member[lane] = group_member[lane] | (update_label[upper] == position[lane]);
      end
      vertex[lane] = root[lane] && (stored_member[lane] || group_member[lane]);
    end
  end

  // Descending ordinals, highest lane first
  always_comb begin
    ordinal[3] = vertex_total;
    ordinal[2] = ordinal[3] + 8'(vertex[3]);
    ordinal[1] = ordinal[2] + 8'(vertex[2]);
    ordinal[0] = ordinal[1] + 8'(vertex[1]);
    next_total = ordinal[0] + 8'(vertex[0]);
  end

  always_ff @(posedge clk) begin
    if (start) begin
      vertex_total <= 8'd0;
    end else if (update_valid) begin
      vertex_total <= next_total;
    end
  end

  // A vertex root's entry takes its ordinal, any other entry its jumped label
  always_comb begin
    for (int lane = 0; lane < 4; lane++) begin
      write_valid_next[lane]   = update_valid;
      write_address_next[lane] = position[lane];
      write_data_next[lane]    = vertex[lane] ? ordinal[lane] : update_label[lane];
    end
  end

  // ==========================================================================
  // Member and vertex flags
  // ==========================================================================

  // A flag first records that another track points to the entry, and turns
  // into the vertex flag when the entry's own group passes.
  always_comb begin
    for (int lane = 0; lane < 4; lane++) begin
      member_valid[lane] = update_valid && !root[lane];
      for (int upper = 0; upper < UPPER_COUNT; upper++) begin
        member_upper[lane][upper] = member_valid[lane] && (update_label[lane][7:4] == 4'(upper));
      end
      for (int lower = 0; lower < 16; lower++) begin
        member_lower[lane][lower] = (update_label[lane][3:0] == 4'(lower));
      end
    end
  end

  always_comb begin
    for (int entry = 0; entry < LABEL_DEPTH; entry++) begin
      member_hit[entry] = 1'b0;
      for (int lane = 0; lane < 4; lane++) begin
        member_hit[entry] = member_hit[entry] | (member_upper[lane][entry / 16] && member_lower[lane][entry % 16]);
      end
    end
  end

  always_comb begin
    for (int group = 0; group < GROUP_COUNT; group++) begin
      group_select[group] = update_valid && (update_group == 6'(group));
    end
  end

  always_ff @(posedge clk) begin
    for (int entry = 0; entry < LABEL_DEPTH; entry++) begin
      if (clear) begin
        vertex_flag[entry] <= 1'b0;
      end else if (group_select[entry / 4]) begin
        vertex_flag[entry] <= vertex[entry % 4];
      end else if (member_hit[entry]) begin
        vertex_flag[entry] <= 1'b1;
      end
    end
  end

endmodule
