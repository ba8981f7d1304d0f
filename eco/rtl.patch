diff -ruN a/rtl/dfr_apb_regs.sv b/rtl/dfr_apb_regs.sv
--- a/rtl/dfr_apb_regs.sv
+++ b/rtl/dfr_apb_regs.sv
@@ -24,6 +24,7 @@
   output logic [5:0]  rx_hit,
   output logic [3:0]  rx_misses,
   output logic        rx_config_changed,
+  output logic        rx_lock_changed,
   input  logic [1:0]  lock_state,
   input  logic        lock_event,
   input  logic        loss_event,
@@ -39,7 +40,7 @@
   input  logic        fec_reading
 );
 
-  localparam logic [31:0] IDENTITY = 32'h4446_5201;
+  localparam logic [31:0] IDENTITY = 32'h4446_5202;
 
   localparam logic [9:0] WORD_ID       = 10'h000;
   localparam logic [9:0] WORD_BUFFER   = 10'h001;
@@ -63,6 +64,9 @@
 
   localparam int COUNTERS = 7;
 
+  // HIT and MISSES are the low ten bits of a mode's clk_rx copy
+  localparam int LOCK_BITS = 10;
+
   logic        select;
   logic        enable;
   logic        write;
@@ -323,6 +327,8 @@
   logic [69:0] incoming [2];
   logic [69:0] shadow   [2];
   logic [69:0] active;
+  logic        framing_differs;
+  logic        lock_differs;
 
   dfr_sync u_toggle_rx_sync (
     .clk      (clk_rx),
@@ -350,13 +356,20 @@
     shadow[1] <= incoming[1];
   end
 
+  // A change of HIT or MISSES alone keeps the lock. With a framing change in
+  // the same load the restart takes the new values instead.
+  assign framing_differs = incoming[rx_mode][69:LOCK_BITS] != shadow[rx_mode][69:LOCK_BITS];
+  assign lock_differs    = incoming[rx_mode][LOCK_BITS-1:0] != shadow[rx_mode][LOCK_BITS-1:0];
+
   always_ff @(posedge clk_rx) begin
     if (!reset_rx_n) begin
       toggle_rx_taken   <= 1'b0;
       rx_config_changed <= 1'b0;
+      rx_lock_changed   <= 1'b0;
     end else begin
       toggle_rx_taken   <= toggle_rx_seen;
-      rx_config_changed <= load_rx & (incoming[rx_mode] != shadow[rx_mode]);
+      rx_config_changed <= load_rx & framing_differs;
+      rx_lock_changed   <= load_rx & lock_differs & ~framing_differs;
     end
   end
 
diff -ruN a/rtl/dfr_correlator.sv b/rtl/dfr_correlator.sv
--- a/rtl/dfr_correlator.sv
+++ b/rtl/dfr_correlator.sv
@@ -8,6 +8,7 @@
   input  logic         scan_en,
   input  logic [31:0]  rx_pattern,
   input  logic [5:0]   rx_hit,
+  input  logic         rx_lock_changed,
   input  logic         restart,
   input  logic [127:0] word_signs,
   input  logic         word_valid,
@@ -50,7 +51,10 @@
   endfunction
 
   // Copy the pattern with the first word of a setting and the threshold one
-  // stage later, so that each stage uses the setting of the word it holds.
+  // stage later, so that each stage uses the setting of the word it holds. A
+  // new HIT alone is taken at once, one cycle ahead of the new MISSES, unless a
+  // rate switch starts in that cycle and has the register mux already showing
+  // the other mode.
   logic         pattern_clk;
   logic         threshold_clk;
   logic [31:0]  pattern;
@@ -65,7 +69,7 @@
 
   dfr_clock_gate u_gate_threshold (
     .clk         (clk),
-    .enable      (!reset_n || word_restart),
+    .enable      (!reset_n || word_restart || (rx_lock_changed && !restart)),
     .test_enable (scan_en),
     .gated_clk   (threshold_clk)
   );
diff -ruN a/rtl/dfr_lock.sv b/rtl/dfr_lock.sv
--- a/rtl/dfr_lock.sv
+++ b/rtl/dfr_lock.sv
@@ -8,6 +8,7 @@
   input  logic        scan_en,
   input  logic        rx_mode,
   input  logic        rx_config_changed,
+  input  logic        rx_lock_changed,
   input  logic [13:0] rx_length,
   input  logic [3:0]  rx_misses,
   input  logic        frame_valid,
@@ -44,7 +45,12 @@
 
   assign restart = rx_config_changed || (rx_mode != mode_seen);
 
-  // Copy the framing at a new setting
+  // Copy the framing at a new setting, and MISSES again one cycle after the
+  // correlator takes a new HIT alone, when the first frame scored with it
+  // arrives. The framing fields then reload the values they hold. Neither copy
+  // is made in the cycle of a rate switch, whose mux already shows the other
+  // mode's fields.
+  logic        lock_update;
   logic        framing_clk;
   logic [13:0] length;
   logic [13:0] wrap_limit;
@@ -52,9 +58,17 @@
   logic [13:0] early_limit;
   logic [3:0]  misses_allowed;
 
+  always_ff @(posedge clk) begin
+    if (!reset_n) begin
+      lock_update <= 1'b0;
+    end else begin
+      lock_update <= rx_lock_changed && !restart;
+    end
+  end
+
   dfr_clock_gate u_gate_framing (
     .clk         (clk),
-    .enable      (!reset_n || frame_restart),
+    .enable      (!reset_n || frame_restart || (lock_update && !restart)),
     .test_enable (scan_en),
     .gated_clk   (framing_clk)
   );
diff -ruN a/rtl/dharwad_dfr.sv b/rtl/dharwad_dfr.sv
--- a/rtl/dharwad_dfr.sv
+++ b/rtl/dharwad_dfr.sv
@@ -71,6 +71,7 @@
   logic [5:0]  rx_hit;
   logic [3:0]  rx_misses;
   logic        rx_config_changed;
+  logic        rx_lock_changed;
   logic [5:0]  fec_start;
   logic [1:0]  lock_state;
   logic        lock_event;
@@ -253,6 +254,7 @@
     .scan_en            (scan_en),
     .rx_pattern         (rx_pattern),
     .rx_hit             (rx_hit),
+    .rx_lock_changed    (rx_lock_changed),
     .restart            (restart),
     .word_signs         (word_signs),
     .word_valid         (word_valid),
@@ -275,6 +277,7 @@
     .scan_en           (scan_en),
     .rx_mode           (rx_mode),
     .rx_config_changed (rx_config_changed),
+    .rx_lock_changed   (rx_lock_changed),
     .rx_length         (rx_length),
     .rx_misses         (rx_misses),
     .frame_valid       (frame_valid),
@@ -447,6 +450,7 @@
     .rx_hit            (rx_hit),
     .rx_misses         (rx_misses),
     .rx_config_changed (rx_config_changed),
+    .rx_lock_changed   (rx_lock_changed),
     .lock_state        (lock_state),
     .lock_event        (lock_event),
     .loss_event        (loss_event),
