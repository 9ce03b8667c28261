// ============================================================================
// association.sv: vertex codes, track write-back and vertex sums
// ============================================================================

module association #(
  parameter int LABEL_DEPTH = 256
) (
  input  logic                   clk,
  input  logic                   reset,
  input  logic                   start,
  input  logic [8:0]             track_count,
  input  logic [7:0]             vertex_total,
  input  logic [LABEL_DEPTH-1:0] vertex_flag,
  input  logic [7:0]             label_read,
  input  logic [7:0]             root_read,
  output logic                   active,
  output logic [7:0]             label_address_next,
  output logic [7:0]             root_address_next,
  output logic [1:0]             track_ce,
  output logic [1:0]             track_we,
  output logic [1:0][6:0]        track_addr,
  output logic [1:0][63:0]       track_wdata,
  input  logic [1:0][63:0]       track_rdata,
  output logic                   acc_claim,
  input  logic                   acc_granted,
  output logic                   acc_ren,
  output logic [5:0]             acc_raddr,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [63:0]            sum_z_rdata,
  input  logic [63:0]            sum_t_rdata,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic                   acc_wen,
  output logic [5:0]             acc_waddr,
  output logic [63:0]            sum_z_wdata,
  output logic [63:0]            sum_t_wdata,
  output logic                   acc_done
);

  logic               waiting;
  logic               granted;
  logic               next_issue_valid;
  logic [7:0]         next_position;

  logic               issue_valid;
  logic [7:0]         issue_position;
  logic               issue_final;
  logic               own_flag;

  logic               link_valid;
  logic [7:0]         link_position;
  logic               link_final;
  logic [7:0]         link_label;
  logic               link_own_flag;

  logic               code_valid;
  logic [7:0]         code_position;
  logic               code_final;
  logic [7:0]         code_label;
  logic               code_own_flag;
  logic [7:0]         code_root_label;
  logic               code_root_flag;
  logic [47:0]        code_word;
  logic [7:0]         ordinal;
  logic [7:0]         vertex_number;
  logic               vertex_valid;
  logic               previous_hit;
  logic               second_hit;

  logic               write_valid;
  logic [7:0]         write_position;
  logic               write_final;
  logic [6:0]         write_code;
  logic [47:0]        write_word;
  logic               update_valid;
  logic [5:0]         update_vertex;
  logic               update_previous_hit;
  logic               update_second_hit;
  logic [63:0]        seen;
  logic [7:0]         weight;
  logic signed [11:0] track_z0;
  logic signed [9:0]  track_time;
  logic signed [20:0] product_z;
  logic signed [18:0] product_t;

  logic               sum_valid;
  logic [5:0]         sum_vertex;
  logic               sum_final;
  logic               sum_first;
  logic               sum_previous_hit;
  logic               sum_second_hit;
  logic [7:0]         sum_weight;
  logic signed [20:0] sum_product_z;
  logic signed [18:0] sum_product_t;
  logic [8:0]         base_count;
  logic [15:0]        base_weight;
  logic signed [27:0] base_z;
  logic signed [25:0] base_t;

  logic [8:0]         store_count;
  logic [15:0]        store_weight;
  logic signed [27:0] store_z;
  logic signed [25:0] store_t;
  logic [8:0]         older_count;
  logic [15:0]        older_weight;
  logic signed [27:0] older_z;
  logic signed [25:0] older_t;

  // ==========================================================================
  // Claim and track sequence
  // ==========================================================================

  assign granted = waiting && acc_granted;

  always_ff @(posedge clk) begin
    if (reset) begin
      acc_claim <= 1'b0;
      waiting   <= 1'b0;
    end else begin
      if (start) begin
        acc_claim <= 1'b1;
        waiting   <= 1'b1;
      end else begin
        if (acc_done) begin
          acc_claim <= 1'b0;
        end
        if (acc_granted) begin
          waiting <= 1'b0;
        end
      end
    end
  end

  assign active = acc_claim;

  always_comb begin
    if (granted) begin
      next_issue_valid = (track_count != 9'd0);
      next_position    = 8'd0;
    end else begin
      next_issue_valid = issue_valid && !issue_final;
      next_position    = issue_position + 8'd1;
    end
  end

  // ==========================================================================
  // Issue: own label and track word
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (reset) begin
      issue_valid <= 1'b0;
    end else begin
      issue_valid <= next_issue_valid;
    end
  end

  always_ff @(posedge clk) begin
    issue_position <= next_position;
    issue_final    <= (next_position == 8'(track_count - 9'd1));
  end

  assign label_address_next = next_position;
  assign own_flag           = vertex_flag[issue_position];

  // ==========================================================================
  // Link: label of the label
  // ==========================================================================

  assign root_address_next = label_read;

  always_ff @(posedge clk) begin
    if (reset) begin
      link_valid <= 1'b0;
      link_final <= 1'b0;
    end else begin
      link_valid <= issue_valid;
      link_final <= issue_valid && issue_final;
    end
  end

  always_ff @(posedge clk) begin
    link_position <= issue_position;
    link_label    <= label_read;
    link_own_flag <= own_flag;
  end

  // ==========================================================================
  // Code: vertex number of the track
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (reset) begin
      code_valid <= 1'b0;
      code_final <= 1'b0;
    end else begin
      code_valid <= link_valid;
      code_final <= link_final;
    end
  end

  always_ff @(posedge clk) begin
    code_position   <= link_position;
    code_label      <= link_label;
    code_own_flag   <= link_own_flag;
    code_root_label <= root_read;
    code_root_flag  <= vertex_flag[link_label];
    code_word       <= track_rdata[link_position[0]][47:0];
  end

  // A vertex root's entry holds its descending ordinal, so the vertex number
  // counts down from the last ordinal.
  assign ordinal       = code_own_flag ? code_label : code_root_label;
  assign vertex_number = vertex_total - 8'd1 - ordinal;
  assign vertex_valid  = code_valid && (code_own_flag || code_root_flag) && (vertex_number < 8'd64);

  // Same vertex as the two tracks ahead
  assign previous_hit = vertex_valid && update_valid && (update_vertex == vertex_number[5:0]);
  assign second_hit   = vertex_valid && sum_valid && (sum_vertex == vertex_number[5:0]);

  // ==========================================================================
  // Write: track write-back and sum read
  // ==========================================================================

  // The write-back trails the read of its track by three cycles, so the read
  // in the same cycle is always in the other buffer.
  always_ff @(posedge clk) begin
    if (reset) begin
      write_valid  <= 1'b0;
      write_final  <= 1'b0;
      update_valid <= 1'b0;
      acc_ren      <= 1'b0;
    end else begin
      write_valid  <= code_valid;
      write_final  <= code_final;
      update_valid <= vertex_valid;
      acc_ren      <= vertex_valid && !second_hit;
    end
  end

  always_ff @(posedge clk) begin
    write_position      <= code_position;
    write_code          <= vertex_valid ? vertex_number[6:0] : 7'h7F;
    write_word          <= code_word;
    update_vertex       <= vertex_number[5:0];
    update_previous_hit <= previous_hit;
    update_second_hit   <= second_hit;
  end

  assign acc_raddr = update_vertex;

  // One port per buffer: the issue read and the write-back share it
  always_comb begin
    for (int buffer = 0; buffer < 2; buffer++) begin
      track_we[buffer]    = write_valid && (write_position[0] == 1'(buffer));
      track_ce[buffer]    = track_we[buffer] || (issue_valid && (issue_position[0] == 1'(buffer)));
      track_addr[buffer]  = track_we[buffer] ? write_position[7:1] : issue_position[7:1];
      track_wdata[buffer] = {9'd0, write_code, write_word};
    end
  end

  // First-update flags, cleared on the hand-over
  always_ff @(posedge clk) begin
    if (granted) begin
      seen <= '0;
    end else if (update_valid) begin
      seen[update_vertex] <= 1'b1;
    end
  end

  // Track contributions
  assign weight     = write_word[19:12];
  assign track_z0   = write_word[47:36];
  assign track_time = write_word[35:26];
  assign product_z  = signed'({1'b0, weight}) * track_z0;
  assign product_t  = signed'({1'b0, weight}) * track_time;

  // ==========================================================================
  // Sum: read-modify-write with forwarding
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (reset) begin
      sum_valid <= 1'b0;
      sum_final <= 1'b0;
    end else begin
      sum_valid <= update_valid;
      sum_final <= write_final;
    end
  end

  always_ff @(posedge clk) begin
    sum_vertex       <= update_vertex;
    sum_first        <= !seen[update_vertex];
    sum_previous_hit <= update_previous_hit;
    sum_second_hit   <= update_second_hit;
    sum_weight       <= weight;
    sum_product_z    <= product_z;
    sum_product_t    <= product_t;
  end

  // The memory holds a vertex's sum from three tracks back; the two tracks
  // ahead are still in flight and come from the registers instead.
  always_comb begin
    if (sum_first) begin
      base_count  = 9'd0;
      base_weight = 16'd0;
      base_z      = 28'sd0;
      base_t      = 26'sd0;
    end else if (sum_previous_hit) begin
      base_count  = store_count;
      base_weight = store_weight;
      base_z      = store_z;
      base_t      = store_t;
    end else if (sum_second_hit) begin
      base_count  = older_count;
      base_weight = older_weight;
      base_z      = older_z;
      base_t      = older_t;
    end else begin
      base_count  = sum_z_rdata[52:44];
      base_weight = sum_z_rdata[15:0];
      base_z      = sum_z_rdata[43:16];
      base_t      = sum_t_rdata[25:0];
    end
  end

  // ==========================================================================
  // Store: sum write
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (reset) begin
      acc_wen  <= 1'b0;
      acc_done <= 1'b0;
    end else begin
      acc_wen  <= sum_valid;
      acc_done <= sum_final || (granted && (track_count == 9'd0));
    end
  end

  always_ff @(posedge clk) begin
    acc_waddr    <= sum_vertex;
    store_count  <= base_count + 9'd1;
    store_weight <= base_weight + 16'(sum_weight);
    store_z      <= base_z + 28'(sum_product_z);
    store_t      <= base_t + 26'(sum_product_t);
    older_count  <= store_count;
    older_weight <= store_weight;
    older_z      <= store_z;
    older_t      <= store_t;
  end

  assign sum_z_wdata = {11'd0, store_count, store_z, store_weight};
  assign sum_t_wdata = {38'd0, store_t};

  // ==========================================================================
  // Checks
  // ==========================================================================

  accumulator_owner : assert property (@(posedge clk) disable iff (reset)
    (acc_ren || acc_wen) |-> (acc_claim && acc_granted));

  accumulator_address : assert property (@(posedge clk) disable iff (reset)
    (acc_ren && acc_wen) |-> (acc_raddr != acc_waddr));

  track_port : assert property (@(posedge clk) disable iff (reset)
    (write_valid && issue_valid) |-> (write_position[0] != issue_position[0]));

endmodule
