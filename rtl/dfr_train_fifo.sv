// Training FIFO

module dfr_train_fifo (
  input  logic         clk,
  input  logic         reset_n,
  input  logic         scan_en,
  input  logic         write_start,
  input  logic         write_continue,
  input  logic         write_truncate,
  input  logic         write_complete,
  input  logic [2:0]   write_beats,
  input  logic [31:0]  write_lanes,
  input  logic [511:0] write_data,
  input  logic         decide_late,
  input  logic         keep_late,
  input  logic         decide_now,
  input  logic         keep_now,
  output logic [1:0]   write_base,
  output logic         write_taken,
  input  logic         est_train_ready,
  output logic         est_train_valid,
  output logic         est_train_first,
  output logic [127:0] est_train_data,
  output logic         train_drop_event
);

  // Pointers count beats with a wrap bit. Beats up to the commit pointer are
  // visible, and those up to the write pointer are reserved for sequences that
  // are still being written or await their lock decision.
  logic [3:0]  read_pointer;
  logic [3:0]  commit_pointer;
  logic [3:0]  write_pointer;
  logic [3:0]  fill_start;

  // Track pending sequences
  logic [1:0]  pending;
  logic [1:0]  admitted;
  logic [3:0]  sequence_end [2];
  logic [1:0]  complete;
  logic [1:0]  decided;
  logic [1:0]  keep;
  logic [1:0]  truncated;

  // Release or commit the oldest sequence once it is decided. A released
  // sequence gives its beats back when it is the only one; with a younger one
  // behind it, its beats are passed as dead and the read side skips them.
  logic        release_now;
  logic        release_early;
  logic        oldest_keep;
  logic        commit_now;
  logic        roll_back;
  logic        leaving;
  logic [3:0]  write_from;

  // Release the oldest sequence in the cycle of its decision, so that a start
  // in that cycle finds the space. A late decision can come one cycle after
  // the next sequence starts, at N from 128 to 134.
  assign oldest_keep   = decide_late ? keep_late : keep_now;
  assign release_early = pending[0] && !decided[0] && (decide_late || decide_now) &&
                         (!oldest_keep || truncated[0]);

  assign release_now = (pending[0] && decided[0] && (!keep[0] || truncated[0])) || release_early;
  assign commit_now  = pending[0] && decided[0] && keep[0] && !truncated[0] && complete[0];
  assign roll_back   = release_now && !pending[1];
  assign leaving     = release_now || commit_now;
  assign write_from  = roll_back ? commit_pointer : write_pointer;

  // Admit a sequence at its first symbol when its beats are free now
  logic [3:0]  used;
  logic        room;
  logic        taken_now;
  logic        admit_now;
  logic        continue_now;

  assign used        = write_from - read_pointer;
  assign room        = {1'b0, used} + {2'd0, write_beats} <= 5'd8;
  assign write_taken = !pending[1] || leaving;
  assign taken_now   = write_start && write_taken;
  assign admit_now   = taken_now && room;
  assign write_base  = write_from[1:0];

  // Write the youngest sequence
  logic        youngest;
  logic        writing_admitted;

  assign youngest         = pending[1];
  assign writing_admitted = admitted[youngest] && !truncated[youngest];
  assign continue_now     = write_continue && pending[youngest] && writing_admitted && !roll_back;

  // Compute the next list
  logic [1:0]  pending_next;
  logic [1:0]  admitted_next;
  logic [3:0]  end_next [2];
  logic [1:0]  complete_next;
  logic [1:0]  decided_next;
  logic [1:0]  keep_next;
  logic [1:0]  truncated_next;
  logic [3:0]  write_next;
  logic [3:0]  commit_next;

  always_comb begin
    logic index;
    pending_next   = pending;
    admitted_next  = admitted;
    end_next       = sequence_end;
    complete_next  = complete;
    decided_next   = decided;
    keep_next      = keep;
    truncated_next = truncated;
    write_next     = write_from;
    commit_next    = commit_pointer;

    if (roll_back) begin
      pending_next = 2'b00;
    end else if (leaving) begin
      commit_next       = sequence_end[0];
      pending_next      = {1'b0, pending[1]};
      admitted_next[0]  = admitted[1];
      end_next[0]       = sequence_end[1];
      complete_next[0]  = complete[1];
      decided_next[0]   = decided[1];
      keep_next[0]      = keep[1];
      truncated_next[0] = truncated[1];
    end

    // Decisions arrive in stream order, the late one first. The first one goes
    // to the oldest sequence, which has left already when it was released.
    if (decide_late && !release_early) begin
      index = pending_next[0] && !decided_next[0] ? 1'b0 : 1'b1;
      if (pending_next[index]) begin
        decided_next[index] = 1'b1;
        keep_next[index]    = keep_late;
      end
    end
    if (decide_now && !(release_early && !decide_late)) begin
      index = pending_next[0] && !decided_next[0] ? 1'b0 : 1'b1;
      if (pending_next[index]) begin
        decided_next[index] = 1'b1;
        keep_next[index]    = keep_now;
      end
    end

    // Apply this cycle's writes
    index = pending_next[1];
    if (pending_next[index]) begin
      if (write_truncate) begin
        truncated_next[index] = 1'b1;
      end
      if (write_continue) begin
        complete_next[index] = 1'b1;
      end
    end
    if (taken_now) begin
      index                 = pending_next[0];
      pending_next[index]   = 1'b1;
      admitted_next[index]  = room;
      end_next[index]       = room ? write_from + {1'b0, write_beats} : write_from;
      complete_next[index]  = write_complete;
      decided_next[index]   = 1'b0;
      keep_next[index]      = 1'b0;
      truncated_next[index] = 1'b0;
      if (room) begin
        write_next = write_from + {1'b0, write_beats};
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      pending          <= 2'b00;
      admitted         <= 2'b00;
      sequence_end     <= '{4'd0, 4'd0};
      complete         <= 2'b00;
      decided          <= 2'b00;
      keep             <= 2'b00;
      truncated        <= 2'b00;
      write_pointer    <= 4'd0;
      commit_pointer   <= 4'd0;
      fill_start       <= 4'd0;
      train_drop_event <= 1'b0;
    end else begin
      pending          <= pending_next;
      admitted         <= admitted_next;
      sequence_end     <= end_next;
      complete         <= complete_next;
      decided          <= decided_next;
      keep             <= keep_next;
      truncated        <= truncated_next;
      write_pointer    <= write_next;
      commit_pointer   <= commit_next;
      fill_start       <= admit_now ? write_from : fill_start;
      train_drop_event <= commit_now && !admitted[0];
    end
  end

  // Beat slots: slot s takes lane group s mod 4 of the rotated word, each lane
  // written in the cycle that carries its symbol
  logic [127:0] beat [8];
  logic [7:0]   first;
  logic [7:0]   dead;
  logic [3:0]   dead_span;

  assign dead_span = sequence_end[0] - commit_pointer;

  for (genvar slot = 0; slot < 8; slot++) begin : g_slot
    logic [2:0] start_step;
    logic [2:0] fill_step;
    logic       start_write;
    logic       fill_write;

    assign start_step  = 3'(slot) - write_from[2:0];
    assign fill_step   = 3'(slot) - fill_start[2:0];
    assign start_write = admit_now && start_step < write_beats;
    assign fill_write  = continue_now && fill_step < write_beats;

    for (genvar lane = 0; lane < 8; lane++) begin : g_lane
      logic        lane_clk;
      logic [15:0] symbol;

      dfr_clock_gate u_gate_lane (
        .clk         (clk),
        .enable      ((start_write || fill_write) && write_lanes[8*(slot % 4) + lane]),
        .test_enable (scan_en),
        .gated_clk   (lane_clk)
      );

      always_ff @(posedge lane_clk) begin
        symbol <= write_data[128*(slot % 4) + 16*lane +: 16];
      end

      assign beat[slot][16*lane +: 16] = symbol;
    end

    always_ff @(posedge clk) begin
      if (start_write) begin
        first[slot] <= start_step == 3'd0;
      end
    end

    always_ff @(posedge clk) begin
      if (!reset_n) begin
        dead[slot] <= 1'b0;
      end else if (start_write) begin
        dead[slot] <= 1'b0;
      end else if (release_now && !roll_back && {1'b0, 3'(slot) - commit_pointer[2:0]} < dead_span) begin
        dead[slot] <= 1'b1;
      end
    end
  end

  // Load the port registers. A dead beat at the read pointer is skipped, one
  // each cycle.
  logic         head_valid;
  logic         head_valid_next;
  logic         pop;
  logic         skip;
  logic [3:0]   read_next;
  logic         head_clk;
  logic [128:0] head_next;

  assign pop             = head_valid && est_train_ready;
  assign skip            = !head_valid && commit_pointer != read_pointer && dead[read_pointer[2:0]];
  assign read_next       = read_pointer + {3'd0, pop || skip};
  assign head_valid_next = commit_pointer != read_next && !dead[read_next[2:0]];

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      read_pointer <= 4'd0;
      head_valid   <= 1'b0;
    end else begin
      read_pointer <= read_next;
      head_valid   <= head_valid_next;
    end
  end

  // Clear the port registers in reset so that no output is unknown
  assign head_next = reset_n ? {first[read_next[2:0]], beat[read_next[2:0]]} : 129'd0;

  dfr_clock_gate u_gate_head (
    .clk         (clk),
    .enable      (!reset_n || (head_valid_next && (pop || !head_valid))),
    .test_enable (scan_en),
    .gated_clk   (head_clk)
  );

  always_ff @(posedge head_clk) begin
    {est_train_first, est_train_data} <= head_next;
  end

  assign est_train_valid = head_valid && reset_n;

endmodule
