// ============================================================================
// four_state_tb.sv: control outputs known after reset
// ============================================================================

`timescale 1ns/1ps

module four_state_tb;

  localparam realtime CLK_HALF_NS      = 0.5555;
  localparam realtime CFG_HALF_NS      = 5.0;
  localparam realtime CFG_PHASE_NS     = 3.37;
  localparam realtime RESET_NS         = 30.0;
  localparam int      CORE_SETTLE      = 56;
  localparam int      ACCESS_CYCLES    = 300;
  localparam int      RESULT_CYCLES    = 5000;
  localparam int      REPORT_LIMIT     = 10;
  localparam realtime WATCHDOG_NS      = 20000.0;

  // ==========================================================================
  // Ports and design
  // ==========================================================================

  logic         clk         = 1'b0;
  logic         rst_n       = 1'b0;
  logic         track_valid = 1'b0;
  logic         track_ready;
  logic [95:0]  track_data  = '0;
  logic         track_start = 1'b0;
  logic         track_end   = 1'b0;
  logic         result_valid;
  logic         result_ready = 1'b1;
  logic [63:0]  result_data;
  logic         cfg_clk     = 1'b0;
  logic         cfg_rst_n   = 1'b0;
  logic         cfg_req     = 1'b0;
  logic         cfg_write   = 1'b0;
  logic [15:0]  cfg_addr    = '0;
  logic [31:0]  cfg_wdata   = '0;
  logic         cfg_ack;
  logic [31:0]  cfg_rdata;
  logic [15:0]  scan_out;

  vertex_grouper dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .track_valid  (track_valid),
    .track_ready  (track_ready),
    .track_data   (track_data),
    .track_start  (track_start),
    .track_end    (track_end),
    .result_valid (result_valid),
    .result_ready (result_ready),
    .result_data  (result_data),
    .cfg_clk      (cfg_clk),
    .cfg_rst_n    (cfg_rst_n),
    .cfg_req      (cfg_req),
    .cfg_write    (cfg_write),
    .cfg_addr     (cfg_addr),
    .cfg_wdata    (cfg_wdata),
    .cfg_ack      (cfg_ack),
    .cfg_rdata    (cfg_rdata),
    .test_mode    (1'b0),
    .scan_en      (1'b0),
    .scan_in      (16'h0000),
    .scan_out     (scan_out)
  );

  always #(CLK_HALF_NS) clk = !clk;

  initial begin
    #(CFG_PHASE_NS);
    forever #(CFG_HALF_NS) cfg_clk = !cfg_clk;
  end

  // ==========================================================================
  // Checks
  // ==========================================================================

  int unknown_count = 0;
  bit checking      = 1'b0;

  task automatic report_unknown(input string name);
    unknown_count++;
    if (unknown_count <= REPORT_LIMIT)
      $display("FOUR-STATE ERROR at %0.3f ns: %s is unknown", $realtime, name);
  endtask

  always @(posedge clk) begin
    if (checking) begin
      if ($isunknown(track_ready))
        report_unknown("track_ready");
      if ($isunknown(result_valid))
        report_unknown("result_valid");
      if ($isunknown(scan_out))
        report_unknown("scan_out");
      if (result_valid === 1'b1 && $isunknown(result_data))
        report_unknown("result_data with result_valid");
    end
  end

  always @(posedge cfg_clk) begin
    if (checking) begin
      if ($isunknown(cfg_ack))
        report_unknown("cfg_ack");
      if (cfg_ack === 1'b1 && $isunknown(cfg_rdata))
        report_unknown("cfg_rdata with cfg_ack");
    end
  end

  // ==========================================================================
  // Stimulus
  // ==========================================================================

  int   words_received = 0;
  logic [31:0] id_value = '0;

  always @(posedge clk)
    if (result_valid === 1'b1 && result_ready)
      words_received++;

  // One read through the four-phase handshake
  task automatic read_id();
    int waited;
    @(posedge cfg_clk);
    cfg_addr  <= 16'h0000;
    cfg_write <= 1'b0;
    cfg_req   <= 1'b1;
    waited = 0;
    while (cfg_ack !== 1'b1 && waited < ACCESS_CYCLES) begin
      @(posedge cfg_clk);
      waited++;
    end
    id_value = cfg_rdata;
    cfg_req <= 1'b0;
    while (cfg_ack !== 1'b0 && waited < 2 * ACCESS_CYCLES) begin
      @(posedge cfg_clk);
      waited++;
    end
  endtask

  // An event of three tracks, the last slot empty
  task automatic send_beat(input logic start, input logic stop, input logic [47:0] slot0, input logic [47:0] slot1);
    int waited;
    @(posedge clk);
    track_valid <= 1'b1;
    track_start <= start;
    track_end   <= stop;
    track_data  <= {slot1, slot0};
    @(posedge clk);
    waited = 0;
    while (track_ready !== 1'b1 && waited < RESULT_CYCLES) begin
      @(posedge clk);
      waited++;
    end
    track_valid <= 1'b0;
  endtask

  initial begin : main
    int waited;

    // Both resets at their minimum length, from an unknown state
    #(RESET_NS);
    rst_n     = 1'b1;
    cfg_rst_n = 1'b1;

    // The core reset reaches the ports 48 cycles after its synchroniser
    #(CORE_SETTLE * 2 * CLK_HALF_NS - RESET_NS);
    checking = 1'b1;
    repeat (CORE_SETTLE) @(posedge clk);

    // A register read and an event, so that every output has moved
    read_id();
    send_beat(1'b1, 1'b0, {12'sd0, 10'sd0, 6'd2, 8'd10, 12'h001}, {12'sd1, 10'sd1, 6'd2, 8'd20, 12'h002});
    send_beat(1'b0, 1'b1, {12'sd2, 10'sd0, 6'd2, 8'd30, 12'h003}, {12'sd2, 10'sd0, 6'd2, 8'd30, 12'h003});
    waited = 0;
    while (words_received < 3 && waited < RESULT_CYCLES) begin
      @(posedge clk);
      waited++;
    end
    repeat (200) @(posedge clk);

    if (id_value !== 32'h5654_4701)
      $display("FOUR-STATE ERROR: ID read gave %h", id_value);
    if (words_received < 3)
      $display("FOUR-STATE ERROR: %0d result words received, 3 expected", words_received);
    if (unknown_count == 0 && id_value === 32'h5654_4701 && words_received >= 3) begin
      $display("FOUR-STATE PASS: control outputs known from %0d ns", $rtoi(CORE_SETTLE * 2 * CLK_HALF_NS));
      $finish;
    end
    $display("FOUR-STATE FAIL: %0d unknown output samples", unknown_count);
    $fatal(1);
  end

  initial begin : watchdog
    #(WATCHDOG_NS);
    $display("FOUR-STATE FAIL: watchdog at %0.0f ns, %0d unknown output samples", WATCHDOG_NS, unknown_count);
    $fatal(1);
  end

endmodule
