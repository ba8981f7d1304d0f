// Dharwad-DFR top-level testbench

`timescale 1ps/1fs

module dharwad_dfr_tb;

  import dfr_model_pkg::*;

  // Clock periods in ps
  localparam real CLK_A_PERIOD     = 1.0e6 / 1062.5;
  localparam real CLK_B_PERIOD     = 1.0e6 / 875.0;
  localparam real CLK_FEC_A_PERIOD = 1.0e6 / 1041.25;
  localparam real CLK_FEC_B_PERIOD = 1.0e6 / 857.5;
  localparam real PCLK_PERIOD      = 10000.0;

  logic [511:0] rx_data;
  logic         rx_valid;
  wire  [511:0] fec_data;
  wire          fec_valid;
  wire          est_pilot_valid;
  logic         est_pilot_ready;
  wire  [31:0]  est_pilot_data;
  wire          est_pilot_pair;
  wire  [12:0]  est_pilot_index;
  wire          est_train_valid;
  logic         est_train_ready;
  wire          est_train_first;
  wire  [127:0] est_train_data;
  logic         apb_psel;
  logic         apb_penable;
  logic         apb_pwrite;
  logic [11:0]  apb_paddr;
  logic [31:0]  apb_pwdata;
  logic [3:0]   apb_pstrb;
  logic [2:0]   apb_pprot;
  wire  [31:0]  apb_prdata;
  wire          apb_pready;
  wire          apb_pslverr;
  logic         clk_a;
  logic         clk_b;
  logic         clk_fec;
  logic         pclk;
  logic         scan_clk;
  logic         rst_rx_n;
  logic         rst_fec_n;
  logic         presetn;
  logic         rate_sel;
  logic         test_mode;
  logic         scan_en;
  logic [15:0]  scan_in;
  wire  [15:0]  scan_out;

  dharwad_dfr dut (
    .rx_data         (rx_data),
    .rx_valid        (rx_valid),
    .fec_data        (fec_data),
    .fec_valid       (fec_valid),
    .est_pilot_valid (est_pilot_valid),
    .est_pilot_ready (est_pilot_ready),
    .est_pilot_data  (est_pilot_data),
    .est_pilot_pair  (est_pilot_pair),
    .est_pilot_index (est_pilot_index),
    .est_train_valid (est_train_valid),
    .est_train_ready (est_train_ready),
    .est_train_first (est_train_first),
    .est_train_data  (est_train_data),
    .apb_psel        (apb_psel),
    .apb_penable     (apb_penable),
    .apb_pwrite      (apb_pwrite),
    .apb_paddr       (apb_paddr),
    .apb_pwdata      (apb_pwdata),
    .apb_pstrb       (apb_pstrb),
    .apb_pprot       (apb_pprot),
    .apb_prdata      (apb_prdata),
    .apb_pready      (apb_pready),
    .apb_pslverr     (apb_pslverr),
    .clk_a           (clk_a),
    .clk_b           (clk_b),
    .clk_fec         (clk_fec),
    .pclk            (pclk),
    .scan_clk        (scan_clk),
    .rst_rx_n        (rst_rx_n),
    .rst_fec_n       (rst_fec_n),
    .presetn         (presetn),
    .rate_sel        (rate_sel),
    .test_mode       (test_mode),
    .scan_en         (scan_en),
    .scan_in         (scan_in),
    .scan_out        (scan_out)
  );

  dfr_model      model;
  dfr_scoreboard board;
  dfr_framer     framer;
  dfr_random     random;
  dfr_random     apb_random;

  string         test_name;
  int            seed;
  int            failures;
  bit            checks_armed;
  real           fec_period;
  realtime       watchdog_ps;

  // Upstream control, read by the upstream process at each falling edge
  bit            upstream_b;
  bit            traffic_on;
  bit            stop_request;
  int            stop_position;
  int            gap_left;
  int            training_gap;
  bit            rephase_request;
  int            rephase_distance;
  bit            rx_assert_request;
  bit            rx_release_request;
  int            rx_ignore;
  int            rx_epoch;
  realtime       rx_reset_time;
  bit            rx_ready_seen;
  int            pilot_ready_percent;
  int            train_ready_percent;
  event          rx_tick;

  // Estimator ports
  bit            pilot_waiting;
  bit [45:0]     pilot_held;
  bit            train_waiting;
  bit [128:0]    train_held;

  // FEC port
  bit            fec_assert_request;
  bit            fec_release_request;
  int            fec_resets;
  int            fec_reset_window;
  longint        fec_reset_word;
  bit            fec_ready_seen;
  longint        fec_cycles;
  bit            fec_valid_last;
  int            fec_valid_falls;
  longint        fec_word_cycles[$];
  event          fec_tick;

  // Register shadow and counter bases
  bit            pclk_ready_seen;
  int            overflow_base;
  int            underflow_base;

  // Report a failure and stop after many
  task automatic fail(string text);
    $display("ERROR %0t ps: %s", $realtime, text);
    failures++;
    if (failures >= 20) begin
      $display("BENCH FAIL (%0d errors, stopped)", failures);
      $finish;
    end
  endtask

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
    #(CLK_FEC_A_PERIOD / 3.0);
    forever #(fec_period / 2.0) clk_fec = ~clk_fec;
  end

  initial begin
    pclk = 1'b0;
    #(PCLK_PERIOD / 5.0);
    forever #(PCLK_PERIOD / 2.0) pclk = ~pclk;
  end

  // Upstream block and estimators, on the falling edge of the selected source clock
  initial begin
    forever begin
      if (upstream_b) begin
        @(negedge clk_b);
      end else begin
        @(negedge clk_a);
      end
      upstream_step();
      -> rx_tick;
    end
  end

  task automatic upstream_step();
    bit         taken;
    bit [511:0] word;
    bit         ready;
    int         started;

    // Reset requests
    if (rx_assert_request) begin
      rx_assert_request = 0;
      rst_rx_n          = 1'b0;
      rx_epoch++;
      rx_reset_time     = $realtime;
      model.reset_rx();
      overflow_base     = board.overflow_skips;
    end else if (rx_release_request) begin
      rx_release_request = 0;
      rx_ignore          = 2;
    end
    taken = (rst_rx_n === 1'b1) && rx_ignore == 0;
    if (rx_ignore > 0) begin
      rx_ignore--;
    end

    // Input word
    if (stop_request && !model.pending_needs_lookahead() &&
        (stop_position < 0 || framer.position == stop_position)) begin
      traffic_on    = 0;
      stop_request  = 0;
      stop_position = -1;
    end
    if (traffic_on && gap_left == 0) begin
      if (taken && rephase_request) begin
        framer.rephase(rephase_distance);
        rephase_request = 0;
      end else if (!taken && rst_rx_n === 1'b1) begin
        framer.rephase(0);
      end
      started  = framer.started;
      word     = framer.next_word();
      rx_data  = word;
      rx_valid = 1'b1;
      if (taken) begin
        model.push_word(word);
      end

      // Pause after a word that starts a training sequence
      if (framer.started != started) begin
        gap_left = training_gap;
      end
    end else begin
      if (traffic_on && gap_left > 0) begin
        gap_left--;
      end
      rx_valid = 1'b0;
      rx_data  = {16{random.next()}};
    end

    // Estimator readiness
    ready = (random.below(100) < pilot_ready_percent);
    est_pilot_ready = ready;
    ready = (random.below(100) < train_ready_percent);
    est_train_ready = ready;

    #1;
    if (taken && !rx_ready_seen) begin
      rx_ready_seen = 1;
    end
    check_pilot_port();
    check_train_port();
  endtask

  task automatic check_pilot_port();
    seen_pilot_t seen;
    if (rst_rx_n !== 1'b1) begin
      if (est_pilot_valid !== 1'b0 && checks_armed) begin
        fail("est_pilot_valid is not low while rst_rx_n is asserted");
      end
      pilot_waiting = 0;
      return;
    end
    if (!rx_ready_seen) begin
      return;
    end
    if (est_pilot_valid === 1'b1) begin
      if ($isunknown({est_pilot_data, est_pilot_pair, est_pilot_index})) begin
        fail("est_pilot entry holds unknown bits");
      end
      if (pilot_waiting && pilot_held != {est_pilot_data, est_pilot_pair, est_pilot_index}) begin
        fail("est_pilot entry changed before it was taken");
      end
      if (est_pilot_ready) begin
        seen.data      = est_pilot_data;
        seen.pair      = est_pilot_pair;
        seen.index     = est_pilot_index;
        seen.time_seen = $realtime;
        seen.epoch     = rx_epoch;
        board.add_pilot(seen);
        pilot_waiting = 0;
      end else begin
        pilot_waiting = 1;
        pilot_held    = {est_pilot_data, est_pilot_pair, est_pilot_index};
      end
    end else begin
      if (est_pilot_valid !== 1'b0) begin
        fail("est_pilot_valid is unknown");
      end
      if (pilot_waiting) begin
        fail("est_pilot_valid fell before the entry was taken");
      end
      pilot_waiting = 0;
    end
  endtask

  task automatic check_train_port();
    seen_beat_t seen;
    if (rst_rx_n !== 1'b1) begin
      if (est_train_valid !== 1'b0 && checks_armed) begin
        fail("est_train_valid is not low while rst_rx_n is asserted");
      end
      train_waiting = 0;
      return;
    end
    if (!rx_ready_seen) begin
      return;
    end
    if (est_train_valid === 1'b1) begin
      if ($isunknown({est_train_data, est_train_first})) begin
        fail("est_train beat holds unknown bits");
      end
      if (train_waiting && train_held != {est_train_data, est_train_first}) begin
        fail("est_train beat changed before it was taken");
      end
      if (est_train_ready) begin
        seen.data      = est_train_data;
        seen.first     = est_train_first;
        seen.time_seen = $realtime;
        seen.epoch     = rx_epoch;
        board.add_beat(seen);
        train_waiting = 0;
      end else begin
        train_waiting = 1;
        train_held    = {est_train_data, est_train_first};
      end
    end else begin
      if (est_train_valid !== 1'b0) begin
        fail("est_train_valid is unknown");
      end
      if (train_waiting) begin
        fail("est_train_valid fell before the beat was taken");
      end
      train_waiting = 0;
    end
  endtask

  // FEC decoder side
  initial begin
    forever begin
      @(negedge clk_fec);
      fec_step();
      -> fec_tick;
    end
  end

  task automatic fec_step();
    seen_word_t seen;
    fec_cycles++;
    if (fec_assert_request) begin
      fec_assert_request = 0;
      rst_fec_n          = 1'b0;
      fec_resets++;
      fec_reset_window   = model.window;
      fec_reset_word     = model.words;
      underflow_base     = board.contiguous_gaps;
      fec_valid_falls    = 0;
    end else if (fec_release_request) begin
      fec_release_request = 0;
      fec_ready_seen      = 1;
    end
    #1;

    // Count the ends of fec_valid bursts, since an underflow always ends one
    if (fec_valid_last && fec_valid !== 1'b1) begin
      fec_valid_falls++;
    end
    fec_valid_last = (fec_valid === 1'b1);

    if (rst_fec_n !== 1'b1) begin
      if (fec_valid !== 1'b0 && checks_armed) begin
        fail("fec_valid is not low while rst_fec_n is asserted");
      end
      return;
    end
    if (!fec_ready_seen) begin
      return;
    end
    if (fec_valid === 1'b1) begin
      if ($isunknown(fec_data)) begin
        fail("fec_data holds unknown bits with fec_valid");
      end
      seen.data       = fec_data;
      seen.time_seen  = $realtime;
      seen.cycle      = fec_cycles;
      seen.epoch_high = rx_epoch;
      seen.epoch_low  = ($realtime - rx_reset_time < 6.0 * fec_period) ? rx_epoch - 1 : rx_epoch;
      seen.fec_resets = fec_resets;
      seen.reset_window = fec_reset_window;
      seen.reset_word   = fec_reset_word;
      fec_word_cycles.push_back(fec_cycles);
      board.add_word(seen);
    end else if (fec_valid !== 1'b0) begin
      fail("fec_valid is unknown");
    end
  endtask

  // Waits
  task automatic wait_rx(int cycles);
    repeat (cycles) @(rx_tick);
  endtask

  task automatic wait_fec(int cycles);
    repeat (cycles) @(fec_tick);
  endtask

  task automatic wait_pclk(int cycles);
    repeat (cycles) @(negedge pclk);
  endtask

  task automatic wait_superframes(real count);
    wait_rx(int'(count * model.framing[model.mode].length / 32.0) + 1);
  endtask

  task automatic wait_words(int more);
    int target;
    target = board.matched_words + more;
    while (board.matched_words < target) begin
      @(fec_tick);
    end
  endtask

  task automatic wait_trainings(int more);
    int target;
    target = framer.started + more;
    while (framer.started < target) begin
      @(rx_tick);
    end
  endtask

  // Wait for the first output word of a window that opens after a given one
  task automatic wait_new_window(int after, realtime deadline, string what);
    bit found;
    found = 0;
    while (!found && $realtime < deadline) begin
      @(fec_tick);
      foreach (board.window_first_time[window]) begin
        if (window > after) begin
          found = 1;
        end
      end
    end
    if (!found) begin
      fail($sformatf("no output from the model's next window within eight superframes of %s", what));
    end else begin
      $display("INFO %0t ps: output follows the model again after %s", $realtime, what);
    end
  endtask

  // APB master, driven on the falling edge of pclk
  task automatic apb_access(input bit write, input bit [11:0] address, input bit [31:0] data,
                            input bit [3:0] strobe, output bit [31:0] read_data,
                            output bit error, input int expected_waits);
    int waits;
    @(negedge pclk);
    apb_psel    = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite  = write;
    apb_paddr   = address;
    apb_pwdata  = write ? data : apb_random.next();
    apb_pstrb   = write ? strobe : 4'b0000;
    apb_pprot   = apb_random.next()[2:0];
    @(negedge pclk);
    apb_penable = 1'b1;
    waits = 0;
    forever begin
      #1;
      if (apb_pready === 1'b1) begin
        break;
      end
      if (apb_pready !== 1'b0 && presetn === 1'b1 && pclk_ready_seen) begin
        fail("apb_pready is unknown");
      end
      waits++;
      if (waits > 5000) begin
        fail($sformatf("APB access to 0x%03h never completed", address));
        break;
      end
      @(negedge pclk);
    end
    read_data = apb_prdata;
    error     = apb_pslverr;
    // Check read data on reads only, since APB leaves it free on writes
    if ($isunknown(apb_pslverr) || (!write && $isunknown(apb_prdata))) begin
      fail($sformatf("APB access to 0x%03h returned unknown bits", address));
    end
    if (expected_waits >= 0 && waits != expected_waits) begin
      fail($sformatf("APB access to 0x%03h took %0d wait states", address, waits));
    end
    @(negedge pclk);
    apb_psel    = 1'b0;
    apb_penable = 1'b0;

    // Change the write data between accesses, where APB leaves it free
    apb_pwdata = apb_random.next();
  endtask

  task automatic apb_read(input bit [11:0] address, output bit [31:0] value);
    bit error;
    apb_access(0, address, 0, 0, value, error, 1);
    if (error) begin
      fail($sformatf("read of 0x%03h gave apb_pslverr", address));
    end
  endtask

  task automatic apb_write(input bit [11:0] address, input bit [31:0] value);
    bit [31:0] unused;
    bit        error;
    apb_access(1, address, value, 4'hF, unused, error, 1);
    if (error) begin
      fail($sformatf("write of 0x%03h gave apb_pslverr", address));
    end
  endtask

  task automatic expect_read(input bit [11:0] address, input bit [31:0] expected, input string name);
    bit [31:0] value;
    apb_read(address, value);
    if (value !== expected) begin
      fail($sformatf("%s reads 0x%08h, expected 0x%08h", name, value, expected));
    end
  endtask

  // Framing registers of one mode
  function automatic bit [11:0] mode_base(int mode);
    return (mode == 0) ? 12'h010 : 12'h020;
  endfunction

  task automatic program_framing(int mode, framing_t framing);
    bit [11:0] base;
    base = mode_base(mode);
    apb_write(base, framing.length);
    apb_write(base + 4, {16'h0000, framing.spacing[7:0], 2'b00, framing.training[5:0]});
    apb_write(base + 8, framing.pattern);
    apb_write(base + 12, {20'h00000, framing.misses[3:0], 2'b00, framing.hit[5:0]});
    model.configure(mode, framing);
    $display("INFO %0t ps: mode %s framing %s", $realtime, (mode == 0) ? "A" : "B",
             framing_text(framing));
  endtask

  // Traffic
  task automatic start_traffic(int distance);
    framer.set_framing(model.framing[model.mode]);

    // Allow the next window no words lost to a flush. Every caller starts traffic after a
    // quiet spell longer than a flush, and only an unfinished flush loses words
    // (specification, Output window).
    model.flush_word = model.words - FLUSH_WORDS - 1;

    rephase_distance = distance;
    rephase_request  = 1;
    traffic_on       = 1;
  endtask

  task automatic stop_traffic();
    stop_request = 1;
    while (traffic_on) begin
      @(rx_tick);
    end
  endtask

  // Framing change of the mode in use, with the upstream quiet around it
  task automatic change_framing(framing_t framing, int distance);
    stop_traffic();
    wait_rx(16);
    program_framing(model.mode, framing);
    wait_pclk(12);
    wait_rx(16);
    start_traffic(distance);
  endtask

  // Rate switch under traffic, as the upstream block and the FEC clock follow it
  task automatic rate_switch(int mode, int distance);
    int      window;
    realtime deadline;
    int      pilot_percent;
    int      train_percent;
    stop_traffic();
    pilot_percent       = pilot_ready_percent;
    train_percent       = train_ready_percent;
    pilot_ready_percent = 0;
    train_ready_percent = 0;
    wait_rx(40);
    window     = model.window;
    rate_sel   = mode[0];
    upstream_b = mode[0];
    fec_period = (mode == 0) ? CLK_FEC_A_PERIOD : CLK_FEC_B_PERIOD;
    $display("INFO %0t ps: rate_sel set to %0d", $realtime, mode);
    deadline   = $realtime + 8.0 * model.framing[mode].length / 32.0 *
                 ((mode == 0) ? CLK_A_PERIOD : CLK_B_PERIOD);
    wait_rx(100);
    model.switch_mode(mode);
    pilot_ready_percent = pilot_percent;
    train_ready_percent = train_percent;
    start_traffic(distance);
    wait_new_window(window, deadline, $sformatf("the switch to mode %s", (mode == 0) ? "A" : "B"));
  endtask

  // Release each reset in the high phase of its clock, so that a synchronizer stage on the
  // wrong edge would let the domain out half a cycle early
  task automatic release_rx_reset();
    if (upstream_b) begin
      @(posedge clk_b);
    end else begin
      @(posedge clk_a);
    end
    #50;
    rst_rx_n           = 1'b1;
    rx_release_request = 1;
  endtask

  task automatic release_fec_reset();
    @(posedge clk_fec);
    #50;
    rst_fec_n           = 1'b1;
    fec_release_request = 1;
  endtask

  task automatic release_apb_reset();
    @(posedge pclk);
    #1000;
    presetn = 1'b1;
  endtask

  // Resets of one domain alone
  task automatic pulse_rx_reset(int hold, int distance);
    rx_assert_request = 1;
    @(rx_tick);
    wait_rx(hold);
    rephase_distance   = distance;
    rephase_request    = 1;
    release_rx_reset();
    wait_rx(4);
    $display("INFO %0t ps: rst_rx_n pulsed", $realtime);
  endtask

  task automatic pulse_fec_reset(int hold);
    fec_assert_request = 1;
    @(fec_tick);
    wait_fec(hold);
    release_fec_reset();
    wait_fec(2);
    $display("INFO %0t ps: rst_fec_n pulsed", $realtime);
  endtask

  // Hold both estimator ports off for whole superframes from the middle of one, so that
  // both FIFOs start empty and fill exactly
  task automatic hold_estimators(int superframes, int pilots_expected, int sequences_expected);
    int pilot_mark;
    int sequence_mark;
    int kept;
    while (framer.position < framer.framing.length / 2 ||
           framer.position >= framer.framing.length / 2 + 32) begin
      @(rx_tick);
    end
    pilot_ready_percent = 0;
    train_ready_percent = 0;
    @(rx_tick);
    pilot_mark    = board.pilots_matched;
    sequence_mark = board.sequences_delivered.size();
    wait_rx(superframes * framer.framing.length / 32);
    pilot_ready_percent = 100;
    train_ready_percent = 100;
    wait_rx(framer.framing.length / 32);
    kept = board.pilots_kept(pilot_mark);
    if (pilots_expected >= 0 && kept != pilots_expected) begin
      fail($sformatf("%0d pilot entries kept while est_pilot_ready was low, expected %0d", kept,
                     pilots_expected));
    end
    kept = board.sequences_kept(sequence_mark);
    if (kept != sequences_expected) begin
      fail($sformatf("%0d training sequences kept while est_train_ready was low, expected %0d",
                     kept, sequences_expected));
    end
    $display("INFO %0t ps: estimators held off for %0d superframes", $realtime, superframes);
  endtask

  // Power-up in one mode with every reset asserted
  task automatic power_up(int mode);
    rate_sel   = mode[0];
    upstream_b = mode[0];
    fec_period = (mode == 0) ? CLK_FEC_A_PERIOD : CLK_FEC_B_PERIOD;
    model.mode = mode;
    wait_pclk(2);
    checks_armed = 1;
    wait_pclk(4);
    release_apb_reset();
    wait_pclk(2);
    pclk_ready_seen = 1;
    release_fec_reset();
    release_rx_reset();
    wait_rx(8);
    wait_fec(8);
  endtask

  // Counters against the model and the scoreboard
  task automatic check_counters(bit exact_underflows);
    bit [31:0] value;
    int        pilot_drops;
    int        train_drops;
    int        overflows;
    int        underflows;
    wait_pclk(10);
    pilot_drops = board.pilot_drops_in(model.epoch);
    train_drops = board.train_drops_in(model.epoch);
    overflows   = board.overflow_skips - overflow_base;
    underflows  = board.contiguous_gaps - underflow_base;
    expect_read(ADDR_LOCK_COUNT, model.lock_count & 16'hFFFF, "LOCK_COUNT");
    expect_read(ADDR_LOSS_COUNT, model.loss_count & 16'hFFFF, "LOSS_COUNT");
    expect_read(ADDR_MISS_COUNT, model.miss_count & 16'hFFFF, "MISS_COUNT");
    expect_read(ADDR_PILOT_DROPS, pilot_drops, "PILOT_DROPS");
    expect_read(ADDR_TRAIN_DROPS, train_drops, "TRAIN_DROPS");
    expect_read(ADDR_OVERFLOWS, overflows, "OVERFLOWS");
    apb_read(ADDR_UNDERFLOWS, value);
    if (exact_underflows ? value != underflows : value < underflows) begin
      fail($sformatf("UNDERFLOWS reads %0d, and the output showed %0d", value, underflows));
    end

    // Expect at most one underflow for each burst of fec_valid that ended (specification,
    // Elastic buffer), so that a counter that skips ahead is seen
    if (value > fec_valid_falls) begin
      fail($sformatf("UNDERFLOWS reads %0d after only %0d ends of fec_valid", value, fec_valid_falls));
    end
    $display("INFO %0t ps: counters lock %0d loss %0d miss %0d pilot drops %0d training drops %0d overflows %0d underflows %0d",
             $realtime, model.lock_count, model.loss_count, model.miss_count, pilot_drops,
             train_drops, overflows, value);
  endtask

  // Stop traffic, drain the ports and compare the rest
  task automatic finish_run();
    stop_traffic();
    pilot_ready_percent = 100;
    train_ready_percent = 100;
    wait_rx(300);
    model.finish();
    board.close_epoch(model.words - 2);
    check_counters(0);
    $display("INFO %0t ps: %0d words, %0d pilot entries and %0d training sequences matched the model",
             $realtime, board.matched_words, board.pilots_matched, board.sequences_delivered.size());
    $display("INFO %0t ps: %0d windows started, %0d lost to a flush at their start, %0d resumptions after rst_fec_n",
             $realtime, board.window_changes, board.flush_losses, board.reset_skips);
  endtask

  task automatic report();
    foreach (model.problems[i]) begin
      fail($sformatf("stimulus: %s", model.problems[i]));
    end
    foreach (board.errors[i]) begin
      fail(board.errors[i]);
    end
    if (failures == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL (%0d errors)", failures);
    end
    $finish;
  endtask

  // Runs

  task automatic run_workload();
    int        gap_cycles;
    int        window;
    longint    first_cycle;
    longint    end_cycle;
    int        words;
    bit [31:0] value;
    power_up(0);
    pilot_ready_percent = 90;
    train_ready_percent = 90;
    start_traffic(3 * 32 + 5);
    while (board.matched_words < 2100) begin
      apb_read(ADDR_STATUS, value);
      wait_pclk(40);
    end
    end_cycle = fec_cycles;
    expect_read(ADDR_STATUS, 32'h0000_0102, "STATUS");
    check_counters(1);
    window = model.window;
    if (!board.window_first_cycle.exists(window) || board.window_first_seen[window] != 0) begin
      fail("the last window did not start at its first word");
      first_cycle = end_cycle;
    end else begin
      first_cycle = board.window_first_cycle[window];
    end
    words = 0;
    foreach (fec_word_cycles[i]) begin
      if (fec_word_cycles[i] >= first_cycle && fec_word_cycles[i] < end_cycle) begin
        words++;
      end
    end
    gap_cycles = int'(end_cycle - first_cycle) - words;
    finish_run();
    if (board.pilot_drops_in(model.epoch) != 0 || board.train_drops_in(model.epoch) != 0) begin
      fail("the estimators lost entries while mostly ready");
    end
    if (board.matched_words < 2000) begin
      fail("fewer than 2000 output words");
    end
    if (gap_cycles != 0) begin
      fail($sformatf("%0d clk_fec cycles without fec_valid after lock", gap_cycles));
    end
    $display("FIGURE fec_words %0d", board.matched_words);
    $display("FIGURE fec_gap_cycles %0d", gap_cycles);
  endtask

  task automatic run_mode_b();
    power_up(1);
    pilot_ready_percent = 90;
    train_ready_percent = 90;
    start_traffic(2 * 32 + 6);
    wait_words(600);
    expect_read(ADDR_STATUS, 32'h0000_0112, "STATUS");
    finish_run();
  endtask

  task automatic run_pilots();
    framing_t framing;
    int       covered;
    bit       seen_position[int];
    int       second;
    int       spanning;
    power_up(0);
    framing = make_framing(8050, 32, 62, 32'h6B2D_94E7, 30, 3);
    program_framing(0, framing);
    wait_pclk(12);
    start_traffic(32 + 3);
    wait_superframes(4.4);
    foreach (board.pilots_delivered[i]) begin
      if (board.pilots_delivered[i].length == 8050) begin
        seen_position[board.pilots_delivered[i].index] = 1;
        second = board.pilots_delivered[i].index + 62;
        if (board.pilots_delivered[i].pair && second < 8050) begin
          seen_position[second] = 1;
        end
      end
    end
    covered = 0;
    for (int k = 1; k <= 129; k++) begin
      if (seen_position.exists(31 + 62 * k)) begin
        covered++;
      end
    end
    $display("INFO %0t ps: %0d of 129 pilot positions delivered at N = 8050", $realtime, covered);
    if (covered != 129) begin
      fail("not every pilot position of the 8050-symbol superframe was delivered");
    end

    framing = make_framing(8008, 8, 16, 32'h6B2D_94E7, 30, 3);
    change_framing(framing, 32 + 5);
    wait_superframes(4.3);
    spanning = 0;
    foreach (board.pilots_delivered[i]) begin
      if (board.pilots_delivered[i].length == 8008 && board.pilots_delivered[i].pair &&
          board.pilots_delivered[i].index + 16 >= 8008) begin
        spanning++;
      end
    end
    $display("INFO %0t ps: %0d pilot entries span the wrap at N = 8008", $realtime, spanning);
    if (spanning == 0) begin
      fail("no pilot entry spanned the superframe wrap");
    end

    framing = make_framing(1000, 16, 128, 32'h6B2D_94E7, 30, 3);
    change_framing(framing, 32 + 4);
    wait_superframes(6.0);
    finish_run();
  endtask

  task automatic run_training();
    framing_t framing;
    int       lengths[3];
    int       trainings[3];
    bit [31:0] patterns[3];
    bit       lanes[int];
    lengths   = '{95, 95, 319};
    trainings = '{8, 12, 32};
    patterns  = '{32'h6B2D_94E7, 32'h94D2_6B18, 32'hE01C_3A59};
    power_up(0);

    // Every sequence scores exactly HIT, with half of the correlator's adder pairs one
    // bit short, so each lane's threshold is met with a different mix of pairs
    framer.flips = 8;
    for (int i = 0; i < 3; i++) begin
      framing = make_framing(lengths[i], trainings[i], 16, patterns[i], 24, 3);
      if (i == 0) begin
        program_framing(0, framing);
        wait_pclk(12);
        start_traffic(3);
      end else begin
        change_framing(framing, 3);
      end
      wait_superframes(69.0);
      lanes.delete();
      foreach (board.sequences_delivered[j]) begin
        if (board.sequences_delivered[j].training == trainings[i]) begin
          lanes[board.sequences_delivered[j].lane] = 1;
        end
      end
      $display("INFO %0t ps: T = %0d sequences delivered at %0d of 32 start lanes", $realtime,
               trainings[i], lanes.num());
      if (!lanes.exists(0) || !lanes.exists(8) || !lanes.exists(25) || !lanes.exists(31) ||
          lanes.num() != 32) begin
        fail($sformatf("training of T = %0d was not delivered at every start lane", trainings[i]));
      end

      // Hold rx_valid low for four cycles after every word that starts a sequence, at every
      // start lane. The symbol stream, and so the output, must not change (interface, Symbols).
      if (i == 1) begin
        training_gap = 4;
        wait_trainings(40);
        training_gap = 0;
      end
    end
    finish_run();
  endtask

  task automatic run_backpressure();
    framing_t framing;
    power_up(0);
    framing = make_framing(1280, 32, 16, 32'h6B2D_94E7, 30, 3);
    program_framing(0, framing);
    wait_pclk(12);
    start_traffic(32 + 2);
    wait_superframes(5.0);
    hold_estimators(3, 16, 2);
    wait_superframes(2.0);
    pilot_ready_percent = 30;
    train_ready_percent = 30;
    wait_superframes(5.0);
    pilot_ready_percent = 100;
    train_ready_percent = 100;
    wait_superframes(2.0);
    finish_run();
  endtask

  task automatic run_misses();
    framing_t framing;
    int       late_hits;
    power_up(0);
    framing = make_framing(800, 8, 99, 32'h6B2D_94E7, 30, 3);
    program_framing(0, framing);
    wait_pclk(12);

    // Sequences two bits inside HIT, corrupted ones one bit outside it, and decoy patterns
    // after a corrupted boundary that the next hunt must not take
    framer.flips         = 2;
    framer.corrupt_flips = 3;
    framer.decoys        = '{12, 24};
    start_traffic(5 * 32 + 4);
    wait_superframes(5.5);
    framer.corrupt = 3;
    wait_trainings(5);
    framer.corrupt = 4;
    wait_trainings(10);
    if (model.lock_count != 2 || model.loss_count != 1 || model.miss_count != 7) begin
      fail("stimulus: the misses did not give one loss of lock after three tolerated misses");
    end

    // Lose lock at a boundary on lane 26, whose candidate reaches into the next word. The
    // decoy on lane 29 starts in the same word and must be skipped. The one on lane 26 of the
    // next word lies in the first word of the new hunt and must be taken.
    framing = make_framing(808, 8, 99, 32'h6B2D_94E7, 30, 0);
    framer.decoys = '{3, 32};
    change_framing(framing, 2 * 32 + 2);
    wait_trainings(5);

    // Stop comparing the hunt across correlator counts, because only 32 correlators reach
    // lane 26 of the first hunt word, and the design is built with 32
    model.check_offsets = 0;
    late_hits = model.late_first_hits;
    framer.corrupt_lane = 26;
    wait_trainings(12);
    finish_run();
    if (model.lock_count != 4 || model.loss_count != 3) begin
      fail("stimulus: the training on lane 26 did not end the lock");
    end
    if (model.late_first_hits != late_hits + 1) begin
      fail("stimulus: the hunt after the loss on lane 26 did not take the decoy in its first word");
    end
  endtask

  task automatic run_resets();
    framing_t framing;
    power_up(0);
    framing = make_framing(800, 8, 99, 32'h6B2D_94E7, 30, 0);
    program_framing(0, framing);
    wait_pclk(12);
    framer.flips         = 2;
    framer.corrupt_flips = 3;
    framer.decoys        = '{13, 25};
    start_traffic(4 * 32 + 3);
    wait_superframes(1.0);
    pulse_fec_reset(10);
    wait_words(40);
    pulse_fec_reset(12);
    wait_words(40);
    framer.corrupt = 1;
    wait_trainings(6);
    wait_words(40);
    pulse_fec_reset(12);
    wait_words(40);
    pulse_rx_reset(8, 3);
    wait_words(40);
    framer.corrupt = 1;
    wait_trainings(6);
    wait_words(40);
    pulse_rx_reset(8, 5);
    wait_words(40);
    finish_run();
    if (board.reset_skips != 2) begin
      fail($sformatf("expected two resumptions after rst_fec_n, saw %0d", board.reset_skips));
    end
  endtask

  task automatic run_rate_switch();
    power_up(0);
    start_traffic(2 * 32 + 3);
    wait_words(150);
    stop_position = 32 - 3;
    rate_switch(1, 4000 - 25);
    wait_words(150);
    expect_read(ADDR_STATUS, 32'h0000_0112, "STATUS");
    rate_switch(0, 8000 - 25);
    wait_words(150);
    expect_read(ADDR_STATUS, 32'h0000_0102, "STATUS");
    hold_estimators(3, 16, 2);
    finish_run();
  endtask

  task automatic run_framing_ends();
    framing_t framing;
    power_up(0);
    framing = make_framing(64, 8, 16, 32'h6B2D_94E7, 32, 0);
    program_framing(0, framing);
    wait_pclk(12);
    framer.corrupt_flips = 1;
    start_traffic(5);
    wait_trainings(24);
    framer.corrupt = 1;
    wait_trainings(16);

    // Every payload word underflows at START = 1, and the training port is held off, so
    // both counters pass 2048
    framing = make_framing(64, 32, 128, 32'h6B2D_94E7, 0, 3);
    stop_traffic();
    apb_write(ADDR_BUFFER, 1);
    change_framing(framing, 3);
    wait_trainings(10);
    train_ready_percent = 0;
    wait_trainings(2200);
    train_ready_percent = 100;
    wait_trainings(10);
    stop_traffic();
    apb_write(ADDR_BUFFER, 16);

    framing = make_framing(96, 16, 40, 32'h6B2D_94E7, 28, 15);
    framer.flips         = 4;
    framer.corrupt_flips = 5;
    change_framing(framing, 32 + 2);
    wait_trainings(6);
    framer.corrupt = 15;
    wait_trainings(16);
    framer.corrupt = 16;
    wait_trainings(26);

    framing = make_framing(8192, 8, 128, 32'h1F83_C5A6, 30, 3);
    framer.flips         = 0;
    framer.corrupt_flips = -1;
    change_framing(framing, 3);
    wait_superframes(3.4);
    wait_words(100);
    finish_run();
  endtask

  task automatic run_elastic();
    framing_t framing;
    bit [31:0] value;
    int        underflows;
    power_up(0);
    apb_write(ADDR_BUFFER, 48);
    framing = make_framing(1600, 16, 99, 32'h6B2D_94E7, 30, 3);
    program_framing(0, framing);
    wait_pclk(12);
    start_traffic(32 + 1);
    wait_words(120);
    repeat (3) begin
      gap_left = 100;
      wait_rx(260);
    end
    wait_words(60);
    underflows = board.contiguous_gaps - underflow_base;
    wait_pclk(10);
    apb_read(ADDR_UNDERFLOWS, value);
    if (value != 3 || underflows != 3) begin
      fail($sformatf("three input gaps gave UNDERFLOWS %0d and %0d output gaps", value, underflows));
    end
    fec_period = CLK_FEC_A_PERIOD * 1.25;
    wait_rx(1000);
    fec_period = CLK_FEC_A_PERIOD;
    wait_rx(300);
    wait_words(60);
    $display("INFO %0t ps: %0d overflows seen in the output", $realtime,
             board.overflow_skips - overflow_base);
    if (board.overflow_skips - overflow_base == 0) begin
      fail("the slow clk_fec gave no overflow");
    end
    finish_run();
  endtask

  // Register map: reset values, access, strobes and errors
  task automatic check_register_map();
    bit [11:0] addresses[10];
    bit [31:0] resets[10];
    bit [31:0] masks[10];
    bit [11:0] read_only[9];
    bit [11:0] unmapped[8];
    bit [31:0] value;
    bit [31:0] data;
    bit        error;
    addresses = '{ADDR_BUFFER, ADDR_A_LENGTH, ADDR_A_SPACING, ADDR_A_PATTERN, ADDR_A_LOCK,
                  ADDR_B_LENGTH, ADDR_B_SPACING, ADDR_B_PATTERN, ADDR_B_LOCK, ADDR_ID};
    resets    = '{32'h10, 32'h1F40, 32'h3E20, 32'h6B2D_94E7, 32'h31E,
                  32'hFA0, 32'h3E10, 32'h1F83_C5A6, 32'h31E, ID_VALUE};
    masks     = '{32'h3F, 32'h3FFF, 32'hFF3F, 32'hFFFF_FFFF, 32'h0F3F,
                  32'h3FFF, 32'hFF3F, 32'hFFFF_FFFF, 32'h0F3F, 32'h0};
    read_only = '{ADDR_ID, ADDR_STATUS, ADDR_LOCK_COUNT, ADDR_LOSS_COUNT, ADDR_MISS_COUNT,
                  ADDR_PILOT_DROPS, ADDR_TRAIN_DROPS, ADDR_OVERFLOWS, ADDR_UNDERFLOWS};
    unmapped  = '{12'h008, 12'h00C, 12'h030, 12'h03C, 12'h060, 12'h100, 12'h800, 12'hFFC};

    // Reset values
    for (int i = 0; i < 10; i++) begin
      expect_read(addresses[i], resets[i], $sformatf("register 0x%03h after reset", addresses[i]));
    end
    expect_read(ADDR_STATUS, 32'h0000_0010, "STATUS after reset in mode B");
    for (int i = 2; i < 9; i++) begin
      expect_read(read_only[i], 0, $sformatf("counter 0x%03h after reset", read_only[i]));
    end
    expect_read(12'h003, ID_VALUE, "ID at byte address 0x003");

    // Every field bit, then byte strobes
    for (int i = 0; i < 9; i++) begin
      apb_write(addresses[i], 32'hFFFF_FFFF);
      expect_read(addresses[i], masks[i], $sformatf("register 0x%03h after writing ones", addresses[i]));
      apb_write(addresses[i], 32'h0000_0000);
      expect_read(addresses[i], 0, $sformatf("register 0x%03h after writing zeros", addresses[i]));
      for (int lane = 0; lane < 4; lane++) begin
        data = 32'hA5C3_5A3C ^ (32'h1111_1111 << lane);
        apb_access(1, addresses[i], data, 4'b0001 << lane, value, error, 1);
        if (error) begin
          fail($sformatf("strobed write of 0x%03h gave apb_pslverr", addresses[i]));
        end
      end
      data = 0;
      for (int lane = 0; lane < 4; lane++) begin
        data[8*lane +: 8] = (32'hA5C3_5A3C ^ (32'h1111_1111 << lane)) >> (8 * lane);
      end
      expect_read(addresses[i], data & masks[i], $sformatf("register 0x%03h after byte writes", addresses[i]));
      apb_access(1, addresses[i], 32'hFFFF_FFFF, 4'b1010, value, error, 1);
      expect_read(addresses[i], (data | 32'hFF00_FF00) & masks[i],
                  $sformatf("register 0x%03h after strobes 1010", addresses[i]));
      apb_write(addresses[i], resets[i]);
      expect_read(addresses[i], resets[i], $sformatf("register 0x%03h restored", addresses[i]));
    end
    apb_write(12'h006, 32'h21);
    expect_read(ADDR_BUFFER, 32'h21, "BUFFER written at byte address 0x006");
    apb_write(ADDR_BUFFER, 32'h10);

    // Errors
    foreach (unmapped[i]) begin
      apb_access(0, unmapped[i], 0, 0, value, error, 1);
      if (!error || value != 0) begin
        fail($sformatf("read of unmapped 0x%03h gave error %0b data 0x%08h", unmapped[i], error, value));
      end
      apb_access(1, unmapped[i], 32'hFFFF_FFFF, 4'hF, value, error, 1);
      if (!error) begin
        fail($sformatf("write of unmapped 0x%03h gave no apb_pslverr", unmapped[i]));
      end
    end
    foreach (read_only[i]) begin
      apb_access(1, read_only[i], 32'hFFFF_FFFF, 4'hF, value, error, 1);
      if (!error) begin
        fail($sformatf("write of read-only 0x%03h gave no apb_pslverr", read_only[i]));
      end
    end
    expect_read(ADDR_ID, ID_VALUE, "ID after a refused write");
    expect_read(ADDR_STATUS, 32'h0000_0010, "STATUS after a refused write");
    expect_read(ADDR_LOCK_COUNT, 0, "LOCK_COUNT after a refused write");
    for (int i = 0; i < 9; i++) begin
      expect_read(addresses[i], resets[i], $sformatf("register 0x%03h after refused writes", addresses[i]));
    end
  endtask

  task automatic run_apb();
    framing_t  framing;
    bit [31:0] value;
    bit        error;
    power_up(1);
    check_register_map();
    model.configure(0, default_framing(0));
    model.configure(1, default_framing(1));
    wait_pclk(12);
    start_traffic(2 * 32 + 1);
    wait_words(100);
    expect_read(ADDR_STATUS, 32'h0000_0112, "STATUS in lock");

    // Writes that leave traffic alone
    framing = default_framing(0);
    framing.pattern = 32'h0F0F_3C3C;
    program_framing(0, framing);
    apb_write(ADDR_B_LENGTH, 4000);
    wait_words(50);

    // presetn during traffic, with an access held across its release
    apb_write(ADDR_A_SPACING, 32'h0000_2818);
    @(negedge pclk);
    presetn = 1'b0;
    #1;
    if (apb_pready !== 1'b0) begin
      fail("apb_pready is not low while presetn is asserted");
    end
    fork
      begin
        apb_access(1, ADDR_A_LENGTH, 32'h0000_1234, 4'hF, value, error, -1);
        if (error) begin
          fail("the write held across presetn gave apb_pslverr");
        end
      end
      begin
        wait_pclk(6);
        release_apb_reset();

        // Expect the held write to end at the fifth rising edge after presetn rises. The
        // domain leaves reset at the second, samples the access at the third and adds its
        // one wait state.
        for (int edge_count = 1; edge_count <= 4; edge_count++) begin
          @(negedge pclk);
          #1;
          if (apb_pready !== 1'b0) begin
            fail($sformatf("apb_pready high before rising edge %0d after presetn rose", edge_count));
          end
        end
        @(negedge pclk);
        #1;
        if (apb_pready !== 1'b1) begin
          fail("the write held across presetn did not complete at the fifth rising edge after its release");
        end else begin
          $display("INFO %0t ps: write held across presetn completed at the fifth rising edge",
                   $realtime);
        end
      end
    join
    framing = default_framing(0);
    framing.length = 32'h1234;
    model.configure(0, framing);
    expect_read(ADDR_A_LENGTH, 32'h1234, "A_LENGTH written across presetn");
    expect_read(ADDR_A_SPACING, 32'h3E20, "A_SPACING after presetn");
    expect_read(ADDR_A_PATTERN, 32'h6B2D_94E7, "A_PATTERN after presetn");
    wait_words(30);

    // An access in the first cycle after presetn ends
    @(negedge pclk);
    presetn = 1'b0;
    wait_pclk(3);
    release_apb_reset();
    @(negedge pclk);
    @(negedge pclk);
    apb_access(1, ADDR_A_LENGTH, 32'h0000_0ABC, 4'hF, value, error, 1);
    if (error) begin
      fail("the write in the first cycle after presetn gave apb_pslverr");
    end
    framing.length = 32'h0ABC;
    model.configure(0, framing);
    expect_read(ADDR_A_LENGTH, 32'h0ABC, "A_LENGTH written in the first cycle after presetn");
    expect_read(ADDR_ID, ID_VALUE, "ID after presetn");
    wait_words(50);
    expect_read(ADDR_STATUS, 32'h0000_0112, "STATUS after presetn");
    finish_run();
  endtask

  // Test selection
  initial begin
    real period_ns;

    rx_data             = '0;
    rx_valid            = 1'b0;
    est_pilot_ready     = 1'b0;
    est_train_ready     = 1'b0;
    apb_psel            = 1'b0;
    apb_penable         = 1'b0;
    apb_pwrite          = 1'b0;
    apb_paddr           = '0;
    apb_pwdata          = '0;
    apb_pstrb           = '0;
    apb_pprot           = '0;
    scan_clk            = 1'b0;
    rst_rx_n            = 1'b0;
    rst_fec_n           = 1'b0;
    presetn             = 1'b0;
    rate_sel            = 1'b0;
    test_mode           = 1'b0;
    scan_en             = 1'b0;
    scan_in             = '0;
    fec_period          = CLK_FEC_A_PERIOD;
    failures            = 0;
    checks_armed        = 0;
    fec_reset_window    = -1;
    fec_reset_word      = 0;
    upstream_b          = 0;
    traffic_on          = 0;
    stop_request        = 0;
    stop_position       = -1;
    gap_left            = 0;
    training_gap        = 0;
    rephase_request     = 0;
    rephase_distance    = 0;
    rx_assert_request   = 0;
    rx_release_request  = 0;
    rx_ignore           = 0;
    rx_epoch            = 0;
    rx_reset_time       = -1.0e9;
    rx_ready_seen       = 0;
    pilot_ready_percent = 100;
    train_ready_percent = 100;
    pilot_waiting       = 0;
    pilot_held          = '0;
    train_waiting       = 0;
    train_held          = '0;
    fec_assert_request  = 0;
    fec_release_request = 0;
    fec_resets          = 0;
    fec_ready_seen      = 0;
    fec_cycles          = 0;
    fec_valid_last      = 0;
    fec_valid_falls     = 0;
    pclk_ready_seen     = 0;
    overflow_base       = 0;
    underflow_base      = 0;

    $timeformat(-12, 0, "", 0);
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "workload";
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    if ($value$plusargs("period_ns=%f", period_ns)) begin
      $display("INFO period_ns %0.4f given; clocks keep their stated periods", period_ns);
    end
    model  = new();
    board  = new(model);
    framer = new(64'(seed) * 64'd7919 + 64'd17);
    random = new(64'(seed) * 64'd104729 + 64'd3);
    apb_random = new(64'(seed) * 64'd1299709 + 64'd5);
    $display("INFO test %s seed %0d", test_name, seed);

    case (test_name)
      "workload":     run_workload();
      "mode_b":       run_mode_b();
      "pilots":       run_pilots();
      "training":     run_training();
      "backpressure": run_backpressure();
      "misses":       run_misses();
      "resets":       run_resets();
      "rate_switch":  run_rate_switch();
      "apb":          run_apb();
      "framing_ends": run_framing_ends();
      "elastic":      run_elastic();
      default:        fail($sformatf("unknown test %s", test_name));
    endcase
    report();
  end

  // Watchdog
  initial begin
    watchdog_ps = 40.0e6;
    #(watchdog_ps);
    fail("watchdog: the run did not finish in 40 us of simulated time");
    $display("BENCH FAIL (%0d errors)", failures);
    $finish;
  end

endmodule
