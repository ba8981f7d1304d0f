// Rate switch timeline

`timescale 1ps / 1fs

module switch_timeline #(
  parameter int SWITCHES = 2
) (
  input logic rate_sel,
  input logic clk_rx,
  input logic locked,
  input logic fec_valid
);

  // Between the half periods of clk_a and clk_b (470.6 and 571.4 ps)
  localparam real RATE_BOUNDARY_PS = 520.0;

  int      switches;
  int      complete;
  bit      new_rate_b;
  bit      clock_seen;
  bit      lock_left;
  bit      lock_seen;
  bit      output_left;
  bit      output_seen;
  realtime change_time;
  realtime rise_time;

  initial begin
    switches = 0;
    complete = 0;
  end

  // Start a timeline at each change of rate_sel
  always @(rate_sel) begin
    if (!$isunknown(rate_sel) && $realtime > 0) begin
      switches++;
      new_rate_b  = rate_sel;
      change_time = $realtime;
      clock_seen  = 0;
      lock_left   = locked !== 1'b1;
      lock_seen   = 0;
      output_left = fec_valid !== 1'b1;
      output_seen = 0;
      $display("switch_timeline: %0.3f ns: rate_sel set to %0d", change_time / 1000.0, rate_sel);
    end
  end

  // Note the first high phase of clk_rx at the new rate
  always @(posedge clk_rx) begin
    rise_time = $realtime;
  end
  always @(negedge clk_rx) begin
    if (switches > 0 && !clock_seen && rise_time > change_time &&
        (($realtime - rise_time) > RATE_BOUNDARY_PS) == new_rate_b) begin
      clock_seen = 1;
      $display("switch_timeline: %0.3f ns after the change: clk_rx runs from the new source",
               (rise_time - change_time) / 1000.0);
    end
  end

  // Note the lock machine's return to lock, and the first output word, each after it has left
  always @(locked) begin
    if (switches > 0 && locked === 1'b0) begin
      lock_left = 1;
    end else if (switches > 0 && locked === 1'b1 && lock_left && !lock_seen) begin
      lock_seen = 1;
      $display("switch_timeline: %0.3f ns after the change: locked", ($realtime - change_time) / 1000.0);
    end
  end
  always @(fec_valid) begin
    if (switches > 0 && fec_valid === 1'b0) begin
      output_left = 1;
    end else if (switches > 0 && fec_valid === 1'b1 && output_left && !output_seen) begin
      output_seen = 1;
      complete++;
      $display("switch_timeline: %0.3f ns after the change: first FEC word", ($realtime - change_time) / 1000.0);
    end
  end

  // Require every switch to reach its first output word
  final begin
    if (switches == SWITCHES && complete == SWITCHES) begin
      $display("switch_timeline: PASS, %0d switches timed", switches);
    end else begin
      $display("switch_timeline: FAIL, %0d switches seen and %0d timed to their first FEC word, %0d expected",
               switches, complete, SWITCHES);
    end
  end

endmodule
