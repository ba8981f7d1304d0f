diff -ruN a/rtl/dfr_position.sv b/rtl/dfr_position.sv
--- a/rtl/dfr_position.sv
+++ b/rtl/dfr_position.sv
@@ -134,6 +134,19 @@
     end
   end
 
+  // Flag boundaries only of a framing that the lock machine follows. Until a
+  // rebase takes effect the position is the hunt count or an old framing,
+  // while the lock state that extraction reads can already show verify or lock.
+  logic         tracking;
+
+  always_ff @(posedge clk) begin
+    if (!reset_n || restart) begin
+      tracking <= 1'b0;
+    end else if (rebase) begin
+      tracking <= 1'b1;
+    end
+  end
+
   logic         track_clk;
 
   dfr_clock_gate u_gate_track (
@@ -213,8 +226,11 @@
     end
   end
 
-  // Register the classified word
+  // Register the classified word. A word classified before the rebase takes
+  // effect carries no boundary, and the one already registered is masked in
+  // the rebase cycle.
   logic         word_clk;
+  logic         boundary_held;
 
   dfr_clock_gate u_gate_word (
     .clk         (clk),
@@ -226,7 +242,7 @@
   always_ff @(posedge word_clk) begin
     word_data          <= in_data;
     word_position      <= position;
-    word_boundary      <= boundary_here;
+    boundary_held      <= boundary_here && tracking && !rebase;
     word_boundary_lane <= boundary_lane;
     word_payload       <= payload;
     word_pilots        <= pilots;
@@ -236,6 +252,8 @@
     pilot_second_new   <= second_new;
   end
 
+  assign word_boundary = boundary_held && !rebase;
+
   // Pick the sign bits
   always_comb begin
     for (int lane = 0; lane < 32; lane++) begin
diff -ruN a/rtl/dfr_train_fifo.sv b/rtl/dfr_train_fifo.sv
--- a/rtl/dfr_train_fifo.sv
+++ b/rtl/dfr_train_fifo.sv
@@ -45,12 +45,21 @@
   // sequence gives its beats back when it is the only one; with a younger one
   // behind it, its beats are passed as dead and the read side skips them.
   logic        release_now;
+  logic        release_early;
+  logic        oldest_keep;
   logic        commit_now;
   logic        roll_back;
   logic        leaving;
   logic [3:0]  write_from;
 
-  assign release_now = pending[0] && decided[0] && (!keep[0] || truncated[0]);
+  // Release the oldest sequence in the cycle of its decision, so that a start
+  // in that cycle finds the space. A late decision can come one cycle after
+  // the next sequence starts, at N from 128 to 134.
+  assign oldest_keep   = decide_late ? keep_late : keep_now;
+  assign release_early = pending[0] && !decided[0] && (decide_late || decide_now) &&
+                         (!oldest_keep || truncated[0]);
+
+  assign release_now = (pending[0] && decided[0] && (!keep[0] || truncated[0])) || release_early;
   assign commit_now  = pending[0] && decided[0] && keep[0] && !truncated[0] && complete[0];
   assign roll_back   = release_now && !pending[1];
   assign leaving     = release_now || commit_now;
@@ -114,15 +123,16 @@
       truncated_next[0] = truncated[1];
     end
 
-    // Decisions arrive in stream order, the late one first
-    if (decide_late) begin
+    // Decisions arrive in stream order, the late one first. The first one goes
+    // to the oldest sequence, which has left already when it was released.
+    if (decide_late && !release_early) begin
       index = pending_next[0] && !decided_next[0] ? 1'b0 : 1'b1;
       if (pending_next[index]) begin
         decided_next[index] = 1'b1;
         keep_next[index]    = keep_late;
       end
     end
-    if (decide_now) begin
+    if (decide_now && !(release_early && !decide_late)) begin
       index = pending_next[0] && !decided_next[0] ? 1'b0 : 1'b1;
       if (pending_next[index]) begin
         decided_next[index] = 1'b1;
