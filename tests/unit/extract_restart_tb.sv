// Training extraction at a new setting

`timescale 1ps/1ps

module extract_restart_tb;

  // Generate the clock
  logic clk = 1'b0;
  logic reset_n;

  always #470 clk = ~clk;

  // Present each mode's framing as the register block does
  typedef struct {
    int        length;
    int        training;
    int        spacing;
    bit [31:0] pattern;
    int        hit;
  } setting_t;

  setting_t     setting [2];
  logic         rx_mode;
  logic         rx_config_changed;
  logic [13:0]  rx_length;
  logic [5:0]   rx_training;
  logic [7:0]   rx_spacing;
  logic [31:0]  rx_pattern;
  logic [5:0]   rx_hit;
  logic [3:0]   rx_misses;

  always_comb begin
    rx_length   = 14'(setting[rx_mode].length);
    rx_training = 6'(setting[rx_mode].training);
    rx_spacing  = 8'(setting[rx_mode].spacing);
    rx_pattern  = setting[rx_mode].pattern;
    rx_hit      = 6'(setting[rx_mode].hit);
    rx_misses   = 4'd3;
  end

  // Ports
  logic [511:0] rx_data;
  logic         rx_valid;
  logic         est_train_ready;
  logic         est_train_valid;
  logic         est_train_first;
  logic [127:0] est_train_data;
  logic         train_drop_event;
  logic         lock_event;
  logic         loss_event;
  logic         miss_event;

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

  dfr_correlator u_correlator (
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

  dfr_lock u_lock (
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

  // Patterns of the old and the new setting. The bench checks that no other
  // candidate of a hunt reaches HIT, so a false hit shows as a stimulus error.
  localparam bit [31:0] OLD_PATTERN = 32'h6B2D_94E7;
  localparam bit [31:0] NEW_PATTERN = 32'h1F83_C5A6;

  // A training sequence of the stream, by its first symbol
  typedef struct {
    int    first;
    int    training;
    string name;
  } sequence_t;

  function automatic sequence_t training_at(int first, int training, string name);
    sequence_t result;
    result.first    = first;
    result.training = training;
    result.name     = name;
    return result;
  endfunction

  // Upstream symbols, kept for the expected training
  bit [15:0]   sent [$];
  setting_t    upstream;
  int          upstream_position;
  bit [31:0]   random_state;

  // Counts of the case and of the run
  int          errors;
  int          case_errors;
  longint      cycle;
  int          cases;
  int          sequences_checked;
  int          restart_boundaries;
  int          plain_boundaries;
  int          spanning_released;
  int          spanning_kept;
  int          drops_checked;
  int          lost_locks;
  int          gap_percent;
  int          pop_admits;
  int          same_edge_drops;

  // What the ports gave in the case
  bit [128:0]  beats_seen [$];
  longint      word_edges [$];
  longint      pop_edges [$];
  int          offered [$];
  int          drops_seen;
  int          locks_seen;
  int          losses_seen;
  int          misses_seen;

  // Inputs for the next falling edge. Below 100, ready_percent draws the ready
  // of each edge from a generator of its own, so the symbols stay the same.
  bit          estimator_ready;
  int          ready_percent;
  bit [31:0]   ready_state;
  int          change_kind;
  setting_t    change_value;

  task automatic fail(string text);
    errors++;
    case_errors++;
    $display("BENCH ERROR at cycle %0d: %s", cycle, text);
  endtask

  function automatic bit [31:0] draw();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic bit draw_ready();
    ready_state ^= ready_state << 13;
    ready_state ^= ready_state >> 17;
    ready_state ^= ready_state << 5;
    return int'(ready_state % 100) < ready_percent;
  endfunction

  function automatic int modulo(int value, int base);
    return ((value % base) + base) % base;
  endfunction

  // Make the next word. Training symbols 0 to 7 carry the pattern's sign bits.
  function automatic bit [511:0] next_word();
    bit [511:0] word;
    bit [31:0]  value;
    bit [15:0]  symbol;
    for (int lane = 0; lane < 32; lane++) begin
      value  = draw();
      symbol = value[15:0];
      if (upstream_position < 8) begin
        symbol[15] = upstream.pattern[4*upstream_position + 3];
        symbol[11] = upstream.pattern[4*upstream_position + 2];
        symbol[7]  = upstream.pattern[4*upstream_position + 1];
        symbol[3]  = upstream.pattern[4*upstream_position];
      end
      word[16*lane +: 16] = symbol;
      sent.push_back(symbol);
      upstream_position = (upstream_position + 1) % upstream.length;
    end
    return word;
  endfunction

  // Follow a framing from the next word on, with its training at symbol first
  function automatic void follow(setting_t value, int first);
    upstream          = value;
    upstream_position = modulo(sent.size() - first, value.length);
  endfunction

  function automatic int score(int first, bit [31:0] pattern);
    int        agree;
    bit [15:0] symbol;
    agree = 0;
    for (int k = 0; k < 8; k++) begin
      symbol = sent[first + k];
      agree += int'(symbol[15] == pattern[4*k + 3]) + int'(symbol[11] == pattern[4*k + 2]) +
               int'(symbol[7] == pattern[4*k + 1]) + int'(symbol[3] == pattern[4*k]);
    end
    return agree;
  endfunction

  // Check that a hunt from symbol start takes the training at found, and that
  // the checks of verify and lock up to the last boundary hit
  task automatic check_stimulus(int start, int found, int last, setting_t value);
    for (int candidate = start; candidate < found; candidate++) begin
      if (score(candidate, value.pattern) >= value.hit) begin
        fail($sformatf("stimulus: candidate at symbol %0d hits before the training at %0d",
                       candidate, found));
      end
    end
    for (int boundary = found; boundary <= last; boundary += value.length) begin
      if (score(boundary, value.pattern) < value.hit) begin
        fail($sformatf("stimulus: the training at symbol %0d misses", boundary));
      end
    end
  endtask

  // Sample the ports in the low phase, after the ready for the next edge
  task automatic sample_outputs();
    if (est_train_valid && est_train_ready) begin
      beats_seen.push_back({est_train_first, est_train_data});
      pop_edges.push_back(cycle + 1);
    end
    drops_seen  += int'(train_drop_event);
    locks_seen  += int'(lock_event);
    losses_seen += int'(loss_event);
    misses_seen += int'(miss_event);
  endtask

  // Drive one cycle: the word for the next edge, and a new setting seen in
  // the cycle that holds the previous word in the input register
  task automatic step(bit valid);
    @(posedge clk);
    cycle++;
    @(negedge clk);
    rx_config_changed = 1'b0;
    if (change_kind == 1) begin
      rx_mode = !rx_mode;
    end else if (change_kind == 2) begin
      setting[rx_mode]  = change_value;
      rx_config_changed = 1'b1;
    end
    change_kind = 0;
    rx_valid = valid;
    if (valid) begin
      word_edges.push_back(cycle + 1);
      rx_data = next_word();
    end
    est_train_ready = estimator_ready && (ready_percent >= 100 || draw_ready());
    #1;
    sample_outputs();
  endtask

  // Reset with the case's framing, which the units copy while in reset
  task automatic reset_group(setting_t first_mode, setting_t second_mode);
    @(negedge clk);
    reset_n           = 1'b0;
    setting[0]        = first_mode;
    setting[1]        = second_mode;
    rx_valid          = 1'b0;
    rx_config_changed = 1'b0;
    rx_mode           = 1'b0;
    est_train_ready   = 1'b0;
    estimator_ready   = 1'b0;
    change_kind       = 0;
    repeat (4) @(negedge clk);
    reset_n = 1'b1;
    sent.delete();
    word_edges.delete();
    pop_edges.delete();
    beats_seen.delete();
    offered.delete();
    drops_seen  = 0;
    locks_seen  = 0;
    losses_seen = 0;
    misses_seen = 0;
    case_errors = 0;
  endtask

  function automatic bit [128:0] expected_beat(int first, int training, int beat);
    bit [127:0] data;
    data = '0;
    for (int k = 0; k < 8; k++) begin
      if (8*beat + k < training) begin
        data[16*k +: 16] = sent[first + 8*beat + k];
      end
    end
    return {beat == 0, data};
  endfunction

  // Count the beats taken by the estimator up to an edge
  function automatic int pops_by(longint last_edge);
    int count;
    count = 0;
    foreach (pop_edges[k]) begin
      count += int'(pop_edges[k] <= last_edge);
    end
    return count;
  endfunction

  // Compare the beats offered with the sequences expected, in order
  task automatic compare_sequences(sequence_t expected [$], sequence_t forbidden [$]);
    int at;
    at = 0;
    foreach (expected[k]) begin
      int beats;
      bit same;
      beats = (expected[k].training + 7) / 8;
      same  = at + beats <= beats_seen.size();
      for (int beat = 0; same && beat < beats; beat++) begin
        same = beats_seen[at + beat] == expected_beat(expected[k].first, expected[k].training, beat);
      end
      if (same) begin
        at += beats;
        offered.push_back(expected[k].first);
        sequences_checked++;
      end else begin
        fail($sformatf("sequence %0d expected the %s (symbol %0d), got %s", k, expected[k].name,
                       expected[k].first, beats_named(at, forbidden)));
        return;
      end
    end
    if (at != beats_seen.size()) begin
      fail($sformatf("%0d beats offered after the %0d expected sequences, first %s",
                     beats_seen.size() - at, expected.size(), beats_named(at, forbidden)));
    end
  endtask

  // Compare the beats offered with a subset of the candidates, in order
  task automatic compare_kept(sequence_t candidates [$], sequence_t forbidden [$], output int missing);
    int at;
    at      = 0;
    missing = 0;
    foreach (candidates[k]) begin
      int beats;
      bit same;
      beats = (candidates[k].training + 7) / 8;
      same  = at + beats <= beats_seen.size();
      for (int beat = 0; same && beat < beats; beat++) begin
        same = beats_seen[at + beat] == expected_beat(candidates[k].first, candidates[k].training, beat);
      end
      if (same) begin
        at += beats;
        offered.push_back(candidates[k].first);
        sequences_checked++;
      end else begin
        missing++;
      end
    end
    if (at != beats_seen.size()) begin
      fail($sformatf("%0d beats offered after the %0d kept sequences, first %s",
                     beats_seen.size() - at, candidates.size() - missing, beats_named(at, forbidden)));
    end
  endtask

  function automatic string beats_named(int at, sequence_t forbidden [$]);
    string name;
    name = (at < beats_seen.size()) ? "beats of no sequence of the stream" : "no more beats";
    foreach (forbidden[j]) begin
      if (at < beats_seen.size() &&
          beats_seen[at] == expected_beat(forbidden[j].first, forbidden[j].training, 0)) begin
        name = $sformatf("the %s", forbidden[j].name);
      end
    end
    return name;
  endfunction

  // One case. The old setting's boundary after the first window sequence lies
  // on the given lane of the restart word, or of the word before it for
  // "spanning". "plain" makes no change there, so its sequence must be kept.
  // "short" is "write" with a new N that makes the new hunt counter wrap in
  // the few words after the hit. "close" is "write" with a new N of 128 to 134, at
  // which the decision of a verify sequence on lanes 25 to 31 comes one cycle
  // after the next sequence starts. The estimator is "stalled" until the
  // drain, "ready" throughout, or "partly" ready, a little slower than beats
  // arrive, so that the FIFO stays near full.
  task automatic run_case(string variant, int training, int lane, string estimator);
    setting_t    old_setting;
    setting_t    new_setting;
    int          beats;
    int          first;
    int          boundary;
    int          restart_word;
    int          new_first;
    int          new_count;
    int          stop;
    int          held;
    int          drops_expected;
    int          admitted_beats;
    bit          stalled;
    bit          restarting;
    sequence_t   candidates [$];
    sequence_t   expected [$];
    sequence_t   forbidden [$];

    // Choose the framing. With the estimator ready, N of 256 or more lets a
    // sequence leave before the next one comes, so that few are dropped. The
    // new N is 141 longer than the old so that the new hunt counter does not
    // wrap in the words between the hit and the rebase. A wrap there starts a
    // second speculative sequence, whose space the 1.0 RTL frees late.
    stalled     = estimator == "stalled";
    beats       = (training + 7) / 8;
    old_setting = '{(estimator == "ready" ? 256 : 128) + (37 * lane + 11 * training) % 97, training, 40, OLD_PATTERN, 32};
    new_setting = '{old_setting.length + (variant == "short" ? 13 : 141), training, 40, NEW_PATTERN, 32};
    if (variant == "close") begin
      new_setting.length = 128 + lane % 7;
    end
    restarting  = variant != "plain";

    reset_group(old_setting, new_setting);

    // Place the boundary after the first window sequence (x + 4N) on the lane
    first        = 64 + modulo(lane - 4 * old_setting.length, 32);
    boundary     = first + 4 * old_setting.length;
    restart_word = boundary / 32 + (variant == "spanning" ? 1 : 0);
    new_first    = 32 * (restart_word + 1) + 8 + (5 * lane) % 32;
    new_count    = (estimator == "ready") ? 2 : (estimator == "partly") ? 24 / beats + 2 : 8 / beats + 1;
    if (restarting) begin
      stop = new_first + (2 + new_count) * new_setting.length + new_setting.length / 2;
    end else begin
      stop = first + (3 + new_count) * old_setting.length + old_setting.length / 2;
    end

    // Send the stream. The new setting comes in the cycle in which the restart
    // word is in the input register, and the words around it follow at once.
    follow(old_setting, first);
    estimator_ready = !stalled;
    ready_percent   = 100;
    if (estimator == "partly") begin
      ready_percent = 70 * beats * 32 / (restarting ? new_setting.length : old_setting.length);
    end
    ready_state     = random_state ^ 32'h9E37_79B9;
    for (int word = 0; 32 * word < stop; word++) begin
      bit near;
      near = word >= restart_word - 2 && word <= restart_word + 2;
      while (!near && word > 0 && int'(draw() % 100) < gap_percent) begin
        step(1'b0);
      end
      if (restarting && word == restart_word + 1) begin
        if (locks_seen != 1 || losses_seen != 0) begin
          fail($sformatf("not in lock at the restart word: %0d locks, %0d losses", locks_seen,
                         losses_seen));
        end
        change_kind  = (variant == "switch") ? 1 : 2;
        change_value = new_setting;
        follow(new_setting, new_first);
      end
      step(1'b1);
    end

    // Drain with the estimator ready
    repeat (8) step(1'b0);
    estimator_ready = 1'b1;
    ready_percent   = 100;
    repeat (64) step(1'b0);

    // The sequences of the stream and the hunts that find them
    check_stimulus(0, first, first + 3 * old_setting.length, old_setting);
    for (int k = 3; first + k * old_setting.length + training <= sent.size(); k++) begin
      int start;
      start = first + k * old_setting.length;
      if (restarting && start >= 32 * restart_word) begin
        break;
      end
      candidates.push_back(training_at(start, training, $sformatf("old window sequence %0d", k - 3)));
    end
    if (variant == "write" || variant == "switch" || variant == "short" || variant == "close") begin
      forbidden.push_back(training_at(boundary, training, "sequence of the restart word"));
    end
    if (restarting) begin
      check_stimulus(32 * restart_word, new_first, new_first + 3 * new_setting.length, new_setting);
      for (int k = 3; new_first + k * new_setting.length + training <= sent.size(); k++) begin
        candidates.push_back(training_at(new_first + k * new_setting.length, training,
                                         $sformatf("new window sequence %0d", k - 3)));
      end
    end

    // Apply the interface's rules. A sequence whose last symbol lies in the
    // restart word or later is released. Every other window sequence is
    // admitted in the cycle that ends two edges after its first word is
    // presented, when its beats fit beside those of the sequences admitted
    // before it that the estimator has not taken by the edge before. Sequences
    // that are released hold no beats then, because N is at least 128.
    admitted_beats = 0;
    drops_expected = 0;
    foreach (candidates[k]) begin
      bit     released;
      int     last;
      longint admission;
      last      = candidates[k].first + training - 1;
      released  = restarting && candidates[k].first < 32 * restart_word && last >= 32 * restart_word;
      admission = word_edges[candidates[k].first / 32] + 2;
      held      = admitted_beats - pops_by(admission - 1);
      if (released) begin
        forbidden.push_back(training_at(candidates[k].first, training,
                                        "sequence in progress at the restart word"));
        if (stalled && held + beats > 8) begin
          fail("stimulus: a released sequence finds no room");
        end
      end else if (held + beats <= 8) begin
        // Count the decisions that turn on a beat taken at one edge
        if (admitted_beats - pops_by(admission - 2) + beats > 8) begin
          pop_admits++;
        end
        admitted_beats += beats;
        expected.push_back(candidates[k]);
      end else begin
        if (held - (pops_by(admission) - pops_by(admission - 1)) + beats <= 8) begin
          same_edge_drops++;
        end
        drops_expected++;
      end
    end

    compare_sequences(expected, forbidden);
    if (drops_seen != drops_expected) begin
      fail($sformatf("%0d training drops counted, %0d expected", drops_seen, drops_expected));
    end
    drops_checked += drops_seen;
    if (locks_seen != (restarting ? 2 : 1) || losses_seen != (restarting ? 1 : 0) || misses_seen != 0) begin
      fail($sformatf("%0d locks, %0d losses and %0d misses", locks_seen, losses_seen, misses_seen));
    end

    // Count the kinds of boundary that were checked
    if (case_errors == 0) begin
      if (variant == "write" || variant == "switch" || variant == "short" || variant == "close") begin
        restart_boundaries++;
      end else if (variant == "spanning" && boundary + training > 32 * restart_word) begin
        spanning_released++;
      end else if (boundary inside {offered}) begin
        if (variant == "plain") begin
          plain_boundaries++;
        end else begin
          spanning_kept++;
        end
      end
    end
    cases++;
    if (case_errors != 0) begin
      $display("  FAIL %s, T %0d, boundary on lane %0d, N %0d, estimator %s", variant, training,
               lane, old_setting.length, estimator);
    end
  endtask

  // A lock lost to a training that moves without a new setting, and the lock
  // that follows, with the estimator stalled throughout. The old framing's
  // boundaries are flagged up to the rebase, and a sequence started on one of
  // them must free its space, so the FIFO still fills up.
  task automatic run_lost(int training, int lane, int length);
    setting_t    value;
    int          beats;
    int          first;
    int          moved;
    int          new_first;
    int          stop;
    int          missing;
    sequence_t   candidates [$];
    sequence_t   forbidden [$];

    beats = (training + 7) / 8;
    value = '{length, training, 40, OLD_PATTERN, 32};
    reset_group(value, value);

    // Move the training after the first window sequences
    first     = 64 + (7 * lane) % 32;
    moved     = 32 * ((first + 5 * length + 64) / 32);
    new_first = moved + 32 + lane;
    stop      = moved + 12 * length;
    follow(value, first);
    estimator_ready = 1'b0;
    ready_percent   = 100;
    for (int word = 0; 32 * word < stop; word++) begin
      if (32 * word == moved) begin
        follow(value, new_first);
      end
      step(1'b1);
    end
    repeat (8) step(1'b0);
    estimator_ready = 1'b1;
    repeat (64) step(1'b0);

    // Any sequence of either framing may be kept, in stream order
    check_stimulus(0, first, first + 3 * length, value);
    check_stimulus(moved, new_first, new_first + 3 * length, value);
    for (int start = first + 3 * length; start < moved + 8 * length; start += length) begin
      candidates.push_back(training_at(start, training, "sequence of the old framing"));
    end
    for (int start = new_first + length; start + training <= sent.size(); start += length) begin
      candidates.push_back(training_at(start, training, "sequence of the new framing"));
    end
    compare_kept(candidates, forbidden, missing);

    // Sequences were dropped, so the FIFO must hold as many beats as fit
    if (drops_seen == 0 || beats_seen.size() != 8 - 8 % beats) begin
      fail($sformatf("%0d beats kept and %0d sequences dropped with the estimator stalled", beats_seen.size(),
                     drops_seen));
    end
    if (locks_seen != 2 || losses_seen != 1 || misses_seen != 4) begin
      fail($sformatf("%0d locks, %0d losses and %0d misses", locks_seen, losses_seen, misses_seen));
    end
    if (case_errors == 0) begin
      lost_locks++;
    end
    cases++;
    if (case_errors != 0) begin
      $display("  FAIL lost lock, T %0d, moved to lane %0d, N %0d, estimator stalled", training, lane, length);
    end
  endtask

  string variants [3] = '{"plain", "write", "switch"};

  initial begin
    int training;
    int seed;
    bit space;
    if (!$value$plusargs("training=%d", training)) begin
      training = 32;
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    if (!$value$plusargs("gaps=%d", gap_percent)) begin
      gap_percent = 0;
    end
    space        = $test$plusargs("space");
    random_state = 32'h2545_F491 ^ 32'(seed);
    rx_data      = '0;
    $display("extract_restart_tb: T %0d, seed %0d, %0d%% gaps, %s", training, seed, gap_percent,
             space ? "space of released sequences" : "training at the restart word");

    // With +space, the cases in which the space of a released sequence must be
    // free for the next window, with the estimator stalled, or at a new N of
    // 128 also ready and partly ready
    for (int lane = 0; lane < 32; lane++) begin
      int errors_before;
      errors_before = errors;
      if (space) begin
        run_case("spanning", training, lane, "stalled");
        run_case("short", training, lane, "stalled");
        run_case("close", training, lane, "stalled");
        run_case("close", training, lane, "ready");
        run_case("close", training, lane, "partly");
        for (int length = 128; length <= 164; length += 4) begin
          run_lost(training, lane, length);
        end
      end else begin
        foreach (variants[v]) begin
          run_case(variants[v], training, lane, "stalled");
          run_case(variants[v], training, lane, "ready");
          run_case(variants[v], training, lane, "partly");
        end
        run_case("spanning", training, lane, "ready");
        run_case("spanning", training, lane, "partly");
      end
      $display("  lane %2d: %0d cases, %0d sequences compared, %0d drops, %s", lane, cases,
               sequences_checked, drops_checked, errors == errors_before ? "pass" : "FAIL");
    end

    $display("extract_restart_tb: %0d cases, %0d sequences compared, %0d drops", cases,
             sequences_checked, drops_checked);
    $display("extract_restart_tb: %0d restart words with an old boundary, %0d plain boundaries kept, %0d sequences in progress released, %0d complete before the restart word kept, %0d lost locks",
             restart_boundaries, plain_boundaries, spanning_released, spanning_kept, lost_locks);
    $display("extract_restart_tb: %0d admitted by a beat taken at the edge before the decision, %0d dropped with a beat taken at its edge",
             pop_admits, same_edge_drops);
    if (cases == 0 || sequences_checked == 0 || spanning_released == 0 ||
        (!space && (restart_boundaries == 0 || plain_boundaries == 0 || pop_admits == 0 ||
                    same_edge_drops == 0)) || (space && lost_locks == 0)) begin
      errors++;
      $display("BENCH ERROR: a kind of case was never checked");
    end
    if (errors == 0) begin
      $display("BENCH PASS");
      $finish;
    end else begin
      $display("BENCH FAIL: %0d errors", errors);
      $fatal(1, "extract_restart_tb failed");
    end
  end

  // Stop a run that hangs
  initial begin
    #2000000000;
    $display("BENCH FAIL: watchdog");
    $fatal(1, "extract_restart_tb watchdog");
  end

endmodule
