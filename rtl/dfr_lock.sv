// Hunt, verify and lock machine

module dfr_lock #(
  parameter int HUNT_OFFSETS = 32
) (
  input  logic        clk,
  input  logic        reset_n,
  input  logic        scan_en,
  input  logic        rx_mode,
  input  logic        rx_config_changed,
  input  logic        rx_lock_changed,
  input  logic [13:0] rx_length,
  input  logic [3:0]  rx_misses,
  input  logic        frame_valid,
  input  logic        frame_restart,
  input  logic [31:0] frame_hits,
  input  logic        hunt_any_found,
  input  logic [5:0]  hunt_any_offset,
  input  logic        hunt_cur_found,
  input  logic [5:0]  hunt_cur_offset,
  output logic        restart,
  output logic        rebase,
  output logic [12:0] rebase_position,
  output logic        window_before,
  output logic        window_after,
  output logic        window_restart,
  output logic [1:0]  lock_state,
  output logic        lock_event,
  output logic        loss_event,
  output logic        miss_event
);

  localparam logic [1:0] HUNT   = 2'd0;
  localparam logic [1:0] VERIFY = 2'd1;
  localparam logic [1:0] LOCK   = 2'd2;

  // New setting: a rate switch or a change of the framing in use. Words
  // already past the input register finish in the old setting, and the frame
  // marked by the position stage is the first of the new one.
  logic       mode_seen;

  always_ff @(posedge clk) begin
    mode_seen <= rx_mode;
  end

  assign restart = rx_config_changed || (rx_mode != mode_seen);

  // Copy the framing at a new setting, and MISSES again one cycle after the
  // correlator takes a new HIT alone, when the first frame scored with it
  // arrives. The framing fields then reload the values they hold. Neither copy
  // is made in the cycle of a rate switch, whose mux already shows the other
  // mode's fields.
  logic        lock_update;
  logic        framing_clk;
  logic [13:0] length;
  logic [13:0] wrap_limit;
  logic [13:0] late_limit;
  logic [13:0] early_limit;
  logic [3:0]  misses_allowed;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      lock_update <= 1'b0;
    end else begin
      lock_update <= rx_lock_changed && !restart;
    end
  end

  dfr_clock_gate u_gate_framing (
    .clk         (clk),
    .enable      (!reset_n || frame_restart || (lock_update && !restart)),
    .test_enable (scan_en),
    .gated_clk   (framing_clk)
  );

  always_ff @(posedge framing_clk) begin
    length         <= rx_length;
    wrap_limit     <= rx_length - 14'd32;
    late_limit     <= rx_length - 14'd25;
    early_limit    <= rx_length - 14'd56;
    misses_allowed <= rx_misses;
  end

  // Hold the state and flywheel. The position is that of lane 0 of the
  // frame's word, and the boundary index counts candidates of the frame (0 to
  // 6 lie on the previous word).
  logic [1:0]  state;
  logic        second_check;
  logic [3:0]  miss_run;
  logic        window_open;
  logic        first_frame;
  logic [12:0] position;
  logic        boundary_ahead;
  logic [4:0]  boundary_index;

  // Advance the flywheel
  logic [13:0] position_wrapped;
  logic        advance_wraps;
  logic [12:0] position_advanced;
  logic        ahead_advanced;
  logic [4:0]  index_advanced;

  assign position_wrapped  = {1'b0, position} - wrap_limit;
  assign advance_wraps     = !position_wrapped[13];
  assign position_advanced = advance_wraps ? position_wrapped[12:0] : position + 13'd32;
  assign ahead_advanced    = advance_wraps ? ({1'b0, position} <= late_limit) :
                                             ({1'b0, position} >= early_limit);
  assign index_advanced    = late_limit[4:0] - position[4:0];

  // Check the predicted boundary
  logic        checking;
  logic        in_previous;
  logic        candidate_hit;
  logic        miss_tolerated;
  logic [1:0]  state_checked;
  logic        failed;

  assign checking       = frame_valid && !frame_restart && state != HUNT && boundary_ahead;
  assign in_previous    = boundary_index < 5'd7;
  assign candidate_hit  = frame_hits[boundary_index];
  assign miss_tolerated = miss_run < misses_allowed;

  always_comb begin
    if (state == VERIFY) begin
      state_checked = !candidate_hit ? HUNT : second_check ? LOCK : VERIFY;
    end else begin
      state_checked = (candidate_hit || miss_tolerated) ? LOCK : HUNT;
    end
  end

  assign failed = checking && state_checked == HUNT;

  // Hunt. After a failed check on lanes 25 to 31 of the previous word, this
  // word's own candidates are hunted in the same frame.
  logic        hunting;
  logic        current_only;
  logic        found;
  logic [5:0]  offset;
  logic        hit_now;
  logic [13:0] length_now;
  logic [6:0]  reload_plain;
  logic [13:0] reload_wrapped;
  logic [12:0] reload;

  assign hunting        = frame_valid && (frame_restart || state == HUNT || (failed && in_previous));
  assign current_only   = frame_restart || first_frame || failed;
  assign hit_now        = hunting && found;
  assign length_now     = frame_restart ? rx_length : length;
  assign reload_plain   = 7'd64 - {1'b0, offset};
  assign reload_wrapped = {7'd0, reload_plain} - length_now;
  assign reload         = reload_wrapped[13] ? {6'd0, reload_plain} : reload_wrapped[12:0];

  // Compute the next state
  logic [1:0]  state_next;
  logic        second_next;
  logic [3:0]  miss_next;
  logic        window_next;
  logic        first_next;
  logic [12:0] position_next;
  logic        ahead_next;
  logic [4:0]  index_next;
  logic        before_next;
  logic        after_next;
  logic        lock_next;
  logic        loss_next;
  logic        miss_pulse;

  always_comb begin
    state_next    = state;
    second_next   = second_check;
    miss_next     = miss_run;
    window_next   = window_open;
    first_next    = first_frame;
    position_next = position_advanced;
    ahead_next    = ahead_advanced;
    index_next    = index_advanced;
    before_next   = window_open;
    after_next    = window_open;
    lock_next     = 1'b0;
    loss_next     = 1'b0;
    miss_pulse    = 1'b0;

    if (frame_restart) begin
      loss_next   = state == LOCK;
      state_next  = HUNT;
      window_next = 1'b0;
      before_next = 1'b0;
      after_next  = 1'b0;
      first_next  = !frame_valid;
    end else if (checking) begin
      state_next = state_checked;
      if (state == VERIFY) begin
        second_next = 1'b1;
        lock_next   = state_checked == LOCK;
        miss_next   = 4'd0;
      end else begin
        miss_pulse = !candidate_hit;
        loss_next  = state_checked == HUNT;
        miss_next  = candidate_hit ? 4'd0 : miss_run + 4'd1;
      end
      window_next = state == LOCK && state_checked == LOCK;
      before_next = in_previous ? window_next : window_open;
      after_next  = window_next;
      first_next  = state_checked == HUNT && !in_previous;
    end else if (frame_valid && state == HUNT) begin
      first_next = 1'b0;
    end

    // Hit: the candidate is position 0, so the next frame's word is at 64 less
    // the candidate's offset, and the next boundary is at least N symbols on.
    if (hit_now) begin
      state_next    = VERIFY;
      second_next   = 1'b0;
      first_next    = 1'b0;
      position_next = reload;
      ahead_next    = 1'b0;
    end
  end

  logic        flywheel_clk;

  dfr_clock_gate u_gate_flywheel (
    .clk         (clk),
    .enable      (!reset_n || frame_valid),
    .test_enable (scan_en),
    .gated_clk   (flywheel_clk)
  );

  always_ff @(posedge flywheel_clk) begin
    if (!reset_n) begin
      position       <= 13'd0;
      boundary_ahead <= 1'b0;
      boundary_index <= 5'd0;
    end else begin
      position       <= position_next;
      boundary_ahead <= ahead_next;
      boundary_index <= index_next;
    end
  end

  // Take the hunt hit
  if (HUNT_OFFSETS == 32) begin : g_every_offset

    assign found  = current_only ? hunt_cur_found : hunt_any_found;
    assign offset = current_only ? hunt_cur_offset : hunt_any_offset;

  end else begin : g_hunt_groups

    // A candidate counts when its hunt counter value c and the wraps k of the
    // counter since the hunt began give (c mod 32) / HUNT_OFFSETS equal to
    // k mod (32 / HUNT_OFFSETS). A new hunt counts from 0 at lane 0 of the
    // current word of its first frame.
    localparam logic [31:0] FIRST_LANES = 32'((64'd1 << HUNT_OFFSETS) - 64'd1) << 7;

    function automatic logic [31:0] group_lanes(logic [4:0] first);
      logic [31:0] lanes;
      for (int lane = 0; lane < 32; lane++) begin
        lanes[lane] = 5'(lane - first) < 5'(HUNT_OFFSETS);
      end
      return lanes;
    endfunction

    function automatic logic [5:0] lowest(logic [31:0] bits);
      logic [5:0] result;
      result = 6'd0;
      for (int k = 31; k >= 0; k--) begin
        if (bits[k]) begin
          result = {1'b1, 5'(k)};
        end
      end
      return result;
    endfunction

    // Hold the counter at lane 0 of the frame's word, k * HUNT_OFFSETS modulo
    // 32 there, and the group's candidates on lanes 25 to 31 of the word before
    logic [12:0] group_count;
    logic [4:0]  group_step;
    logic [6:0]  group_tail;

    // Find the group's lanes in the frame's word. Lanes from a wrap on belong
    // to the next superframe and its group.
    logic [13:0] count_wrapped;
    logic        wraps_inside;
    logic [31:0] lanes_old;
    logic [31:0] lanes_new;
    logic [31:0] word_lanes;

    assign count_wrapped = {1'b0, group_count} - wrap_limit;
    assign wraps_inside  = !count_wrapped[13] && count_wrapped != 14'd0;
    assign lanes_old     = group_lanes(group_step - group_count[4:0]);
    assign lanes_new     = group_lanes(group_step + 5'(HUNT_OFFSETS) - count_wrapped[4:0]);

    always_comb begin
      for (int lane = 0; lane < 32; lane++) begin
        if (wraps_inside && 6'(lane) + {1'b0, count_wrapped[4:0]} >= 6'd32) begin
          word_lanes[lane] = lanes_new[lane];
        end else begin
          word_lanes[lane] = lanes_old[lane];
        end
      end
    end

    // Pick the lowest hit of the group, or of the first word of a new hunt
    logic [5:0]  group_lowest;
    logic [5:0]  first_lowest;

    assign group_lowest = lowest(frame_hits & {word_lanes[24:0], group_tail});
    assign first_lowest = lowest(frame_hits & FIRST_LANES);
    assign found        = current_only ? first_lowest[5] : group_lowest[5];
    assign offset       = {1'b0, current_only ? first_lowest[4:0] : group_lowest[4:0]} + 6'd25;

    // Advance by one word. After a new hunt's first word the counter is 32,
    // and that word has no group lane among lanes 25 to 31 because
    // HUNT_OFFSETS is at most 16 here.
    always_ff @(posedge flywheel_clk) begin
      if (!reset_n || current_only) begin
        group_count <= 13'd32;
        group_step  <= 5'd0;
        group_tail  <= 7'd0;
      end else begin
        group_count <= !count_wrapped[13] ? count_wrapped[12:0] : group_count + 13'd32;
        group_step  <= !count_wrapped[13] ? group_step + 5'(HUNT_OFFSETS) : group_step;
        group_tail  <= word_lanes[31:25];
      end
    end

  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      state          <= HUNT;
      second_check   <= 1'b0;
      miss_run       <= 4'd0;
      window_open    <= 1'b0;
      first_frame    <= 1'b1;
      window_before  <= 1'b0;
      window_after   <= 1'b0;
      window_restart <= 1'b0;
      rebase         <= 1'b0;
      lock_event     <= 1'b0;
      loss_event     <= 1'b0;
      miss_event     <= 1'b0;
    end else begin
      state          <= state_next;
      second_check   <= second_next;
      miss_run       <= miss_next;
      window_open    <= window_next;
      first_frame    <= first_next;
      window_before  <= before_next;
      window_after   <= after_next;
      window_restart <= frame_restart;
      rebase         <= hit_now;
      lock_event     <= lock_next;
      loss_event     <= loss_next;
      miss_event     <= miss_pulse;
    end
  end

  assign lock_state      = state;
  assign rebase_position = position;

endmodule
