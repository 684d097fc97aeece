Test changes of the release 1.2 COMMIT ECO: the bench list runs commit_deferred behind commit, with +late_units
for a second pass in which frame 1's unit words reach the port during the parameter port's hold, and the
crossing's unit test follows param_hold and checks the held header, rst_n with a waiting set, a header in the
cycle the hold rises, and the deferred claim after an error (built without C++ function splitting, which
Verilator 5.046 gets wrong for it). Applied with patch -p1 from the project root.

--- a/design.json
+++ b/design.json
@@ -45,7 +45,7 @@
       "+test=yuv_9to8 +then=tile_edges +take_check",
       "+test=sgr_edges +then=clock_stop +take_check",
       "+test=frame_edges +then=narrow +take_check",
-      "+test=commit +take_check",
+      "+test=commit +then=commit_deferred +late_units +take_check",
       "+test=small +stall=1 +take_check",
       "+test=small +reset=core +take_check",
       "+test=small +reset=ahb +take_check",
--- a/tests/unit/cfg_cdc_tb.sv
+++ b/tests/unit/cfg_cdc_tb.sv
@@ -1,5 +1,6 @@
 // Register file and configuration crossing on two asynchronous clocks: COMMIT handshake,
-// rejection while pending, each reset alone in mid-handshake, and the status transfer
+// rejection while pending, the parameter port's hold, each reset alone in mid-handshake, and
+// the status transfer
 `timescale 1ns/1fs
 module cfg_cdc_tb;
   import srlr_pkg::*;
@@ -46,6 +47,7 @@
   logic         order_error;
   logic         frame_word = 1'b0;
   logic         claim;
+  logic         param_hold;
   logic         frame_start = 1'b0;
   core_status_t status = '0;
 
@@ -58,7 +60,7 @@
   srlr_cfg_cdc u_cdc (
     .hclk, .hresetn, .staging, .commit, .commit_rejected, .pending, .core_busy,
     .core_slice_count, .core_reset, .stream_error, .param_error, .order_error,
-    .clk, .rst_n, .frame_word, .claim, .frame_start, .cfg, .status
+    .clk, .rst_n, .frame_word, .claim, .param_hold, .frame_start, .cfg, .status
   );
 
   // register map
@@ -308,13 +310,20 @@
 
   // core side
   // A FRAME_FIRST header at the parameter port, and its slice's start when the header claimed
-  // the request; the claims are kept in order like the parameter FIFO's tags.
+  // the request; the claims are kept in order like the parameter FIFO's tags. The port takes no
+  // FRAME_FIRST header while the crossing holds it, except in the cycle in which the hold rises,
+  // because lrp_ready is registered.
   realtime take_time = 0;
   bit      claims [$];
 
-  task automatic header_pulse();
+  task automatic header_pulse(input bit in_hold_cycle = 1'b0);
     @(posedge clk);
-    #0.05 frame_word = 1'b1;
+    #0.05;
+    while (param_hold === 1'b1 && !in_hold_cycle) begin
+      @(posedge clk);
+      #0.05;
+    end
+    frame_word = 1'b1;
     take_time = $realtime - 0.05;
     #0.1 claims.push_back(claim);
     @(posedge clk);
@@ -709,11 +718,25 @@
     wait_pending_clear("rst_n while acknowledging", 40);
   endtask
 
-  // A second FRAME_FIRST header claims while the first one's set still waits for its frame. Its
-  // copy waits for that frame's start and PENDING stays set until then, so each frame gets its own
-  // set. A core reset puts a waiting set into use and drops a deferred claim, whose request stays
-  // pending for the next header.
-  task automatic check_waiting_set(input bit reset_between);
+  task automatic wait_hold(input string check, input realtime limit_ns);
+    realtime start;
+    start = $realtime;
+    while (param_hold !== 1'b1) begin
+      @(posedge clk);
+      if ($realtime - start > limit_ns) begin
+        fail(check, $sformatf("no hold within %0.1f ns of the COMMIT", limit_ns));
+        return;
+      end
+    end
+  endtask
+
+  // A new COMMIT while the first header's set still waits for its frame holds the port. The next
+  // header passes once that frame has started and then claims and copies at once (variant 0). A
+  // core reset puts the waiting set into use and releases the hold (1). A header taken in the
+  // cycle the hold rises does not claim, and the request goes to the header after it (2). After
+  // an error the hold is off until the next frame start, and a header then claims with its copy
+  // deferred to the waiting frame's start (3).
+  task automatic check_waiting_set(input int variant);
     frame_cfg_t in_use;
     frame_cfg_t first;
     frame_cfg_t second;
@@ -727,33 +750,99 @@
     wait_pending_clear("waiting set", 40);
     second = random_config();
     write_config(second);
-    commit_now();
-    #12.0;
-    header_pulse();
-    #30.0;
-    read_reg(STATUS_ADDR, status_value);
-    ran("deferred claim");
-    if (status_value[0] !== 1'b1) fail("deferred claim", "PENDING cleared while the earlier set still waits");
-    if (cfg !== in_use) fail("deferred claim", "the configuration in use changed before a frame start");
-    if (reset_between) begin
-      core_reset_pulse(2);
-      claims.delete();
-      @(posedge clk);
-      ran("rst_n with a waiting set");
-      if (cfg !== first) fail("rst_n with a waiting set", "the waiting set did not go into use at rst_n");
-      take_pulse();
-      @(posedge clk);
-      if (cfg !== second) fail("rst_n with a waiting set", "the pending set was not taken after rst_n");
-      wait_pending_clear("rst_n with a waiting set", 40);
-    end else begin
+
+    if (variant == 2) begin
+      fork
+        commit_now();
+        begin
+          @(posedge param_hold);
+          header_pulse(1'b1);
+        end
+      join
+      ran("no claim in the hold's first cycle");
+      if (claims[$] !== 1'b0) fail("no claim in the hold's first cycle", "a header taken as the hold rose claimed the request");
+      #30.0;
+      read_reg(STATUS_ADDR, status_value);
+      if (status_value[0] !== 1'b1) fail("no claim in the hold's first cycle", "PENDING cleared with no claim");
       start_pulse();
       @(posedge clk);
-      if (cfg !== first) fail("deferred claim", "the earlier frame did not get its set");
-      wait_pending_clear("deferred claim", 40);
+      if (cfg !== first) fail("no claim in the hold's first cycle", "the earlier frame did not get its set");
       start_pulse();
       @(posedge clk);
-      if (cfg !== second) fail("deferred claim", "the later frame did not get its set");
+      if (cfg !== first) fail("no claim in the hold's first cycle", "the unclaimed header's frame changed the set");
+      take_pulse();
+      @(posedge clk);
+      if (cfg !== second) fail("no claim in the hold's first cycle", "the next header did not take the pending set");
+      wait_pending_clear("no claim in the hold's first cycle", 40);
+      return;
     end
+
+    commit_now();
+    wait_hold("hold while a set waits", 10.0);
+    ran("hold while a set waits");
+    #30.0;
+    read_reg(STATUS_ADDR, status_value);
+    if (status_value[0] !== 1'b1) fail("hold while a set waits", "PENDING cleared while the earlier set still waits");
+    if (cfg !== in_use) fail("hold while a set waits", "the configuration in use changed before a frame start");
+
+    case (variant)
+      0: begin
+        fork
+          header_pulse();
+          begin
+            #($urandom_range(20, 200) * 1.0);
+            ran("held header claims at once");
+            if (claims.size() != 1) fail("hold while a set waits", "a header passed the hold");
+            start_pulse();
+          end
+        join
+        if (claims[$] !== 1'b1) fail("held header claims at once", "the header after the hold did not claim");
+        @(posedge clk);
+        if (cfg !== first) fail("held header claims at once", "the earlier frame did not get its set");
+        wait_pending_clear("held header claims at once", 40);
+        #0.1;
+        if (pending_cleared - take_time > longest_clear) longest_clear = pending_cleared - take_time;
+        if (pending_cleared < take_time || pending_cleared - take_time > 25.0) begin
+          fail("held header claims at once", $sformatf("PENDING cleared %0.2f ns after the header", pending_cleared - take_time));
+        end
+        start_pulse();
+        @(posedge clk);
+        if (cfg !== second) fail("held header claims at once", "the later frame did not get its set");
+      end
+      1: begin
+        core_reset_pulse(2);
+        claims.delete();
+        @(posedge clk);
+        ran("rst_n with a waiting set");
+        if (cfg !== first) fail("rst_n with a waiting set", "the waiting set did not go into use at rst_n");
+        if (param_hold !== 1'b0) fail("rst_n with a waiting set", "the hold stayed on after rst_n");
+        take_pulse();
+        @(posedge clk);
+        if (cfg !== second) fail("rst_n with a waiting set", "the pending set was not taken after rst_n");
+        wait_pending_clear("rst_n with a waiting set", 40);
+      end
+      default: begin
+        @(posedge clk);
+        #0.05 status.param_error = 1'b1;
+        @(posedge clk);
+        #0.05 status.param_error = 1'b0;
+        header_pulse();
+        ran("deferred claim after an error");
+        if (claims[$] !== 1'b1) fail("deferred claim after an error", "a header taken after an error did not claim");
+        #30.0;
+        read_reg(STATUS_ADDR, status_value);
+        if (status_value[0] !== 1'b1) fail("deferred claim after an error", "PENDING cleared while the earlier set still waits");
+        if (cfg !== in_use) fail("deferred claim after an error", "the configuration in use changed before a frame start");
+        if (param_hold !== 1'b0) fail("deferred claim after an error", "the hold came back after a deferred claim");
+        start_pulse();
+        @(posedge clk);
+        if (cfg !== first) fail("deferred claim after an error", "the earlier frame did not get its set");
+        wait_pending_clear("deferred claim after an error", 40);
+        start_pulse();
+        @(posedge clk);
+        if (cfg !== second) fail("deferred claim after an error", "the later frame did not get its set");
+      end
+    endcase
   endtask
 
   // status word
@@ -848,7 +937,7 @@
     for (int i = 0; i < 24; i++) check_hresetn_pending(i[0]);
     for (int i = 0; i < 16; i++) check_rst_n_pending();
     for (int i = 0; i < 24; i++) check_rst_n_acknowledging();
-    for (int i = 0; i < 8; i++) check_waiting_set(i[0]);
+    for (int i = 0; i < 8; i++) check_waiting_set(i % 4);
     check_status();
     check_random(300);
 
--- a/tests/unit/run.sh
+++ b/tests/unit/run.sh
@@ -67,7 +67,10 @@
   && run in_port_interlock_tb in_port_interlock
 
 # register file and crossings, several clock phases
-if build cfg_cdc_tb rtl/srlr_pkg.sv rtl/srlr_sync.sv rtl/srlr_ahb_regs.sv rtl/srlr_cfg_cdc.sv tests/unit/cfg_cdc_tb.sv; then
+# Verilator 5.046 splits this test's long initial process over several C++ functions and loses a
+# fork's sync variable on the way, so the C++ does not compile. Its functions are left whole.
+if build cfg_cdc_tb --output-split-cfuncs 0 rtl/srlr_pkg.sv rtl/srlr_sync.sv rtl/srlr_ahb_regs.sv rtl/srlr_cfg_cdc.sv \
+    tests/unit/cfg_cdc_tb.sv; then
   for seed in 1 2 3 4 5 6 7 8; do
     run cfg_cdc_tb "cfg_cdc_seed$seed" +seed=$seed
   done
