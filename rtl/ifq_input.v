// Input stage: masks both fetch blocks, pre-decodes and joins their live
// parcels, and compacts them into the staging buffer in stream order.
// It also allocates block tags, writes the block records and keeps the
// previous block's address so that a block that follows on joins its
// predecessor. Each staged parcel holds its data, offset, join mark, last
// and taken-last marks, the fusion kind found by ifq_predecode and the low
// three bits of its block tag.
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
    output wire [5:0]   dead_count,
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
    reg [33:0] history_next_pc;

    wire [33:0] block_pc0;
    wire [33:0] block_pc1;
    wire        follow0;
    wire        follow1;

    assign block_pc0 = fetch_pc[37:4];
    assign block_pc1 = fetch_pc[75:42];
    assign follow0 = history_valid & history_open & (block_pc0 == history_next_pc);
    assign follow1 = live0 ? (live[15] & ~fetch_taken[0] & (block_pc1 == block_pc0 + 34'd1))
                           : (history_valid & history_open & (block_pc1 == history_next_pc));

    always @(posedge clk) begin
        if (!rst_n || flush) begin
            history_valid <= 1'b0;
            history_open <= 1'b0;
            history_next_pc <= 34'd0;
        end else if (accept && (live0 || live1)) begin
            history_valid <= 1'b1;
            history_open <= live1 ? (live[31] & ~fetch_taken[1]) : (live[15] & ~fetch_taken[0]);
            history_next_pc <= (live1 ? block_pc1 : block_pc0) + 34'd1;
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
    wire [6:0] tags_used_next;

    assign tag0 = alloc_tag;
    assign tag1 = alloc_tag + {5'd0, live0};
    assign new_blocks = accept ? ({1'b0, live0} + {1'b0, live1}) : 2'd0;
    assign tags_used_next = tags_used + {5'd0, new_blocks} - {4'd0, tags_freed};
    assign tags_ok = flush | (tags_used_next <= 7'd62);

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

    assign dead_count = {1'b0, dead_prefix[155 +: 5]} + {5'd0, dead[31]};

    // Parcel records, each with its count of dead parcels before it
    wire [32*CARRY-1:0] level0;

    genvar r;
    generate
        for (r = 0; r < 32; r = r + 1) begin : g_record
            localparam integer OFFSET = r % 16;

            wire       join_prev;
            wire       last;
            wire [4:0] dead_before;

            if (r % 16 == 0) begin : g_first
                assign join_prev = (r == 0) ? follow0 : follow1;
            end else begin : g_inner
                assign join_prev = live[r-1];
            end

            assign last = live[r] & ~later_live[r];
            assign dead_before = dead_prefix[5*r +: 5];

            assign level0[CARRY*r +: CARRY] = {live[r], dead_before, (r < 16) ? tag0[2:0] : tag1[2:0], kind[2*r +: 2], last & fetch_taken[r/16], last, join_prev, OFFSET[3:0], fetch_data[16*r +: 16]};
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

    // Staging buffer
    wire         stage_clk;
    wire [895:0] stage_next;
    reg  [895:0] stage_q;

    generate
        for (r = 0; r < 32; r = r + 1) begin : g_stage
            assign stage_next[RECORD*r +: RECORD] = level5[CARRY*r +: RECORD];
        end
    endgenerate

    ifq_clock_gate u_stage_gate (
        .clk     (clk),
        .enable  (accept),
        .test_en (cg_test_en),
        .gclk    (stage_clk)
    );

    always @(posedge stage_clk) begin
        stage_q <= stage_next;
    end

    assign stage = stage_q;

    // Block records, even tags to the even macro
    wire even0;
    wire odd0;
    wire even1;
    wire odd1;

    assign even0 = live0 & ~tag0[0];
    assign odd0 = live0 & tag0[0];
    assign even1 = live1 & ~tag1[0];
    assign odd1 = live1 & tag1[0];

    assign rec_we[0] = accept & (even0 | even1);
    assign rec_we[1] = accept & (odd0 | odd1);
    assign rec_waddr[4:0] = even0 ? tag0[5:1] : tag1[5:1];
    assign rec_waddr[9:5] = odd0 ? tag0[5:1] : tag1[5:1];
    assign rec_wdata[45:0] = even0 ? {fetch_ckpt[7:0], fetch_pc[37:0]} : {fetch_ckpt[15:8], fetch_pc[75:38]};
    assign rec_wdata[91:46] = odd0 ? {fetch_ckpt[7:0], fetch_pc[37:0]} : {fetch_ckpt[15:8], fetch_pc[75:38]};

    // Status
    always @(posedge clk) begin
        if (!rst_n)
            st_empty_transfer <= 1'b0;
        else
            st_empty_transfer <= accept & ~live0 & ~live1;
    end

endmodule
