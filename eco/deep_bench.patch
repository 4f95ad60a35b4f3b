diff -ruN a/model/ifq_model.sv b/model/ifq_model.sv
--- a/model/ifq_model.sv	2026-12-22 09:33:55.829029433 +0000
+++ b/model/ifq_model.sv	2026-12-22 09:33:55.830877109 +0000
@@ -11,6 +11,10 @@
   localparam int E_TAKEN   = 58;
   localparam int E_ILLEGAL = 59;
   localparam int E_NEXT    = 60;
+  localparam int E_TAG_TOP = 61;
+
+  // Block tags
+  localparam int BLOCK_TAGS = 128;
 
   // Fusion kinds
   localparam bit [1:0] FUSE_NONE        = 2'd0;
@@ -352,14 +356,15 @@
                                    int block, bit c1, bit c2, bit [1:0] fuse,
                                    bit taken, bit illegal, bit next);
       bit [63:0] e;
-      bit [5:0]  tag;
+      bit [6:0]  tag;
 
-      tag = block[5:0];
+      tag = 7'(block % BLOCK_TAGS);
       e = 64'b0;
       e[31:0]                   = inst;
       e[E_SIDE+11:E_SIDE]       = side;
       e[E_OFFSET+3:E_OFFSET]    = offset;
-      e[E_TAG+5:E_TAG]          = tag;
+      e[E_TAG+5:E_TAG]          = tag[5:0];
+      e[E_TAG_TOP]              = tag[6];
       e[E_C1]                   = c1;
       e[E_C2]                   = c2;
       e[E_FUSE+1:E_FUSE]        = fuse;
@@ -543,9 +548,9 @@
     // Readable form of an entry for messages
     static function string describe(bit [63:0] e);
       return $sformatf("inst=%08h side=%03h off=%0d tag=%0d c1=%0d c2=%0d fuse=%0d taken=%0d ill=%0d next=%0d top=%0d",
-                       e[31:0], e[E_SIDE+11:E_SIDE], e[E_OFFSET+3:E_OFFSET], e[E_TAG+5:E_TAG],
+                       e[31:0], e[E_SIDE+11:E_SIDE], e[E_OFFSET+3:E_OFFSET], {e[E_TAG_TOP], e[E_TAG+5:E_TAG]},
                        e[E_C1], e[E_C2], e[E_FUSE+1:E_FUSE], e[E_TAKEN], e[E_ILLEGAL],
-                       e[E_NEXT], e[63:61]);
+                       e[E_NEXT], e[63:62]);
     endfunction
   endclass
 
diff -ruN a/tb/ifq_tb.sv b/tb/ifq_tb.sv
--- a/tb/ifq_tb.sv	2026-12-22 09:33:55.828083899 +0000
+++ b/tb/ifq_tb.sv	2026-12-22 09:33:55.829967933 +0000
@@ -21,10 +21,16 @@
   localparam bit [3:0]  IR_BIST_STATUS = 4'b1001;
   localparam bit [3:0]  IR_SCAN_CFG    = 4'b1010;
   localparam bit [3:0]  IR_BYPASS      = 4'b1111;
-  localparam bit [31:0] IDCODE_VALUE   = 32'h21F9_0001;
+  localparam bit [31:0] IDCODE_VALUE   = 32'h21F9_1001;
 
-  // March C- over 64 rows, one operation a cycle, and the check of the last reads
-  localparam int        BIST_LOW_CYCLES = 10 * 64 + 4;
+  // March C- over 128 rows, one operation a cycle, and the check of the last reads
+  localparam int        BIST_LOW_CYCLES = 10 * 128 + 4;
+
+  // Queue full: entries held without a credit returned, beyond the credits
+  // in force (993 to 1,024 queued, 24 on their way in, 80 window parcels)
+  localparam int        QUEUE_ENTRIES   = 1024;
+  localparam int        FULL_HELD_MIN   = 993;
+  localparam int        FULL_HELD_MAX   = QUEUE_ENTRIES + 24 + 80;
 
   // A new pack width reaches the core within six cycles, and a group selected
   // then reaches the port two cycles later, so for ten cycles after a change
@@ -197,6 +203,12 @@
   int          seen_next_entries;
   int          last_present_cycle;
 
+  // tag wrap coverage
+  int          highest_block;
+  int          wrap_next_entries;
+  int          wrap_zero_blocks;
+  int          wrap_groups;
+
   // rate and latency
   bit          measure_on;
   longint      measure_insts;
@@ -230,8 +242,12 @@
 
   function automatic void item_presented(ifq_item_t item);
     model.item_done(item.block);
+    if (item.block > highest_block)
+      highest_block = item.block;
     if (item.zero) begin
       seen_zero_blocks++;
+      if (item.block >= BLOCK_TAGS - 1 && item.block % BLOCK_TAGS inside {0, BLOCK_TAGS - 1})
+        wrap_zero_blocks++;
       return;
     end
     presented_now++;
@@ -243,6 +259,8 @@
       seen_illegal = 1'b1;
     if (item.entry[E_NEXT])
       seen_next_entries++;
+    if (item.entry[E_NEXT] && item.block % BLOCK_TAGS == BLOCK_TAGS - 1)
+      wrap_next_entries++;
     if (measure_on)
       measure_insts += item.insts;
     if (latency_on && !latency_done.exists(item.source)) begin
@@ -351,15 +369,17 @@
         slot_needed[slot] = 1'b1;
         slot_block[slot] = counted[k];
       end
+      if (highest % BLOCK_TAGS < lowest % BLOCK_TAGS)
+        wrap_groups++;
     end
     for (int s = 0; s < 4; s++) begin
       if (slot_needed[s]) begin
         if (!slot_valid_now[s])
-          error($sformatf("record slot %0d missing for tag %0d", s, slot_block[s] % 64));
+          error($sformatf("record slot %0d missing for tag %0d", s, slot_block[s] % BLOCK_TAGS));
         else if (slot_pc_now[38*s +: 38] != model.records[slot_block[s]].pc
                  || slot_ckpt_now[8*s +: 8] != model.records[slot_block[s]].ckpt)
           error($sformatf("record slot %0d for tag %0d: expected pc %010h ckpt %02h, got pc %010h ckpt %02h",
-                          s, slot_block[s] % 64, model.records[slot_block[s]].pc,
+                          s, slot_block[s] % BLOCK_TAGS, model.records[slot_block[s]].pc,
                           model.records[slot_block[s]].ckpt, slot_pc_now[38*s +: 38],
                           slot_ckpt_now[8*s +: 8]));
       end else if (slot_valid_now[s]) begin
@@ -419,9 +439,9 @@
       last_present_cycle = cycle;
 
     // Tags of blocks presented now are free for a transfer taken now
-    if (model.blocks_in_use > 62 && ready_now)
-      error($sformatf("fetch_ready high with %0d of 64 tags in use", model.blocks_in_use));
-    if (model.blocks_in_use > 64)
+    if (model.blocks_in_use > BLOCK_TAGS - 2 && ready_now)
+      error($sformatf("fetch_ready high with %0d of %0d tags in use", model.blocks_in_use, BLOCK_TAGS));
+    if (model.blocks_in_use > BLOCK_TAGS)
       error($sformatf("%0d blocks hold tags at once", model.blocks_in_use));
 
     if (presented_now > credit_avail)
@@ -1377,10 +1397,10 @@
       end
       code.move_blocks(1'b1);
       feed_enable = 1'b1;
-      cycles(120);
+      cycles(200);
       if (code.transfers.size() == 0)
         error("every small block was taken with decode stalled and tags exhausted");
-      if (model.blocks_in_use < 62)
+      if (model.blocks_in_use < BLOCK_TAGS - 2)
         error($sformatf("only %0d tags in use when fetch stopped", model.blocks_in_use));
       credit_mode = round == 0 ? CREDIT_SLOW : round == 1 ? CREDIT_BURSTY : CREDIT_PROMPT;
       cycles(150);
@@ -1393,7 +1413,7 @@
     code.compressed_percent = 0;
     code.pair_percent = 0;
     code.start_at({34'($urandom()), 4'd1});
-    run_traffic(160);
+    run_traffic(240);
     credit_mode = CREDIT_PROMPT;
     code.compressed_percent = 50;
     code.pair_percent = 10;
@@ -1706,7 +1726,7 @@
 
     // Queue full, so blocks sit in staging while the window waits
     credit_mode = CREDIT_HOLD;
-    run_traffic(130);
+    run_traffic(200);
     credit_mode = CREDIT_PROMPT;
     run_traffic(60);
     drain("fusion stalls");
@@ -2041,6 +2061,314 @@
   endtask
 
   //--------------------------------------------------------------------------
+  // Runs of the deep queue
+  //--------------------------------------------------------------------------
+
+  // Entries that decode has not returned credits for. A half that waits for
+  // its next parcel counts as the entry it will become.
+  function automatic int entries_held();
+    return owed + entries_waiting() + int'(model.carry_valid);
+  endfunction
+
+  // Decode returns nothing until fetch has stopped for good, which must
+  // happen within the bounds of a full queue and last while nothing leaves
+  task automatic fill_until_stopped(string where);
+    int quiet;
+    int waited;
+    int accepted_before;
+    int held;
+
+    credit_mode = CREDIT_HOLD;
+    feed_enable = 1'b1;
+    quiet = 0;
+    waited = 0;
+    while (quiet < 64 && waited < 1200) begin
+      code.top_up(6);
+      accepted_before = transfers_accepted;
+      @(posedge clk);
+      quiet = (transfers_accepted == accepted_before) ? quiet + 1 : 0;
+      waited++;
+    end
+    held = entries_held();
+    $display("%s: fetch stopped in cycle %0d with %0d entries held, %0d presented, %0d tags in use",
+             where, cycle - quiet, held, owed, model.blocks_in_use);
+    if (quiet < 64) begin
+      error($sformatf("%s: fetch still taking transfers after %0d cycles of stalled decode", where, waited));
+      return;
+    end
+    if (owed != credit_in_force)
+      error($sformatf("%s: %0d entries presented on %0d credits", where, owed, credit_in_force));
+    if (held < credit_in_force + FULL_HELD_MIN || held > credit_in_force + FULL_HELD_MAX)
+      error($sformatf("%s: fetch stopped with %0d entries held, expected %0d to %0d", where, held,
+                      credit_in_force + FULL_HELD_MIN, credit_in_force + FULL_HELD_MAX));
+
+    repeat (100) begin
+      accepted_before = transfers_accepted;
+      @(posedge clk);
+      if (transfers_accepted != accepted_before) begin
+        error($sformatf("%s: a transfer taken with the queue full and no credit returned", where));
+        break;
+      end
+    end
+  endtask
+
+  // Credits back at once with fetch idle: every waiting entry comes out
+  task automatic release_stopped(string where);
+    int waiting;
+    int waited;
+
+    feed_enable = 1'b0;
+    waiting = entries_waiting();
+    credit_mode = CREDIT_PROMPT;
+    waited = 0;
+    while (model.expected.size() > 0 && waited < 600) begin
+      @(posedge clk);
+      waited++;
+    end
+    if (model.expected.size() > 0)
+      error($sformatf("%s: %0d entries still waiting %0d cycles after credits returned", where,
+                      model.expected.size(), waited));
+    else
+      $display("%s: %0d waiting entries presented in order in %0d cycles", where, waiting, waited);
+  endtask
+
+  task automatic test_fill_queue();
+    int accepted_before;
+
+    // Straight-line code, half compressed, released at once
+    start_code(CODE_STRAIGHT);
+    fill_until_stopped("mixed code");
+    release_stopped("mixed code");
+    drain("mixed code");
+
+    // Compressed code alone fills the window with one entry a parcel.
+    // Decode returns slowly, so fetch must start again as entries leave.
+    code.compressed_percent = 100;
+    code.pair_percent = 0;
+    start_code(CODE_STRAIGHT);
+    fill_until_stopped("compressed code");
+    accepted_before = transfers_accepted;
+    credit_mode = CREDIT_SLOW;
+    run_traffic(200);
+    if (transfers_accepted == accepted_before)
+      error("fetch did not start again while entries left a full queue");
+    credit_mode = CREDIT_PROMPT;
+    drain("compressed code");
+
+    // 32-bit code, eight entries a block, so the tag pool and the queue
+    // limit fetch at about the same point
+    code.compressed_percent = 0;
+    start_code(CODE_STRAIGHT);
+    fill_until_stopped("32-bit code");
+    credit_mode = CREDIT_BURSTY;
+    run_traffic(150);
+    credit_mode = CREDIT_PROMPT;
+    drain("32-bit code");
+
+    code.compressed_percent = 50;
+    code.pair_percent = 10;
+    check_credit_count(credit_in_force, "after full queues");
+  endtask
+
+  // Five small blocks: a 32-bit instruction straddling into a block with
+  // entries of its own, a taken 32-bit branch straddling into a zero-length
+  // block, and a block of one to three instructions. Five and 128 share no
+  // factor, so each of the five falls on tag 127 and on tag 0 within five wraps.
+  function automatic void small_block_pattern();
+    bit [33:0] line;
+
+    line = 34'($urandom());
+    code.start_at({line, 4'd14});
+    code.put_insn(random_compressed(1'b0));
+    code.put_insn(random_wide(1'b0));
+    code.put_insn(random_compressed(1'b0));
+    code.put_insn(taken_branch(1'b1));
+    code.take(random_target());
+
+    line = 34'($urandom());
+    code.start_at({line, 4'($urandom_range(14, 15))});
+    if (code.offset == 14)
+      code.put_insn(random_compressed(1'b0));
+    code.put_insn(taken_branch(1'b0));
+    code.take(random_target());
+
+    code.start_at({34'($urandom()), 4'($urandom_range(0, 8))});
+    for (int i = $urandom_range(0, 2); i > 0; i--)
+      code.put_insn(random_insn(50));
+    code.put_insn(taken_branch(chance(50)));
+    code.take(random_target());
+  endfunction
+
+  task automatic test_wrap_tags();
+    int rounds;
+    int stops;
+    int quiet;
+    int accepted_before;
+
+    // Tags from 0, as after the reset, so that the pattern falls on the wraps
+    for (int k = 0; k < 132; k++)
+      small_block_pattern();
+    code.move_blocks(1'b1);
+    feed_enable = 1'b1;
+
+    // Decode stalled until the tag pool stops fetch, so that every tag is
+    // held and records are read ahead over the wrap, then released
+    rounds = 0;
+    stops = 0;
+    while (code.transfers.size() > 0) begin
+      credit_mode = CREDIT_HOLD;
+      quiet = 0;
+      while (quiet < 32 && code.transfers.size() > 0) begin
+        accepted_before = transfers_accepted;
+        @(posedge clk);
+        quiet = (transfers_accepted == accepted_before) ? quiet + 1 : 0;
+      end
+      if (quiet >= 32) begin
+        stops++;
+        $display("wrap_tags: fetch stopped with %0d tags in use, block %0d next", model.blocks_in_use,
+                 model.next_block);
+        if (model.blocks_in_use < BLOCK_TAGS - 1)
+          error($sformatf("fetch stopped with %0d tags in use, expected %0d or %0d",
+                          model.blocks_in_use, BLOCK_TAGS - 1, BLOCK_TAGS));
+      end
+      case (rounds % 3)
+        0: credit_mode = CREDIT_PROMPT;
+        1: credit_mode = CREDIT_BURSTY;
+        default: credit_mode = CREDIT_SLOW;
+      endcase
+      cycles(30);
+      credit_mode = CREDIT_PROMPT;
+      cycles(20);
+      rounds++;
+    end
+    credit_mode = CREDIT_PROMPT;
+    drain("wrap_tags");
+
+    $display("wrap_tags: %0d wraps, %0d stops on the tag pool, %0d groups over the wrap, %0d next entries of tag %0d, %0d zero-length blocks at the wrap",
+             highest_block / BLOCK_TAGS, stops, wrap_groups, wrap_next_entries, BLOCK_TAGS - 1,
+             wrap_zero_blocks);
+    if (highest_block < 5 * BLOCK_TAGS)
+      error($sformatf("tags wrapped %0d times, expected 5", highest_block / BLOCK_TAGS));
+    if (stops < 3)
+      error($sformatf("the tag pool stopped fetch %0d times, expected 3", stops));
+    if (wrap_next_entries == 0)
+      error($sformatf("no entry of tag %0d with its last parcel in tag 0", BLOCK_TAGS - 1));
+    if (wrap_zero_blocks == 0)
+      error("no zero-length block at the wrap");
+  endtask
+
+  task automatic test_redirect_full();
+    int first_new;
+    int redirect_cycle;
+
+    // Decode still stalled and no fetch after the redirect: fetch_ready
+    // stays high from the second cycle, and nothing of the old stream comes out
+    start_code(CODE_STRAIGHT);
+    fill_until_stopped("first full queue");
+    feed_enable = 1'b0;
+    redirect();
+    @(negedge clk);
+    for (int i = 2; i < 26; i++) begin
+      @(negedge clk);
+      if (fetch_ready !== 1'b1)
+        error($sformatf("fetch_ready low %0d cycles after a redirect with the queue full", i));
+    end
+    check_credit_count(credit_in_force, "first full queue");
+
+    // Decode returning at full rate, so entries charged to credits are in
+    // flight; the new stream is offered from the cycle of the redirect
+    for (int round = 0; round < 4; round++) begin
+      start_code(CODE_STRAIGHT);
+      fill_until_stopped($sformatf("full queue %0d", round + 2));
+      credit_mode = (round % 2 == 0) ? CREDIT_PROMPT : CREDIT_BURSTY;
+      cycles($urandom_range(1, 12));
+      redirect();
+      if (round == 3)
+        redirect();
+      redirect_cycle = cycle;
+      first_new = transfers_accepted;
+      code.restart_at(random_target(1'b0));
+      run_traffic(40);
+      if (!accept_cycle.exists(first_new) || accept_cycle[first_new] != redirect_cycle + 2)
+        error("first transfer after the redirect not taken two cycles after it");
+      check_credit_count(credit_in_force, $sformatf("full queue %0d", round + 2));
+    end
+  endtask
+
+  task automatic run_test();
+    case (test_name)
+      "workload":  test_workload();
+      "branchy":   test_branchy();
+      "latency":   test_latency();
+      "redirect":  test_redirect();
+      "credits":   test_credits();
+      "reset_core": test_reset_core();
+      "reset_ring": test_reset_ring();
+      "reset_tap": test_reset_tap();
+      "rvc":       test_rvc();
+      "fusion":    test_fusion();
+      "tap_bist":  test_tap_bist();
+      "ring":      test_ring();
+      "fill_queue": test_fill_queue();
+      "wrap_tags": test_wrap_tags();
+      "redirect_full": test_redirect_full();
+      "bist_reset": test_bist_reset();
+      default:     error($sformatf("unknown test %s", test_name));
+    endcase
+
+    // Nothing more may come
+    feed_enable = 1'b0;
+    cycles(20);
+    if (model.expected.size() > 0)
+      error($sformatf("%0d entries never presented", model.expected.size()));
+    $display("%s: %0d entries, %0d instructions, %0d pairs, %0d zero-length blocks, %0d next entries, %0d transfers",
+             test_name, count_entries, count_insts, count_pairs, seen_zero_blocks, seen_next_entries,
+             transfers_accepted);
+  endtask
+
+  // All three resets again and the bench's settings with them, so that a
+  // second run in the same simulation starts as the first one did
+  task automatic start_over();
+    @(posedge clk);
+    #0.3;
+    rst_n = 1'b0;
+    tap_trst_n = 1'b0;
+    tap_tms = 1'b1;
+    tck_running = 1'b1;
+    scan_mode = 1'b0;
+    @(negedge ring_clk);
+    ring_rst_n = 1'b0;
+    ring_shift = 1'b0;
+    ring_capture = 1'b0;
+    ring_update = 1'b0;
+
+    model.fuse_en = 3'b111;
+    code = new();
+    credit_mode = CREDIT_PROMPT;
+    extra_return = 0;
+    measure_on = 1'b0;
+    latency_on = 1'b0;
+    highest_block = 0;
+    wrap_next_entries = 0;
+    wrap_zero_blocks = 0;
+    wrap_groups = 0;
+
+    repeat (2)
+      @(posedge ring_clk);
+    @(negedge ring_clk);
+    ring_rst_n = 1'b1;
+    @(negedge tap_tck);
+    tap_trst_n = 1'b1;
+    if (test_name == "reset_core")
+      captures_in_reset("reset before the second run", '0, 1'b0);
+    @(posedge clk);
+    core_release();
+    if (test_name == "reset_core")
+      answer_after_release("reset before the second run");
+    wait_ready("restart");
+  endtask
+
+  //--------------------------------------------------------------------------
   // Start
   //--------------------------------------------------------------------------
 
@@ -2089,6 +2417,10 @@
     seen_zero_blocks = 0;
     seen_next_entries = 0;
     last_present_cycle = 0;
+    highest_block = 0;
+    wrap_next_entries = 0;
+    wrap_zero_blocks = 0;
+    wrap_groups = 0;
     measure_on = 1'b0;
     measure_insts = 0;
     measure_cycles = 0;
@@ -2195,31 +2527,11 @@
       answer_after_release("reset from power-up");
     wait_ready("initial reset");
 
-    case (test_name)
-      "workload":  test_workload();
-      "branchy":   test_branchy();
-      "latency":   test_latency();
-      "redirect":  test_redirect();
-      "credits":   test_credits();
-      "reset_core": test_reset_core();
-      "reset_ring": test_reset_ring();
-      "reset_tap": test_reset_tap();
-      "rvc":       test_rvc();
-      "fusion":    test_fusion();
-      "tap_bist":  test_tap_bist();
-      "ring":      test_ring();
-      "bist_reset": test_bist_reset();
-      default:     error($sformatf("unknown test %s", test_name));
-    endcase
-
-    // Nothing more may come
-    feed_enable = 1'b0;
-    cycles(20);
-    if (model.expected.size() > 0)
-      error($sformatf("%0d entries never presented", model.expected.size()));
-    $display("%s: %0d entries, %0d instructions, %0d pairs, %0d zero-length blocks, %0d next entries, %0d transfers",
-             test_name, count_entries, count_insts, count_pairs, seen_zero_blocks, seen_next_entries,
-             transfers_accepted);
+    run_test();
+    if ($value$plusargs("then=%s", test_name)) begin
+      start_over();
+      run_test();
+    end
     finish_run();
   end
 
