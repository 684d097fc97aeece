--- a/rtl/srlr_cfg_cdc.sv
+++ b/rtl/srlr_cfg_cdc.sv
@@ -3,7 +3,9 @@
 // When the parameter port takes a FRAME_FIRST header while the core sees the request and has not
 // acknowledged it, the core copies the shadow set into its taken set and raises the acknowledge,
 // and the four-phase cycle closes as usual. The taken set becomes the configuration in use when
-// that header's slice starts. Status runs the other way with a four-phase transfer of one word.
+// that header's slice starts. While a taken set waits for its frame and a new request is seen,
+// the parameter port takes no further FRAME_FIRST header until that frame starts. Status runs the
+// other way with a four-phase transfer of one word.
 module srlr_cfg_cdc
   import srlr_pkg::*;
 (
@@ -26,6 +28,7 @@
   input  logic        rst_n,
   input  logic        frame_word,
   output logic        claim,
+  output logic        param_hold,
   input  logic        frame_start,
   output frame_cfg_t  cfg,
   input  core_status_t status
@@ -85,22 +88,32 @@
   );
 
   // taken set
-  // A FRAME_FIRST header that claims the request while an earlier taken set still waits for its
-  // frame (a one-slice frame whose header sits in the parameter FIFO) has its copy deferred to
-  // that frame's start, which keeps the earlier set intact. The request stays unacknowledged until
-  // then, so the shadow set holds still. A core reset loses the claiming headers, so a waiting
-  // set goes into use at once and a deferred claim is dropped, leaving its request pending.
+  // A new request that arrives while an earlier taken set still waits for its frame (a one-slice
+  // frame whose header sits in the parameter FIFO) holds FRAME_FIRST headers at the port until that
+  // frame starts, so the next one claims and copies at once. A header that the port took up to the
+  // cycle the hold rose does not claim, and the request goes to the next FRAME_FIRST header.
+  // After an error the pixel slices may no longer match their headers until the core is reset, and
+  // a waiting frame may need pixels that a source sends only for later headers, so there is no hold
+  // until rst_n. A header taken then claims with its copy deferred to the waiting frame's start,
+  // which keeps the earlier set intact, and the request stays unacknowledged until then.
+  // A core reset loses the claiming headers, so a waiting set goes into use at once and a deferred
+  // claim is dropped, leaving its request pending. A copy on the reset edge is not acknowledged,
+  // because its header is lost with the FIFO.
   frame_cfg_t taken;
   logic       taken_valid;
   logic       claim_waiting;
+  logic       stream_fault;
+  logic       request_open;
   logic       copy;
 
-  assign claim = frame_word && cfg_req_seen && !cfg_ack && !claim_waiting;
-  assign copy = (claim && (!taken_valid || frame_start))
+  assign request_open = frame_word && cfg_req_seen && !cfg_ack && !claim_waiting;
+  assign claim = request_open && (!taken_valid || frame_start || stream_fault);
+  assign copy = (request_open && (!taken_valid || frame_start))
                 || (claim_waiting && frame_start && cfg_req_seen);
+  assign param_hold = taken_valid && cfg_req_seen && !cfg_ack && !claim_waiting && !stream_fault;
 
   always_ff @(posedge clk) begin
-    cfg_ack <= cfg_req_seen & (cfg_ack | copy);
+    cfg_ack <= cfg_req_seen & (cfg_ack | (copy & rst_n));
     if (copy) begin
       taken <= shadow;
     end
@@ -109,6 +122,14 @@
     end
   end
 
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      stream_fault <= 1'b0;
+    end else if (status.stream_error || status.param_error || status.order_error) begin
+      stream_fault <= 1'b1;
+    end
+  end
+
   always_ff @(posedge clk) begin
     if (!rst_n) begin
       taken_valid   <= 1'b0;
--- a/rtl/srlr_top.sv
+++ b/rtl/srlr_top.sv
@@ -78,6 +78,7 @@
   logic         status_order_error;
   logic         frame_word;
   logic         claim;
+  logic         param_hold;
   logic         header_claim;
   logic         frame_take;
   logic         frame_start;
@@ -128,6 +129,7 @@
     .rst_n            (core_rst_n),
     .frame_word       (frame_word),
     .claim            (claim),
+    .param_hold       (param_hold),
     .frame_start      (frame_start),
     .cfg              (cfg),
     .status           (status)
@@ -468,6 +470,7 @@
     .lrp_data      (lrp_data),
     .frame_word    (frame_word),
     .claim         (claim),
+    .param_hold    (param_hold),
     .header_valid  (header_valid),
     .header        (header),
     .header_claim  (header_claim),
--- a/rtl/srlr_unit_seq.sv
+++ b/rtl/srlr_unit_seq.sv
@@ -17,6 +17,7 @@
 
   output logic         frame_word,
   input  logic         claim,
+  input  logic         param_hold,
 
   output logic         header_valid,
   output logic [63:0]  header,
@@ -75,6 +76,13 @@
   // FRAME_FIRST headers one cycle after the port, where the configuration crossing sees them
   assign frame_word = in_valid && in_word[63] && in_word[60];
 
+  // While the crossing holds FRAME_FIRST headers back, the port takes a word only when it was
+  // already offered and refused in the cycle before, and is not such a header. The source keeps an
+  // offered word until it is taken, so its type is known a cycle ahead.
+  logic next_word_known;
+
+  assign next_word_known = lrp_valid && !accept && !(lrp_data[63] && lrp_data[60]);
+
   always_ff @(posedge clk) begin
     if (!rst_n) begin
       in_valid   <= 1'b0;
@@ -91,7 +99,8 @@
       if (pop) begin
         rd_ptr <= rd_ptr + 1'b1;
       end
-      lrp_ready <= port_en && port_rst_n && (fifo_count_next + {{PTR_BITS{1'b0}}, accept} <= DEPTH - 1);
+      lrp_ready <= port_en && port_rst_n && (fifo_count_next + {{PTR_BITS{1'b0}}, accept} <= DEPTH - 1)
+                   && (!param_hold || next_word_known);
     end
   end
 
