// Training correlators

module dfr_correlator #(
  parameter int HUNT_OFFSETS = 32
) (
  input  logic         clk,
  input  logic         reset_n,
  input  logic         scan_en,
  input  logic [31:0]  rx_pattern,
  input  logic [5:0]   rx_hit,
  input  logic         rx_lock_changed,
  input  logic         restart,
  input  logic [127:0] word_signs,
  input  logic         word_valid,
  input  logic         word_restart,
  output logic         frame_valid,
  output logic         frame_restart,
  output logic [31:0]  frame_hits,
  output logic         hunt_any_found,
  output logic [5:0]   hunt_any_offset,
  output logic         hunt_cur_found,
  output logic [5:0]   hunt_cur_offset,
  output logic [1:0]   inflight_words
);

  // A frame holds the candidates that start on lanes 25 to 31 of the previous
  // word and on lanes 0 to 24 of this one, so every candidate is scored as soon
  // as its last symbol has arrived. Offsets count from lane 0 of the previous
  // word.

  function automatic logic [4:0] agreement(logic [15:0] signs, logic [15:0] pattern);
    logic [15:0] equal;
    logic [2:0]  count [4];
    equal = ~(signs ^ pattern);
    for (int k = 0; k < 4; k++) begin
      count[k] = {2'd0, equal[4*k]} + {2'd0, equal[4*k+1]} + {2'd0, equal[4*k+2]} +
                 {2'd0, equal[4*k+3]};
    end
    return ({2'd0, count[0]} + {2'd0, count[1]}) + ({2'd0, count[2]} + {2'd0, count[3]});
  endfunction

  function automatic logic [5:0] lowest(logic [31:0] bits, int from);
    logic [5:0] result;
    result = 6'd0;
    for (int k = 31; k >= from; k--) begin
      if (bits[k]) begin
        result = {1'b1, 5'(k)};
      end
    end
    return result;
  endfunction

  // Copy the pattern with the first word of a setting and the threshold one
  // stage later, so that each stage uses the setting of the word it holds. A
  // new HIT alone is taken at once, one cycle ahead of the new MISSES, unless a
  // rate switch starts in that cycle and has the register mux already showing
  // the other mode.
  logic         pattern_clk;
  logic         threshold_clk;
  logic [31:0]  pattern;
  logic [5:0]   threshold;

  dfr_clock_gate u_gate_pattern (
    .clk         (clk),
    .enable      (!reset_n || restart),
    .test_enable (scan_en),
    .gated_clk   (pattern_clk)
  );

  dfr_clock_gate u_gate_threshold (
    .clk         (clk),
    .enable      (!reset_n || word_restart || (rx_lock_changed && !restart)),
    .test_enable (scan_en),
    .gated_clk   (threshold_clk)
  );

  always_ff @(posedge pattern_clk) begin
    pattern <= rx_pattern;
  end

  always_ff @(posedge threshold_clk) begin
    threshold <= rx_hit;
  end

  // Take the sign bits
  logic [3:0]   current_signs [32];
  logic         previous_clk;

  always_comb begin
    for (int lane = 0; lane < 32; lane++) begin
      current_signs[lane] = word_signs[4*lane +: 4];
    end
  end

  dfr_clock_gate u_gate_previous (
    .clk         (clk),
    .enable      (word_valid),
    .test_enable (scan_en),
    .gated_clk   (previous_clk)
  );

  // Pass the stage valids
  logic         score_valid;
  logic         score_restart;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      score_valid   <= 1'b0;
      score_restart <= 1'b0;
      frame_valid   <= 1'b0;
      frame_restart <= 1'b0;
    end else begin
      score_valid   <= word_valid;
      score_restart <= word_restart;
      frame_valid   <= score_valid;
      frame_restart <= score_restart;
    end
  end

  assign inflight_words = {1'b0, score_valid} + {1'b0, frame_valid};

  logic         score_clk;
  logic         frame_clk;

  dfr_clock_gate u_gate_score (
    .clk         (clk),
    .enable      (word_valid),
    .test_enable (scan_en),
    .gated_clk   (score_clk)
  );

  dfr_clock_gate u_gate_frame (
    .clk         (clk),
    .enable      (score_valid),
    .test_enable (scan_en),
    .gated_clk   (frame_clk)
  );

  if (HUNT_OFFSETS == 32) begin : g_every_lane

    // Build the 39-symbol window
    logic [3:0]  previous_signs [7];
    logic [3:0]  window [39];
    logic [4:0]  low_count [32];
    logic [4:0]  high_count [32];

    always_ff @(posedge previous_clk) begin
      for (int index = 0; index < 7; index++) begin
        previous_signs[index] <= current_signs[25 + index];
      end
    end

    always_comb begin
      for (int index = 0; index < 7; index++) begin
        window[index] = previous_signs[index];
      end
      for (int index = 7; index < 39; index++) begin
        window[index] = current_signs[index - 7];
      end
      for (int candidate = 0; candidate < 32; candidate++) begin
        low_count[candidate]  = agreement({window[candidate + 3], window[candidate + 2],
                                         window[candidate + 1], window[candidate]}, pattern[15:0]);
        high_count[candidate] = agreement({window[candidate + 7], window[candidate + 6],
                                         window[candidate + 5], window[candidate + 4]},
                                        pattern[31:16]);
      end
    end

    // Register half scores (edge 3)
    logic [4:0]  score_low [32];
    logic [4:0]  score_high [32];

    always_ff @(posedge score_clk) begin
      score_low  <= low_count;
      score_high <= high_count;
    end

    // Find the lowest hit (edge 4)
    logic [31:0] hits;
    logic [5:0]  any_lowest;
    logic [5:0]  cur_lowest;

    always_comb begin
      for (int candidate = 0; candidate < 32; candidate++) begin
        hits[candidate] = ({1'b0, score_low[candidate]} + {1'b0, score_high[candidate]}) >= threshold;
      end
    end

    assign any_lowest = lowest(hits, 0);
    assign cur_lowest = lowest(hits, 7);

    always_ff @(posedge frame_clk) begin
      frame_hits      <= hits;
      hunt_any_found  <= any_lowest[5];
      hunt_any_offset <= {1'b0, any_lowest[4:0]} + 6'd25;
      hunt_cur_found  <= cur_lowest[5];
      hunt_cur_offset <= {1'b0, cur_lowest[4:0]} + 6'd25;
    end

  end else begin : g_hunt_groups

    // Score every candidate here too. Up to twice HUNT_OFFSETS candidates of
    // the word that holds a wrap of the hunt counter belong to the group, so
    // the lock machine picks the group's hits out of frame_hits.
    logic [3:0]  previous_signs [7];
    logic [3:0]  window [39];
    logic [4:0]  low_count [32];
    logic [4:0]  high_count [32];

    always_ff @(posedge previous_clk) begin
      for (int index = 0; index < 7; index++) begin
        previous_signs[index] <= current_signs[25 + index];
      end
    end

    always_comb begin
      for (int index = 0; index < 7; index++) begin
        window[index] = previous_signs[index];
      end
      for (int index = 7; index < 39; index++) begin
        window[index] = current_signs[index - 7];
      end
      for (int candidate = 0; candidate < 32; candidate++) begin
        low_count[candidate]  = agreement({window[candidate + 3], window[candidate + 2],
                                         window[candidate + 1], window[candidate]}, pattern[15:0]);
        high_count[candidate] = agreement({window[candidate + 7], window[candidate + 6],
                                         window[candidate + 5], window[candidate + 4]},
                                        pattern[31:16]);
      end
    end

    // Register half scores (edge 3)
    logic [4:0]  score_low [32];
    logic [4:0]  score_high [32];

    always_ff @(posedge score_clk) begin
      score_low  <= low_count;
      score_high <= high_count;
    end

    // Register the hits (edge 4)
    logic [31:0] hits;

    always_comb begin
      for (int candidate = 0; candidate < 32; candidate++) begin
        hits[candidate] = ({1'b0, score_low[candidate]} + {1'b0, score_high[candidate]}) >= threshold;
      end
    end

    always_ff @(posedge frame_clk) begin
      frame_hits <= hits;
    end

    assign hunt_any_found  = 1'b0;
    assign hunt_any_offset = 6'd0;
    assign hunt_cur_found  = 1'b0;
    assign hunt_cur_offset = 6'd0;

  end

endmodule
