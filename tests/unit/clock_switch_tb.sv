// Clock switch unit bench

`timescale 1ps / 1ps

module clock_switch_tb;

  localparam real PERIOD_B    = 1142.86;
  localparam real PERIOD_SCAN = 10000.0;

  // Take clk_a at the standard grade, or at +period_a=PS
  // No phase of clk_rx may be shorter than half the clk_a period. The simulator
  // rounds each half period to its 1 ps step, so half a step is allowed.
  real  period_a = 941.18;
  real  shortest = 941.18 / 2.0 - 0.5;

  logic clk_a = 1'b0;
  logic clk_b = 1'b0;
  logic run_a = 1'b1;
  logic run_b = 1'b1;
  logic scan_clk = 1'b0;
  logic rate_sel = 1'b0;
  logic test_mode = 1'b0;
  logic clk_rx;

  bit   checking = 1'b0;
  int   errors = 0;
  int   rx_edges = 0;
  real  last_edge = 0.0;
  real  last_rise = 0.0;
  real  last_rise_before = 0.0;
  real  last_short = -1.0;
  int   seed = 1;

  dfr_clock_switch dut (
    .clk_a     (clk_a),
    .clk_b     (clk_b),
    .scan_clk  (scan_clk),
    .rate_sel  (rate_sel),
    .test_mode (test_mode),
    .clk_rx    (clk_rx)
  );

  // Source clocks, each from its own random phase
  initial begin
    if ($value$plusargs("period_a=%f", period_a)) begin
      shortest = period_a / 2.0 - 0.5;
    end
    #(real'($urandom_range(900)));
    forever #(period_a / 2.0) clk_a = ~clk_a & run_a;
  end

  initial begin
    #(real'($urandom_range(1100)));
    forever #(PERIOD_B / 2.0) clk_b = ~clk_b & run_b;
  end

  initial begin
    #(real'($urandom_range(9000)));
    forever #(PERIOD_SCAN / 2.0) scan_clk = ~scan_clk;
  end

  // Measure every phase of clk_rx
  always @(clk_rx) begin
    real phase;
    phase = $realtime - last_edge;
    if (last_edge > 0.0 && phase < shortest) begin
      last_short = $realtime;
      if (checking) begin
        errors++;
        $display("FAIL %0t ps: clk_rx %0s phase of %0.1f ps", $time, clk_rx ? "low" : "high", phase);
      end
    end
    last_edge = $realtime;
    if (clk_rx) begin
      last_rise_before = last_rise;
      last_rise = $realtime;
      rx_edges++;
    end
  end

  // Check that clk_rx runs at the given period after a switch settles
  task automatic expect_period(input real period, input string name);
    int edges_at_start;
    edges_at_start = rx_edges;
    repeat (40) @(posedge clk_rx);
    if (last_rise - last_rise_before < period - 2.0 || last_rise - last_rise_before > period + 2.0) begin
      errors++;
      $display("FAIL %0t ps: clk_rx period %0.1f ps, expected %s", $time, last_rise - last_rise_before, name);
    end else begin
      $display("  clk_rx runs from %s (%0.1f ps)", name, last_rise - last_rise_before);
    end
  endtask

  task automatic switch_to(input logic select);
    #(real'($urandom_range(5000)) + 0.37);
    rate_sel = select;
  endtask

  initial begin
    if ($value$plusargs("seed=%d", seed)) begin
      void'($urandom(seed));
    end
    $display("clock_switch_tb: seed %0d, clk_a %0.3f ps, shortest phase allowed %0.2f ps", seed, period_a, shortest);

    // Random start: allow the switch 20 cycles of clk_b to settle
    #(20 * PERIOD_B);
    if (last_short >= 0.0) begin
      $display("  power-up settled; last short phase at %0.1f ps", last_short);
    end else begin
      $display("  power-up settled; no short phase seen");
    end
    checking = 1'b1;
    expect_period(period_a, "clk_a");

    // A to B to A, several times
    for (int i = 0; i < 6; i++) begin
      switch_to(1'b1);
      expect_period(PERIOD_B, "clk_b");
      switch_to(1'b0);
      expect_period(period_a, "clk_a");
    end
    $display("  six A-B-A switches done");

    // Short pulses of rate_sel, from a few ps to a few cycles
    for (int i = 0; i < 200; i++) begin
      #(real'($urandom_range(3000)) + 0.61);
      rate_sel = ~rate_sel;
      #(real'($urandom_range(4000)) + 1.0);
      rate_sel = ~rate_sel;
    end
    expect_period(rate_sel ? PERIOD_B : period_a, rate_sel ? "clk_b" : "clk_a");
    $display("  200 short select pulses done");

    // Test mode with both PLL clocks stopped, as in shift
    run_a = 1'b0;
    run_b = 1'b0;
    #(2 * PERIOD_SCAN);
    test_mode = 1'b1;
    #(6 * PERIOD_SCAN);
    expect_period(PERIOD_SCAN, "scan_clk");
    test_mode = 1'b0;
    #(6 * PERIOD_SCAN);
    run_a = 1'b1;
    run_b = 1'b1;
    #(20 * PERIOD_B);
    expect_period(rate_sel ? PERIOD_B : period_a, rate_sel ? "clk_b" : "clk_a");
    $display("  test mode in and out done");

    if (errors == 0) begin
      $display("PASS");
    end else begin
      $error("clock_switch_tb: %0d errors", errors);
    end
    $finish;
  end

  // Watchdog
  initial begin
    #50_000_000;
    $error("clock_switch_tb: watchdog");
    $finish;
  end

endmodule
