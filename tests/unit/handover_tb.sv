// Configuration hand-over across a rate switch and presetn

`timescale 1ps / 10fs

module handover_tb;

  real period_a   = 941.18;
  real period_b   = 1142.86;
  real period_fec = 960.38;
  real period_p   = 10000.0;

  logic clk_a = 1'b0;
  logic clk_b = 1'b0;
  logic clk_fec = 1'b0;
  logic pclk = 1'b0;
  logic scan_clk = 1'b0;
  logic rate_sel = 1'b0;
  logic presetn = 1'b0;
  logic rst_rx_n = 1'b0;
  logic rst_fec_n = 1'b0;
  bit   fec_manual = 1'b0;

  logic        apb_psel = 1'b0;
  logic        apb_penable = 1'b0;
  logic        apb_pwrite = 1'b0;
  logic [11:0] apb_paddr = '0;
  logic [31:0] apb_pwdata = '0;
  logic [3:0]  apb_pstrb = '0;
  logic [31:0] apb_prdata;
  logic        apb_pready;
  logic        apb_pslverr;

  logic clk_rx;
  logic clk_fec_root;
  logic pclk_root;
  logic reset_rx_n;
  logic reset_fec_n;
  logic reset_apb_n;
  logic rx_mode;

  logic [13:0] rx_length;
  logic [5:0]  rx_training;
  logic [7:0]  rx_spacing;
  logic [31:0] rx_pattern;
  logic [5:0]  rx_hit;
  logic [3:0]  rx_misses;
  logic        rx_config_changed;
  logic        rx_lock_changed;
  logic [5:0]  fec_start;

  // Clocks, with clk_b and clk_fec offset from clk_a
  initial begin
    #(313.0);
    forever begin
      #(period_b / 2.0);
      clk_b = ~clk_b;
    end
  end

  initial begin
    forever begin
      #(period_a / 2.0);
      clk_a = ~clk_a;
    end
  end

  initial begin
    #(127.0);
    forever begin
      #(period_fec / 2.0);
      if (!fec_manual) begin
        clk_fec = ~clk_fec;
      end
    end
  end

  initial begin
    #(2100.0);
    forever begin
      #(period_p / 2.0);
      pclk = ~pclk;
    end
  end

  // Same clock and reset wiring as the block top
  dfr_clock_switch u_clock_switch (
    .clk_a     (clk_a),
    .clk_b     (clk_b),
    .scan_clk  (scan_clk),
    .rate_sel  (rate_sel),
    .test_mode (1'b0),
    .clk_rx    (clk_rx)
  );

  dfr_clock_mux u_root_fec (
    .clk_func  (clk_fec),
    .clk_test  (scan_clk),
    .test_mode (1'b0),
    .clk_out   (clk_fec_root)
  );

  dfr_clock_mux u_root_pclk (
    .clk_func  (pclk),
    .clk_test  (scan_clk),
    .test_mode (1'b0),
    .clk_out   (pclk_root)
  );

  dfr_reset_sync u_reset_rx (
    .clk        (clk_rx),
    .reset_in_n (rst_rx_n),
    .reset_n    (reset_rx_n)
  );

  dfr_reset_sync u_reset_fec (
    .clk        (clk_fec_root),
    .reset_in_n (rst_fec_n),
    .reset_n    (reset_fec_n)
  );

  dfr_reset_sync u_reset_apb (
    .clk        (pclk_root),
    .reset_in_n (presetn),
    .reset_n    (reset_apb_n)
  );

  dfr_sync u_rate_sync (
    .clk      (clk_rx),
    .reset_n  (1'b1),
    .async_in (rate_sel),
    .sync_out (rx_mode)
  );

  dfr_apb_regs u_apb_regs (
    .clk               (pclk_root),
    .reset_n           (reset_apb_n),
    .scan_en           (1'b0),
    .apb_psel          (apb_psel),
    .apb_penable       (apb_penable),
    .apb_pwrite        (apb_pwrite),
    .apb_paddr         (apb_paddr[11:2]),
    .apb_pwdata        (apb_pwdata),
    .apb_pstrb         (apb_pstrb),
    .apb_prdata        (apb_prdata),
    .apb_pready        (apb_pready),
    .apb_pslverr       (apb_pslverr),
    .clk_rx            (clk_rx),
    .reset_rx_n        (reset_rx_n),
    .rx_mode           (rx_mode),
    .rx_length         (rx_length),
    .rx_training       (rx_training),
    .rx_spacing        (rx_spacing),
    .rx_pattern        (rx_pattern),
    .rx_hit            (rx_hit),
    .rx_misses         (rx_misses),
    .rx_config_changed (rx_config_changed),
    .rx_lock_changed   (rx_lock_changed),
    .lock_state        (2'd0),
    .lock_event        (1'b0),
    .loss_event        (1'b0),
    .miss_event        (1'b0),
    .pilot_drop_event  (1'b0),
    .train_drop_event  (1'b0),
    .overflow_event    (1'b0),
    .clk_fec           (clk_fec_root),
    .reset_fec_n       (reset_fec_n),
    .fec_start         (fec_start),
    .underflow_event   (1'b0),
    .fec_reading       (1'b0)
  );

  // Probes
  logic        toggle;
  logic        shadow_clk;
  logic        start_fec_clk;
  logic [69:0] incoming_a;
  logic [69:0] incoming_b;
  logic [5:0]  start;
  logic [69:0] shadow_a;
  logic [69:0] shadow_b;

  assign toggle        = u_apb_regs.config_toggle;
  assign shadow_clk    = u_apb_regs.shadow_clk;
  assign start_fec_clk = u_apb_regs.start_fec_clk;
  assign incoming_a    = u_apb_regs.incoming[0];
  assign incoming_b    = u_apb_regs.incoming[1];
  assign start         = u_apb_regs.start;
  assign shadow_a      = u_apb_regs.shadow[0];
  assign shadow_b      = u_apb_regs.shadow[1];

  // Hand-over timing record. The distance of each load edge from the nearest
  // change of its source fields is kept; a small one is a collision.
  realtime toggle_time = 0;
  realtime field_time = -1.0e9;
  realtime start_time = -1.0e9;
  bit      rx_pending = 1'b0;
  bit      fec_pending = 1'b0;
  realtime rx_latency = 0;
  realtime fec_latency = 0;
  realtime rx_latency_max = 0;
  realtime fec_latency_max = 0;
  realtime rx_margin_min = 1.0e9;
  realtime fec_margin_min = 1.0e9;
  realtime rx_load_time = -1.0e9;
  realtime fec_load_time = -1.0e9;
  int      rx_collisions = 0;
  int      fec_collisions = 0;
  bit      verbose = 1'b0;
  real     window = 150.0;
  int      trial_number = 0;

  always @(toggle) begin
    toggle_time = $realtime;
    rx_pending  = 1'b1;
    fec_pending = 1'b1;
    if (verbose) $display("%10.2f ps  toggle -> %0d", $realtime, toggle);
  end

  task automatic note_rx(input realtime distance);
    if (distance < rx_margin_min) rx_margin_min = distance;
    if (distance < window) begin
      rx_collisions++;
      $display("COLLISION trial %0d: clk_rx load %0.2f ps from a field change, %0.2f ps after the toggle",
               trial_number, distance, rx_load_time - toggle_time);
    end
  endtask

  task automatic note_fec(input realtime distance);
    if (distance < fec_margin_min) fec_margin_min = distance;
    if (distance < window) begin
      fec_collisions++;
      $display("COLLISION trial %0d: clk_fec load %0.2f ps from a START change, %0.2f ps after the toggle",
               trial_number, distance, fec_load_time - toggle_time);
    end
  endtask

  always @(incoming_a or incoming_b) begin
    field_time = $realtime;
    if (verbose) $display("%10.2f ps  source fields change", $realtime);
    note_rx($realtime - rx_load_time);
  end

  always @(start) begin
    start_time = $realtime;
    if (verbose) $display("%10.2f ps  START changes to %0d", $realtime, start);
    note_fec($realtime - fec_load_time);
  end

  always @(posedge shadow_clk) begin
    if (rx_pending) begin
      rx_pending   = 1'b0;
      rx_latency   = $realtime - toggle_time;
      rx_load_time = $realtime;
      if (rx_latency > rx_latency_max) rx_latency_max = rx_latency;
      if (verbose) $display("%10.2f ps  clk_rx load, %0.2f ps after the toggle", $realtime, rx_latency);
      note_rx($realtime - field_time);
    end
  end

  always @(posedge start_fec_clk) begin
    if (fec_pending) begin
      fec_pending   = 1'b0;
      fec_latency   = $realtime - toggle_time;
      fec_load_time = $realtime;
      if (fec_latency > fec_latency_max) fec_latency_max = fec_latency;
      if (verbose) $display("%10.2f ps  clk_fec load, %0.2f ps after the toggle", $realtime, fec_latency);
      note_fec($realtime - start_time);
    end
  end

  always @(shadow_a or shadow_b) begin
    if (verbose) $display("%10.2f ps  shadow A pattern %08h, B pattern %08h", $realtime, shadow_a[41:10], shadow_b[41:10]);
  end

  // Switch and synchronizer stages for the trace
  logic sw_active_a;
  logic sw_active_b;
  logic sw_enable_a;
  logic sw_enable_b;
  logic rx_first;
  logic rx_seen;
  logic rx_load;
  logic fec_first;
  logic fec_seen;
  logic fec_load;

  assign sw_active_a = u_clock_switch.active_a;
  assign sw_active_b = u_clock_switch.active_b;
  assign sw_enable_a = u_clock_switch.enable_a;
  assign sw_enable_b = u_clock_switch.enable_b;
  assign rx_first    = u_apb_regs.u_toggle_rx_sync.first_stage[0];
  assign rx_seen     = u_apb_regs.toggle_rx_seen;
  assign rx_load     = u_apb_regs.load_rx;
  assign fec_first   = u_apb_regs.u_toggle_fec_sync.first_stage[0];
  assign fec_seen    = u_apb_regs.toggle_fec_seen;
  assign fec_load    = u_apb_regs.load_fec;

  always @(sw_active_a or sw_active_b or sw_enable_a or sw_enable_b) begin
    if (verbose) $display("%10.2f ps  switch active_a %0d enable_a %0d active_b %0d enable_b %0d",
                          $realtime, sw_active_a, sw_enable_a, sw_active_b, sw_enable_b);
  end

  always @(rx_first or rx_seen or rx_load) begin
    if (verbose) $display("%10.2f ps  clk_rx sync first %0d seen %0d load_rx %0d", $realtime, rx_first, rx_seen, rx_load);
  end

  always @(fec_first or fec_seen or fec_load) begin
    if (verbose) $display("%10.2f ps  clk_fec sync first %0d seen %0d load_fec %0d", $realtime, fec_first, fec_seen, fec_load);
  end

  always @(posedge clk_fec) begin
    if (verbose) $display("%10.2f ps  clk_fec rises", $realtime);
  end

  always @(fec_start) begin
    if (verbose) $display("%10.2f ps  fec_start %0d", $realtime, fec_start);
  end

  // Track clk_rx gaps
  realtime rx_edge_last = 0;
  realtime rx_gap_max = 0;

  always @(posedge clk_rx) begin
    if (rx_edge_last > 0 && $realtime - rx_edge_last > rx_gap_max) rx_gap_max = $realtime - rx_edge_last;
    if (verbose) $display("%10.2f ps  clk_rx rises (mode %0d)", $realtime, rate_sel);
    rx_edge_last = $realtime;
  end

  always @(posedge pclk) begin
    if (verbose) $display("%10.2f ps  pclk rises, presetn %0d reset_apb_n %0d", $realtime, presetn, reset_apb_n);
  end

  // Write one register; the write ends at the third edge after the first
  task automatic apb_write(input logic [11:0] address, input logic [31:0] data);
    @(posedge pclk);
    #(1000.0);
    apb_psel    = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite  = 1'b1;
    apb_paddr   = address;
    apb_pwdata  = data;
    apb_pstrb   = 4'hF;
    @(posedge pclk);
    #(1000.0);
    apb_penable = 1'b1;
    do begin
      @(negedge pclk);
    end while (!apb_pready);
    @(posedge pclk);
    #(1000.0);
    apb_psel    = 1'b0;
    apb_penable = 1'b0;
  endtask

  // Flip rate_sel each time the side being entered takes its request, so
  // that every side passes a single pulse
  task automatic bounce(input int changes);
    for (int i = 0; i < changes; i++) begin
      if (rate_sel) begin
        @(posedge u_clock_switch.request_b);
      end else begin
        @(posedge u_clock_switch.request_a);
      end
      #(100.0);
      rate_sel = ~rate_sel;
      if (verbose) $display("%10.2f ps  rate_sel -> %0d", $realtime, rate_sel);
    end
  endtask

  // One trial. The toggle moves at the fourth pclk edge after the write's
  // first edge (P4). rate_sel changes lead ps before P4, presetn falls
  // reset_at ps after P4, and clk_fec stops at P4 + fec_stop and runs again
  // from P4 + fec_resume.
  task automatic trial(input logic [11:0] address, input logic [31:0] data, input real lead,
                       input int bounces, input real reset_at, input real fec_stop, input real fec_resume);
    realtime longest_before = rx_latency_max;
    if (trial_number == trace_trial) begin
      verbose = 1'b1;
      $display("TRACE trial %0d, lead %0.2f ps, resume %0.2f ps", trial_number, lead, fec_resume);
    end
    fork
      apb_write(address, data);
      begin
        if (lead < 1.0e5) begin
          @(posedge pclk);
          #(4.0 * period_p - lead);
          rate_sel = ~rate_sel;
          if (verbose) $display("%10.2f ps  rate_sel -> %0d", $realtime, rate_sel);
          if (bounces > 0) bounce(bounces);
        end
      end
      begin
        if (reset_at > 0.0) begin
          @(posedge pclk);
          #(4.0 * period_p + reset_at);
          presetn = 1'b0;
          if (verbose) $display("%10.2f ps  presetn -> 0", $realtime);
          #(40000.0);
          presetn = 1'b1;
          if (verbose) $display("%10.2f ps  presetn -> 1", $realtime);
        end
      end
      begin
        if (fec_resume > 0.0) begin
          @(posedge pclk);
          #(4.0 * period_p + fec_stop);
          fec_manual = 1'b1;
          clk_fec = 1'b0;
          #(fec_resume - fec_stop);
          repeat (12) begin
            clk_fec = 1'b1;
            #(period_fec / 2.0);
            clk_fec = 1'b0;
            #(period_fec / 2.0);
          end
          fec_manual = 1'b0;
        end
      end
    join
    #(150000.0);
    if (rx_latency_max > longest_before) $display("LONGEST trial %0d lead %0.2f ps: toggle to clk_rx load %0.2f ps", trial_number, lead, rx_latency_max);
    if (trial_number == trace_trial) verbose = 1'b0;
    trial_number++;
  endtask

  real lead;
  real step = 37.0;
  int  trace_trial = -1;
  int  bounces;
  int  trials;
  string scenario;

  initial begin
    if (!$value$plusargs("scenario=%s", scenario)) scenario = "single";
    if ($test$plusargs("verbose")) verbose = 1'b1;
    void'($value$plusargs("step=%f", step));
    void'($value$plusargs("trace_trial=%d", trace_trial));

    // Start with every reset held while the clocks settle
    #(60000.0);
    rst_rx_n  = 1'b1;
    rst_fec_n = 1'b1;
    presetn   = 1'b1;
    #(100000.0);
    rx_latency_max  = 0;
    fec_latency_max = 0;
    rx_margin_min   = 1.0e9;
    fec_margin_min  = 1.0e9;
    rx_gap_max      = 0;
    trials = 0;

    if (scenario == "single" || scenario == "double" || scenario == "triple") begin
      bounces = scenario == "single" ? 0 : scenario == "double" ? 1 : 2;
      $display("scenario %s: write to A_PATTERN, rate_sel changes %0d times, presetn 3 ns into the cycle after the toggle",
               scenario, bounces + 1);
      lead = -2000.0;
      while (lead < 8000.0) begin
        trial(12'h018, 32'hFFFF_FFFF ^ (trials * 32'h0101_0101), lead, bounces, 3000.0, 0.0, -1.0);
        trials++;
        lead += step;
      end
    end else if (scenario == "fec") begin
      $display("scenario fec: write to BUFFER, clk_fec stopped after the toggle, presetn 3 ns into the next cycle");
      lead = 6000.0;
      while (lead < 9500.0) begin
        trial(12'h004, 32'h0000_0030 - (trials % 16), 1.0e6, 0, 3000.0, -300.0, lead);
        trials++;
        lead += 53.0;
      end
    end else if (scenario == "skew") begin
      // Model a reset net whose assertion reaches the toggle flop before a pclk
      // edge and the byte 3 gate of A_PATTERN just after it
      verbose = 1'b1;
      trial(12'h018, 32'h1122_3344, 1.0e6, 0, 0.0, 0.0, -1.0);
      trial(12'h018, 32'h5566_7788, 1.0e6, 0, 0.0, 0.0, -1.0);
      @(posedge pclk);
      #(period_p - 20.0);
      force u_apb_regs.g_mode[0].g_byte[3].u_gate_pattern.enable = 1'b0;
      presetn = 1'b0;
      $display("%10.2f ps  presetn -> 0, byte 3 gate of A_PATTERN held off for this edge", $realtime);
      // The late reset arrives after the edge and holds the gate enabled, as load does
      #(120.0);
      force u_apb_regs.g_mode[0].g_byte[3].u_gate_pattern.enable = 1'b1;
      #(40000.0);
      $display("%10.2f ps  during presetn: shadow A pattern %08h, source A pattern %08h", $realtime, shadow_a[41:10], incoming_a[41:10]);
      presetn = 1'b1;
      release u_apb_regs.g_mode[0].g_byte[3].u_gate_pattern.enable;
      #(60000.0);
      $display("%10.2f ps  after presetn: shadow A pattern %08h, source A pattern %08h", $realtime, shadow_a[41:10], incoming_a[41:10]);
      trials = 2;
    end else if (scenario == "trace") begin
      verbose = 1'b1;
      if (!$value$plusargs("lead=%f", lead)) lead = 2400.0;
      if (!$value$plusargs("bounces=%d", bounces)) bounces = 0;
      trial(12'h018, 32'hFFFF_FFFF, lead, bounces, 3000.0, 0.0, -1.0);
      trials = 1;
    end

    $display("RESULT %s trials %0d", scenario, trials);
    $display("RESULT clk_rx longest gap between rising edges %0.2f ps", rx_gap_max);
    $display("RESULT toggle to clk_rx load longest %0.2f ps, smallest margin to the next field change %0.2f ps, collisions %0d",
             rx_latency_max, rx_margin_min, rx_collisions);
    $display("RESULT toggle to clk_fec load longest %0.2f ps, smallest margin to the next START change %0.2f ps, collisions %0d",
             fec_latency_max, fec_margin_min, fec_collisions);
    $finish;
  end

endmodule
