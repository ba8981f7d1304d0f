// STATUS.STATE crossing unit bench

`timescale 1ps / 1ps

module status_tb;

  localparam real PERIOD_APB = 10000.0;
  localparam real LAG        = 4.0 * PERIOD_APB;

  localparam logic [1:0] HUNT   = 2'd0;
  localparam logic [1:0] VERIFY = 2'd1;
  localparam logic [1:0] LOCK   = 2'd2;

  logic        pclk = 1'b0;
  logic        clk_rx = 1'b0;
  logic        clk_fec = 1'b0;
  logic        presetn = 1'b1;
  logic        rst_rx_n = 1'b1;
  logic        rst_fec_n = 1'b1;
  logic        reset_n;
  logic        reset_rx_n;
  logic        reset_fec_n;
  logic        status_reset_n;
  bit          clk_rx_running = 1'b1;

  logic        apb_psel = 1'b0;
  logic        apb_penable = 1'b0;
  logic        apb_pwrite = 1'b0;
  logic [11:0] apb_paddr = '0;
  logic [31:0] apb_prdata;
  logic        apb_pready;
  logic        apb_pslverr;

  // Mode B clocks, or mode A's with +mode=A
  string       mode = "B";
  real         period_rx = 1142.86;
  real         period_fec = 1166.18;
  logic        rx_mode = 1'b1;
  logic [1:0]  lock_state = HUNT;
  logic        lock_event = 1'b0;
  logic        fec_reading = 1'b1;
  logic [5:0]  fec_start;

  int    seed = 1;
  int    errors = 0;
  int    section_errors = 0;
  int    reads = 0;
  int    section_reads = 0;
  string section = "power-up";

  // Lock state history, one entry per change
  realtime change_at [$];
  logic [1:0] state_at [$];

  dfr_reset_sync u_reset_apb (
    .clk        (pclk),
    .reset_in_n (presetn),
    .reset_n    (reset_n)
  );

  dfr_reset_sync u_reset_rx (
    .clk        (clk_rx),
    .reset_in_n (rst_rx_n),
    .reset_n    (reset_rx_n)
  );

  dfr_reset_sync u_reset_fec (
    .clk        (clk_fec),
    .reset_in_n (rst_fec_n),
    .reset_n    (reset_fec_n)
  );

  dfr_reset_sync u_reset_status (
    .clk        (pclk),
    .reset_in_n (reset_rx_n),
    .reset_n    (status_reset_n)
  );

  dfr_apb_regs dut (
    .clk               (pclk),
    .reset_n           (reset_n),
    .status_reset_n    (status_reset_n),
    .scan_en           (1'b0),
    .apb_psel          (apb_psel),
    .apb_penable       (apb_penable),
    .apb_pwrite        (apb_pwrite),
    .apb_paddr         (apb_paddr[11:2]),
    .apb_pwdata        (32'd0),
    .apb_pstrb         (4'd0),
    .apb_prdata        (apb_prdata),
    .apb_pready        (apb_pready),
    .apb_pslverr       (apb_pslverr),
    .clk_rx            (clk_rx),
    .reset_rx_n        (reset_rx_n),
    .rx_mode           (rx_mode),
    .rx_length         (),
    .rx_training       (),
    .rx_spacing        (),
    .rx_pattern        (),
    .rx_hit            (),
    .rx_misses         (),
    .rx_config_changed (),
    .rx_lock_changed   (),
    .lock_state        (lock_state),
    .lock_event        (lock_event),
    .loss_event        (1'b0),
    .miss_event        (1'b0),
    .pilot_drop_event  (1'b0),
    .train_drop_event  (1'b0),
    .overflow_event    (1'b0),
    .clk_fec           (clk_fec),
    .reset_fec_n       (reset_fec_n),
    .fec_start         (fec_start),
    .underflow_event   (1'b0),
    .fec_reading       (fec_reading)
  );

  initial begin
    forever #(PERIOD_APB / 2.0) pclk = ~pclk;
  end

  // clk_rx stops low, as behind the clock switch
  initial begin
    #(real'($urandom_range(900)) + 0.3);
    forever begin
      #(period_rx / 2.0);
      if (clk_rx_running || clk_rx) begin
        clk_rx = ~clk_rx;
      end
    end
  end

  initial begin
    #(real'($urandom_range(900)) + 0.7);
    forever #(period_fec / 2.0) clk_fec = ~clk_fec;
  end

  // Assert the resets at 1 ps, so that their asynchronous clears see an edge
  initial begin
    #1;
    presetn = 1'b0;
    rst_rx_n = 1'b0;
    rst_fec_n = 1'b0;
  end

  function automatic void fail(input string text);
    errors++;
    section_errors++;
    if (section_errors <= 4) begin
      $display("FAIL %0t ps [%s]: %s", $time, section, text);
    end
  endfunction

  // The lock machine changes state from a clk_rx register
  task automatic set_state(input logic [1:0] state);
    @(posedge clk_rx);
    lock_state <= state;
    change_at.push_back($realtime);
    state_at.push_back(state);
  endtask

  // True when the lock machine held the value at some time from start on
  function automatic bit held_since(input logic [1:0] value, input realtime start);
    for (int i = change_at.size() - 1; i >= 0; i--) begin
      if (state_at[i] == value) begin
        return 1'b1;
      end
      if (change_at[i] <= start) begin
        return 1'b0;
      end
    end
    return value == HUNT;
  endfunction

  // The domain counts as hunt from the assertion of rst_rx_n, and the lock
  // machine is cleared at the first clk_rx edge in reset
  task automatic assert_rx_reset();
    rst_rx_n = 1'b0;
    change_at.push_back($realtime);
    state_at.push_back(HUNT);
  endtask

  task automatic rx_reset_pulse(input int edges);
    assert_rx_reset();
    @(posedge clk_rx);
    lock_state <= HUNT;
    repeat (edges) @(posedge clk_rx);
    rst_rx_n = 1'b1;
    repeat (60) @(posedge clk_rx);
  endtask

  // Walk the lock machine to one of the Johnson codes 111, 110, 100, 011 and
  // 001, and hold it there
  task automatic ring_walk(input int pick);
    case (pick % 5)
      0: begin set_state(VERIFY); set_state(LOCK); set_state(HUNT); end
      1: begin set_state(VERIFY); set_state(LOCK); set_state(HUNT); set_state(VERIFY); end
      2: begin set_state(VERIFY); set_state(LOCK); set_state(HUNT); set_state(VERIFY); set_state(LOCK); end
      3: begin set_state(VERIFY); set_state(LOCK); end
      default: begin set_state(VERIFY); end
    endcase
    repeat (300) @(posedge clk_rx);
  endtask

  // One APB read. The caller's next read starts its setup phase in the cycle
  // after this one's ready cycle.
  task automatic read_word(input logic [11:0] address, output logic [31:0] value);
    apb_psel    <= 1'b1;
    apb_penable <= 1'b0;
    apb_pwrite  <= 1'b0;
    apb_paddr   <= address;
    @(posedge pclk);
    apb_penable <= 1'b1;
    do @(posedge pclk); while (!apb_pready);
    value = apb_prdata;
    apb_penable <= 1'b0;
    reads++;
    section_reads++;
  endtask

  // STATE against the lock state history at the edge that ends the access,
  // MODE and READING against the values that their domains hold
  task automatic read_status(output logic [31:0] value);
    read_word(12'h040, value);
    if ($isunknown(value)) begin
      fail($sformatf("STATUS read %08h has unknown bits", value));
    end else if (!held_since(value[1:0], $realtime - LAG)) begin
      fail($sformatf("STATE read %0d (STATUS %08h), a state that the lock machine did not hold in the four pclk cycles before (now %0d)",
                     value[1:0], value, lock_state));
    end
    if (value[31:2] != {23'd0, fec_reading, 3'd0, rx_mode, 2'd0}) begin
      fail($sformatf("STATUS read %08h, MODE %0b and READING %0b held", value, rx_mode, fec_reading));
    end
  endtask

  task automatic read_status_alone(output logic [31:0] value);
    @(posedge pclk);
    read_status(value);
    apb_psel <= 1'b0;
  endtask

  // Back-to-back STATUS reads while reading is set
  bit reading = 1'b0;

  always begin
    logic [31:0] value;
    wait (reading);
    @(posedge pclk);
    while (reading) begin
      read_status(value);
    end
    apb_psel <= 1'b0;
    @(posedge pclk);
  end

  // Every pclk sample of STATE that a read can capture
  bit monitor = 1'b0;

  always @(posedge pclk) begin
    #1;
    if (monitor && reset_n && !held_since(dut.state_status, $realtime - 1 - LAG)) begin
      fail($sformatf("STATE sample %0d at a pclk edge (code %03b), a state that the lock machine did not hold in the four pclk cycles before (now %0d)",
                     dut.state_status, dut.state_ring_seen, lock_state));
    end
  end

  // Edge times, to place a reset against both clocks
  realtime pclk_edge = 0.0;
  realtime rx_edge = 0.0;
  realtime rx_period = 0.0;

  always @(posedge pclk) begin
    pclk_edge = $realtime;
  end

  always @(posedge clk_rx) begin
    rx_period = $realtime - rx_edge;
    rx_edge = $realtime;
  end

  function automatic realtime pclk_edge_after(input realtime time_point);
    realtime edge_time;
    edge_time = pclk_edge;
    while (edge_time <= time_point) begin
      edge_time += PERIOD_APB;
    end
    return edge_time;
  endfunction

  // Count moves of the code shortly before a pclk edge, which the bit skew can split
  logic [2:0] ring_before;
  int         ring_jumps = 0;
  int         close_moves = 0;

  always @(posedge clk_rx) begin
    #1;
    if (dut.state_ring !== ring_before && pclk_edge_after($realtime - 1) - ($realtime - 1) <= 600.0) begin
      close_moves++;
    end
    if ($countones(dut.state_ring ^ ring_before) > 1) begin
      ring_jumps++;
    end
    ring_before = dut.state_ring;
  end

  initial begin
    logic [31:0] value;
    int          length;
    int          resets = 400;
    int          codes [8];

    if ($value$plusargs("seed=%d", seed)) begin
      void'($urandom(seed));
    end
    void'($value$plusargs("resets=%d", resets));
    void'($value$plusargs("mode=%s", mode));
    if (mode == "A") begin
      period_rx = 941.18;
      period_fec = 960.38;
      rx_mode = 1'b0;
    end
    $display("status_tb: seed %0d, mode %s", seed, mode);

    // Release the resets and read in the first cycle after presetn
    repeat (5) @(posedge pclk);
    #1 presetn = 1'b1;
    rst_rx_n = 1'b1;
    rst_fec_n = 1'b1;
    read_status(value);
    apb_psel <= 1'b0;
    $display("  first STATUS after power-up: %08h", value);
    repeat (5) @(posedge pclk);
    monitor = 1'b1;

    // Lose a lock, then alternate hunt and verify every 5 to 16 ns, and after
    // a second lock every 4 to 8 ns, less than one pclk cycle each
    section = "hunt and verify after a lost lock";
    section_errors = 0;
    section_reads = 0;
    $display("  %0t ps: %s", $time, section);
    for (int round = 0; round < 2; round++) begin
      set_state(VERIFY);
      repeat (20) @(posedge clk_rx);
      set_state(LOCK);
      repeat (300) @(posedge clk_rx);
      reading = 1'b1;
      for (int i = 0; i < 200; i++) begin
        set_state(i % 2 ? VERIFY : HUNT);
        length = round == 0 ? 5 + $urandom_range(11) : 4 + $urandom_range(4);
        #(length * 1000);
      end
    end
    reading = 1'b0;
    $display("  %s: %0d errors, %0d reads", section, section_errors, section_reads);

    // Change the state at random rates
    section = "random state changes";
    section_errors = 0;
    section_reads = 0;
    $display("  %0t ps: %s", $time, section);
    reading = 1'b1;
    for (int i = 0; i < 3000; i++) begin
      logic [1:0] state;
      state = 2'($urandom_range(2));
      if (state != lock_state) begin
        set_state(state);
      end
      repeat ($urandom_range(40)) @(posedge clk_rx);
    end
    reading = 1'b0;
    $display("  %s: %0d errors, %0d reads", section, section_errors, section_reads);

    // Assert rst_rx_n from every code just before a pclk edge, with its first
    // or second clk_rx edge 1 to 600 ps before a pclk edge, or at random
    section = "rst_rx_n from every code";
    section_errors = 0;
    section_reads = 0;
    $display("  %0t ps: %s, %0d resets", $time, section, resets);
    reading = 1'b1;
    rx_reset_pulse(5);
    for (int i = 0; i < resets; i++) begin
      int timing;
      ring_walk(i);
      codes[dut.state_ring]++;
      timing = (i / 5) % 4;
      if (timing == 0) begin
        @(posedge pclk);
        #(PERIOD_APB - real'(1 + 2 * (i / 20)));
      end else if (timing == 3) begin
        @(posedge clk_rx);
        #(real'($urandom_range(1100)));
      end else begin
        forever begin
          realtime reset_edge;
          @(posedge clk_rx);
          reset_edge = $realtime + real'(timing) * rx_period;
          if (pclk_edge_after(reset_edge) - reset_edge <= 600.0) break;
        end
        #1;
      end
      rx_reset_pulse(5);
    end
    reading = 1'b0;
    $display("  codes before the resets: 111 %0d, 110 %0d, 100 %0d, 011 %0d, 001 %0d",
             codes[7], codes[6], codes[4], codes[3], codes[1]);
    $display("  code moves 1 to 600 ps before a pclk edge %0d, moves of more than one bit %0d", close_moves, ring_jumps);
    $display("  %s: %0d errors, %0d reads", section, section_errors, section_reads);

    // Stop clk_rx before the assertion or 1 to 3 edges after it, through the
    // release, and restart it later
    section = "clk_rx stopped around rst_rx_n";
    section_errors = 0;
    section_reads = 0;
    $display("  %0t ps: %s", $time, section);
    reading = 1'b1;
    for (int i = 0; i < 24; i++) begin
      ring_walk(i);
      if (i % 4 == 0) begin
        clk_rx_running = 1'b0;
        #3000;
      end
      assert_rx_reset();
      if (i % 4 != 0) begin
        repeat (i % 4) @(posedge clk_rx);
        lock_state <= HUNT;
        #100;
        clk_rx_running = 1'b0;
      end
      #(real'(2000 + 500 * i));
      rst_rx_n = 1'b1;
      #(real'(3000 + 700 * i));
      clk_rx_running = 1'b1;
      @(posedge clk_rx);
      lock_state <= HUNT;
      repeat (3) @(posedge clk_rx);
      #(real'($urandom_range(900)));
      if (reset_rx_n !== 1'b1) begin
        fail("the clk_rx domain is still in reset four edges after the restart");
      end
      repeat (60) @(posedge clk_rx);
      set_state(VERIFY);
      set_state(LOCK);
      repeat (6) @(posedge pclk);
      if (dut.state_status !== LOCK) begin
        fail($sformatf("STATE %0d six pclk cycles after a lock that follows the restart", dut.state_status));
      end
    end
    reading = 1'b0;
    $display("  %s: %0d errors, %0d reads", section, section_errors, section_reads);

    // Assert presetn inside rst_rx_n, and release it first, last or together
    // with rst_rx_n
    section = "presetn during rst_rx_n";
    section_errors = 0;
    section_reads = 0;
    $display("  %0t ps: %s", $time, section);
    for (int i = 0; i < 6; i++) begin
      ring_walk(2 + i);
      repeat (3) @(posedge pclk);
      #(real'($urandom_range(9000)));
      assert_rx_reset();
      if (i % 3 != 2) begin
        #(real'($urandom_range(9000)));
      end
      presetn = 1'b0;
      @(posedge clk_rx);
      lock_state <= HUNT;
      repeat (4) @(posedge pclk);
      if (i % 3 == 0) begin
        #1 presetn = 1'b1;
        read_status_alone(value);
        repeat (2) @(posedge pclk);
        rst_rx_n = 1'b1;
      end else if (i % 3 == 1) begin
        rst_rx_n = 1'b1;
        repeat (5) @(posedge pclk);
        #1 presetn = 1'b1;
        read_status_alone(value);
      end else begin
        #1;
        rst_rx_n = 1'b1;
        presetn = 1'b1;
        read_status_alone(value);
      end
      if (value[1:0] !== HUNT) begin
        fail($sformatf("first STATUS %08h after presetn, the clk_rx domain in hunt", value));
      end
      $display("  release order %0d: first STATUS %08h", i % 3, value);
      repeat (60) @(posedge clk_rx);
      set_state(VERIFY);
      set_state(LOCK);
      repeat (6) @(posedge pclk);
      read_status_alone(value);
      if (value[1:0] !== LOCK) begin
        fail($sformatf("STATE %0d after the resets, the lock machine in lock", value[1:0]));
      end
    end
    $display("  %s: %0d errors, %0d reads", section, section_errors, section_reads);

    // Assert presetn in lock with three locks counted, and read STATUS and
    // LOCK_COUNT in the first access after it
    section = "first read after presetn";
    section_errors = 0;
    section_reads = 0;
    $display("  %0t ps: %s", $time, section);
    set_state(VERIFY);
    repeat (20) @(posedge clk_rx);
    set_state(LOCK);
    repeat (3) begin
      @(posedge clk_rx);
      lock_event <= 1'b1;
      @(posedge clk_rx);
      lock_event <= 1'b0;
    end
    repeat (10) @(posedge pclk);
    for (int i = 0; i < 2; i++) begin
      @(posedge pclk);
      #1 presetn = 1'b0;
      repeat (3) @(posedge pclk);
      #1 presetn = 1'b1;
      if (i == 0) begin
        read_status(value);
        apb_psel <= 1'b0;
        $display("  first STATUS after presetn: %08h", value);
        if (value !== {23'd0, fec_reading, 3'd0, rx_mode, 2'd0, LOCK}) begin
          fail($sformatf("first STATUS %08h after presetn, the domains hold lock, MODE %0b and READING %0b", value, rx_mode, fec_reading));
        end
      end else begin
        read_word(12'h044, value);
        apb_psel <= 1'b0;
        $display("  first LOCK_COUNT after presetn: %0d", value[15:0]);
        if (value !== 32'd3) begin
          fail($sformatf("first LOCK_COUNT %0d after presetn, the counter holds 3", value));
        end
      end
    end

    $display("  %s: %0d errors, %0d reads", section, section_errors, section_reads);

    // Assert presetn at random times while the state changes and STATUS is
    // read back to back
    section = "presetn at random times";
    section_errors = 0;
    section_reads = 0;
    $display("  %0t ps: %s", $time, section);
    for (int i = 0; i < 40; i++) begin
      reading = 1'b1;
      repeat ($urandom_range(30, 5)) begin
        logic [1:0] state;
        state = 2'($urandom_range(2));
        if (state != lock_state) begin
          set_state(state);
        end
        repeat ($urandom_range(20)) @(posedge clk_rx);
      end
      #(real'($urandom_range(9999)));
      presetn = 1'b0;
      #(real'($urandom_range(4, 1)) * PERIOD_APB);
      presetn = 1'b1;
    end
    reading = 1'b0;
    repeat (6) @(posedge pclk);
    $display("  %s: %0d errors, %0d reads", section, section_errors, section_reads);

    monitor = 1'b0;
    $display("  %0d reads", reads);
    if (errors == 0) begin
      $display("PASS");
    end else begin
      $error("status_tb: %0d errors", errors);
    end
    $finish;
  end

  initial begin
    #2_000_000_000;
    $error("status_tb: watchdog in section %s", section);
    $finish;
  end

endmodule
