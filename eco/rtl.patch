--- a/rtl/ifq.v
+++ b/rtl/ifq.v
@@ -233,6 +233,7 @@
         .st_empty_transfer  (st_empty_transfer),
         .bist_done          (bist_done),
         .bist_fail          (bist_fail),
+        .bist_busy          (bist_busy),
         .tap_bist_run       (tap_bist_run),
         .tap_bist_sel       (tap_bist_sel),
         .bist_start         (bist_start),
--- a/rtl/ifq_core_cfg.v
+++ b/rtl/ifq_core_cfg.v
@@ -26,6 +26,7 @@
     input  wire         st_empty_transfer,
     input  wire         bist_done,
     input  wire [9:0]   bist_fail,
+    input  wire         bist_busy,
     input  wire         tap_bist_run,
     input  wire [9:0]   tap_bist_sel,
     output wire         bist_start,
@@ -104,6 +105,14 @@
     reg        illegal_seen;
     reg        bist_fail_seen;
     reg        empty_transfer;
+    reg        busy_seen;
+
+    // fetch_ready falls one cycle after the BIST engine turns busy and
+    // rises one cycle after it turns idle, so the busy bit is delayed by
+    // one cycle to leave out exactly the stalls of a run.
+    always @(posedge clk) begin
+        busy_seen <= bist_busy;
+    end
 
     always @(posedge clk) begin
         if (!rst_n) begin
@@ -119,7 +128,7 @@
             insts <= insts + {27'd0, st_insts};
             pairs <= pairs + {28'd0, st_pairs};
             credit_stalls <= credit_stalls + {31'd0, st_credit_stall};
-            window_stalls <= window_stalls + {31'd0, go_q & ~fetch_ready};
+            window_stalls <= window_stalls + {31'd0, go_q & ~fetch_ready & ~busy_seen};
             credit_overflow <= credit_overflow | st_credit_overflow;
             illegal_seen <= illegal_seen | st_illegal;
             bist_fail_seen <= bist_fail_seen | (bist_done & (|bist_fail));
--- a/rtl/ifq_tap.v
+++ b/rtl/ifq_tap.v
@@ -41,7 +41,7 @@
     localparam [3:0] BIST_STATUS = 4'b1001;
     localparam [3:0] SCAN_CFG    = 4'b1010;
 
-    localparam [31:0] DEVICE_ID = 32'h11F90001;
+    localparam [31:0] DEVICE_ID = 32'h21F90001;
 
     reg [3:0] state;
     reg [3:0] next_state;
