--- a/rtl/srlr_cfg_cdc.sv
+++ b/rtl/srlr_cfg_cdc.sv
@@ -3,7 +3,9 @@
 // When the parameter port takes a FRAME_FIRST header while the core sees the request and has not
 // acknowledged it, the core copies the shadow set into its taken set and raises the acknowledge,
 // and the four-phase cycle closes as usual. The taken set becomes the configuration in use when
-// that header's slice starts. Status runs the other way with a four-phase transfer of one word.
+// that header's slice starts. While a taken set waits for its frame and a new request is seen,
+// the parameter port is held, so the next FRAME_FIRST header is taken with its own set once the
+// waiting frame has started. Status runs the other way with a four-phase transfer of one word.
 module srlr_cfg_cdc
   import srlr_pkg::*;
 (
@@ -25,7 +27,9 @@
   input  logic        clk,
   input  logic        rst_n,
   input  logic        frame_word,
+  input  logic        param_drop,
   output logic        claim,
+  output logic        param_hold,
   input  logic        frame_start,
   output frame_cfg_t  cfg,
   input  core_status_t status
@@ -85,22 +89,31 @@
   );
 
   // taken set
-  // A FRAME_FIRST header that claims the request while an earlier taken set still waits for its
-  // frame (a one-slice frame whose header sits in the parameter FIFO) has its copy deferred to
-  // that frame's start, which keeps the earlier set intact. The request stays unacknowledged until
-  // then, so the shadow set holds still. A core reset loses the claiming headers, so a waiting
-  // set goes into use at once and a deferred claim is dropped, leaving its request pending.
+  // A new request that arrives while an earlier taken set still waits for its frame (a one-slice
+  // frame whose header sits in the parameter FIFO) holds the parameter port until that frame
+  // starts, so the next FRAME_FIRST header claims and copies at once. A header that the port took
+  // in the cycle the hold rose does not claim, and the request goes to the next FRAME_FIRST header.
+  // After a malformed stream the parser drops words and the waiting frame may need pixels that a
+  // source sends only for later headers, so the hold is released while the parser drops. A header
+  // taken then claims with its copy deferred to the waiting frame's start, which keeps the earlier
+  // set intact, and the request stays unacknowledged until then.
+  // A core reset loses the claiming headers, so a waiting set goes into use at once and a deferred
+  // claim is dropped, leaving its request pending. A copy on the reset edge is not acknowledged,
+  // because its header is lost with the FIFO.
   frame_cfg_t taken;
   logic       taken_valid;
   logic       claim_waiting;
+  logic       request_open;
   logic       copy;
 
-  assign claim = frame_word && cfg_req_seen && !cfg_ack && !claim_waiting;
-  assign copy = (claim && (!taken_valid || frame_start))
+  assign request_open = frame_word && cfg_req_seen && !cfg_ack && !claim_waiting;
+  assign claim = request_open && (!taken_valid || frame_start || param_drop);
+  assign copy = (request_open && (!taken_valid || frame_start))
                 || (claim_waiting && frame_start && cfg_req_seen);
+  assign param_hold = taken_valid && cfg_req_seen && !cfg_ack && !claim_waiting;
 
   always_ff @(posedge clk) begin
-    cfg_ack <= cfg_req_seen & (cfg_ack | copy);
+    cfg_ack <= cfg_req_seen & (cfg_ack | (copy & rst_n));
     if (copy) begin
       taken <= shadow;
     end
--- a/rtl/srlr_top.sv
+++ b/rtl/srlr_top.sv
@@ -78,6 +78,8 @@
   logic         status_order_error;
   logic         frame_word;
   logic         claim;
+  logic         param_hold;
+  logic         param_drop;
   logic         header_claim;
   logic         frame_take;
   logic         frame_start;
@@ -127,7 +129,9 @@
     .clk              (clk),
     .rst_n            (core_rst_n),
     .frame_word       (frame_word),
+    .param_drop       (param_drop),
     .claim            (claim),
+    .param_hold       (param_hold),
     .frame_start      (frame_start),
     .cfg              (cfg),
     .status           (status)
@@ -468,6 +472,8 @@
     .lrp_data      (lrp_data),
     .frame_word    (frame_word),
     .claim         (claim),
+    .param_hold    (param_hold),
+    .param_drop    (param_drop),
     .header_valid  (header_valid),
     .header        (header),
     .header_claim  (header_claim),
--- a/rtl/srlr_unit_seq.sv
+++ b/rtl/srlr_unit_seq.sv
@@ -17,6 +17,8 @@
 
   output logic         frame_word,
   input  logic         claim,
+  input  logic         param_hold,
+  output logic         param_drop,
 
   output logic         header_valid,
   output logic [63:0]  header,
@@ -91,7 +93,8 @@
       if (pop) begin
         rd_ptr <= rd_ptr + 1'b1;
       end
-      lrp_ready <= port_en && port_rst_n && (fifo_count_next + {{PTR_BITS{1'b0}}, accept} <= DEPTH - 1);
+      lrp_ready <= port_en && port_rst_n && !(param_hold && !param_drop)
+                   && (fifo_count_next + {{PTR_BITS{1'b0}}, accept} <= DEPTH - 1);
     end
   end
 
@@ -123,6 +126,7 @@
   assign header = word;
   assign header_valid = word_valid && is_header && (state == EXPECT_HEADER || state == DROP);
   assign unit_write = word_valid && !is_header && state == FILL;
+  assign param_drop = word_valid && state == DROP;
 
   always_comb begin
     pop = 1'b0;
