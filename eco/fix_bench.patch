diff -ruN a/tb/ifq_tb.sv b/tb/ifq_tb.sv
--- a/tb/ifq_tb.sv	2026-12-22 09:33:55.822399999 +0000
+++ b/tb/ifq_tb.sv	2026-12-22 09:33:55.823312380 +0000
@@ -26,6 +26,18 @@
   // March C- over 64 rows, one operation a cycle, and the check of the last reads
   localparam int        BIST_LOW_CYCLES = 10 * 64 + 4;
 
+  // A new pack width reaches the core within six cycles, and a group selected
+  // then reaches the port two cycles later, so for ten cycles after a change
+  // a group may follow either width.
+  localparam int        PACK_SETTLE_CYCLES = 10;
+
+  // Core resets of bist_reset, spread over one TCK cycle
+  localparam int        RESET_PHASES = 8;
+
+  // Entries that must wait after a decode stall, so that the groups after
+  // it come from a backlog
+  localparam int        BACKLOG_MIN = 64;
+
   typedef enum int {
     TLR, RTI, SEL_DR, CAP_DR, SHIFT_DR, EXIT1_DR, PAUSE_DR, EXIT2_DR, UPD_DR,
     SEL_IR, CAP_IR, SHIFT_IR, EXIT1_IR, PAUSE_IR, EXIT2_IR, UPD_IR
@@ -119,6 +131,11 @@
   bit [13:0]          ring_cfg_now;
   bit                 ring_judged;
 
+  // Pack width in force, and the one before the last change
+  int                 pack_width_now;
+  int                 pack_width_before;
+  int                 pack_change_cycle;
+
   function automatic void error(string message);
     errors++;
     $display("ERROR at %0.3f ns, cycle %0d: %s", $realtime, cycle, message);
@@ -246,6 +263,9 @@
     ifq_item_t item;
     bit [63:0] got;
     int        slot;
+    int        width;
+    int        group_insts;
+    int        last_start;
 
     lanes = 0;
     while (lanes < 8 && valid_now[lanes])
@@ -259,6 +279,21 @@
       if (!slot_valid_now[s] && (slot_pc_now[38*s +: 38] != 0 || slot_ckpt_now[8*s +: 8] != 0))
         error($sformatf("invalid record slot %0d is not zero", s));
 
+    // Pack width, a pair counting two. Only a pair whose first instruction
+    // is the last one allowed may take the group one beyond the width.
+    width = pack_width_now;
+    if (cycle - pack_change_cycle <= PACK_SETTLE_CYCLES && pack_width_before > width)
+      width = pack_width_before;
+    group_insts = 0;
+    last_start = 0;
+    for (int j = 0; j < lanes; j++) begin
+      last_start = group_insts + 1;
+      group_insts += (entry_now[64*j+E_FUSE +: 2] != 2'b00) ? 2 : 1;
+    end
+    if (last_start > width)
+      error($sformatf("group of %0d entries holds %0d instructions at pack width %0d, its last entry starts instruction %0d",
+                      lanes, group_insts, width, last_start));
+
     // Entries in stream order, with the zero-length blocks they pass
     for (int j = 0; j < lanes; j++) begin
       while (model.expected.size() > 0 && model.expected[0].zero) begin
@@ -522,6 +557,13 @@
   //--------------------------------------------------------------------------
 
 
+  function automatic int pack_limit(bit [13:0] config_bits);
+    int width;
+
+    width = int'(config_bits[6:3]);
+    return (width == 0 || width > 8) ? 8 : width;
+  endfunction
+
   always @(posedge ring_clk) begin
     if (ring_rst_n === 1'b0) begin
       ring_model = {132'b0, RING_CFG_RESET};
@@ -537,6 +579,11 @@
       ring_model = {ring_sin, ring_model[RING_BITS-1:1]};
       ring_known = {1'b1, ring_known[RING_BITS-1:1]};
     end
+    if (pack_limit(ring_cfg_now) != pack_width_now) begin
+      pack_width_before = pack_width_now;
+      pack_width_now = pack_limit(ring_cfg_now);
+      pack_change_cycle = cycle;
+    end
   end
 
   always @(negedge ring_clk) begin
@@ -621,6 +668,57 @@
     return {7'(credits), 4'(pack_width), fuse};
   endfunction
 
+  function automatic string status_text(bit [RING_BITS-1:0] value);
+    return $sformatf("insts %0d pairs %0d credit_stalls %0d window_stalls %0d sticky %b",
+                     value[45:14], value[77:46], value[109:78], value[141:110], value[145:142]);
+  endfunction
+
+  // Status captures with the core held in reset. A snapshot requested in
+  // reset is answered after the release, so the second capture must find
+  // the status bits that the first read shifted in. A third capture is left
+  // for the release to answer.
+  task automatic captures_in_reset(string where, bit [RING_BITS-1:0] older, bit older_valid);
+    bit [RING_BITS-1:0] pattern;
+    bit [RING_BITS-1:0] value;
+    string              source;
+
+    for (int i = 0; i < RING_BITS; i++)
+      pattern[i] = 1'($urandom());
+    ring_step(1'b0, 1'b1, 1'b0, 1'b0);
+    ring_idle(8);
+    ring_exchange(pattern, value);
+    ring_step(1'b0, 1'b1, 1'b0, 1'b0);
+    ring_idle(8);
+    ring_exchange(pattern, value);
+    source = "";
+    if (older_valid && value[RING_BITS-1:14] == older[RING_BITS-1:14])
+      source = ", the snapshot read before the reset";
+    if (value[RING_BITS-1:14] != pattern[RING_BITS-1:14])
+      error($sformatf("%s: a capture in reset reads %s%s, expected the bits shifted in before it (%s)",
+                      where, status_text(value), source, status_text(pattern)));
+    else
+      $display("%s: two captures in reset leave the status bits shifted in", where);
+    ring_step(1'b0, 1'b1, 1'b0, 1'b0);
+    ring_idle(1);
+  endtask
+
+  // A capture made in reset and not followed by a shift is answered within
+  // six ring cycles of the release, with every status bit clear
+  task automatic answer_after_release(string where);
+    bit [RING_BITS-1:0] bits_in;
+    bit [RING_BITS-1:0] value;
+
+    ring_idle(8);
+    for (int i = 0; i < RING_BITS; i++)
+      bits_in[i] = 1'($urandom());
+    ring_exchange(bits_in, value);
+    if (value[RING_BITS-1:14] != 0)
+      error($sformatf("%s: a capture in reset is not answered with clear status bits after the release, they read %s",
+                      where, status_text(value)));
+    else
+      $display("%s: the capture left for the release reads clear status bits", where);
+  endtask
+
   // Status fields of a read-back
   function automatic void check_status(bit [RING_BITS-1:0] value, bit [13:0] config_bits,
                                        int credit_stall_slack, string where);
@@ -993,6 +1091,59 @@
     code.start_at(random_target(kind == CODE_BRANCHY));
   endtask
 
+  // Fusion idioms alone, each pair inside one block
+  function automatic void put_idiom_pairs(int count);
+    ifq_insn_t first;
+    ifq_insn_t second;
+    int        room;
+    int        size;
+    int        kind;
+    bit        first_compressed;
+
+    for (int k = 0; k < count; k++) begin
+      room = code.open ? 16 - code.offset % 16 : 16;
+      do
+        size = $urandom_range(2, 4);
+      while (size > room || room - size == 1);
+      kind = $urandom_range(1, 3);
+      case (size)
+        2: begin
+          if (kind == 2)
+            kind = 1;
+          fusible_pair(kind, 1'b1, 1'b1, first, second);
+        end
+        3: begin
+          first_compressed = kind != 2 && chance(50);
+          fusible_pair(kind, first_compressed, !first_compressed, first, second);
+        end
+        default: fusible_pair(kind, 1'b0, 1'b0, first, second);
+      endcase
+      code.put_insn(first);
+      code.put_insn(second);
+    end
+  endfunction
+
+  task automatic run_idiom_pairs(int count);
+    feed_enable = 1'b1;
+    repeat (count) begin
+      while (code.transfers.size() < 6) begin
+        put_idiom_pairs(8);
+        code.move_blocks(1'b0);
+      end
+      @(posedge clk);
+    end
+  endtask
+
+  function automatic int entries_waiting();
+    int waiting;
+
+    waiting = 0;
+    foreach (model.expected[k])
+      if (!model.expected[k].zero)
+        waiting++;
+    return waiting;
+  endfunction
+
   //--------------------------------------------------------------------------
   // Runs
   //--------------------------------------------------------------------------
@@ -1199,6 +1350,7 @@
   task automatic test_credits();
     real rate_default;
     real rate_minimum;
+    int  backlog;
 
     start_code(CODE_STRAIGHT);
     measure_rate(40, 400, rate_default);
@@ -1259,11 +1411,29 @@
     if (rate_minimum < rate_default - 0.05)
       error($sformatf("rate %0.3f at 32 credits falls short of %0.3f at 48", rate_minimum, rate_default));
     drain("credits");
+
+    // Pack width 4 through the ring and a core reset, then plain code with
+    // decode stalled for 150 cycles, so that groups come from a backlog
+    ring_write(ring_config(3'b111, 4, 48));
+    core_reset(3);
+    wait_ready("pack width 4");
+    start_code(CODE_PLAIN);
+    run_traffic(200);
+    credit_mode = CREDIT_HOLD;
+    run_traffic(150);
+    backlog = entries_waiting();
+    $display("credits: %0d entries waiting at pack width 4 when decode resumes", backlog);
+    if (backlog < BACKLOG_MIN)
+      error($sformatf("only %0d entries waiting at pack width 4 after decode stalled", backlog));
+    credit_mode = CREDIT_PROMPT;
+    run_traffic(200);
+    drain("pack width 4");
   endtask
 
   task automatic test_reset_core();
     bit [13:0]          config_bits;
     bit [RING_BITS-1:0] value;
+    bit [RING_BITS-1:0] snapshot;
 
     // Configuration below the defaults, updated twice
     config_bits = ring_config(3'b101, 8, 40);
@@ -1314,6 +1484,31 @@
                       first_accept_cycle, first_ready_cycle));
     run_traffic(60);
     check_credit_count(40, "after second core reset");
+
+    // Snapshot read in traffic, then two captures with rst_n held low
+    start_code(CODE_PAIRS);
+    fork
+      run_traffic(1500);
+      begin
+        cycles(100);
+        ring_read(snapshot);
+      end
+    join
+    $display("reset_core: snapshot in traffic reads %s", status_text(snapshot));
+    if (snapshot[45:14] == 0)
+      error("the snapshot taken in traffic counts no instruction");
+    @(posedge clk);
+    #0.3;
+    rst_n = 1'b0;
+    feed_enable = 1'b0;
+    captures_in_reset("reset in traffic", snapshot, 1'b1);
+    @(posedge clk);
+    core_release();
+    answer_after_release("reset in traffic");
+    wait_ready("after captures in reset");
+    cycles(16);
+    ring_read(value);
+    check_status(value, config_bits, 0, "first capture after the release");
   endtask
 
   task automatic test_reset_ring();
@@ -1479,6 +1674,7 @@
 
   task automatic test_fusion();
     int limit;
+    int backlog;
 
     // Every pair and near miss at every parcel, in each block slot
     feed_enable = 1'b1;
@@ -1515,6 +1711,19 @@
     run_traffic(60);
     drain("fusion stalls");
 
+    // Fused pairs alone at the default width, from a backlog
+    code.start_at({34'($urandom()), 4'd0});
+    run_idiom_pairs(200);
+    credit_mode = CREDIT_HOLD;
+    run_idiom_pairs(150);
+    backlog = entries_waiting();
+    $display("fusion: %0d fused entries waiting when decode resumes", backlog);
+    if (backlog < BACKLOG_MIN)
+      error($sformatf("only %0d fused entries waiting after decode stalled", backlog));
+    credit_mode = CREDIT_PROMPT;
+    run_idiom_pairs(150);
+    drain("pairs from a backlog");
+
     // Pack width 3, without and with pairs
     ring_write(ring_config(3'b111, 3, 48));
     start_code(CODE_PLAIN);
@@ -1769,6 +1978,68 @@
     check_status(value, config_bits, 6, "read again");
   endtask
 
+  // A run with a fault in the queue banks ends with fail bits, and a core
+  // reset must clear done and fail together as BIST_STATUS sees them. Each
+  // reset falls at another phase of TCK, after a finished run, and the next
+  // DR scan captures the status two TCK cycles after the cycle of the fall.
+  task automatic test_bist_reset();
+    bit [31:0] value;
+    bit [11:0] result;
+    realtime   tck_start;
+    realtime   tck_period;
+    realtime   phase;
+
+    tap_step(1'b0, 1'b0);
+    @(posedge tap_tck);
+    tck_start = $realtime;
+    @(posedge tap_tck);
+    tck_period = $realtime - tck_start;
+    result = 12'h000;
+
+    for (int k = 0; k < RESET_PHASES; k++) begin
+      // Run on all ten macros; done is seen well within the IR scan after it
+      tap_scan_ir(IR_BIST_CTRL);
+      tap_scan_dr(11, {21'b0, 10'h3ff, 1'b0}, value);
+      fork
+        bist_low_length("BIST before a core reset");
+        tap_scan_dr(11, {21'b0, 10'h3ff, 1'b1}, value);
+      join
+      tap_scan_ir(IR_BIST_STATUS);
+      if (k == 0) begin
+        tap_scan_dr(12, 32'b0, value);
+        result = value[11:0];
+        $display("bist_reset: BIST_STATUS reads %03h after a run", result);
+        if (result != 12'h001 && result != 12'h3fd)
+          error($sformatf("BIST_STATUS reads %03h after a run, expected 001, or 3fd with the queue banks faulty",
+                          result));
+      end
+
+      // Core reset in Run-Test/Idle with BIST_STATUS selected
+      phase = (k + 0.5) * tck_period / RESET_PHASES;
+      @(posedge tap_tck);
+      fork
+        begin
+          #(phase);
+          rst_n = 1'b0;
+        end
+        tap_scan_dr(12, 32'b0, value);
+      join
+      if (value[11:0] != result && value[11:0] != 12'h000)
+        error($sformatf("BIST_STATUS reads %03h two TCK cycles after a core reset %0.2f ns into the cycle, expected %03h or 000",
+                        value[11:0], phase, result));
+      else
+        $display("bist_reset: core reset %0.2f ns into the TCK cycle, BIST_STATUS reads %03h", phase, value[11:0]);
+      @(posedge clk);
+      core_release();
+      wait_ready("core reset after BIST");
+    end
+
+    tap_scan_dr(12, 32'b0, value);
+    if (value[11:0] != 12'h000)
+      error($sformatf("BIST_STATUS reads %03h after a core reset, expected 000", value[11:0]));
+    $display("bist_reset: %0d core resets over one TCK cycle of %0.2f ns", RESET_PHASES, tck_period);
+  endtask
+
   //--------------------------------------------------------------------------
   // Start
   //--------------------------------------------------------------------------
@@ -1834,6 +2105,9 @@
     ring_known = '0;
     ring_cfg_now = RING_CFG_RESET;
     ring_judged = 1'b0;
+    pack_width_now = pack_limit(RING_CFG_RESET);
+    pack_width_before = pack_width_now;
+    pack_change_cycle = -PACK_SETTLE_CYCLES - 1;
     tap_reset_model();
     tap_ir_shift = 4'b0;
     tap_dr_shift = 32'b0;
@@ -1910,8 +2184,15 @@
     @(negedge tap_tck);
     tap_trst_n = 1'b1;
     tap_judged = 1'b1;
+
+    // Status captures before the first core release
+    if (test_name == "reset_core")
+      captures_in_reset("reset from power-up", '0, 1'b0);
+
     @(posedge clk);
     core_release();
+    if (test_name == "reset_core")
+      answer_after_release("reset from power-up");
     wait_ready("initial reset");
 
     case (test_name)
@@ -1927,6 +2208,7 @@
       "fusion":    test_fusion();
       "tap_bist":  test_tap_bist();
       "ring":      test_ring();
+      "bist_reset": test_bist_reset();
       default:     error($sformatf("unknown test %s", test_name));
     endcase
 
