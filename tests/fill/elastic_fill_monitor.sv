// Elastic buffer fill monitor

`timescale 1ps/1fs

module elastic_fill_monitor (
  input logic       clk_fec,
  input logic       reset_fec_n,
  input logic [6:0] write_pointer,
  input logic [6:0] read_pointer,
  input logic       read_now,
  input logic       underflow_event,
  input logic [5:0] fec_start
);

  localparam int DEPTH = 64;

  int least = DEPTH + 1;
  int most  = -1;
  int samples;
  int underflows;
  int start_seen = -1;

  // Take the fill after each read, while reading and while the upstream sends. The write
  // pointer belongs to clk_rx, but both pointers are read here as they stand, so the fill
  // is exact and not the one that either side sees through its synchronizer.
  always @(posedge clk_fec) begin
    int fill;
    if (reset_fec_n === 1'b1 && dharwad_dfr_tb.traffic_on) begin
      if (underflow_event === 1'b1) begin
        underflows++;
      end
      if (read_now === 1'b1) begin
        fill       = int'(7'(write_pointer - read_pointer - 7'd1));
        least      = (fill < least) ? fill : least;
        most       = (fill > most) ? fill : most;
        start_seen = fec_start;
        samples++;
      end
    end
  end

  final begin
    if (samples == 0) begin
      $display("FILL none: no clk_fec edge read the buffer while traffic ran");
    end else begin
      $display("FILL least %0d most %0d depth %0d start %0d margin to empty %0d margin to full %0d samples %0d underflows %0d",
               least, most, DEPTH, start_seen, least, DEPTH - most, samples, underflows);
    end
  end

endmodule

bind dfr_elastic elastic_fill_monitor u_fill_monitor (
  .clk_fec         (clk_fec),
  .reset_fec_n     (reset_fec_n),
  .write_pointer   (write_pointer),
  .read_pointer    (read_pointer),
  .read_now        (read_now),
  .underflow_event (underflow_event),
  .fec_start       (fec_start)
);
