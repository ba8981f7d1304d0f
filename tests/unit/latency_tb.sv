// Input to SRAM latency bench

`timescale 1ps/1fs

module latency_tb;
  import dfr_model_pkg::*;

  localparam real CLK_A_PERIOD   = 1.0e6 / 1062.5;
  localparam real CLK_B_PERIOD   = 1.0e6 / 875.0;
  localparam real CLK_FEC_PERIOD = 1.0e6 / 1041.25;
  localparam real PCLK_PERIOD    = 10000.0;
  localparam int  LONGEST        = 16;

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
    .rate_sel        (1'b0),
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
  int        seed;
  int        distance;
  int        superframes;
  int        minimum;
  dfr_random random;

  // Upstream stream
  int        position;
  bit        traffic_on;
  int        payload_next;
  int        word_first;
  int        word_count;
  bit [14:0] scramble_mask;
  int        index_of [INDEXES];
  int        position_of [INDEXES];
  longint    capture_edge [INDEXES];

  // Measurement
  longint    edges;
  bit        locked;
  int        errors;
  int        expected_next;
  bit        window_seen;
  int        words_written;
  int        symbols_measured;
  int        longest;
  int        histogram [LONGEST + 1];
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

  // Clocks
  initial begin
    clk_a = 1'b0;
    forever #(CLK_A_PERIOD / 2.0) clk_a = ~clk_a;
  end

  initial begin
    clk_b = 1'b0;
    #(CLK_B_PERIOD / 7.0);
    forever #(CLK_B_PERIOD / 2.0) clk_b = ~clk_b;
  end

  initial begin
    clk_fec = 1'b0;
    #(CLK_FEC_PERIOD / 3.0);
    forever #(CLK_FEC_PERIOD / 2.0) clk_fec = ~clk_fec;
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

  function automatic bit [15:0] marked_value(int at);
    bit [15:0] value;
    value = random.next()[15:0];
    if (at < 8) begin
      value[15] = framing.pattern[4*at+3];
      value[11] = framing.pattern[4*at+2];
      value[7]  = framing.pattern[4*at+1];
      value[3]  = framing.pattern[4*at];
    end
    value[0] = 1'b0;
    return value;
  endfunction

  function automatic bit is_payload(int at);
    return at >= int'(framing.training) && (at - int'(framing.training) + 1) % int'(framing.spacing) != 0;
  endfunction

  // Build the next input word and note its payload indexes
  function automatic bit [511:0] next_word();
    bit [511:0] word;
    bit [15:0]  value;
    word_first = payload_next;
    word_count = 0;
    for (int lane = 0; lane < 32; lane++) begin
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

  // Drive back-to-back words on the falling edge of clk_a
  always @(negedge clk_a) begin
    if (traffic_on) begin
      rx_data  <= next_word();
      rx_valid <= 1'b1;
    end else begin
      rx_data  <= {16{random.next()}};
      rx_valid <= 1'b0;
      word_count = 0;
    end
  end

  // Take one SRAM write apart and measure each symbol
  task automatic measure_write();
    bit [15:0] symbol;
    int        index;
    int        latency;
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
    for (int lane = 0; lane < 32; lane++) begin
      symbol = macro_data[lane / 4][16 * (lane % 4) +: 16];
      check_data[16*lane +: 16] = symbol;
      index = (symbol[0] === 1'b1) ? index_of[symbol[15:1]] : -1;
      if (index < 0 || capture_edge[index] == 0) begin
        error($sformatf("lane %0d of word %0d holds 0x%04h, which matches no captured payload symbol",
                        lane, words_written, symbol));
        continue;
      end
      if (!window_seen) begin
        window_seen = 1;
        expected_next = index;
        $display("latency_tb: first SRAM write at clk_rx edge %0d, window starting at payload symbol %0d",
                 edges, index);
        if (position_of[index] != int'(framing.training)) begin
          error($sformatf("the window starts at superframe position %0d, not at the first payload symbol",
                          position_of[index]));
        end
      end
      if (index != expected_next) begin
        error($sformatf("lane %0d of word %0d holds payload symbol %0d where %0d was due (lost or reordered)",
                        lane, words_written, index, expected_next));
      end
      expected_next = index + 1;
      latency = int'(edges - capture_edge[index]) + 1;
      if (latency > WRITE_EDGES) begin
        error($sformatf("payload symbol %0d took %0d edges, more than %0d (captured at edge %0d, written at edge %0d)",
                        index, latency, WRITE_EDGES, capture_edge[index], edges));
      end
      if (latency > longest) begin
        longest = latency;
      end
      histogram[(latency > LONGEST) ? LONGEST : latency]++;
      symbols_measured++;
    end
    words_written++;
  endtask

  // Count clk_rx edges, note captures and measure SRAM writes at each edge
  always @(posedge dut.clk_rx) begin
    edges++;
    if (rx_valid === 1'b1) begin
      for (int index = word_first; index < word_first + word_count; index++) begin
        capture_edge[index] = edges;
      end
    end
    if (macro_enable[0] === 1'b1) begin
      if (!locked) begin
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
      error("lock lost");
      locked = 0;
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

  initial begin
    int length;
    int training;
    int spacing;
    int required;
    int unwritten;

    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("length=%d", length)) length = 161;
    if (!$value$plusargs("training=%d", training)) training = 32;
    if (!$value$plusargs("spacing=%d", spacing)) spacing = 16;
    if (!$value$plusargs("superframes=%d", superframes)) superframes = 40;
    if (!$value$plusargs("minimum=%d", minimum)) minimum = 1000;
    random        = new(seed);
    scramble_mask = random.next()[14:0];
    if (!$value$plusargs("distance=%d", distance)) distance = 32 + random.below(length);
    framing = make_framing(length, training, spacing, default_framing(0).pattern, 30, 3);
    $display("latency_tb: %s seed %0d, first training %0d symbols in, %0d superframes",
             framing_text(framing), seed, distance, superframes);

    foreach (index_of[i]) begin
      index_of[i]     = -1;
      capture_edge[i] = 0;
    end
    position     = (length - distance % length) % length;
    payload_next = 0;
    traffic_on   = 0;
    rx_valid     = 1'b0;
    rx_data      = '0;
    apb_psel     = 1'b0;
    apb_penable  = 1'b0;
    apb_pwrite   = 1'b0;
    apb_paddr    = '0;
    apb_pwdata   = '0;
    rst_rx_n     = 1'b0;
    rst_fec_n    = 1'b0;
    presetn      = 1'b0;

    // Release the resets in mode A
    repeat (4) @(negedge pclk);
    @(posedge pclk);
    #1000;
    presetn = 1'b1;
    @(posedge clk_fec);
    #50;
    rst_fec_n = 1'b1;
    @(posedge clk_a);
    #50;
    rst_rx_n = 1'b1;
    repeat (8) @(negedge clk_a);

    // Program the framing of mode A
    apb_write(ADDR_A_LENGTH, 32'(length));
    apb_write(ADDR_A_SPACING, {16'h0000, 8'(spacing), 2'b00, 6'(training)});
    apb_write(ADDR_A_PATTERN, framing.pattern);
    apb_write(ADDR_A_LOCK, {20'h00000, 4'(framing.misses), 2'b00, 6'(framing.hit)});
    repeat (12) @(negedge pclk);
    repeat (16) @(negedge clk_a);

    // Send the superframes back to back
    traffic_on = 1;
    $display("latency_tb: traffic from clk_rx edge %0d", edges + 1);
    repeat ((superframes * length + distance) / 32) @(negedge clk_a);
    traffic_on = 0;
    repeat (40) @(negedge clk_a);

    // Judge the run
    required  = (superframes - 5) * superframe_payload() - 31;
    unwritten = payload_next - expected_next;
    if (!window_seen) begin
      error("no payload symbol was written");
    end else if (unwritten > 31) begin
      error($sformatf("%0d payload symbols after the last one written never reached the SRAM", unwritten));
    end
    if (symbols_measured < minimum || symbols_measured < required) begin
      error($sformatf("only %0d symbols measured, at least %0d needed", symbols_measured,
                      (minimum > required) ? minimum : required));
    end
    if (longest != WRITE_EDGES) begin
      error($sformatf("the longest latency is %0d edges, and the run must reach exactly %0d",
                      longest, WRITE_EDGES));
    end
    $display("latency_tb: %0d symbols in %0d words measured, maximum %0d edges", symbols_measured,
             words_written, longest);
    for (int latency = 1; latency <= LONGEST; latency++) begin
      if (histogram[latency] > 0) begin
        $display("latency_tb: %2d%s edges %6d symbols", latency, (latency == LONGEST) ? "+" : " ",
                 histogram[latency]);
      end
    end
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
