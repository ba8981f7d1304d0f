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
  logic         rx_lock_changed;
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
    .rx_lock_changed    (rx_lock_changed),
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
    .rx_lock_changed   (rx_lock_changed),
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

  // A LOCK change as the register block makes it: new HIT and MISSES from the load edge,
  // and rx_lock_changed in the cycle after it when they belong to the mode in use
  bit         lock_request;
  int         lock_which;
  int         lock_hit;
  int         lock_misses;

  // Edges of the lock machine's events, counted as cycle, the capture edges of training
  // sequences sent with planned flips, and the capture edge and model index of the last
  // word that the model took
  longint     miss_edges [$];
  longint     loss_edges [$];
  longint     verify_edges [$];
  longint     planned_captures [$];
  logic [1:0] state_seen;
  longint     pushed_capture;
  longint     pushed_index;
  int         check_delay;
  int         hunt_delay;
  int         trials;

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
      pushed_capture = cycle - 1;
      pushed_index   = model.words;
      model.push_word(held_word);
    end
    held_valid   = rx_valid && reset_n;
    held_word    = rx_data;
    held_change  = change;
    held_mode    = mode;
    held_framing = value;
    @(negedge clk);

    // The register block compares a load with the mode in use before this edge
    rx_lock_changed   = 1'b0;
    rx_config_changed = 1'b0;
    if (lock_request) begin
      rx_lock_changed = lock_which == int'(rx_mode) &&
                        (framing[lock_which].hit != lock_hit ||
                         framing[lock_which].misses != lock_misses);
      framing[lock_which].hit    = lock_hit;
      framing[lock_which].misses = lock_misses;
      lock_request = 0;
    end
    if (change == 1) begin
      rx_mode = mode[0];
    end else if (change == 2) begin
      bit differs;
      differs = mode == int'(rx_mode) && !same_setting(framing[mode], value);
      rx_lock_changed = mode == int'(rx_mode) && !differs && !same_framing(framing[mode], value);
      framing[mode] = value;
      rx_config_changed = differs;
    end
    rx_valid = valid;
    if (valid) begin
      int planned;
      planned = framer.planned_flips.size();
      rx_data = framer.next_word();
      if (framer.planned_flips.size() != planned) begin
        planned_captures.push_back(cycle + 1);
      end
    end
    est_pilot_ready = random.below(100) < pilot_ready_percent;
    est_train_ready = !train_stalled && random.below(100) < train_ready_percent;
    #1;
    sample_outputs();
    if (reset_n) begin
      if (miss_event) begin
        miss_edges.push_back(cycle);
      end
      if (loss_event) begin
        loss_edges.push_back(cycle);
      end
      if (lock_state == 2'd1 && state_seen != 2'd1) begin
        verify_edges.push_back(cycle);
      end
      state_seen = lock_state;
    end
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

  // LOCK changes at exact edges

  task automatic request_lock(int which, int hit, int misses);
    lock_request = 1;
    lock_which   = which;
    lock_hit     = hit;
    lock_misses  = misses;
  endtask

  // A framing of four words per superframe with training on lane 5, which every number of
  // hunt offsets checks in the first superframe of a hunt. The spacing alternates so that
  // each trial restarts the lock machine.
  function automatic framing_t short_framing(int which, int hit, int misses);
    return make_framing(128, 8, 40 + trials % 2, framing[which].pattern, hit, misses);
  endfunction

  task automatic wait_lock();
    for (int k = 0; k < 200 && lock_state != 2'd2; k++) begin
      step(1);
    end
    if (lock_state != 2'd2) begin
      fail("no lock within 200 words");
    end
  endtask

  // Start a trial in lock in mode A with training that scores 32
  task automatic start_trial(int hit, int misses);
    if (model.lock_pending.size() != 0) begin
      fail("a LOCK change of the last trial never reached the model");
    end
    trials++;
    if (rx_mode) begin
      switch_rate(0, 1);
    end
    framer.flips = 0;
    framer.planned_flips.delete();
    reframe(short_framing(0, hit, misses), 5);

    // Let the restart reach the lock machine before waiting for the new lock
    for (int k = 0; k < 4; k++) begin
      step(1);
    end
    if (lock_state != 2'd0) begin
      fail("the framing change of a trial did not return the lock machine to hunt");
    end
    wait_lock();
  endtask

  // Send the next training sequence with the given flips, and return the edge at which
  // its word is captured and its place in the queues of planned sequences
  task automatic send_planned(int flips, output longint capture, output int index);
    index = planned_captures.size();
    framer.planned_flips.push_back(flips);
    while (planned_captures.size() == index) begin
      step(1);
    end
    capture = planned_captures[index];
  endtask

  // First symbol whose candidate the lock machine takes at the third edge after a load
  // edge or later. A frame holds the candidates on lanes 25 to 31 of the word before
  // its own and on lanes 0 to 24 of its own. Every word up to then must be valid.
  function automatic longint first_symbol_from(longint load);
    return (pushed_index + load + 3 - check_delay - pushed_capture) * 32 - 7;
  endfunction

  // First symbol of the word captured at a given edge, every word up to then valid
  function automatic longint word_symbol(longint capture);
    return (pushed_index + capture - pushed_capture) * 32;
  endfunction

  function automatic string edge_name(int shift);
    return (shift < 0) ? $sformatf("M%0d", shift) : $sformatf("M+%0d", shift);
  endfunction

  function automatic string edge_list(longint edges[$], longint first, longint last);
    string text;
    text = "";
    foreach (edges[i]) begin
      if (edges[i] >= first && edges[i] <= last) begin
        text = {text, $sformatf(" %0d", edges[i])};
      end
    end
    return (text == "") ? " none" : text;
  endfunction

  // Events seen from one edge to another against the edges expected (-1 for none)
  task automatic expect_edges(string what, longint edges[$], longint first, longint last,
                              longint expected, string trial);
    string seen;
    string wanted;
    seen   = edge_list(edges, first, last);
    wanted = (expected < 0) ? " none" : $sformatf(" %0d", expected);
    if (seen != wanted) begin
      fail($sformatf("%s: %s at%s, expected at%s", trial, what, seen, wanted));
    end
  endtask

  // Measure how many edges after the capture of its word the lock machine takes a
  // boundary check and a hunt candidate on lane 5: a failed check at MISSES 0, and the
  // hit on the next training, which starts the hunt
  task automatic measure_delays();
    longint capture;
    int     index;
    int     losses;
    int     entries;
    start_trial(30, 0);
    losses  = loss_edges.size();
    entries = verify_edges.size();
    send_planned(10, capture, index);
    while (verify_edges.size() == entries) begin
      step(1);
    end
    if (loss_edges.size() != losses + 1 || verify_edges.size() != entries + 1) begin
      fail("the failed check and the hunt after it gave no single loss and entry into verify");
      check_delay = 4;
      hunt_delay  = 4;
    end else begin
      check_delay = int'(loss_edges[losses] - capture);
      hunt_delay  = int'(verify_edges[entries] - capture - 4);
    end
    $display("  a check is taken %0d edges and a hunt candidate %0d edges after its word is captured",
             check_delay, hunt_delay);
  endtask

  // A LOCK change loaded a given number of edges before a check on training that scores
  // 26. The old and new values differ so that each pairing of HIT and MISSES shows:
  //   old (30, 0), new (24, 4): a miss and a loss with both old values, a miss alone
  //   with the new MISSES only, nothing with the new HIT
  //   old (24, 4), new (30, 0): a miss and a loss with both new values, a miss alone
  //   with the new HIT only, nothing with the old HIT
  // With the second pair the next check also scores 26 and must miss and lose the lock.
  task automatic lock_edge_trial(bit raise, int lead);
    int     old_hit;
    int     old_misses;
    int     new_hit;
    int     new_misses;
    longint capture;
    int     index;
    longint check;
    longint load;
    bit     new_first;
    string  trial;
    old_hit    = raise ? 24 : 30;
    old_misses = raise ? 4 : 0;
    new_hit    = raise ? 30 : 24;
    new_misses = raise ? 0 : 4;
    new_first  = lead >= 3;
    trial = $sformatf("LOCK (%0d, %0d) to (%0d, %0d) loaded %0d edges before a check", old_hit,
                      old_misses, new_hit, new_misses, lead);
    start_trial(old_hit, old_misses);
    send_planned(6, capture, index);
    if (raise) begin
      framer.planned_flips.push_back(6);
    end
    check = capture + check_delay;
    load  = check - lead;
    if (load <= cycle) begin
      fail($sformatf("%s: the load edge %0d has passed", trial, load));
    end
    while (cycle < check + 10) begin
      if (cycle + 1 == load) begin
        request_lock(0, new_hit, new_misses);
        model.set_lock_from(0, new_hit, new_misses, first_symbol_from(load));
      end
      step(1);
    end
    if (raise ? new_first : !new_first) begin
      expect_edges("miss", miss_edges, load, check + 9, check, trial);
      expect_edges("loss", loss_edges, load, check + 9, check, trial);
    end else if (raise) begin
      expect_edges("miss", miss_edges, load, check + 9, check + 4, trial);
      expect_edges("loss", loss_edges, load, check + 9, check + 4, trial);
    end else begin
      expect_edges("miss", miss_edges, load, check + 9, -1, trial);
      expect_edges("loss", loss_edges, load, check + 9, -1, trial);
    end
    $display("  %s: misses at%s, losses at%s (check at %0d)", trial,
             edge_list(miss_edges, load, check + 9), edge_list(loss_edges, load, check + 9), check);
  endtask

  // In hunt, HIT lowered from 30 to 26 a given number of edges before the hunt takes the
  // candidate of training that scores 26. From three edges on it enters verify at that
  // edge. Random payload can hit HIT 26 elsewhere, and the model follows such hits.
  task automatic hunt_edge_trial(int lead);
    longint capture;
    int     index;
    longint entry;
    longint load;
    string  trial;
    trial = $sformatf("HIT 30 to 26 loaded %0d edges before a hunt candidate", lead);
    start_trial(30, 0);
    framer.flips = 6;
    send_planned(10, capture, index);
    entry = capture + 4 + hunt_delay;
    load  = entry - lead;
    if (load <= cycle) begin
      fail($sformatf("%s: the load edge %0d has passed", trial, load));
    end
    while (cycle < entry + 4) begin
      if (cycle + 1 == load) begin
        request_lock(0, 26, 0);
        model.set_lock_from(0, 26, 0, first_symbol_from(load));
      end
      step(1);
    end
    expect_edges("entry into verify", verify_edges, entry, entry, (lead >= 3) ? entry : -1, trial);
    $display("  %s: entries into verify at%s (candidate at %0d)", trial,
             edge_list(verify_edges, load, entry + 3), entry);
    for (int k = 0; k < 24; k++) begin
      step(1);
    end
  endtask

  // A_LOCK changed at M + shift, where M is the edge at which the switch to mode B reaches
  // the domain, and the old mode's check on training that scores 26 is taken at M + late.
  // Writes loaded at M - 2 or earlier act as LOCK writes, one at M - 1 gives the new HIT
  // with the old MISSES to the checks from its third edge on, and later ones have no
  // effect. The pairs of values are those of lock_edge_trial.
  task automatic switch_left_trial(bit raise, int late, int shift);
    int     old_hit;
    int     old_misses;
    int     new_hit;
    int     new_misses;
    int     used_hit;
    int     used_misses;
    longint capture;
    int     index;
    longint check;
    longint switch_edge;
    longint load;
    bit     checked;
    bit     missed;
    bit     lost;
    string  trial;
    old_hit    = raise ? 24 : 30;
    old_misses = raise ? 4 : 0;
    new_hit    = raise ? 30 : 24;
    new_misses = raise ? 0 : 4;
    start_trial(old_hit, old_misses);

    // Find the phase of the training words first, so that the load edge can lie up to
    // seven edges before the check
    send_planned(0, capture, index);
    framer.planned_flips.push_back(6);
    index       = index + 1;
    capture     = capture + 4;
    check       = capture + check_delay;
    switch_edge = check - late;
    load        = switch_edge + shift;
    trial = $sformatf("A_LOCK (%0d, %0d) to (%0d, %0d) loaded at %s, check at M+%0d", old_hit,
                      old_misses, new_hit, new_misses, edge_name(shift), late);
    if (load <= cycle || switch_edge <= cycle) begin
      fail($sformatf("%s: the load edge %0d has passed", trial, load));
    end
    used_hit    = old_hit;
    used_misses = old_misses;
    if (shift <= -2 && check >= load + 3) begin
      used_hit    = new_hit;
      used_misses = new_misses;
    end else if (shift == -1 && check >= load + 3) begin
      used_hit = new_hit;
    end
    while (cycle < check + 8) begin
      if (cycle + 1 == load) begin
        request_lock(0, new_hit, new_misses);
        if (shift <= -1) begin
          model.set_lock_from(0, new_hit, (shift == -1) ? old_misses : new_misses,
                              first_symbol_from(load));
        end
      end
      if (cycle + 1 == switch_edge) begin
        step(1, 1, 1);
        framer.set_framing(framing[1]);
        framer.rephase(random.below(128));
      end else begin
        step(1);
      end
    end
    model.set_lock(0, new_hit, new_misses);
    if (planned_captures[index] != capture) begin
      fail($sformatf("%s: the training word was captured at %0d, not at %0d", trial,
                     planned_captures[index], capture));
    end

    // The check belongs to the old mode when its word is captured before M
    checked = capture < switch_edge;
    missed  = checked && used_hit == 30;
    lost    = missed && used_misses == 0;
    expect_edges("miss", miss_edges, load - 4, check + 7, missed ? check : -1, trial);
    if (checked) begin
      expect_edges("loss", loss_edges, check, check, lost ? check : -1, trial);
    end
    $display("  %s: misses at%s, losses at%s", trial, edge_list(miss_edges, load - 4, check + 7),
             edge_list(loss_edges, load - 4, check + 7));
  endtask

  // B_LOCK lowered from (30, 3) to (24, 0) at M + shift, with the first word of mode B
  // holding training that scores 26 on lane 5. A write loaded at M or earlier is used from
  // the first frame, a later one from the third edge after its load edge, which decides
  // whether the hunt enters verify at that candidate's edge. Once locked, one miss must
  // end the lock at MISSES 0.
  task automatic switch_entering_trial(int shift);
    longint capture;
    int     index;
    longint entry;
    longint switch_edge;
    longint load;
    longint check;
    bit     first_frame;
    string  trial;
    start_trial(30, 3);
    step(1, 2, 1, make_framing(128, 8, 40, 32'h1F83_C5A6, 30, 3));
    switch_edge = cycle + 8;
    load        = switch_edge + shift;
    entry       = switch_edge + hunt_delay;
    first_frame = shift <= 0 || entry >= load + 3;
    trial = $sformatf("B_LOCK (30, 3) to (24, 0) loaded at %s", edge_name(shift));
    while (cycle < entry + 4) begin
      if (cycle + 1 == load) begin
        request_lock(1, 24, 0);
        if (first_frame) begin
          model.set_lock_from(1, 24, 0, word_symbol(switch_edge));
        end else begin
          model.set_lock_from(1, 24, 0, first_symbol_from(load));
        end
      end
      if (cycle + 1 == switch_edge - 1) begin
        framer.set_framing(framing[1]);
        framer.rephase(5);
        framer.flips = 6;
        framer.planned_flips.push_back(6);
        index = planned_captures.size();
      end
      if (cycle + 1 == switch_edge) begin
        step(1, 1, 1);
      end else begin
        step(1);
      end
    end
    if (planned_captures[index] != switch_edge) begin
      fail($sformatf("%s: the first word of mode B was captured at %0d, not at M", trial,
                     planned_captures[index]));
    end
    expect_edges("entry into verify", verify_edges, entry, entry, first_frame ? entry : -1, trial);
    $display("  %s: entries into verify at%s (first candidate at %0d)", trial,
             edge_list(verify_edges, switch_edge, entry + 3), entry);
    wait_lock();
    send_planned(10, capture, index);
    check = capture + check_delay;
    while (cycle < check + 2) begin
      step(1);
    end
    expect_edges("loss", loss_edges, capture, check + 1, check, $sformatf("%s, MISSES 0", trial));
  endtask

  // rst_rx_n seen one or two edges after the load edge of a LOCK change: the domain
  // leaves reset with the new values, HIT 24 finds training that scores 26, and one miss
  // ends the lock at MISSES 0
  task automatic lock_reset_trial(int after);
    longint capture;
    int     index;
    longint check;
    string  trial;
    trial = $sformatf("rst_rx_n from %0d edges after the load of HIT 24 and MISSES 0", after);
    start_trial(30, 3);
    request_lock(0, 24, 0);
    step(1);
    if (after == 2) begin
      step(1);
    end
    reset_n = 1'b0;

    // The word captured at the last edge never leaves the input register
    held_valid = 0;
    compare_outputs();
    if (lock_events != model.lock_count || loss_events != model.loss_count ||
        miss_events != model.miss_count) begin
      fail($sformatf("%s: events lock %0d loss %0d miss %0d before the reset, model %0d %0d %0d",
                     trial, lock_events, loss_events, miss_events, model.lock_count,
                     model.loss_count, model.miss_count));
    end
    model.reset_rx();
    model.set_lock(0, 24, 0);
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
    framer.flips         = 6;
    for (int k = 0; k < 4; k++) begin
      step(0);
    end
    reset_n = 1'b1;
    framer.rephase(128 + 5);
    wait_lock();
    send_planned(10, capture, index);
    check = capture + check_delay;
    while (cycle < check + 2) begin
      step(1);
    end
    expect_edges("loss", loss_edges, capture, check + 1, check, trial);
    $display("  %s: locked, and lost at%s", trial, edge_list(loss_edges, capture, check + 1));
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
    rx_lock_changed     = 1'b0;
    lock_request        = 0;
    state_seen          = 2'd0;
    trials              = 0;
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
      "lock_edges": begin
        measure_delays();
        for (int raise = 0; raise < 2; raise++) begin
          for (int lead = 0; lead <= 3; lead++) begin
            lock_edge_trial(raise[0], lead);
          end
        end
      end
      "hunt_edges": begin
        measure_delays();
        for (int lead = 0; lead <= 3; lead++) begin
          hunt_edge_trial(lead);
        end
      end
      "switch_edges": begin
        measure_delays();
        for (int raise = 0; raise < 2; raise++) begin
          for (int late = 1; late <= check_delay; late++) begin
            for (int shift = -3; shift <= 3; shift++) begin
              switch_left_trial(raise[0], late, shift);
            end
          end
        end
        for (int shift = -3; shift <= 3; shift++) begin
          switch_entering_trial(shift);
        end
      end
      "lock_reset": begin
        measure_delays();
        lock_reset_trial(1);
        lock_reset_trial(2);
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
