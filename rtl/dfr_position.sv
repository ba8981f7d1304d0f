// Superframe position and lane classes

module dfr_position (
  input  logic         clk,
  input  logic         reset_n,
  input  logic         scan_en,
  input  logic [13:0]  rx_length,
  input  logic [5:0]   rx_training,
  input  logic [7:0]   rx_spacing,
  input  logic [511:0] in_data,
  input  logic         in_valid,
  input  logic         restart,
  input  logic         rebase,
  input  logic [12:0]  rebase_position,
  input  logic [1:0]   inflight_words,
  output logic [511:0] word_data,
  output logic [127:0] word_signs,
  output logic         word_valid,
  output logic         word_restart,
  output logic [12:0]  word_position,
  output logic         word_boundary,
  output logic [4:0]   word_boundary_lane,
  output logic [31:0]  word_payload,
  output logic [1:0]   word_pilots,
  output logic [4:0]   pilot_first_lane,
  output logic [4:0]   pilot_second_lane,
  output logic         pilot_first_new,
  output logic         pilot_second_new
);

  // Copy the framing at a new setting
  logic         framing_clk;
  logic [13:0]  length;
  logic [13:0]  wrap_limit;
  logic [5:0]   training;
  logic [7:0]   spacing;
  logic [8:0]   once_limit;
  logic [8:0]   twice_limit;
  logic [6:0]   step_once;
  logic [6:0]   step_twice;
  logic [7:0]   reload_limit;
  logic [6:0]   reload_less;
  logic [6:0]   reload_same;
  logic [6:0]   reload_more;
  logic [6:0]   reload_most;
  logic [8:0]   new_pilot_gap;

  dfr_clock_gate u_gate_framing (
    .clk         (clk),
    .enable      (!reset_n || restart),
    .test_enable (scan_en),
    .gated_clk   (framing_clk)
  );

  // The phase sums keep 7 bits because every result is below P.
  always_ff @(posedge framing_clk) begin
    length        <= rx_length;
    wrap_limit    <= rx_length - 14'd32;
    training      <= rx_training;
    spacing       <= rx_spacing;
    once_limit    <= {1'b0, rx_spacing} - 9'd32;
    twice_limit   <= {rx_spacing, 1'b0} - 9'd32;
    step_once     <= 7'd32 - rx_spacing[6:0];
    step_twice    <= 7'd32 - {rx_spacing[5:0], 1'b0};
    reload_limit  <= {2'd0, rx_training} - 8'd1;
    reload_less   <= 7'd1 - {1'b0, rx_training} - rx_spacing[6:0];
    reload_same   <= 7'd1 - {1'b0, rx_training};
    reload_more   <= 7'd1 - {1'b0, rx_training} + rx_spacing[6:0];
    reload_most   <= 7'd1 - {1'b0, rx_training} + {rx_spacing[5:0], 1'b0};
    new_pilot_gap <= {3'd0, rx_training} + {1'd0, rx_spacing} - 9'd1;
  end

  // Track lane 0's position and (s - T + 1) mod P
  logic [12:0]  position;
  logic [6:0]   phase;
  logic [13:0]  position_wrapped;
  logic         wrap;
  logic [12:0]  position_next;

  assign position_wrapped = {1'b0, position} - wrap_limit;
  assign wrap             = !position_wrapped[13];
  assign position_next    = wrap ? position_wrapped[12:0] : position + 13'd32;

  // Advance the phase by 32 - kP
  logic [6:0]   phase_advanced;

  always_comb begin
    if ({2'd0, phase} >= twice_limit) begin
      phase_advanced = phase + step_twice;
    end else if (once_limit[8] || {2'd0, phase} >= once_limit) begin
      phase_advanced = phase + step_once;
    end else begin
      phase_advanced = phase + 7'd32;
    end
  end

  // Reload the phase from the next word's position a, below 32, as
  // (a - T + 1) mod P, which is one of a - T + 1 + kP for k from -1 to 2
  logic [4:0]   next_start;
  logic [8:0]   next_offset;
  logic [6:0]   phase_reloaded;

  assign next_start  = position[4:0] - length[4:0];
  assign next_offset = {4'd0, next_start} - {1'b0, reload_limit};

  always_comb begin
    if (!next_offset[8] && next_offset[7:0] >= spacing) begin
      phase_reloaded = {2'd0, next_start} + reload_less;
    end else if (!next_offset[8]) begin
      phase_reloaded = {2'd0, next_start} + reload_same;
    end else if (next_offset + {1'b0, spacing} < 9'h100) begin
      phase_reloaded = {2'd0, next_start} + reload_more;
    end else begin
      phase_reloaded = {2'd0, next_start} + reload_most;
    end
  end

  // Rebase after a hunt hit. The target counts the words already past this
  // stage, because the hit is known three stages later.
  logic [2:0]   rebase_words;
  logic [13:0]  rebase_plain;
  logic [12:0]  rebase_target;

  assign rebase_words = {1'b0, inflight_words} + {2'd0, word_valid} + {2'd0, in_valid};
  assign rebase_plain = {1'b0, rebase_position} + {6'd0, rebase_words, 5'd0};

  always_comb begin
    if ({1'b0, rebase_plain} >= {length, 1'b0}) begin
      rebase_target = rebase_plain[12:0] - {length[11:0], 1'b0};
    end else if (rebase_plain >= length) begin
      rebase_target = rebase_plain[12:0] - length[12:0];
    end else begin
      rebase_target = rebase_plain[12:0];
    end
  end

  // Flag boundaries only of a framing that the lock machine follows. Until a
  // rebase takes effect the position is the hunt count or an old framing,
  // while the lock state that extraction reads can already show verify or lock.
  logic         tracking;

  always_ff @(posedge clk) begin
    if (!reset_n || restart) begin
      tracking <= 1'b0;
    end else if (rebase) begin
      tracking <= 1'b1;
    end
  end

  logic         track_clk;

  dfr_clock_gate u_gate_track (
    .clk         (clk),
    .enable      (!reset_n || restart || rebase || in_valid),
    .test_enable (scan_en),
    .gated_clk   (track_clk)
  );

  always_ff @(posedge track_clk) begin
    if (!reset_n || restart) begin
      position <= 13'd0;
      phase    <= 7'd0;
    end else if (rebase) begin
      position <= rebase_target;
    end else begin
      position <= position_next;
      phase    <= wrap ? phase_reloaded : phase_advanced;
    end
  end

  // Find the boundary and training
  logic         boundary_here;
  logic [4:0]   boundary_lane;
  logic [5:0]   boundary_limit;
  logic [5:0]   training_end;
  logic [6:0]   new_training_end;

  assign boundary_here    = (position == 13'd0) || (wrap && position_wrapped != 14'd0);
  assign boundary_lane    = (position == 13'd0) ? 5'd0 : 5'd0 - position_wrapped[4:0];
  assign boundary_limit   = boundary_here ? {1'b0, boundary_lane} : 6'd32;
  assign training_end     = (position < {7'd0, training}) ? training - position[5:0] : 6'd0;
  assign new_training_end = {2'd0, boundary_lane} + {1'b0, training};

  // Find the pilot lanes
  logic [7:0]   old_first;
  logic [8:0]   old_second;
  logic [9:0]   new_pilot;
  logic         old_first_ok;
  logic         old_second_ok;
  logic         new_pilot_ok;

  assign old_first     = (phase == 7'd0) ? 8'd0 : spacing - {1'b0, phase};
  assign old_second    = {1'b0, old_first} + {1'b0, spacing};
  assign new_pilot     = {5'd0, boundary_lane} + {1'b0, new_pilot_gap};
  assign old_first_ok  = old_first < 8'd32 && old_first[5:0] >= training_end &&
                         old_first[5:0] < boundary_limit;
  assign old_second_ok = old_second < 9'd32 && old_second[5:0] >= training_end &&
                         old_second[5:0] < boundary_limit;
  assign new_pilot_ok  = boundary_here && new_pilot < 10'd32;

  logic [1:0]   pilots;
  logic [4:0]   first_lane;
  logic [4:0]   second_lane;
  logic         first_new;
  logic         second_new;

  assign pilots      = {1'b0, old_first_ok} + {1'b0, old_second_ok} + {1'b0, new_pilot_ok};
  assign first_lane  = old_first_ok ? old_first[4:0] : old_second_ok ? old_second[4:0] : new_pilot[4:0];
  assign first_new   = !old_first_ok && !old_second_ok;
  assign second_lane = (old_first_ok && old_second_ok) ? old_second[4:0] : new_pilot[4:0];
  assign second_new  = !(old_first_ok && old_second_ok);

  // Classify the lanes
  logic [31:0]  payload;

  always_comb begin
    for (int lane = 0; lane < 32; lane++) begin
      logic old_side;
      logic in_training;
      logic is_pilot;
      old_side    = lane < boundary_limit;
      in_training = old_side ? (lane < training_end) : (7'(lane) < new_training_end);
      is_pilot    = (pilots != 2'd0 && 5'(lane) == first_lane) ||
                    (pilots == 2'd2 && 5'(lane) == second_lane);
      payload[lane] = !in_training && !is_pilot;
    end
  end

  // Register the classified word. A word classified before the rebase takes
  // effect carries no boundary, and the one already registered is masked in
  // the rebase cycle.
  logic         word_clk;
  logic         boundary_held;

  dfr_clock_gate u_gate_word (
    .clk         (clk),
    .enable      (in_valid),
    .test_enable (scan_en),
    .gated_clk   (word_clk)
  );

  always_ff @(posedge word_clk) begin
    word_data          <= in_data;
    word_position      <= position;
    boundary_held      <= boundary_here && tracking && !rebase;
    word_boundary_lane <= boundary_lane;
    word_payload       <= payload;
    word_pilots        <= pilots;
    pilot_first_lane   <= first_lane;
    pilot_second_lane  <= second_lane;
    pilot_first_new    <= first_new;
    pilot_second_new   <= second_new;
  end

  assign word_boundary = boundary_held && !rebase;

  // Pick the sign bits
  always_comb begin
    for (int lane = 0; lane < 32; lane++) begin
      word_signs[4*lane +: 4] = {word_data[16*lane + 15], word_data[16*lane + 11],
                                 word_data[16*lane + 7], word_data[16*lane + 3]};
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      word_valid   <= 1'b0;
      word_restart <= 1'b0;
    end else begin
      word_valid   <= in_valid;
      word_restart <= restart;
    end
  end

endmodule
