// ============================================================================
// vertex_grouper_tb.sv: self-checking top-level testbench
// ============================================================================

`timescale 1ns/1ps

module vertex_grouper_tb;

  // ==========================================================================
  // Bench constants
  // ==========================================================================

  localparam int      CASE_ENTRIES      = 8192;
  localparam int      MAX_EVENTS        = 128;
  localparam int      MAX_CONFIGS       = 16;
  localparam int      MAX_STARTS        = 256;
  localparam int      MAX_LOOSE         = 16;
  localparam int      REPORT_LIMIT      = 12;

  localparam realtime CFG_PERIOD_NS     = 10.0;
  localparam realtime CFG_PHASE_NS      = 3.37;
  localparam realtime RESET_MIN_NS      = 30.0;
  localparam realtime POWER_UP_NS       = 100.0;
  localparam int      CORE_RESET_DELAY  = 48;
  localparam int      RESET_SETTLE      = 8;
  localparam realtime ACK_BLOCK_NS      = 40.0;
  localparam int      ACCESS_CYCLES     = 300;
  localparam int      RESULT_TIMEOUT    = 20000;
  localparam int      QUIET_CYCLES      = 32;
  localparam int      TARGET_CYCLES     = 1080;

  // Case entry kinds
  localparam logic [3:0] KIND_HEADER     = 4'd0;
  localparam logic [3:0] KIND_BEAT       = 4'd1;
  localparam logic [3:0] KIND_WRITE      = 4'd2;
  localparam logic [3:0] KIND_IDLE       = 4'd3;
  localparam logic [3:0] KIND_LOOSE      = 4'd4;
  localparam logic [3:0] KIND_RESULT     = 4'd5;
  localparam logic [3:0] KIND_ALTERNATE  = 4'd6;
  localparam logic [3:0] KIND_REGISTER   = 4'd7;
  localparam logic [3:0] KIND_CHECKPOINT = 4'd8;
  localparam logic [3:0] KIND_END        = 4'd15;

  // Register map
  localparam logic [15:0] ADDRESS_ID            = 16'h0000;
  localparam logic [15:0] ADDRESS_TOLERANCE     = 16'h0004;
  localparam logic [15:0] ADDRESS_WINDOW        = 16'h0008;
  localparam logic [15:0] ADDRESS_STATUS        = 16'h000C;
  localparam logic [15:0] ADDRESS_EVENTS        = 16'h0010;
  localparam logic [15:0] ADDRESS_FRAMING       = 16'h0014;
  localparam logic [15:0] ADDRESS_NONCONVERGED  = 16'h0018;
  localparam logic [15:0] ADDRESS_OVERFLOWS     = 16'h001C;
  localparam logic [15:0] ADDRESS_SCRATCH       = 16'h0020;
  localparam logic [31:0] ID_VALUE              = 32'h5654_4701;
  localparam logic [31:0] TOLERANCE_RESET       = 32'd3;
  localparam logic [31:0] WINDOW_RESET          = 32'd16;

  // Association codes
  localparam logic [6:0]  CODE_NO_VERTEX        = 7'h7F;
  localparam logic [6:0]  CODE_PADDING          = 7'h7E;

  // Access outcomes
  localparam int ACCESS_BUSY      = 0;
  localparam int ACCESS_DONE      = 1;
  localparam int ACCESS_WITHDRAWN = 2;
  localparam int ACCESS_TIMED_OUT = 3;

  // Result port policies
  localparam int READY_ALWAYS = 0;
  localparam int READY_RANDOM = 1;
  localparam int READY_BURSTS = 2;

  // Reset selections
  localparam int RESET_CORE = 1;
  localparam int RESET_CFG  = 2;
  localparam int RESET_BOTH = 3;

  // ==========================================================================
  // Ports and design
  // ==========================================================================

  logic         clk;
  logic         rst_n;
  logic         track_valid;
  logic         track_ready;
  logic [95:0]  track_data;
  logic         track_start;
  logic         track_end;
  logic         result_valid;
  logic         result_ready;
  logic [63:0]  result_data;
  logic         cfg_clk;
  logic         cfg_rst_n;
  logic         cfg_req;
  logic         cfg_write;
  logic [15:0]  cfg_addr;
  logic [31:0]  cfg_wdata;
  logic         cfg_ack;
  logic [31:0]  cfg_rdata;
  logic         test_mode;
  logic         scan_en;
  logic [15:0]  scan_in;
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
    .test_mode    (test_mode),
    .scan_en      (scan_en),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );

  initial test_mode = 1'b0;
  assign scan_en   = 1'b0;
  assign scan_in   = 16'h0000;

  // ==========================================================================
  // Clocks
  // ==========================================================================

  real     period_ns     = 1.111;
  realtime clk_period_ns = 1.111;

  initial begin : core_clock
    int period_ps;
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 1.111;
    period_ps     = $rtoi(period_ns * 1000.0 + 0.5);
    clk_period_ns = real'(period_ps) / 1000.0;
    clk           = 1'b0;
    forever begin
      #(real'(period_ps / 2) / 1000.0);
      clk = 1'b1;
      #(real'(period_ps - period_ps / 2) / 1000.0);
      clk = 1'b0;
    end
  end

  // The register clock runs at a phase that no core edge shares
  initial begin : register_clock
    cfg_clk = 1'b0;
    #(CFG_PHASE_NS);
    forever begin
      cfg_clk = 1'b1;
      #(CFG_PERIOD_NS / 2.0);
      cfg_clk = 1'b0;
      #(CFG_PERIOD_NS / 2.0);
    end
  end

  // ==========================================================================
  // Errors and end of run
  // ==========================================================================

  int    error_count  = 0;
  int    errors_shown = 0;
  string test_name    = "";

  function automatic string now_text();
    return $sformatf("%0.3f ns", $realtime);
  endfunction

  // Each case prints its first errors
  function automatic void report_error(string text);
    error_count++;
    errors_shown++;
    if (errors_shown <= REPORT_LIMIT)
      $display("BENCH ERROR at %s: %s", now_text(), text);
    else if (errors_shown == REPORT_LIMIT + 1)
      $display("BENCH ERROR: further errors are counted only");
  endfunction

  function automatic void finish_run();
    if (error_count == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors in test=%s", error_count, test_name);
    end
    $finish;
  endfunction

  // ==========================================================================
  // Case memory
  // ==========================================================================

  logic [127:0] case_memory [CASE_ENTRIES];
  string        case_name;
  int           case_depth;
  int           stimulus_count;
  int           result_count;
  int           config_count;
  int           event_count;
  int           alt_first [MAX_EVENTS][MAX_CONFIGS];
  int           alt_words [MAX_EVENTS][MAX_CONFIGS];

  function automatic logic [3:0] entry_kind(int index);
    return case_memory[index][127:124];
  endfunction

  function automatic logic [63:0] alt_word(int event_number, int config_number, int position);
    return case_memory[alt_first[event_number][config_number] + position][63:0];
  endfunction

  task automatic load_case(string name);
    logic [127:0] header;
    logic [63:0]  word;
    int           index;
    int           words;
    int           event_number;
    int           config_number;

    case_name    = name;
    errors_shown = 0;
    for (int entry = 0; entry < CASE_ENTRIES; entry++)
      case_memory[entry] = {KIND_END, 124'h0};
    $readmemh({"tests/cases/", name, ".hex"}, case_memory);

    // Header
    header = case_memory[0];
    if (header[127:124] != KIND_HEADER || header[119:104] != 16'h5647 || header[103:96] != 8'd1) begin
      report_error($sformatf("case %s: missing or unknown header", name));
      finish_run();
    end
    case_depth     = int'(header[95:80]);
    stimulus_count = int'(header[79:64]);
    result_count   = int'(header[63:48]);
    config_count   = int'(header[47:40]);
    event_count    = int'(header[39:24]);
    if (event_count > MAX_EVENTS || config_count > MAX_CONFIGS || config_count == 0
        || entry_kind(1 + stimulus_count + result_count) != KIND_END) begin
      report_error($sformatf("case %s: counts do not fit the bench", name));
      finish_run();
    end

    // Result index: single streams split at their headers
    for (int event_index = 0; event_index < MAX_EVENTS; event_index++)
      for (int config_index = 0; config_index < MAX_CONFIGS; config_index++) begin
        alt_first[event_index][config_index] = 0;
        alt_words[event_index][config_index] = 0;
      end
    index        = 1 + stimulus_count;
    event_number = 0;
    while (index < 1 + stimulus_count + result_count) begin
      word = case_memory[index][63:0];
      if (entry_kind(index) == KIND_RESULT) begin
        if (word[63:62] != 2'b01 || event_number >= event_count) begin
          report_error($sformatf("case %s: result entry %0d is not a header", name, index));
          finish_run();
        end
        words = 1 + int'(word[30:24]) + (int'(word[61:53]) + 7) / 8;
        alt_first[event_number][0] = index;
        alt_words[event_number][0] = words;
        event_number++;
        index += words;
      end else if (entry_kind(index) == KIND_ALTERNATE) begin
        event_number  = int'(case_memory[index][111:96]);
        config_number = int'(case_memory[index][119:112]);
        if (alt_words[event_number][config_number] == 0)
          alt_first[event_number][config_number] = index;
        alt_words[event_number][config_number]++;
        index++;
      end else begin
        report_error($sformatf("case %s: unexpected entry %0d in the results", name, index));
        finish_run();
      end
    end
    $display("BENCH INFO: case %s, %0d events, %0d configurations, LABEL_DEPTH %0d",
             name, event_count, config_count, case_depth);
  endtask

  // ==========================================================================
  // Reset pins and the windows they define
  // ==========================================================================

  realtime core_fall_time = 0.0;
  realtime core_rise_time = -1.0;
  realtime cfg_fall_time  = 0.0;
  realtime cfg_rise_time  = -1.0;

  // Both resets are asserted from the first instant
  initial begin
    rst_n     = 1'b0;
    cfg_rst_n = 1'b0;
  end

  task automatic pulse_reset(int selection, realtime length_ns);
    if (selection[0]) begin
      rst_n          = 1'b0;
      core_fall_time = $realtime;
    end
    if (selection[1]) begin
      cfg_rst_n     = 1'b0;
      cfg_fall_time = $realtime;
    end
    #(length_ns);
    if (selection[0]) begin
      rst_n          = 1'b1;
      core_rise_time = $realtime;
    end
    if (selection[1]) begin
      cfg_rst_n     = 1'b1;
      cfg_rise_time = $realtime;
    end
  endtask

  function automatic bit core_released();
    return core_rise_time > core_fall_time;
  endfunction

  // The core is surely in reset: its port handshakes must be low
  function automatic bit core_reset_window(realtime time_ns);
    return time_ns >= core_fall_time + (CORE_RESET_DELAY + RESET_SETTLE) * clk_period_ns
        && (!core_released() || time_ns <= core_rise_time + CORE_RESET_DELAY * clk_period_ns);
  endfunction

  // The core may be entering or leaving reset
  function automatic bit core_reset_nearby(realtime time_ns);
    return time_ns >= core_fall_time
        && (!core_released() || time_ns <= core_rise_time + (CORE_RESET_DELAY + RESET_SETTLE) * clk_period_ns);
  endfunction

  // The register domain has seen the core reset and must hold cfg_ack low
  function automatic bit core_blocks_ack(realtime time_ns);
    return time_ns >= core_fall_time + ACK_BLOCK_NS
        && (!core_released() || time_ns <= core_rise_time + CORE_RESET_DELAY * clk_period_ns);
  endfunction

  function automatic bit cfg_reset_window(realtime time_ns);
    return time_ns >= cfg_fall_time + RESET_MIN_NS
        && (cfg_rise_time <= cfg_fall_time || time_ns <= cfg_rise_time + CFG_PERIOD_NS);
  endfunction

  function automatic bit cfg_reset_nearby(realtime time_ns);
    return time_ns >= cfg_fall_time
        && (cfg_rise_time <= cfg_fall_time || time_ns <= cfg_rise_time + 3 * CFG_PERIOD_NS);
  endfunction

  // ==========================================================================
  // Track port
  // ==========================================================================

  int      beat_next         = 0;
  int      beat_stop         = 0;
  int      gap_percent       = 0;
  int      gap_longest       = 1;
  int      gap_left          = 0;
  longint  clk_cycles        = 0;
  int      beats_taken       = 0;
  int      beats_discarded   = 0;
  int      start_count       = 0;
  realtime last_start_time   = -1.0e6;
  realtime start_time  [MAX_STARTS];
  longint  start_cycle [MAX_STARTS];
  bit      ports_armed       = 1'b0;

  initial begin
    track_valid = 1'b0;
    track_data  = '0;
    track_start = 1'b0;
    track_end   = 1'b0;
  end

  always @(posedge clk) begin : track_port
    logic [127:0] beat;

    clk_cycles = clk_cycles + 1;

    // Beat taken at this edge
    if (track_valid && track_ready && ports_armed) begin
      beat = case_memory[beat_next];
      if (beat[97]) begin
        if (start_count < MAX_STARTS) begin
          start_time[start_count]  = $realtime;
          start_cycle[start_count] = clk_cycles;
        end
        start_count++;
        last_start_time = $realtime;
      end
      beats_taken++;
      if (core_released() && $realtime > core_rise_time
          && $realtime < core_fall_time + (CORE_RESET_DELAY + RESET_SETTLE) * clk_period_ns)
        beats_discarded++;
      beat_next++;
      if (gap_percent > 0 && $urandom_range(99) < gap_percent)
        gap_left = $urandom_range(gap_longest, 1);
    end

    // No beat may be taken while the core is in reset
    if (ports_armed && core_reset_window($realtime) && track_ready)
      report_error("track_ready high while the core is in reset");

    // Next beat, or noise on the data lines
    if (ports_armed && beat_next < beat_stop && gap_left == 0) begin
      beat = case_memory[beat_next];
      track_valid <= 1'b1;
      track_data  <= beat[95:0];
      track_start <= beat[97];
      track_end   <= beat[96];
    end else begin
      track_valid <= 1'b0;
      track_data  <= {$urandom, $urandom, $urandom};
      track_start <= 1'($urandom);
      track_end   <= 1'($urandom);
      if (gap_left > 0)
        gap_left--;
    end
  end

  // ==========================================================================
  // Result port
  // ==========================================================================

  int      ready_mode         = READY_ALWAYS;
  int      ready_percent      = 100;
  int      ready_run          = 0;
  bit      ready_level        = 1'b1;
  int      expect_event       = 0;
  int      word_position      = 0;
  int      config_floor       = 0;
  int      words_checked      = 0;
  int      events_checked     = 0;
  int      events_seen        = 0;
  int      nonconverged_seen  = 0;
  int      overflow_seen      = 0;
  bit      result_held        = 1'b0;
  logic [63:0] result_held_data = '0;
  longint  header_cycle [MAX_EVENTS];
  longint  final_cycle  [MAX_EVENTS];
  logic [MAX_CONFIGS-1:0] candidates = '0;

  // Event being received
  int       stream_tracks     = 0;
  int       stream_vertices   = 0;
  bit       event_no_vertex   = 1'b0;
  bit [1:0] event_padding     = '0;

  // Padding cases reached, by empty positions in the last word and by beat half
  bit [7:0] empty_counts_seen = '0;
  bit [1:0] padding_halves    = '0;
  bit       whole_word_seen   = 1'b0;
  bit       full_depth_seen   = 1'b0;

  // Writes under load: request and acknowledge times
  int      loose_issued = 0;
  int      loose_served = 0;
  int      loose_active = -1;
  realtime loose_request_time [MAX_LOOSE];
  realtime loose_ack_time     [MAX_LOOSE];
  realtime round_trip_ns      = 60.0;

  initial result_ready = 1'b0;

  function automatic int lowest_candidate(logic [MAX_CONFIGS-1:0] mask);
    for (int config_index = 0; config_index < MAX_CONFIGS; config_index++)
      if (mask[config_index])
        return config_index;
    return 0;
  endfunction

  // Configurations an event may take: a write acknowledged before the start beat applies, and one
  // requested after it does not
  function automatic logic [MAX_CONFIGS-1:0] admissible_configs(int event_number);
    logic [MAX_CONFIGS-1:0] mask;
    realtime                start;
    int                     lowest;
    int                     highest;

    if (config_count == 1)
      return 1;
    if (event_number >= start_count || event_number >= MAX_STARTS) begin
      report_error($sformatf("event %0d sent results before its start beat was taken", event_number));
      return '1;
    end
    start   = start_time[event_number];
    lowest  = 0;
    highest = 0;
    for (int write = 0; write < loose_issued && write < MAX_LOOSE; write++) begin
      if (loose_ack_time[write] < start)
        lowest = write + 1;
      if (loose_request_time[write] <= start)
        highest = write + 1;
    end
    if (lowest < config_floor)
      lowest = config_floor;
    mask = '0;
    for (int config_index = lowest; config_index <= highest && config_index < config_count; config_index++)
      mask[config_index] = 1'b1;
    if (mask == '0)
      report_error($sformatf("event %0d: no configuration is admissible (writes %0d to %0d)",
                             event_number, lowest, highest));
    return mask;
  endfunction

  // Association word fields and codes
  function automatic void check_association_word(logic [63:0] word, int word_number);
    int         track;
    logic [6:0] code;

    if (word[63:62] != 2'b11 || int'(word[61:57]) != word_number || word[56] != 1'b0)
      report_error($sformatf("event %0d association word %0d: type, word number or reserved bit wrong in %016x",
                             expect_event, word_number, word));
    for (int slot = 0; slot < 8; slot++) begin
      track = 8 * word_number + slot;
      code  = word[7 * slot +: 7];
      if (track >= stream_tracks) begin
        if (code != CODE_PADDING)
          report_error($sformatf("event %0d association word %0d: position %0d, at or beyond track_count %0d, has code %02x, expected padding %02x",
                                 expect_event, word_number, track, stream_tracks, code, CODE_PADDING));
        else
          event_padding[slot % 2] = 1'b1;
      end else if (code == CODE_NO_VERTEX) begin
        event_no_vertex = 1'b1;
      end else if (int'(code) >= stream_vertices) begin
        report_error($sformatf("event %0d association word %0d: track %0d has code %02x, outside its %0d vertices",
                               expect_event, word_number, track, code, stream_vertices));
      end
    end
  endfunction

  function automatic void note_padding();
    int empty;
    empty = (8 - stream_tracks % 8) % 8;
    if (event_no_vertex && empty > 0 && event_padding != '0) begin
      empty_counts_seen[empty] = 1'b1;
      padding_halves          |= event_padding;
    end
    if (event_no_vertex && stream_tracks > 0 && empty == 0)
      whole_word_seen = 1'b1;
    if (stream_tracks == case_depth)
      full_depth_seen = 1'b1;
  endfunction

  task automatic check_result_word(logic [63:0] word);
    logic [MAX_CONFIGS-1:0] matched;
    int                     first;

    if (expect_event >= event_count) begin
      report_error($sformatf("unexpected result word %016x after the last event", word));
      return;
    end

    // Header: counts for the registers and the admissible configurations
    if (word_position == 0) begin
      candidates = admissible_configs(expect_event);
      if (candidates == '0)
        candidates = 1;
      header_cycle[expect_event] = clk_cycles;
      events_seen++;
      if (word[19])
        nonconverged_seen++;
      if (word[21] || word[20] || word[17])
        overflow_seen++;
      stream_tracks   = int'(word[61:53]);
      stream_vertices = int'(word[30:24]);
      event_no_vertex = 1'b0;
      event_padding   = '0;
    end else if (word_position > stream_vertices) begin
      check_association_word(word, word_position - 1 - stream_vertices);
    end

    matched = '0;
    for (int config_index = 0; config_index < config_count; config_index++)
      if (candidates[config_index] && word_position < alt_words[expect_event][config_index]
          && alt_word(expect_event, config_index, word_position) == word)
        matched[config_index] = 1'b1;

    first = lowest_candidate(candidates);
    if (matched == '0)
      report_error($sformatf("event %0d word %0d: got %016x, expected %016x%s", expect_event, word_position,
                             word, alt_word(expect_event, first, word_position),
                             config_count > 1 ? $sformatf(" (configuration %0d)", first) : ""));
    else
      candidates = matched;

    words_checked++;
    word_position++;
    first = lowest_candidate(candidates);
    if (word_position >= alt_words[expect_event][first]) begin
      note_padding();
      final_cycle[expect_event] = clk_cycles;
      if (first > config_floor)
        config_floor = first;
      events_checked++;
      expect_event++;
      word_position = 0;
    end
  endtask

  always @(posedge clk) begin : result_port

    // Word taken at this edge
    if (ports_armed && result_valid && result_ready)
      check_result_word(result_data);

    // A stalled word stays valid and unchanged
    if (ports_armed && result_held && !core_reset_nearby($realtime)) begin
      if (!result_valid)
        report_error("result_valid fell before its word was taken");
      else if (result_data != result_held_data)
        report_error($sformatf("result_data changed from %016x to %016x while stalled", result_held_data, result_data));
    end
    result_held      = result_valid && !result_ready;
    result_held_data = result_data;

    if (ports_armed && core_reset_window($realtime) && result_valid)
      report_error("result_valid high while the core is in reset");

    // Ready for the next cycle
    case (ready_mode)
      READY_ALWAYS: ready_level = 1'b1;
      READY_RANDOM: ready_level = $urandom_range(99) < ready_percent;
      default: begin
        if (ready_run == 0) begin
          ready_level = !ready_level;
          ready_run   = ready_level ? $urandom_range(40, 1) : $urandom_range(160, 1);
        end
        ready_run--;
      end
    endcase
    result_ready <= ready_level;
  end

  // ==========================================================================
  // Register port master
  // ==========================================================================

  localparam int MASTER_IDLE    = 0;
  localparam int MASTER_REQUEST = 1;
  localparam int MASTER_RELEASE = 2;

  int          master_state        = MASTER_IDLE;
  bit          master_go           = 1'b0;
  bit          master_write        = 1'b0;
  logic [15:0] master_address      = '0;
  logic [31:0] master_wdata        = '0;
  logic [31:0] master_rdata        = '0;
  int          master_result       = ACCESS_DONE;
  realtime     master_request_time = 0.0;
  realtime     master_ack_time     = 0.0;
  bit          cfg_lock            = 1'b0;
  int          accesses_done       = 0;

  initial begin
    cfg_req   = 1'b0;
    cfg_write = 1'b0;
    cfg_addr  = '0;
    cfg_wdata = '0;
  end

  // The master shares cfg_rst_n, so a register-domain reset withdraws its request
  always @(posedge cfg_clk or negedge cfg_rst_n) begin : register_master
    if (!cfg_rst_n) begin
      if (master_state != MASTER_IDLE || master_go)
        master_result = ACCESS_WITHDRAWN;
      master_state = MASTER_IDLE;
      master_go    = 1'b0;
      cfg_req     <= 1'b0;
    end else begin
      case (master_state)
        MASTER_IDLE: begin
          if (master_go) begin
            master_go           = 1'b0;
            cfg_req            <= 1'b1;
            cfg_write          <= master_write;
            cfg_addr           <= master_address;
            cfg_wdata          <= master_wdata;
            master_request_time = $realtime;
            if (loose_active >= 0)
              loose_request_time[loose_active] = $realtime;
            master_state        = MASTER_REQUEST;
          end else begin
            cfg_req   <= 1'b0;
            cfg_write <= 1'($urandom);
            cfg_addr  <= 16'($urandom);
            cfg_wdata <= $urandom;
          end
        end
        MASTER_REQUEST: begin
          if (cfg_ack) begin
            if (master_write && cfg_rdata != 32'h0)
              report_error($sformatf("cfg_rdata %08x with the acknowledge of a write", cfg_rdata));
            master_rdata    = cfg_rdata;
            master_ack_time = $realtime - CFG_PERIOD_NS;
            if (loose_active >= 0)
              loose_ack_time[loose_active] = master_ack_time;
            cfg_req        <= 1'b0;
            master_state    = MASTER_RELEASE;
          end
        end
        default: begin
          if (!cfg_ack) begin
            master_state  = MASTER_IDLE;
            master_result = ACCESS_DONE;
          end
        end
      endcase
    end
  end

  // ==========================================================================
  // Register port checks
  // ==========================================================================

  bit      cfg_armed         = 1'b0;
  bit      ack_previous      = 1'b0;
  bit      request_previous  = 1'b0;
  int      release_edges     = 0;

  always @(posedge cfg_clk) begin : register_monitor
    realtime rise_time;

    if (cfg_armed) begin

      // Rising edge of cfg_ack, which changed just after the previous edge
      if (cfg_ack && !ack_previous) begin
        rise_time = $realtime - CFG_PERIOD_NS;
        // The bench withdraws its request at the reset pin, before the port has seen the reset
        if (!request_previous && !cfg_reset_nearby(rise_time))
          report_error("cfg_ack rose with no request");
        if (core_blocks_ack(rise_time))
          report_error("cfg_ack rose while the core is in reset");
        if (cfg_reset_window(rise_time))
          report_error("cfg_ack rose while the register port is in reset");
      end

      if (cfg_ack && cfg_reset_window($realtime))
        report_error("cfg_ack high while the register port is in reset");

      // Four-phase order: cfg_ack holds while cfg_req does, and falls soon after it
      if (!cfg_ack && ack_previous && request_previous
          && !core_reset_nearby($realtime) && !cfg_reset_nearby($realtime))
        report_error("cfg_ack fell while cfg_req was high");
      release_edges = cfg_ack && !cfg_req ? release_edges + 1 : 0;
      if (release_edges == 4 && !cfg_reset_nearby($realtime))
        report_error("cfg_ack still high three edges after cfg_req was sampled low");
    end
    ack_previous     = cfg_ack;
    request_previous = cfg_req;
  end

  // ==========================================================================
  // Register accesses
  // ==========================================================================

  // Register values that the bench expects
  logic [31:0] shadow_tolerance   = TOLERANCE_RESET;
  logic [31:0] shadow_window      = WINDOW_RESET;
  logic [31:0] shadow_scratch     = '0;
  logic [31:0] scratch_other      = '0;
  logic [31:0] scratch_at_reset   = '0;
  bit          scratch_unsure     = 1'b0;
  bit          scratch_owned      = 1'b0;
  realtime     restart_time       = -1.0;

  // An access acknowledged after the last core reset fell was served after that reset ended
  function automatic bit after_core_reset(realtime ack_time);
    return core_fall_time <= ack_time - ACK_BLOCK_NS;
  endfunction

  // One access through the master: the result is done, withdrawn or timed out
  task automatic register_access(input bit write, input logic [15:0] address, input logic [31:0] wdata,
                                 output logic [31:0] rdata, output int result, input bit immediate = 1'b0);
    int waited;

    while (cfg_lock)
      @(negedge cfg_clk);
    cfg_lock = 1'b1;
    if (!immediate) begin
      if (!cfg_rst_n)
        @(posedge cfg_rst_n);
      @(negedge cfg_clk);
    end
    master_write   = write;
    master_address = address;
    master_wdata   = wdata;
    master_result  = ACCESS_BUSY;
    master_go      = 1'b1;

    waited = 0;
    while (master_result == ACCESS_BUSY && waited < ACCESS_CYCLES) begin
      @(negedge cfg_clk);
      waited++;
    end
    if (master_result == ACCESS_BUSY) begin
      report_error($sformatf("register %s of %04x not acknowledged in %0d cycles",
                             write ? "write" : "read", address, ACCESS_CYCLES));
      master_state  = MASTER_IDLE;
      master_go     = 1'b0;
      cfg_req       = 1'b0;
      master_result = ACCESS_TIMED_OUT;
    end
    rdata  = master_rdata;
    result = master_result;
    if (result == ACCESS_DONE)
      accesses_done++;
    cfg_lock = 1'b0;
  endtask

  function automatic void note_write(logic [15:0] address, logic [31:0] value);
    case (address)
      ADDRESS_TOLERANCE: shadow_tolerance = value & 32'h0000_00FF;
      ADDRESS_WINDOW:    shadow_window    = value & 32'h0000_07FF;
      ADDRESS_SCRATCH: begin
        shadow_scratch = value;
        scratch_unsure = 1'b0;
      end
      default: ;
    endcase
  endfunction

  // A write that a later core reset cleared leaves the reset value
  task automatic write_register(logic [15:0] address, logic [31:0] value, output int result);
    logic [31:0] unused;
    register_access(1'b1, address, value, unused, result);
    if (result == ACCESS_DONE && after_core_reset(master_ack_time))
      note_write(address, value);
  endtask

  task automatic write_checked(logic [15:0] address, logic [31:0] value);
    int result;
    write_register(address, value, result);
    if (result != ACCESS_DONE)
      report_error($sformatf("register write of %04x did not complete", address));
  endtask

  task automatic read_register(logic [15:0] address, output logic [31:0] value, output int result);
    register_access(1'b0, address, 32'h0, value, result);
  endtask

  task automatic check_register(logic [15:0] address, logic [31:0] expected);
    logic [31:0] value;
    int          result;
    read_register(address, value, result);
    if (result == ACCESS_DONE && value !== expected)
      report_error($sformatf("register %04x reads %08x, expected %08x", address, value, expected));
  endtask

  // SCRATCH after a withdrawn write holds either value, and the read settles which
  task automatic check_scratch();
    logic [31:0] value;
    logic [31:0] expected;
    int          result;
    read_register(ADDRESS_SCRATCH, value, result);
    if (result != ACCESS_DONE)
      return;

    // A read served just before a core reset sees the value from before it
    expected = shadow_scratch;
    if (!after_core_reset(master_ack_time) && restart_time > master_ack_time)
      expected = scratch_at_reset;
    if (scratch_unsure && (value === expected || value === scratch_other)) begin
      shadow_scratch = value;
      scratch_unsure = 1'b0;
    end else if (value !== expected) begin
      report_error($sformatf("SCRATCH reads %08x, expected %08x", value, expected));
    end
  endtask

  // Every register and a few unmapped addresses, with the block idle
  task automatic check_all_registers(logic [31:0] framing_expected);
    check_register(ADDRESS_ID,           ID_VALUE);
    check_register(ADDRESS_TOLERANCE,    shadow_tolerance);
    check_register(ADDRESS_WINDOW,       shadow_window);
    check_register(ADDRESS_STATUS,       32'h0);
    check_register(ADDRESS_EVENTS,       32'(events_seen));
    check_register(ADDRESS_FRAMING,      framing_expected);
    check_register(ADDRESS_NONCONVERGED, 32'(nonconverged_seen));
    check_register(ADDRESS_OVERFLOWS,    32'(overflow_seen));
    check_scratch();
    check_register(16'h0024,             32'h0);
    check_register(16'h0006,             32'h0);
    check_register(16'hFFFC,             32'h0);
  endtask

  // ==========================================================================
  // Stream control
  // ==========================================================================

  int play_generation = 0;
  int play_finished   = -1;
  int restart_count   = 0;
  bit play_running    = 1'b0;

  // Words still due: checked once the block has been idle for a while
  task automatic wait_results(int events_expected, int generation);
    int waited;
    waited = 0;
    while (expect_event < events_expected && waited < RESULT_TIMEOUT && generation == play_generation) begin
      @(posedge clk);
      waited++;
    end
    if (generation == play_generation && expect_event < events_expected)
      report_error($sformatf("case %s: results of event %0d word %0d not received within %0d cycles",
                             case_name, expect_event, word_position, RESULT_TIMEOUT));
  endtask

  // The core reset acts: streams restart, registers return to their reset values
  task automatic restart_streams();
    @(negedge clk);
    play_generation++;
    restart_count++;
    beat_next         = 0;
    beat_stop         = 0;
    expect_event      = 0;
    word_position     = 0;
    config_floor      = 0;
    events_seen       = 0;
    nonconverged_seen = 0;
    overflow_seen     = 0;
    start_count       = 0;
    loose_issued      = 0;
    loose_served      = 0;
    scratch_at_reset  = shadow_scratch;
    restart_time      = $realtime;
    shadow_tolerance  = TOLERANCE_RESET;
    shadow_window     = WINDOW_RESET;
    shadow_scratch    = '0;
    scratch_unsure    = 1'b0;
    ports_armed       = 1'b1;
  endtask

  // The sorter starts a new event; the results go on as before
  task automatic restart_feed();
    @(negedge clk);
    play_generation++;
    beat_next = 0;
    beat_stop = 0;
  endtask

  // Reset pulse; a core reset also restarts the streams once it surely acts
  task automatic reset_block(int selection, realtime length_ns);
    realtime fall_time;
    fall_time = $realtime;
    fork
      pulse_reset(selection, length_ns);
    join_none
    if (selection[0]) begin
      #(fall_time + (CORE_RESET_DELAY + RESET_SETTLE) * clk_period_ns - $realtime);
      restart_streams();
    end
    if (selection[1] && !cfg_armed) begin
      wait (cfg_rst_n);
      cfg_armed = 1'b1;
    end
  endtask

  // A write under load is issued in order, while the beats go on
  task automatic loose_write(logic [15:0] address, logic [31:0] value, int ticket, int generation);
    logic [31:0] unused;
    int          result;
    while (loose_served != ticket && generation == play_generation)
      @(negedge cfg_clk);
    if (generation != play_generation)
      return;
    while (cfg_lock)
      @(negedge cfg_clk);
    loose_active = ticket;
    write_register(address, value, result);
    loose_active = -1;
    loose_served++;
  endtask

  // Checkpoint: all results in, block idle, then the listed registers
  task automatic checkpoint(int entry_index, int generation, output int next_index);
    logic [15:0] address;
    logic [31:0] expected;
    logic [31:0] value;
    int          result;
    int          index;

    wait_results(int'(case_memory[entry_index][31:0]), generation);
    repeat (QUIET_CYCLES) @(posedge clk);

    index = entry_index + 1;
    while (entry_kind(index) == KIND_REGISTER && generation == play_generation) begin
      address  = case_memory[index][47:32];
      expected = case_memory[index][31:0];
      if (address == ADDRESS_SCRATCH && scratch_owned) begin
        check_scratch();
      end else begin
        read_register(address, value, result);
        if (result == ACCESS_DONE && value !== expected && generation == play_generation)
          report_error($sformatf("case %s checkpoint: register %04x reads %08x, expected %08x",
                                 case_name, address, value, expected));
      end
      index++;
    end

    // Counts from the headers that were received
    if (generation == play_generation) begin
      check_register(ADDRESS_EVENTS,       32'(events_seen));
      check_register(ADDRESS_NONCONVERGED, 32'(nonconverged_seen));
      check_register(ADDRESS_OVERFLOWS,    32'(overflow_seen));
      check_register(16'h0024,             32'h0);
    end
    next_index = index;
  endtask

  // Plays the stimulus of the loaded case; a core reset ends it early
  task automatic play_case();
    int          generation;
    int          index;
    int          last;
    int          run_end;
    logic [15:0] address;
    logic [31:0] value;

    // One player at a time: a stopped one leaves before the next starts
    while (play_running)
      @(posedge clk);
    play_running = 1'b1;

    generation = play_generation;
    index      = 1;
    last       = 1 + stimulus_count;
    while (index < last && generation == play_generation) begin
      case (entry_kind(index))

        KIND_BEAT: begin
          run_end = index;
          while (run_end < last && entry_kind(run_end) == KIND_BEAT)
            run_end++;
          @(negedge clk);
          if (generation == play_generation) begin
            beat_next = index;
            beat_stop = run_end;
          end
          while (beat_next < beat_stop && generation == play_generation)
            @(posedge clk);
          index = run_end;
        end

        // Settled write: one round trip clear of any start beat on either side
        KIND_WRITE: begin
          address = case_memory[index][47:32];
          value   = case_memory[index][31:0];
          while ($realtime < last_start_time + 2 * round_trip_ns)
            @(negedge clk);
          write_checked(address, value);
          #(2 * round_trip_ns);
          index++;
        end

        KIND_IDLE: begin
          repeat (int'(case_memory[index][31:0])) @(posedge clk);
          index++;
        end

        KIND_LOOSE: begin
          address = case_memory[index][47:32];
          value   = case_memory[index][31:0];
          loose_request_time[loose_issued] = 1.0e12;
          loose_ack_time[loose_issued]     = 1.0e12;
          fork
            automatic logic [15:0] loose_address = address;
            automatic logic [31:0] loose_value   = value;
            automatic int          ticket        = loose_issued;
            loose_write(loose_address, loose_value, ticket, generation);
          join_none
          loose_issued++;
          index++;
        end

        KIND_CHECKPOINT: begin
          checkpoint(index, generation, index);
        end

        default: begin
          report_error($sformatf("case %s: unexpected stimulus entry %0d", case_name, index));
          index++;
        end
      endcase
    end
    if (generation == play_generation)
      play_finished = generation;
    play_running = 1'b0;
  endtask

  // ==========================================================================
  // Run steps
  // ==========================================================================

  // Power-up with both resets, random inputs meanwhile, then a first read
  task automatic power_up(realtime length_ns);
    logic [31:0] value;
    int          result;

    result_ready = 1'($urandom);
    fork
      pulse_reset(RESET_BOTH, length_ns);
    join_none
    #((CORE_RESET_DELAY + RESET_SETTLE) * clk_period_ns);
    restart_streams();
    wait (cfg_rst_n);
    cfg_armed = 1'b1;

    // The second read measures one synchroniser round trip, the first may wait for the reset
    repeat (2) begin
      read_register(ADDRESS_ID, value, result);
      if (result == ACCESS_DONE && value !== ID_VALUE)
        report_error($sformatf("ID reads %08x", value));
    end
    round_trip_ns = master_ack_time - master_request_time;
    $display("BENCH INFO: register round trip %0.1f ns", round_trip_ns);
  endtask

  // Both resets at a quiet moment, so that the next case starts from event 0
  task automatic clean_restart();
    repeat (QUIET_CYCLES) @(posedge clk);
    reset_block(RESET_BOTH, POWER_UP_NS);
    wait (cfg_rst_n);
  endtask

  task automatic play_and_check(string name);
    load_case(name);
    play_case();
  endtask

  function automatic longint steady_cycles(int first_event);
    int last_event;
    last_event = start_count - 1;
    if (last_event <= first_event)
      return 0;
    return (start_cycle[last_event] - start_cycle[first_event] + (last_event - first_event) - 1)
           / (last_event - first_event);
  endfunction

  // ==========================================================================
  // Runs
  // ==========================================================================

  task automatic run_workload();
    longint      cycles;
    logic [63:0] header;
    power_up(POWER_UP_NS);
    play_and_check("workload");

    // Each event is the specification's worst case
    for (int event_number = 0; event_number < event_count; event_number++) begin
      header = alt_word(event_number, 0, 0);
      if (int'(header[61:53]) != case_depth || header[40:31] != 10'd768
          || header[30:24] != 7'd64 || header[23:22] != 2'd3)
        report_error($sformatf("workload event %0d is not a worst case: header %016x", event_number, header));
    end

    for (int event_number = 1; event_number < start_count && event_number < MAX_STARTS; event_number++)
      $display("BENCH INFO: event %0d first beat %0d cycles after the previous one", event_number,
               start_cycle[event_number] - start_cycle[event_number - 1]);
    cycles = steady_cycles(event_count / 2);
    if (cycles == 0)
      report_error("too few events for the steady-state figure");
    $display("FIGURE cycles_per_event %0d", cycles);
    if (cycles > TARGET_CYCLES)
      report_error($sformatf("worst-case events take %0d cycles each, more than %0d", cycles, TARGET_CYCLES));
    if (event_count >= 4) begin
      $display("FIGURE emit_cycles %0d", final_cycle[3] - header_cycle[3] + 1);
      $display("FIGURE first_event_latency_cycles %0d", final_cycle[0] - start_cycle[0]);
    end
  endtask

  task automatic run_random_events();
    power_up(POWER_UP_NS);
    gap_percent   = 10;
    gap_longest   = 6;
    ready_mode    = READY_RANDOM;
    ready_percent = 90;
    play_and_check("random_events");
    if (events_seen == 0)
      report_error("no events received");
    else
      $display("FIGURE nonconverged_rate_pct %0.1f", 100.0 * nonconverged_seen / events_seen);
  endtask

  task automatic run_dr_cases();
    power_up(POWER_UP_NS);

    // DR-1: chains in each bank arrangement
    play_and_check("dr_chain");

    // DR-1: both labels of an edge forwarded from the previous read cycle
    clean_restart();
    play_and_check("dr_forwarding");

    // DR-2: short events behind worst-case ones, the second pair under back-pressure
    clean_restart();
    load_case("dr_behind");
    fork
      begin
        wait (expect_event >= 2);
        ready_mode    = READY_RANDOM;
        ready_percent = 30;
      end
    join_none
    play_case();
    ready_mode = READY_ALWAYS;

    // DR-3: tolerance and window written while events load
    clean_restart();
    play_and_check("dr_config");
    $display("BENCH INFO: writes under load issued %0d, highest configuration taken %0d", loose_issued, config_floor);
  endtask

  task automatic run_limits();
    longint cycles;
    power_up(POWER_UP_NS);
    play_and_check("limits");

    // Register field limits, read-only and unmapped writes
    write_checked(ADDRESS_TOLERANCE, 32'hFFFF_FFFF);
    write_checked(ADDRESS_WINDOW,    32'hFFFF_FFFF);
    write_checked(ADDRESS_SCRATCH,   32'hFFFF_FFFF);
    check_register(ADDRESS_TOLERANCE, 32'h0000_00FF);
    check_register(ADDRESS_WINDOW,    32'h0000_07FF);
    check_register(ADDRESS_SCRATCH,   32'hFFFF_FFFF);
    write_checked(ADDRESS_ID,        32'h0000_0000);
    write_checked(ADDRESS_EVENTS,    32'h0000_0000);
    write_checked(ADDRESS_STATUS,    32'hFFFF_FFFF);
    write_checked(16'h0024,          32'h1234_5678);
    write_checked(16'h0005,          32'h0000_0000);
    write_checked(16'h0021,          32'h0000_0000);
    check_all_registers(32'h0);
    write_checked(ADDRESS_SCRATCH,   32'h0000_0000);
    check_register(ADDRESS_SCRATCH,   32'h0000_0000);

    // DR-8: dense events back to back keep the event rate
    clean_restart();
    play_and_check("limits_dense");
    cycles = steady_cycles(event_count / 2);
    $display("FIGURE dense_cycles_per_event %0d", cycles);
    if (cycles == 0 || cycles > TARGET_CYCLES)
      report_error($sformatf("dense events take %0d cycles each, more than %0d", cycles, TARGET_CYCLES));
  endtask

  task automatic run_backpressure();
    power_up(POWER_UP_NS);
    gap_percent = 30;
    gap_longest = 8;
    ready_mode  = READY_BURSTS;
    play_and_check("backpressure");
  endtask

  task automatic run_framing();
    power_up(POWER_UP_NS);
    gap_percent = 5;
    gap_longest = 3;
    play_and_check("framing");

    // Padding after one to seven empty positions, whole last words and LABEL_DEPTH tracks
    clean_restart();
    empty_counts_seen = '0;
    padding_halves    = '0;
    whole_word_seen   = 1'b0;
    full_depth_seen   = 1'b0;
    play_and_check("padding");
    if (empty_counts_seen[7:1] != 7'h7F || padding_halves != 2'b11 || !whole_word_seen || !full_depth_seen)
      report_error($sformatf("padding case reached empty counts %07b, beat halves %02b, whole last word %0d, LABEL_DEPTH tracks %0d",
                             empty_counts_seen[7:1], padding_halves, whole_word_seen, full_depth_seen));
    else
      $display("BENCH INFO: padding checked after 1 to 7 empty positions, in both tracks of a beat, beside tracks without a vertex");
  endtask

  // ==========================================================================
  // Status across the hand-overs
  // ==========================================================================

  // The windows are placed from the first pass, which is not read. Measured on
  // the RTL with this event, S1 hands the event to S2 from 25 to 28 cycles after
  // the end beat, and S2 hands it to S3 from 3 cycles before the header to the
  // header. Each window holds its hand-over with about 20 cycles on either side.
  localparam int WINDOW_GROUP       = 0;
  localparam int WINDOW_EMIT        = 1;
  localparam int WINDOW_CYCLES      = 48;
  localparam int GROUP_WINDOW_DELAY = 4;
  localparam int EMIT_WINDOW_LEAD   = 24;

  int    window_first [2];
  bit    window_read  [2][WINDOW_CYCLES];
  string window_name  [2] = '{"S1 to S2", "S2 to S3"};

  // Rising clk edges up to a time: the first comes half a period after time zero
  function automatic longint cycles_by(realtime time_ns);
    longint period_ps;
    longint time_ps;
    period_ps = $rtoi(clk_period_ns * 1000.0 + 0.5);
    time_ps   = $rtoi(time_ns * 1000.0 + 0.5);
    if (time_ps < period_ps / 2)
      return 0;
    return (time_ps - period_ps / 2) / period_ps + 1;
  endfunction

  // The port registers cfg_req and raises the request level on the next cfg_clk edge. The core
  // passes the level through two flip-flops and takes the read value on the clk edge after them.
  function automatic longint served_cycle(realtime request_time);
    return cycles_by(request_time + 2 * CFG_PERIOD_NS) + 3;
  endfunction

  function automatic int event_start_entry(int event_number);
    int starts;
    starts = 0;
    for (int index = 1; index < 1 + stimulus_count; index++)
      if (entry_kind(index) == KIND_BEAT && case_memory[index][97]) begin
        if (starts == event_number)
          return index;
        starts++;
      end
    return 1 + stimulus_count;
  endfunction

  function automatic int event_stop_entry(int first);
    int index;
    index = first;
    while (index < 1 + stimulus_count && !(entry_kind(index) == KIND_BEAT && case_memory[index][96]))
      index++;
    return index + 1;
  endfunction

  // The start beat is taken on the given clk edge, or as soon as possible. The track port drives
  // it on the first edge after beat_next is set, and it is taken on the second.
  task automatic feed_event(int event_number, longint start_edge);
    int first;
    first = event_start_entry(event_number);
    @(negedge clk);
    while (clk_cycles < start_edge - 2)
      @(negedge clk);
    beat_next = first;
    beat_stop = event_stop_entry(first);
  endtask

  // The result port can take a word before the track port has counted its clk edge, so the
  // edges of the header and of the last word are read here, on the falling edge after them
  task automatic watch_results(int event_number, output longint header_edge, output longint last_edge);
    int waited;
    waited = 0;
    while (expect_event == event_number && word_position == 0 && waited < RESULT_TIMEOUT) begin
      @(negedge clk);
      waited++;
    end
    header_edge = clk_cycles;
    while (expect_event == event_number && waited < RESULT_TIMEOUT) begin
      @(negedge clk);
      waited++;
    end
    last_edge = clk_cycles;
    if (expect_event == event_number)
      report_error($sformatf("case %s: results of event %0d word %0d not received within %0d cycles",
                             case_name, event_number, word_position, RESULT_TIMEOUT));
  endtask

  // One pass: the event alone, and a STATUS read served the planned cycles after its start beat
  task automatic handover_pass(int event_number, int window, int planned);
    realtime     request_time;
    longint      start_edge;
    longint      served;
    longint      header_edge;
    longint      last_edge;
    int          offset;
    int          result;
    logic [31:0] status;
    logic [31:0] events;

    // Request edge and start edge for the planned offset. A cfg_clk edge moves the served cycle
    // by 9 clk cycles, so the read stays on its edge and the start beat is moved instead.
    @(negedge cfg_clk);
    request_time = $realtime + 1.5 * CFG_PERIOD_NS;
    while (served_cycle(request_time) - planned < clk_cycles + 4)
      request_time += CFG_PERIOD_NS;
    start_edge = served_cycle(request_time) - planned;

    // The master raises cfg_req on the edge after the falling edge that it waits for. A STATUS
    // of 0 is followed at once by a read of EVENT_COUNT.
    status = 32'hFFFF_FFFF;
    events = 32'hFFFF_FFFF;
    fork
      feed_event(event_number, start_edge);
      watch_results(event_number, header_edge, last_edge);
      begin
        #(request_time - CFG_PERIOD_NS - $realtime);
        read_register(ADDRESS_STATUS, status, result);
        served = served_cycle(master_request_time);
        if (result == ACCESS_DONE && status == 32'h0)
          read_register(ADDRESS_EVENTS, events, result);
      end
    join
    if (result != ACCESS_DONE) begin
      report_error($sformatf("event %0d: register read did not complete", event_number));
      return;
    end

    // Served cycle from the request edge that was taken
    offset = int'(served - start_cycle[event_number]);
    if (offset != planned)
      report_error($sformatf("event %0d: STATUS read served %0d cycles after the start beat, planned %0d",
                             event_number, offset, planned));
    if (offset >= window_first[window] && offset < window_first[window] + WINDOW_CYCLES)
      window_read[window][offset - window_first[window]] = 1'b1;

    // STATUS 0 only once the event has left the block
    if (status[31:3] != 29'h0)
      report_error($sformatf("event %0d: STATUS reads %08x, unused bits set", event_number, status));
    if (status == 32'h0 && events != 32'(start_count))
      report_error($sformatf("event %0d: STATUS read %0d cycles after the start beat is 0, but EVENT_COUNT read after it is %0d with %0d events sent",
                             event_number, offset, events, start_count));
    if (status == 32'h0 && last_edge >= served)
      report_error($sformatf("event %0d: STATUS read %0d cycles after the start beat is 0, but its last result word was transferred %0d cycles after the start beat",
                             event_number, offset, last_edge - start_cycle[event_number]));
    repeat (QUIET_CYCLES) @(posedge clk);
  endtask

  task automatic run_status_handover();
    longint end_edge;
    longint header_edge;
    longint last_edge;
    int     end_offset;
    int     header_offset;
    int     window;
    int     covered;
    int     unused;

    power_up(POWER_UP_NS);
    load_case("status_handover");
    if (event_count != 1 + 2 * WINDOW_CYCLES) begin
      report_error($sformatf("case %s: %0d events, expected %0d", case_name, event_count, 1 + 2 * WINDOW_CYCLES));
      return;
    end

    // First pass unread: it places the windows
    foreach (window_read[window_index, position])
      window_read[window_index][position] = 1'b0;
    feed_event(0, 0);
    while (beat_next < beat_stop)
      @(negedge clk);
    end_edge = clk_cycles;
    watch_results(0, header_edge, last_edge);
    repeat (QUIET_CYCLES) @(posedge clk);
    end_offset    = int'(end_edge - start_cycle[0]);
    header_offset = int'(header_edge - start_cycle[0]);
    window_first[WINDOW_GROUP] = end_offset + GROUP_WINDOW_DELAY;
    window_first[WINDOW_EMIT]  = header_offset - EMIT_WINDOW_LEAD;
    $display("BENCH INFO: lone event: end beat, header and last word %0d, %0d and %0d cycles after the start beat",
             end_offset, header_offset, last_edge - start_cycle[0]);

    // One read per pass, each served a cycle later than the one before
    for (int pass = 0; pass < 2 * WINDOW_CYCLES; pass++) begin
      window = pass / WINDOW_CYCLES;
      handover_pass(1 + pass, window, window_first[window] + pass % WINDOW_CYCLES);
    end

    // Every cycle of both windows read
    for (window = 0; window < 2; window++) begin
      covered = 0;
      for (int position = 0; position < WINDOW_CYCLES; position++)
        if (window_read[window][position])
          covered++;
        else
          report_error($sformatf("%s hand-over: no STATUS read served %0d cycles after the start beat",
                                 window_name[window], window_first[window] + position));
      $display("BENCH INFO: %s hand-over: STATUS read in %0d of %0d cycles, %0d to %0d after the start beat",
               window_name[window], covered, WINDOW_CYCLES, window_first[window],
               window_first[window] + WINDOW_CYCLES - 1);
    end

    // Counts and STATUS with the block idle
    checkpoint(event_stop_entry(event_start_entry(event_count - 1)), play_generation, unused);
  endtask

  // ==========================================================================
  // Reset runs
  // ==========================================================================

  bit background_enable = 1'b0;
  bit background_paused = 1'b1;
  bit resets_done       = 1'b0;

  // Register traffic beside the events: SCRATCH writes and reads, ID reads
  task automatic background_traffic();
    logic [31:0] value;
    logic [31:0] previous;
    logic [31:0] unused;
    int          result;
    forever begin
      if (!background_enable) begin
        background_paused = 1'b1;
        wait (background_enable);
      end
      background_paused = 1'b0;
      case ($urandom_range(2))
        0: begin
          previous = shadow_scratch;
          value    = $urandom;
          register_access(1'b1, ADDRESS_SCRATCH, value, unused, result);
          if (result == ACCESS_DONE) begin
            if (after_core_reset(master_ack_time))
              note_write(ADDRESS_SCRATCH, value);
          end else if (result == ACCESS_WITHDRAWN && !scratch_unsure) begin
            scratch_other  = value;
            scratch_unsure = 1'b1;
            shadow_scratch = previous;
          end
        end
        1: check_scratch();
        default: check_register(ADDRESS_ID, ID_VALUE);
      endcase
      repeat ($urandom_range(4)) @(negedge cfg_clk);
    end
  endtask

  task automatic pause_background();
    background_enable = 1'b0;
    wait (background_paused);
  endtask

  // Beats of the short events at reset values, which precede the traffic
  function automatic int first_traffic_beat();
    int starts;
    starts = 0;
    for (int index = 1; index < 1 + stimulus_count; index++)
      if (entry_kind(index) == KIND_BEAT && case_memory[index][97]) begin
        if (starts == 2)
          return index;
        starts++;
      end
    return 1;
  endfunction

  // The core reset surely acts 56 cycles after its pin falls
  task automatic restart_after_core_fall(bit replay);
    wait (!rst_n);
    #(core_fall_time + (CORE_RESET_DELAY + RESET_SETTLE) * clk_period_ns - $realtime);
    restart_streams();
    if (replay) begin
      fork
        play_case();
      join_none
    end
  endtask

  // A reset somewhere in the traffic, then the first access after it
  task automatic reset_in_traffic(int selection, int episode);
    int          traffic_beats;
    int          target;
    int          generation;
    logic [31:0] value;
    int          result;

    // Mid-traffic: after the settled writes, well before the last beat
    traffic_beats = 1 + stimulus_count - first_traffic_beat();
    target        = first_traffic_beat() + 10 + $urandom_range(traffic_beats / 3);
    while (beat_next < target)
      @(posedge clk);
    repeat ($urandom_range(300)) @(posedge clk);
    #($urandom_range(999) / 1000.0);

    // Odd episodes reset an idle register port, even ones a pending access
    if (episode % 2 == 1)
      pause_background();
    generation = restart_count;
    if (selection[0]) begin
      fork
        restart_after_core_fall(1'b1);
      join_none
    end
    if (selection == RESET_BOTH && episode % 3 == 1) begin
      fork
        pulse_reset(RESET_CORE, RESET_MIN_NS);
        begin
          #7.3;
          pulse_reset(RESET_CFG, RESET_MIN_NS);
        end
      join_none
    end else if (selection == RESET_BOTH && episode % 3 == 2) begin
      fork
        pulse_reset(RESET_CFG, RESET_MIN_NS);
        begin
          #13.7;
          pulse_reset(RESET_CORE, RESET_MIN_NS);
        end
      join_none
    end else begin
      fork
        pulse_reset(selection, RESET_MIN_NS);
      join_none
    end
    #0.001;
    if (selection == RESET_BOTH)
      #20.0;
    wait (rst_n && cfg_rst_n);

    // A new event from the first core cycle after the release. The core acts on the reset
    // later, so beats that it takes before then are discarded with their event, and the
    // case starts again once the reset has surely acted.
    if (selection[0]) begin
      restart_feed();
      fork
        play_case();
      join_none
    end

    // First access in the first register clock cycle after the release
    if (episode % 2 == 1) begin
      register_access(1'b0, ADDRESS_TOLERANCE, 32'h0, value, result, 1'b1);
      if (result != ACCESS_DONE)
        report_error("first access after the reset did not complete");
      else if (selection[0] && value !== TOLERANCE_RESET)
        report_error($sformatf("first read after the core reset: Z_TOLERANCE %08x, expected %08x",
                               value, TOLERANCE_RESET));
      else if (!selection[0] && value !== shadow_tolerance)
        report_error($sformatf("first read after the register reset: Z_TOLERANCE %08x, expected %08x",
                               value, shadow_tolerance));
    end
    background_enable = 1'b1;

    // The core leaves reset before the next episode
    if (selection[0]) begin
      while (restart_count == generation)
        @(posedge clk);
      #((CORE_RESET_DELAY + RESET_SETTLE) * clk_period_ns);
    end
  endtask

  // In scan test the reset pins act directly, past their synchronisers. The port checks rest
  // meanwhile, because their reset windows follow the synchronisers.
  task automatic test_mode_reset();
    write_checked(ADDRESS_TOLERANCE, 32'h0000_0077);
    write_checked(ADDRESS_SCRATCH,   32'h1357_9BDF);
    repeat (QUIET_CYCLES) @(posedge clk);
    ports_armed = 1'b0;
    cfg_armed   = 1'b0;
    test_mode   = 1'b1;
    repeat (4) @(posedge cfg_clk);
    #(CFG_PERIOD_NS / 3.0);
    pulse_reset(RESET_BOTH, POWER_UP_NS);
    repeat (4) @(posedge cfg_clk);
    test_mode = 1'b0;
    #((CORE_RESET_DELAY + RESET_SETTLE) * clk_period_ns);
    restart_streams();
    cfg_armed = 1'b1;
    check_all_registers(32'h0);
  endtask

  // Core resets restart the streams, and the case starts again each time
  task automatic run_reset_core_or_both(int selection);
    power_up(RESET_MIN_NS);
    load_case("reset_sequence");
    scratch_owned = 1'b1;
    fork
      background_traffic();
    join_none
    background_enable = 1'b1;

    fork
      play_case();
    join_none
    for (int episode = 0; episode < 3; episode++)
      reset_in_traffic(selection, episode);

    $display("BENCH INFO: %0d beats taken after a reset pin was released and before the core reset acted",
             beats_discarded);

    // The case started after the last reset runs to its end
    while (play_finished != play_generation)
      @(posedge clk);
    pause_background();
    repeat (QUIET_CYCLES) @(posedge clk);
    check_all_registers(32'h0);
    if (selection == RESET_BOTH)
      test_mode_reset();
  endtask

  // Register-domain resets leave the core and its configuration alone
  task automatic run_reset_cfg();

    power_up(RESET_MIN_NS);
    load_case("reset_sequence");
    scratch_owned = 1'b1;
    resets_done   = 1'b0;
    fork
      background_traffic();
    join_none
    background_enable = 1'b1;

    fork
      begin
        for (int episode = 0; episode < 3; episode++) begin
          reset_in_traffic(RESET_CFG, episode);
          check_register(ADDRESS_TOLERANCE, shadow_tolerance);
          check_register(ADDRESS_WINDOW,    shadow_window);
          check_scratch();
        end
        resets_done = 1'b1;
      end
    join_none
    play_case();
    wait (resets_done);
    pause_background();
    repeat (QUIET_CYCLES) @(posedge clk);
    check_all_registers(32'h0);
  endtask

  // One register transfer with a reset at the given offset from its request edge
  task automatic reset_transfer_trial(int selection, realtime offset_ns, bit write);
    logic [31:0] old_value;
    logic [31:0] written;
    logic [31:0] value;
    logic [31:0] readback;
    logic [31:0] expected;
    int          outcome;
    int          result;
    int          lead_cycles;
    bit          requested;
    realtime     request_time;
    realtime     reset_time;
    realtime     ack_time;

    old_value = shadow_tolerance;
    written   = old_value ^ 32'h0000_00FF;
    if (written == TOLERANCE_RESET)
      written = 32'h0000_005A;

    // Request at a known edge, the reset at the offset from it
    lead_cycles  = offset_ns < 0.0 ? $rtoi(-offset_ns / CFG_PERIOD_NS) + 2 : 1;
    @(negedge cfg_clk);
    request_time = $realtime + (lead_cycles - 1) * CFG_PERIOD_NS + CFG_PERIOD_NS / 2.0;
    reset_time   = request_time + offset_ns;
    if (selection[0]) begin
      fork
        restart_after_core_fall(1'b0);
      join_none
    end
    fork
      begin
        #(reset_time - $realtime);
        pulse_reset(selection, RESET_MIN_NS);
      end
    join_none
    repeat (lead_cycles - 1) @(negedge cfg_clk);
    register_access(write, ADDRESS_TOLERANCE, written, value, outcome, 1'b1);
    ack_time  = master_ack_time;
    requested = master_request_time >= request_time - 1.0;

    // Every reset ends and the core settles
    if (reset_time + 1.0 > $realtime)
      #(reset_time + 1.0 - $realtime);
    wait (rst_n && cfg_rst_n);
    if (selection[0])
      #((CORE_RESET_DELAY + 2 * RESET_SETTLE) * clk_period_ns);

    // Outcome of the access itself
    if (selection == RESET_CORE && outcome != ACCESS_DONE)
      report_error($sformatf("access pending at a core reset (offset %0.1f ns) did not complete", offset_ns));
    if (outcome == ACCESS_DONE && !write) begin
      expected = old_value;
      if (selection[0] && after_core_reset(ack_time))
        expected = TOLERANCE_RESET;
      if (value !== expected)
        report_error($sformatf("read across reset %0d (offset %0.1f ns) gave %08x, expected %08x",
                               selection, offset_ns, value, expected));
    end

    // Outcome in the register
    read_register(ADDRESS_TOLERANCE, readback, result);
    if (result != ACCESS_DONE)
      return;
    case (selection)

      // The core reset clears the register unless the write was made after it
      RESET_CORE, RESET_BOTH: begin
        expected = write && outcome == ACCESS_DONE && after_core_reset(ack_time) ? written : TOLERANCE_RESET;
        if (readback !== expected)
          report_error($sformatf("reset %0d (offset %0.1f ns): Z_TOLERANCE reads %08x after %s, expected %08x",
                                 selection, offset_ns, readback,
                                 write ? $sformatf("writing %08x", written) : "a read", expected));
      end

      default: begin
        if (!write || !requested) begin
          if (readback !== old_value)
            report_error($sformatf("register reset (offset %0.1f ns): Z_TOLERANCE reads %08x, expected %08x",
                                   offset_ns, readback, old_value));
        end else if (outcome == ACCESS_DONE) begin
          if (readback !== written)
            report_error($sformatf("register reset (offset %0.1f ns): acknowledged write of %08x reads %08x",
                                   offset_ns, written, readback));
        end else if (readback !== old_value && readback !== written) begin
          report_error($sformatf("register reset (offset %0.1f ns): withdrawn write reads %08x, allowed %08x or %08x",
                                 offset_ns, readback, old_value, written));
        end
      end
    endcase
    shadow_tolerance = readback;

    // The rest of the configuration
    check_register(ADDRESS_WINDOW, shadow_window);
    check_scratch();
  endtask

  task automatic run_reset_transfer();
    int      order [3];
    int      selection;
    int      trials;
    realtime first_offset;
    realtime last_offset;

    power_up(RESET_MIN_NS);
    load_case("reset_sequence");
    scratch_owned = 1'b1;
    write_checked(ADDRESS_WINDOW,  32'h0000_0033);
    write_checked(ADDRESS_SCRATCH, 32'hA5C3_0F96);

    // Register reset first, then core and both, so the last leaves reset values
    order = '{RESET_CFG, RESET_CORE, RESET_BOTH};
    foreach (order[position]) begin
      selection    = order[position];
      first_offset = selection == RESET_CFG ? -2.0 * CFG_PERIOD_NS
                                            : -(CORE_RESET_DELAY + 4) * clk_period_ns - CFG_PERIOD_NS;
      last_offset  = round_trip_ns + 2.0 * CFG_PERIOD_NS;
      trials       = 0;
      for (realtime offset = first_offset; offset <= last_offset; offset += 3.7) begin
        reset_transfer_trial(selection, offset, trials % 2 == 0);
        trials++;
      end
      $display("BENCH INFO: reset %0d in %0d places across a register transfer", selection, trials);
    end

    // An event run from the reset values, every register read back
    if (shadow_window != WINDOW_RESET || shadow_tolerance != TOLERANCE_RESET)
      report_error("configuration not at its reset values after the last core reset");
    play_case();
    check_all_registers(32'h0);
  endtask

  // ==========================================================================
  // Idle clock gates
  // ==========================================================================

  // The block is idle once every started event has been answered and the ports have been quiet
  // for QUIET_CYCLES, out of reset. A register read counts as quiet, because it opens no gate. The
  // flag changes on the falling edge, so it is steady at every gated clock edge.
  int     idle_cycles   = 0;
  bit     block_idle    = 1'b0;
  int     gates_watched = 0;
  longint idle_checked  = 0;

  always @(posedge clk) begin : idle_monitor
    if (ports_armed && !test_mode && !scan_en && rst_n && cfg_rst_n
        && core_released() && restart_time > core_fall_time
        && $realtime > core_rise_time + (CORE_RESET_DELAY + RESET_SETTLE) * clk_period_ns
        && start_count == expect_event && word_position == 0
        && !track_valid && !result_valid && !(cfg_req && cfg_write))
      idle_cycles++;
    else
      idle_cycles = 0;
  end

  always @(negedge clk) begin
    block_idle = idle_cycles >= QUIET_CYCLES;
    if (block_idle)
      idle_checked++;
  end

  // The watch is bound into every instance of the gate cell. It reaches inside the design, so it
  // is built only into the extra bench that defines IDLE_GATE_WATCH, never into the runs of this
  // bench on flat netlists.
`ifdef IDLE_GATE_WATCH
  bind ICGx1_ASAP7_75t_L idle_gate_watch idle_watch (
    .gated_clock (GCLK),
    .test_enable (SE)
  );
`endif

  function automatic void report_idle_gates();
`ifdef IDLE_GATE_WATCH
    if (gates_watched == 0)
      $display("BENCH INFO: no clock gate cell in the simulated design, so the idle gate check does not apply");
    else if (idle_checked == 0)
      report_error($sformatf("no idle window in which to check the %0d clock gates", gates_watched));
    else
      $display("BENCH INFO: %0d clock gates checked over %0d idle cycles", gates_watched, idle_checked);
`else
    $display("BENCH INFO: clock gates not watched in this build (IDLE_GATE_WATCH not defined)");
`endif
  endfunction

  // ==========================================================================
  // Main
  // ==========================================================================

  initial begin : main
    int seed;

    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if ($value$plusargs("seed=%d", seed))
      void'($urandom(seed));

    case (test_name)
      "workload":        run_workload();
      "random_events":   run_random_events();
      "dr_cases":        run_dr_cases();
      "limits":          run_limits();
      "backpressure":    run_backpressure();
      "framing":         run_framing();
      "reset_core":      run_reset_core_or_both(RESET_CORE);
      "reset_cfg":       run_reset_cfg();
      "reset_both":      run_reset_core_or_both(RESET_BOTH);
      "reset_transfer":  run_reset_transfer();
      "status_handover": run_status_handover();
      default:           report_error($sformatf("unknown test %s", test_name));
    endcase

    $display("BENCH INFO: test=%s, %0d events and %0d result words checked, %0d register accesses",
             test_name, events_checked, words_checked, accesses_done);
    report_idle_gates();
    finish_run();
  end

  // A stuck run ends here, at about three times its normal length
  initial begin : watchdog
    string   name;
    realtime limit_ns;
    if (!$value$plusargs("test=%s", name))
      name = "workload";
    case (name)
      "workload":        limit_ns = 40000.0;
      "random_events":   limit_ns = 60000.0;
      "dr_cases":        limit_ns = 75000.0;
      "limits":          limit_ns = 80000.0;
      "backpressure":    limit_ns = 30000.0;
      "framing":         limit_ns = 36000.0;
      "reset_transfer":  limit_ns = 180000.0;
      "status_handover": limit_ns = 190000.0;
      default:           limit_ns = 60000.0;
    endcase
    #(limit_ns);
    report_error($sformatf("watchdog: test=%s stuck in case %s at event %0d word %0d, beat entry %0d of %0d",
                           test_name, case_name, expect_event, word_position, beat_next, beat_stop));
    finish_run();
  end

endmodule

// ============================================================================
// Idle gate watch, bound into every clock gate cell
// ============================================================================

module idle_gate_watch (
  input logic gated_clock,
  input logic test_enable
);

  string watch_path;
  string gate_name;
  bit    follows_ready;

  // The loader's capture gate opens with track_ready, which stays high while the block waits
  // for beats, so it is the one gate left open when idle.
  initial begin
    watch_path    = $sformatf("%m");
    gate_name     = watch_path;
    follows_ready = 1'b0;
    for (int position = 0; position < watch_path.len(); position++) begin
      if (watch_path[position] == ".")
        gate_name = watch_path.substr(0, position - 1);
      if (position + 12 <= watch_path.len() && watch_path.substr(position, position + 11) == "capture_gate")
        follows_ready = 1'b1;
    end
    vertex_grouper_tb.gates_watched++;
  end

  always @(posedge gated_clock) begin
    if (vertex_grouper_tb.block_idle && !test_enable && !follows_ready)
      vertex_grouper_tb.report_error($sformatf("clock gate %s open while the block is idle", gate_name));
  end

endmodule
