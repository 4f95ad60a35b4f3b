--- /dev/null
+++ b/model/fakeregfile_128x64.v
@@ -0,0 +1,29 @@
+// Behavioural model of the kit's fakeregfile_128x64 macro, with the pins of its LEF
+module fakeregfile_128x64 #(
+    parameter ROWS = 128
+) (
+    input  wire        rclk,
+    input  wire        wclk,
+    input  wire        ren_in,
+    input  wire [6:0]  raddr_in,
+    output reg  [63:0] rdata_out,
+    input  wire        wen_in,
+    input  wire [6:0]  waddr_in,
+    input  wire [63:0] wdata_in,
+    input  wire [63:0] wmask_in
+);
+
+    reg [63:0] rows [0:ROWS-1];
+
+    always @(posedge wclk) begin
+        if (wen_in)
+            rows[waddr_in] <= (rows[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
+    end
+
+    // A row read and written on the same edge returns the old word.
+    always @(posedge rclk) begin
+        if (ren_in)
+            rdata_out <= rows[raddr_in];
+    end
+
+endmodule
--- a/model/fakeregfile_64x64.v
+++ b/model/fakeregfile_64x64.v
@@ -1,5 +1,7 @@
 // Behavioural model of the kit's fakeregfile_64x64 macro, with the pins of its LEF
-module fakeregfile_64x64 (
+module fakeregfile_64x64 #(
+    parameter ROWS = 64
+) (
     input  wire        rclk,
     input  wire        wclk,
     input  wire        ren_in,
@@ -11,7 +13,7 @@
     input  wire [63:0] wmask_in
 );
 
-    reg [63:0] rows [0:63];
+    reg [63:0] rows [0:ROWS-1];
 
     always @(posedge wclk) begin
         if (wen_in)
--- a/rtl/ifq.v
+++ b/rtl/ifq.v
@@ -97,11 +97,11 @@
     wire [3:0]   u_count;
     wire [511:0] u_entry;
     wire [2:0]   u_blk_count;
-    wire [23:0]  u_blk_tag;
+    wire [27:0]  u_blk_tag;
     wire [15:0]  u_blk_end;
     wire [3:0]   u_blk_next;
     wire [1:0]   rec_we;
-    wire [9:0]   rec_waddr;
+    wire [11:0]  rec_waddr;
     wire [91:0]  rec_wdata;
     wire         q_room;
     wire [2:0]   tags_freed;
@@ -111,7 +111,7 @@
     wire        bist_active;
     wire        bist_we;
     wire        bist_re;
-    wire [5:0]  bist_addr;
+    wire [6:0]  bist_addr;
     wire        bist_data;
     wire        bist_check;
     wire [9:0]  bist_sel;
@@ -241,7 +241,9 @@
         .bist_start_sel     (bist_start_sel)
     );
 
-    ifq_bist u_bist (
+    ifq_bist #(
+        .ROWS (128)
+    ) u_bist (
         .clk           (clk),
         .rst_n         (core_rst_n),
         .start         (bist_start),
--- a/rtl/ifq_back.v
+++ b/rtl/ifq_back.v
@@ -10,11 +10,11 @@
     input  wire [3:0]   u_count,
     input  wire [511:0] u_entry,
     input  wire [2:0]   u_blk_count,
-    input  wire [23:0]  u_blk_tag,
+    input  wire [27:0]  u_blk_tag,
     input  wire [15:0]  u_blk_end,
     input  wire [3:0]   u_blk_next,
     input  wire [1:0]   rec_we,
-    input  wire [9:0]   rec_waddr,
+    input  wire [11:0]  rec_waddr,
     input  wire [91:0]  rec_wdata,
     output wire         q_room,
     output wire [2:0]   tags_freed,
@@ -38,24 +38,24 @@
     input  wire         bist_active,
     input  wire         bist_we,
     input  wire         bist_re,
-    input  wire [5:0]   bist_addr,
+    input  wire [6:0]   bist_addr,
     input  wire         bist_data,
     input  wire         bist_check,
     input  wire [9:0]   bist_sel,
     output wire [9:0]   bist_mismatch
 );
 
-    wire [9:0]   head;
-    wire [6:0]   head_tag;
-    wire [9:0]   tail;
-    wire [9:0]   occupancy;
+    wire [10:0]  head;
+    wire [7:0]   head_tag;
+    wire [10:0]  tail;
+    wire [10:0]  occupancy;
     wire [3:0]   take_count;
     wire [2:0]   tags_released;
     wire [3:0]   credit_limit;
     wire [14:0]  pair_ahead;
     wire [511:0] bank_data;
     wire [3:0]   blk_done;
-    wire [39:0]  blk_end;
+    wire [43:0]  blk_end;
     wire [3:0]   blk_next;
     wire [3:0]   rec_ready;
     wire [367:0] rec_buffer;
--- a/rtl/ifq_bist.v
+++ b/rtl/ifq_bist.v
@@ -1,41 +1,49 @@
 // March C- engine for the ten macros.
 // A start takes the macro select and walks the six march elements over rows
-// 0 to 63, one read or one write a cycle, on every selected macro at once.
+// 0 to ROWS-1, one read or one write a cycle, on every selected macro at once.
 // Each wrapper checks its own read data and reports a mismatch two cycles
 // after the read, which sets that macro's fail bit. Done rises one cycle
 // after the last mismatch can have landed, so the fail bits are final by then.
-module ifq_bist (
-    input  wire       clk,
-    input  wire       rst_n,
-    input  wire       start,
-    input  wire [9:0] start_sel,
-    output wire       busy,
-    output wire       done,
-    output wire [9:0] fail,
-    output wire       active,
-    output wire       ram_we,
-    output wire       ram_re,
-    output wire [5:0] ram_addr,
-    output wire       ram_data,
-    output wire       ram_check,
-    output wire [9:0] ram_sel,
-    input  wire [9:0] ram_mismatch
+module ifq_bist #(
+    parameter ROWS = 128
+) (
+    input  wire                    clk,
+    input  wire                    rst_n,
+    input  wire                    start,
+    input  wire [9:0]              start_sel,
+    output wire                    busy,
+    output wire                    done,
+    output wire [9:0]              fail,
+    output wire                    active,
+    output wire                    ram_we,
+    output wire                    ram_re,
+    output wire [$clog2(ROWS)-1:0] ram_addr,
+    output wire                    ram_data,
+    output wire                    ram_check,
+    output wire [9:0]              ram_sel,
+    input  wire [9:0]              ram_mismatch
 );
 
-    reg       busy_q;
-    reg       running;
-    reg       done_q;
-    reg [9:0] fail_q;
-    reg [2:0] element;
-    reg [5:0] step;
-    reg       second;
-    reg [1:0] drain;
-    reg [9:0] sel_q;
-    reg       we_q;
-    reg       re_q;
-    reg [5:0] addr_q;
-    reg       data_q;
-    reg       check_q;
+    // ROWS must be a power of two, since the row count wraps to 0 at the end
+    // of an element and the descending elements address ~step.
+    localparam integer ADDR_BITS = $clog2(ROWS);
+    localparam [ADDR_BITS-1:0] LAST_ROW = {ADDR_BITS{1'b1}};
+    localparam [ADDR_BITS-1:0] ROW_STEP = 1;
+
+    reg                 busy_q;
+    reg                 running;
+    reg                 done_q;
+    reg [9:0]           fail_q;
+    reg [2:0]           element;
+    reg [ADDR_BITS-1:0] step;
+    reg                 second;
+    reg [1:0]           drain;
+    reg [9:0]           sel_q;
+    reg                 we_q;
+    reg                 re_q;
+    reg [ADDR_BITS-1:0] addr_q;
+    reg                 data_q;
+    reg                 check_q;
 
     wire launch;
 
@@ -44,13 +52,13 @@
     // Operation decode
     // Elements: 0 up(w0), 1 up(r0,w1), 2 up(r1,w0), 3 down(r0,w1),
     // 4 down(r1,w0), 5 up(r0).
-    wire       single_op;
-    wire       op_write;
-    wire       op_value;
-    wire       descending;
-    wire [5:0] op_addr;
-    wire       row_done;
-    wire       last_op;
+    wire                 single_op;
+    wire                 op_write;
+    wire                 op_value;
+    wire                 descending;
+    wire [ADDR_BITS-1:0] op_addr;
+    wire                 row_done;
+    wire                 last_op;
 
     assign single_op = (element == 3'd0) | (element == 3'd5);
     assign op_write = (element == 3'd0) | second;
@@ -58,7 +66,7 @@
     assign descending = (element == 3'd3) | (element == 3'd4);
     assign op_addr = descending ? ~step : step;
     assign row_done = single_op | second;
-    assign last_op = (element == 3'd5) & (step == 6'd63);
+    assign last_op = (element == 3'd5) & (step == LAST_ROW);
 
     // Run control
     always @(posedge clk) begin
@@ -93,7 +101,7 @@
     always @(posedge clk) begin
         if (launch) begin
             element <= 3'd0;
-            step <= 6'd0;
+            step <= {ADDR_BITS{1'b0}};
             second <= 1'b0;
             drain <= 2'd0;
             sel_q <= start_sel;
@@ -102,8 +110,8 @@
                 second <= 1'b1;
             end else begin
                 second <= 1'b0;
-                step <= step + 6'd1;
-                if (step == 6'd63)
+                step <= step + ROW_STEP;
+                if (step == LAST_ROW)
                     element <= element + 3'd1;
             end
         end else if (busy_q) begin
--- a/rtl/ifq_blocks.v
+++ b/rtl/ifq_blocks.v
@@ -9,40 +9,40 @@
     input  wire         rst_n,
     input  wire         flush,
 
-    input  wire [9:0]   tail,
+    input  wire [10:0]  tail,
     input  wire [2:0]   u_blk_count,
-    input  wire [23:0]  u_blk_tag,
+    input  wire [27:0]  u_blk_tag,
     input  wire [15:0]  u_blk_end,
     input  wire [3:0]   u_blk_next,
 
-    input  wire [6:0]   head_tag,
+    input  wire [7:0]   head_tag,
     input  wire [2:0]   tags_released,
     output wire [3:0]   blk_done,
-    output wire [39:0]  blk_end,
+    output wire [43:0]  blk_end,
     output wire [3:0]   blk_next
 );
 
-    reg  [6:0]  done_count;
-    wire [6:0]  done_sum;
-    wire [5:0]  read_tag;
-    wire [43:0] bank_word;
-    wire [43:0] completion;
-    wire [87:0] candidate;
-    reg  [10:0] view [0:3];
+    reg  [7:0]  done_count;
+    wire [7:0]  done_sum;
+    wire [6:0]  read_tag;
+    wire [47:0] bank_word;
+    wire [47:0] completion;
+    wire [95:0] candidate;
+    reg  [11:0] view [0:3];
 
     // Completed tags not yet released
     // The release comes late in the cycle, so it only selects a difference.
-    assign done_sum = done_count + {4'd0, u_blk_count};
+    assign done_sum = done_count + {5'd0, u_blk_count};
 
     always @(posedge clk) begin
         if (!rst_n || flush)
-            done_count <= 7'd0;
+            done_count <= 8'd0;
         else begin
             case (tags_released)
-                3'd1:    done_count <= done_sum - 7'd1;
-                3'd2:    done_count <= done_sum - 7'd2;
-                3'd3:    done_count <= done_sum - 7'd3;
-                3'd4:    done_count <= done_sum - 7'd4;
+                3'd1:    done_count <= done_sum - 8'd1;
+                3'd2:    done_count <= done_sum - 8'd2;
+                3'd3:    done_count <= done_sum - 8'd3;
+                3'd4:    done_count <= done_sum - 8'd4;
                 default: done_count <= done_sum;
             endcase
         end
@@ -53,13 +53,13 @@
 
     generate
         for (slot = 0; slot < 4; slot = slot + 1) begin : g_completion
-            assign completion[11*slot +: 11] = {u_blk_next[slot], tail + {6'd0, u_blk_end[4*slot +: 4]}};
+            assign completion[12*slot +: 12] = {u_blk_next[slot], tail + {7'd0, u_blk_end[4*slot +: 4]}};
         end
     endgenerate
 
     // Table banks
     // They are read for the four tags behind the registered ones.
-    assign read_tag = head_tag[5:0] + 6'd4;
+    assign read_tag = head_tag[6:0] + 7'd4;
 
     genvar bank;
     genvar port;
@@ -70,25 +70,25 @@
 
             wire [3:0]  match;
             wire        write_enable;
-            wire [3:0]  write_row;
-            wire [10:0] write_word;
-            wire [3:0]  read_row;
-            reg  [10:0] table_word [0:15];
+            wire [4:0]  write_row;
+            wire [11:0] write_word;
+            wire [4:0]  read_row;
+            reg  [11:0] table_word [0:31];
 
             for (port = 0; port < 4; port = port + 1) begin : g_match
-                assign match[port] = (port < u_blk_count) & (u_blk_tag[6*port +: 2] == INDEX);
+                assign match[port] = (port < u_blk_count) & (u_blk_tag[7*port +: 2] == INDEX);
             end
 
             // One completion at most reaches each bank
             assign write_enable = |match & ~flush;
-            assign write_row = ({4{match[0]}} & u_blk_tag[5:2])
-                             | ({4{match[1]}} & u_blk_tag[11:8])
-                             | ({4{match[2]}} & u_blk_tag[17:14])
-                             | ({4{match[3]}} & u_blk_tag[23:20]);
-            assign write_word = ({11{match[0]}} & completion[10:0])
-                              | ({11{match[1]}} & completion[21:11])
-                              | ({11{match[2]}} & completion[32:22])
-                              | ({11{match[3]}} & completion[43:33]);
+            assign write_row = ({5{match[0]}} & u_blk_tag[6:2])
+                             | ({5{match[1]}} & u_blk_tag[13:9])
+                             | ({5{match[2]}} & u_blk_tag[20:16])
+                             | ({5{match[3]}} & u_blk_tag[27:23]);
+            assign write_word = ({12{match[0]}} & completion[11:0])
+                              | ({12{match[1]}} & completion[23:12])
+                              | ({12{match[2]}} & completion[35:24])
+                              | ({12{match[3]}} & completion[47:36]);
 
             always @(posedge clk) begin
                 if (write_enable)
@@ -96,11 +96,11 @@
             end
 
             if (bank == 3) begin : g_top
-                assign read_row = read_tag[5:2];
+                assign read_row = read_tag[6:2];
             end else begin : g_wrap
-                assign read_row = read_tag[5:2] + {3'd0, (read_tag[1:0] > INDEX)};
+                assign read_row = read_tag[6:2] + {4'd0, (read_tag[1:0] > INDEX)};
             end
-            assign bank_word[11*bank +: 11] = table_word[read_row];
+            assign bank_word[12*bank +: 12] = table_word[read_row];
         end
     endgenerate
 
@@ -111,17 +111,17 @@
 
     generate
         for (ahead = 0; ahead < 8; ahead = ahead + 1) begin : g_candidate
-            localparam [5:0] OFFSET = ahead;
+            localparam [6:0] OFFSET = ahead;
 
-            wire [5:0]  tag;
+            wire [6:0]  tag;
             wire [3:0]  hit;
-            wire [10:0] stored;
-            wire [10:0] written;
+            wire [11:0] stored;
+            wire [11:0] written;
 
-            assign tag = head_tag[5:0] + OFFSET;
+            assign tag = head_tag[6:0] + OFFSET;
 
             for (port = 0; port < 4; port = port + 1) begin : g_hit
-                assign hit[port] = (port < u_blk_count) & (u_blk_tag[6*port +: 6] == tag);
+                assign hit[port] = (port < u_blk_count) & (u_blk_tag[7*port +: 7] == tag);
             end
 
             if (ahead < 4) begin : g_held
@@ -130,14 +130,14 @@
                 wire [1:0] bank_index;
 
                 assign bank_index = head_tag[1:0] + OFFSET[1:0];
-                assign stored = bank_word[11*bank_index +: 11];
+                assign stored = bank_word[12*bank_index +: 12];
             end
 
-            assign written = ({11{hit[0]}} & completion[10:0])
-                           | ({11{hit[1]}} & completion[21:11])
-                           | ({11{hit[2]}} & completion[32:22])
-                           | ({11{hit[3]}} & completion[43:33]);
-            assign candidate[11*ahead +: 11] = (|hit) ? written : stored;
+            assign written = ({12{hit[0]}} & completion[11:0])
+                           | ({12{hit[1]}} & completion[23:12])
+                           | ({12{hit[2]}} & completion[35:24])
+                           | ({12{hit[3]}} & completion[47:36]);
+            assign candidate[12*ahead +: 12] = (|hit) ? written : stored;
         end
     endgenerate
 
@@ -147,11 +147,11 @@
     always @(posedge clk) begin
         for (position = 0; position < 4; position = position + 1) begin
             case (tags_released)
-                3'd1:    view[position] <= candidate[11*(position+1) +: 11];
-                3'd2:    view[position] <= candidate[11*(position+2) +: 11];
-                3'd3:    view[position] <= candidate[11*(position+3) +: 11];
-                3'd4:    view[position] <= candidate[11*(position+4) +: 11];
-                default: view[position] <= candidate[11*position +: 11];
+                3'd1:    view[position] <= candidate[12*(position+1) +: 12];
+                3'd2:    view[position] <= candidate[12*(position+2) +: 12];
+                3'd3:    view[position] <= candidate[12*(position+3) +: 12];
+                3'd4:    view[position] <= candidate[12*(position+4) +: 12];
+                default: view[position] <= candidate[12*position +: 12];
             endcase
         end
     end
@@ -159,8 +159,8 @@
     generate
         for (ahead = 0; ahead < 4; ahead = ahead + 1) begin : g_ahead
             assign blk_done[ahead] = (done_count > ahead);
-            assign blk_end[10*ahead +: 10] = view[ahead][9:0];
-            assign blk_next[ahead] = view[ahead][10];
+            assign blk_end[11*ahead +: 11] = view[ahead][10:0];
+            assign blk_next[ahead] = view[ahead][11];
         end
     endgenerate
 
--- a/rtl/ifq_count.v
+++ b/rtl/ifq_count.v
@@ -34,7 +34,7 @@
     output wire [8:0]   lane_last_second,
     output wire [15:0]  lane_kind,
     output wire [23:0]  lane_blocks,
-    output wire [5:0]   base_tag
+    output wire [6:0]   base_tag
 );
 
     localparam R = 28;
@@ -243,14 +243,14 @@
     end
 
     // Tag of the head parcel, from candidates for every consume count
-    reg [5:0] head_tag_q;
-    reg [5:0] head_tag_next;
+    reg [6:0] head_tag_q;
+    reg [6:0] head_tag_next;
     integer c;
 
     always @* begin
-        head_tag_next = {6{consume[0]}} & head_tag_q;
+        head_tag_next = {7{consume[0]}} & head_tag_q;
         for (c = 1; c < N; c = c + 1)
-            head_tag_next = head_tag_next | ({6{consume[c]}} & (head_tag_q + {3'd0, distance[3*(c-1) +: 3]} + {5'd0, last[c-1]}));
+            head_tag_next = head_tag_next | ({7{consume[c]}} & (head_tag_q + {4'd0, distance[3*(c-1) +: 3]} + {6'd0, last[c-1]}));
     end
 
     // Lane j starts between parcels j and 2j
@@ -275,11 +275,11 @@
     reg [8:0]  second_last_q;
     reg [15:0] kind_q;
     reg [23:0] blocks_q;
-    reg [5:0]  base_tag_q;
+    reg [6:0]  base_tag_q;
 
     always @(posedge clk) begin
         if (!rst_n || flush) begin
-            head_tag_q <= 6'd0;
+            head_tag_q <= 7'd0;
             valid_q <= 8'd0;
             pair_q <= 8'd0;
         end else begin
--- a/rtl/ifq_dequeue.v
+++ b/rtl/ifq_dequeue.v
@@ -14,16 +14,16 @@
     input  wire        bist_active,
     input  wire [3:0]  pack_width,
 
-    input  wire [9:0]  occupancy,
+    input  wire [10:0] occupancy,
     input  wire [14:0] pair_ahead,
     input  wire [3:0]  credit_limit,
     input  wire [3:0]  blk_done,
-    input  wire [39:0] blk_end,
+    input  wire [43:0] blk_end,
     input  wire [3:0]  blk_next,
     input  wire [3:0]  rec_ready,
 
-    output reg  [9:0]  head,
-    output reg  [6:0]  head_tag,
+    output reg  [10:0] head,
+    output reg  [7:0]  head_tag,
     output wire [3:0]  take_count,
     output wire [2:0]  tags_released,
     output reg  [2:0]  tags_freed,
@@ -46,7 +46,7 @@
     wire [3:0] stop_count [0:3];
     wire [3:0] stop_extra;
     wire [3:0] distance_low [0:3];
-    wire [5:0] head_upper_next;
+    wire [6:0] head_upper_next;
     reg  [3:0] count;
     reg  [2:0] freed;
     reg        extra;
@@ -106,30 +106,30 @@
     // test of its upper bits still makes the last choice.
     assign held_low = {1'b0, occupancy[2:0]};
     assign packed_low = (held_low < pack_limit) ? held_low : pack_limit;
-    assign queued = (occupancy[9:3] != 7'd0) ? pack_limit : packed_low;
+    assign queued = (occupancy[10:3] != 8'd0) ? pack_limit : packed_low;
     assign limit = (queued < credit_limit) ? queued : credit_limit;
 
     // Per tag from the head
-    assign head_upper_next = head[9:4] + 6'd1;
+    assign head_upper_next = head[10:4] + 7'd1;
 
     genvar ahead;
 
     generate
         for (ahead = 0; ahead < 4; ahead = ahead + 1) begin : g_tag
-            wire [9:0] block_end;
-            wire [4:0] difference;
-            wire       short;
-            wire       near;
-            wire       next_fits;
-            wire [3:0] base;
+            wire [10:0] block_end;
+            wire [4:0]  difference;
+            wire        short;
+            wire        near;
+            wire        next_fits;
+            wire [3:0]  base;
 
             // Distance from the head to the block end
             // Only its low four bits are subtracted. The upper bits are
             // compared with the head's, or with the head's plus one after a
             // borrow, which keeps a full subtraction out of the loop.
-            assign block_end = blk_end[10*ahead +: 10];
+            assign block_end = blk_end[11*ahead +: 11];
             assign difference = {1'b0, block_end[3:0]} - {1'b0, head[3:0]};
-            assign short = difference[4] ? (block_end[9:4] == head_upper_next) : (block_end[9:4] == head[9:4]);
+            assign short = difference[4] ? (block_end[10:4] == head_upper_next) : (block_end[10:4] == head[10:4]);
             assign distance_low[ahead] = difference[3:0];
 
             // A done block ends at or before the tail, so its distance never
@@ -196,22 +196,22 @@
     // Head pointers
     // Every sum that the group can need is formed from the registers, and the
     // group size only selects one.
-    wire [9:0] head_plus [0:8];
-    wire [6:0] head_tag_plus [0:4];
-    reg  [9:0] head_next;
-    reg  [6:0] head_tag_next;
+    wire [10:0] head_plus [0:8];
+    wire [7:0]  head_tag_plus [0:4];
+    reg  [10:0] head_next;
+    reg  [7:0]  head_tag_next;
 
     genvar step;
 
     generate
         for (step = 0; step <= 8; step = step + 1) begin : g_head_plus
-            localparam [9:0] ENTRIES = step;
+            localparam [10:0] ENTRIES = step;
 
             assign head_plus[step] = head + ENTRIES;
         end
 
         for (step = 0; step <= 4; step = step + 1) begin : g_head_tag_plus
-            localparam [6:0] TAGS = step;
+            localparam [7:0] TAGS = step;
 
             assign head_tag_plus[step] = head_tag + TAGS;
         end
@@ -243,8 +243,8 @@
 
     always @(posedge clk) begin
         if (!rst_n || flush) begin
-            head <= 10'd0;
-            head_tag <= 7'd0;
+            head <= 11'd0;
+            head_tag <= 8'd0;
             tags_freed <= 3'd0;
         end else begin
             head <= head_next;
@@ -290,7 +290,7 @@
             group_head <= head[2:0];
             group_tag <= head_tag[2:0];
             group_tags <= counted;
-            group_stall <= go & (occupancy != 10'd0) & (credit_limit == 4'd0);
+            group_stall <= go & (occupancy != 11'd0) & (credit_limit == 4'd0);
         end
     end
 
--- a/rtl/ifq_front.v
+++ b/rtl/ifq_front.v
@@ -26,11 +26,11 @@
     output wire [3:0]   u_count,
     output wire [511:0] u_entry,
     output wire [2:0]   u_blk_count,
-    output wire [23:0]  u_blk_tag,
+    output wire [27:0]  u_blk_tag,
     output wire [15:0]  u_blk_end,
     output wire [3:0]   u_blk_next,
     output wire [1:0]   rec_we,
-    output wire [9:0]   rec_waddr,
+    output wire [11:0]  rec_waddr,
     output wire [91:0]  rec_wdata,
     input  wire         q_room,
     input  wire [2:0]   tags_freed,
@@ -109,7 +109,7 @@
     wire [8:0]   lane_last_second;
     wire [15:0]  lane_kind;
     wire [23:0]  lane_blocks;
-    wire [5:0]   base_tag;
+    wire [6:0]   base_tag;
 
     ifq_count u_loop (
         .clk              (clk),
--- a/rtl/ifq_input.v
+++ b/rtl/ifq_input.v
@@ -28,7 +28,7 @@
     output wire         tags_ok,
 
     output wire [1:0]   rec_we,
-    output wire [9:0]   rec_waddr,
+    output wire [11:0]  rec_waddr,
     output wire [91:0]  rec_wdata,
 
     output reg          st_empty_transfer
@@ -109,35 +109,35 @@
     );
 
     // Tag allocation
-    reg  [5:0] alloc_tag;
-    reg  [6:0] tags_used;
-    wire [5:0] tag0;
-    wire [5:0] tag1;
+    reg  [6:0] alloc_tag;
+    reg  [7:0] tags_used;
+    wire [6:0] tag0;
+    wire [6:0] tag1;
     wire [1:0] new_blocks;
     wire [1:0] present_blocks;
-    wire [6:0] tags_kept;
-    wire [6:0] tags_used_next;
-    wire [6:0] tags_claimed;
+    wire [7:0] tags_kept;
+    wire [7:0] tags_used_next;
+    wire [7:0] tags_claimed;
 
     assign tag0 = alloc_tag;
-    assign tag1 = alloc_tag + {5'd0, live0};
+    assign tag1 = alloc_tag + {6'd0, live0};
     assign new_blocks = accept ? ({1'b0, live0} + {1'b0, live1}) : 2'd0;
-    assign tags_kept = tags_used - {4'd0, tags_freed};
-    assign tags_used_next = tags_kept + {5'd0, new_blocks};
+    assign tags_kept = tags_used - {5'd0, tags_freed};
+    assign tags_used_next = tags_kept + {6'd0, new_blocks};
 
     // The ready flop counts a present block as a new tag even when it has no
     // live parcel, to keep the live mask off its path. The exact count takes
     // over one cycle later from tags_used.
     assign present_blocks = accept ? ({1'b0, fetch_blk_valid[0]} + {1'b0, fetch_blk_valid[1]}) : 2'd0;
-    assign tags_claimed = tags_kept + {5'd0, present_blocks};
-    assign tags_ok = flush | (tags_claimed <= 7'd62);
+    assign tags_claimed = tags_kept + {6'd0, present_blocks};
+    assign tags_ok = flush | (tags_claimed <= 8'd126);
 
     always @(posedge clk) begin
         if (!rst_n || flush) begin
-            alloc_tag <= 6'd0;
-            tags_used <= 7'd0;
+            alloc_tag <= 7'd0;
+            tags_used <= 8'd0;
         end else begin
-            alloc_tag <= alloc_tag + {4'd0, new_blocks};
+            alloc_tag <= alloc_tag + {5'd0, new_blocks};
             tags_used <= tags_used_next;
         end
     end
@@ -289,7 +289,7 @@
     wire even1;
     wire odd1;
     reg  [1:0]  rec_we_q;
-    reg  [9:0]  rec_waddr_q;
+    reg  [11:0] rec_waddr_q;
     reg  [91:0] rec_wdata_q;
 
     assign even0 = live0 & ~tag0[0];
@@ -305,8 +305,8 @@
     end
 
     always @(posedge clk) begin
-        rec_waddr_q[4:0] <= even0 ? tag0[5:1] : tag1[5:1];
-        rec_waddr_q[9:5] <= odd0 ? tag0[5:1] : tag1[5:1];
+        rec_waddr_q[5:0] <= even0 ? tag0[6:1] : tag1[6:1];
+        rec_waddr_q[11:6] <= odd0 ? tag0[6:1] : tag1[6:1];
         rec_wdata_q[45:0] <= even0 ? {fetch_ckpt[7:0], fetch_pc[37:0]} : {fetch_ckpt[15:8], fetch_pc[75:38]};
         rec_wdata_q[91:46] <= odd0 ? {fetch_ckpt[7:0], fetch_pc[37:0]} : {fetch_ckpt[15:8], fetch_pc[75:38]};
     end
--- a/rtl/ifq_merge.v
+++ b/rtl/ifq_merge.v
@@ -23,12 +23,12 @@
     input  wire [8:0]   lane_last_second,
     input  wire [15:0]  lane_kind,
     input  wire [23:0]  lane_blocks,
-    input  wire [5:0]   base_tag,
+    input  wire [6:0]   base_tag,
 
     output wire [3:0]   u_count,
     output wire [511:0] u_entry,
     output wire [2:0]   u_blk_count,
-    output wire [23:0]  u_blk_tag,
+    output wire [27:0]  u_blk_tag,
     output wire [15:0]  u_blk_end,
     output wire [3:0]   u_blk_next
 );
@@ -46,7 +46,7 @@
             wire [11:0] side;
             wire        second_short;
             wire        taken;
-            wire [5:0]  tag;
+            wire [6:0]  tag;
 
             assign pair = lane_pair[j];
             assign kind = lane_kind[2*j +: 2];
@@ -54,9 +54,11 @@
             assign side = ~pair ? 12'h000 : ((kind == 2'd3) ? {6'b000000, partner[5:0]} : partner);
             assign second_short = pair & ~lane_wide[j+1];
             assign taken = lane_taken[j] | (pair & lane_taken[j+1]);
-            assign tag = base_tag + {3'b000, lane_blocks[3*j +: 3]};
+            assign tag = base_tag + {4'b0000, lane_blocks[3*j +: 3]};
 
-            assign entry[64*j +: 64] = {3'b000, lane_next[j], lane_illegal[j], taken, pair ? kind : 2'd0, second_short, ~lane_wide[j], tag, lane_offset[4*j +: 4], side, lane_inst[32*j +: 32]};
+            // Tag bit 6 goes in bit 61, above the flags, so that the base's
+            // field positions stay as they are.
+            assign entry[64*j +: 64] = {2'b00, tag[6], lane_next[j], lane_illegal[j], taken, pair ? kind : 2'd0, second_short, ~lane_wide[j], tag[5:0], lane_offset[4*j +: 4], side, lane_inst[32*j +: 32]};
 
             if (j == 0) begin : g_lead
                 assign head_of_entry[j] = lane_valid[j];
@@ -141,7 +143,7 @@
     // Group registers
     reg [3:0]  count_q;
     reg [2:0]  blocks_q;
-    reg [23:0] tag_q;
+    reg [27:0] tag_q;
     reg [15:0] end_q;
     reg [3:0]  next_q;
 
@@ -149,13 +151,13 @@
         if (!rst_n || flush) begin
             count_q <= 4'd0;
             blocks_q <= 3'd0;
-            tag_q <= 24'h0;
+            tag_q <= 28'h0;
             end_q <= 16'h0;
             next_q <= 4'h0;
         end else begin
             count_q <= count;
             blocks_q <= blocks;
-            tag_q <= {base_tag + 6'd3, base_tag + 6'd2, base_tag + 6'd1, base_tag};
+            tag_q <= {base_tag + 7'd3, base_tag + 7'd2, base_tag + 7'd1, base_tag};
             end_q <= block_end;
             next_q <= block_next;
         end
--- a/rtl/ifq_meta_ram.v
+++ b/rtl/ifq_meta_ram.v
@@ -1,51 +1,60 @@
-// Block-record memory: one fakeregfile_32x46 with the BIST multiplexer and comparator
-module ifq_meta_ram (
-    input  wire        clk,
-    input  wire        we,
-    input  wire [4:0]  waddr,
-    input  wire [45:0] wdata,
-    input  wire        re,
-    input  wire [4:0]  raddr,
-    output wire [45:0] rdata,
-    input  wire        ram_hold,
-    input  wire        bist_active,
-    input  wire        bist_we,
-    input  wire        bist_re,
-    input  wire [5:0]  bist_addr,
-    input  wire        bist_data,
-    input  wire        bist_check,
-    input  wire        bist_sel,
-    output wire        bist_mismatch
+// Block-record memory: one fakeregfile_64x64 with the BIST multiplexer and comparator
+module ifq_meta_ram #(
+    parameter ROWS = 64
+) (
+    input  wire                    clk,
+    input  wire                    we,
+    input  wire [$clog2(ROWS)-1:0] waddr,
+    input  wire [45:0]             wdata,
+    input  wire                    re,
+    input  wire [$clog2(ROWS)-1:0] raddr,
+    output wire [45:0]             rdata,
+    input  wire                    ram_hold,
+    input  wire                    bist_active,
+    input  wire                    bist_we,
+    input  wire                    bist_re,
+    input  wire [6:0]              bist_addr,
+    input  wire                    bist_data,
+    input  wire                    bist_check,
+    input  wire                    bist_sel,
+    output wire                    bist_mismatch
 );
 
+    localparam [7:0] LAST_ROW = ROWS - 1;
+
     // Port multiplexer
-    // The engine walks 64 rows, so rows 32 to 63 are skipped here.
-    wire        bist_row;
-    wire        macro_wen;
-    wire        macro_ren;
-    wire [4:0]  macro_waddr;
-    wire [4:0]  macro_raddr;
-    wire [45:0] macro_wdata;
+    // The engine walks the banks' 128 rows, so rows at or above ROWS are
+    // skipped here. A record takes bits 45:0 and the upper bits are written
+    // as zero, but BIST writes and checks all 64 to cover the whole array.
+    wire                    bist_row;
+    wire                    macro_wen;
+    wire                    macro_ren;
+    wire [$clog2(ROWS)-1:0] macro_waddr;
+    wire [$clog2(ROWS)-1:0] macro_raddr;
+    wire [63:0]             macro_wdata;
+    wire [63:0]             macro_rdata;
 
-    assign bist_row = bist_sel & ~bist_addr[5];
+    assign bist_row = bist_sel & ({1'b0, bist_addr} <= LAST_ROW);
     assign macro_wen = ~ram_hold & (bist_active ? (bist_row & bist_we) : we);
     assign macro_ren = ~ram_hold & (bist_active ? (bist_row & bist_re) : re);
-    assign macro_waddr = bist_active ? bist_addr[4:0] : waddr;
-    assign macro_raddr = bist_active ? bist_addr[4:0] : raddr;
-    assign macro_wdata = bist_active ? {46{bist_data}} : wdata;
+    assign macro_waddr = bist_active ? bist_addr[$clog2(ROWS)-1:0] : waddr;
+    assign macro_raddr = bist_active ? bist_addr[$clog2(ROWS)-1:0] : raddr;
+    assign macro_wdata = bist_active ? {64{bist_data}} : {18'd0, wdata};
 
-    fakeregfile_32x46 u_macro (
+    fakeregfile_64x64 u_macro (
         .rclk      (clk),
         .wclk      (clk),
         .ren_in    (macro_ren),
         .raddr_in  (macro_raddr),
-        .rdata_out (rdata),
+        .rdata_out (macro_rdata),
         .wen_in    (macro_wen),
         .waddr_in  (macro_waddr),
         .wdata_in  (macro_wdata),
-        .wmask_in  ({46{1'b1}})
+        .wmask_in  ({64{1'b1}})
     );
 
+    assign rdata = macro_rdata[45:0];
+
     // Read check
     // The expected bit is taken with the read, because by the time the data
     // returns the engine may already be driving the next write's value.
@@ -56,7 +65,7 @@
     always @(posedge clk) begin
         read_pending <= bist_active & macro_ren;
         expect_bit <= bist_data;
-        mismatch <= bist_check & read_pending & (rdata != {46{expect_bit}});
+        mismatch <= bist_check & read_pending & (macro_rdata != {64{expect_bit}});
     end
 
     assign bist_mismatch = mismatch;
--- a/rtl/ifq_queue.v
+++ b/rtl/ifq_queue.v
@@ -14,10 +14,10 @@
     input  wire [3:0]   u_count,
     input  wire [511:0] u_entry,
 
-    input  wire [9:0]   head,
+    input  wire [10:0]  head,
     input  wire         read_enable,
-    output reg  [9:0]   tail,
-    output wire [9:0]   occupancy,
+    output reg  [10:0]  tail,
+    output wire [10:0]  occupancy,
     output reg          q_room,
     output wire [511:0] bank_data,
     output wire [14:0]  pair_ahead,
@@ -25,28 +25,28 @@
     input  wire         bist_active,
     input  wire         bist_we,
     input  wire         bist_re,
-    input  wire [5:0]   bist_addr,
+    input  wire [6:0]   bist_addr,
     input  wire         bist_data,
     input  wire         bist_check,
     input  wire [7:0]   bist_sel,
     output wire [7:0]   bist_mismatch
 );
 
-    wire [9:0] tail_next;
-    reg  [8:0] pair_tail;
-    wire [7:0] slot_pair;
-    wire [7:0] slot_written;
-    wire [7:0] near_pair;
-    wire [7:0] far_pair;
+    wire [10:0] tail_next;
+    reg  [9:0]  pair_tail;
+    wire [7:0]  slot_pair;
+    wire [7:0]  slot_written;
+    wire [7:0]  near_pair;
+    wire [7:0]  far_pair;
 
     assign occupancy = tail - head;
 
     // Tail pointer
-    assign tail_next = tail + {6'd0, u_count};
+    assign tail_next = tail + {7'd0, u_count};
 
     always @(posedge clk) begin
         if (!rst_n || flush)
-            tail <= 10'd0;
+            tail <= 11'd0;
         else
             tail <= tail_next;
     end
@@ -57,9 +57,9 @@
     // the tail, which drives the crossbar and lies on the dequeue loop.
     always @(posedge clk) begin
         if (!rst_n || flush)
-            pair_tail <= 9'd0;
+            pair_tail <= 10'd0;
         else
-            pair_tail <= pair_tail + {5'd0, u_count};
+            pair_tail <= pair_tail + {6'd0, u_count};
     end
 
     genvar slot;
@@ -81,7 +81,7 @@
         if (!rst_n || flush)
             q_room <= 1'b1;
         else
-            q_room <= (occupancy <= 10'd480);
+            q_room <= (occupancy <= 11'd992);
     end
 
     // Banks
@@ -94,35 +94,35 @@
             wire [2:0]  write_slot;
             wire        write_wrap;
             wire        write_enable;
-            wire [5:0]  write_row;
+            wire [6:0]  write_row;
             wire [63:0] write_data;
             wire [2:0]  read_slot;
             wire        read_wrap;
             wire        read_active;
-            wire [5:0]  read_row;
+            wire [6:0]  read_row;
             wire [2:0]  flag_slot;
             wire        flag_wrap;
-            wire [5:0]  flag_row;
-            reg  [63:0] flags;
-            reg  [63:0] flags_next;
-            wire [5:0]  far_row;
+            wire [6:0]   flag_row;
+            reg  [127:0] flags;
+            reg  [127:0] flags_next;
+            wire [6:0]   far_row;
 
             // Write crossbar
             assign {write_wrap, write_slot} = {1'b0, INDEX} - {1'b0, tail[2:0]};
             assign write_enable = ({1'b0, write_slot} < u_count) & ~flush;
-            assign write_row = tail[8:3] + {5'd0, write_wrap};
+            assign write_row = tail[9:3] + {6'd0, write_wrap};
             assign write_data = u_entry[64*write_slot +: 64];
 
             // Read address
             assign {read_wrap, read_slot} = {1'b0, INDEX} - {1'b0, head[2:0]};
-            assign read_active = read_enable & ({7'd0, read_slot} < occupancy);
-            assign read_row = head[8:3] + {5'd0, read_wrap};
+            assign read_active = read_enable & ({8'd0, read_slot} < occupancy);
+            assign read_row = head[9:3] + {6'd0, read_wrap};
 
             // Pair flags by row
             // They are cleared in reset, so that an entry never written reads
             // as single and no unknown reaches the dequeue.
             assign {flag_wrap, flag_slot} = {1'b0, INDEX} - {1'b0, pair_tail[2:0]};
-            assign flag_row = pair_tail[8:3] + {5'd0, flag_wrap};
+            assign flag_row = pair_tail[9:3] + {6'd0, flag_wrap};
 
             always @* begin
                 flags_next = flags;
@@ -132,18 +132,20 @@
 
             always @(posedge clk) begin
                 if (!rst_n)
-                    flags <= 64'd0;
+                    flags <= 128'd0;
                 else
                     flags <= flags_next;
             end
 
             // This bank's two entries of the sixteen from the head, as they
             // stand after this edge
-            assign far_row = read_row + 6'd1;
+            assign far_row = read_row + 7'd1;
             assign near_pair[bank] = flags_next[read_row];
             assign far_pair[bank] = flags_next[far_row];
 
-            ifq_queue_ram u_ram (
+            ifq_queue_ram #(
+                .ROWS (128)
+            ) u_ram (
                 .clk           (clk),
                 .we            (write_enable),
                 .waddr         (write_row),
--- a/rtl/ifq_queue_ram.v
+++ b/rtl/ifq_queue_ram.v
@@ -1,29 +1,31 @@
-// Queue bank: one fakeregfile_64x64 with the BIST multiplexer and comparator
-module ifq_queue_ram (
-    input  wire        clk,
-    input  wire        we,
-    input  wire [5:0]  waddr,
-    input  wire [63:0] wdata,
-    input  wire        re,
-    input  wire [5:0]  raddr,
-    output wire [63:0] rdata,
-    input  wire        ram_hold,
-    input  wire        bist_active,
-    input  wire        bist_we,
-    input  wire        bist_re,
-    input  wire [5:0]  bist_addr,
-    input  wire        bist_data,
-    input  wire        bist_check,
-    input  wire        bist_sel,
-    output wire        bist_mismatch
+// Queue bank: one fakeregfile_128x64 with the BIST multiplexer and comparator
+module ifq_queue_ram #(
+    parameter ROWS = 128
+) (
+    input  wire                    clk,
+    input  wire                    we,
+    input  wire [$clog2(ROWS)-1:0] waddr,
+    input  wire [63:0]             wdata,
+    input  wire                    re,
+    input  wire [$clog2(ROWS)-1:0] raddr,
+    output wire [63:0]             rdata,
+    input  wire                    ram_hold,
+    input  wire                    bist_active,
+    input  wire                    bist_we,
+    input  wire                    bist_re,
+    input  wire [$clog2(ROWS)-1:0] bist_addr,
+    input  wire                    bist_data,
+    input  wire                    bist_check,
+    input  wire                    bist_sel,
+    output wire                    bist_mismatch
 );
 
     // Port multiplexer
-    wire        macro_wen;
-    wire        macro_ren;
-    wire [5:0]  macro_waddr;
-    wire [5:0]  macro_raddr;
-    wire [63:0] macro_wdata;
+    wire                    macro_wen;
+    wire                    macro_ren;
+    wire [$clog2(ROWS)-1:0] macro_waddr;
+    wire [$clog2(ROWS)-1:0] macro_raddr;
+    wire [63:0]             macro_wdata;
 
     assign macro_wen = ~ram_hold & (bist_active ? (bist_sel & bist_we) : we);
     assign macro_ren = ~ram_hold & (bist_active ? (bist_sel & bist_re) : re);
@@ -31,7 +33,7 @@
     assign macro_raddr = bist_active ? bist_addr : raddr;
     assign macro_wdata = bist_active ? {64{bist_data}} : wdata;
 
-    fakeregfile_64x64 u_macro (
+    fakeregfile_128x64 u_macro (
         .rclk      (clk),
         .wclk      (clk),
         .ren_in    (macro_ren),
--- a/rtl/ifq_records.v
+++ b/rtl/ifq_records.v
@@ -13,7 +13,7 @@
     input  wire         read_enable,
 
     input  wire [1:0]   rec_we,
-    input  wire [9:0]   rec_waddr,
+    input  wire [11:0]  rec_waddr,
     input  wire [91:0]  rec_wdata,
 
     input  wire [2:0]   tags_released,
@@ -23,24 +23,24 @@
     input  wire         bist_active,
     input  wire         bist_we,
     input  wire         bist_re,
-    input  wire [5:0]   bist_addr,
+    input  wire [6:0]   bist_addr,
     input  wire         bist_data,
     input  wire         bist_check,
     input  wire [1:0]   bist_sel,
     output wire [1:0]   bist_mismatch
 );
 
-    reg  [6:0]  alloc_tag;
-    reg  [6:0]  read_tag;
-    wire [6:0]  read_tag_next;
-    wire [6:0]  unread;
+    reg  [7:0]  alloc_tag;
+    reg  [7:0]  read_tag;
+    wire [7:0]  read_tag_next;
+    wire [7:0]  unread;
     reg  [3:0]  buffered;
     wire        read_first;
     wire        read_second;
     wire        even_re;
     wire        odd_re;
-    wire [4:0]  even_row;
-    wire [4:0]  odd_row;
+    wire [5:0]  even_row;
+    wire [5:0]  odd_row;
     wire [45:0] even_rdata;
     wire [45:0] odd_rdata;
     reg         even_landing;
@@ -51,20 +51,20 @@
     // Allocated tags
     always @(posedge clk) begin
         if (!rst_n || flush)
-            alloc_tag <= 7'd0;
+            alloc_tag <= 8'd0;
         else
-            alloc_tag <= alloc_tag + {6'd0, rec_we[0]} + {6'd0, rec_we[1]};
+            alloc_tag <= alloc_tag + {7'd0, rec_we[0]} + {7'd0, rec_we[1]};
     end
 
     // Read-ahead, two consecutive tags a cycle
     assign unread = alloc_tag - read_tag;
-    assign read_first = read_enable & (unread != 7'd0) & (buffered < 4'd8);
-    assign read_second = read_first & (unread > 7'd1) & (buffered < 4'd7);
-    assign read_tag_next = read_tag + {6'd0, read_first} + {6'd0, read_second};
+    assign read_first = read_enable & (unread != 8'd0) & (buffered < 4'd8);
+    assign read_second = read_first & (unread > 8'd1) & (buffered < 4'd7);
+    assign read_tag_next = read_tag + {7'd0, read_first} + {7'd0, read_second};
 
     always @(posedge clk) begin
         if (!rst_n || flush)
-            read_tag <= 7'd0;
+            read_tag <= 8'd0;
         else
             read_tag <= read_tag_next;
     end
@@ -79,8 +79,8 @@
 
     assign even_re = read_tag[0] ? read_second : read_first;
     assign odd_re = read_tag[0] ? read_first : read_second;
-    assign even_row = read_tag[5:1] + {4'd0, read_tag[0]};
-    assign odd_row = read_tag[5:1];
+    assign even_row = read_tag[6:1] + {5'd0, read_tag[0]};
+    assign odd_row = read_tag[6:1];
 
     // Reads in flight
     always @(posedge clk) begin
@@ -107,10 +107,12 @@
     endgenerate
 
     // Record macros
-    ifq_meta_ram u_even (
+    ifq_meta_ram #(
+        .ROWS (64)
+    ) u_even (
         .clk           (clk),
         .we            (rec_we[0]),
-        .waddr         (rec_waddr[4:0]),
+        .waddr         (rec_waddr[5:0]),
         .wdata         (rec_wdata[45:0]),
         .re            (even_re),
         .raddr         (even_row),
@@ -126,10 +128,12 @@
         .bist_mismatch (bist_mismatch[0])
     );
 
-    ifq_meta_ram u_odd (
+    ifq_meta_ram #(
+        .ROWS (64)
+    ) u_odd (
         .clk           (clk),
         .we            (rec_we[1]),
-        .waddr         (rec_waddr[9:5]),
+        .waddr         (rec_waddr[11:6]),
         .wdata         (rec_wdata[91:46]),
         .re            (odd_re),
         .raddr         (odd_row),
--- a/rtl/ifq_tap.v
+++ b/rtl/ifq_tap.v
@@ -41,7 +41,7 @@
     localparam [3:0] BIST_STATUS = 4'b1001;
     localparam [3:0] SCAN_CFG    = 4'b1010;
 
-    localparam [31:0] DEVICE_ID = 32'h21F90001;
+    localparam [31:0] DEVICE_ID = 32'h21F91001;
 
     reg [3:0] state;
     reg [3:0] next_state;
