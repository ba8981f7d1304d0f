--- a/tb/dfr_model_pkg.sv
+++ b/tb/dfr_model_pkg.sv
@@ -78,7 +78,7 @@
   localparam bit [11:0] ADDR_OVERFLOWS   = 12'h058;
   localparam bit [11:0] ADDR_UNDERFLOWS  = 12'h05C;
 
-  localparam bit [31:0] ID_VALUE = 32'h4446_5203;
+  localparam bit [31:0] ID_VALUE = 32'h4446_5204;
 
   // A flush lasts a few cycles of each clock. Words that a new window completes within
   // this many input words of the event that started the flush may be lost with it.
--- a/tb/dharwad_dfr_tb.sv
+++ b/tb/dharwad_dfr_tb.sv
@@ -118,6 +118,7 @@
   dfr_random     random;
   dfr_random     apb_random;
   dfr_random     apb_spacing;
+  dfr_random     apb_chaining;
   dfr_random     fec_random;
 
   string         test_name;
@@ -188,9 +189,35 @@
 
   // Register shadow and counter bases
   bit            pclk_ready_seen;
+  bit [31:0]     shadow[24];
   int            overflow_base;
   int            underflow_base;
 
+  // APB spacing. An access that follows the last one at once starts its setup phase in
+  // the cycle after the last ready cycle, with apb_psel held high, at this percentage.
+  int            apb_chain_percent;
+  bit            apb_open;
+  realtime       apb_ready_time;
+  event          apb_ended;
+  int            apb_back_to_back;
+  int            apb_after_idle;
+  int            apb_run;
+  int            apb_longest_run;
+
+  // Access handed to the APB master
+  typedef struct {
+    bit        write;
+    bit [11:0] address;
+    bit [31:0] data;
+    bit [3:0]  strobe;
+    int        expected_waits;
+    bit [31:0] read_data;
+    bit        error;
+  } apb_request_t;
+
+  apb_request_t  apb_request;
+  bit            apb_pending;
+
   // Report a failure and stop after many
   task automatic fail(string text);
     $display("ERROR %0t ps: %s", $realtime, text);
@@ -536,6 +563,95 @@
     end
   endtask
 
+  // Register map of the interface: reset values, writable bits and refused accesses
+  function automatic bit register_mapped(int word);
+    return word <= 1 || (word >= 4 && word <= 11) || (word >= 16 && word <= 23);
+  endfunction
+
+  function automatic bit register_read_only(int word);
+    return word == 0 || word >= 16;
+  endfunction
+
+  function automatic bit [31:0] register_reset(int word);
+    case (word)
+      0:       return ID_VALUE;
+      1:       return 32'h0000_0010;
+      4:       return 32'h0000_1F40;
+      5:       return 32'h0000_3E20;
+      6:       return 32'h6B2D_94E7;
+      7:       return 32'h0000_031E;
+      8:       return 32'h0000_0FA0;
+      9:       return 32'h0000_3E10;
+      10:      return 32'h1F83_C5A6;
+      11:      return 32'h0000_031E;
+      default: return 32'h0;
+    endcase
+  endfunction
+
+  function automatic bit [31:0] register_mask(int word);
+    case (word)
+      1:       return 32'h0000_003F;
+      4, 8:    return 32'h0000_3FFF;
+      5, 9:    return 32'h0000_FF3F;
+      6, 10:   return 32'hFFFF_FFFF;
+      7, 11:   return 32'h0000_0F3F;
+      default: return 32'h0;
+    endcase
+  endfunction
+
+  // Name of an access, returned as a string so that "read" is not padded to the width of "write"
+  function automatic string access_kind(bit write);
+    if (write) begin
+      return "write";
+    end
+    return "read";
+  endfunction
+
+  function automatic void reset_shadow();
+    foreach (shadow[word]) begin
+      shadow[word] = register_reset(word);
+    end
+  endfunction
+
+  // presetn returns every register to its reset value at once
+  always @(negedge presetn) begin
+    reset_shadow();
+  end
+
+  // Response of one access against the register map: apb_pslverr on an unmapped word and
+  // on a write to a read-only one, read data from the shadow, and zeros outside the fields
+  // of STATUS and the counters, whose values the runs check themselves
+  task automatic check_apb_response(bit write, bit [11:0] address, bit [31:0] data,
+                                    bit [3:0] strobe, bit [31:0] read_data, bit error,
+                                    string spacing);
+    int        word;
+    bit        refused;
+    bit [31:0] bytes;
+    bit [31:0] mask;
+    word    = int'(address[11:2]);
+    refused = !register_mapped(word) || (write && register_read_only(word));
+    if (error !== refused) begin
+      fail($sformatf("APB %s of 0x%03h %s gave apb_pslverr %0b, expected %0b",
+                     access_kind(write), address, spacing, error, refused));
+    end
+    if (write) begin
+      if (!refused) begin
+        bytes        = {{8{strobe[3]}}, {8{strobe[2]}}, {8{strobe[1]}}, {8{strobe[0]}}};
+        mask         = register_mask(word) & bytes;
+        shadow[word] = shadow[word] & ~mask | data & mask;
+      end
+    end else if (!register_mapped(word) || word < 16) begin
+      if (read_data !== (register_mapped(word) ? shadow[word] : 32'h0)) begin
+        fail($sformatf("APB read of 0x%03h %s returned 0x%08h, expected 0x%08h", address,
+                       spacing, read_data, register_mapped(word) ? shadow[word] : 32'h0));
+      end
+    end else if (word == 16 ? (read_data & ~32'h0000_0113) != 0 || read_data[1:0] == 2'd3 :
+                 read_data[31:16] != 0) begin
+      fail($sformatf("APB read of 0x%03h %s returned 0x%08h, with bits set outside its fields",
+                     address, spacing, read_data));
+    end
+  endtask
+
   // APB master. Every output changes apb_delay after a rising pclk edge, and the block's
   // outputs are taken as sampled at the edge.
   clocking apb_sample @(posedge pclk);
@@ -557,23 +673,58 @@
     apb_pprot   = apb_random.next()[2:0];
   endtask
 
-  task automatic apb_access(input bit write, input bit [11:0] address, input bit [31:0] data,
-                            input bit [3:0] strobe, output bit [31:0] read_data,
-                            output bit error, input int expected_waits);
-    int waits;
-    int idle;
+  // Wait for the drive time that follows the last ready edge
+  task automatic wait_after_ready();
+    realtime left;
+    left = apb_ready_time + apb_delay - $realtime;
+    if (left > 0.0) begin
+      #(left);
+    end
+  endtask
 
-    // Start the setup phase after 1 to 3 rising edges with apb_psel low
-    idle = 1 + apb_spacing.below(apb_idle_longest);
-    forever begin
-      @(posedge pclk);
-      #(apb_delay);
-      if (apb_idle_edges >= idle) begin
-        break;
+  // An access either follows the last ready edge at once with apb_psel held high, or
+  // leaves apb_psel low for 1 to 3 cycles
+  task automatic drive_apb_access(input bit write, input bit [11:0] address,
+                                  input bit [31:0] data, input bit [3:0] strobe,
+                                  output bit [31:0] read_data, output bit error,
+                                  input int expected_waits);
+    int    waits;
+    int    idle;
+    bit    open;
+    bit    chained;
+    string spacing;
+    open    = apb_open;
+    chained = 0;
+    if (open) begin
+      chained = apb_chaining.below(100) < apb_chain_percent;
+    end
+    apb_open = 0;
+    if (chained) begin
+      idle    = 0;
+      spacing = "back to back";
+      apb_back_to_back++;
+      apb_run++;
+      wait_after_ready();
+    end else begin
+      idle    = 1 + apb_spacing.below(apb_idle_longest);
+      spacing = $sformatf("after %0d idle cycles", idle);
+      apb_after_idle++;
+      apb_run = 1;
+      if (open) begin
+        wait_after_ready();
+        drive_apb_idle();
+      end
+      forever begin
+        @(posedge pclk);
+        #(apb_delay);
+        if (apb_idle_edges >= idle) begin
+          break;
+        end
+        drive_apb_idle();
       end
-      drive_apb_idle();
     end
     apb_idle_cycles[idle]++;
+    apb_longest_run = (apb_run > apb_longest_run) ? apb_run : apb_longest_run;
     apb_psel    = 1'b1;
     apb_penable = 1'b0;
     apb_pwrite  = write;
@@ -605,13 +756,69 @@
     error     = apb_sample.apb_pslverr;
     // Check read data on reads only, since APB leaves it free on writes
     if ($isunknown(apb_sample.apb_pslverr) || (!write && $isunknown(apb_sample.apb_prdata))) begin
-      fail($sformatf("APB access to 0x%03h returned unknown bits", address));
+      fail($sformatf("APB access to 0x%03h %s returned unknown bits", address, spacing));
     end
     if (expected_waits >= 0 && waits != expected_waits) begin
-      fail($sformatf("APB access to 0x%03h took %0d wait states", address, waits));
+      fail($sformatf("APB %s of 0x%03h %s took %0d wait states, expected %0d",
+                     access_kind(write), address, spacing, waits, expected_waits));
     end
+    check_apb_response(write, address, data, strobe, read_data, error, spacing);
+
+    // Leave the bus to an access that starts before the next drive time
+    apb_ready_time = $realtime;
+    apb_open       = 1;
+    -> apb_ended;
+  endtask
+
+  // Close the bus after an access that no other follows at once
+  always begin
+    @(apb_ended);
     #(apb_delay);
-    drive_apb_idle();
+    if (apb_open) begin
+      drive_apb_idle();
+      apb_open = 0;
+    end
+  end
+
+  // Check apb_pslverr at every change of it, apb_pready or presetn. It may be high only
+  // with apb_pready, and it falls as soon as presetn is asserted.
+  always @(presetn or apb_pready or apb_pslverr or checks_armed) begin
+    #1;
+    if (checks_armed && apb_pslverr !== 1'b0) begin
+      if (presetn !== 1'b1) begin
+        fail($sformatf("apb_pslverr is %b while presetn is asserted", apb_pslverr));
+      end else if (apb_pready !== 1'b1) begin
+        fail($sformatf("apb_pslverr is %b while apb_pready is %b", apb_pslverr, apb_pready));
+      end
+    end
+  end
+
+  // Make the accesses that apb_access hands over in a process of their own. The simulator
+  // copies a task into every call, so this keeps one copy of the access and its checks.
+  initial begin
+    forever begin
+      wait (apb_pending);
+      drive_apb_access(apb_request.write, apb_request.address, apb_request.data,
+                       apb_request.strobe, apb_request.read_data, apb_request.error,
+                       apb_request.expected_waits);
+      apb_pending = 0;
+    end
+  end
+
+  task automatic apb_access(input bit write, input bit [11:0] address, input bit [31:0] data,
+                            input bit [3:0] strobe, output bit [31:0] read_data,
+                            output bit error, input int expected_waits);
+    // Wait for the master, then hand the access over
+    wait (!apb_pending);
+    apb_request.write          = write;
+    apb_request.address        = address;
+    apb_request.data           = data;
+    apb_request.strobe         = strobe;
+    apb_request.expected_waits = expected_waits;
+    apb_pending                = 1;
+    wait (!apb_pending);
+    read_data = apb_request.read_data;
+    error     = apb_request.error;
   endtask
 
   task automatic apb_read(input bit [11:0] address, output bit [31:0] value);
@@ -1010,8 +1217,13 @@
     foreach (board.errors[i]) begin
       fail(board.errors[i]);
     end
-    $display("INFO APB accesses after 1, 2 and 3 idle cycles: %0d, %0d, %0d", apb_idle_cycles[1],
-             apb_idle_cycles[2], apb_idle_cycles[3]);
+    $display("INFO APB accesses after 0, 1, 2 and 3 idle cycles: %0d, %0d, %0d, %0d",
+             apb_idle_cycles[0], apb_idle_cycles[1], apb_idle_cycles[2], apb_idle_cycles[3]);
+    if (apb_back_to_back == 0 || apb_after_idle == 0) begin
+      fail("stimulus: the run did not mix back-to-back and idle-separated APB accesses");
+    end
+    $display("INFO %0d back-to-back APB accesses checked, %0d after 1 to 3 idle cycles, up to %0d with apb_psel held high",
+             apb_back_to_back, apb_after_idle, apb_longest_run);
     if (failures == 0) begin
       $display("BENCH PASS");
     end else begin
@@ -2006,6 +2218,375 @@
     expect_read(ADDR_ID, ID_VALUE, "ID after presetn");
     wait_words(50);
     expect_read(ADDR_STATUS, 32'h0000_0112, "STATUS after presetn");
+
+    // Return to mode A with the default framing and no traffic, where the back-to-back
+    // cases start
+    stop_traffic();
+    wait_rx(40);
+    program_framing(0, default_framing(0));
+    rate_sel   = 1'b0;
+    upstream_b = 1'b0;
+    $display("INFO %0t ps: rate_sel set to 0 with the upstream quiet", $realtime);
+    schedule_fec_move(0);
+    wait_rx(100);
+    model.switch_mode(0);
+    back_to_back_cases("after the switch to mode A");
+    finish_run();
+  endtask
+
+  // Back-to-back accesses
+
+  // One access of any kind, judged against the register map by apb_access
+  task automatic apb_checked(bit write, bit [11:0] address, bit [31:0] data = 0,
+                             bit [3:0] strobe = 4'hF);
+    bit [31:0] value;
+    bit        error;
+    apb_access(write, address, data, strobe, value, error, 1);
+  endtask
+
+  // Read every mapped register back to back. ID and the read-write registers come first,
+  // so that STATUS and the counters are read at least 30 pclk cycles after a reset of
+  // their synchronizers.
+  task automatic read_map(bit [31:0] status, string when);
+    bit [11:0] order[18];
+    bit [31:0] values[18];
+    bit [31:0] expected[6];
+    bit        error;
+    int        chain_percent;
+    int        underflows;
+    order = '{ADDR_ID, ADDR_BUFFER, ADDR_A_LENGTH, ADDR_A_SPACING, ADDR_A_PATTERN, ADDR_A_LOCK,
+              ADDR_B_LENGTH, ADDR_B_SPACING, ADDR_B_PATTERN, ADDR_B_LOCK, ADDR_STATUS,
+              ADDR_LOCK_COUNT, ADDR_LOSS_COUNT, ADDR_MISS_COUNT, ADDR_PILOT_DROPS,
+              ADDR_TRAIN_DROPS, ADDR_OVERFLOWS, ADDR_UNDERFLOWS};
+    chain_percent     = apb_chain_percent;
+    apb_chain_percent = 100;
+    foreach (order[i]) begin
+      apb_access(0, order[i], 0, 0, values[i], error, 1);
+    end
+    apb_chain_percent = chain_percent;
+
+    // Compare STATUS and the counters, as check_counters does
+    if (values[10] != status) begin
+      fail($sformatf("STATUS reads 0x%08h %s, expected 0x%08h", values[10], when, status));
+    end
+    expected = '{model.lock_count & 16'hFFFF, model.loss_count & 16'hFFFF,
+                 model.miss_count & 16'hFFFF, board.pilot_drops_in(model.epoch),
+                 board.train_drops_in(model.epoch), board.overflow_skips - overflow_base};
+    for (int i = 0; i < 6; i++) begin
+      if (values[11 + i] != expected[i]) begin
+        fail($sformatf("counter 0x%03h reads 0x%08h %s, expected 0x%08h", order[11 + i],
+                       values[11 + i], when, expected[i]));
+      end
+    end
+    underflows = board.contiguous_gaps - underflow_base;
+    if (values[17] < underflows || values[17] > fec_valid_falls) begin
+      fail($sformatf("UNDERFLOWS reads %0d %s, with %0d underflows seen and %0d ends of fec_valid",
+                     values[17], when, underflows, fec_valid_falls));
+    end
+    $display("INFO %0t ps: register map read back to back %s", $realtime, when);
+  endtask
+
+  // Expect the access in progress to complete at the fifth rising pclk edge after presetn
+  // rises. Called as presetn rises, it checks each edge at the falling edge before it.
+  task automatic expect_completion_after_presetn(string what);
+    for (int edge_count = 1; edge_count <= 5; edge_count++) begin
+      @(negedge pclk);
+      #1;
+      if (edge_count < 5 && apb_pready !== 1'b0) begin
+        fail($sformatf("apb_pready high at rising edge %0d after presetn rose, %s", edge_count, what));
+      end
+      if (edge_count == 5 && !(apb_psel && apb_penable && apb_pready === 1'b1)) begin
+        fail($sformatf("the access %s did not complete at the fifth rising edge after presetn rose", what));
+      end
+    end
+  endtask
+
+  // presetn asserted in a back-to-back access, in its setup phase (0) or in the first (1)
+  // or second (2) cycle of its access phase. The access is held with apb_pready low and
+  // is served once the domain has left reset, with every register at its reset value.
+  // In the second cycle of a refused access the reset also cuts off apb_pslverr, which
+  // the access gets again when it is served.
+  task automatic presetn_in_access(int phase, bit write, bit [11:0] address, bit [31:0] data);
+    string where;
+    string cycle;
+    string kind;
+    bit    refused;
+    case (phase)
+      0:       cycle = "the setup phase";
+      1:       cycle = "the first access-phase cycle";
+      default: cycle = "the second access-phase cycle";
+    endcase
+    refused = !register_mapped(int'(address[11:2])) ||
+              (write && register_read_only(int'(address[11:2])));
+    kind  = refused ? {"refused ", access_kind(write)} : access_kind(write);
+    where = $sformatf("in %s of a %s of 0x%03h", cycle, kind, address);
+    apb_checked(0, ADDR_A_PATTERN);
+    fork
+      begin
+        bit [31:0] unused;
+        bit        error;
+        apb_access(write, address, data, 4'hF, unused, error, -1);
+      end
+      begin
+        // Assert presetn 2 ns after the falling edge of the chosen cycle, once the master
+        // has driven it
+        repeat (phase + 1) begin
+          @(negedge pclk);
+        end
+        #2000;
+        if (phase == 2 && apb_pready !== 1'b1) begin
+          fail("apb_pready is not high in the second access-phase cycle");
+        end
+        if (phase == 2 && apb_pslverr !== refused) begin
+          fail($sformatf("apb_pslverr is not %0b before presetn is asserted %s", refused, where));
+        end
+        presetn = 1'b0;
+        model.reset_registers();
+        #1;
+        if (apb_pready !== 1'b0) begin
+          fail($sformatf("apb_pready is not low at once after presetn is asserted %s", where));
+        end
+        if (apb_pslverr !== 1'b0) begin
+          fail($sformatf("apb_pslverr is not low at once after presetn is asserted %s", where));
+        end
+        repeat (3) begin
+          @(negedge pclk);
+          #1;
+          if (apb_pready !== 1'b0) begin
+            fail($sformatf("apb_pready is high while presetn is asserted %s", where));
+          end
+        end
+        release_apb_reset();
+        expect_completion_after_presetn($sformatf("held across presetn %s", where));
+      end
+    join
+    apb_checked(0, address);
+    read_map(32'h0000_0102, $sformatf("after presetn %s", where));
+  endtask
+
+  // A write whose setup phase is sampled at a given rising edge after presetn rises, with
+  // more accesses back to back after it. The domain leaves reset at the second edge, so
+  // the third is the first cycle after presetn ends, and a write sampled at the second
+  // is held until then.
+  task automatic access_after_presetn(int setup_edge);
+    string what;
+    what = $sformatf("with its setup phase at rising edge %0d after presetn rose", setup_edge);
+    @(negedge pclk);
+    presetn = 1'b0;
+    model.reset_registers();
+    wait_pclk(3);
+    release_apb_reset();
+    fork
+      begin
+        bit [31:0] unused;
+        bit        error;
+        repeat (setup_edge - 1) begin
+          @(negedge pclk);
+        end
+        apb_access(1, ADDR_B_LENGTH, 32'h0000_0BB8 + setup_edge, 4'hF, unused, error,
+                   (setup_edge == 3) ? 1 : -1);
+        apb_checked(0, ADDR_B_LENGTH);
+        apb_checked(0, ADDR_A_LOCK);
+        apb_checked(0, 12'h0F0);
+      end
+      expect_completion_after_presetn(what);
+    join
+    read_map(32'h0000_0102, $sformatf("after a write %s", what));
+  endtask
+
+  // A write and reads back to back after a reset of clk_fec or clk_rx alone. Called at a
+  // falling pclk edge, the first setup phase is driven after the next rising edge (cycles
+  // 0) or one cycle later (cycles 1). The reset is released just after the falling edge
+  // that follows, and its domain leaves reset about 3 ns later, so the rising edge after
+  // that samples the first setup phase at cycles 0.
+  task automatic accesses_after_release(int cycles, bit [11:0] address, bit [31:0] data);
+    repeat (cycles) begin
+      @(negedge pclk);
+    end
+    apb_checked(1, address, data);
+    apb_checked(0, address);
+    apb_checked(0, ADDR_ID);
+    apb_checked(0, 12'h060);
+    apb_checked(0, ADDR_A_LENGTH);
+  endtask
+
+  task automatic fec_reset_then_access(int hold, int cycles, bit [11:0] address, bit [31:0] data);
+    fec_assert_request = 1;
+    @(fec_tick);
+    wait_fec(hold);
+    @(negedge pclk);
+    fork
+      begin
+        @(negedge pclk);
+        release_fec_reset();
+      end
+      accesses_after_release(cycles, address, data);
+    join
+    $display("INFO %0t ps: rst_fec_n pulsed, accesses from pclk cycle %0d after it", $realtime, cycles);
+  endtask
+
+  task automatic rx_reset_then_access(int hold, int distance, int cycles, bit [11:0] address,
+                                      bit [31:0] data);
+    rx_assert_request = 1;
+    @(rx_tick);
+    wait_rx(hold);
+    rephase_distance = distance;
+    rephase_request  = 1;
+    @(negedge pclk);
+    fork
+      begin
+        @(negedge pclk);
+        release_rx_reset();
+      end
+      accesses_after_release(cycles, address, data);
+    join
+    wait_rx(4);
+    $display("INFO %0t ps: rst_rx_n pulsed, accesses from pclk cycle %0d after it", $realtime, cycles);
+  endtask
+
+  // Directed back-to-back cases, from mode A out of lock with the registers at their
+  // reset values and the upstream quiet
+  task automatic back_to_back_cases(string start);
+    framing_t framing;
+    longint   first_cycle;
+    int       window;
+    int       losses;
+    int       first_count;
+    first_count       = apb_back_to_back;
+    apb_chain_percent = 100;
+    read_map(32'h0000_0000, start);
+
+    // Write then read, on one address and on two
+    apb_checked(1, ADDR_A_LENGTH, 32'h0000_1234);
+    apb_checked(0, ADDR_A_LENGTH);
+    apb_checked(1, ADDR_A_SPACING, 32'hFFFF_1B0C);
+    apb_checked(0, ADDR_B_SPACING);
+    apb_checked(1, ADDR_B_PATTERN, 32'hC3A5_5A3C);
+    apb_checked(0, ADDR_B_PATTERN);
+    apb_checked(1, ADDR_A_PATTERN, 32'h0F0F_3C3C);
+    apb_checked(0, ADDR_ID);
+    apb_checked(1, ADDR_BUFFER, 32'hFFFF_FF25, 4'b0001);
+    apb_checked(0, 12'h007);
+    apb_checked(1, ADDR_B_LOCK, 32'h0000_0A11, 4'b0010);
+    apb_checked(0, ADDR_B_LOCK);
+    apb_checked(1, ADDR_A_LOCK, 32'h0000_0518);
+    apb_checked(1, ADDR_B_LENGTH, 32'h0000_0123);
+    apb_checked(0, ADDR_A_LOCK);
+    apb_checked(0, ADDR_B_LENGTH);
+
+    // Read then write, and read again
+    apb_checked(0, ADDR_A_PATTERN);
+    apb_checked(1, ADDR_A_PATTERN, 32'h1234_5678);
+    apb_checked(0, ADDR_A_PATTERN);
+    apb_checked(0, ADDR_B_SPACING);
+    apb_checked(1, ADDR_A_SPACING, 32'h0000_2A18);
+    apb_checked(0, ADDR_A_SPACING);
+
+    // Refused accesses next to good ones, each way round
+    apb_checked(0, 12'h030);
+    apb_checked(0, ADDR_A_LENGTH);
+    apb_checked(0, 12'h060);
+    apb_checked(1, ADDR_ID, 32'hFFFF_FFFF);
+    apb_checked(0, ADDR_ID);
+    apb_checked(1, ADDR_B_LENGTH, 32'h0000_0456);
+    apb_checked(1, ADDR_STATUS, 32'hFFFF_FFFF);
+    apb_checked(0, ADDR_B_LENGTH);
+    apb_checked(1, 12'hFFC, 32'hFFFF_FFFF);
+    apb_checked(1, ADDR_A_LOCK, 32'h0000_0214);
+    apb_checked(1, ADDR_LOCK_COUNT, 32'h0000_FFFF);
+    apb_checked(0, ADDR_A_LOCK);
+    apb_checked(1, 12'h00C, 32'hFFFF_FFFF);
+    apb_checked(0, ADDR_UNDERFLOWS);
+    apb_checked(0, 12'h100);
+    apb_checked(1, ADDR_OVERFLOWS, 32'h0000_0007);
+    apb_checked(1, 12'h800, 32'h0000_0007);
+    apb_checked(0, ADDR_BUFFER);
+    read_map(32'h0000_0000, "after pairs and refused accesses");
+
+    // Restore the reset values, back to back
+    for (int word = 1; word < 12; word++) begin
+      if (register_mask(word) != 0) begin
+        apb_checked(1, 12'(4 * word), register_reset(word));
+      end
+    end
+    read_map(32'h0000_0000, "after restoring the reset values");
+
+    // Traffic in mode A, and the map in lock
+    wait_pclk(12);
+    start_traffic(2 * 32 + 1);
+    wait_words(100);
+    read_map(32'h0000_0102, "in lock in mode A");
+
+    // Pairs on the registers of mode B and refused accesses, in traffic
+    first_cycle = fec_cycles;
+    window      = model.window;
+    losses      = model.loss_count;
+    apb_checked(1, ADDR_B_PATTERN, 32'h5A5A_C3C3);
+    apb_checked(0, ADDR_B_PATTERN);
+    apb_checked(0, ADDR_STATUS);
+    apb_checked(1, ADDR_B_LOCK, 32'h0000_0B16);
+    apb_checked(0, 12'h03C);
+    apb_checked(0, ADDR_B_LOCK);
+    apb_checked(1, ADDR_MISS_COUNT, 32'h0000_0001);
+    apb_checked(1, ADDR_B_SPACING, 32'h0000_4010);
+    apb_checked(0, ADDR_A_SPACING);
+    apb_checked(0, ADDR_B_SPACING);
+
+    // presetn in a setup phase and in each cycle of an access phase, and in the ready
+    // cycle of an unmapped read and of a write to a read-only register, then a write in
+    // the first cycle after presetn ends and one started before
+    presetn_in_access(0, 1, ADDR_B_LENGTH, 32'h0000_0BB8);
+    presetn_in_access(1, 0, ADDR_B_LENGTH, 32'h0000_0000);
+    presetn_in_access(2, 1, ADDR_B_LOCK, 32'h0000_051C);
+    presetn_in_access(2, 0, ADDR_B_LOCK, 32'h0000_0000);
+    presetn_in_access(2, 0, 12'h0F8, 32'h0000_0000);
+    presetn_in_access(2, 1, ADDR_ID, 32'hFFFF_FFFF);
+    access_after_presetn(3);
+    access_after_presetn(2);
+    wait_superframes(1.0);
+    expect_undisturbed(first_cycle, window, losses, "across presetn in back-to-back accesses");
+    program_framing(1, default_framing(1));
+
+    // rst_fec_n, then rst_rx_n, each followed by accesses from the first pclk cycle after
+    // it ends. B_PATTERN written after rst_rx_n must reach the clk_rx domain, since mode B
+    // locks on it below.
+    fec_reset_then_access(10, 0, ADDR_BUFFER, 32'h0000_0010);
+    wait_words(60);
+    fec_reset_then_access(12, 1, ADDR_B_LOCK, 32'h0000_031E);
+    wait_words(60);
+    rx_reset_then_access(8, 3, 0, ADDR_A_LOCK, 32'h0000_031E);
+    wait_model_state(LOCK);
+    wait_words(60);
+    framing = default_framing(1);
+    framing.pattern = 32'h94D2_6B18;
+    rx_reset_then_access(8, 5, 1, ADDR_B_PATTERN, framing.pattern);
+    model.configure(1, framing);
+    wait_model_state(LOCK);
+    wait_words(60);
+    read_map(32'h0000_0102, "after rst_fec_n and rst_rx_n");
+
+    // Mode B, and pairs on the registers of mode A there
+    rate_switch(1, 4000 - 25);
+    wait_words(100);
+    read_map(32'h0000_0112, "in lock in mode B");
+    apb_checked(1, ADDR_A_PATTERN, 32'hA5A5_0F0F);
+    apb_checked(0, ADDR_A_PATTERN);
+    apb_checked(0, ADDR_B_PATTERN);
+    apb_checked(1, ADDR_A_PATTERN, 32'h6B2D_94E7);
+    apb_checked(0, 12'h0C4);
+    apb_checked(0, ADDR_A_PATTERN);
+
+    if (apb_longest_run < 3 || apb_back_to_back - first_count < 100) begin
+      fail($sformatf("stimulus: %0d back-to-back accesses, up to %0d with apb_psel held high",
+                     apb_back_to_back - first_count, apb_longest_run));
+    end
+    $display("INFO %0t ps: %0d back-to-back accesses checked in the directed cases", $realtime,
+             apb_back_to_back - first_count);
+  endtask
+
+  task automatic run_apb_back_to_back();
+    power_up(0);
+    back_to_back_cases("after reset in mode A");
     finish_run();
   endtask
 
@@ -2114,6 +2695,14 @@
     pclk_ready_seen     = 0;
     overflow_base       = 0;
     underflow_base      = 0;
+    apb_chain_percent   = 50;
+    apb_open            = 0;
+    apb_pending         = 0;
+    apb_back_to_back    = 0;
+    apb_after_idle      = 0;
+    apb_run             = 0;
+    apb_longest_run     = 0;
+    reset_shadow();
 
     $timeformat(-12, 0, "", 0);
     if (!$value$plusargs("test=%s", test_name)) begin
@@ -2128,6 +2717,7 @@
     random = new(64'(seed) * 64'd104729 + 64'd3);
     apb_random = new(64'(seed) * 64'd1299709 + 64'd5);
     apb_spacing = new(64'(seed) * 64'd49979687 + 64'd19);
+    apb_chaining = new(64'(seed) * 64'd15485863 + 64'd11);
     // Mix the test's name into the clk_fec phase and the APB delay, so that the runs of one
     // seed do not share them
     run_key = 0;
@@ -2152,6 +2742,7 @@
       "framing_ends": run_framing_ends();
       "elastic":      run_elastic();
       "lock_tuning":  run_lock_tuning();
+      "apb_back_to_back": run_apb_back_to_back();
       default:        fail($sformatf("unknown test %s", test_name));
     endcase
     report();
--- a/tests/unit/apb_regs_tb.sv
+++ b/tests/unit/apb_regs_tb.sv
@@ -54,6 +54,7 @@
   // Set chain for an access that the next one follows without an idle cycle
   bit chain = 1'b0;
   bit chained = 1'b0;
+  int chained_accesses = 0;
 
   // Register model
   logic [31:0] model [24];
@@ -185,7 +186,7 @@
   function automatic void reset_model();
     model = '{default: '0};
     writable_mask = '{default: '0};
-    model[0]  = 32'h4446_5203;
+    model[0]  = 32'h4446_5204;
     model[1]  = 32'h0000_0010;
     model[4]  = 32'h0000_1F40;
     model[5]  = 32'h0000_3E20;
@@ -215,6 +216,8 @@
     if (!chained) begin
       @(posedge pclk);
       #1;
+    end else begin
+      chained_accesses++;
     end
     chained     = 1'b0;
     apb_psel    = 1'b1;
@@ -438,10 +441,25 @@
       check_register(12'h030);
       write_register(12'h000, 32'hFFFF_FFFF, 4'hF);
       check_register(12'h014);
+
+      // Write then read on one address and on two, read then write, and refused accesses
+      // on either side of good ones, all in mode B while mode A is in use
+      write_register(12'h020, 32'h0000_0BB8, 4'hF);
+      check_register(12'h020);
+      write_register(12'h028, 32'hC3A5_5A3C, 4'hF);
+      check_register(12'h024);
+      check_register(12'h02C);
+      write_register(12'h02C, 32'h0000_0A11, 4'h2);
+      check_register(12'h02C);
+      write_register(12'h0FC, 32'hFFFF_FFFF, 4'hF);
+      write_register(12'h024, 32'h0000_2810, 4'hF);
+      write_register(12'h040, 32'hFFFF_FFFF, 4'hF);
+      check_register(12'h024);
+      check_register(12'h028);
       chain = 1'b0;
       check_register(12'h020);
       expect_changes(0, 0, "back-to-back accesses");
-      $display("  back-to-back accesses checked");
+      $display("  %0d back-to-back accesses checked", chained_accesses);
     end
 
     // Every writable register, whole words then single bytes
