// Receive datapath bench

`timescale 1ps/1ps

module receive_tb;
  import dfr_model_pkg::*;

  parameter int HUNT_OFFSETS = 32;

  // Generate clock and reset
  logic clk = 1'b0;
  logic reset_n;

  always #470 clk = ~clk;

  // Present the framing as the register block does
  framing_t     framing [2];
  logic         rx_mode;
  logic         rx_config_changed;
  logic [13:0]  rx_length;
  logic [5:0]   rx_training;
  logic [7:0]   rx_spacing;
  logic [31:0]  rx_pattern;
  logic [5:0]   rx_hit;
  logic [3:0]   rx_misses;

  always_comb begin
    rx_length   = 14'(framing[rx_mode].length);
    rx_training = 6'(framing[rx_mode].training);
    rx_spacing  = 8'(framing[rx_mode].spacing);
    rx_pattern  = framing[rx_mode].pattern;
    rx_hit      = 6'(framing[rx_mode].hit);
    rx_misses   = 4'(framing[rx_mode].misses);
  end

  // Ports
  logic [511:0] rx_data;
  logic         rx_valid;
  logic         est_pilot_ready;
  logic         est_pilot_valid;
  logic [31:0]  est_pilot_data;
  logic         est_pilot_pair;
  logic [12:0]  est_pilot_index;
  logic         est_train_ready;
  logic         est_train_valid;
  logic         est_train_first;
  logic [127:0] est_train_data;

  // Wire the units as in the top
  logic         scan_en = 1'b0;
  logic [511:0] in_data;
  logic         in_valid;
  logic [511:0] word_data;
  logic [127:0] word_signs;
  logic         word_valid;
  logic         word_restart;
  logic [12:0]  word_position;
  logic         word_boundary;
  logic [4:0]   word_boundary_lane;
  logic [31:0]  word_payload;
  logic [1:0]   word_pilots;
  logic [4:0]   pilot_first_lane;
  logic [4:0]   pilot_second_lane;
  logic         pilot_first_new;
  logic         pilot_second_new;
  logic         frame_valid;
  logic         frame_restart;
  logic [31:0]  frame_hits;
  logic         hunt_any_found;
  logic [5:0]   hunt_any_offset;
  logic         hunt_cur_found;
  logic [5:0]   hunt_cur_offset;
  logic [1:0]   inflight_words;
  logic         restart;
  logic         rebase;
  logic [12:0]  rebase_position;
  logic         window_before;
  logic         window_after;
  logic         window_restart;
  logic [1:0]   lock_state;
  logic         lock_event;
  logic         loss_event;
  logic         miss_event;
  logic         pilot_push;
  logic [31:0]  pilot_push_data;
  logic         pilot_push_pair;
  logic [12:0]  pilot_push_index;
  logic [1:0]   train_base;
  logic         train_taken;
  logic         train_start;
  logic         train_continue;
  logic         train_truncate;
  logic         train_complete;
  logic [2:0]   train_beats;
  logic [31:0]  train_lanes;
  logic [511:0] train_data;
  logic         train_decide_late;
  logic         train_keep_late;
  logic         train_decide_now;
  logic         train_keep_now;
  logic         pilot_drop_event;
  logic         train_drop_event;
  logic [511:0] pack_data;
  logic         pack_valid;
  logic         pack_stop;

  dfr_ingress u_ingress (
    .clk      (clk),
    .reset_n  (reset_n),
    .scan_en  (scan_en),
    .rx_data  (rx_data),
    .rx_valid (rx_valid),
    .in_data  (in_data),
    .in_valid (in_valid)
  );

  dfr_position u_position (
    .clk                (clk),
    .reset_n            (reset_n),
    .scan_en            (scan_en),
    .rx_length          (rx_length),
    .rx_training        (rx_training),
    .rx_spacing         (rx_spacing),
    .in_data            (in_data),
    .in_valid           (in_valid),
    .restart            (restart),
    .rebase             (rebase),
    .rebase_position    (rebase_position),
    .inflight_words     (inflight_words),
    .word_data          (word_data),
    .word_signs         (word_signs),
    .word_valid         (word_valid),
    .word_restart       (word_restart),
    .word_position      (word_position),
    .word_boundary      (word_boundary),
    .word_boundary_lane (word_boundary_lane),
    .word_payload       (word_payload),
    .word_pilots        (word_pilots),
    .pilot_first_lane   (pilot_first_lane),
    .pilot_second_lane  (pilot_second_lane),
    .pilot_first_new    (pilot_first_new),
    .pilot_second_new   (pilot_second_new)
  );

  dfr_correlator #(
    .HUNT_OFFSETS (HUNT_OFFSETS)
  ) u_correlator (
    .clk                (clk),
    .reset_n            (reset_n),
    .scan_en            (scan_en),
    .rx_pattern         (rx_pattern),
    .rx_hit             (rx_hit),
    .restart            (restart),
    .word_signs         (word_signs),
    .word_valid         (word_valid),
    .word_restart       (word_restart),
    .frame_valid        (frame_valid),
    .frame_restart      (frame_restart),
    .frame_hits         (frame_hits),
    .hunt_any_found     (hunt_any_found),
    .hunt_any_offset    (hunt_any_offset),
    .hunt_cur_found     (hunt_cur_found),
    .hunt_cur_offset    (hunt_cur_offset),
    .inflight_words     (inflight_words)
  );

  dfr_lock #(
    .HUNT_OFFSETS (HUNT_OFFSETS)
  ) u_lock (
    .clk               (clk),
    .reset_n           (reset_n),
    .scan_en           (scan_en),
    .rx_mode           (rx_mode),
    .rx_config_changed (rx_config_changed),
    .rx_length         (rx_length),
    .rx_misses         (rx_misses),
    .frame_valid       (frame_valid),
    .frame_restart     (frame_restart),
    .frame_hits        (frame_hits),
    .hunt_any_found    (hunt_any_found),
    .hunt_any_offset   (hunt_any_offset),
    .hunt_cur_found    (hunt_cur_found),
    .hunt_cur_offset   (hunt_cur_offset),
    .restart           (restart),
    .rebase            (rebase),
    .rebase_position   (rebase_position),
    .window_before     (window_before),
    .window_after      (window_after),
    .window_restart    (window_restart),
    .lock_state        (lock_state),
    .lock_event        (lock_event),
    .loss_event        (loss_event),
    .miss_event        (miss_event)
  );

  dfr_extract u_extract (
    .clk                (clk),
    .reset_n            (reset_n),
    .scan_en            (scan_en),
    .rx_training        (rx_training),
    .rx_spacing         (rx_spacing),
    .restart            (restart),
    .lock_state         (lock_state),
    .word_data          (word_data),
    .word_valid         (word_valid),
    .word_restart       (word_restart),
    .word_position      (word_position),
    .word_boundary      (word_boundary),
    .word_boundary_lane (word_boundary_lane),
    .word_pilots        (word_pilots),
    .pilot_first_lane   (pilot_first_lane),
    .pilot_second_lane  (pilot_second_lane),
    .pilot_first_new    (pilot_first_new),
    .pilot_second_new   (pilot_second_new),
    .window_before      (window_before),
    .window_after       (window_after),
    .window_restart     (window_restart),
    .pilot_push         (pilot_push),
    .pilot_push_data    (pilot_push_data),
    .pilot_push_pair    (pilot_push_pair),
    .pilot_push_index   (pilot_push_index),
    .train_base         (train_base),
    .train_taken        (train_taken),
    .train_start        (train_start),
    .train_continue     (train_continue),
    .train_truncate     (train_truncate),
    .train_complete     (train_complete),
    .train_beats        (train_beats),
    .train_lanes        (train_lanes),
    .train_data         (train_data),
    .train_decide_late  (train_decide_late),
    .train_keep_late    (train_keep_late),
    .train_decide_now   (train_decide_now),
    .train_keep_now     (train_keep_now)
  );

  dfr_pilot_fifo u_pilot_fifo (
    .clk              (clk),
    .reset_n          (reset_n),
    .scan_en          (scan_en),
    .push             (pilot_push),
    .push_data        (pilot_push_data),
    .push_pair        (pilot_push_pair),
    .push_index       (pilot_push_index),
    .est_pilot_ready  (est_pilot_ready),
    .est_pilot_valid  (est_pilot_valid),
    .est_pilot_data   (est_pilot_data),
    .est_pilot_pair   (est_pilot_pair),
    .est_pilot_index  (est_pilot_index),
    .pilot_drop_event (pilot_drop_event)
  );

  dfr_train_fifo u_train_fifo (
    .clk              (clk),
    .reset_n          (reset_n),
    .scan_en          (scan_en),
    .write_start      (train_start),
    .write_continue   (train_continue),
    .write_truncate   (train_truncate),
    .write_complete   (train_complete),
    .write_beats      (train_beats),
    .write_lanes      (train_lanes),
    .write_data       (train_data),
    .decide_late      (train_decide_late),
    .keep_late        (train_keep_late),
    .decide_now       (train_decide_now),
    .keep_now         (train_keep_now),
    .write_base       (train_base),
    .write_taken      (train_taken),
    .est_train_ready  (est_train_ready),
    .est_train_valid  (est_train_valid),
    .est_train_first  (est_train_first),
    .est_train_data   (est_train_data),
    .train_drop_event (train_drop_event)
  );

  dfr_compact u_compact (
    .clk                (clk),
    .reset_n            (reset_n),
    .scan_en            (scan_en),
    .rx_length          (rx_length),
    .word_data          (word_data),
    .word_valid         (word_valid),
    .word_payload       (word_payload),
    .word_boundary      (word_boundary),
    .word_boundary_lane (word_boundary_lane),
    .window_before      (window_before),
    .window_after       (window_after),
    .window_restart     (window_restart),
    .pack_data          (pack_data),
    .pack_valid         (pack_valid),
    .pack_stop          (pack_stop)
  );

  // Generate the stream and its reference
  dfr_model  model;
  dfr_framer framer;
  dfr_random random;

  int        errors;
  string     test;
  int        valid_percent;
  int        pilot_ready_percent;
  int        train_ready_percent;
  bit        train_stalled;
  longint    cycle;

  // Words the model is fed: the word in the input register during the cycle
  // that just ended, after any change of setting seen in that cycle
  bit         held_valid;
  bit [511:0] held_word;
  int         held_change;
  int         held_mode;
  framing_t   held_framing;

  // Collect outputs and counts
  bit [511:0] words_seen [$];
  bit [45:0]  pilots_seen [$];
  bit [128:0] beats_seen [$];
  int         words_matched;
  int         pilots_matched;
  int         beats_matched;
  int         pilot_drops_seen;
  int         train_drops_seen;
  int         lock_events;
  int         loss_events;
  int         miss_events;
  int         stops_seen;
  int         pilot_drops_expected;
  int         train_drops_expected;

  task automatic fail(string text);
    errors++;
    $display("BENCH ERROR at cycle %0d: %s", cycle, text);
  endtask

  // Sample the ports in the low phase, after the readies for the next edge
  task automatic sample_outputs();
    if (reset_n) begin
      if (pack_valid) begin
        words_seen.push_back(pack_data);
      end
      if (est_pilot_valid && est_pilot_ready) begin
        pilots_seen.push_back({est_pilot_pair, est_pilot_index, est_pilot_data});
      end
      if (est_train_valid && est_train_ready) begin
        beats_seen.push_back({est_train_first, est_train_data});
      end
      pilot_drops_seen += int'(pilot_drop_event);
      train_drops_seen += int'(train_drop_event);
      lock_events      += int'(lock_event);
      loss_events      += int'(loss_event);
      miss_events      += int'(miss_event);
      stops_seen       += int'(pack_stop);
    end
  endtask

  // Compare what arrived with the model, in order
  task automatic compare_outputs();
    while (words_seen.size() > 0 && model.payload_q.size() > 0) begin
      if (words_seen[0] != model.payload_q[0].data) begin
        fail($sformatf("payload word %0d differs: got %h expected %h", words_matched,
                       words_seen[0], model.payload_q[0].data));
      end
      void'(words_seen.pop_front());
      void'(model.payload_q.pop_front());
      words_matched++;
    end
    while (pilots_seen.size() > 0 && model.pilot_q.size() > 0) begin
      pilot_entry_t expected;
      expected = model.pilot_q[0];
      if (pilots_seen[0] == {expected.pair, expected.index, expected.data}) begin
        void'(pilots_seen.pop_front());
        pilots_matched++;
      end else begin
        pilot_drops_expected++;
      end
      void'(model.pilot_q.pop_front());
    end
    while (beats_seen.size() > 0 && model.beat_q.size() > 0) begin
      train_beat_t expected;
      expected = model.beat_q[0];
      if (beats_seen[0] == {expected.first, expected.data}) begin
        void'(beats_seen.pop_front());
        void'(model.beat_q.pop_front());
        beats_matched++;
      end else if (expected.first) begin
        train_drops_expected++;
        do begin
          void'(model.beat_q.pop_front());
        end while (model.beat_q.size() > 0 && !model.beat_q[0].first);
      end else begin
        fail($sformatf("training beat %0d differs: got %h expected %h", beats_matched,
                       beats_seen[0], {expected.first, expected.data}));
        void'(beats_seen.pop_front());
        void'(model.beat_q.pop_front());
      end
    end
  endtask

  // Drive one cycle: feed the model at the rising edge, then drive the next
  // input word and readies at the falling edge
  task automatic step(bit valid, int change = 0, int mode = 0, framing_t value = '{default: 0});
    @(posedge clk);
    cycle++;
    if (held_change == 1) begin
      model.switch_mode(held_mode);
    end else if (held_change == 2) begin
      model.configure(held_mode, held_framing);
    end
    if (held_valid) begin
      model.push_word(held_word);
    end
    held_valid  = rx_valid && reset_n;
    held_word   = rx_data;
    held_change = change;
    held_mode   = mode;
    held_framing = value;
    @(negedge clk);
    if (change == 1) begin
      rx_mode = mode[0];
    end else if (change == 2) begin
      bit differs;
      differs = mode == int'(rx_mode) && !same_framing(framing[mode], value);
      framing[mode] = value;
      rx_config_changed = differs;
    end else begin
      rx_config_changed = 1'b0;
    end
    rx_valid = valid;
    if (valid) begin
      rx_data = framer.next_word();
    end
    est_pilot_ready = random.below(100) < pilot_ready_percent;
    est_train_ready = !train_stalled && random.below(100) < train_ready_percent;
    #1;
    sample_outputs();
    compare_outputs();
  endtask

  task automatic run_words(int count);
    for (int k = 0; k < count; k++) begin
      step(random.below(100) < valid_percent);
    end
  endtask

  task automatic run_superframes(int count);
    run_words((count * int'(framing[rx_mode].length) + 31) / 32);
  endtask

  // Change the framing of the mode in use, with the upstream following it
  task automatic reframe(framing_t value, int start_lane);
    $display("  cycle %0d: %s, training at lane %0d; so far %0d words, %0d pilot entries, %0d beats, %0d and %0d drops",
             cycle, framing_text(value), start_lane, words_matched, pilots_matched, beats_matched,
             pilot_drops_seen, train_drops_seen);
    for (int k = 0; k < 3; k++) begin
      step(0);
    end
    step(0, 2, int'(rx_mode), value);
    framer.set_framing(value);
    framer.rephase(int'(value.length) + start_lane);
    for (int k = 0; k < 3; k++) begin
      step(0);
    end
  endtask

  // Switch the rate, with the upstream following it
  task automatic switch_rate(int mode, bit quiet);
    if (quiet) begin
      for (int k = 0; k < 4; k++) begin
        step(0);
      end
    end
    step(quiet ? 0 : random.below(100) < valid_percent, 1, mode);
    framer.set_framing(framing[mode]);
    framer.rephase(random.below(int'(framing[mode].length)));
    if (quiet) begin
      for (int k = 0; k < 4; k++) begin
        step(0);
      end
    end
  endtask

  // Reset the clk_rx domain in mid-traffic: what was delivered must match, what
  // was in flight is lost, and counting starts again
  task automatic reset_domain(int cycles);
    $display("  cycle %0d: reset for %0d cycles", cycle, cycles);
    @(negedge clk);
    reset_n = 1'b0;
    compare_outputs();
    if (lock_events != model.lock_count || loss_events != model.loss_count ||
        miss_events != model.miss_count) begin
      fail($sformatf("events lock %0d loss %0d miss %0d before the reset, model %0d %0d %0d",
                     lock_events, loss_events, miss_events, model.lock_count, model.loss_count,
                     model.miss_count));
    end
    model.reset_rx();
    compare_outputs();
    model.payload_q.delete();
    model.pilot_q.delete();
    model.beat_q.delete();
    words_seen.delete();
    pilots_seen.delete();
    beats_seen.delete();
    pilot_drops_seen     = 0;
    train_drops_seen     = 0;
    pilot_drops_expected = 0;
    train_drops_expected = 0;
    lock_events          = 0;
    loss_events          = 0;
    miss_events          = 0;
    for (int k = 0; k < cycles; k++) begin
      step(random.below(100) < valid_percent);
    end
    @(negedge clk);
    reset_n = 1'b1;
  endtask

  // Drain the FIFOs and the pipeline with the input idle
  task automatic drain();
    pilot_ready_percent = 100;
    train_ready_percent = 100;
    train_stalled       = 0;
    for (int k = 0; k < 64; k++) begin
      step(0);
    end
    compare_outputs();
  endtask

  task automatic check_counts();
    if (lock_events != model.lock_count || loss_events != model.loss_count ||
        miss_events != model.miss_count) begin
      fail($sformatf("events lock %0d loss %0d miss %0d, model %0d %0d %0d", lock_events,
                     loss_events, miss_events, model.lock_count, model.loss_count,
                     model.miss_count));
    end
    if (pilot_drops_seen != pilot_drops_expected) begin
      fail($sformatf("%0d pilot drops counted, %0d entries missing", pilot_drops_seen,
                     pilot_drops_expected));
    end
    if (train_drops_seen != train_drops_expected) begin
      fail($sformatf("%0d training drops counted, %0d sequences missing", train_drops_seen,
                     train_drops_expected));
    end
    if (words_seen.size() != 0 || pilots_seen.size() != 0 || beats_seen.size() != 0) begin
      fail($sformatf("%0d words, %0d pilot entries and %0d beats not in the model",
                     words_seen.size(), pilots_seen.size(), beats_seen.size()));
    end
  endtask

  function automatic framing_t with_framing(int length, int training, int spacing, int misses);
    return make_framing(length, training, spacing, framing[rx_mode].pattern, 30, misses);
  endfunction

  int trainings [3] = '{8, 12, 32};
  int lanes [4]     = '{0, 8, 25, 31};
  int lengths [3]   = '{8008, 7400, 8050};

  initial begin
    int seed;
    if (!$value$plusargs("test=%s", test)) begin
      test = "basic";
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    random = new(64'(seed));
    framer = new(64'(seed) + 64'd7);
    model  = new();
    model.hunt_offsets  = HUNT_OFFSETS;
    model.check_offsets = 0;
    framing[0] = default_framing(0);
    framing[1] = default_framing(1);
    rx_mode             = 1'b0;
    rx_config_changed   = 1'b0;
    rx_valid            = 1'b0;
    rx_data             = '0;
    est_pilot_ready     = 1'b0;
    est_train_ready     = 1'b0;
    valid_percent       = 100;
    pilot_ready_percent = 100;
    train_ready_percent = 100;
    train_stalled       = 0;
    held_valid          = 0;
    held_change         = 0;
    framer.set_framing(framing[0]);
    framer.rephase(random.below(8000));

    $display("receive_tb: test %s, seed %0d, %0d hunt offsets", test, seed, HUNT_OFFSETS);
    reset_n = 1'b0;
    repeat (4) @(posedge clk);
    @(negedge clk);
    reset_n = 1'b1;

    case (test)
      "basic": begin
        run_superframes(12);
      end
      "gaps": begin
        valid_percent       = 85;
        pilot_ready_percent = 60;
        train_ready_percent = 70;
        reframe(with_framing(1000, 12, 16, 3), 5);
        run_superframes(30);
      end
      "lanes": begin
        valid_percent = 95;
        for (int t = 0; t < 3; t++) begin
          for (int l = 0; l < 4; l++) begin
            $display("  T %0d, training at lane %0d", trainings[t], lanes[l]);
            reframe(with_framing(800 + l, trainings[t], 37, 1), lanes[l]);
            run_superframes(9);
          end
        end
        reframe(with_framing(810, 12, 62, 1), 3);
        run_superframes(40);
      end
      "misses": begin
        reframe(with_framing(900, 16, 50, 2), 11);
        run_superframes(6);
        for (int run = 1; run <= 3; run++) begin
          $display("  %0d corrupted training sequences", run);
          framer.corrupt = run;
          run_superframes(8);
        end
        framer.corrupt = 1;
        run_superframes(3);
        framer.corrupt = 3;
        run_superframes(9);
      end
      "switch": begin
        valid_percent = 97;
        step(0, 2, 1, make_framing(1100, 16, 40, 32'h1F83_C5A6, 30, 3));
        reframe(with_framing(1200, 32, 62, 3), 0);
        run_superframes(6);
        switch_rate(1, 1);
        run_superframes(7);
        switch_rate(0, 0);
        run_superframes(7);
        switch_rate(1, 0);
        run_superframes(3);
        switch_rate(0, 1);
        run_superframes(6);
      end
      "stall": begin
        pilot_ready_percent = 100;
        reframe(with_framing(1000, 24, 20, 3), 30);
        run_superframes(6);
        train_stalled       = 1;
        pilot_ready_percent = 0;
        run_superframes(2);
        train_stalled       = 0;
        pilot_ready_percent = 50;
        train_ready_percent = 30;
        run_superframes(10);
      end
      "tiny": begin
        valid_percent       = 90;
        pilot_ready_percent = 80;
        train_ready_percent = 80;
        reframe(with_framing(64, 8, 16, 2), 3);
        run_superframes(60);
        reframe(with_framing(100, 20, 16, 2), 27);
        run_superframes(60);
        reframe(with_framing(127, 32, 16, 2), 30);
        run_superframes(40);
        reframe(with_framing(96, 8, 128, 2), 12);
        run_superframes(40);
      end
      "reset": begin
        valid_percent       = 95;
        pilot_ready_percent = 70;
        train_ready_percent = 70;
        reframe(with_framing(1000, 16, 40, 3), 9);
        run_superframes(6);
        reset_domain(5);
        run_superframes(6);
        run_words(20);
        reset_domain(2);
        run_superframes(7);
      end
      "offsets": begin
        for (int n = 0; n < 3; n++) begin
          $display("  N %0d", lengths[n]);
          reframe(with_framing(lengths[n], 32, 62, 3), random.below(32));
          run_superframes(32 / HUNT_OFFSETS + 5);
        end
      end
      default: begin
        fail($sformatf("unknown test %s", test));
      end
    endcase

    drain();
    model.finish();
    compare_outputs();
    check_counts();
    $display("FIGURE payload_words %0d", words_matched);
    $display("FIGURE pilot_entries %0d", pilots_matched);
    $display("FIGURE training_beats %0d", beats_matched);
    $display("receive_tb: %0d locks, %0d losses, %0d misses, %0d stops, %0d pilot and %0d training drops",
             lock_events, loss_events, miss_events, stops_seen, pilot_drops_seen, train_drops_seen);
    foreach (model.problems[k]) begin
      $display("receive_tb: model note: %s", model.problems[k]);
    end
    if (errors == 0 && words_matched > 0) begin
      $display("BENCH PASS");
    end else begin
      if (words_matched == 0) begin
        $display("BENCH ERROR: no payload word was compared");
      end
      $display("BENCH FAIL");
    end
    $finish;
  end

  // Stop a run that hangs
  initial begin
    #2000000000;
    $display("BENCH FAIL: watchdog");
    $finish;
  end

endmodule
