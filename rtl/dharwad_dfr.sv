// Dharwad-DFR deframer

module dharwad_dfr #(
  parameter int HUNT_OFFSETS = 32
) (
  input  logic         clk_a,
  input  logic         clk_b,
  input  logic         clk_fec,
  input  logic         pclk,
  input  logic         scan_clk,
  input  logic         rst_rx_n,
  input  logic         rst_fec_n,
  input  logic         presetn,
  input  logic         rate_sel,
  input  logic         test_mode,
  input  logic         scan_en,
  // Not read until the chains are stitched
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [15:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [15:0]  scan_out,

  input  logic [511:0] rx_data,
  input  logic         rx_valid,

  output logic [511:0] fec_data,
  output logic         fec_valid,

  output logic         est_pilot_valid,
  input  logic         est_pilot_ready,
  output logic [31:0]  est_pilot_data,
  output logic         est_pilot_pair,
  output logic [12:0]  est_pilot_index,
  output logic         est_train_valid,
  input  logic         est_train_ready,
  output logic         est_train_first,
  output logic [127:0] est_train_data,

  input  logic         apb_psel,
  input  logic         apb_penable,
  input  logic         apb_pwrite,
  // Byte address bits 1 and 0 and the protection type are ignored
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [11:0]  apb_paddr,
  input  logic [2:0]   apb_pprot,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [31:0]  apb_pwdata,
  input  logic [3:0]   apb_pstrb,
  output logic [31:0]  apb_prdata,
  output logic         apb_pready,
  output logic         apb_pslverr
);

  // Clocks and resets
  logic clk_rx;
  logic clk_fec_root;
  logic pclk_root;
  logic reset_rx_n;
  logic reset_fec_n;
  logic reset_apb_n;
  logic buffer_reset_in_n;
  logic buffer_reset_rx_n;
  logic buffer_reset_fec_n;
  logic rx_mode;

  // Configuration, status and events
  logic [13:0] rx_length;
  logic [5:0]  rx_training;
  logic [7:0]  rx_spacing;
  logic [31:0] rx_pattern;
  logic [5:0]  rx_hit;
  logic [3:0]  rx_misses;
  logic        rx_config_changed;
  logic        rx_lock_changed;
  logic [5:0]  fec_start;
  logic [1:0]  lock_state;
  logic        lock_event;
  logic        loss_event;
  logic        miss_event;
  logic        pilot_drop_event;
  logic        train_drop_event;
  logic        overflow_event;
  logic        underflow_event;
  logic        fec_reading;

  // Elastic buffer
  logic [511:0] pack_data;
  logic         pack_valid;
  logic         pack_stop;
  logic [511:0] read_data;
  logic         read_valid;

  // Receive datapath
  logic [511:0] in_data;
  logic         in_valid;
  logic [511:0] word_data;
  logic [127:0] word_signs;
  logic         word_valid;
  logic         word_restart;
  logic [12:0]  word_position;
  logic         word_boundary;
  logic [4:0]   word_boundary_lane;
  logic [31:0]  word_payload;
  logic [1:0]   word_pilots;
  logic [4:0]   pilot_first_lane;
  logic [4:0]   pilot_second_lane;
  logic         pilot_first_new;
  logic         pilot_second_new;
  logic         frame_valid;
  logic         frame_restart;
  logic [31:0]  frame_hits;
  logic         hunt_any_found;
  logic [5:0]   hunt_any_offset;
  logic         hunt_cur_found;
  logic [5:0]   hunt_cur_offset;
  logic [1:0]   inflight_words;
  logic         restart;
  logic         rebase;
  logic [12:0]  rebase_position;
  logic         window_before;
  logic         window_after;
  logic         window_restart;
  logic         pilot_push;
  logic [31:0]  pilot_push_data;
  logic         pilot_push_pair;
  logic [12:0]  pilot_push_index;
  logic         train_start;
  logic         train_continue;
  logic         train_truncate;
  logic         train_complete;
  logic [2:0]   train_beats;
  logic [31:0]  train_lanes;
  logic [511:0] train_data;
  logic         train_decide_late;
  logic         train_keep_late;
  logic         train_decide_now;
  logic         train_keep_now;
  logic [1:0]   train_base;
  logic         train_taken;

  assign scan_out = '0;

  // clk_rx from the glitch-free switch
  dfr_clock_switch u_clock_switch (
    .clk_a     (clk_a),
    .clk_b     (clk_b),
    .scan_clk  (scan_clk),
    .rate_sel  (rate_sel),
    .test_mode (test_mode),
    .clk_rx    (clk_rx)
  );

  // Test multiplexers at the other roots
  dfr_clock_mux u_root_fec (
    .clk_func  (clk_fec),
    .clk_test  (scan_clk),
    .test_mode (test_mode),
    .clk_out   (clk_fec_root)
  );

  dfr_clock_mux u_root_pclk (
    .clk_func  (pclk),
    .clk_test  (scan_clk),
    .test_mode (test_mode),
    .clk_out   (pclk_root)
  );

  // Domain resets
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

  // The buffer control on both sides is reset by either domain reset
  assign buffer_reset_in_n = rst_rx_n & rst_fec_n;

  dfr_reset_sync u_reset_buffer_rx (
    .clk        (clk_rx),
    .reset_in_n (buffer_reset_in_n),
    .reset_n    (buffer_reset_rx_n)
  );

  dfr_reset_sync u_reset_buffer_fec (
    .clk        (clk_fec_root),
    .reset_in_n (buffer_reset_in_n),
    .reset_n    (buffer_reset_fec_n)
  );

  // Mode in use. No reset, so that the domain leaves reset in the right mode.
  dfr_sync u_rate_sync (
    .clk      (clk_rx),
    .reset_n  (1'b1),
    .async_in (rate_sel),
    .sync_out (rx_mode)
  );

  // clk_rx datapath
  dfr_ingress u_ingress (
    .clk      (clk_rx),
    .reset_n  (reset_rx_n),
    .scan_en  (scan_en),
    .rx_data  (rx_data),
    .rx_valid (rx_valid),
    .in_data  (in_data),
    .in_valid (in_valid)
  );

  dfr_position u_position (
    .clk                (clk_rx),
    .reset_n            (reset_rx_n),
    .scan_en            (scan_en),
    .rx_length          (rx_length),
    .rx_training        (rx_training),
    .rx_spacing         (rx_spacing),
    .in_data            (in_data),
    .in_valid           (in_valid),
    .restart            (restart),
    .rebase             (rebase),
    .rebase_position    (rebase_position),
    .inflight_words     (inflight_words),
    .word_data          (word_data),
    .word_signs         (word_signs),
    .word_valid         (word_valid),
    .word_restart       (word_restart),
    .word_position      (word_position),
    .word_boundary      (word_boundary),
    .word_boundary_lane (word_boundary_lane),
    .word_payload       (word_payload),
    .word_pilots        (word_pilots),
    .pilot_first_lane   (pilot_first_lane),
    .pilot_second_lane  (pilot_second_lane),
    .pilot_first_new    (pilot_first_new),
    .pilot_second_new   (pilot_second_new)
  );

  dfr_correlator #(
    .HUNT_OFFSETS (HUNT_OFFSETS)
  ) u_correlator (
    .clk                (clk_rx),
    .reset_n            (reset_rx_n),
    .scan_en            (scan_en),
    .rx_pattern         (rx_pattern),
    .rx_hit             (rx_hit),
    .rx_lock_changed    (rx_lock_changed),
    .restart            (restart),
    .word_signs         (word_signs),
    .word_valid         (word_valid),
    .word_restart       (word_restart),
    .frame_valid        (frame_valid),
    .frame_restart      (frame_restart),
    .frame_hits         (frame_hits),
    .hunt_any_found     (hunt_any_found),
    .hunt_any_offset    (hunt_any_offset),
    .hunt_cur_found     (hunt_cur_found),
    .hunt_cur_offset    (hunt_cur_offset),
    .inflight_words     (inflight_words)
  );

  dfr_lock #(
    .HUNT_OFFSETS (HUNT_OFFSETS)
  ) u_lock (
    .clk               (clk_rx),
    .reset_n           (reset_rx_n),
    .scan_en           (scan_en),
    .rx_mode           (rx_mode),
    .rx_config_changed (rx_config_changed),
    .rx_lock_changed   (rx_lock_changed),
    .rx_length         (rx_length),
    .rx_misses         (rx_misses),
    .frame_valid       (frame_valid),
    .frame_restart     (frame_restart),
    .frame_hits        (frame_hits),
    .hunt_any_found    (hunt_any_found),
    .hunt_any_offset   (hunt_any_offset),
    .hunt_cur_found    (hunt_cur_found),
    .hunt_cur_offset   (hunt_cur_offset),
    .restart           (restart),
    .rebase            (rebase),
    .rebase_position   (rebase_position),
    .window_before     (window_before),
    .window_after      (window_after),
    .window_restart    (window_restart),
    .lock_state        (lock_state),
    .lock_event        (lock_event),
    .loss_event        (loss_event),
    .miss_event        (miss_event)
  );

  dfr_extract u_extract (
    .clk                (clk_rx),
    .reset_n            (reset_rx_n),
    .scan_en            (scan_en),
    .rx_training        (rx_training),
    .rx_spacing         (rx_spacing),
    .restart            (restart),
    .lock_state         (lock_state),
    .word_data          (word_data),
    .word_valid         (word_valid),
    .word_restart       (word_restart),
    .word_position      (word_position),
    .word_boundary      (word_boundary),
    .word_boundary_lane (word_boundary_lane),
    .word_pilots        (word_pilots),
    .pilot_first_lane   (pilot_first_lane),
    .pilot_second_lane  (pilot_second_lane),
    .pilot_first_new    (pilot_first_new),
    .pilot_second_new   (pilot_second_new),
    .window_before      (window_before),
    .window_after       (window_after),
    .window_restart     (window_restart),
    .pilot_push         (pilot_push),
    .pilot_push_data    (pilot_push_data),
    .pilot_push_pair    (pilot_push_pair),
    .pilot_push_index   (pilot_push_index),
    .train_base         (train_base),
    .train_taken        (train_taken),
    .train_start        (train_start),
    .train_continue     (train_continue),
    .train_truncate     (train_truncate),
    .train_complete     (train_complete),
    .train_beats        (train_beats),
    .train_lanes        (train_lanes),
    .train_data         (train_data),
    .train_decide_late  (train_decide_late),
    .train_keep_late    (train_keep_late),
    .train_decide_now   (train_decide_now),
    .train_keep_now     (train_keep_now)
  );

  dfr_pilot_fifo u_pilot_fifo (
    .clk              (clk_rx),
    .reset_n          (reset_rx_n),
    .scan_en          (scan_en),
    .push             (pilot_push),
    .push_data        (pilot_push_data),
    .push_pair        (pilot_push_pair),
    .push_index       (pilot_push_index),
    .est_pilot_ready  (est_pilot_ready),
    .est_pilot_valid  (est_pilot_valid),
    .est_pilot_data   (est_pilot_data),
    .est_pilot_pair   (est_pilot_pair),
    .est_pilot_index  (est_pilot_index),
    .pilot_drop_event (pilot_drop_event)
  );

  dfr_train_fifo u_train_fifo (
    .clk              (clk_rx),
    .reset_n          (reset_rx_n),
    .scan_en          (scan_en),
    .write_start      (train_start),
    .write_continue   (train_continue),
    .write_truncate   (train_truncate),
    .write_complete   (train_complete),
    .write_beats      (train_beats),
    .write_lanes      (train_lanes),
    .write_data       (train_data),
    .decide_late      (train_decide_late),
    .keep_late        (train_keep_late),
    .decide_now       (train_decide_now),
    .keep_now         (train_keep_now),
    .write_base       (train_base),
    .write_taken      (train_taken),
    .est_train_ready  (est_train_ready),
    .est_train_valid  (est_train_valid),
    .est_train_first  (est_train_first),
    .est_train_data   (est_train_data),
    .train_drop_event (train_drop_event)
  );

  dfr_compact u_compact (
    .clk                (clk_rx),
    .reset_n            (reset_rx_n),
    .scan_en            (scan_en),
    .rx_length          (rx_length),
    .word_data          (word_data),
    .word_valid         (word_valid),
    .word_payload       (word_payload),
    .word_boundary      (word_boundary),
    .word_boundary_lane (word_boundary_lane),
    .window_before      (window_before),
    .window_after       (window_after),
    .window_restart     (window_restart),
    .pack_data          (pack_data),
    .pack_valid         (pack_valid),
    .pack_stop          (pack_stop)
  );

  // Elastic buffer and FEC output
  dfr_elastic u_elastic (
    .clk_rx          (clk_rx),
    .reset_rx_n      (buffer_reset_rx_n),
    .scan_en         (scan_en),
    .pack_data       (pack_data),
    .pack_valid      (pack_valid),
    .pack_stop       (pack_stop),
    .overflow_event  (overflow_event),
    .clk_fec         (clk_fec_root),
    .reset_fec_n     (buffer_reset_fec_n),
    .fec_start       (fec_start),
    .read_data       (read_data),
    .read_valid      (read_valid),
    .underflow_event (underflow_event),
    .fec_reading     (fec_reading)
  );

  dfr_egress u_egress (
    .clk        (clk_fec_root),
    .reset_n    (buffer_reset_fec_n),
    .scan_en    (scan_en),
    .read_data  (read_data),
    .read_valid (read_valid),
    .fec_data   (fec_data),
    .fec_valid  (fec_valid)
  );

  // Registers
  dfr_apb_regs u_apb_regs (
    .clk               (pclk_root),
    .reset_n           (reset_apb_n),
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
    .lock_event        (lock_event),
    .loss_event        (loss_event),
    .miss_event        (miss_event),
    .pilot_drop_event  (pilot_drop_event),
    .train_drop_event  (train_drop_event),
    .overflow_event    (overflow_event),
    .clk_fec           (clk_fec_root),
    .reset_fec_n       (reset_fec_n),
    .fec_start         (fec_start),
    .underflow_event   (underflow_event),
    .fec_reading       (fec_reading)
  );

endmodule
