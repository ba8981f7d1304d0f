// Dharwad-DFR top-level testbench

`timescale 1ps/1fs

module dharwad_dfr_tb;

  import dfr_model_pkg::*;

  // Clock periods in ps. clk_a runs at +period_ns, the standard grade without it.
  localparam real STANDARD_A_PERIOD = 1.0e6 / 1062.5;
  localparam real FAST_A_PERIOD     = 1.0e6 / 1168.75;
  localparam real CLK_B_PERIOD      = 1.0e6 / 875.0;
  localparam real CLK_FEC_B_PERIOD  = 1.0e6 / 857.5;
  localparam real PCLK_PERIOD       = 10000.0;

  // The derived counts below hold between the two grades, so a clk_a period outside the
  // faster grade less 1% and the standard grade plus 1% is refused
  localparam real SHORTEST_A_PERIOD = 0.99 * FAST_A_PERIOD;
  localparam real LONGEST_A_PERIOD  = 1.01 * STANDARD_A_PERIOD;

  // A LOCK write reaches the clk_rx domain within about 4 pclk cycles of its end. Checks
  // are taken as uncertain up to 6 cycles after it.
  localparam int LOCK_SETTLE = 6;

  // A read can lag a counter event by up to four pclk cycles, and the training check is made
  // within CHECK_WORDS words of the training start. read_words waits both out at the clk_a
  // period in use, so that four register reads still end before the next training at
  // N = 8000 in mode A at the faster grade (213.9 ns).
  localparam real COUNTER_LAG = 4.0 * PCLK_PERIOD;
  localparam int  CHECK_WORDS = 8;

  // Words of a window that a lost lock can take from the output: the buffer's fill, which
  // stays within a few words of START (16 here)
  localparam int FLUSH_LOSS = 24;

  // clk_rx cycles from a rate_sel change to the first word in the new mode
  localparam int SWITCH_QUIET = 100;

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
  wire          clk_fec;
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
  dfr_random     apb_spacing;
  dfr_random     fec_random;

  string         test_name;
  int            seed;
  int unsigned   run_key;
  int            failures;
  bit            checks_armed;
  real           a_period     = 0.0;
  real           fec_a_period = 0.0;
  real           fec_period;
  int            read_words;
  realtime       watchdog_ps;

  // clk_fec from the FEC neighbour's divider, or an even clock with +fec_even
  bit            fec_even;
  logic          clk_fec_even;
  wire           clk_fec_divided;
  logic          fec_source_b;
  real           fec_delay_a;
  real           fec_delay_b;
  bit            fec_move_pending;
  int            fec_move_mode;
  int            fec_move_cycles;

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

  // APB master timing: outputs change this long after a rising pclk edge
  real           apb_delay;
  int            apb_idle_longest;
  int            apb_idle_edges;
  int            apb_idle_cycles[4];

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
    wait (a_period > 0.0);
    forever #(a_period / 2.0) clk_a = ~clk_a;
  end

  initial begin
    clk_b = 1'b0;
    #(CLK_B_PERIOD / 7.0);
    forever #(CLK_B_PERIOD / 2.0) clk_b = ~clk_b;
  end

  initial begin
    clk_fec_even = 1'b0;
    wait (fec_a_period > 0.0);
    #(fec_a_period / 3.0);
    forever #(fec_period / 2.0) clk_fec_even = ~clk_fec_even;
  end

  dfr_fec_divider u_fec_divider (
    .clk_a    (clk_a),
    .clk_b    (clk_b),
    .delay_a  (fec_delay_a),
    .delay_b  (fec_delay_b),
    .select_b (fec_source_b),
    .enable   (1'b1),
    .clk_fec  (clk_fec_divided)
  );

  assign clk_fec = fec_even ? clk_fec_even : clk_fec_divided;

  // Move clk_fec to the source of a mode
  task automatic move_fec(int mode);
    fec_source_b = mode[0];
    fec_period   = (mode == 0) ? fec_a_period : CLK_FEC_B_PERIOD;
  endtask

  // Move it once the scheduled number of clk_rx cycles has passed
  initial begin
    forever begin
      wait (fec_move_pending);
      wait_rx(fec_move_cycles);
      move_fec(fec_move_mode);
      fec_move_pending = 0;
      $display("INFO %0t ps: clk_fec moved to the source of mode %s", $realtime,
               (fec_move_mode == 0) ? "A" : "B");
    end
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

  // APB master. Every output changes apb_delay after a rising pclk edge, and the block's
  // outputs are taken as sampled at the edge.
  clocking apb_sample @(posedge pclk);
    input apb_psel, apb_pready, apb_prdata, apb_pslverr;
  endclocking

  always @(apb_sample) begin
    apb_idle_edges <= apb_sample.apb_psel ? 0 : apb_idle_edges + 1;
  end

  // Leave the bus idle, with random values where APB leaves them free
  task automatic drive_apb_idle();
    apb_psel    = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite  = apb_random.next()[0];
    apb_paddr   = apb_random.next()[11:0];
    apb_pwdata  = apb_random.next();
    apb_pstrb   = apb_random.next()[3:0];
    apb_pprot   = apb_random.next()[2:0];
  endtask

  task automatic apb_access(input bit write, input bit [11:0] address, input bit [31:0] data,
                            input bit [3:0] strobe, output bit [31:0] read_data,
                            output bit error, input int expected_waits);
    int waits;
    int idle;

    // Start the setup phase after 1 to 3 rising edges with apb_psel low
    idle = 1 + apb_spacing.below(apb_idle_longest);
    forever begin
      @(posedge pclk);
      #(apb_delay);
      if (apb_idle_edges >= idle) begin
        break;
      end
      drive_apb_idle();
    end
    apb_idle_cycles[idle]++;
    apb_psel    = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite  = write;
    apb_paddr   = address;
    apb_pwdata  = write ? data : apb_random.next();
    apb_pstrb   = write ? strobe : 4'b0000;
    apb_pprot   = apb_random.next()[2:0];
    @(apb_sample);
    #(apb_delay);
    apb_penable = 1'b1;

    // Wait states up to the edge that samples apb_pready high
    waits = 0;
    forever begin
      @(apb_sample);
      if (apb_sample.apb_pready === 1'b1) begin
        break;
      end
      if (apb_sample.apb_pready !== 1'b0 && presetn === 1'b1 && pclk_ready_seen) begin
        fail("apb_pready is unknown");
      end
      waits++;
      if (waits > 5000) begin
        fail($sformatf("APB access to 0x%03h never completed", address));
        break;
      end
    end
    read_data = apb_sample.apb_prdata;
    error     = apb_sample.apb_pslverr;
    // Check read data on reads only, since APB leaves it free on writes
    if ($isunknown(apb_sample.apb_pslverr) || (!write && $isunknown(apb_sample.apb_prdata))) begin
      fail($sformatf("APB access to 0x%03h returned unknown bits", address));
    end
    if (expected_waits >= 0 && waits != expected_waits) begin
      fail($sformatf("APB access to 0x%03h took %0d wait states", address, waits));
    end
    #(apb_delay);
    drive_apb_idle();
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

  // The FEC neighbour moves clk_fec once the clk_rx domain has taken up the new mode, and
  // until then an empty read counts an underflow. The move is drawn from the rate_sel
  // change to one superframe after traffic resumes, which is still before reading can
  // start, because a lock needs two training sequences one superframe apart.
  task automatic schedule_fec_move(int mode);
    int window;
    if (fec_move_pending) begin
      fail("stimulus: a rate switch came before clk_fec had moved for the last one");
    end
    window           = SWITCH_QUIET + model.framing[mode].length / 32;
    fec_move_mode    = mode;
    fec_move_cycles  = fec_random.below(window);
    fec_move_pending = 1;
    $display("INFO %0t ps: step 4 of the switch, clk_fec moves to the source of mode %s %0d clk_rx cycles after the rate_sel change (drawn from 0 to %0d, traffic resumes after %0d)",
             $realtime, (mode == 0) ? "A" : "B", fec_move_cycles, window - 1, SWITCH_QUIET);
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
    $display("INFO %0t ps: rate_sel set to %0d", $realtime, mode);
    schedule_fec_move(mode);
    deadline   = $realtime + 8.0 * model.framing[mode].length / 32.0 *
                 ((mode == 0) ? a_period : CLK_B_PERIOD);
    wait_rx(SWITCH_QUIET);
    model.switch_mode(mode);
    pilot_ready_percent = pilot_percent;
    train_ready_percent = train_percent;
    start_traffic(distance);
    wait_new_window(window, deadline, $sformatf("the switch to mode %s", (mode == 0) ? "A" : "B"));
  endtask

  // Rate switch with both LOCK registers written while the clk_rx domain takes up the new
  // rate, the one of the mode left during the rate_sel change
  task automatic rate_switch_with_lock(int mode, int distance, int hit_in, int misses_in,
                                       int hit_out, int misses_out);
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
    window = model.window;
    model.begin_lock_change();
    fork
      write_lock(1 - mode, hit_out, misses_out, 4'b0011);
      begin
        wait_pclk(1);
        rate_sel   = mode[0];
        upstream_b = mode[0];
        $display("INFO %0t ps: rate_sel set to %0d", $realtime, mode);
        schedule_fec_move(mode);
      end
    join
    deadline = $realtime + 8.0 * model.framing[mode].length / 32.0 *
               ((mode == 0) ? a_period : CLK_B_PERIOD);
    write_lock(mode, hit_in, misses_in, 4'b0011);
    wait_pclk(LOCK_SETTLE);
    wait_rx(100);
    model.switch_mode(mode);
    model.end_lock_change();
    pilot_ready_percent = pilot_percent;
    train_ready_percent = train_percent;
    start_traffic(distance);
    wait_new_window(window, deadline, $sformatf("the switch to mode %s with LOCK writes",
                                                (mode == 0) ? "A" : "B"));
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

  // Training sequences that the model has extracted so far
  function automatic int sequences_extracted();
    int count;
    count = 0;
    foreach (model.beat_q[i]) begin
      count += int'(model.beat_q[i].first);
    end
    return count;
  endfunction

  // Hold rx_valid low for a while from the middle of a superframe, so that every beat in
  // flight is offered before the caller changes est_train_ready
  task automatic pause_mid_superframe(int cycles);
    while (framer.position < framer.framing.length / 2 ||
           framer.position >= framer.framing.length / 2 + 32) begin
      @(rx_tick);
    end
    gap_left = cycles;
    wait_rx(cycles - 4);
  endtask

  // Lose the lock to a training that moves without a new setting, and lock again on it, with
  // est_train_ready low from before the move until the new window has overfilled the
  // training FIFO. At T = 8 a sequence is one beat, and at N of 128 or more a sequence that
  // is not extracted is released before the next admission, so the FIFO must keep exactly
  // the first eight sequences extracted in the stall and drop and count every later one
  // (specification, Training).
  task automatic stall_across_lost_lock(int length, int distance, int before_move, int move);
    framing_t  framing;
    bit [31:0] value;
    int        drops_before;
    int        mark;
    int        first_sequence;
    int        extracted;
    int        kept;
    int        locks;
    int        losses;
    framing = make_framing(length, 8, 40, 32'h6B2D_94E7, 30, 3);
    change_framing(framing, distance);
    wait_model_state(LOCK);
    wait_trainings(3);
    apb_read(ADDR_TRAIN_DROPS, value);
    drops_before = value;

    // Stall the training port with the FIFO empty
    pause_mid_superframe(16);
    train_ready_percent = 0;
    wait_rx(4);
    mark           = board.sequences_delivered.size();
    first_sequence = sequences_extracted();
    locks          = model.lock_count;
    losses         = model.loss_count;

    // Move the training, then wait for the loss, the new lock and eight more trainings
    wait_rx(before_move);
    rephase_distance = move;
    rephase_request  = 1;
    while (model.lock_count == locks || model.loss_count == losses) begin
      @(rx_tick);
    end
    if (model.loss_count != losses + 1 || model.lock_count != locks + 1) begin
      fail("stimulus: the moved training did not give one loss and one new lock");
    end
    wait_trainings(8);

    // Release the port after the admission of every sequence extracted so far
    pause_mid_superframe(16);
    extracted = sequences_extracted() - first_sequence;
    train_ready_percent = 100;
    wait_rx(4 * length / 32 + 16);
    if (extracted <= 8) begin
      fail($sformatf("stimulus: only %0d training sequences extracted across the lost lock", extracted));
    end
    kept = board.sequences_kept(mark);
    wait_pclk(10);
    apb_read(ADDR_TRAIN_DROPS, value);
    $display("INFO %0t ps: N = %0d, lost lock with est_train_ready low: %0d sequences extracted, %0d kept, TRAIN_DROPS counted %0d",
             $realtime, length, extracted, kept, value - drops_before);
    if (kept != 8) begin
      fail($sformatf("%0d training sequences kept across a lost lock at N = %0d, expected 8", kept, length));
    end
    if (value - drops_before != extracted - 8) begin
      fail($sformatf("TRAIN_DROPS counted %0d across a lost lock at N = %0d, expected %0d",
                     value - drops_before, length, extracted - 8));
    end
  endtask

  // Power-up in one mode with every reset asserted
  task automatic power_up(int mode);
    rate_sel   = mode[0];
    upstream_b = mode[0];
    move_fec(mode);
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
    $display("INFO APB accesses after 1, 2 and 3 idle cycles: %0d, %0d, %0d", apb_idle_cycles[1],
             apb_idle_cycles[2], apb_idle_cycles[3]);
    if (failures == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL (%0d errors)", failures);
    end
    $finish;
  endtask

  // LOCK registers

  function automatic string state_name(lock_state_e state);
    return (state == HUNT) ? "hunt" : (state == VERIFY) ? "verify" : "lock";
  endfunction

  function automatic bit [11:0] lock_address(int mode);
    return (mode == 0) ? ADDR_A_LOCK : ADDR_B_LOCK;
  endfunction

  // Write HIT, MISSES or both as the strobes select, with random bits in the other bytes
  task automatic write_lock(int mode, int hit, int misses, bit [3:0] strobe, int waits = 1);
    bit [31:0] data;
    bit [31:0] unused;
    bit        error;
    int        new_hit;
    int        new_misses;
    data = apb_random.next();
    if (strobe[0]) begin
      data[7:0] = {2'b00, 6'(hit)};
    end
    if (strobe[1]) begin
      data[15:8] = {4'h0, 4'(misses)};
    end
    apb_access(1, lock_address(mode), data, strobe, unused, error, waits);
    if (error) begin
      fail($sformatf("write of %s_LOCK gave apb_pslverr", (mode == 0) ? "A" : "B"));
    end
    new_hit    = strobe[0] ? hit : model.framing[mode].hit;
    new_misses = strobe[1] ? misses : model.framing[mode].misses;
    model.set_lock(mode, new_hit, new_misses);
    $display("INFO %0t ps: %s_LOCK written with strobes %04b in %s, HIT %0d MISSES %0d, %0d words after a training start",
             $realtime, (mode == 0) ? "A" : "B", strobe, state_name(model.state), new_hit,
             new_misses, framer.position / 32);
  endtask

  // The clk_rx domain takes a written value at an edge that the bench cannot see. The
  // model makes every check from the start of the write to LOCK_SETTLE pclk cycles after
  // its end with each value that the design may hold, and reports a check that they
  // decide differently.
  task automatic tune_lock(int mode, int hit, int misses, bit [3:0] strobe);
    model.begin_lock_change();
    write_lock(mode, hit, misses, strobe);
    wait_pclk(LOCK_SETTLE);
    model.end_lock_change();
  endtask

  // Wait until the upstream has sent the given number of words after the word that holds
  // the last training start
  task automatic wait_after_training(int words);
    while (framer.position / 32 != words) begin
      @(rx_tick);
    end
  endtask

  task automatic wait_model_state(lock_state_e state);
    while (model.state != state) begin
      @(rx_tick);
    end
  endtask

  // Read STATUS and the lock counters between two training checks, once the last check
  // has reached the counters, and compare them with the values given and with the model
  task automatic expect_lock_registers(lock_state_e state, int misses, int losses, string when);
    int        started;
    bit [31:0] value;
    wait_after_training(read_words);
    if (model.state != state || model.miss_count != misses || model.loss_count != losses) begin
      fail($sformatf("stimulus: the model is in state %0d with %0d misses and %0d losses %s",
                     model.state, model.miss_count, model.loss_count, when));
    end
    // Leave one idle cycle between these reads, so that all four end before the next check
    started          = framer.started;
    apb_idle_longest = 1;
    apb_read(ADDR_STATUS, value);
    if (value[4:0] != {model.mode[0], 2'b00, 2'(state)}) begin
      fail($sformatf("STATUS reads 0x%08h %s, expected state %0d", value, when, state));
    end
    if (state == HUNT && value[8]) begin
      fail($sformatf("STATUS shows READING in hunt %s", when));
    end
    expect_read(ADDR_MISS_COUNT, misses, $sformatf("MISS_COUNT %s", when));
    expect_read(ADDR_LOSS_COUNT, losses, $sformatf("LOSS_COUNT %s", when));
    expect_read(ADDR_LOCK_COUNT, model.lock_count, $sformatf("LOCK_COUNT %s", when));
    apb_idle_longest = 3;
    if (framer.started != started) begin
      fail($sformatf("stimulus: the register reads %s overlapped a training check", when));
    end
  endtask

  // The same after the next training check
  task automatic expect_next_check(lock_state_e state, int misses, int losses, string when);
    wait_trainings(1);
    expect_lock_registers(state, misses, losses, when);
  endtask

  // clk_fec cycles without fec_valid from one cycle count up to another
  function automatic int fec_gaps(longint first, longint last);
    int words;
    words = 0;
    foreach (fec_word_cycles[i]) begin
      if (fec_word_cycles[i] >= first && fec_word_cycles[i] < last) begin
        words++;
      end
    end
    return int'(last - first) - words;
  endfunction

  // Output and lock left alone since a given clk_fec cycle: the same window, no gap in
  // fec_valid, no loss, no estimator drop
  task automatic expect_undisturbed(longint first_cycle, int window, int losses, string when);
    int gaps;
    gaps = fec_gaps(first_cycle, fec_cycles);
    $display("INFO %0t ps: %0d clk_fec cycles %s, %0d of them without fec_valid", $realtime,
             fec_cycles - first_cycle, when, gaps);
    if (gaps != 0) begin
      fail($sformatf("%0d clk_fec cycles without fec_valid %s", gaps, when));
    end
    if (model.window != window || model.state != LOCK) begin
      fail($sformatf("stimulus: the model left its output window %s", when));
    end
    expect_read(ADDR_STATUS, {23'd0, 1'b1, 3'd0, model.mode[0], 4'd2}, $sformatf("STATUS %s", when));
    expect_read(ADDR_LOSS_COUNT, losses, $sformatf("LOSS_COUNT %s", when));
    if (board.pilot_drops_in(model.epoch) != 0 || board.train_drops_in(model.epoch) != 0) begin
      fail($sformatf("estimator entries missing %s", when));
    end
  endtask

  // Output of a window after its lock was lost: every word up to near the boundary, none
  // from it on (the scoreboard checks the second)
  task automatic expect_window_end(int window, string when);
    int total;
    int last;
    total = 0;
    foreach (model.payload_q[i]) begin
      if (model.payload_q[i].window == window) begin
        total++;
      end
    end
    last = (board.word_started && board.word_last.window == window) ? board.word_last.index : -1;
    $display("INFO %0t ps: window %0d delivered %0d of its %0d words %s", $realtime, window,
             last + 1, total, when);
    if (total - (last + 1) > FLUSH_LOSS) begin
      fail($sformatf("window %0d stopped %0d words before the failed boundary %s", window,
                     total - (last + 1), when));
    end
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
    if (model.lock_count != 4 || model.loss_count != 3) begin
      fail("stimulus: the training on lane 26 did not end the lock");
    end
    if (model.late_first_hits != late_hits + 1) begin
      fail("stimulus: the hunt after the loss on lane 26 did not take the decoy in its first word");
    end

    // Lose the lock to moved training with the training port stalled, at two settings where
    // a sequence started on a boundary of the lost framing, or one superframe ahead of the
    // new one, would keep its beat
    stall_across_lost_lock(156, 32 + 5, 2, 58);
    stall_across_lost_lock(128, 32 + 5, 2, 60);
    finish_run();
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
    // Slow clk_fec for a while. The divider takes PLL B, as if clk_fec had not been moved
    // after a switch from B to A, and the even clock runs 25% slow.
    if (fec_even) begin
      fec_period = fec_a_period * 1.25;
    end else begin
      move_fec(1);
    end
    $display("INFO %0t ps: clk_fec slowed to %0.1f ps", $realtime, fec_period);
    wait_rx(1000);
    move_fec(0);
    wait_rx(300);
    wait_words(60);
    $display("INFO %0t ps: %0d overflows seen in the output", $realtime,
             board.overflow_skips - overflow_base);
    if (board.overflow_skips - overflow_base == 0) begin
      fail("the slow clk_fec gave no overflow");
    end
    finish_run();
  endtask

  task automatic run_lock_tuning();
    framing_t  framing;
    longint    first_cycle;
    int        window;
    int        losses;
    int        misses;
    int        phases[int];
    int        edges;
    power_up(0);

    // Hunts here start after lost locks and LOCK writes, on any lane, so the model follows
    // the design's number of hunt offsets (32, or +hunt_offsets=N for a build with another)
    // instead of asking for the same lane at each
    model.hunt_offsets = 32;
    void'($value$plusargs("hunt_offsets=%d", model.hunt_offsets));
    model.check_offsets = 0;

    // Training scores 30 and HIT is 30
    framer.flips = 2;
    start_traffic(3 * 32 + 7);
    wait_words(100);

    // Tune mode A in lock: HIT down and up, MISSES up and down, one byte at a time, the
    // same value again and the other mode
    first_cycle = fec_cycles;
    window      = model.window;
    losses      = model.loss_count;
    tune_lock(0, 28, 5, 4'b0011);
    wait_rx(90);
    tune_lock(0, 29, 0, 4'b0001);
    wait_rx(170);
    tune_lock(0, 0, 1, 4'b0010);
    wait_rx(40);
    tune_lock(0, 29, 1, 4'b0011);
    tune_lock(1, 20, 7, 4'b0011);
    wait_rx(130);
    tune_lock(0, 30, 3, 4'b0011);
    wait_superframes(1.0);
    expect_undisturbed(first_cycle, window, losses, "across LOCK writes in mode A");

    // Many writes at every phase of a 25-word superframe that removes 1 symbol in 50
    framing = make_framing(800, 8, 99, 32'h6B2D_94E7, 30, 3);
    change_framing(framing, 32 + 9);
    wait_words(100);
    first_cycle = fec_cycles;
    window      = model.window;
    losses      = model.loss_count;
    for (int i = 0; i < 30; i++) begin
      wait_rx(random.below(25));
      tune_lock(0, 28 + i % 3, (7 * i) % 16, (i % 4 == 3) ? 4'b0001 : 4'b0011);
      phases[framer.position / 32] = 1;
    end
    wait_superframes(4.0);
    $display("INFO %0t ps: LOCK writes ended at %0d of 25 word phases", $realtime, phases.num());
    expect_undisturbed(first_cycle, window, losses, "across LOCK writes at N = 800");

    // Rate switch to B, with B_LOCK written for the mode entered and A_LOCK for the mode
    // left. Training scores 28 in B, so B locks only with the new HIT.
    framer.flips = 4;
    rate_switch_with_lock(1, 4000 - 25, 28, 4, 28, 2);
    wait_words(50);

    // Tune mode B in lock, and write every register of A, LOCK included, with its value
    first_cycle = fec_cycles;
    window      = model.window;
    losses      = model.loss_count;
    tune_lock(1, 26, 0, 4'b0011);
    wait_rx(60);
    tune_lock(1, 28, 0, 4'b0001);
    wait_rx(25);
    tune_lock(1, 0, 6, 4'b0010);
    tune_lock(1, 28, 6, 4'b0011);
    for (int i = 0; i < 8; i++) begin
      wait_rx(random.below(125));
      tune_lock(1, 27 + i % 2, i, 4'b0011);
    end
    model.begin_lock_change();
    program_framing(0, make_framing(8000, 32, 62, 32'h6B2D_94E7, 28, 2));
    wait_pclk(LOCK_SETTLE);
    model.end_lock_change();
    wait_superframes(1.0);
    expect_undisturbed(first_cycle, window, losses, "across LOCK writes in mode B");

    // Back to A, which takes the A_LOCK written when it was left: HIT 28 and MISSES 2
    rate_switch(0, 8000 - 25);
    wait_words(50);

    // A stricter HIT, written alone: every check misses, two are tolerated and the third
    // ends the lock
    misses = model.miss_count;
    losses = model.loss_count;
    window = model.window;
    wait_after_training(20);
    tune_lock(0, 30, 0, 4'b0001);
    expect_next_check(LOCK, misses + 1, losses, "after the first miss at HIT 30");
    expect_next_check(LOCK, misses + 2, losses, "after the second miss at HIT 30");
    expect_next_check(HUNT, misses + 3, losses + 1, "after the third miss at HIT 30");
    wait_rx(200);
    expect_window_end(window, "at the loss after HIT 30");
    expect_next_check(HUNT, misses + 3, losses + 1, "in hunt at HIT 30");

    // LOCK written in hunt, then in verify: the machine stays, and locks at the next
    // training and two superframes later
    wait_after_training(20);
    tune_lock(0, 28, 0, 4'b0001);
    wait_model_state(VERIFY);
    wait_after_training(20);
    tune_lock(0, 27, 15, 4'b0011);
    wait_model_state(LOCK);
    expect_lock_registers(LOCK, misses + 3, losses + 1, "after a lock through LOCK writes in hunt and verify");

    // A stricter HIT in verify returns to hunt however many misses MISSES allows
    tune_lock(0, 0, 0, 4'b0010);
    wait_after_training(20);
    tune_lock(0, 30, 0, 4'b0001);
    expect_next_check(HUNT, misses + 4, losses + 2, "after a miss at MISSES 0");
    wait_after_training(20);
    tune_lock(0, 28, 0, 4'b0001);
    wait_model_state(VERIFY);
    wait_after_training(20);
    tune_lock(0, 30, 15, 4'b0011);
    expect_next_check(HUNT, misses + 4, losses + 2, "after a verify check that missed HIT 30");
    wait_after_training(20);
    tune_lock(0, 28, 0, 4'b0001);
    wait_model_state(LOCK);
    wait_words(50);

    // MISSES lowered below the misses counted: training scores 30 and corrupted training
    // 28, against HIT 29
    framer.flips         = 2;
    framer.corrupt_flips = 4;
    wait_trainings(1);
    wait_after_training(20);
    tune_lock(0, 29, 6, 4'b0011);
    misses = model.miss_count;
    losses = model.loss_count;
    framer.corrupt = 1000;
    wait_trainings(3);
    wait_after_training(20);
    tune_lock(0, 0, 2, 4'b0010);
    expect_next_check(HUNT, misses + 4, losses + 1, "after a fourth miss with MISSES lowered to 2");
    framer.corrupt = 0;
    wait_model_state(LOCK);
    wait_words(20);

    // MISSES lowered to the misses counted
    tune_lock(0, 0, 6, 4'b0010);
    misses = model.miss_count;
    framer.corrupt = 1000;
    wait_trainings(2);
    wait_after_training(20);
    tune_lock(0, 0, 2, 4'b0010);
    expect_next_check(HUNT, misses + 3, losses + 2, "after a third miss with MISSES lowered to 2");
    framer.corrupt = 0;
    wait_model_state(LOCK);
    wait_words(20);

    // Many misses, then a hit, then MISSES lowered to 1: one more miss is tolerated
    tune_lock(0, 0, 6, 4'b0010);
    misses = model.miss_count;
    framer.corrupt = 5;
    wait_trainings(6);
    wait_after_training(20);
    tune_lock(0, 0, 1, 4'b0010);
    framer.corrupt = 1000;
    expect_next_check(LOCK, misses + 6, losses + 2, "after a miss that follows a hit, at MISSES 1");
    expect_next_check(HUNT, misses + 7, losses + 3, "after a second miss at MISSES 1");
    framer.corrupt = 0;
    wait_model_state(LOCK);
    wait_words(20);

    // presetn in traffic after LOCK alone was tuned: the lock stays and the checks go
    // back to HIT 30 and MISSES 3, so training that scores 29 misses
    tune_lock(0, 28, 5, 4'b0011);
    first_cycle = fec_cycles;
    window      = model.window;
    losses      = model.loss_count;
    misses      = model.miss_count;
    model.begin_lock_change();
    @(negedge pclk);
    presetn = 1'b0;
    model.reset_registers();
    wait_pclk(3);
    release_apb_reset();
    wait_pclk(LOCK_SETTLE + 4);
    model.end_lock_change();
    wait_superframes(1.0);
    expect_undisturbed(first_cycle, window, losses, "across presetn");
    framer.corrupt_flips = 3;
    framer.corrupt       = 1000;
    expect_next_check(LOCK, misses + 1, losses, "after the first miss at HIT 29 after presetn");
    expect_next_check(LOCK, misses + 2, losses, "after the second miss after presetn");
    expect_next_check(LOCK, misses + 3, losses, "after the third miss after presetn");
    expect_next_check(HUNT, misses + 4, losses + 1, "after the fourth miss after presetn");
    framer.corrupt = 0;
    wait_model_state(LOCK);
    wait_words(20);

    // presetn again, with a LOCK write started in the first pclk cycle after it; the write
    // ends at the fifth rising edge and sets HIT 29 and MISSES 1
    tune_lock(0, 28, 5, 4'b0011);
    first_cycle = fec_cycles;
    window      = model.window;
    losses      = model.loss_count;
    misses      = model.miss_count;
    model.begin_lock_change();
    @(negedge pclk);
    presetn = 1'b0;
    model.reset_registers();
    wait_pclk(3);

    // Start the write with the release, so that its setup phase is driven in the cycle in
    // which presetn rises
    fork
      release_apb_reset();
      write_lock(0, 29, 1, 4'b0011, -1);
      begin
        edges = 0;
        wait (presetn === 1'b1);
        do begin
          @(posedge pclk);
          edges++;
        end while (!(apb_psel && apb_penable && apb_pready === 1'b1));
        if (edges != 5) begin
          fail($sformatf("the LOCK write started after presetn ended at rising edge %0d", edges));
        end
      end
    join
    wait_pclk(LOCK_SETTLE);
    model.end_lock_change();
    wait_superframes(1.0);
    expect_undisturbed(first_cycle, window, losses, "across presetn and a LOCK write");
    framer.corrupt_flips = 4;
    framer.corrupt       = 1000;
    expect_next_check(LOCK, misses + 1, losses, "after the first miss at HIT 29 and MISSES 1");
    expect_next_check(HUNT, misses + 2, losses + 1, "after the second miss at MISSES 1");
    framer.corrupt = 0;
    wait_model_state(LOCK);
    wait_words(20);

    // LOCK and then PATTERN written back to back with the upstream quiet: the framing
    // restart ends the lock, and the new HIT 28 finds training that scores 28
    losses = model.loss_count;
    stop_traffic();
    wait_rx(16);
    framing = make_framing(8000, 32, 62, 32'h0F0F_3C3C, 28, 3);
    model.begin_lock_change();
    write_lock(0, 28, 3, 4'b0011);
    apb_write(ADDR_A_PATTERN, framing.pattern);
    model.configure(0, framing);
    wait_pclk(LOCK_SETTLE);
    model.end_lock_change();
    expect_read(ADDR_STATUS, 32'h0000_0000, "STATUS after LOCK and PATTERN writes");
    expect_read(ADDR_LOSS_COUNT, losses + 1, "LOSS_COUNT after LOCK and PATTERN writes");
    framer.flips = 4;
    start_traffic(32 + 11);
    wait_model_state(LOCK);
    wait_words(20);

    // PATTERN and then LOCK: the restart takes MISSES 0, so one miss ends the lock
    losses = model.loss_count;
    stop_traffic();
    wait_rx(16);
    framing = make_framing(8000, 32, 62, 32'h6B2D_94E7, 28, 0);
    model.begin_lock_change();
    apb_write(ADDR_A_PATTERN, framing.pattern);
    write_lock(0, 0, 0, 4'b0010);
    model.configure(0, framing);
    wait_pclk(LOCK_SETTLE);
    model.end_lock_change();
    expect_read(ADDR_STATUS, 32'h0000_0000, "STATUS after PATTERN and LOCK writes");
    expect_read(ADDR_LOSS_COUNT, losses + 1, "LOSS_COUNT after PATTERN and LOCK writes");
    framer.corrupt_flips = 5;
    start_traffic(32 + 13);
    wait_model_state(LOCK);
    wait_words(20);
    misses = model.miss_count;
    losses = model.loss_count;
    framer.corrupt = 1;
    expect_next_check(HUNT, misses + 1, losses + 1, "after one miss at MISSES 0");
    wait_model_state(LOCK);
    wait_words(20);

    // LOCK written while rst_rx_n is asserted: HIT 30 before, HIT 28 after, and training
    // that scores 28 from the reset on
    framer.flips = 2;
    wait_trainings(1);
    wait_after_training(20);
    tune_lock(0, 30, 3, 4'b0011);
    wait_words(20);
    rx_assert_request = 1;
    @(rx_tick);
    framer.flips = 4;
    write_lock(0, 28, 0, 4'b0001);
    wait_rx(150);
    rephase_distance = 2 * 32 + 17;
    rephase_request  = 1;
    release_rx_reset();
    wait_rx(4);
    $display("INFO %0t ps: rst_rx_n pulsed around a LOCK write", $realtime);
    wait_model_state(LOCK);
    expect_lock_registers(LOCK, 0, 0, "after the first lock that follows rst_rx_n");
    wait_words(50);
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

  // Take the clk_a period from +period_ns, and the clocks and counts that follow it
  task automatic take_clock_periods();
    real period_ns;
    a_period = STANDARD_A_PERIOD;
    if ($value$plusargs("period_ns=%f", period_ns)) begin
      a_period = period_ns * 1000.0;
    end
    if (a_period < SHORTEST_A_PERIOD || a_period > LONGEST_A_PERIOD) begin
      $display("ERROR clk_a period %0.3f ps is outside %0.3f to %0.3f ps", a_period,
               SHORTEST_A_PERIOD, LONGEST_A_PERIOD);
      $display("BENCH FAIL (1 errors)");
      $fatal(1, "no clocks at this period");
    end
    fec_a_period = a_period / 0.98;
    read_words   = CHECK_WORDS + int'($ceil(COUNTER_LAG / a_period));
    $display("INFO clock periods in ps: clk_a %0.3f, clk_b %0.3f, clk_fec %0.3f in mode A and %0.3f in mode B, pclk %0.1f, scan_clk held low",
             a_period, CLK_B_PERIOD, fec_a_period, CLK_FEC_B_PERIOD, PCLK_PERIOD);
  endtask

  // Draw the phase of the FEC neighbour's copy of each PLL to the block's clk_a and clk_b
  task automatic take_fec_clock();
    fec_even    = $test$plusargs("fec_even");
    fec_delay_a = a_period * fec_random.below(1000) / 1000.0;
    fec_delay_b = CLK_B_PERIOD * fec_random.below(1000) / 1000.0;
    if (fec_even) begin
      $display("INFO clk_fec is an even clock at its nominal period");
    end else begin
      $display("INFO clk_fec from the divider, one source pulse in 50 removed, source delayed %0.1f ps from clk_a and %0.1f ps from clk_b",
               fec_delay_a, fec_delay_b);
    end
  endtask

  // Draw the delay after the rising pclk edge at which the master drives, within the 4 ns
  // input delay of the APB ports. It is never 0, which would race the block's registers.
  task automatic take_apb_timing();
    apb_delay = 1.0 + (apb_spacing.below(4000) + run_key % 4000) % 4000;
    $display("INFO APB master drives %0.0f ps after the rising pclk edge and samples at the edge",
             apb_delay);
  endtask

  // Test selection
  initial begin
    take_clock_periods();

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
    fec_period          = fec_a_period;
    fec_source_b        = 1'b0;
    fec_move_pending    = 0;
    fec_move_mode       = 0;
    fec_move_cycles     = 0;
    apb_idle_longest    = 3;
    apb_idle_edges      = 0;
    apb_idle_cycles     = '{default: 0};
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
    model  = new();
    board  = new(model);
    framer = new(64'(seed) * 64'd7919 + 64'd17);
    random = new(64'(seed) * 64'd104729 + 64'd3);
    apb_random = new(64'(seed) * 64'd1299709 + 64'd5);
    apb_spacing = new(64'(seed) * 64'd49979687 + 64'd19);
    // Mix the test's name into the clk_fec phase and the APB delay, so that the runs of one
    // seed do not share them
    run_key = 0;
    foreach (test_name[index]) begin
      run_key = run_key * 131 + test_name[index];
    end
    fec_random = new(64'(seed) * 64'd32452843 + 64'd13 + 64'(run_key) * 64'd15485863);
    $display("INFO test %s seed %0d", test_name, seed);
    take_fec_clock();
    take_apb_timing();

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
      "lock_tuning":  run_lock_tuning();
      default:        fail($sformatf("unknown test %s", test_name));
    endcase
    report();
  end

  // Watchdog
  initial begin
    watchdog_ps = $test$plusargs("test=lock_tuning") ? 60.0e6 : 40.0e6;
    #(watchdog_ps);
    fail($sformatf("watchdog: the run did not finish in %0.0f us of simulated time", watchdog_ps / 1.0e6));
    $display("BENCH FAIL (%0d errors)", failures);
    $finish;
  end

endmodule
