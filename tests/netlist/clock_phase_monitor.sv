// clk_rx phase monitor

`timescale 1ps / 1fs

module clock_phase_monitor #(
  parameter int LEAST_PHASES = 1000
) (
  input logic clk
);

  // The bench's clk_a phases round to its 1 fs precision, so a phase is short only when it
  // falls below half the clk_a period by more than 1 fs
  localparam real PRECISION_PS = 0.001;

  // Between the half periods of clk_a and clk_b (470.6 or 427.8, and 571.4 ps)
  localparam real RATE_BOUNDARY_PS = 520.0;

  logic    last_level;
  bit      running;
  int      phases;
  int      high_phases_a;
  int      high_phases_b;
  int      failures;
  realtime first_edge;
  realtime last_edge;
  realtime shortest_high;
  realtime shortest_low;
  realtime longest_low;
  real     shortest_ps;

  // Take half the clk_a period of the bench's +period_ns, the standard grade without it
  initial begin
    real period_ns;
    period_ns = 1.0e3 / 1062.5;
    void'($value$plusargs("period_ns=%f", period_ns));
    shortest_ps = period_ns * 500.0;

    last_level    = 1'bx;
    running       = 0;
    phases        = 0;
    high_phases_a = 0;
    high_phases_b = 0;
    failures      = 0;
    first_edge    = 0.0;
    last_edge     = 0.0;
    shortest_high = 1.0e12;
    shortest_low  = 1.0e12;
    longest_low   = 0.0;
  end

  // Report one failure, the first ten in full
  function automatic void fail(string text);
    failures++;
    if (failures <= 10) begin
      $error("clock_phase_monitor: FAIL at %0.3f ps: %s", $realtime, text);
    end
  endfunction

  // Measure each phase between two known edges, from the first known edge on
  always @(clk) begin
    realtime phase;
    if ($isunknown(clk)) begin
      if (running) begin
        fail("clk_rx is unknown");
      end
    end else if (last_level === ~clk) begin
      if (running) begin
        phase = $realtime - last_edge;
        phases++;
        if (last_level) begin
          if (phase < shortest_high) begin
            shortest_high = phase;
          end
          if (phase < RATE_BOUNDARY_PS) begin
            high_phases_a++;
          end else begin
            high_phases_b++;
          end
        end else begin
          if (phase < shortest_low) begin
            shortest_low = phase;
          end
          if (phase > longest_low) begin
            longest_low = phase;
          end
        end
        if (phase < shortest_ps - PRECISION_PS) begin
          fail($sformatf("%s phase of %0.3f ps", last_level ? "high" : "low", phase));
        end
      end
      if (!running) begin
        first_edge = $realtime;
      end
      running   = 1;
      last_edge = $realtime;
    end
    last_level = clk;
  end

  // Print the summary
  final begin
    $display("clock_phase_monitor: %0d phases from the first known edge at %0.3f ps, %0d high phases at the clk_a rate and %0d at the clk_b rate",
             phases, first_edge, high_phases_a, high_phases_b);
    $display("clock_phase_monitor: shortest high %0.3f ps, shortest low %0.3f ps, longest low %0.3f ps, limit %0.3f ps",
             shortest_high, shortest_low, longest_low, shortest_ps);
    if (phases < LEAST_PHASES) begin
      fail($sformatf("only %0d phases of clk_rx seen", phases));
    end
    if (failures == 0) begin
      $display("clock_phase_monitor: PASS");
    end else begin
      $display("clock_phase_monitor: FAIL (%0d failures)", failures);
    end
  end

endmodule
