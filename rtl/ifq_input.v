// Input stage: masks both fetch blocks, pre-decodes and joins their live
// parcels, and registers them raw in the staging buffer together with the
// count of dead parcels before each one. The compaction into stream order
// runs behind the register, in the window's append cycle, so that the fetch
// pins see only the mask, the dead counts and the pre-decode. The stage also
// allocates block tags, writes the block records and keeps the previous
// block's address so that a block that follows on joins its predecessor.
module ifq_input (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         flush,
    input  wire         cg_test_en,
    input  wire         accept,

    input  wire [1:0]   fetch_blk_valid,
    input  wire [511:0] fetch_data,
    input  wire [7:0]   fetch_start,
    input  wire [31:0]  fetch_live,
    input  wire [1:0]   fetch_taken,
    input  wire [75:0]  fetch_pc,
    input  wire [15:0]  fetch_ckpt,

    input  wire [2:0]   tags_freed,

    output wire [895:0] stage,
    output wire [5:0]   stage_count,
    output wire [5:0]   stage_bound,
    output wire         tags_ok,

    output wire [1:0]   rec_we,
    output wire [9:0]   rec_waddr,
    output wire [91:0]  rec_wdata,

    output reg          st_empty_transfer
);

    localparam RECORD = 28;
    localparam CARRY = RECORD + 6;

    // Live parcels
    wire [31:0] live;
    wire [31:0] later_live;
    wire        live0;
    wire        live1;

    genvar b;
    genvar p;
    generate
        for (b = 0; b < 2; b = b + 1) begin : g_block
            for (p = 0; p < 16; p = p + 1) begin : g_parcel
                assign live[16*b+p] = fetch_blk_valid[b] & (p >= fetch_start[4*b +: 4]) & fetch_live[16*b+p];
                if (p == 15) begin : g_end
                    assign later_live[16*b+p] = 1'b0;
                end else begin : g_mid
                    assign later_live[16*b+p] = |live[16*b+15 : 16*b+p+1];
                end
            end
        end
    endgenerate

    assign live0 = |live[15:0];
    assign live1 = |live[31:16];

    // Join history of the previous live block
    reg        history_valid;
    reg        history_open;
    reg [33:0] history_pc;
    wire [33:0] history_next_pc;

    wire [33:0] block_pc0;
    wire [33:0] block_pc1;
    wire [33:0] after_pc0;
    wire        follow0;
    wire        follow1;

    assign history_next_pc = history_pc + 34'd1;
    assign block_pc0 = fetch_pc[37:4];
    assign block_pc1 = fetch_pc[75:42];
    assign after_pc0 = block_pc0 + 34'd1;
    assign follow0 = history_valid & history_open & (block_pc0 == history_next_pc);
    assign follow1 = live0 ? (live[15] & ~fetch_taken[0] & (block_pc1 == after_pc0))
                           : (history_valid & history_open & (block_pc1 == history_next_pc));

    always @(posedge clk) begin
        if (!rst_n || flush) begin
            history_valid <= 1'b0;
            history_open <= 1'b0;
            history_pc <= 34'd0;
        end else if (accept && (live0 || live1)) begin
            history_valid <= 1'b1;
            history_open <= live1 ? (live[31] & ~fetch_taken[1]) : (live[15] & ~fetch_taken[0]);
            history_pc <= live1 ? block_pc1 : block_pc0;
        end
    end

    // Fusion pre-decode
    wire [63:0] kind;

    ifq_predecode u_predecode0 (
        .data (fetch_data[255:0]),
        .live (live[15:0]),
        .kind (kind[31:0])
    );

    ifq_predecode u_predecode1 (
        .data (fetch_data[511:256]),
        .live (live[31:16]),
        .kind (kind[63:32])
    );

    // Tag allocation
    reg  [5:0] alloc_tag;
    reg  [6:0] tags_used;
    wire [5:0] tag0;
    wire [5:0] tag1;
    wire [1:0] new_blocks;
    wire [1:0] present_blocks;
    wire [6:0] tags_kept;
    wire [6:0] tags_used_next;
    wire [6:0] tags_claimed;

    assign tag0 = alloc_tag;
    assign tag1 = alloc_tag + {5'd0, live0};
    assign new_blocks = accept ? ({1'b0, live0} + {1'b0, live1}) : 2'd0;
    assign tags_kept = tags_used - {4'd0, tags_freed};
    assign tags_used_next = tags_kept + {5'd0, new_blocks};

    // The ready flop counts a present block as a new tag even when it has no
    // live parcel, to keep the live mask off its path. The exact count takes
    // over one cycle later from tags_used.
    assign present_blocks = accept ? ({1'b0, fetch_blk_valid[0]} + {1'b0, fetch_blk_valid[1]}) : 2'd0;
    assign tags_claimed = tags_kept + {5'd0, present_blocks};
    assign tags_ok = flush | (tags_claimed <= 7'd62);

    always @(posedge clk) begin
        if (!rst_n || flush) begin
            alloc_tag <= 6'd0;
            tags_used <= 7'd0;
        end else begin
            alloc_tag <= alloc_tag + {4'd0, new_blocks};
            tags_used <= tags_used_next;
        end
    end

    // Dead parcels before each parcel: counts of groups of four, a prefix
    // over the eight groups, and a short count inside each group
    wire [31:0] dead;
    reg  [23:0] group_count;
    reg  [39:0] group_prefix;
    reg  [39:0] group_step;
    reg  [159:0] dead_prefix;
    integer g;
    integer d;
    integer q;

    assign dead = ~live;

    always @* begin
        for (g = 0; g < 8; g = g + 1)
            group_count[3*g +: 3] = {2'b00, dead[4*g]} + {2'b00, dead[4*g+1]} + {2'b00, dead[4*g+2]} + {2'b00, dead[4*g+3]};
        group_prefix = 40'd0;
        for (g = 1; g < 8; g = g + 1)
            group_prefix[5*g +: 5] = {2'b00, group_count[3*(g-1) +: 3]};
        for (d = 1; d < 8; d = d * 2) begin
            group_step = group_prefix;
            for (g = d + 1; g < 8; g = g + 1)
                group_step[5*g +: 5] = group_prefix[5*g +: 5] + group_prefix[5*(g-d) +: 5];
            group_prefix = group_step;
        end
        for (q = 0; q < 32; q = q + 1) begin
            case (q % 4)
                0: dead_prefix[5*q +: 5] = group_prefix[5*(q/4) +: 5];
                1: dead_prefix[5*q +: 5] = group_prefix[5*(q/4) +: 5] + {4'd0, dead[q-1]};
                2: dead_prefix[5*q +: 5] = group_prefix[5*(q/4) +: 5] + {4'd0, dead[q-2]} + {4'd0, dead[q-1]};
                default: dead_prefix[5*q +: 5] = group_prefix[5*(q/4) +: 5] + {4'd0, dead[q-3]} + {4'd0, dead[q-2]} + {4'd0, dead[q-1]};
            endcase
        end
    end

    // Live parcels in the transfer, summed as a tree of the groups of four
    wire [23:0] group_live;
    wire [3:0]  pair_live [0:3];
    wire [4:0]  half_live [0:1];

    genvar t;
    generate
        for (t = 0; t < 8; t = t + 1) begin : g_group_live
            assign group_live[3*t +: 3] = {2'b00, live[4*t]} + {2'b00, live[4*t+1]} + {2'b00, live[4*t+2]} + {2'b00, live[4*t+3]};
        end
        for (t = 0; t < 4; t = t + 1) begin : g_pair_live
            assign pair_live[t] = {1'b0, group_live[6*t +: 3]} + {1'b0, group_live[6*t+3 +: 3]};
        end
    endgenerate

    assign half_live[0] = {1'b0, pair_live[0]} + {1'b0, pair_live[1]};
    assign half_live[1] = {1'b0, pair_live[2]} + {1'b0, pair_live[3]};
    assign stage_count = {1'b0, half_live[0]} + {1'b0, half_live[1]};

    // Upper bound of the live count for the ready flop: every parcel of a
    // present block from its start offset on
    wire [4:0] span0;
    wire [4:0] span1;

    assign span0 = fetch_blk_valid[0] ? (5'd16 - {1'b0, fetch_start[3:0]}) : 5'd0;
    assign span1 = fetch_blk_valid[1] ? (5'd16 - {1'b0, fetch_start[7:4]}) : 5'd0;
    assign stage_bound = {1'b0, span0} + {1'b0, span1};

    // Staging buffer, raw parcels in fetch order
    wire         stage_clk;
    wire [31:0]  last;
    reg  [511:0] data_q;
    reg  [31:0]  live_q;
    reg  [159:0] dead_q;
    reg  [63:0]  kind_q;
    reg  [31:0]  last_q;
    reg  [5:0]   tag_q;
    reg  [1:0]   taken_q;
    reg  [1:0]   follow_q;

    assign last = live & ~later_live;

    ifq_clock_gate u_stage_gate (
        .clk     (clk),
        .enable  (accept),
        .test_en (cg_test_en),
        .gclk    (stage_clk)
    );

    always @(posedge stage_clk) begin
        data_q <= fetch_data;
        live_q <= live;
        dead_q <= dead_prefix;
        kind_q <= kind;
        last_q <= last;
        tag_q <= {tag1[2:0], tag0[2:0]};
        taken_q <= fetch_taken;
        follow_q <= {follow1, follow0};
    end

    // Parcel records, each with its count of dead parcels before it
    wire [32*CARRY-1:0] level0;

    genvar r;
    generate
        for (r = 0; r < 32; r = r + 1) begin : g_record
            localparam integer OFFSET = r % 16;
            localparam integer BLOCK = r / 16;

            wire join_prev;

            if (r % 16 == 0) begin : g_first
                assign join_prev = follow_q[BLOCK];
            end else begin : g_inner
                assign join_prev = live_q[r-1];
            end

            assign level0[CARRY*r +: CARRY] = {live_q[r], dead_q[5*r +: 5], tag_q[3*BLOCK +: 3], kind_q[2*r +: 2], last_q[r] & taken_q[BLOCK], last_q[r], join_prev, OFFSET[3:0], data_q[16*r +: 16]};
        end
    endgenerate

    // Compaction moves each parcel down by its dead count, one bit of the
    // count per step from the least significant. Parcels keep their order
    // and never land on the same place.
    wire [32*CARRY-1:0] level1;
    wire [32*CARRY-1:0] level2;
    wire [32*CARRY-1:0] level3;
    wire [32*CARRY-1:0] level4;
    wire [32*CARRY-1:0] level5;

    ifq_compact_step #(.WIDTH (CARRY), .DISTANCE (1),  .BIT (RECORD))     u_step0 (.in (level0), .out (level1));
    ifq_compact_step #(.WIDTH (CARRY), .DISTANCE (2),  .BIT (RECORD + 1)) u_step1 (.in (level1), .out (level2));
    ifq_compact_step #(.WIDTH (CARRY), .DISTANCE (4),  .BIT (RECORD + 2)) u_step2 (.in (level2), .out (level3));
    ifq_compact_step #(.WIDTH (CARRY), .DISTANCE (8),  .BIT (RECORD + 3)) u_step3 (.in (level3), .out (level4));
    ifq_compact_step #(.WIDTH (CARRY), .DISTANCE (16), .BIT (RECORD + 4)) u_step4 (.in (level4), .out (level5));

    generate
        for (r = 0; r < 32; r = r + 1) begin : g_stage
            assign stage[RECORD*r +: RECORD] = level5[CARRY*r +: RECORD];
        end
    endgenerate

    // Block records, even tags to the even macro
    // The write is registered and reaches the macros one edge after the
    // accept, to keep the live mask and the record data fan-out off one path
    // from the fetch pins. The back counts allocated tags from the same
    // write enables, so it sees the records in step.
    wire even0;
    wire odd0;
    wire even1;
    wire odd1;
    reg  [1:0]  rec_we_q;
    reg  [9:0]  rec_waddr_q;
    reg  [91:0] rec_wdata_q;

    assign even0 = live0 & ~tag0[0];
    assign odd0 = live0 & tag0[0];
    assign even1 = live1 & ~tag1[0];
    assign odd1 = live1 & tag1[0];

    always @(posedge clk) begin
        if (!rst_n || flush)
            rec_we_q <= 2'b00;
        else
            rec_we_q <= {accept & (odd0 | odd1), accept & (even0 | even1)};
    end

    always @(posedge clk) begin
        rec_waddr_q[4:0] <= even0 ? tag0[5:1] : tag1[5:1];
        rec_waddr_q[9:5] <= odd0 ? tag0[5:1] : tag1[5:1];
        rec_wdata_q[45:0] <= even0 ? {fetch_ckpt[7:0], fetch_pc[37:0]} : {fetch_ckpt[15:8], fetch_pc[75:38]};
        rec_wdata_q[91:46] <= odd0 ? {fetch_ckpt[7:0], fetch_pc[37:0]} : {fetch_ckpt[15:8], fetch_pc[75:38]};
    end

    assign rec_we = rec_we_q;
    assign rec_waddr = rec_waddr_q;
    assign rec_wdata = rec_wdata_q;

    // Status
    always @(posedge clk) begin
        if (!rst_n)
            st_empty_transfer <= 1'b0;
        else
            st_empty_transfer <= accept & ~live0 & ~live1;
    end

endmodule
