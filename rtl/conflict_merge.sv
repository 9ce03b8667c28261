// ============================================================================
// conflict_merge.sv: smallest label wins among the lanes' targets
// ============================================================================

module conflict_merge (
  input  logic [3:0]      candidate_valid,
  input  logic [3:0][7:0] candidate_target,
  input  logic [3:0][7:0] candidate_label,
  output logic [3:0]      survive,
  output logic [3:0][3:0] label_less
);

  logic [3:0] beaten;

  // Pairwise label order, also used by the lanes' forwarding
  always_comb begin
    label_less = '0;
    for (int lane = 0; lane < 4; lane++) begin
      for (int other = lane + 1; other < 4; other++) begin
        label_less[lane][other] = (candidate_label[lane] < candidate_label[other]);
        label_less[other][lane] = !label_less[lane][other] && (candidate_label[lane] != candidate_label[other]);
      end
    end
  end

  // Equal labels on one target both survive, and they write the same value
  always_comb begin
    beaten = '0;
    for (int lane = 0; lane < 4; lane++) begin
      for (int other = 0; other < 4; other++) begin
        if (other != lane) begin
          beaten[lane] = beaten[lane] | (candidate_valid[other] && (candidate_target[other] == candidate_target[lane]) && label_less[other][lane]);
        end
      end
    end
  end

  assign survive = candidate_valid & ~beaten;

endmodule
