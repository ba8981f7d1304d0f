--- a/rtl/dfr_apb_regs.sv
+++ b/rtl/dfr_apb_regs.sv
@@ -3,6 +3,7 @@
 module dfr_apb_regs (
   input  logic        clk,
   input  logic        reset_n,
+  input  logic        status_reset_n,
   input  logic        scan_en,
   input  logic        apb_psel,
   input  logic        apb_penable,
@@ -40,7 +41,7 @@
   input  logic        fec_reading
 );
 
-  localparam logic [31:0] IDENTITY = 32'h4446_5204;
+  localparam logic [31:0] IDENTITY = 32'h4446_5205;
 
   localparam logic [9:0] WORD_ID       = 10'h000;
   localparam logic [9:0] WORD_BUFFER   = 10'h001;
@@ -99,8 +100,9 @@
   logic [15:0] count_gray [COUNTERS];
   logic [15:0] count_seen [COUNTERS];
   logic [15:0] count      [COUNTERS];
-  logic [1:0]  state_seen;
-  logic [1:0]  state_last;
+  logic        ring_reset_n;
+  logic [2:0]  state_ring;
+  logic [2:0]  state_ring_seen;
   logic [1:0]  state_status;
   logic        mode_seen;
   logic        reading_seen;
@@ -475,7 +477,7 @@
   for (genvar c = 0; c < COUNTERS; c++) begin : g_count
     dfr_sync #(.WIDTH(16)) u_count_sync (
       .clk      (clk),
-      .reset_n  (reset_n),
+      .reset_n  (1'b1),
       .async_in (count_gray[c]),
       .sync_out (count_seen[c])
     );
@@ -488,23 +490,55 @@
     end
   end
 
-  // Status through synchronizers. STATE takes two bits at once from verify
-  // to lock, so a value is shown only after two equal samples.
-  dfr_sync #(.WIDTH(4)) u_status_sync (
-    .clk      (clk),
-    .reset_n  (reset_n),
-    .async_in ({lock_state, rx_mode, fec_reading}),
-    .sync_out ({state_seen, mode_seen, reading_seen})
-  );
+  // The lock state in a Johnson code: hunt is 000 or 111, verify 001 or 110
+  // and lock 011 or 100. Every change of state moves the code one step
+  // forward or back, so one bit changes, and each synchronized sample is a
+  // state that the lock machine held.
+  function automatic logic [1:0] ring_state(input logic [2:0] ring);
+    logic [2:0] folded;
+    folded = ring[2] ? ~ring : ring;
+    return {folded[1], folded[0] & ~folded[1]};
+  endfunction
+
+  function automatic logic [1:0] next_state(input logic [1:0] state);
+    return state == 2'd2 ? 2'd0 : state + 2'd1;
+  endfunction
+
+  // Clear the code one clk_rx cycle into the domain's reset, when the pclk
+  // side already holds its copy cleared, since the clear can change more
+  // than one bit
+  always_ff @(posedge clk_rx) begin
+    ring_reset_n <= reset_rx_n;
+  end
 
-  always_ff @(posedge clk) begin
-    if (!reset_n) begin
-      state_last   <= '0;
-      state_status <= '0;
-    end else begin
-      state_last   <= state_seen;
-      state_status <= state_seen == state_last ? state_seen : state_status;
+  always_ff @(posedge clk_rx) begin
+    if (!ring_reset_n) begin
+      state_ring <= '0;
+    end else if (lock_state == next_state(ring_state(state_ring))) begin
+      state_ring <= {state_ring[1:0], ~state_ring[2]};
+    end else if (lock_state != ring_state(state_ring)) begin
+      state_ring <= {~state_ring[0], state_ring[2:1]};
     end
   end
 
+  dfr_sync #(.WIDTH(3)) u_state_sync (
+    .clk      (clk),
+    .reset_n  (status_reset_n),
+    .async_in (state_ring),
+    .sync_out (state_ring_seen)
+  );
+
+  // Show hunt at once from the assertion of the domain's reset, since the
+  // synchronizer's own clear can reach its bits at different pclk edges
+  assign state_status = status_reset_n ? ring_state(state_ring_seen) : 2'd0;
+
+  // Mode and reading through synchronizers. No reset, so that a read just
+  // after presetn returns values that the domains hold.
+  dfr_sync #(.WIDTH(2)) u_status_sync (
+    .clk      (clk),
+    .reset_n  (1'b1),
+    .async_in ({rx_mode, fec_reading}),
+    .sync_out ({mode_seen, reading_seen})
+  );
+
 endmodule
--- a/rtl/dfr_elastic.sv
+++ b/rtl/dfr_elastic.sv
@@ -62,19 +62,44 @@
   logic [1:0]   flush_count;
   logic         copy_pointer;
   logic         read_now;
+  logic         read_reset_seen;
+  logic         write_reset_seen;
+  logic         write_reset_n;
+  logic         read_reset_n;
+
+  // Each side leaves reset only once the other side's reset has been released
+  // after it, so that neither acts on a pointer or toggle that the other
+  // published before a reset in which its clock stood still.
+  dfr_sync u_read_reset_sync (
+    .clk      (clk_rx),
+    .reset_n  (reset_rx_n),
+    .async_in (reset_fec_n),
+    .sync_out (read_reset_seen)
+  );
+
+  assign write_reset_n = reset_rx_n & read_reset_seen;
+
+  dfr_sync u_write_reset_sync (
+    .clk      (clk_fec),
+    .reset_n  (reset_fec_n),
+    .async_in (reset_rx_n),
+    .sync_out (write_reset_seen)
+  );
+
+  assign read_reset_n = reset_fec_n & write_reset_seen;
 
   // Write side (clk_rx)
 
   dfr_sync #(.WIDTH(7)) u_read_pointer_sync (
     .clk      (clk_rx),
-    .reset_n  (reset_rx_n),
+    .reset_n  (write_reset_n),
     .async_in (read_gray),
     .sync_out (read_gray_seen)
   );
 
   dfr_sync u_acknowledge_sync (
     .clk      (clk_rx),
-    .reset_n  (reset_rx_n),
+    .reset_n  (write_reset_n),
     .async_in (acknowledge),
     .sync_out (acknowledge_seen)
   );
@@ -90,7 +115,7 @@
   // Flush request: stop at once, flip the toggle one cycle later with the
   // pointer stable, then wait for the acknowledge
   always_ff @(posedge clk_rx) begin
-    if (!reset_rx_n) begin
+    if (!write_reset_n) begin
       writing      <= 1'b1;
       stop_pending <= 1'b0;
       request      <= 1'b0;
@@ -107,7 +132,7 @@
 
   // Pointer and its Gray copy, published with the SRAM write
   always_ff @(posedge clk_rx) begin
-    if (!reset_rx_n) begin
+    if (!write_reset_n) begin
       write_pointer     <= '0;
       write_gray        <= '0;
       read_pointer_seen <= '0;
@@ -139,14 +164,14 @@
 
   dfr_sync #(.WIDTH(7)) u_write_pointer_sync (
     .clk      (clk_fec),
-    .reset_n  (reset_fec_n),
+    .reset_n  (read_reset_n),
     .async_in (write_gray),
     .sync_out (write_gray_seen)
   );
 
   dfr_sync u_request_sync (
     .clk      (clk_fec),
-    .reset_n  (reset_fec_n),
+    .reset_n  (read_reset_n),
     .async_in (request),
     .sync_out (request_seen)
   );
@@ -166,7 +191,7 @@
   // Start, stream, underflow. While streaming, read_now orders a read at
   // every edge.
   always_ff @(posedge clk_fec) begin
-    if (!reset_fec_n) begin
+    if (!read_reset_n) begin
       read_now        <= 1'b0;
       underflow_event <= 1'b0;
     end else if (flushing || request_pending) begin
@@ -183,7 +208,7 @@
 
   // Flush: wait two cycles, copy the write pointer, wait two more, acknowledge
   always_ff @(posedge clk_fec) begin
-    if (!reset_fec_n) begin
+    if (!read_reset_n) begin
       flushing    <= 1'b0;
       flush_count <= '0;
       acknowledge <= 1'b0;
@@ -198,7 +223,7 @@
   end
 
   always_ff @(posedge clk_fec) begin
-    if (!reset_fec_n) begin
+    if (!read_reset_n) begin
       read_pointer       <= '0;
       read_gray          <= '0;
       read_valid         <= 1'b0;
--- a/rtl/dharwad_dfr.sv
+++ b/rtl/dharwad_dfr.sv
@@ -58,6 +58,7 @@
   logic reset_rx_n;
   logic reset_fec_n;
   logic reset_apb_n;
+  logic status_reset_n;
   logic buffer_reset_in_n;
   logic buffer_reset_rx_n;
   logic buffer_reset_fec_n;
@@ -184,6 +185,13 @@
     .reset_n    (reset_apb_n)
   );
 
+  // STATUS.STATE holds hunt in the pclk domain while the clk_rx domain is in reset
+  dfr_reset_sync u_reset_status (
+    .clk        (pclk_root),
+    .reset_in_n (reset_rx_n),
+    .reset_n    (status_reset_n)
+  );
+
   // The buffer control on both sides is reset by either domain reset
   assign buffer_reset_in_n = rst_rx_n & rst_fec_n;
 
@@ -430,6 +438,7 @@
   dfr_apb_regs u_apb_regs (
     .clk               (pclk_root),
     .reset_n           (reset_apb_n),
+    .status_reset_n    (status_reset_n),
     .scan_en           (scan_en),
     .apb_psel          (apb_psel),
     .apb_penable       (apb_penable),
