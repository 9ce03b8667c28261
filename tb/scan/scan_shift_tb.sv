// ============================================================================
// scan_shift_tb.sv: scan shift through every chain of the netlist
// ============================================================================

`timescale 1ns / 1ps

module scan_shift_tb;

  localparam int CHAINS     = 16;
  localparam int MAX_LENGTH = 1024;
  localparam int PERIOD_NS  = 10;

  // Design ports
  logic        clk;
  logic        rst_n;
  logic        track_valid;
  logic        track_ready;
  logic [95:0] track_data;
  logic        track_start;
  logic        track_end;
  logic        result_valid;
  logic        result_ready;
  logic [63:0] result_data;
  logic        cfg_clk;
  logic        cfg_rst_n;
  logic        cfg_req;
  logic        cfg_write;
  logic [15:0] cfg_addr;
  logic [31:0] cfg_wdata;
  logic        cfg_ack;
  logic [31:0] cfg_rdata;
  logic        test_mode;
  logic        scan_en;
  logic [15:0] scan_in;
  logic [15:0] scan_out;

  vertex_grouper dut (.*);

  // Expected chain lengths, one line per chain
  int expected [CHAINS];
  int longest;

  // Pattern in and response out, by cycle
  logic [CHAINS-1:0] pattern  [2 * MAX_LENGTH + 16];
  logic [CHAINS-1:0] response [2 * MAX_LENGTH + 16];

  int cycles;
  int failures;
  int measured;
  int seed;
  string lengths_file;

  // Both clocks run the shift at 100 MHz, in phase
  initial begin
    clk = 1'b0;
    forever #(PERIOD_NS / 2.0) clk = !clk;
  end
  assign cfg_clk = clk;

  // A chain of n flip-flops passes its input n cycles later, inverted once
  // for each flip-flop, because the scan flip-flops have only an inverted output
  function automatic bit reproduces(int chain, int delay);
    for (int cycle = delay; cycle < cycles; cycle++) begin
      if (response[cycle][chain] !== (pattern[cycle - delay][chain] ^ delay[0])) begin
        return 0;
      end
    end
    return 1;
  endfunction

  initial begin
    int handle;

    if (!$value$plusargs("lengths=%s", lengths_file)) begin
      $fatal(1, "scan_shift_tb: +lengths=FILE is required");
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    handle = $fopen(lengths_file, "r");
    if (handle == 0) begin
      $fatal(1, "scan_shift_tb: cannot read %s", lengths_file);
    end
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if ($fscanf(handle, "%d", expected[chain]) != 1) begin
        $fatal(1, "scan_shift_tb: %s has no length for chain %0d", lengths_file, chain);
      end
      if (expected[chain] > longest) begin
        longest = expected[chain];
      end
    end
    $fclose(handle);
    if (longest > MAX_LENGTH) begin
      $fatal(1, "scan_shift_tb: chains longer than %0d", MAX_LENGTH);
    end

    // Shift mode, resets released, functional inputs still
    test_mode    = 1'b1;
    scan_en      = 1'b1;
    rst_n        = 1'b1;
    cfg_rst_n    = 1'b1;
    track_valid  = 1'b0;
    track_data   = '0;
    track_start  = 1'b0;
    track_end    = 1'b0;
    result_ready = 1'b0;
    cfg_req      = 1'b0;
    cfg_write    = 1'b0;
    cfg_addr     = '0;
    cfg_wdata    = '0;
    scan_in      = '0;

    // Random pattern in, response sampled before each rising edge
    cycles = 2 * longest + 16;
    for (int cycle = 0; cycle < cycles; cycle++) begin
      pattern[cycle] = $random(seed);
    end
    @(posedge clk);
    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(negedge clk);
      response[cycle] = scan_out;
      scan_in         = pattern[cycle];
    end

    // Each chain's delay is the first that reproduces the pattern
    failures = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      measured = 0;
      for (int delay = 1; delay <= longest + 8 && measured == 0; delay++) begin
        if (reproduces(chain, delay)) begin
          measured = delay;
        end
      end
      if (measured == expected[chain]) begin
        $display("scan chain %2d: length %4d, pattern out as in, pass", chain, measured);
      end else if (measured == 0) begin
        $display("scan chain %2d: expected length %4d, pattern never seen at scan_out, FAIL",
                 chain, expected[chain]);
        failures++;
      end else begin
        $display("scan chain %2d: expected length %4d, measured %4d, FAIL",
                 chain, expected[chain], measured);
        failures++;
      end
    end

    if (failures == 0) begin
      $display("scan shift: PASS, %0d chains, %0d cycles", CHAINS, cycles);
    end else begin
      $display("scan shift: FAIL, %0d of %0d chains", failures, CHAINS);
    end
    $finish;
  end

endmodule
