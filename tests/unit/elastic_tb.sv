// Elastic buffer unit bench

`timescale 1ps / 1ps

module elastic_tb;

  localparam real PERIOD_RX  = 941.18;
  localparam real PERIOD_FEC = 960.38;

  // Writer modes
  localparam int IDLE   = 0;
  localparam int STREAM = 1;
  localparam int FULL   = 2;

  logic         clk_rx = 1'b0;
  wire          clk_fec;
  logic         clk_fec_even = 1'b0;
  wire          clk_fec_divided;
  logic         run_fec = 1'b1;
  bit           divided = 1'b0;
  real          divider_delay = 0.0;
  logic         rst_rx_n = 1'b1;
  logic         rst_fec_n = 1'b1;
  logic         scan_en = 1'b0;
  logic [511:0] pack_data = '0;
  logic         pack_valid = 1'b0;
  logic         pack_stop = 1'b0;
  logic [5:0]   fec_start = 6'd16;
  logic         overflow_event;
  logic         underflow_event;
  logic         fec_reading;
  logic [511:0] read_data;
  logic         read_valid;
  logic [511:0] fec_data;
  logic         fec_valid;
  logic         buffer_reset_rx_n;
  logic         buffer_reset_fec_n;

  int  seed = 1;
  int  errors = 0;
  int  writer_mode = IDLE;
  int  stop_request = 0;
  int  sequence_number = 1;
  int  cycle_rx = 0;

  // Scoreboard
  int  epoch = 0;
  int  epoch_of [int];
  int  first_of_epoch [int];
  int  next_of [int];
  int  last_accepted = 0;
  int  last_output = 0;
  int  last_output_epoch = -1;
  bit  break_seen = 1'b0;
  bit  steady = 1'b0;
  bit  output_started = 1'b0;
  int  outputs = 0;
  int  gaps = 0;
  int  overflows = 0;
  int  underflows = 0;
  int  flushes = 0;
  int  resets_checked = 0;

  dfr_reset_sync u_reset_buffer_rx (
    .clk        (clk_rx),
    .reset_in_n (rst_rx_n & rst_fec_n),
    .reset_n    (buffer_reset_rx_n)
  );

  dfr_reset_sync u_reset_buffer_fec (
    .clk        (clk_fec),
    .reset_in_n (rst_rx_n & rst_fec_n),
    .reset_n    (buffer_reset_fec_n)
  );

  dfr_elastic dut (
    .clk_rx          (clk_rx),
    .reset_rx_n      (buffer_reset_rx_n),
    .scan_en         (scan_en),
    .pack_data       (pack_data),
    .pack_valid      (pack_valid),
    .pack_stop       (pack_stop),
    .overflow_event  (overflow_event),
    .clk_fec         (clk_fec),
    .reset_fec_n     (buffer_reset_fec_n),
    .fec_start       (fec_start),
    .read_data       (read_data),
    .read_valid      (read_valid),
    .underflow_event (underflow_event),
    .fec_reading     (fec_reading)
  );

  dfr_egress u_egress (
    .clk        (clk_fec),
    .reset_n    (buffer_reset_fec_n),
    .scan_en    (scan_en),
    .read_data  (read_data),
    .read_valid (read_valid),
    .fec_data   (fec_data),
    .fec_valid  (fec_valid)
  );

  function automatic logic [511:0] word_of(input int number);
    logic [511:0] word;
    for (int k = 0; k < 8; k++) begin
      word[64*k +: 64] = {number[31:0], ~number[31:0] ^ k};
    end
    return word;
  endfunction

  // Clocks; clk_fec can be stopped
  initial begin
    forever #(PERIOD_RX / 2.0) clk_rx = ~clk_rx;
  end

  // Assert the resets at 1 ps, so that their asynchronous clears see an edge
  initial begin
    #1;
    rst_rx_n = 1'b0;
    rst_fec_n = 1'b0;
  end

  // With +divided, clk_fec comes from the FEC neighbour's divider, which removes one
  // pulse in 50 from a copy of clk_rx at a random phase. Otherwise it runs free at 49/50
  // of the rate. Both leave out whole pulses while run_fec is low.
  dfr_fec_divider u_fec_divider (
    .clk_a    (clk_rx),
    .clk_b    (1'b0),
    .delay_a  (divider_delay),
    .delay_b  (0.0),
    .select_b (1'b0),
    .enable   (run_fec),
    .clk_fec  (clk_fec_divided)
  );

  assign clk_fec = divided ? clk_fec_divided : clk_fec_even;

  initial begin
    real offset;
    offset = real'($urandom_range(900)) + 0.5;
    divider_delay = offset;
    divided = $test$plusargs("divided");
    if (divided) begin
      $display("elastic_tb: clk_fec from the divider, clk_rx copy delayed %0.1f ps", offset);
    end
    #(offset);
    forever begin
      #(PERIOD_FEC / 2.0);
      clk_fec_even = ~clk_fec_even & run_fec;
    end
  end

  // Writer: 49 words in 50 cycles, every cycle, or none
  always @(posedge clk_rx) begin
    cycle_rx <= cycle_rx + 1;
    pack_stop <= 1'b0;
    pack_valid <= 1'b0;
    if (writer_mode == STREAM && cycle_rx % 50 != 0 || writer_mode == FULL) begin
      pack_valid <= 1'b1;
      pack_data <= word_of(sequence_number);
      sequence_number <= sequence_number + 1;
    end
    if (stop_request != 0) begin
      pack_stop <= 1'b1;
      // 1: stop right after a word, so that the pointer moves at the last
      // edge before the stop; 2: stop with a word, which is not written
      if (stop_request == 1) begin
        pack_valid <= 1'b0;
      end
      stop_request <= 0;
    end
  end

  // Accepted words and epochs, seen after each clk_rx edge
  always @(negedge clk_rx) begin
    if (dut.accept) begin
      int number;
      number = int'(pack_data[63:32]);
      if (!epoch_of.exists(last_accepted) || epoch_of[last_accepted] != epoch) begin
        first_of_epoch[epoch] = number;
      end else begin
        next_of[last_accepted] = number;
      end
      epoch_of[number] = epoch;
      last_accepted = number;
    end
    if (overflow_event) begin
      overflows++;
    end
  end

  // A new epoch starts when writing resumes after a flush or a reset
  always @(posedge dut.writing or posedge buffer_reset_rx_n) begin
    epoch++;
  end

  // Output checks
  always @(negedge clk_fec) begin
    if (!buffer_reset_fec_n) begin
      break_seen = 1'b1;
    end
    if (underflow_event) begin
      underflows++;
    end
    if (fec_valid) begin
      int number;
      number = int'(fec_data[63:32]);
      outputs++;
      if (fec_data != word_of(number)) begin
        errors++;
        $display("FAIL %0t: corrupt word %0d", $time, number);
      end else if (!epoch_of.exists(number)) begin
        errors++;
        $display("FAIL %0t: word %0d was never written", $time, number);
      end else if (break_seen) begin
        if (epoch_of[number] <= last_output_epoch || first_of_epoch[epoch_of[number]] != number) begin
          errors++;
          $display("FAIL %0t: word %0d after a flush or reset, expected the first of a new epoch", $time, number);
        end
      end else if (last_output_epoch >= 0 && (!next_of.exists(last_output) || next_of[last_output] != number)) begin
        errors++;
        $display("FAIL %0t: word %0d follows %0d", $time, number, last_output);
      end
      last_output = number;
      last_output_epoch = epoch_of.exists(number) ? epoch_of[number] : last_output_epoch;
      break_seen = 1'b0;
      output_started = 1'b1;
    end else if (steady && output_started) begin
      gaps++;
      errors++;
      $display("FAIL %0t: gap in fec_valid", $time);
    end
    if (dut.copy_pointer) begin
      if (dut.write_pointer_seen != dut.write_pointer) begin
        errors++;
        $display("FAIL %0t: flush copies write pointer %0d, the write side holds %0d", $time, dut.write_pointer_seen, dut.write_pointer);
      end
      break_seen = 1'b1;
      output_started = 1'b0;
      flushes++;
    end
  end

  // fec_valid must fall as soon as either reset is asserted
  always @(negedge rst_rx_n or negedge rst_fec_n) begin
    #1;
    if (fec_valid) begin
      errors++;
      $display("FAIL %0t: fec_valid high in reset", $time);
    end
    resets_checked++;
  end

  task automatic wait_rx(input int cycles);
    repeat (cycles) @(posedge clk_rx);
  endtask

  task automatic flush(input int kind);
    wait_rx($urandom_range(7));
    steady = 1'b0;
    stop_request = kind;
    wait_rx(40);
  endtask

  task automatic settle();
    steady = 1'b0;
    wait (fec_valid);
    wait_rx(100);
    steady = 1'b1;
  endtask

  initial begin
    if ($value$plusargs("seed=%d", seed)) begin
      void'($urandom(seed));
    end
    $display("elastic_tb: seed %0d", seed);

    wait_rx(5);
    rst_rx_n = 1'b1;
    rst_fec_n = 1'b1;
    wait_rx(5);

    // Normal streaming at 49/50
    writer_mode = STREAM;
    settle();
    wait_rx(3000);
    $display("  streaming: %0d words out, fill %0d", outputs, dut.write_pointer - dut.read_pointer_seen);

    // Flushes of each kind at random phases
    for (int i = 0; i < 12; i++) begin
      flush(1 + i % 2);
      settle();
      wait_rx(200 + $urandom_range(300));
    end
    $display("  flushes: %0d done, %0d words out", flushes, outputs);

    // A second stop while the first flush runs starts no second flush
    steady = 1'b0;
    begin
      int count_at_start;
      count_at_start = flushes;
      stop_request = 1;
      wait_rx(3);
      stop_request = 1;
      wait_rx(60);
      if (flushes != count_at_start + 1) begin
        errors++;
        $display("FAIL: %0d flushes for two stops", flushes - count_at_start);
      end
    end
    settle();
    wait_rx(300);
    $display("  stop during a flush: one flush");

    // Underflow: the writer starves, then resumes
    begin
      int count_at_start;
      count_at_start = underflows;
      steady = 1'b0;
      writer_mode = IDLE;
      wait_rx(200);
      if (underflows != count_at_start + 1 || fec_reading) begin
        errors++;
        $display("FAIL: underflow counted %0d times, reading %0b", underflows - count_at_start, fec_reading);
      end
      writer_mode = STREAM;
      settle();
      wait_rx(300);
    end
    $display("  underflow: counted once, reading again");

    // Overflow: clk_fec stops while the writer streams
    begin
      int before_overflows;
      int before_flushes;
      before_overflows = overflows;
      before_flushes = flushes;
      steady = 1'b0;
      run_fec = 1'b0;
      wait_rx(120);
      run_fec = 1'b1;
      wait_rx(60);
      if (overflows != before_overflows + 1 || flushes != before_flushes + 1) begin
        errors++;
        $display("FAIL: overflow counted %0d times, %0d flushes", overflows - before_overflows, flushes - before_flushes);
      end
      settle();
      wait_rx(300);
    end
    $display("  overflow: counted once, flushed, streaming again");

    // Each reset alone in mid-traffic, with the toggles at 1 and at 0
    for (int i = 0; i < 4; i++) begin
      if (i % 2 == 0 && dut.request == 1'b0) begin
        flush(1);
        settle();
        wait_rx(200);
      end
      $display("  reset of %0s with the toggles at %0b", i < 2 ? "rst_rx_n" : "rst_fec_n", dut.request);
      steady = 1'b0;
      wait_rx($urandom_range(50));
      #($urandom_range(900));
      if (i < 2) begin
        rst_rx_n = 1'b0;
      end else begin
        rst_fec_n = 1'b0;
      end
      wait_rx(10 + $urandom_range(10));
      #($urandom_range(900));
      rst_rx_n = 1'b1;
      rst_fec_n = 1'b1;
      settle();
      wait_rx(400);
    end

    // Another start threshold
    fec_start = 6'd40;
    flush(2);
    settle();
    wait_rx(500);
    $display("  START of 40, fill %0d", dut.write_pointer - dut.read_pointer_seen);

    $display("  %0d words out, %0d flushes, %0d overflows, %0d underflows, %0d resets", outputs, flushes, overflows, underflows, resets_checked);
    if (errors == 0 && outputs > 5000) begin
      $display("PASS");
    end else begin
      $error("elastic_tb: %0d errors, %0d words", errors, outputs);
    end
    $finish;
  end

  initial begin
    #100_000_000;
    $error("elastic_tb: watchdog");
    $finish;
  end

endmodule
