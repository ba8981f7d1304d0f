// Dharwad-DFR reference model

`timescale 1ps/1fs

package dfr_model_pkg;

  typedef enum int {
    HUNT   = 0,
    VERIFY = 1,
    LOCK   = 2
  } lock_state_e;

  typedef struct {
    int unsigned length;
    int unsigned training;
    int unsigned spacing;
    bit [31:0]   pattern;
    int unsigned hit;
    int unsigned misses;
  } framing_t;

  typedef struct {
    int unsigned hit;
    int unsigned misses;
  } lock_t;

  typedef struct {
    int     which;
    lock_t  value;
    longint from_symbol;
  } lock_change_t;

  typedef struct {
    bit [511:0] data;
    int         window;
    int         index;
    int         epoch;
    longint     since_flush;
    longint     written;
  } payload_word_t;

  typedef struct {
    bit [31:0] data;
    bit        pair;
    bit [12:0] index;
    int        epoch;
    longint    word;
    int        length;
    int        spacing;
  } pilot_entry_t;

  typedef struct {
    bit [127:0] data;
    bit         first;
    int         epoch;
    longint     word;
    int         lane;
    int         training;
  } train_beat_t;

  // Register map
  localparam bit [11:0] ADDR_ID          = 12'h000;
  localparam bit [11:0] ADDR_BUFFER      = 12'h004;
  localparam bit [11:0] ADDR_A_LENGTH    = 12'h010;
  localparam bit [11:0] ADDR_A_SPACING   = 12'h014;
  localparam bit [11:0] ADDR_A_PATTERN   = 12'h018;
  localparam bit [11:0] ADDR_A_LOCK      = 12'h01C;
  localparam bit [11:0] ADDR_B_LENGTH    = 12'h020;
  localparam bit [11:0] ADDR_B_SPACING   = 12'h024;
  localparam bit [11:0] ADDR_B_PATTERN   = 12'h028;
  localparam bit [11:0] ADDR_B_LOCK      = 12'h02C;
  localparam bit [11:0] ADDR_STATUS      = 12'h040;
  localparam bit [11:0] ADDR_LOCK_COUNT  = 12'h044;
  localparam bit [11:0] ADDR_LOSS_COUNT  = 12'h048;
  localparam bit [11:0] ADDR_MISS_COUNT  = 12'h04C;
  localparam bit [11:0] ADDR_PILOT_DROPS = 12'h050;
  localparam bit [11:0] ADDR_TRAIN_DROPS = 12'h054;
  localparam bit [11:0] ADDR_OVERFLOWS   = 12'h058;
  localparam bit [11:0] ADDR_UNDERFLOWS  = 12'h05C;

  localparam bit [31:0] ID_VALUE = 32'h4446_5203;

  // A flush lasts a few cycles of each clock. Words that a new window completes within
  // this many input words of the event that started the flush may be lost with it.
  localparam int FLUSH_WORDS = 32;

  // A payload symbol reaches the SRAM at most 11 clk_rx edges after it is captured
  localparam int WRITE_EDGES = 11;

  // Reset framing of each mode
  function automatic framing_t default_framing(int mode);
    framing_t framing;
    framing.length   = (mode == 0) ? 8000 : 4000;
    framing.training = (mode == 0) ? 32 : 16;
    framing.spacing  = 62;
    framing.pattern  = (mode == 0) ? 32'h6B2D_94E7 : 32'h1F83_C5A6;
    framing.hit      = 30;
    framing.misses   = 3;
    return framing;
  endfunction

  function automatic framing_t make_framing(int length, int training, int spacing,
                                            bit [31:0] pattern, int hit, int misses);
    framing_t framing;
    framing.length   = length;
    framing.training = training;
    framing.spacing  = spacing;
    framing.pattern  = pattern;
    framing.hit      = hit;
    framing.misses   = misses;
    return framing;
  endfunction

  function automatic bit same_framing(framing_t left, framing_t right);
    return left.length == right.length && left.training == right.training &&
           left.spacing == right.spacing && left.pattern == right.pattern &&
           left.hit == right.hit && left.misses == right.misses;
  endfunction

  // Framing fields alone, without HIT and MISSES
  function automatic bit same_setting(framing_t left, framing_t right);
    return left.length == right.length && left.training == right.training &&
           left.spacing == right.spacing && left.pattern == right.pattern;
  endfunction

  function automatic string framing_text(framing_t framing);
    return $sformatf("N=%0d T=%0d P=%0d HIT=%0d MISSES=%0d", framing.length, framing.training,
                     framing.spacing, framing.hit, framing.misses);
  endfunction

  // Sign bits of eight symbols in the order of the PATTERN register
  function automatic bit [31:0] sign_bits(bit [15:0] symbols[40], int first);
    bit [31:0] signs;
    for (int k = 0; k < 8; k++) begin
      signs[4*k+3] = symbols[first+k][15];
      signs[4*k+2] = symbols[first+k][11];
      signs[4*k+1] = symbols[first+k][7];
      signs[4*k]   = symbols[first+k][3];
    end
    return signs;
  endfunction

  // Deterministic generator, the same in every simulator
  class dfr_random;
    bit [63:0] state;

    function new(bit [63:0] seed);
      state = seed ^ 64'h9E37_79B9_7F4A_7C15;
      if (state == 0) begin
        state = 64'h1;
      end
    endfunction

    function bit [31:0] next();
      bit [63:0] product;
      state = state ^ (state >> 12);
      state = state ^ (state << 25);
      state = state ^ (state >> 27);
      product = state * 64'h2545_F491_4F6C_DD1D;
      return product[63:32];
    endfunction

    function int below(int limit);
      return int'(next() % limit);
    endfunction
  endclass

  // Upstream symbol stream for one framing
  class dfr_framer;
    framing_t    framing;
    int unsigned position;
    int          corrupt;
    bit          corrupt_current;
    int          started;
    int          flips;
    int          corrupt_flips;
    int          corrupt_lane;
    bit [31:0]   current_mask;
    int          decoys[$];
    int          planned_flips[$];
    dfr_random   random;

    function new(bit [63:0] seed);
      random          = new(seed);
      framing         = default_framing(0);
      position        = 0;
      corrupt         = 0;
      corrupt_current = 0;
      started         = 0;
      flips           = 0;
      corrupt_flips   = -1;
      corrupt_lane    = -1;
      current_mask    = '0;
    endfunction

    function void set_framing(framing_t value);
      framing  = value;
      position = 0;
    endfunction

    // The next word starts this many symbols before a training sequence
    function void rephase(int distance);
      position = (framing.length - (distance % framing.length)) % framing.length;
    endfunction

    // Sign bits of the pattern with the bits of a mask inverted
    function bit [15:0] with_pattern(bit [15:0] value, int symbol, bit [31:0] inverted);
      bit [31:0] signs;
      signs     = framing.pattern ^ inverted;
      value[15] = signs[4*symbol+3];
      value[11] = signs[4*symbol+2];
      value[7]  = signs[4*symbol+1];
      value[3]  = signs[4*symbol];
      return value;
    endfunction

    // A mask of sign bits to invert, each in its own pair of the correlator's adders,
    // drawn anew for every sequence
    function bit [31:0] flip_mask(int count);
      int        pairs[16];
      int        pick;
      int        swap;
      int        flipped;
      bit [31:0] mask;
      for (int i = 0; i < 16; i++) begin
        pairs[i] = i;
      end
      mask = '0;
      for (int i = 0; i < count; i++) begin
        pick        = i + random.below(16 - i);
        swap        = pairs[i];
        pairs[i]    = pairs[pick];
        pairs[pick] = swap;
        flipped     = 2 * pairs[i] + random.below(2);
        mask        = mask | (32'h1 << flipped);
      end
      return mask;
    endfunction

    function bit [15:0] symbol(int unsigned at);
      bit [15:0] value;
      value = random.next()[15:0];
      if (at < 8 && at < framing.training && (!corrupt_current || corrupt_flips >= 0)) begin
        value = with_pattern(value, at, current_mask);
      end
      if (corrupt_current) begin
        foreach (decoys[i]) begin
          if (at >= decoys[i] && at < decoys[i] + 8) begin
            value = with_pattern(value, at - decoys[i], '0);
          end
        end
      end
      return value;
    endfunction

    function bit [511:0] next_word();
      bit [511:0] word;
      for (int lane = 0; lane < 32; lane++) begin
        if (position == 0 && planned_flips.size() > 0) begin
          started++;
          corrupt_current = 0;
          current_mask    = flip_mask(planned_flips.pop_front());
        end else if (position == 0) begin
          started++;
          corrupt_current = (corrupt > 0) || lane == corrupt_lane;
          if (corrupt > 0) begin
            corrupt--;
          end
          if (lane == corrupt_lane) begin
            corrupt_lane = -1;
          end
          current_mask = flip_mask(corrupt_current ? corrupt_flips : flips);
        end
        word[16*lane +: 16] = symbol(position);
        position = (position + 1 == framing.length) ? 0 : position + 1;
      end
      return word;
    endfunction
  endclass

  // Word-level model of the deframer, fed with the words that the clk_rx domain takes
  class dfr_model;
    framing_t      framing[2];
    int            mode;
    int            hunt_offsets;
    bit            check_offsets;

    longint        words;
    bit            pending_valid;
    bit [511:0]    pending;
    longint        pending_index;

    lock_state_e   state;
    longint        hunt_base;
    longint        origin;
    longint        next_boundary;
    int            verify_hits;
    int            miss_run;

    bit            window_open;
    longint        output_from;
    int            window;
    int            window_words;
    bit [511:0]    packing;
    int            packed_symbols;
    bit            sequence_open;
    bit [15:0]     sequence_symbols[32];
    int            sequence_lane;

    int            lock_count;
    int            loss_count;
    int            miss_count;
    int            epoch;
    longint        flush_word;
    longint        lock_words[$];
    int            late_first_hits;

    // LOCK changes that keep the lock. A change has either a first symbol from which
    // checks use it, or an open span in which every check is made with each value that
    // the design may hold and must come out the same.
    lock_change_t  lock_pending[$];
    bit            lock_changing;
    lock_t         lock_choices[$];
    longint        checked_upto;

    payload_word_t payload_q[$];
    pilot_entry_t  pilot_q[$];
    train_beat_t   beat_q[$];
    string         problems[$];

    function new();
      framing[0]    = default_framing(0);
      framing[1]    = default_framing(1);
      mode          = 0;
      hunt_offsets  = 32;
      check_offsets = 1;
      words         = 0;
      window        = -1;
      epoch         = 0;
      late_first_hits = 0;
      lock_changing = 0;
      checked_upto  = -1;
      restart();
    endfunction

    function void restart();
      pending_valid  = 0;
      state          = HUNT;
      hunt_base      = words * 32;
      window_open    = 0;
      packed_symbols = 0;
      sequence_open  = 0;
      verify_hits    = 0;
      miss_run       = 0;
      flush_word     = words;
      lock_count     = 0;
      loss_count     = 0;
      miss_count     = 0;
    endfunction

    // Reset of the clk_rx domain
    function void reset_rx();
      if (pending_valid) begin
        process_word(0, '0);
      end
      epoch++;
      restart();
    endfunction

    function void push_word(bit [511:0] word);
      if (pending_valid) begin
        process_word(1, word);
      end
      pending       = word;
      pending_index = words;
      pending_valid = 1;
      words++;
    endfunction

    // True when the last word holds a boundary whose candidate reaches into the next word
    function bit pending_needs_lookahead();
      longint base;
      base = pending_index * 32;
      return pending_valid && state != HUNT && next_boundary >= base + 25 &&
             next_boundary < base + 32;
    endfunction

    // Rate switch or framing change of the mode in use
    function void new_setting(bit strict);
      if (pending_valid) begin
        if (strict && pending_needs_lookahead()) begin
          problems.push_back($sformatf("setting changed inside a training candidate at word %0d",
                                       pending_index));
        end
        process_word(0, '0);
        pending_valid = 0;
      end
      if (state == LOCK) begin
        loss_count++;
      end
      close_window();
      state      = HUNT;
      hunt_base  = words * 32;
      flush_word = words;
    endfunction

    function void switch_mode(int value);
      new_setting(1);
      mode = value;
    endfunction

    // A change of HIT or MISSES alone keeps the lock, and a framing change restarts it
    function void configure(int which, framing_t value);
      if (which == mode && !same_setting(framing[which], value)) begin
        new_setting(1);
      end
      framing[which].length   = value.length;
      framing[which].training = value.training;
      framing[which].spacing  = value.spacing;
      framing[which].pattern  = value.pattern;
      set_lock(which, value.hit, value.misses);
    endfunction

    // Registers back to their reset values, as after presetn
    function void reset_registers();
      configure(0, default_framing(0));
      configure(1, default_framing(1));
    endfunction

    function void set_lock(int which, int unsigned hit, int unsigned misses);
      lock_t value;
      framing[which].hit    = hit;
      framing[which].misses = misses;
      if (lock_changing && which == mode) begin
        value.hit    = hit;
        value.misses = misses;
        lock_choices.push_back(value);
      end
    endfunction

    // Use new values for checks on symbols from a given one on
    function void set_lock_from(int which, int unsigned hit, int unsigned misses,
                                longint from_symbol);
      lock_change_t change;
      if (from_symbol <= checked_upto) begin
        problems.push_back($sformatf("LOCK change from symbol %0d comes after the check of symbol %0d",
                                     from_symbol, checked_upto));
      end
      change.which        = which;
      change.value.hit    = hit;
      change.value.misses = misses;
      change.from_symbol  = from_symbol;
      lock_pending.push_back(change);
    endfunction

    function void take_lock_changes(longint symbol);
      while (lock_pending.size() > 0 && lock_pending[0].from_symbol <= symbol) begin
        framing[lock_pending[0].which].hit    = lock_pending[0].value.hit;
        framing[lock_pending[0].which].misses = lock_pending[0].value.misses;
        void'(lock_pending.pop_front());
      end
      if (symbol > checked_upto) begin
        checked_upto = symbol;
      end
    endfunction

    // Open and close a span in which the design may hold any of the values set
    function void begin_lock_change();
      lock_t value;
      value.hit     = framing[mode].hit;
      value.misses  = framing[mode].misses;
      lock_changing = 1;
      lock_choices.delete();
      lock_choices.push_back(value);
    endfunction

    function void end_lock_change();
      lock_changing = 0;
      lock_choices.delete();
    endfunction

    // Process the last word without a following word, as at the end of a run
    function void finish();
      if (pending_valid) begin
        process_word(0, '0);
        pending_valid = 0;
      end
    endfunction

    function void close_window();
      window_open    = 0;
      packed_symbols = 0;
      sequence_open  = 0;
    endfunction

    function int score(bit [15:0] symbols[40], int lane);
      return 32 - $countones(sign_bits(symbols, lane) ^ framing[mode].pattern);
    endfunction

    // Lowest hunt hit of one word for a given number of correlators
    function int hunt_lane(int offsets, bit [31:0] hits, longint base);
      longint relative;
      longint counter;
      longint superframe;
      int     group;
      for (int lane = 0; lane < 32; lane++) begin
        relative   = base + lane - hunt_base;
        counter    = relative % framing[mode].length;
        superframe = relative / framing[mode].length;
        group      = int'(superframe % (32 / offsets));
        if (hits[lane] && int'(counter % 32) / offsets == group) begin
          return lane;
        end
      end
      return -1;
    endfunction

    function void process_word(bit lookahead, bit [511:0] next_word);
      bit [15:0]  symbols[40];
      bit [31:0]  hits;
      bit [31:0]  other_hits;
      bit         other_hit;
      bit         lost;
      longint     base;
      longint     position;
      int         available;
      int         lane_found;
      int         lane_8;
      int         lane_16;
      int         lane_32;
      bit         hit;
      int         pilots;
      bit [15:0]  pilot_symbols[2];
      int         pilot_index;
      framing_t   current;

      current   = framing[mode];
      base      = pending_index * 32;
      available = lookahead ? 39 : 32;
      for (int lane = 0; lane < 40; lane++) begin
        if (lane < 32) begin
          symbols[lane] = pending[16*lane +: 16];
        end else if (lookahead && lane < 39) begin
          symbols[lane] = next_word[16*(lane-32) +: 16];
        end else begin
          symbols[lane] = '0;
        end
      end

      // Hunt
      if (state == HUNT) begin
        hits = '0;
        for (int lane = 0; lane < 32; lane++) begin
          if (lane + 8 <= available && base + lane >= hunt_base) begin
            take_lock_changes(base + lane);
            hits[lane] = score(symbols, lane) >= int'(framing[mode].hit);
          end
        end
        lane_found = hunt_lane(hunt_offsets, hits, base);
        if (lock_changing) begin
          foreach (lock_choices[c]) begin
            other_hits = '0;
            for (int lane = 0; lane < 32; lane++) begin
              if (lane + 8 <= available && base + lane >= hunt_base) begin
                other_hits[lane] = score(symbols, lane) >= int'(lock_choices[c].hit);
              end
            end
            if (hunt_lane(hunt_offsets, other_hits, base) != lane_found) begin
              problems.push_back($sformatf("hunt at word %0d depends on a LOCK value in transit",
                                           pending_index));
            end
          end
        end
        if (check_offsets) begin
          lane_8  = hunt_lane(8, hits, base);
          lane_16 = hunt_lane(16, hits, base);
          lane_32 = hunt_lane(32, hits, base);
          if (lane_8 != lane_16 || lane_8 != lane_32) begin
            problems.push_back($sformatf("hunt at word %0d depends on HUNT_OFFSETS (lanes %0d %0d %0d)",
                                         pending_index, lane_8, lane_16, lane_32));
          end
        end
        if (lane_found >= 0) begin
          if (base == hunt_base && lane_found >= 25) begin
            late_first_hits++;
          end
          state         = VERIFY;
          origin        = base + lane_found;
          next_boundary = origin + current.length;
          verify_hits   = 0;
        end
      end

      // Boundaries and output
      pilots = 0;
      pilot_index = 0;
      pilot_symbols[0] = '0;
      pilot_symbols[1] = '0;
      for (int lane = 0; lane < 32; lane++) begin
        if (state == HUNT) begin
          break;
        end
        if (base + lane == next_boundary) begin
          if (lane + 8 > available) begin
            break;
          end
          take_lock_changes(next_boundary);
          hit = score(symbols, lane) >= int'(framing[mode].hit);
          lost = !hit && miss_run >= int'(framing[mode].misses);
          if (lock_changing) begin
            foreach (lock_choices[c]) begin
              other_hit = score(symbols, lane) >= int'(lock_choices[c].hit);
              if (other_hit != hit || (state == LOCK && !other_hit &&
                                       (miss_run >= int'(lock_choices[c].misses)) != lost)) begin
                problems.push_back($sformatf("training check at word %0d depends on a LOCK value in transit",
                                             pending_index));
              end
            end
          end
          if (state == VERIFY) begin
            if (hit) begin
              verify_hits++;
              next_boundary += current.length;
              if (verify_hits == 2) begin
                state = LOCK;
                lock_count++;
                lock_words.push_back(pending_index);
                miss_run       = 0;
                window++;
                window_open    = 1;
                window_words   = 0;
                output_from    = next_boundary;
                packed_symbols = 0;
              end
            end else begin
              state     = HUNT;
              hunt_base = base + 32;
            end
          end else begin
            if (hit) begin
              miss_run = 0;
            end else begin
              miss_count++;
              miss_run++;
            end
            if (lost) begin
              state = HUNT;
              loss_count++;
              close_window();
              hunt_base  = base + 32;
              flush_word = pending_index;
            end else begin
              next_boundary += current.length;
            end
          end
        end
        if (state == LOCK && window_open && base + lane >= output_from) begin
          position = (base + lane - origin) % current.length;
          if (position < current.training) begin
            if (position == 0) begin
              sequence_open = 1;
              sequence_lane = lane;
            end
            if (sequence_open) begin
              sequence_symbols[position] = symbols[lane];
              if (position == current.training - 1) begin
                emit_sequence(current.training);
              end
            end
          end else if ((position - current.training + 1) % current.spacing == 0) begin
            if (pilots == 0) begin
              pilot_index = int'(position);
            end
            pilot_symbols[pilots] = symbols[lane];
            pilots++;
          end else begin
            packing[16*packed_symbols +: 16] = symbols[lane];
            packed_symbols++;
            if (packed_symbols == 32) begin
              emit_word();
            end
          end
        end
      end

      if (pilots > 0) begin
        emit_pilots(pilots, pilot_symbols, pilot_index);
      end
    endfunction

    function void emit_word();
      payload_word_t entry;
      entry.data        = packing;
      entry.window      = window;
      entry.index       = window_words;
      entry.epoch       = epoch;
      entry.since_flush = pending_index - flush_word;
      entry.written     = pending_index;
      payload_q.push_back(entry);
      window_words++;
      packed_symbols = 0;
    endfunction

    function void emit_pilots(int count, bit [15:0] values[2], int index);
      pilot_entry_t entry;
      entry.data    = {(count == 2) ? values[1] : 16'h0000, values[0]};
      entry.pair    = (count == 2);
      entry.index   = index[12:0];
      entry.epoch   = epoch;
      entry.word    = pending_index;
      entry.length  = framing[mode].length;
      entry.spacing = framing[mode].spacing;
      pilot_q.push_back(entry);
    endfunction

    function void emit_sequence(int training);
      train_beat_t beat;
      for (int first = 0; first < training; first += 8) begin
        beat.data = '0;
        for (int k = 0; k < 8; k++) begin
          if (first + k < training) begin
            beat.data[16*k +: 16] = sequence_symbols[first+k];
          end
        end
        beat.first    = (first == 0);
        beat.epoch    = epoch;
        beat.word     = pending_index;
        beat.lane     = sequence_lane;
        beat.training = training;
        beat_q.push_back(beat);
      end
      sequence_open = 0;
    endfunction
  endclass

  typedef struct {
    bit [511:0] data;
    realtime    time_seen;
    longint     cycle;
    int         epoch_low;
    int         epoch_high;
    int         fec_resets;
    int         reset_window;
    longint     reset_word;
  } seen_word_t;

  typedef struct {
    bit [31:0] data;
    bit        pair;
    bit [12:0] index;
    realtime   time_seen;
    int        epoch;
  } seen_pilot_t;

  typedef struct {
    bit [127:0] data;
    bit         first;
    realtime    time_seen;
    int         epoch;
  } seen_beat_t;

  // Comparison of what the ports delivered with the model's streams
  class dfr_scoreboard;
    dfr_model      model;
    string         errors[$];

    seen_word_t    word_q[$];
    int            word_position;
    bit            word_started;
    payload_word_t word_last;
    int            word_fec_resets;
    longint        word_last_cycle;
    int            matched_words;
    int            overflow_skips;
    int            reset_skips;
    int            contiguous_gaps;
    int            window_changes;
    int            flush_losses;
    int            window_first_seen[int];
    realtime       window_first_time[int];
    longint        window_first_cycle[int];

    seen_pilot_t   pilot_seen_q[$];
    int            pilot_position;
    int            pilot_drops[int];
    int            pilots_matched;
    int            pilot_skips_at[$];
    pilot_entry_t  pilots_delivered[$];

    seen_beat_t    beat_seen_q[$];
    int            beat_position;
    int            train_drops[int];
    int            train_skips_at[$];
    train_beat_t   sequences_delivered[$];

    function new(dfr_model value);
      model           = value;
      word_position   = 0;
      word_started    = 0;
      word_fec_resets = 0;
      matched_words   = 0;
      overflow_skips  = 0;
      reset_skips     = 0;
      contiguous_gaps = 0;
      window_changes  = 0;
      flush_losses    = 0;
      pilot_position  = 0;
      pilots_matched  = 0;
      beat_position   = 0;
    endfunction

    function void error(string text);
      errors.push_back(text);
    endfunction

    // Payload words
    function void add_word(seen_word_t seen);
      word_q.push_back(seen);
      match_words(0);
    endfunction

    function int find_word(seen_word_t seen);
      for (int j = word_position; j < model.payload_q.size(); j++) begin
        if (model.payload_q[j].data == seen.data) begin
          return j;
        end
      end
      return -1;
    endfunction

    function void match_words(bit final_pass);
      seen_word_t    seen;
      payload_word_t expected;
      int            j;
      bit            reset_between;
      bit            same_window;
      while (word_q.size() > 0) begin
        seen = word_q[0];
        j = find_word(seen);
        if (j < 0) begin
          if (final_pass || model.payload_q.size() - word_position > 400) begin
            error($sformatf("fec_data at %0t ps matches no later model word (next expected window %0d word %0d): %h",
                            seen.time_seen, (word_position < model.payload_q.size()) ?
                            model.payload_q[word_position].window : -1,
                            (word_position < model.payload_q.size()) ?
                            model.payload_q[word_position].index : -1, seen.data));
            void'(word_q.pop_front());
            continue;
          end
          return;
        end
        void'(word_q.pop_front());
        expected      = model.payload_q[j];
        reset_between = (seen.fec_resets != word_fec_resets);
        same_window   = word_started && expected.window == word_last.window;
        if (expected.epoch < seen.epoch_low || expected.epoch > seen.epoch_high) begin
          error($sformatf("fec_data at %0t ps is window %0d word %0d from before a clk_rx reset",
                          seen.time_seen, expected.window, expected.index));
        end else if (expected.epoch != seen.epoch_high && !(same_window && j == word_position)) begin
          error($sformatf("fec_data at %0t ps is an old word after a clk_rx reset", seen.time_seen));
        end
        if (reset_between && expected.written < seen.reset_word - WRITE_EDGES - 1) begin
          error($sformatf("fec_data at %0t ps is window %0d word %0d, written before the last rst_fec_n",
                          seen.time_seen, expected.window, expected.index));
        end
        if (same_window) begin
          if (j == word_position) begin
            if (reset_between) begin
              error($sformatf("fec_data at %0t ps continues without a loss across rst_fec_n",
                              seen.time_seen));
            end else if (seen.cycle > word_last_cycle + 1) begin
              contiguous_gaps++;
            end
          end else if (reset_between) begin
            reset_skips++;
          end else begin
            overflow_skips++;
          end
        end else begin
          window_changes++;
          if (expected.index != 0 && !(reset_between && expected.window <= seen.reset_window) &&
              model.payload_q[j-1].window == expected.window &&
              model.payload_q[j-1].since_flush <= FLUSH_WORDS) begin
            flush_losses++;
          end else if (expected.index != 0 && !(reset_between && expected.window <= seen.reset_window)) begin
            error($sformatf("fec_data at %0t ps starts window %0d at word %0d instead of word 0",
                            seen.time_seen, expected.window, expected.index));
          end
          if (word_started && expected.window < word_last.window) begin
            error($sformatf("fec_data at %0t ps goes back to window %0d", seen.time_seen,
                            expected.window));
          end
        end
        if (!window_first_seen.exists(expected.window)) begin
          window_first_seen[expected.window]  = expected.index;
          window_first_time[expected.window]  = seen.time_seen;
          window_first_cycle[expected.window] = seen.cycle;
        end
        word_position   = j + 1;
        word_last       = expected;
        word_started    = 1;
        word_fec_resets = seen.fec_resets;
        word_last_cycle = seen.cycle;
        matched_words++;
      end
    endfunction

    // Pilot entries
    function void add_pilot(seen_pilot_t seen);
      pilot_seen_q.push_back(seen);
      match_pilots(0);
    endfunction

    function void match_pilots(bit final_pass);
      seen_pilot_t  seen;
      pilot_entry_t expected;
      int           j;
      int           found;
      while (pilot_seen_q.size() > 0) begin
        seen  = pilot_seen_q[0];
        found = -1;
        for (j = pilot_position; j < model.pilot_q.size(); j++) begin
          expected = model.pilot_q[j];
          if (expected.epoch == seen.epoch && expected.data == seen.data &&
              expected.pair == seen.pair && expected.index == seen.index) begin
            found = j;
            break;
          end
        end
        if (found < 0) begin
          if (final_pass || model.pilot_q.size() - pilot_position > 200) begin
            error($sformatf("pilot entry at %0t ps (index %0d pair %0b data %h) matches no later model entry; expected index %0d data %h",
                            seen.time_seen, seen.index, seen.pair, seen.data,
                            (pilot_position < model.pilot_q.size()) ? model.pilot_q[pilot_position].index : -1,
                            (pilot_position < model.pilot_q.size()) ? model.pilot_q[pilot_position].data : 0));
            void'(pilot_seen_q.pop_front());
            continue;
          end
          return;
        end
        void'(pilot_seen_q.pop_front());
        for (j = pilot_position; j < found; j++) begin
          if (model.pilot_q[j].epoch == seen.epoch) begin
            count_pilot_drop(seen.epoch);
          end
        end
        if (found > pilot_position && model.pilot_q[found-1].epoch == seen.epoch) begin
          pilot_skips_at.push_back(pilots_matched);
        end
        pilots_delivered.push_back(model.pilot_q[found]);
        pilot_position = found + 1;
        pilots_matched++;
      end
    endfunction

    function void count_pilot_drop(int epoch);
      if (!pilot_drops.exists(epoch)) begin
        pilot_drops[epoch] = 0;
      end
      pilot_drops[epoch]++;
    endfunction

    // Training beats; a sequence is delivered whole or dropped whole
    function void add_beat(seen_beat_t seen);
      beat_seen_q.push_back(seen);
      match_beats(0);
    endfunction

    function void match_beats(bit final_pass);
      seen_beat_t  seen;
      train_beat_t expected;
      int          j;
      int          found;
      while (beat_seen_q.size() > 0) begin
        seen  = beat_seen_q[0];
        found = -1;
        if (beat_position < model.beat_q.size()) begin
          expected = model.beat_q[beat_position];
          if (expected.epoch == seen.epoch && expected.data == seen.data &&
              expected.first == seen.first) begin
            found = beat_position;
          end
        end
        if (found < 0 && seen.first) begin
          if (beat_position < model.beat_q.size() && !model.beat_q[beat_position].first &&
              model.beat_q[beat_position].epoch == seen.epoch) begin
            error($sformatf("training sequence cut short before the beat at %0t ps", seen.time_seen));
          end
          for (j = beat_position; j < model.beat_q.size(); j++) begin
            expected = model.beat_q[j];
            if (expected.first && expected.epoch == seen.epoch && expected.data == seen.data) begin
              found = j;
              break;
            end
          end
        end
        if (found < 0) begin
          if (final_pass || (!seen.first && beat_position < model.beat_q.size()) ||
              model.beat_q.size() - beat_position > 100) begin
            error($sformatf("training beat at %0t ps (first %0b data %h) does not match the model; expected first %0b data %h",
                            seen.time_seen, seen.first, seen.data,
                            (beat_position < model.beat_q.size()) ? model.beat_q[beat_position].first : 1'b0,
                            (beat_position < model.beat_q.size()) ? model.beat_q[beat_position].data : '0));
            void'(beat_seen_q.pop_front());
            continue;
          end
          return;
        end
        void'(beat_seen_q.pop_front());
        for (j = beat_position; j < found; j++) begin
          if (model.beat_q[j].first && model.beat_q[j].epoch == seen.epoch) begin
            count_train_drop(seen.epoch);
          end
        end
        if (found > beat_position && model.beat_q[found-1].epoch == seen.epoch) begin
          train_skips_at.push_back(sequences_delivered.size());
        end
        if (model.beat_q[found].first) begin
          sequences_delivered.push_back(model.beat_q[found]);
        end
        beat_position = found + 1;
      end
    endfunction

    function void count_train_drop(int epoch);
      if (!train_drops.exists(epoch)) begin
        train_drops[epoch] = 0;
      end
      train_drops[epoch]++;
    endfunction

    // Items of the last epoch that never arrived, from words before the given one
    function void close_epoch(longint word_limit);
      int epoch;
      epoch = model.epoch;
      match_words(1);
      match_pilots(1);
      match_beats(1);
      for (int j = pilot_position; j < model.pilot_q.size(); j++) begin
        if (model.pilot_q[j].epoch == epoch && model.pilot_q[j].word < word_limit) begin
          count_pilot_drop(epoch);
        end
      end
      if (beat_position < model.beat_q.size() && !model.beat_q[beat_position].first &&
          model.beat_q[beat_position].epoch == epoch) begin
        error("the last training sequence was delivered only in part");
      end
      for (int j = beat_position; j < model.beat_q.size(); j++) begin
        if (model.beat_q[j].first && model.beat_q[j].epoch == epoch &&
            model.beat_q[j].word < word_limit) begin
          count_train_drop(epoch);
        end
      end
    endfunction

    // Entries or sequences delivered from a mark up to the first drop after it
    function int pilots_kept(int mark);
      foreach (pilot_skips_at[i]) begin
        if (pilot_skips_at[i] >= mark) begin
          return pilot_skips_at[i] - mark;
        end
      end
      return -1;
    endfunction

    function int sequences_kept(int mark);
      foreach (train_skips_at[i]) begin
        if (train_skips_at[i] >= mark) begin
          return train_skips_at[i] - mark;
        end
      end
      return -1;
    endfunction

    function int pilot_drops_in(int epoch);
      return pilot_drops.exists(epoch) ? pilot_drops[epoch] : 0;
    endfunction

    function int train_drops_in(int epoch);
      return train_drops.exists(epoch) ? train_drops[epoch] : 0;
    endfunction
  endclass

endpackage
