--- a/tb/dharwad_dfr_tb.sv
+++ b/tb/dharwad_dfr_tb.sv
@@ -36,6 +36,17 @@
   // clk_rx cycles from a rate_sel change to the first word in the new mode
   localparam int SWITCH_QUIET = 100;
 
+  // Resets pulsed in rate switches: the width of each pulse, and the step and count of the
+  // points after the change of rate_sel at which a sweep asserts it (ps)
+  localparam real SWITCH_PULSE       = 200.0;
+  localparam real SWITCH_RESET_STEP  = 250.0;
+  localparam int  SWITCH_RESET_STEPS = 20;
+
+  // The lock machine acts on a training check a few clk_rx cycles after the model does. STATE
+  // reads are judged against the model's states over four pclk cycles and this many cycles of
+  // the slower clk_rx before the edge that ends the read.
+  localparam int STATE_MODEL_LEAD = 8;
+
   logic [511:0] rx_data;
   logic         rx_valid;
   wire  [511:0] fec_data;
@@ -143,6 +154,21 @@
   int            fec_move_mode;
   int            fec_move_cycles;
 
+  // PLL B held low, as a stopped PLL
+  bit            pll_b_stopped;
+
+  // Output after a reset in a rate switch: the window before the switch, and the case named
+  // in messages while the watch is on
+  bit            switch_watch;
+  int            switch_window;
+  string         switch_case;
+  int            switch_faults;
+
+  // Lock states of the model with the time at which each began, for the STATE reads
+  bit            state_watch;
+  realtime       state_times[$];
+  lock_state_e   state_values[$];
+
   // Upstream control, read by the upstream process at each falling edge
   bit            upstream_b;
   bit            traffic_on;
@@ -238,7 +264,7 @@
   initial begin
     clk_b = 1'b0;
     #(CLK_B_PERIOD / 7.0);
-    forever #(CLK_B_PERIOD / 2.0) clk_b = ~clk_b;
+    forever #(CLK_B_PERIOD / 2.0) clk_b = pll_b_stopped ? 1'b0 : ~clk_b;
   end
 
   initial begin
@@ -505,6 +531,9 @@
       seen.reset_window = fec_reset_window;
       seen.reset_word   = fec_reset_word;
       fec_word_cycles.push_back(fec_cycles);
+      if (switch_watch) begin
+        check_switch_word(fec_data);
+      end
       board.add_word(seen);
     end else if (fec_valid !== 1'b0) begin
       fail("fec_valid is unknown");
@@ -1380,6 +1409,349 @@
     end
   endtask
 
+  // Resets while clk_rx stands still in a rate switch
+
+  // Judge a word that leaves with fec_valid after a reset in a switch. It must be the first
+  // word of a window that opens after the switch, and the model must have packed START words
+  // of that window by then. One fault is reported for each switch.
+  task automatic check_switch_word(bit [511:0] data);
+    int found;
+    int packed_words;
+    found = -1;
+    foreach (model.payload_q[j]) begin
+      if (model.payload_q[j].data == data) begin
+        found = j;
+        break;
+      end
+    end
+    switch_watch = 0;
+    if (found < 0) begin
+      fail($sformatf("fec_valid with a word of no window, after %s", switch_case));
+    end else if (found < board.word_position) begin
+      fail($sformatf("fec_valid with window %0d word %0d again, after %s",
+                     model.payload_q[found].window, model.payload_q[found].index, switch_case));
+    end else if (model.payload_q[found].window <= switch_window) begin
+      fail($sformatf("fec_valid with window %0d word %0d from before the switch, after %s",
+                     model.payload_q[found].window, model.payload_q[found].index, switch_case));
+    end else if (model.payload_q[found].index != 0) begin
+      fail($sformatf("fec_valid with window %0d word %0d as the first word of the new mode, after %s",
+                     model.payload_q[found].window, model.payload_q[found].index, switch_case));
+    end else begin
+      packed_words = 0;
+      foreach (model.payload_q[j]) begin
+        packed_words += int'(model.payload_q[j].window == model.payload_q[found].window);
+      end
+      if (packed_words < int'(shadow[1][5:0])) begin
+        fail($sformatf("fec_valid with window %0d when the model had packed only %0d of its words, after %s",
+                       model.payload_q[found].window, packed_words, switch_case));
+      end else begin
+        return;
+      end
+    end
+    switch_faults++;
+  endtask
+
+  // Assert one reset for a given time, as the FEC neighbour or the upstream block may at any
+  // moment, with the bench's records of that reset
+  task automatic pulse_reset_now(bit fec, real width);
+    if (fec) begin
+      rst_fec_n        = 1'b0;
+      fec_resets++;
+      fec_reset_window = model.window;
+      fec_reset_word   = model.words;
+      underflow_base   = board.contiguous_gaps;
+      fec_valid_falls  = 0;
+    end else begin
+      rst_rx_n      = 1'b0;
+      rx_epoch++;
+      rx_reset_time = $realtime;
+      model.reset_rx();
+      overflow_base = board.overflow_skips;
+    end
+    #1;
+    if (fec && fec_valid !== 1'b0) begin
+      fail($sformatf("fec_valid is not low at once after %s", switch_case));
+    end
+    #(width - 1.0);
+    if (fec) begin
+      rst_fec_n = 1'b1;
+    end else begin
+      rst_rx_n           = 1'b1;
+      rx_release_request = 1;
+      pilot_waiting      = 0;
+      train_waiting      = 0;
+    end
+  endtask
+
+  // Rate switch with the output running and the upstream's last valid word in the cycle
+  // before the change. One reset is pulsed a given time after the change, while clk_rx
+  // stands still, and clk_fec moves to the new rate 20 to 60 ns after the change.
+  task automatic switch_with_reset(int mode, bit fec, real offset, int distance);
+    realtime deadline;
+    real     move_delay;
+    int      pilot_percent;
+    int      train_percent;
+    string   name;
+    name = fec ? "rst_fec_n" : "rst_rx_n";
+    pilot_percent       = pilot_ready_percent;
+    train_percent       = train_ready_percent;
+    pilot_ready_percent = 0;
+    train_ready_percent = 0;
+    stop_traffic();
+    switch_window = model.window;
+    switch_case   = $sformatf("%s pulsed %0.1f ns after the switch to mode %s", name,
+                              offset / 1000.0, (mode == 0) ? "A" : "B");
+    move_delay    = 20000.0 + fec_random.below(40001);
+    rate_sel      = mode[0];
+    upstream_b    = mode[0];
+    $display("INFO %0t ps: rate_sel set to %0d, %s pulsed %0.1f ns later, clk_fec moves %0.1f ns later",
+             $realtime, mode, name, offset / 1000.0, move_delay / 1000.0);
+    deadline = $realtime + 8.0 * model.framing[mode].length / 32.0 *
+               ((mode == 0) ? a_period : CLK_B_PERIOD);
+    fork
+      begin
+        #(offset);
+        switch_watch = 1;
+        pulse_reset_now(fec, SWITCH_PULSE);
+      end
+      begin
+        #(move_delay);
+        move_fec(mode);
+      end
+      wait_rx(SWITCH_QUIET);
+    join
+    model.switch_mode(mode);
+    pilot_ready_percent = pilot_percent;
+    train_ready_percent = train_percent;
+    start_traffic(distance);
+    wait_new_window(switch_window, deadline, switch_case);
+    switch_watch = 0;
+  endtask
+
+  // Sweep rst_fec_n across the first 5 ns of a switch, where clk_rx stands still, on the way
+  // to B and on the way back to A at every point, then rst_rx_n at every second point. The
+  // output runs at one word per clk_fec cycle at every switch.
+  task automatic switch_reset_cases();
+    int  faults;
+    int  switches;
+    real offset;
+    faults   = switch_faults;
+    switches = 0;
+    if (!traffic_on) begin
+      start_traffic(2 * 32 + 3);
+    end
+    if (model.mode != 0) begin
+      rate_switch(0, 8000 - 25);
+    end
+    wait_words(60);
+    for (int fec = 1; fec >= 0; fec--) begin
+      for (int step = 2 - fec; step <= SWITCH_RESET_STEPS; step += 2 - fec) begin
+        offset = step * SWITCH_RESET_STEP;
+        switch_with_reset(1, fec, offset, 4000 - 25);
+        wait_words(60);
+        switch_with_reset(0, fec, offset, 8000 - 25);
+        wait_words(60);
+        switches += 2;
+      end
+    end
+    $display("INFO %0t ps: %0d rate switches with a reset while clk_rx stood still, %0d with a fault",
+             $realtime, switches, switch_faults - faults);
+  endtask
+
+  // A switch to mode B with PLL B stopped, so that clk_rx stays low, and rst_fec_n asserted in
+  // the wait. No word may leave before PLL B runs again and the new window has START words.
+  task automatic stalled_switch_case();
+    realtime change;
+    realtime deadline;
+    int      faults;
+    faults = switch_faults;
+    if (model.mode != 0) begin
+      rate_switch(0, 8000 - 25);
+    end
+    wait_words(60);
+    pilot_ready_percent = 0;
+    train_ready_percent = 0;
+    stop_traffic();
+    @(negedge clk_b);
+    pll_b_stopped = 1;
+    switch_window = model.window;
+    switch_case   = "rst_fec_n in a switch to mode B held up by a stopped PLL B";
+    rate_sel      = 1'b1;
+    upstream_b    = 1'b1;
+    change        = $realtime;
+    $display("INFO %0t ps: PLL B stopped and rate_sel set to 1, rst_fec_n low from 59.4 ns to 69.3 ns after it",
+             $realtime);
+    #(59400.0);
+    switch_watch = 1;
+    pulse_reset_now(1, 9900.0);
+    #(change + 200000.0 - $realtime);
+    pll_b_stopped = 0;
+    $display("INFO %0t ps: PLL B runs again", $realtime);
+    deadline = $realtime + 8.0 * model.framing[1].length / 32.0 * CLK_B_PERIOD;
+    fork
+      begin
+        #(20000.0 + fec_random.below(40001));
+        move_fec(1);
+      end
+      wait_rx(SWITCH_QUIET);
+    join
+    model.switch_mode(1);
+    pilot_ready_percent = 100;
+    train_ready_percent = 100;
+    start_traffic(4000 - 25);
+    wait_new_window(switch_window, deadline, "the switch held up by PLL B");
+    switch_watch = 0;
+    if (switch_faults == faults) begin
+      $display("INFO %0t ps: no word left from rst_fec_n in the stalled switch until the new window", $realtime);
+    end
+    wait_words(60);
+  endtask
+
+  // Lock state of the model at each rx_tick, recorded while the STATE reads run
+  always @(rx_tick) begin
+    if (state_watch && (state_values.size() == 0 || state_values[$] != model.state)) begin
+      state_times.push_back($realtime);
+      state_values.push_back(model.state);
+    end
+  end
+
+  // True when the model held a state at some time from one point to another
+  function automatic bit state_held(lock_state_e value, realtime from, realtime upto);
+    for (int i = state_values.size() - 1; i >= 0; i--) begin
+      if (state_times[i] <= upto && state_values[i] == value) begin
+        if (i == state_values.size() - 1 || state_times[i + 1] > from) begin
+          return 1;
+        end
+      end
+      if (state_times[i] <= from) begin
+        break;
+      end
+    end
+    return 0;
+  endfunction
+
+  // STATUS read back to back while the lock ends and the machine passes between hunt and
+  // verify every few superframes. Mode B, N = 148, T = 20, P = 20, HIT 32, MISSES 9, START 40
+  // and est_pilot_ready low. Every STATE read must be a state that the lock machine held in
+  // the four pclk cycles before the edge that ends the read.
+  task automatic status_state_case();
+    framing_t  framing;
+    bit [31:0] value;
+    realtime   ready;
+    realtime   shortest;
+    realtime   longest;
+    int        reads;
+    int        faults;
+    int        losses;
+    int        changes;
+    int        hunt_checks;
+    int        verify_checks;
+    int        chain_percent;
+    lock_state_e shown;
+
+    // Mode B with the case's framing, reached with the upstream quiet
+    model.hunt_offsets = 32;
+    void'($value$plusargs("hunt_offsets=%d", model.hunt_offsets));
+    model.check_offsets = 0;
+    if (traffic_on) begin
+      stop_traffic();
+    end
+    wait_rx(40);
+    framing = make_framing(148, 20, 20, 32'h1F83_C5A6, 32, 9);
+    apb_write(ADDR_BUFFER, 40);
+    program_framing(1, framing);
+    pilot_ready_percent  = 0;
+    framer.flips         = 0;
+    framer.corrupt       = 0;
+    framer.corrupt_flips = -1;
+    framer.decoys.delete();
+    if (model.mode != 1) begin
+      rate_sel   = 1'b1;
+      upstream_b = 1'b1;
+      $display("INFO %0t ps: rate_sel set to 1 with the upstream quiet", $realtime);
+      schedule_fec_move(1);
+      wait_rx(SWITCH_QUIET);
+      model.switch_mode(1);
+    end else begin
+      wait_pclk(12);
+      wait_rx(16);
+    end
+    start_traffic(32 + 5);
+    wait_model_state(LOCK);
+    wait_trainings(20);
+
+    // Four times: lock within five trainings that score 32, then ten trainings with one or two
+    // sign bits wrong end the lock at the tenth, and the machine passes between hunt and
+    // verify. Misses score 30 or 31 at random.
+    // Hunt and verify first last two superframes each (10.6 ns), so that two samples one pclk
+    // cycle apart mostly differ, then hunt lasts one to three and verify one or two.
+    state_times.delete();
+    state_values.delete();
+    state_watch = 1;
+    wait_trainings(1);
+    for (int loss = 0; loss < 4; loss++) begin
+      repeat (5) framer.planned_flips.push_back(0);
+      repeat (10) framer.planned_flips.push_back(1 + random.below(2));
+      for (int i = 0; i < 16; i++) begin
+        hunt_checks   = (i < 8) ? 2 : 1 + random.below(3);
+        verify_checks = (i < 8) ? 2 : 1 + random.below(2);
+        repeat (hunt_checks - 1) framer.planned_flips.push_back(1 + random.below(2));
+        framer.planned_flips.push_back(0);
+        repeat (verify_checks - 1) framer.planned_flips.push_back(0);
+        framer.planned_flips.push_back(1 + random.below(2));
+      end
+    end
+
+    // Read STATUS back to back until the planned trainings have passed
+    faults        = 0;
+    reads         = 0;
+    chain_percent = apb_chain_percent;
+    apb_chain_percent = 100;
+    while (framer.planned_flips.size() > 0) begin
+      apb_read(ADDR_STATUS, value);
+      ready = apb_ready_time;
+      reads++;
+      shown = lock_state_e'(value[1:0]);
+      if (!state_held(shown, ready - 4.0 * PCLK_PERIOD - STATE_MODEL_LEAD * CLK_B_PERIOD, ready)) begin
+        faults++;
+        if (faults <= 3) begin
+          fail($sformatf("STATUS.STATE reads %s at the edge at %0t ps, a state that the lock machine did not hold in the four pclk cycles before",
+                         state_name(shown), ready));
+        end
+      end
+    end
+    apb_chain_percent = chain_percent;
+    wait_trainings(2);
+    state_watch = 0;
+
+    // The stimulus must have given four losses and fast changes between hunt and verify
+    losses   = 0;
+    changes  = 0;
+    shortest = 1.0e9;
+    longest  = 0.0;
+    for (int i = 1; i < state_values.size(); i++) begin
+      losses += int'(state_values[i - 1] == LOCK);
+      if (state_values[i] != LOCK && state_values[i - 1] != LOCK) begin
+        changes++;
+      end
+      if (state_values[i - 1] != LOCK && i > 1) begin
+        shortest = (state_times[i] - state_times[i - 1] < shortest) ? state_times[i] - state_times[i - 1] : shortest;
+        longest  = (state_times[i] - state_times[i - 1] > longest) ? state_times[i] - state_times[i - 1] : longest;
+      end
+    end
+    if (losses != 4 || changes < 100 || longest > (3.0 * framing.length + 32.0) / 32.0 * CLK_B_PERIOD) begin
+      fail($sformatf("stimulus: %0d losses of lock and %0d changes between hunt and verify, states lasting up to %0.1f ns",
+                     losses, changes, longest / 1000.0));
+    end
+    $display("INFO %0t ps: %0d STATUS reads back to back across %0d losses of lock and %0d changes between hunt and verify, states lasting %0.1f to %0.1f ns, %0d reads of a state not held",
+             $realtime, reads, losses, changes, shortest / 1000.0, longest / 1000.0, faults);
+
+    // Lock again with the estimators ready
+    pilot_ready_percent = 100;
+    wait_model_state(LOCK);
+    wait_trainings(20);
+  endtask
+
   // Runs
 
   task automatic run_workload();
@@ -1607,6 +1979,13 @@
     // new one, would keep its beat
     stall_across_lost_lock(156, 32 + 5, 2, 58);
     stall_across_lost_lock(128, 32 + 5, 2, 60);
+    status_state_case();
+    finish_run();
+  endtask
+
+  task automatic run_status_state();
+    power_up(1);
+    status_state_case();
     finish_run();
   endtask
 
@@ -1637,12 +2016,33 @@
     wait_words(40);
     pulse_rx_reset(8, 5);
     wait_words(40);
+
+    // Resets in rate switches, with the reset framing
+    framer.flips         = 0;
+    framer.corrupt_flips = -1;
+    framer.decoys.delete();
+    change_framing(default_framing(0), 2 * 32 + 3);
+    switch_reset_cases();
+    stalled_switch_case();
     finish_run();
     if (board.reset_skips != 2) begin
       fail($sformatf("expected two resumptions after rst_fec_n, saw %0d", board.reset_skips));
     end
   endtask
 
+  task automatic run_switch_resets();
+    power_up(0);
+    switch_reset_cases();
+    finish_run();
+  endtask
+
+  task automatic run_stalled_switch();
+    power_up(0);
+    start_traffic(2 * 32 + 3);
+    stalled_switch_case();
+    finish_run();
+  endtask
+
   task automatic run_rate_switch();
     power_up(0);
     start_traffic(2 * 32 + 3);
@@ -2656,6 +3056,11 @@
     fec_period          = fec_a_period;
     fec_source_b        = 1'b0;
     fec_move_pending    = 0;
+    pll_b_stopped       = 0;
+    switch_watch        = 0;
+    switch_window       = -1;
+    switch_faults       = 0;
+    state_watch         = 0;
     fec_move_mode       = 0;
     fec_move_cycles     = 0;
     apb_idle_longest    = 3;
@@ -2743,6 +3148,9 @@
       "elastic":      run_elastic();
       "lock_tuning":  run_lock_tuning();
       "apb_back_to_back": run_apb_back_to_back();
+      "switch_resets":    run_switch_resets();
+      "stalled_switch":   run_stalled_switch();
+      "status_state":     run_status_state();
       default:        fail($sformatf("unknown test %s", test_name));
     endcase
     report();
@@ -2750,7 +3158,8 @@
 
   // Watchdog
   initial begin
-    watchdog_ps = $test$plusargs("test=lock_tuning") ? 60.0e6 : 40.0e6;
+    watchdog_ps = ($test$plusargs("test=resets") || $test$plusargs("test=switch_resets")) ? 150.0e6 :
+                  $test$plusargs("test=lock_tuning") ? 60.0e6 : 40.0e6;
     #(watchdog_ps);
     fail($sformatf("watchdog: the run did not finish in %0.0f us of simulated time", watchdog_ps / 1.0e6));
     $display("BENCH FAIL (%0d errors)", failures);
--- a/tb/dfr_model_pkg.sv
+++ b/tb/dfr_model_pkg.sv
@@ -78,7 +78,7 @@
   localparam bit [11:0] ADDR_OVERFLOWS   = 12'h058;
   localparam bit [11:0] ADDR_UNDERFLOWS  = 12'h05C;
 
-  localparam bit [31:0] ID_VALUE = 32'h4446_5204;
+  localparam bit [31:0] ID_VALUE = 32'h4446_5205;
 
   // A flush lasts a few cycles of each clock. Words that a new window completes within
   // this many input words of the event that started the flush may be lost with it.
--- a/tests/unit/apb_regs_tb.sv
+++ b/tests/unit/apb_regs_tb.sv
@@ -16,6 +16,7 @@
   logic        rst_fec_n = 1'b1;
   logic        reset_n;
   logic        reset_rx_n;
+  logic        status_reset_n;
   logic        reset_fec_n;
   logic        scan_en = 1'b0;
 
@@ -78,9 +79,16 @@
     .reset_n    (reset_fec_n)
   );
 
+  dfr_reset_sync u_reset_status (
+    .clk        (pclk),
+    .reset_in_n (reset_rx_n),
+    .reset_n    (status_reset_n)
+  );
+
   dfr_apb_regs dut (
     .clk               (pclk),
     .reset_n           (reset_n),
+    .status_reset_n    (status_reset_n),
     .scan_en           (scan_en),
     .apb_psel          (apb_psel),
     .apb_penable       (apb_penable),
@@ -186,7 +194,7 @@
   function automatic void reset_model();
     model = '{default: '0};
     writable_mask = '{default: '0};
-    model[0]  = 32'h4446_5204;
+    model[0]  = 32'h4446_5205;
     model[1]  = 32'h0000_0010;
     model[4]  = 32'h0000_1F40;
     model[5]  = 32'h0000_3E20;
--- a/tests/unit/elastic_tb.sv
+++ b/tests/unit/elastic_tb.sv
@@ -189,8 +189,8 @@
     end
   end
 
-  // A new epoch starts when writing resumes after a flush or a reset
-  always @(posedge dut.writing or posedge buffer_reset_rx_n) begin
+  // A new epoch starts when writing resumes after a flush or when the write side leaves reset
+  always @(posedge dut.writing or posedge dut.write_reset_n) begin
     epoch++;
   end
 
