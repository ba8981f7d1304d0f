// APB register unit bench

`timescale 1ps / 1ps

module apb_regs_tb;

  localparam real PERIOD_APB = 10000.0;
  localparam real PERIOD_RX  = 941.18;
  localparam real PERIOD_FEC = 960.38;

  logic        pclk = 1'b0;
  logic        clk_rx = 1'b0;
  logic        clk_fec = 1'b0;
  logic        presetn = 1'b1;
  logic        rst_rx_n = 1'b1;
  logic        rst_fec_n = 1'b1;
  logic        reset_n;
  logic        reset_rx_n;
  logic        reset_fec_n;
  logic        scan_en = 1'b0;

  logic        apb_psel = 1'b0;
  logic        apb_penable = 1'b0;
  logic        apb_pwrite = 1'b0;
  logic [11:0] apb_paddr = '0;
  logic [31:0] apb_pwdata = '0;
  logic [3:0]  apb_pstrb = '0;
  logic [31:0] apb_prdata;
  logic        apb_pready;
  logic        apb_pslverr;

  logic        rx_mode = 1'b0;
  logic [13:0] rx_length;
  logic [5:0]  rx_training;
  logic [7:0]  rx_spacing;
  logic [31:0] rx_pattern;
  logic [5:0]  rx_hit;
  logic [3:0]  rx_misses;
  logic        rx_config_changed;
  logic        rx_lock_changed;
  logic [1:0]  lock_state = 2'd0;
  logic [6:0]  events = '0;
  logic [5:0]  fec_start;
  logic        fec_reading = 1'b0;

  int seed = 1;
  int errors = 0;
  int accesses = 0;
  int changes = 0;
  int lock_changes = 0;
  int expected_count [7];
  bit held = 1'b0;

  // Set chain for an access that the next one follows without an idle cycle
  bit chain = 1'b0;
  bit chained = 1'b0;

  // Register model
  logic [31:0] model [24];
  logic [31:0] writable_mask [24];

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

  dfr_apb_regs dut (
    .clk               (pclk),
    .reset_n           (reset_n),
    .scan_en           (scan_en),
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
    .lock_state        (lock_state),
    .lock_event        (events[0]),
    .loss_event        (events[1]),
    .miss_event        (events[2]),
    .pilot_drop_event  (events[3]),
    .train_drop_event  (events[4]),
    .overflow_event    (events[5]),
    .clk_fec           (clk_fec),
    .reset_fec_n       (reset_fec_n),
    .fec_start         (fec_start),
    .underflow_event   (events[6]),
    .fec_reading       (fec_reading)
  );

  initial begin
    forever #(PERIOD_APB / 2.0) pclk = ~pclk;
  end

  // Assert the resets at 1 ps, so that their asynchronous clears see an edge
  initial begin
    #1;
    presetn = 1'b0;
    rst_rx_n = 1'b0;
    rst_fec_n = 1'b0;
  end

  initial begin
    #(real'($urandom_range(900)) + 0.3);
    forever #(PERIOD_RX / 2.0) clk_rx = ~clk_rx;
  end

  initial begin
    #(real'($urandom_range(900)) + 0.7);
    forever #(PERIOD_FEC / 2.0) clk_fec = ~clk_fec;
  end

  // Count configuration and LOCK changes seen by the clk_rx domain
  always @(posedge clk_rx) begin
    if (rx_config_changed && reset_rx_n) begin
      changes++;
    end
    if (rx_lock_changed && reset_rx_n) begin
      lock_changes++;
    end
  end

  // Check every load against the flags of the cycle after it: rx_config_changed when a
  // framing field of the mode in use changed, rx_lock_changed when only HIT or MISSES
  // did, and neither otherwise. Each sample holds the values of the cycle before the edge.
  logic [69:0] seen_fields;
  logic        seen_mode;
  logic        seen_valid = 1'b0;

  always @(posedge clk_rx) begin
    logic [69:0] fields;
    logic        framing_step;
    logic        lock_step;
    fields = {rx_length, rx_training, rx_spacing, rx_pattern, rx_hit, rx_misses};
    if (reset_rx_n && seen_valid && rx_mode == seen_mode) begin
      framing_step = fields[69:10] != seen_fields[69:10];
      lock_step    = !framing_step && fields[9:0] != seen_fields[9:0];
      if (rx_config_changed !== framing_step || rx_lock_changed !== lock_step) begin
        errors++;
        $display("FAIL %0t: a load that changed framing %0b and LOCK alone %0b gave rx_config_changed %0b and rx_lock_changed %0b",
                 $time, framing_step, lock_step, rx_config_changed, rx_lock_changed);
      end
    end
    seen_fields = fields;
    seen_mode   = rx_mode;
    seen_valid  = reset_rx_n;
  end

  // apb_pready must fall as soon as presetn is asserted
  always @(negedge presetn) begin
    #1;
    if (apb_pready) begin
      errors++;
      $display("FAIL %0t: apb_pready high in reset", $time);
    end
  end

  function automatic void reset_model();
    model = '{default: '0};
    writable_mask = '{default: '0};
    model[0]  = 32'h4446_5203;
    model[1]  = 32'h0000_0010;
    model[4]  = 32'h0000_1F40;
    model[5]  = 32'h0000_3E20;
    model[6]  = 32'h6B2D_94E7;
    model[7]  = 32'h0000_031E;
    model[8]  = 32'h0000_0FA0;
    model[9]  = 32'h0000_3E10;
    model[10] = 32'h1F83_C5A6;
    model[11] = 32'h0000_031E;
    writable_mask[1] = 32'h0000_003F;
    for (int m = 0; m < 2; m++) begin
      writable_mask[4 + 4 * m] = 32'h0000_3FFF;
      writable_mask[5 + 4 * m] = 32'h0000_FF3F;
      writable_mask[6 + 4 * m] = 32'hFFFF_FFFF;
      writable_mask[7 + 4 * m] = 32'h0000_0F3F;
    end
  endfunction

  function automatic bit is_mapped(input int word);
    return word <= 1 || (word >= 4 && word <= 11) || (word >= 16 && word <= 23);
  endfunction

  // One APB access; checks exactly one wait state
  task automatic access(input logic write, input logic [11:0] address, input logic [31:0] data,
                        input logic [3:0] strobe, output logic [31:0] read_data, output logic error);
    int waits;
    if (!chained) begin
      @(posedge pclk);
      #1;
    end
    chained     = 1'b0;
    apb_psel    = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite  = write;
    apb_paddr   = address;
    apb_pwdata  = data;
    apb_pstrb   = write ? strobe : 4'h0;
    @(posedge pclk);
    #1;
    apb_penable = 1'b1;
    waits = 0;
    forever begin
      @(posedge pclk);
      if (apb_pready) begin
        break;
      end
      waits++;
      if (waits > 20) begin
        break;
      end
    end
    read_data = apb_prdata;
    error     = apb_pslverr;
    if (waits != 1 && !held || waits < 1) begin
      errors++;
      $display("FAIL %0t: %0d wait states at 0x%03h", $time, waits, address);
    end
    #1;
    accesses++;
    if (chain) begin
      chained = 1'b1;
      return;
    end
    apb_psel    = 1'b0;
    apb_penable = 1'b0;
  endtask

  task automatic write_register(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobe);
    logic [31:0] ignored;
    logic        error;
    int          word;
    logic [31:0] byte_mask;
    word = int'(address[11:2]);
    access(1'b1, address, data, strobe, ignored, error);
    byte_mask = {{8{strobe[3]}}, {8{strobe[2]}}, {8{strobe[1]}}, {8{strobe[0]}}};
    if (word < 24 && writable_mask[word] != 0) begin
      model[word] = model[word] & ~(writable_mask[word] & byte_mask) | data & writable_mask[word] & byte_mask;
      if (error) begin
        errors++;
        $display("FAIL %0t: write to 0x%03h refused", $time, address);
      end
    end else if (!error) begin
      errors++;
      $display("FAIL %0t: write to 0x%03h not refused", $time, address);
    end
  endtask

  task automatic check_register(input logic [11:0] address);
    logic [31:0] value;
    logic        error;
    int          word;
    word = int'(address[11:2]);
    access(1'b0, address, '0, '0, value, error);
    if (!is_mapped(word)) begin
      if (!error || value != 0) begin
        errors++;
        $display("FAIL %0t: unmapped read at 0x%03h gave %08h, error %0b", $time, address, value, error);
      end
    end else if (error || word < 16 && value != model[word]) begin
      errors++;
      $display("FAIL %0t: read 0x%03h = %08h, expected %08h, error %0b", $time, address, value, model[word], error);
    end
  endtask

  task automatic check_all();
    for (int word = 0; word < 24; word++) begin
      check_register(12'(4 * word));
    end
  endtask

  function automatic logic [69:0] active_model(input logic mode);
    int base;
    base = mode ? 8 : 4;
    return {model[base][13:0], model[base + 1][5:0], model[base + 1][15:8], model[base + 2],
            model[base + 3][5:0], model[base + 3][11:8]};
  endfunction

  task automatic check_handover(input string what);
    repeat (5) @(posedge pclk);
    if ({rx_length, rx_training, rx_spacing, rx_pattern, rx_hit, rx_misses} != active_model(rx_mode)) begin
      errors++;
      $display("FAIL %0t: clk_rx values after %0s differ from the registers", $time, what);
    end
    if (fec_start != model[1][5:0]) begin
      errors++;
      $display("FAIL %0t: START in clk_fec after %0s is %0d, expected %0d", $time, what, fec_start, model[1][5:0]);
    end
  endtask

  task automatic expect_changes(input int count, input int lock_count, input string what);
    if (changes != count || lock_changes != lock_count) begin
      errors++;
      $display("FAIL %0t: %0d configuration and %0d LOCK changes after %0s, expected %0d and %0d",
               $time, changes, lock_changes, what, count, lock_count);
    end
    changes = 0;
    lock_changes = 0;
  endtask

  // Changes that a load from one set of values to another gives in the mode in use
  function automatic int framing_changes(input logic [69:0] earlier, input logic [69:0] later);
    return int'(earlier[69:10] != later[69:10]);
  endfunction

  function automatic int lock_only_changes(input logic [69:0] earlier, input logic [69:0] later);
    return int'(earlier[69:10] == later[69:10] && earlier[9:0] != later[9:0]);
  endfunction

  // Assert rst_rx_n from the load edge of a write, or from the edge after it
  task automatic reset_at_load(input logic [11:0] address, input logic [31:0] data, input int late);
    fork
      write_register(address, data, 4'hF);
      begin
        @(rx_hit or rx_misses);
        if (late) begin
          @(posedge clk_rx);
        end
        #1 rst_rx_n = 1'b0;
      end
    join
    repeat (20) @(posedge clk_rx);
    #1 rst_rx_n = 1'b1;
  endtask

  // Event pulses in their own domain
  task automatic pulse_events(input int counter, input int count);
    for (int i = 0; i < count; i++) begin
      if (counter == 6) begin
        @(posedge clk_fec);
        #1 events[counter] = 1'b1;
        @(posedge clk_fec);
        #1 events[counter] = 1'b0;
      end else begin
        @(posedge clk_rx);
        #1 events[counter] = 1'b1;
        @(posedge clk_rx);
        #1 events[counter] = 1'b0;
      end
    end
    expected_count[counter] = (expected_count[counter] + count) % 65536;
  endtask

  task automatic check_counters();
    logic [31:0] value;
    logic        error;
    repeat (5) @(posedge pclk);
    for (int c = 0; c < 7; c++) begin
      access(1'b0, 12'(12'h044 + 4 * c), '0, '0, value, error);
      if (error || value != 32'(expected_count[c])) begin
        errors++;
        $display("FAIL %0t: counter %0d reads %0d, expected %0d", $time, c, value, expected_count[c]);
      end
    end
  endtask

  task automatic check_status(input logic [1:0] state, input logic mode, input logic reading);
    logic [31:0] value;
    logic        error;
    repeat (5) @(posedge pclk);
    access(1'b0, 12'h040, '0, '0, value, error);
    if (error || value != {23'd0, reading, 3'd0, mode, 2'd0, state}) begin
      errors++;
      $display("FAIL %0t: STATUS reads %08h", $time, value);
    end
  endtask

  initial begin
    logic [31:0] value;
    logic        error;
    int          expected_changes;
    int          expected_lock_changes;

    if ($value$plusargs("seed=%d", seed)) begin
      void'($urandom(seed));
    end
    $display("apb_regs_tb: seed %0d", seed);
    reset_model();

    // Release all resets; the first access starts in the first cycle after presetn
    #(3 * PERIOD_APB);
    rst_rx_n = 1'b1;
    rst_fec_n = 1'b1;
    @(posedge pclk);
    #1 presetn = 1'b1;
    @(posedge reset_n);
    #1;
    check_register(12'h000);

    // Reset values, unmapped words and write protection
    check_all();
    check_register(12'h0FC);
    check_register(12'hFFC);
    check_register(12'h030);
    check_handover("reset");
    expect_changes(0, 0, "reset");
    write_register(12'h000, 32'hFFFF_FFFF, 4'hF);
    write_register(12'h040, 32'hFFFF_FFFF, 4'hF);
    write_register(12'h05C, 32'hFFFF_FFFF, 4'hF);
    write_register(12'h08C, 32'hFFFF_FFFF, 4'hF);
    check_all();
    expect_changes(0, 0, "refused writes");
    $display("  reset values, unmapped words and read-only words checked");

    // Run accesses back to back, as APB allows: each setup phase follows the last access's
    // ready cycle with no idle cycle between. A refused write leaves every register as it is.
    if ($test$plusargs("back_to_back")) begin
      chain = 1'b1;
      check_register(12'h010);
      check_register(12'h000);
      check_register(12'h030);
      write_register(12'h000, 32'hFFFF_FFFF, 4'hF);
      check_register(12'h014);
      chain = 1'b0;
      check_register(12'h020);
      expect_changes(0, 0, "back-to-back accesses");
      $display("  back-to-back accesses checked");
    end

    // Every writable register, whole words then single bytes
    for (int i = 0; i < 40; i++) begin
      int word;
      word = $urandom_range(11);
      if (writable_mask[word] != 0) begin
        write_register(12'(4 * word), $urandom, i < 20 ? 4'hF : 4'($urandom_range(15)));
      end
    end
    check_all();
    check_handover("writes");
    $display("  random writes with byte strobes checked");

    // Hand-over: the mode in use, the other mode, an unchanged value
    changes = 0;
    lock_changes = 0;
    rx_mode = 1'b0;
    repeat (3) @(posedge pclk);
    write_register(12'h018, ~model[6], 4'hF);
    check_handover("an A write");
    expect_changes(1, 0, "a write to A in mode A");
    write_register(12'h028, ~model[10], 4'hF);
    check_handover("a B write");
    expect_changes(0, 0, "a write to B in mode A");
    write_register(12'h010, model[4], 4'hF);
    check_handover("an unchanged write");
    expect_changes(0, 0, "an unchanged write");
    write_register(12'h014, model[5], 4'h0);
    expect_changes(0, 0, "a write without strobes");
    write_register(12'h01C, {model[7][31:6], ~model[7][5:0]}, 4'h1);
    check_handover("an A_LOCK write of HIT alone");
    expect_changes(0, 1, "an A_LOCK write of HIT alone in mode A");
    write_register(12'h02C, ~model[11], 4'hF);
    check_handover("a B_LOCK write");
    expect_changes(0, 0, "a B_LOCK write in mode A");
    rx_mode = 1'b1;
    check_handover("a mode change");
    expect_changes(0, 0, "a mode change");
    write_register(12'h02C, model[11] ^ 32'h0000_0100, 4'h2);
    check_handover("a B write");
    expect_changes(0, 1, "a B_LOCK write of MISSES alone in mode B");
    write_register(12'h02C, model[11], 4'hF);
    check_handover("an unchanged B_LOCK write");
    expect_changes(0, 0, "an unchanged B_LOCK write");
    write_register(12'h01C, ~model[7], 4'hF);
    check_handover("an A_LOCK write");
    expect_changes(0, 0, "an A_LOCK write in mode B");
    write_register(12'h02C, ~model[11], 4'hF);
    check_handover("a B_LOCK write");
    expect_changes(0, 1, "a B_LOCK write of both fields in mode B");
    write_register(12'h004, 32'd40, 4'h1);
    check_handover("a START write");
    expect_changes(0, 0, "a START write");
    $display("  hand-over to clk_rx and clk_fec checked");

    // Back-to-back writes to the mode in use
    for (int i = 0; i < 4; i++) begin
      write_register(12'h020, 32'(1000 + i), 4'hF);
    end
    check_handover("back-to-back writes");
    if (changes < 1 || changes > 4 || lock_changes != 0) begin
      errors++;
      $display("FAIL: %0d changes and %0d LOCK changes for four back-to-back writes", changes,
               lock_changes);
    end
    changes = 0;

    // Back-to-back LOCK and framing writes to the mode in use reach it at separate loads
    write_register(12'h02C, ~model[11], 4'hF);
    write_register(12'h024, model[9] ^ 32'h0000_0100, 4'hF);
    check_handover("a B_LOCK and a B_SPACING write");
    expect_changes(1, 1, "a B_LOCK and a B_SPACING write back to back");
    write_register(12'h028, ~model[10], 4'hF);
    write_register(12'h02C, ~model[11], 4'hF);
    check_handover("a B_PATTERN and a B_LOCK write");
    expect_changes(1, 1, "a B_PATTERN and a B_LOCK write back to back");

    // Counters, wrapping included
    pulse_events(0, 3);
    pulse_events(1, 2);
    pulse_events(2, 7);
    pulse_events(3, 1);
    pulse_events(4, 5);
    pulse_events(5, 9);
    pulse_events(6, 4);
    check_counters();
    pulse_events(2, 65536 + 3);
    check_counters();
    $display("  counters checked, MISS_COUNT wrapped");

    // Status
    lock_state = 2'd1;
    check_status(2'd1, rx_mode, 1'b0);
    lock_state = 2'd2;
    fec_reading = 1'b1;
    check_status(2'd2, rx_mode, 1'b1);
    lock_state = 2'd0;
    rx_mode = 1'b0;
    fec_reading = 1'b0;
    check_status(2'd0, 1'b0, 1'b0);
    $display("  STATUS checked");

    // clk_rx reset alone: counters of that domain to 0, fields taken up again
    write_register(12'h014, 32'h0000_2010, 4'hF);
    check_handover("a write");
    changes = 0;
    lock_changes = 0;
    @(posedge clk_rx);
    #1 rst_rx_n = 1'b0;
    repeat (20) @(posedge clk_rx);
    #1 rst_rx_n = 1'b1;
    for (int c = 0; c < 6; c++) begin
      expected_count[c] = 0;
    end
    check_handover("rst_rx_n");
    check_counters();
    expect_changes(0, 0, "rst_rx_n");

    // A LOCK write while rst_rx_n is asserted, and rst_rx_n from the load edge of one and
    // from the edge after it: the domain leaves reset with the written values and no flag
    @(posedge clk_rx);
    #1 rst_rx_n = 1'b0;
    write_register(12'h01C, ~model[7], 4'hF);
    repeat (20) @(posedge clk_rx);
    #1 rst_rx_n = 1'b1;
    check_handover("a LOCK write in rst_rx_n");
    expect_changes(0, 0, "a LOCK write in rst_rx_n");
    reset_at_load(12'h01C, ~model[7], 0);
    check_handover("rst_rx_n from a load edge");
    expect_changes(0, 0, "rst_rx_n from the load edge of a LOCK write");
    reset_at_load(12'h01C, ~model[7], 1);
    check_handover("rst_rx_n from the edge after a load edge");
    expect_changes(0, 1, "rst_rx_n from the edge after the load edge of a LOCK write");

    // clk_fec reset alone
    @(posedge clk_fec);
    #1 rst_fec_n = 1'b0;
    repeat (20) @(posedge clk_fec);
    #1 rst_fec_n = 1'b1;
    expected_count[6] = 0;
    check_handover("rst_fec_n");
    check_counters();
    $display("  rst_rx_n and rst_fec_n alone checked");

    // presetn in the middle of an access, which then completes after reset. Framing and
    // LOCK of the mode in use both differ from their reset values, so the load of the reset
    // values gives rx_config_changed alone.
    write_register(12'h01C, 32'h0000_0A15, 4'hF);
    check_handover("an A_LOCK write");
    changes = 0;
    lock_changes = 0;
    begin
      logic [69:0] before_reset;
      logic [69:0] defaults;
      before_reset = active_model(rx_mode);
      reset_model();
      defaults = active_model(rx_mode);
      if (before_reset[69:10] == defaults[69:10] || before_reset[9:0] == defaults[9:0]) begin
        errors++;
        $display("FAIL: framing and LOCK of mode A do not both differ from their reset values");
      end
      model[6] = 32'h1234_5678;
      expected_changes      = framing_changes(before_reset, defaults) +
                              framing_changes(defaults, active_model(rx_mode));
      expected_lock_changes = lock_only_changes(before_reset, defaults) +
                              lock_only_changes(defaults, active_model(rx_mode));
    end
    held = 1'b1;
    fork
      begin
        access(1'b1, 12'h018, 32'h1234_5678, 4'hF, value, error);
      end
      begin
        @(posedge pclk);
        #2000 presetn = 1'b0;
        repeat (3) @(posedge pclk);
        #1 presetn = 1'b1;
      end
    join
    held = 1'b0;
    if (error) begin
      errors++;
      $display("FAIL: the write across presetn was refused");
    end
    check_all();
    check_handover("presetn");
    expect_changes(expected_changes, expected_lock_changes, "presetn and a write");

    // presetn alone, then an access in the first cycle after it ends
    @(posedge pclk);
    #1 presetn = 1'b0;
    repeat (3) @(posedge pclk);
    #1 presetn = 1'b1;
    reset_model();
    @(posedge reset_n);
    #1;
    write_register(12'h024, 32'h0000_2A18, 4'hF);
    check_all();
    check_handover("presetn");
    changes = 0;
    lock_changes = 0;

    // presetn with only LOCK of the mode in use away from its reset value, and a LOCK
    // write started as soon as presetn rises
    write_register(12'h01C, 32'h0000_0418, 4'hF);
    check_handover("an A_LOCK write");
    expect_changes(0, 1, "an A_LOCK write");
    @(posedge pclk);
    #1 presetn = 1'b0;
    repeat (3) @(posedge pclk);
    #1 presetn = 1'b1;
    reset_model();
    held = 1'b1;
    write_register(12'h01C, 32'h0000_0219, 4'hF);
    held = 1'b0;
    check_all();
    check_handover("presetn and an A_LOCK write after it");
    expect_changes(0, 2, "presetn and an A_LOCK write in the first cycle after it");
    $display("  presetn in an access and access right after presetn checked");

    $display("  %0d accesses", accesses);
    if (errors == 0) begin
      $display("PASS");
    end else begin
      $error("apb_regs_tb: %0d errors", errors);
    end
    $finish;
  end

  initial begin
    #2_000_000_000;
    $error("apb_regs_tb: watchdog");
    $finish;
  end

endmodule
