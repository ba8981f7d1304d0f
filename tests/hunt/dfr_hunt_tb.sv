// Hunt testbench at fewer correlators

`timescale 1ps/1fs

module dfr_hunt_tb #(
  parameter int HUNT_OFFSETS = 8
);

  import dfr_model_pkg::*;

  localparam real CLK_A_PERIOD   = 1.0e6 / 1062.5;
  localparam real CLK_B_PERIOD   = 1.0e6 / 875.0;
  localparam real CLK_FEC_PERIOD = 1.0e6 / 1041.25;
  localparam real PCLK_PERIOD    = 10000.0;

  // Lock must be seen within this many cycles of the model, through the pipeline, the
  // STATUS synchronizer and one polling read
  localparam int LOCK_LAG = 160;

  logic [511:0] rx_data;
  logic         rx_valid;
  wire  [511:0] fec_data;
  wire          fec_valid;
  wire          est_pilot_valid;
  wire  [31:0]  est_pilot_data;
  wire          est_pilot_pair;
  wire  [12:0]  est_pilot_index;
  wire          est_train_valid;
  wire          est_train_first;
  wire  [127:0] est_train_data;
  logic         apb_psel;
  logic         apb_penable;
  logic         apb_pwrite;
  logic [11:0]  apb_paddr;
  logic [31:0]  apb_pwdata;
  wire  [31:0]  apb_prdata;
  wire          apb_pready;
  wire          apb_pslverr;
  logic         clk_a;
  logic         clk_b;
  logic         clk_fec;
  logic         pclk;
  logic         rst_rx_n;
  logic         rst_fec_n;
  logic         presetn;
  wire  [15:0]  scan_out;

  dharwad_dfr #(
    .HUNT_OFFSETS (HUNT_OFFSETS)
  ) dut (
    .rx_data         (rx_data),
    .rx_valid        (rx_valid),
    .fec_data        (fec_data),
    .fec_valid       (fec_valid),
    .est_pilot_valid (est_pilot_valid),
    .est_pilot_ready (1'b1),
    .est_pilot_data  (est_pilot_data),
    .est_pilot_pair  (est_pilot_pair),
    .est_pilot_index (est_pilot_index),
    .est_train_valid (est_train_valid),
    .est_train_ready (1'b1),
    .est_train_first (est_train_first),
    .est_train_data  (est_train_data),
    .apb_psel        (apb_psel),
    .apb_penable     (apb_penable),
    .apb_pwrite      (apb_pwrite),
    .apb_paddr       (apb_paddr),
    .apb_pwdata      (apb_pwdata),
    .apb_pstrb       (4'hF),
    .apb_pprot       (3'b000),
    .apb_prdata      (apb_prdata),
    .apb_pready      (apb_pready),
    .apb_pslverr     (apb_pslverr),
    .clk_a           (clk_a),
    .clk_b           (clk_b),
    .clk_fec         (clk_fec),
    .pclk            (pclk),
    .scan_clk        (1'b0),
    .rst_rx_n        (rst_rx_n),
    .rst_fec_n       (rst_fec_n),
    .presetn         (presetn),
    .rate_sel        (1'b0),
    .test_mode       (1'b0),
    .scan_en         (1'b0),
    .scan_in         (16'h0000),
    .scan_out        (scan_out)
  );

  dfr_model  model;
  dfr_framer framer;
  int        failures;
  int        length;
  bit        before_wrap;

  // Upstream control
  bit        traffic_on;
  bit        assert_request;
  bit        release_request;
  int        ignore;
  int        distance;
  bit        rephase_request;
  longint    cycles;
  longint    first_cycle;
  event      rx_tick;

  initial begin
    clk_a = 1'b0;
    forever #(CLK_A_PERIOD / 2.0) clk_a = ~clk_a;
  end

  initial begin
    clk_b = 1'b0;
    forever #(CLK_B_PERIOD / 2.0) clk_b = ~clk_b;
  end

  initial begin
    clk_fec = 1'b0;
    forever #(CLK_FEC_PERIOD / 2.0) clk_fec = ~clk_fec;
  end

  initial begin
    pclk = 1'b0;
    #(PCLK_PERIOD / 5.0);
    forever #(PCLK_PERIOD / 2.0) pclk = ~pclk;
  end

  // Upstream words on the falling edge of clk_a
  initial begin
    bit         taken;
    bit [511:0] word;
    forever begin
      @(negedge clk_a);
      cycles++;
      if (assert_request) begin
        assert_request = 0;
        rst_rx_n       = 1'b0;
        model.reset_rx();
      end else if (release_request) begin
        release_request = 0;
        rst_rx_n        = 1'b1;
        ignore          = 2;
      end
      taken = (rst_rx_n === 1'b1) && ignore == 0;
      if (ignore > 0) begin
        ignore--;
      end
      if (traffic_on) begin
        if (taken && rephase_request) begin
          framer.rephase(distance);
          rephase_request = 0;
          first_cycle     = cycles;
        end
        word     = framer.next_word();
        rx_data  = word;
        rx_valid = 1'b1;
        if (taken) begin
          model.push_word(word);
        end
      end else begin
        rx_valid = 1'b0;
      end
      -> rx_tick;
    end
  end

  task automatic fail(string text);
    $display("ERROR %0t ps: %s", $realtime, text);
    failures++;
  endtask

  task automatic apb_access(input bit write, input bit [11:0] address, input bit [31:0] data,
                            output bit [31:0] value);
    @(negedge pclk);
    apb_psel    = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite  = write;
    apb_paddr   = address;
    apb_pwdata  = data;
    @(negedge pclk);
    apb_penable = 1'b1;
    forever begin
      #1;
      if (apb_pready === 1'b1) begin
        break;
      end
      @(negedge pclk);
    end
    value = apb_prdata;
    if (apb_pslverr !== 1'b0) begin
      fail($sformatf("APB access to 0x%03h gave apb_pslverr", address));
    end
    @(negedge pclk);
    apb_psel    = 1'b0;
    apb_penable = 1'b0;
  endtask

  // One hunt from a clk_rx reset, with the training a given number of symbols into the
  // stream: about half a superframe, or in the last 32 symbols before the hunt counter wraps
  task automatic hunt_case(int lane);
    bit [31:0] status;
    longint    limit;
    longint    seen;
    longint    expected;
    int        superframes;
    int        locks_before;
    longint    first_word;

    // Hold the reset until STATUS has settled to hunt
    traffic_on      = 1;
    assert_request  = 1;
    repeat (100) @(rx_tick);
    locks_before    = model.lock_words.size();
    first_word      = model.words;
    distance        = before_wrap ? length - 32 + lane : lane + 32 * (length / 64);
    rephase_request = 1;
    release_request = 1;
    while (rephase_request) begin
      @(rx_tick);
    end

    superframes = 32 / HUNT_OFFSETS + 3;
    limit       = longint'(superframes) * length / 32;
    seen        = -1;
    while (cycles - first_cycle < limit + LOCK_LAG) begin
      apb_access(0, ADDR_STATUS, 0, status);
      if (status[1:0] == 2'd2) begin
        seen = cycles - first_cycle;
        break;
      end
    end

    if (model.lock_words.size() == locks_before) begin
      fail($sformatf("N = %0d lane %0d: the model found no lock within %0d superframes", length,
                     lane, superframes));
      return;
    end
    expected = model.lock_words[locks_before] - first_word;
    if (expected + 1 > limit) begin
      fail($sformatf("N = %0d lane %0d: the model locks after %0d words, beyond %0d superframes",
                     length, lane, expected, superframes));
    end
    if (seen < 0) begin
      fail($sformatf("N = %0d lane %0d: no lock within %0d superframes", length, lane, superframes));
    end else if (seen < expected || seen > expected + LOCK_LAG) begin
      fail($sformatf("N = %0d lane %0d: lock seen after %0d cycles, the model locks after %0d",
                     length, lane, seen, expected));
    end else begin
      $display("INFO N = %0d lane %2d: lock after %0d words (%0.1f superframes), seen after %0d cycles",
               length, lane, expected, real'(expected) * 32.0 / length, seen);
    end
  endtask

  initial begin
    bit [31:0] unused;
    int        first_lane;
    int        last_lane;

    $timeformat(-12, 0, "", 0);
    rx_data         = '0;
    rx_valid        = 1'b0;
    apb_psel        = 1'b0;
    apb_penable     = 1'b0;
    apb_pwrite      = 1'b0;
    apb_paddr       = '0;
    apb_pwdata      = '0;
    rst_rx_n        = 1'b0;
    rst_fec_n       = 1'b0;
    presetn         = 1'b0;
    failures        = 0;
    traffic_on      = 0;
    assert_request  = 0;
    release_request = 0;
    ignore          = 0;
    rephase_request = 0;
    cycles          = 0;
    first_cycle     = 0;
    if (!$value$plusargs("length=%d", length)) begin
      length = 8008;
    end
    if (!$value$plusargs("first_lane=%d", first_lane)) begin
      first_lane = 0;
    end
    if (!$value$plusargs("last_lane=%d", last_lane)) begin
      last_lane = 31;
    end
    before_wrap = $test$plusargs("before_wrap");
    model  = new();
    framer = new(64'(length) * 64'd31 + 64'(HUNT_OFFSETS));
    model.hunt_offsets  = HUNT_OFFSETS;
    model.check_offsets = 0;
    $display("INFO hunt at HUNT_OFFSETS = %0d, N = %0d, lanes %0d to %0d, training %s", HUNT_OFFSETS,
             length, first_lane, last_lane, before_wrap ? "before the first wrap" : "mid-superframe");

    // Bring up every domain, then program the superframe length of mode A
    repeat (6) @(negedge pclk);
    presetn   = 1'b1;
    rst_fec_n = 1'b1;
    release_request = 1;
    repeat (4) @(negedge pclk);
    apb_access(1, ADDR_A_LENGTH, length, unused);
    model.configure(0, make_framing(length, 32, 62, 32'h6B2D_94E7, 30, 3));
    framer.set_framing(model.framing[0]);
    repeat (12) @(negedge pclk);

    for (int lane = first_lane; lane <= last_lane; lane++) begin
      hunt_case(lane);
    end
    foreach (model.problems[i]) begin
      fail(model.problems[i]);
    end
    if (failures == 0) begin
      $display("HUNT PASS");
    end else begin
      $display("HUNT FAIL (%0d errors)", failures);
    end
    $finish;
  end

  initial begin
    #(200.0e6);
    $display("HUNT FAIL (watchdog)");
    $finish;
  end

endmodule
