--- a/tb/ifq_tb.sv
+++ b/tb/ifq_tb.sv
@@ -1511,6 +1511,63 @@
     check_status(value, config_bits, 0, "first capture after the release");
   endtask
 
+  // Ring reset at one edge while the core is held in reset, with a capture in
+  // the first ring cycle after it. The core cannot answer before the release,
+  // so the status bits must read zero. The snapshot register keeps the last
+  // status read over the core reset, and a stale answer shows up as that read.
+  task automatic ring_reset_in_core_reset(bit [RING_BITS-1:0] snapshot);
+    bit [RING_BITS-1:0] bits_in;
+    bit [RING_BITS-1:0] value;
+    string              source;
+
+    if (snapshot[45:14] == 0)
+      error("the status read after the ring reset counts no instruction");
+
+    // Traffic, then idle
+    start_code(CODE_PAIRS);
+    run_traffic(200);
+    drain("before a ring reset in a core reset");
+
+    // Core reset held over a one-cycle ring reset and a capture
+    @(posedge clk);
+    #0.3;
+    rst_n = 1'b0;
+    feed_enable = 1'b0;
+    cycles($urandom_range(4, 24));
+    @(negedge ring_clk);
+    ring_rst_n = 1'b0;
+    ring_shift = 1'b0;
+    ring_capture = 1'b0;
+    ring_update = 1'b0;
+    @(negedge ring_clk);
+    ring_rst_n = 1'b1;
+    ring_capture = 1'b1;
+    ring_idle($urandom_range(7, 11));
+    for (int i = 0; i < RING_BITS; i++)
+      bits_in[i] = 1'($urandom());
+    ring_exchange(bits_in, value);
+
+    source = "";
+    if (value[RING_BITS-1:14] == snapshot[RING_BITS-1:14])
+      source = ", the snapshot read before the reset";
+    if (value[RING_BITS-1:14] != 0)
+      error($sformatf("a capture after a one-cycle ring reset in a core reset reads %s%s, expected clear status bits",
+                      status_text(value), source));
+    else
+      $display("reset_ring: a capture after a one-cycle ring reset in a core reset reads clear status bits");
+
+    // Release, then a status read in the usual way
+    @(posedge clk);
+    core_release();
+    wait_ready("after a ring reset in a core reset");
+    start_code(CODE_PAIRS);
+    run_traffic(150);
+    drain("after a ring reset in a core reset");
+    cycles(6);
+    ring_read(value);
+    check_status(value, RING_CFG_RESET, 0, "after a ring reset in a core reset");
+  endtask
+
   task automatic test_reset_ring();
     bit [RING_BITS-1:0] bits_in;
     bit [RING_BITS-1:0] value;
@@ -1564,6 +1621,7 @@
     ring_read(value);
     check_status(value, RING_CFG_RESET, 0, "after ring reset");
     check_credit_count(40, "after ring reset");
+    ring_reset_in_core_reset(value);
   endtask
 
   task automatic test_reset_tap();
