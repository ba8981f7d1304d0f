// FEC clock divider

`timescale 1ps/1fs

module dfr_fec_divider (
  input  logic clk_a,
  input  logic clk_b,
  input  var real delay_a,
  input  var real delay_b,
  input  logic select_b,
  input  logic enable,
  output logic clk_fec
);

  logic source_a = 1'b0;
  logic source_b = 1'b0;
  logic active_b;
  int   pulse;

  // Copy each PLL at the phase of the FEC neighbour
  always @(clk_a) begin
    source_a <= #(delay_a) clk_a;
  end

  always @(clk_b) begin
    source_b <= #(delay_b) clk_b;
  end

  // Pass 49 source pulses in 50, each whole. The source changes only at a rising edge of
  // the old one, with clk_fec low since its last falling edge, and the first pulse of the
  // new source then starts at its next rising edge, so no phase is shorter than half a
  // source period.
  initial begin
    clk_fec  = 1'b0;
    pulse    = 0;
    active_b = select_b;
    forever begin
      if (active_b) begin
        @(posedge source_b);
      end else begin
        @(posedge source_a);
      end
      if (select_b !== active_b) begin
        active_b = select_b;
        pulse    = 0;
        continue;
      end
      pulse = (pulse + 1) % 50;
      if (pulse == 0 || enable !== 1'b1) begin
        continue;
      end
      clk_fec = 1'b1;
      if (active_b) begin
        @(negedge source_b);
      end else begin
        @(negedge source_a);
      end
      clk_fec = 1'b0;
    end
  end

endmodule
