--- a/rtl/ifq_ring.v
+++ b/rtl/ifq_ring.v
@@ -3,7 +3,9 @@
 // configuration bits into the held configuration and toggles ring_cfg_toggle
 // for the core. A capture loads the held configuration back, toggles
 // snap_req unless a request is still unanswered, and loads the status bits
-// once the core's acknowledge matches.
+// once the core's acknowledge matches. For three cycles after a ring reset
+// the acknowledge is not compared, since it may still be the core's answer
+// from before the reset.
 module ifq_ring (
     input  wire         ring_clk,
     input  wire         ring_rst_n,
@@ -30,6 +32,7 @@
     reg         req_q;
     reg         pending;
     reg         waiting;
+    reg [2:0]   settle;
 
     wire ack_sync;
 
@@ -47,7 +50,7 @@
 
     assign capturing = ring_capture & ~ring_update;
     assign shifting = ring_shift & ~ring_capture & ~ring_update;
-    assign answered = (ack_sync == req_q);
+    assign answered = ~settle[2] & (ack_sync == req_q);
     assign arrived = waiting & answered;
 
     // Held configuration
@@ -104,6 +107,23 @@
         end
     end
 
+    // Settling after a ring reset
+    // The core clears its acknowledge toggle, the ring's reset parity, once
+    // it sees the reset level, a few clk cycles after the reset edge, and the
+    // acknowledge synchronizer shows a sample two cycles old. So the first
+    // comparisons after the reset may meet the toggle from before it, which
+    // is not an answer to a new request. They are left out for the three
+    // cycles after the reset edge, which covers a core that clears its toggle
+    // within two ring cycles of that edge. An answer to a capture made in the
+    // first cycle after the reset is compared no earlier than in the fourth,
+    // so it waits no longer for it.
+    always @(posedge ring_clk) begin
+        if (!ring_rst_n)
+            settle <= 3'b111;
+        else
+            settle <= {settle[1:0], 1'b0};
+    end
+
     // Reset level for the core
     always @(posedge ring_clk) begin
         rst_level_q <= ~ring_rst_n;
