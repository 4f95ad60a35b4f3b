--- a/rtl/ifq.v
+++ b/rtl/ifq.v
@@ -193,6 +193,7 @@
         .mop_blk_pc         (mop_blk_pc),
         .mop_blk_ckpt       (mop_blk_ckpt),
         .credit_return      (credit_return),
+        .cfg_pack_width     (cfg_pack_width),
         .cfg_init_credits   (cfg_init_credits),
         .cfg_load_credits   (cfg_load_credits),
         .st_insts           (st_insts),
--- a/rtl/ifq_back.v
+++ b/rtl/ifq_back.v
@@ -26,6 +26,7 @@
     output wire [31:0]  mop_blk_ckpt,
     input  wire [3:0]   credit_return,
 
+    input  wire [3:0]   cfg_pack_width,
     input  wire [6:0]   cfg_init_credits,
     input  wire         cfg_load_credits,
     output wire [4:0]   st_insts,
@@ -51,6 +52,7 @@
     wire [3:0]   take_count;
     wire [2:0]   tags_released;
     wire [3:0]   credit_limit;
+    wire [14:0]  pair_ahead;
     wire [511:0] bank_data;
     wire [3:0]   blk_done;
     wire [39:0]  blk_end;
@@ -76,6 +78,7 @@
         .occupancy     (occupancy),
         .q_room        (q_room),
         .bank_data     (bank_data),
+        .pair_ahead    (pair_ahead),
         .bist_active   (bist_active),
         .bist_we       (bist_we),
         .bist_re       (bist_re),
@@ -144,7 +147,9 @@
         .flush         (flush),
         .core_go       (core_go),
         .bist_active   (bist_active),
+        .pack_width    (cfg_pack_width),
         .occupancy     (occupancy),
+        .pair_ahead    (pair_ahead),
         .credit_limit  (credit_limit),
         .blk_done      (blk_done),
         .blk_end       (blk_end),
--- a/rtl/ifq_dequeue.v
+++ b/rtl/ifq_dequeue.v
@@ -3,15 +3,19 @@
 // whose entries fit the limit, whose record is ready, and whose next-flagged
 // last entry, if any, has its following tag ready among the four. The group
 // takes the released entries plus what it may of the first tag left, and goes
-// to R as a count and the head and tag positions.
+// to R as a count and the head and tag positions. The pack width bounds the
+// group through a limit in entries, formed from the pair flags of the first
+// seven entries, which a register takes for the next head.
 module ifq_dequeue (
     input  wire        clk,
     input  wire        rst_n,
     input  wire        flush,
     input  wire        core_go,
     input  wire        bist_active,
+    input  wire [3:0]  pack_width,
 
     input  wire [9:0]  occupancy,
+    input  wire [14:0] pair_ahead,
     input  wire [3:0]  credit_limit,
     input  wire [3:0]  blk_done,
     input  wire [39:0] blk_end,
@@ -32,6 +36,9 @@
 );
 
     wire       go;
+    wire [3:0] pack_limit;
+    wire [3:0] held_low;
+    wire [3:0] packed_low;
     wire [3:0] queued;
     wire [3:0] limit;
     wire [3:0] release_ok;
@@ -47,8 +54,59 @@
 
     assign go = core_go & ~bist_active & ~flush;
 
+    // Pack limit
+    // The r-th pair from the head lies wholly within the pack width when at
+    // least r pairs are among the first (width - r) entries, and each such
+    // pair leaves room for one entry less. No more than four fit in eight.
+    reg  [6:0] pairs;
+    wire [3:0] width;
+    wire [6:0] reach_one;
+    wire [5:0] reach_two;
+    wire [4:0] reach_three;
+    wire       fits_one;
+    wire       fits_two;
+    wire       fits_three;
+    wire       fits_four;
+
+    assign width = ((pack_width == 4'd0) || (pack_width > 4'd8)) ? 4'd8 : pack_width;
+
+    genvar entry;
+
+    generate
+        for (entry = 0; entry < 7; entry = entry + 1) begin : g_reach
+            localparam [3:0] FIRST = entry + 2;
+            localparam [3:0] SECOND = entry + 3;
+            localparam [3:0] THIRD = entry + 4;
+
+            assign reach_one[entry] = pairs[entry] & (width >= FIRST);
+
+            if (entry < 6) begin : g_two
+                assign reach_two[entry] = pairs[entry] & (width >= SECOND);
+            end
+
+            if (entry < 5) begin : g_three
+                assign reach_three[entry] = pairs[entry] & (width >= THIRD);
+            end
+        end
+    endgenerate
+
+    assign fits_one = |reach_one;
+    assign fits_two = at_least_two(reach_two);
+    assign fits_three = at_least_three(reach_three);
+    assign fits_four = (&pairs[3:0]) & (width == 4'd8);
+
+    assign pack_limit = fits_four ? width - 4'd4 :
+                        fits_three ? width - 4'd3 :
+                        fits_two ? width - 4'd2 :
+                        fits_one ? width - 4'd1 :
+                        width;
+
     // Entries the group may take
-    assign queued = (occupancy[9:3] != 7'd0) ? 4'd8 : {1'b0, occupancy[2:0]};
+    // The pack limit meets the occupancy's low bits first, so that the late
+    // test of its upper bits still makes the last choice.
+    assign held_low = {1'b0, occupancy[2:0]};
+    assign packed_low = (held_low < pack_limit) ? held_low : pack_limit;
+    assign queued = (occupancy[9:3] != 7'd0) ? pack_limit : packed_low;
     assign limit = (queued < credit_limit) ? queued : credit_limit;
 
     // Per tag from the head
@@ -75,8 +133,9 @@
             assign distance_low[ahead] = difference[3:0];
 
             // A done block ends at or before the tail, so its distance never
-            // exceeds the occupancy, and the credit limit alone bounds it.
-            assign near = short & (difference[3:0] <= credit_limit);
+            // exceeds the occupancy, and the credit and pack limits alone
+            // bound it.
+            assign near = short & (difference[3:0] <= credit_limit) & (difference[3:0] <= pack_limit);
 
             if (ahead < 3) begin : g_follow
                 assign next_fits = rec_ready[ahead+1];
@@ -194,6 +253,30 @@
         end
     end
 
+    // Pair flags from the next head
+    reg [6:0] pairs_next;
+
+    always @* begin
+        case (take_count)
+            4'd1:    pairs_next = pair_ahead[7:1];
+            4'd2:    pairs_next = pair_ahead[8:2];
+            4'd3:    pairs_next = pair_ahead[9:3];
+            4'd4:    pairs_next = pair_ahead[10:4];
+            4'd5:    pairs_next = pair_ahead[11:5];
+            4'd6:    pairs_next = pair_ahead[12:6];
+            4'd7:    pairs_next = pair_ahead[13:7];
+            4'd8:    pairs_next = pair_ahead[14:8];
+            default: pairs_next = pair_ahead[6:0];
+        endcase
+    end
+
+    always @(posedge clk) begin
+        if (!rst_n || flush)
+            pairs <= 7'd0;
+        else
+            pairs <= pairs_next;
+    end
+
     // Group to R
     always @(posedge clk) begin
         if (!rst_n || flush) begin
@@ -211,4 +294,35 @@
         end
     end
 
+    function at_least_two;
+        input [5:0] flags;
+        integer     index;
+        reg         seen;
+        begin
+            at_least_two = 1'b0;
+            seen = 1'b0;
+            for (index = 0; index < 6; index = index + 1) begin
+                at_least_two = at_least_two | (seen & flags[index]);
+                seen = seen | flags[index];
+            end
+        end
+    endfunction
+
+    function at_least_three;
+        input [4:0] flags;
+        integer     index;
+        reg         one;
+        reg         two;
+        begin
+            at_least_three = 1'b0;
+            one = 1'b0;
+            two = 1'b0;
+            for (index = 0; index < 5; index = index + 1) begin
+                at_least_three = at_least_three | (two & flags[index]);
+                two = two | (one & flags[index]);
+                one = one | flags[index];
+            end
+        end
+    endfunction
+
 endmodule
--- a/rtl/ifq_queue.v
+++ b/rtl/ifq_queue.v
@@ -2,6 +2,9 @@
 // Entry e lives in bank e mod 8, row e div 8. A group from U is rotated onto
 // the banks by the tail and written at the edge that ends U, and each bank
 // reads the row that holds its entry of the next eight from the head.
+// The dequeue counts instructions before the banks are read, so beside each
+// bank we keep a flag per row that tells whether its entry is a fused pair,
+// and give the dequeue the flags of the sixteen entries from the head.
 module ifq_queue (
     input  wire         clk,
     input  wire         rst_n,
@@ -17,6 +20,7 @@
     output wire [9:0]   occupancy,
     output reg          q_room,
     output wire [511:0] bank_data,
+    output wire [14:0]  pair_ahead,
 
     input  wire         bist_active,
     input  wire         bist_we,
@@ -29,6 +33,11 @@
 );
 
     wire [9:0] tail_next;
+    reg  [8:0] pair_tail;
+    wire [7:0] slot_pair;
+    wire [7:0] slot_written;
+    wire [7:0] near_pair;
+    wire [7:0] far_pair;
 
     assign occupancy = tail - head;
 
@@ -42,6 +51,28 @@
             tail <= tail_next;
     end
 
+    // Pair flags of the group written at this edge, by slot
+    // They are taken from U ahead of the write crossbar, and the flag logic
+    // follows its own copy of the tail's low bits, so that it puts no load on
+    // the tail, which drives the crossbar and lies on the dequeue loop.
+    always @(posedge clk) begin
+        if (!rst_n || flush)
+            pair_tail <= 9'd0;
+        else
+            pair_tail <= pair_tail + {5'd0, u_count};
+    end
+
+    genvar slot;
+
+    generate
+        for (slot = 0; slot < 8; slot = slot + 1) begin : g_slot
+            localparam [3:0] INDEX = slot;
+
+            assign slot_pair[slot] = u_entry[64*slot + 56] | u_entry[64*slot + 57];
+            assign slot_written[slot] = (INDEX < u_count) & ~flush;
+        end
+    endgenerate
+
     // Room for the groups in W, P and U
     // This edge writes at most eight entries, so room is judged from the
     // occupancy before it, less eight. Reads are left out to keep the dequeue
@@ -69,6 +100,12 @@
             wire        read_wrap;
             wire        read_active;
             wire [5:0]  read_row;
+            wire [2:0]  flag_slot;
+            wire        flag_wrap;
+            wire [5:0]  flag_row;
+            reg  [63:0] flags;
+            reg  [63:0] flags_next;
+            wire [5:0]  far_row;
 
             // Write crossbar
             assign {write_wrap, write_slot} = {1'b0, INDEX} - {1'b0, tail[2:0]};
@@ -81,6 +118,31 @@
             assign read_active = read_enable & ({7'd0, read_slot} < occupancy);
             assign read_row = head[8:3] + {5'd0, read_wrap};
 
+            // Pair flags by row
+            // They are cleared in reset, so that an entry never written reads
+            // as single and no unknown reaches the dequeue.
+            assign {flag_wrap, flag_slot} = {1'b0, INDEX} - {1'b0, pair_tail[2:0]};
+            assign flag_row = pair_tail[8:3] + {5'd0, flag_wrap};
+
+            always @* begin
+                flags_next = flags;
+                if (slot_written[flag_slot])
+                    flags_next[flag_row] = slot_pair[flag_slot];
+            end
+
+            always @(posedge clk) begin
+                if (!rst_n)
+                    flags <= 64'd0;
+                else
+                    flags <= flags_next;
+            end
+
+            // This bank's two entries of the sixteen from the head, as they
+            // stand after this edge
+            assign far_row = read_row + 6'd1;
+            assign near_pair[bank] = flags_next[read_row];
+            assign far_pair[bank] = flags_next[far_row];
+
             ifq_queue_ram u_ram (
                 .clk           (clk),
                 .we            (write_enable),
@@ -102,4 +164,22 @@
         end
     endgenerate
 
+    // Pair flags from the head, as they stand after this edge
+    genvar ahead;
+
+    generate
+        for (ahead = 0; ahead < 8; ahead = ahead + 1) begin : g_ahead
+            localparam [2:0] OFFSET = ahead;
+
+            wire [2:0] position;
+
+            assign position = head[2:0] + OFFSET;
+            assign pair_ahead[ahead] = near_pair[position];
+
+            if (ahead < 7) begin : g_far
+                assign pair_ahead[ahead + 8] = far_pair[position];
+            end
+        end
+    endgenerate
+
 endmodule
--- a/rtl/ifq_ring.v
+++ b/rtl/ifq_ring.v
@@ -2,7 +2,8 @@
 // The 146-bit shift register moves toward ring_sout. An update copies its
 // configuration bits into the held configuration and toggles ring_cfg_toggle
 // for the core. A capture loads the held configuration back, toggles
-// snap_req, and loads the status bits once the core's acknowledge matches.
+// snap_req unless a request is still unanswered, and loads the status bits
+// once the core's acknowledge matches.
 module ifq_ring (
     input  wire         ring_clk,
     input  wire         ring_rst_n,
@@ -27,6 +28,7 @@
     reg         cfg_toggle_q;
     reg         rst_level_q;
     reg         req_q;
+    reg         pending;
     reg         waiting;
 
     wire ack_sync;
@@ -40,11 +42,13 @@
     // Control priority
     wire capturing;
     wire shifting;
+    wire answered;
     wire arrived;
 
     assign capturing = ring_capture & ~ring_update;
     assign shifting = ring_shift & ~ring_capture & ~ring_update;
-    assign arrived = waiting & (ack_sync == req_q);
+    assign answered = (ack_sync == req_q);
+    assign arrived = waiting & answered;
 
     // Held configuration
     always @(posedge ring_clk) begin
@@ -77,15 +81,26 @@
     end
 
     // Snapshot request
+    // A request that the core has not answered, such as one made in a core
+    // reset, is only waited for again, because the core answers it after the
+    // reset. A second toggle would meet the old acknowledge at once. The
+    // pending bit, not the acknowledge, tells whether one is open, since the
+    // acknowledge reaches this side late after a ring reset.
     always @(posedge ring_clk) begin
         if (!ring_rst_n) begin
             req_q <= 1'b0;
+            pending <= 1'b0;
             waiting <= 1'b0;
         end else if (capturing) begin
-            req_q <= ~req_q;
+            if (!pending || answered)
+                req_q <= ~req_q;
+            pending <= 1'b1;
             waiting <= 1'b1;
-        end else if (shifting || arrived) begin
-            waiting <= 1'b0;
+        end else begin
+            if (answered)
+                pending <= 1'b0;
+            if (shifting || arrived)
+                waiting <= 1'b0;
         end
     end
 
--- a/rtl/ifq_tap.v
+++ b/rtl/ifq_tap.v
@@ -77,10 +77,14 @@
     // BIST status from the core
     // Done takes one more stage than the fail bits, so that a fail bit that
     // changed shortly before done has settled by the time done is seen.
+    // While done is seen, the fail bits shown are those held as it was first
+    // seen, because a core reset clears done and the fail bits at once and
+    // the fail bits can pass the synchronizer a cycle ahead of done.
     wire       busy_sync;
     wire       done_sync;
     wire [9:0] fail_sync;
     reg        done_seen;
+    reg  [9:0] fail_seen;
 
     ifq_sync #(
         .WIDTH (12)
@@ -91,10 +95,14 @@
     );
 
     always @(posedge tck or negedge trst_n) begin
-        if (!trst_n)
+        if (!trst_n) begin
             done_seen <= 1'b0;
-        else
+            fail_seen <= 10'b0;
+        end else begin
             done_seen <= done_sync;
+            if (!done_seen)
+                fail_seen <= fail_sync;
+        end
     end
 
     // Instruction register
@@ -125,7 +133,7 @@
 
     wire [11:0] bist_status;
 
-    assign bist_status = {done_seen ? fail_sync : 10'b0, busy_sync, done_seen};
+    assign bist_status = {done_seen ? fail_seen : 10'b0, busy_sync, done_seen};
 
     always @(posedge tck or negedge trst_n) begin
         if (!trst_n) begin
