// APB registers and their crossings

module dfr_apb_regs (
  input  logic        clk,
  input  logic        reset_n,
  input  logic        scan_en,
  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [11:2] apb_paddr,
  input  logic [31:0] apb_pwdata,
  input  logic [3:0]  apb_pstrb,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,

  input  logic        clk_rx,
  input  logic        reset_rx_n,
  input  logic        rx_mode,
  output logic [13:0] rx_length,
  output logic [5:0]  rx_training,
  output logic [7:0]  rx_spacing,
  output logic [31:0] rx_pattern,
  output logic [5:0]  rx_hit,
  output logic [3:0]  rx_misses,
  output logic        rx_config_changed,
  output logic        rx_lock_changed,
  input  logic [1:0]  lock_state,
  input  logic        lock_event,
  input  logic        loss_event,
  input  logic        miss_event,
  input  logic        pilot_drop_event,
  input  logic        train_drop_event,
  input  logic        overflow_event,

  input  logic        clk_fec,
  input  logic        reset_fec_n,
  output logic [5:0]  fec_start,
  input  logic        underflow_event,
  input  logic        fec_reading
);

  localparam logic [31:0] IDENTITY = 32'h4446_5203;

  localparam logic [9:0] WORD_ID       = 10'h000;
  localparam logic [9:0] WORD_BUFFER   = 10'h001;
  localparam logic [9:0] WORD_LENGTH   = 10'h004;
  localparam logic [9:0] WORD_SPACING  = 10'h005;
  localparam logic [9:0] WORD_PATTERN  = 10'h006;
  localparam logic [9:0] WORD_LOCK     = 10'h007;
  localparam logic [9:0] WORD_STATUS   = 10'h010;
  localparam logic [9:0] WORD_COUNTERS = 10'h011;

  // Mode B registers lie four words above those of mode A
  localparam logic [9:0] MODE_STRIDE = 10'h004;

  localparam logic [13:0] LENGTH_RESET   [2] = '{14'd8000, 14'd4000};
  localparam logic [5:0]  TRAINING_RESET [2] = '{6'd32, 6'd16};
  localparam logic [7:0]  SPACING_RESET  [2] = '{8'd62, 8'd62};
  localparam logic [31:0] PATTERN_RESET  [2] = '{32'h6B2D_94E7, 32'h1F83_C5A6};
  localparam logic [5:0]  HIT_RESET      [2] = '{6'd30, 6'd30};
  localparam logic [3:0]  MISSES_RESET   [2] = '{4'd3, 4'd3};
  localparam logic [5:0]  START_RESET        = 6'd16;

  localparam int COUNTERS = 7;

  // HIT and MISSES are the low ten bits of a mode's clk_rx copy
  localparam int LOCK_BITS = 10;

  logic        select;
  logic        enable;
  logic        write;
  logic [9:0]  address;
  logic [31:0] write_data;
  logic [3:0]  strobe;
  logic        ready;
  logic        error;
  logic        start_access;
  logic        write_now;
  logic        published;
  logic        config_toggle;
  logic        read_clk;
  logic        start_clk;
  logic        load;

  logic [31:0] read_value;
  logic        mapped;
  logic        writable;

  logic [5:0]  start;
  logic [13:0] length   [2];
  logic [5:0]  training [2];
  logic [7:0]  spacing  [2];
  logic [31:0] pattern  [2];
  logic [5:0]  hit      [2];
  logic [3:0]  misses   [2];

  logic [15:0] count_gray [COUNTERS];
  logic [15:0] count_seen [COUNTERS];
  logic [15:0] count      [COUNTERS];
  logic [1:0]  state_seen;
  logic [1:0]  state_last;
  logic [1:0]  state_status;
  logic        mode_seen;
  logic        reading_seen;

  // APB inputs registered at the edge
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      select <= 1'b0;
      enable <= 1'b0;
    end else begin
      select <= apb_psel;
      enable <= apb_penable;
    end
  end

  always_ff @(posedge clk) begin
    write      <= apb_pwrite;
    address    <= apb_paddr[11:2];
    write_data <= apb_pwdata;
    strobe     <= apb_pstrb;
  end

  // One wait state: ready follows the registered setup phase, and the access
  // ends at the next edge. An access already in its access phase when reset
  // ends starts the same way.
  assign start_access = select & ~ready;
  assign write_now    = ready & select & enable & write & writable;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      ready <= 1'b0;
      error <= 1'b0;
    end else begin
      ready <= start_access;
      error <= start_access & (~mapped | (write & ~writable));
    end
  end

  assign load = ~reset_n;

  dfr_clock_gate u_gate_read (
    .clk         (clk),
    .enable      (start_access & ~write),
    .test_enable (scan_en),
    .gated_clk   (read_clk)
  );

  always_ff @(posedge read_clk) begin
    apb_prdata <= read_value;
  end

  assign apb_pready  = ready & reset_n;
  assign apb_pslverr = error;

  // Read decode
  always_comb begin
    read_value = '0;
    mapped     = 1'b1;
    writable   = 1'b0;
    case (address)
      WORD_ID: begin
        read_value = IDENTITY;
      end
      WORD_BUFFER: begin
        read_value[5:0] = start;
        writable        = 1'b1;
      end
      WORD_LENGTH, WORD_LENGTH + MODE_STRIDE: begin
        read_value[13:0] = length[address[3]];
        writable         = 1'b1;
      end
      WORD_SPACING, WORD_SPACING + MODE_STRIDE: begin
        read_value[5:0]  = training[address[3]];
        read_value[15:8] = spacing[address[3]];
        writable         = 1'b1;
      end
      WORD_PATTERN, WORD_PATTERN + MODE_STRIDE: begin
        read_value = pattern[address[3]];
        writable   = 1'b1;
      end
      WORD_LOCK, WORD_LOCK + MODE_STRIDE: begin
        read_value[5:0]  = hit[address[3]];
        read_value[11:8] = misses[address[3]];
        writable         = 1'b1;
      end
      WORD_STATUS: begin
        read_value[1:0] = state_status;
        read_value[4]   = mode_seen;
        read_value[8]   = reading_seen;
      end
      WORD_COUNTERS,     WORD_COUNTERS + 1, WORD_COUNTERS + 2, WORD_COUNTERS + 3,
      WORD_COUNTERS + 4, WORD_COUNTERS + 5, WORD_COUNTERS + 6: begin
        read_value[15:0] = count[address[2:0] - 3'd1];
      end
      default: begin
        mapped = 1'b0;
      end
    endcase
  end

  // Writable fields, one clock gate for each byte lane
  dfr_clock_gate u_gate_start (
    .clk         (clk),
    .enable      (load | (write_now & address == WORD_BUFFER & strobe[0])),
    .test_enable (scan_en),
    .gated_clk   (start_clk)
  );

  always_ff @(posedge start_clk) begin
    start <= reset_n ? write_data[5:0] : START_RESET;
  end

  for (genvar m = 0; m < 2; m++) begin : g_mode
    logic       write_length;
    logic       write_spacing;
    logic       write_pattern;
    logic       write_lock;
    logic [1:0] length_clk;
    logic [1:0] spacing_clk;
    logic [3:0] pattern_clk;
    logic [1:0] lock_clk;
    logic [7:0] length_low;
    logic [5:0] length_high;
    logic [5:0] training_value;
    logic [7:0] spacing_value;
    logic [5:0] hit_value;
    logic [3:0] misses_value;

    assign write_length  = write_now & address == WORD_LENGTH + MODE_STRIDE * m;
    assign write_spacing = write_now & address == WORD_SPACING + MODE_STRIDE * m;
    assign write_pattern = write_now & address == WORD_PATTERN + MODE_STRIDE * m;
    assign write_lock    = write_now & address == WORD_LOCK + MODE_STRIDE * m;

    for (genvar b = 0; b < 2; b++) begin : g_half
      dfr_clock_gate u_gate_length (
        .clk         (clk),
        .enable      (load | (write_length & strobe[b])),
        .test_enable (scan_en),
        .gated_clk   (length_clk[b])
      );

      dfr_clock_gate u_gate_spacing (
        .clk         (clk),
        .enable      (load | (write_spacing & strobe[b])),
        .test_enable (scan_en),
        .gated_clk   (spacing_clk[b])
      );

      dfr_clock_gate u_gate_lock (
        .clk         (clk),
        .enable      (load | (write_lock & strobe[b])),
        .test_enable (scan_en),
        .gated_clk   (lock_clk[b])
      );
    end

    for (genvar b = 0; b < 4; b++) begin : g_byte
      logic [7:0] value;

      dfr_clock_gate u_gate_pattern (
        .clk         (clk),
        .enable      (load | (write_pattern & strobe[b])),
        .test_enable (scan_en),
        .gated_clk   (pattern_clk[b])
      );

      always_ff @(posedge pattern_clk[b]) begin
        value <= reset_n ? write_data[8*b +: 8] : PATTERN_RESET[m][8*b +: 8];
      end
    end

    always_ff @(posedge length_clk[0]) begin
      length_low <= reset_n ? write_data[7:0] : LENGTH_RESET[m][7:0];
    end

    always_ff @(posedge length_clk[1]) begin
      length_high <= reset_n ? write_data[13:8] : LENGTH_RESET[m][13:8];
    end

    always_ff @(posedge spacing_clk[0]) begin
      training_value <= reset_n ? write_data[5:0] : TRAINING_RESET[m];
    end

    always_ff @(posedge spacing_clk[1]) begin
      spacing_value <= reset_n ? write_data[15:8] : SPACING_RESET[m];
    end

    always_ff @(posedge lock_clk[0]) begin
      hit_value <= reset_n ? write_data[5:0] : HIT_RESET[m];
    end

    always_ff @(posedge lock_clk[1]) begin
      misses_value <= reset_n ? write_data[11:8] : MISSES_RESET[m];
    end

    assign length[m]   = {length_high, length_low};
    assign training[m] = training_value;
    assign spacing[m]  = spacing_value;
    assign pattern[m]  = {g_byte[3].value, g_byte[2].value, g_byte[1].value, g_byte[0].value};
    assign hit[m]      = hit_value;
    assign misses[m]   = misses_value;
  end

  // Hand-over toggle, flipped one cycle after each write and once after reset.
  // The fields then stay unchanged for at least two pclk cycles, because the
  // next write takes a whole access, and both receivers copy them three of
  // their own cycles after the toggle.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      published     <= 1'b1;
      config_toggle <= 1'b0;
    end else begin
      published     <= write_now;
      config_toggle <= config_toggle ^ published;
    end
  end

  // clk_rx copy of both modes' fields. It is loaded while the domain is in
  // reset and again whenever the toggle moves, so the domain leaves reset
  // with the current values.
  logic        toggle_rx_seen;
  logic        toggle_rx_taken;
  logic        load_rx;
  logic        shadow_clk;
  logic [69:0] incoming [2];
  logic [69:0] shadow   [2];
  logic [69:0] active;
  logic        framing_differs;
  logic        lock_differs;

  dfr_sync u_toggle_rx_sync (
    .clk      (clk_rx),
    .reset_n  (reset_rx_n),
    .async_in (config_toggle),
    .sync_out (toggle_rx_seen)
  );

  assign load_rx = ~reset_rx_n | (toggle_rx_seen != toggle_rx_taken);

  for (genvar m = 0; m < 2; m++) begin : g_incoming
    assign incoming[m] = {length[m], training[m], spacing[m], pattern[m], hit[m], misses[m]};
  end

  dfr_clock_gate u_gate_shadow (
    .clk         (clk_rx),
    .enable      (load_rx),
    .test_enable (scan_en),
    .gated_clk   (shadow_clk)
  );

  // Crossing: fields held stable while the synchronized toggle loads them
  always_ff @(posedge shadow_clk) begin
    shadow[0] <= incoming[0];
    shadow[1] <= incoming[1];
  end

  // A change of HIT or MISSES alone keeps the lock. With a framing change in
  // the same load the restart takes the new values instead.
  assign framing_differs = incoming[rx_mode][69:LOCK_BITS] != shadow[rx_mode][69:LOCK_BITS];
  assign lock_differs    = incoming[rx_mode][LOCK_BITS-1:0] != shadow[rx_mode][LOCK_BITS-1:0];

  always_ff @(posedge clk_rx) begin
    if (!reset_rx_n) begin
      toggle_rx_taken   <= 1'b0;
      rx_config_changed <= 1'b0;
      rx_lock_changed   <= 1'b0;
    end else begin
      toggle_rx_taken   <= toggle_rx_seen;
      rx_config_changed <= load_rx & framing_differs;
      rx_lock_changed   <= load_rx & lock_differs & ~framing_differs;
    end
  end

  assign active = shadow[rx_mode];
  assign {rx_length, rx_training, rx_spacing, rx_pattern, rx_hit, rx_misses} = active;

  // clk_fec copy of START, loaded the same way
  logic toggle_fec_seen;
  logic toggle_fec_taken;
  logic load_fec;
  logic start_fec_clk;

  dfr_sync u_toggle_fec_sync (
    .clk      (clk_fec),
    .reset_n  (reset_fec_n),
    .async_in (config_toggle),
    .sync_out (toggle_fec_seen)
  );

  assign load_fec = ~reset_fec_n | (toggle_fec_seen != toggle_fec_taken);

  dfr_clock_gate u_gate_start_fec (
    .clk         (clk_fec),
    .enable      (load_fec),
    .test_enable (scan_en),
    .gated_clk   (start_fec_clk)
  );

  // Crossing: START held stable while the synchronized toggle loads it
  always_ff @(posedge start_fec_clk) begin
    fec_start <= start;
  end

  always_ff @(posedge clk_fec) begin
    if (!reset_fec_n) begin
      toggle_fec_taken <= 1'b0;
    end else begin
      toggle_fec_taken <= toggle_fec_seen;
    end
  end

  // Counters in the domain of their event, Gray-coded across to pclk
  dfr_event_counter u_lock_count (
    .clk        (clk_rx),
    .reset_n    (reset_rx_n),
    .scan_en    (scan_en),
    .increment  (lock_event),
    .count_gray (count_gray[0])
  );

  dfr_event_counter u_loss_count (
    .clk        (clk_rx),
    .reset_n    (reset_rx_n),
    .scan_en    (scan_en),
    .increment  (loss_event),
    .count_gray (count_gray[1])
  );

  dfr_event_counter u_miss_count (
    .clk        (clk_rx),
    .reset_n    (reset_rx_n),
    .scan_en    (scan_en),
    .increment  (miss_event),
    .count_gray (count_gray[2])
  );

  dfr_event_counter u_pilot_drop_count (
    .clk        (clk_rx),
    .reset_n    (reset_rx_n),
    .scan_en    (scan_en),
    .increment  (pilot_drop_event),
    .count_gray (count_gray[3])
  );

  dfr_event_counter u_train_drop_count (
    .clk        (clk_rx),
    .reset_n    (reset_rx_n),
    .scan_en    (scan_en),
    .increment  (train_drop_event),
    .count_gray (count_gray[4])
  );

  dfr_event_counter u_overflow_count (
    .clk        (clk_rx),
    .reset_n    (reset_rx_n),
    .scan_en    (scan_en),
    .increment  (overflow_event),
    .count_gray (count_gray[5])
  );

  dfr_event_counter u_underflow_count (
    .clk        (clk_fec),
    .reset_n    (reset_fec_n),
    .scan_en    (scan_en),
    .increment  (underflow_event),
    .count_gray (count_gray[6])
  );

  for (genvar c = 0; c < COUNTERS; c++) begin : g_count
    dfr_sync #(.WIDTH(16)) u_count_sync (
      .clk      (clk),
      .reset_n  (reset_n),
      .async_in (count_gray[c]),
      .sync_out (count_seen[c])
    );

    always_comb begin
      count[c][15] = count_seen[c][15];
      for (int i = 14; i >= 0; i--) begin
        count[c][i] = count[c][i + 1] ^ count_seen[c][i];
      end
    end
  end

  // Status through synchronizers. STATE takes two bits at once from verify
  // to lock, so a value is shown only after two equal samples.
  dfr_sync #(.WIDTH(4)) u_status_sync (
    .clk      (clk),
    .reset_n  (reset_n),
    .async_in ({lock_state, rx_mode, fec_reading}),
    .sync_out ({state_seen, mode_seen, reading_seen})
  );

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      state_last   <= '0;
      state_status <= '0;
    end else begin
      state_last   <= state_seen;
      state_status <= state_seen == state_last ? state_seen : state_status;
    end
  end

endmodule
