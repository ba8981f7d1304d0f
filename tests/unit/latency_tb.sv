// Input to SRAM latency bench

`timescale 1ps/1fs

module latency_tb;
  import dfr_model_pkg::*;

  localparam real CLK_B_PERIOD   = 1.0e6 / 875.0;
  localparam real PCLK_PERIOD    = 10000.0;
  localparam int  LONGEST        = 24;
  localparam int  PHASES         = 4;

  // Payload symbols carry bit 0 set and a unique scrambled index in bits 15 to 1,
  // so a run can hold at most 32,768 of them
  localparam int  INDEXES        = 32768;

  logic [511:0] rx_data;
  logic         rx_valid;
  wire  [511:0] fec_data;
  wire          fec_valid;
  wire          est_pilot_valid;
  wire  [31:0]  est_pilot_data;
  wire          est_pilot_pair;
  wire  [12:0]  est_pilot_index;
  wire          est_train_valid;
  wire          est_train_first;
  wire  [127:0] est_train_data;
  logic         apb_psel;
  logic         apb_penable;
  logic         apb_pwrite;
  logic [11:0]  apb_paddr;
  logic [31:0]  apb_pwdata;
  wire  [31:0]  apb_prdata;
  wire          apb_pready;
  wire          apb_pslverr;
  logic         rate_sel;
  logic         clk_a;
  logic         clk_b;
  logic         clk_fec;
  logic         pclk;
  logic         rst_rx_n;
  logic         rst_fec_n;
  logic         presetn;
  wire  [15:0]  scan_out;

  dharwad_dfr dut (
    .clk_a           (clk_a),
    .clk_b           (clk_b),
    .clk_fec         (clk_fec),
    .pclk            (pclk),
    .scan_clk        (1'b0),
    .rst_rx_n        (rst_rx_n),
    .rst_fec_n       (rst_fec_n),
    .presetn         (presetn),
    .rate_sel        (rate_sel),
    .test_mode       (1'b0),
    .scan_en         (1'b0),
    .scan_in         (16'h0000),
    .scan_out        (scan_out),
    .rx_data         (rx_data),
    .rx_valid        (rx_valid),
    .fec_data        (fec_data),
    .fec_valid       (fec_valid),
    .est_pilot_valid (est_pilot_valid),
    .est_pilot_ready (1'b1),
    .est_pilot_data  (est_pilot_data),
    .est_pilot_pair  (est_pilot_pair),
    .est_pilot_index (est_pilot_index),
    .est_train_valid (est_train_valid),
    .est_train_ready (1'b1),
    .est_train_first (est_train_first),
    .est_train_data  (est_train_data),
    .apb_psel        (apb_psel),
    .apb_penable     (apb_penable),
    .apb_pwrite      (apb_pwrite),
    .apb_paddr       (apb_paddr),
    .apb_pprot       (3'b000),
    .apb_pwdata      (apb_pwdata),
    .apb_pstrb       (4'hF),
    .apb_prdata      (apb_prdata),
    .apb_pready      (apb_pready),
    .apb_pslverr     (apb_pslverr)
  );

  // Run settings
  framing_t  framing;
  framing_t  framing_of [2];
  int        seed;
  int        distance;
  int        superframes;
  int        minimum;
  int        gap_percent;
  bit        count_words;
  string     words_note;
  real       period_a;
  real       period_fec;
  dfr_random random;
  dfr_random gap_random;

  // Upstream stream
  int        position;
  bit        traffic_on;
  int        stream_phase;
  int        corrupt_frames;
  bit        corrupting;
  int        words_sent;
  int        traffic_cycles;
  int        idle_cycles;
  int        payload_next;
  int        word_first;
  int        word_count;
  bit [14:0] scramble_mask;
  int        index_of [INDEXES];
  int        position_of [INDEXES];
  int        phase_of [INDEXES];
  int        word_of [INDEXES];
  longint    capture_edge [INDEXES];

  // Phases, each started by a rate switch or a flush
  int        phases;
  string     phase_name [PHASES];
  int        phase_last [PHASES];
  int        phase_boundaries [PHASES];

  // Measurement
  longint    edges;
  realtime   edge_time;
  int        words_captured;
  bit        locked;
  int        lock_losses;
  int        events_started;
  longint    lock_lost_edge;
  int        errors;
  int        window_phase;
  int        expected_next;
  bit        window_seen;
  int        words_written;
  int        symbols_measured;
  int        phase_symbols [PHASES];
  int        phase_words [PHASES];
  int        longest_edges [PHASES];
  int        longest_words [PHASES];
  int        histogram_edges [PHASES][LONGEST + 1];
  int        histogram_words [PHASES][LONGEST + 1];
  logic [5:0] last_address;
  bit        check_pending;
  logic [5:0] check_address;
  logic [511:0] check_data;

  function automatic void error(string text);
    errors++;
    if (errors <= 20) begin
      $display("BENCH ERROR at clk_rx edge %0d: %s", edges, text);
    end
  endfunction

  // Clocks, started after the settings are read at time 0
  initial begin
    clk_a = 1'b0;
    #1;
    forever #(period_a / 2.0) clk_a = ~clk_a;
  end

  initial begin
    clk_b = 1'b0;
    #(1.0 + CLK_B_PERIOD / 7.0);
    forever #(CLK_B_PERIOD / 2.0) clk_b = ~clk_b;
  end

  // clk_fec follows the selected rate at 50/49 of its period
  initial begin
    clk_fec = 1'b0;
    #(1.0 + period_fec / 3.0);
    forever #(period_fec / 2.0) clk_fec = ~clk_fec;
  end

  initial begin
    pclk = 1'b0;
    #(PCLK_PERIOD / 5.0);
    forever #(PCLK_PERIOD / 2.0) pclk = ~pclk;
  end

  // SRAM write ports and contents at the macro models
  logic        macro_enable [8];
  logic [5:0]  macro_address [8];
  logic [63:0] macro_data [8];
  logic [63:0] macro_stored [8];

  assign macro_enable[0]  = dut.u_elastic.u_sram_0.u_macro.wen_in;
  assign macro_enable[1]  = dut.u_elastic.u_sram_1.u_macro.wen_in;
  assign macro_enable[2]  = dut.u_elastic.u_sram_2.u_macro.wen_in;
  assign macro_enable[3]  = dut.u_elastic.u_sram_3.u_macro.wen_in;
  assign macro_enable[4]  = dut.u_elastic.u_sram_4.u_macro.wen_in;
  assign macro_enable[5]  = dut.u_elastic.u_sram_5.u_macro.wen_in;
  assign macro_enable[6]  = dut.u_elastic.u_sram_6.u_macro.wen_in;
  assign macro_enable[7]  = dut.u_elastic.u_sram_7.u_macro.wen_in;
  assign macro_address[0] = dut.u_elastic.u_sram_0.u_macro.waddr_in;
  assign macro_address[1] = dut.u_elastic.u_sram_1.u_macro.waddr_in;
  assign macro_address[2] = dut.u_elastic.u_sram_2.u_macro.waddr_in;
  assign macro_address[3] = dut.u_elastic.u_sram_3.u_macro.waddr_in;
  assign macro_address[4] = dut.u_elastic.u_sram_4.u_macro.waddr_in;
  assign macro_address[5] = dut.u_elastic.u_sram_5.u_macro.waddr_in;
  assign macro_address[6] = dut.u_elastic.u_sram_6.u_macro.waddr_in;
  assign macro_address[7] = dut.u_elastic.u_sram_7.u_macro.waddr_in;
  assign macro_data[0]    = dut.u_elastic.u_sram_0.u_macro.wdata_in;
  assign macro_data[1]    = dut.u_elastic.u_sram_1.u_macro.wdata_in;
  assign macro_data[2]    = dut.u_elastic.u_sram_2.u_macro.wdata_in;
  assign macro_data[3]    = dut.u_elastic.u_sram_3.u_macro.wdata_in;
  assign macro_data[4]    = dut.u_elastic.u_sram_4.u_macro.wdata_in;
  assign macro_data[5]    = dut.u_elastic.u_sram_5.u_macro.wdata_in;
  assign macro_data[6]    = dut.u_elastic.u_sram_6.u_macro.wdata_in;
  assign macro_data[7]    = dut.u_elastic.u_sram_7.u_macro.wdata_in;
  assign macro_stored[0]  = dut.u_elastic.u_sram_0.u_macro.memory[check_address];
  assign macro_stored[1]  = dut.u_elastic.u_sram_1.u_macro.memory[check_address];
  assign macro_stored[2]  = dut.u_elastic.u_sram_2.u_macro.memory[check_address];
  assign macro_stored[3]  = dut.u_elastic.u_sram_3.u_macro.memory[check_address];
  assign macro_stored[4]  = dut.u_elastic.u_sram_4.u_macro.memory[check_address];
  assign macro_stored[5]  = dut.u_elastic.u_sram_5.u_macro.memory[check_address];
  assign macro_stored[6]  = dut.u_elastic.u_sram_6.u_macro.memory[check_address];
  assign macro_stored[7]  = dut.u_elastic.u_sram_7.u_macro.memory[check_address];

  // Symbol values
  function automatic bit [15:0] payload_value(int index);
    bit [14:0] scrambled;
    scrambled = 15'(index * 15'h2D4B) ^ scramble_mask;
    return {scrambled, 1'b1};
  endfunction

  // Training carries the pattern, inverted in the superframes that must miss
  function automatic bit [15:0] marked_value(int at);
    bit [15:0] value;
    bit [31:0] pattern;
    value   = random.next()[15:0];
    pattern = corrupting ? ~framing.pattern : framing.pattern;
    if (at < 8) begin
      value[15] = pattern[4*at+3];
      value[11] = pattern[4*at+2];
      value[7]  = pattern[4*at+1];
      value[3]  = pattern[4*at];
    end
    value[0] = 1'b0;
    return value;
  endfunction

  function automatic bit is_payload(int at);
    return at >= int'(framing.training) && (at - int'(framing.training) + 1) % int'(framing.spacing) != 0;
  endfunction

  // Open a phase at the next symbol of the stream
  function automatic void new_phase(string name);
    stream_phase++;
    phases = stream_phase + 1;
    phase_name[stream_phase] = name;
    phase_last[stream_phase] = payload_next - 1;
    $display("latency_tb: phase %0d, %s, from payload symbol %0d at clk_rx edge %0d", stream_phase, name,
             payload_next, edges);
  endfunction

  // Build the next input word and note its payload indexes
  function automatic bit [511:0] next_word();
    bit [511:0] word;
    bit [15:0]  value;
    word_first = payload_next;
    word_count = 0;
    for (int lane = 0; lane < 32; lane++) begin
      if (position == 0) begin
        corrupting = corrupt_frames > 0;
        if (corrupt_frames > 0) begin
          corrupt_frames--;
          if (corrupt_frames == 0) begin
            new_phase($sformatf("mode %s after a lost lock", rate_sel ? "B" : "A"));
          end
        end
        phase_boundaries[stream_phase]++;
      end
      if (is_payload(position)) begin
        if (payload_next >= INDEXES) begin
          if (payload_next == INDEXES) begin
            error("stimulus: more payload symbols than unique values, shorten the run");
            payload_next++;
          end
          value = 16'h0000;
        end else begin
          value = payload_value(payload_next);
          index_of[value[15:1]]       = payload_next;
          position_of[payload_next]   = position;
          phase_of[payload_next]      = stream_phase;
          phase_last[stream_phase]    = payload_next;
          payload_next++;
          word_count++;
        end
      end else begin
        value = marked_value(position);
      end
      word[16*lane +: 16] = value;
      position = (position + 1 == int'(framing.length)) ? 0 : position + 1;
    end
    return word;
  endfunction

  // Drive words on the falling edge of the selected source clock, with idle
  // cycles drawn from their own generator so that the data stay those of a run
  // without gaps
  task automatic drive_word();
    traffic_cycles += int'(traffic_on);
    if (traffic_on && (gap_percent == 0 || gap_random.below(100) >= gap_percent)) begin
      rx_data  <= next_word();
      rx_valid <= 1'b1;
      words_sent++;
    end else begin
      rx_data  <= {16{random.next()}};
      rx_valid <= 1'b0;
      word_count = 0;
      idle_cycles += int'(traffic_on);
    end
  endtask

  always @(negedge clk_a) begin
    if (!rate_sel) begin
      drive_word();
    end
  end

  always @(negedge clk_b) begin
    if (rate_sel) begin
      drive_word();
    end
  end

  // Start a window when a written symbol belongs to a newer phase
  function automatic void open_window(int index, int lane);
    int skipped;
    if (window_seen) begin
      skipped = phase_last[window_phase] - expected_next + 1;
      if (skipped > 31) begin
        error($sformatf("%0d payload symbols of phase %0d were never written, more than one partial word",
                        skipped, window_phase));
      end
    end
    window_seen   = 1;
    window_phase  = phase_of[index];
    expected_next = index;
    $display("latency_tb: phase %0d window from payload symbol %0d, first SRAM write at clk_rx edge %0d",
             window_phase, index, edges);
    if (position_of[index] != int'(framing.training)) begin
      error($sformatf("the window starts at superframe position %0d, not at the first payload symbol",
                      position_of[index]));
    end
    if (lane != 0) begin
      error($sformatf("the window starts in lane %0d of a word, not in a new word", lane));
    end
  endfunction

  // Take one SRAM write apart and measure each symbol
  task automatic measure_write();
    bit [15:0] symbol;
    int        index;
    int        last;
    int        path;
    int        latency;
    int        latency_words;
    int        counted;
    for (int macro = 1; macro < 8; macro++) begin
      if (macro_enable[macro] !== 1'b1 || macro_address[macro] !== macro_address[0]) begin
        error($sformatf("SRAM %0d is not written with SRAM 0", macro));
      end
    end
    if (words_written > 0 && macro_address[0] != last_address + 6'd1) begin
      error($sformatf("word written at address %0d after address %0d", macro_address[0], last_address));
    end
    last_address = macro_address[0];
    check_pending = 1;
    check_address = macro_address[0];

    // Lane 31 holds the symbol that completed the word, so the word path is
    // timed from its capture and the packing wait counted in words before it
    symbol = macro_data[7][63:48];
    last   = (symbol[0] === 1'b1) ? index_of[symbol[15:1]] : -1;
    path   = (last >= 0) ? int'(edges - capture_edge[last]) + 1 : 0;

    for (int lane = 0; lane < 32; lane++) begin
      symbol = macro_data[lane / 4][16 * (lane % 4) +: 16];
      check_data[16*lane +: 16] = symbol;
      index = (symbol[0] === 1'b1) ? index_of[symbol[15:1]] : -1;
      if (index < 0 || capture_edge[index] == 0 || last < 0) begin
        error($sformatf("lane %0d of word %0d holds 0x%04h, which matches no captured payload symbol",
                        lane, words_written, symbol));
        continue;
      end
      if (!window_seen || phase_of[index] > window_phase) begin
        open_window(index, lane);
      end
      if (index != expected_next) begin
        error($sformatf("lane %0d of word %0d holds payload symbol %0d where %0d was due (lost or reordered)",
                        lane, words_written, index, expected_next));
      end
      expected_next = index + 1;
      latency       = int'(edges - capture_edge[index]) + 1;
      latency_words = path + word_of[last] - word_of[index];
      counted       = count_words ? latency_words : latency;
      if (counted > WRITE_EDGES) begin
        error($sformatf("payload symbol %0d took %0d edges, more than %0d%s (captured at edge %0d, written at edge %0d)",
                        index, counted, WRITE_EDGES, words_note,
                        capture_edge[index], edges));
      end
      longest_edges[window_phase] = (latency > longest_edges[window_phase]) ? latency : longest_edges[window_phase];
      longest_words[window_phase] = (latency_words > longest_words[window_phase]) ?
                                    latency_words : longest_words[window_phase];
      histogram_edges[window_phase][(latency > LONGEST) ? LONGEST : latency]++;
      histogram_words[window_phase][(latency_words > LONGEST) ? LONGEST : latency_words]++;
      phase_symbols[window_phase]++;
      symbols_measured++;
    end
    phase_words[window_phase]++;
    words_written++;
  endtask

  // Count clk_rx edges, note captures and measure SRAM writes at each edge
  always @(posedge dut.clk_rx) begin
    real expected;
    edges++;
    if (rx_valid === 1'b1) begin
      expected = rate_sel ? CLK_B_PERIOD : period_a;
      if ($realtime - edge_time > expected + 1.0 || $realtime - edge_time < expected - 1.0) begin
        error($sformatf("clk_rx period %0.3f ps at a captured word, where the selected clock has %0.3f ps",
                        $realtime - edge_time, expected));
      end
      words_captured++;
      for (int index = word_first; index < word_first + word_count; index++) begin
        capture_edge[index] = edges;
        word_of[index]      = words_captured;
      end
    end
    edge_time = $realtime;

    // Words completed before a lost lock can still be on their way
    if (macro_enable[0] === 1'b1) begin
      if (!locked && edges - lock_lost_edge > 12) begin
        error("SRAM written while the lock machine is not in lock");
      end
      measure_write();
    end else if (rst_rx_n === 1'b1 && edges > 40) begin
      for (int macro = 0; macro < 8; macro++) begin
        if (macro_enable[macro] !== 1'b0) begin
          error($sformatf("SRAM %0d write enable is %b while SRAM 0 is not written", macro, macro_enable[macro]));
        end
      end
    end

    if (dut.lock_state == 2'd2 && !locked) begin
      locked = 1;
      $display("latency_tb: lock at clk_rx edge %0d", edges);
    end else if (locked && dut.lock_state != 2'd2) begin
      locked = 0;
      lock_losses++;
      lock_lost_edge = edges;
      $display("latency_tb: lock ended at clk_rx edge %0d", edges);
      if (lock_losses > events_started) begin
        error("lock lost without a rate switch or flush");
      end
    end
  end

  // Check that each write reached every macro
  always @(negedge dut.clk_rx) begin
    if (check_pending) begin
      check_pending = 0;
      for (int macro = 0; macro < 8; macro++) begin
        if (macro_stored[macro] !== check_data[64*macro +: 64]) begin
          error($sformatf("SRAM %0d does not hold the word written at address %0d", macro, check_address));
        end
      end
    end
  end

  // APB write with the master on the falling edge of pclk
  task automatic apb_write(bit [11:0] address, bit [31:0] value);
    @(negedge pclk);
    apb_psel    = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite  = 1'b1;
    apb_paddr   = address;
    apb_pwdata  = value;
    @(negedge pclk);
    apb_penable = 1'b1;
    repeat (20) begin
      #1;
      if (apb_pready === 1'b1) begin
        break;
      end
      @(negedge pclk);
    end
    if (apb_pready !== 1'b1 || apb_pslverr !== 1'b0) begin
      error($sformatf("APB write of 0x%03h failed", address));
    end
    @(negedge pclk);
    apb_psel    = 1'b0;
    apb_penable = 1'b0;
  endtask

  // Payload symbols in one superframe
  function automatic int superframe_payload();
    int count;
    count = 0;
    for (int at = 0; at < int'(framing.length); at++) begin
      count += int'(is_payload(at));
    end
    return count;
  endfunction

  // Program the framing of one mode
  task automatic program_mode(int mode);
    bit [11:0] base;
    base = (mode == 0) ? ADDR_A_LENGTH : ADDR_B_LENGTH;
    apb_write(base, 32'(framing_of[mode].length));
    apb_write(base + 12'h004, {16'h0000, 8'(framing_of[mode].spacing), 2'b00, 6'(framing_of[mode].training)});
    apb_write(base + 12'h008, framing_of[mode].pattern);
    apb_write(base + 12'h00C, {20'h00000, 4'(framing_of[mode].misses), 2'b00, 6'(framing_of[mode].hit)});
  endtask

  // Send words until the count is reached
  task automatic send_words(int count);
    int target;
    target = words_sent + count;
    traffic_on = 1;
    wait (words_sent >= target);
  endtask

  // Switch the rate with the input idle, as the upstream block does
  task automatic switch_rate();
    traffic_on = 0;
    repeat (8) @(negedge dut.clk_rx);
    events_started++;
    rate_sel = ~rate_sel;
    $display("latency_tb: rate_sel %0d at clk_rx edge %0d", rate_sel, edges);
    repeat (64) @(negedge dut.clk_rx);
    period_fec = (rate_sel ? CLK_B_PERIOD : period_a) * 50.0 / 49.0;
    framing    = framing_of[rate_sel];
    position   = (int'(framing.length) - distance % int'(framing.length)) % int'(framing.length);
    new_phase($sformatf("mode %s after a rate switch", rate_sel ? "B" : "A"));
  endtask

  // Change the pattern of the mode in use with the input idle
  task automatic change_pattern();
    bit [31:0] pattern;
    traffic_on = 0;
    repeat (16) @(negedge dut.clk_rx);
    events_started++;
    pattern = {framing.pattern[15:0], framing.pattern[31:16]};
    apb_write(rate_sel ? ADDR_B_PATTERN : ADDR_A_PATTERN, pattern);
    repeat (32) @(negedge dut.clk_rx);
    framing_of[rate_sel].pattern = pattern;
    framing.pattern              = pattern;
    new_phase($sformatf("mode %s after a framing change", rate_sel ? "B" : "A"));
  endtask

  // Miss the training at more boundaries than MISSES allows
  task automatic lose_lock();
    int phase;
    phase = stream_phase;
    events_started++;
    corrupt_frames = int'(framing.misses) + 1;
    $display("latency_tb: training inverted in the next %0d superframes", corrupt_frames);
    wait (stream_phase > phase);
  endtask

  initial begin
    string mode_text;
    int    length;
    int    training;
    int    spacing;
    int    switches;
    int    losses;
    int    reframes;
    int    required;
    int    unwritten;
    int    longest;

    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("mode=%s", mode_text)) mode_text = "A";
    if (!$value$plusargs("length=%d", length)) length = 161;
    if (!$value$plusargs("training=%d", training)) training = 32;
    if (!$value$plusargs("spacing=%d", spacing)) spacing = 16;
    if (!$value$plusargs("superframes=%d", superframes)) superframes = 40;
    if (!$value$plusargs("minimum=%d", minimum)) minimum = 1000;
    if (!$value$plusargs("gaps=%d", gap_percent)) gap_percent = 0;
    if (!$value$plusargs("switches=%d", switches)) switches = 0;
    if (!$value$plusargs("lose=%d", losses)) losses = 0;
    if (!$value$plusargs("reframe=%d", reframes)) reframes = 0;
    if (!$value$plusargs("period_a=%f", period_a)) period_a = 1.0e6 / 1062.5;
    count_words = $test$plusargs("words");
    words_note  = "";
    if (count_words) begin
      words_note = ", with the packing wait counted in words";
    end
    if (mode_text != "A" && mode_text != "B") begin
      $display("BENCH FAIL: +mode must be A or B");
      $fatal(1, "latency_tb settings");
    end
    if (switches + losses + reframes >= PHASES) begin
      $display("BENCH FAIL: at most %0d rate switches and flushes in one run", PHASES - 1);
      $fatal(1, "latency_tb settings");
    end
    rate_sel      = (mode_text == "B");
    period_fec    = (rate_sel ? CLK_B_PERIOD : period_a) * 50.0 / 49.0;
    random        = new(seed);
    gap_random    = new(seed + 1000);
    scramble_mask = random.next()[14:0];
    if (!$value$plusargs("distance=%d", distance)) distance = 32 + random.below(length);
    framing_of[0] = make_framing(length, training, spacing, default_framing(0).pattern, 30, 3);
    framing_of[1] = make_framing(length, training, spacing, default_framing(1).pattern, 30, 3);
    framing       = framing_of[rate_sel];
    $display("latency_tb: mode %s, %s seed %0d, clk_a %0.3f ps, first training %0d symbols in, %0d superframes",
             mode_text, framing_text(framing), seed, period_a, distance, superframes);
    $display("latency_tb: %0d%% idle input cycles, %0d rate switches, %0d lost locks, %0d framing changes",
             gap_percent, switches, losses, reframes);
    if (count_words) begin
      $display("latency_tb: the bound of %0d edges counts the packing wait in input words", WRITE_EDGES);
    end else begin
      $display("latency_tb: the bound of %0d edges counts the packing wait in clk_rx edges", WRITE_EDGES);
    end

    foreach (index_of[i]) begin
      index_of[i]     = -1;
      capture_edge[i] = 0;
    end
    position       = (length - distance % length) % length;
    payload_next   = 0;
    stream_phase   = 0;
    phases         = 1;
    phase_name[0]  = $sformatf("mode %s", mode_text);
    phase_last[0]  = -1;
    lock_lost_edge = -100;
    traffic_on     = 0;
    rx_valid       = 1'b0;
    rx_data        = '0;
    apb_psel       = 1'b0;
    apb_penable    = 1'b0;
    apb_pwrite     = 1'b0;
    apb_paddr      = '0;
    apb_pwdata     = '0;
    rst_rx_n       = 1'b0;
    rst_fec_n      = 1'b0;
    presetn        = 1'b0;

    // Release the resets with both PLLs running
    repeat (4) @(negedge pclk);
    @(posedge pclk);
    #1000;
    presetn = 1'b1;
    @(posedge clk_fec);
    #50;
    rst_fec_n = 1'b1;
    @(posedge dut.clk_rx);
    #50;
    rst_rx_n = 1'b1;
    repeat (8) @(negedge dut.clk_rx);

    // Program the framing of both modes
    program_mode(0);
    program_mode(1);
    repeat (12) @(negedge pclk);
    repeat (16) @(negedge dut.clk_rx);

    // Send the superframes, then each rate switch and flush with its own superframes
    $display("latency_tb: traffic from clk_rx edge %0d", edges + 1);
    send_words((superframes * length + distance) / 32);
    repeat (switches) begin
      switch_rate();
      send_words((superframes * length + distance) / 32);
    end
    repeat (losses) begin
      lose_lock();
      send_words(superframes * length / 32);
    end
    repeat (reframes) begin
      change_pattern();
      send_words(superframes * length / 32);
    end
    traffic_on = 0;
    repeat (40) @(negedge dut.clk_rx);

    // Judge each phase
    $display("latency_tb: %0d of %0d input cycles idle while traffic was on", idle_cycles, traffic_cycles);
    unwritten = payload_next - expected_next;
    if (!window_seen) begin
      error("no payload symbol was written");
    end else if (unwritten > 31) begin
      error($sformatf("%0d payload symbols after the last one written never reached the SRAM", unwritten));
    end
    if (lock_losses != events_started) begin
      error($sformatf("the lock ended %0d times after %0d rate switches and flushes", lock_losses, events_started));
    end
    if (symbols_measured < minimum) begin
      error($sformatf("only %0d symbols measured, at least %0d needed", symbols_measured, minimum));
    end
    for (int phase = 0; phase < phases; phase++) begin
      required = (phase_boundaries[phase] - 5) * superframe_payload() - 31;
      longest  = count_words ? longest_words[phase] : longest_edges[phase];
      $display("latency_tb: phase %0d, %s: %0d symbols in %0d words measured, maximum %0d edges%s",
               phase, phase_name[phase], phase_symbols[phase], phase_words[phase], longest,
               count_words ? $sformatf(" with the wait in words, %0d edges in all", longest_edges[phase]) : "");
      for (int latency = 1; latency <= LONGEST; latency++) begin
        if (histogram_edges[phase][latency] > 0 || histogram_words[phase][latency] > 0) begin
          if (gap_percent > 0) begin
            $display("latency_tb: phase %0d %2d%s edges %6d symbols, %6d with the wait in words", phase, latency,
                     (latency == LONGEST) ? "+" : " ", histogram_edges[phase][latency],
                     histogram_words[phase][latency]);
          end else begin
            $display("latency_tb: phase %0d %2d%s edges %6d symbols", phase, latency,
                     (latency == LONGEST) ? "+" : " ", histogram_edges[phase][latency]);
          end
        end
      end

      // Report the bound of every phase, beyond the first 20 errors
      if (phase_symbols[phase] < required) begin
        error($sformatf("phase %0d: only %0d symbols measured, at least %0d needed", phase,
                        phase_symbols[phase], required));
      end
      if (longest > WRITE_EDGES) begin
        errors++;
        $display("BENCH ERROR: phase %0d, %s, reached %0d edges, more than %0d%s", phase, phase_name[phase],
                 longest, WRITE_EDGES, words_note);
      end else if (longest != WRITE_EDGES) begin
        error($sformatf("phase %0d: the longest latency is %0d edges, and the run must reach exactly %0d",
                        phase, longest, WRITE_EDGES));
      end
    end
    $display("latency_tb: %0d symbols in %0d words measured, maximum %0d edges", symbols_measured,
             words_written, count_words ? longest_words.max()[0] : longest_edges.max()[0]);
    if (errors == 0) begin
      $display("BENCH PASS");
      $finish;
    end else begin
      $display("BENCH FAIL: %0d errors", errors);
      $fatal(1, "latency_tb failed");
    end
  end

  // Stop a run that hangs
  initial begin
    #(500.0e6);
    $display("BENCH FAIL: watchdog");
    $fatal(1, "latency_tb watchdog");
  end

endmodule
