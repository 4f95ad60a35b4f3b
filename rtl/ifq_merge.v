// Pair merge and compaction into the front-to-back group.
// A fused pair becomes one entry in the lane of its first instruction,
// the partner's lane is dropped, and the remaining entries move down into
// stream order. Block completions are listed in the same order with the
// number of entries up to and including each block's last one. The
// result is registered here, so the group reaches the back straight from
// flops at the start of its write cycle.
module ifq_merge (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         flush,
    input  wire         cg_test_en,

    input  wire [287:0] lane_inst,
    input  wire [7:0]   lane_illegal,
    input  wire [31:0]  lane_offset,
    input  wire [7:0]   lane_valid,
    input  wire [7:0]   lane_pair,
    input  wire [8:0]   lane_wide,
    input  wire [7:0]   lane_next,
    input  wire [8:0]   lane_taken,
    input  wire [8:0]   lane_last_first,
    input  wire [8:0]   lane_last_second,
    input  wire [15:0]  lane_kind,
    input  wire [23:0]  lane_blocks,
    input  wire [5:0]   base_tag,

    output wire [3:0]   u_count,
    output wire [511:0] u_entry,
    output wire [2:0]   u_blk_count,
    output wire [23:0]  u_blk_tag,
    output wire [15:0]  u_blk_end,
    output wire [3:0]   u_blk_next
);

    // Entries of lanes 0 to 7
    wire [511:0] entry;
    wire [7:0]   head_of_entry;

    genvar j;
    generate
        for (j = 0; j < 8; j = j + 1) begin : g_entry
            wire        pair;
            wire [1:0]  kind;
            wire [11:0] partner;
            wire [11:0] side;
            wire        second_short;
            wire        taken;
            wire [5:0]  tag;

            assign pair = lane_pair[j];
            assign kind = lane_kind[2*j +: 2];
            assign partner = lane_inst[32*(j+1)+20 +: 12];
            assign side = ~pair ? 12'h000 : ((kind == 2'd3) ? {6'b000000, partner[5:0]} : partner);
            assign second_short = pair & ~lane_wide[j+1];
            assign taken = lane_taken[j] | (pair & lane_taken[j+1]);
            assign tag = base_tag + {3'b000, lane_blocks[3*j +: 3]};

            assign entry[64*j +: 64] = {3'b000, lane_next[j], lane_illegal[j], taken, pair ? kind : 2'd0, second_short, ~lane_wide[j], tag, lane_offset[4*j +: 4], side, lane_inst[32*j +: 32]};

            if (j == 0) begin : g_lead
                assign head_of_entry[j] = lane_valid[j];
            end else begin : g_rest
                assign head_of_entry[j] = lane_valid[j] & ~lane_pair[j-1];
            end
        end
    endgenerate

    // Entry index of each lane and compaction
    reg [3:0]   entries_before [0:8];
    reg [511:0] packed_entry;
    reg [3:0]   count;
    integer l;
    integer k;

    always @* begin
        entries_before[0] = 4'd0;
        for (l = 1; l < 9; l = l + 1)
            entries_before[l] = entries_before[l-1] + {3'b000, head_of_entry[l-1]};
        count = entries_before[8];
        packed_entry = 512'h0;
        for (k = 0; k < 8; k = k + 1) begin
            for (l = k; l < 8; l = l + 1) begin
                if (l <= 2 * k)
                    packed_entry[64*k +: 64] = packed_entry[64*k +: 64] | ({64{head_of_entry[l] & (entries_before[l] == k[3:0])}} & entry[64*l +: 64]);
            end
        end
    end

    // Block completions in stream order, two possible per lane
    wire [8:0]  lane_live;
    wire [17:0] done;
    wire [71:0] done_end;
    wire [17:0] done_next;

    assign lane_live = {lane_pair[7], lane_valid};

    generate
        for (j = 0; j < 9; j = j + 1) begin : g_done
            wire [3:0] entries;

            if (j < 8) begin : g_own
                assign entries = entries_before[j] + {3'b000, head_of_entry[j]};
                assign done_next[2*j] = lane_next[j];
            end else begin : g_partner
                assign entries = entries_before[8];
                assign done_next[2*j] = 1'b0;
            end

            assign done[2*j] = lane_live[j] & lane_last_first[j];
            assign done[2*j+1] = lane_live[j] & lane_last_second[j];
            assign done_end[8*j +: 4] = entries;
            assign done_end[8*j+4 +: 4] = entries;
            assign done_next[2*j+1] = 1'b0;
        end
    endgenerate

    reg [2:0]  seen;
    reg [2:0]  blocks;
    reg [15:0] block_end;
    reg [3:0]  block_next;
    integer m;
    integer s;

    always @* begin
        seen = 3'd0;
        block_end = 16'h0;
        block_next = 4'h0;
        for (m = 0; m < 18; m = m + 1) begin
            for (s = 0; s < 4; s = s + 1) begin
                if (done[m] && (seen == s[2:0])) begin
                    block_end[4*s +: 4] = block_end[4*s +: 4] | done_end[4*m +: 4];
                    block_next[s] = block_next[s] | done_next[m];
                end
            end
            seen = seen + {2'b00, done[m]};
        end
        blocks = seen;
    end

    // Group registers
    reg [3:0]  count_q;
    reg [2:0]  blocks_q;
    reg [23:0] tag_q;
    reg [15:0] end_q;
    reg [3:0]  next_q;

    always @(posedge clk) begin
        if (!rst_n || flush) begin
            count_q <= 4'd0;
            blocks_q <= 3'd0;
            tag_q <= 24'h0;
            end_q <= 16'h0;
            next_q <= 4'h0;
        end else begin
            count_q <= count;
            blocks_q <= blocks;
            tag_q <= {base_tag + 6'd3, base_tag + 6'd2, base_tag + 6'd1, base_tag};
            end_q <= block_end;
            next_q <= block_next;
        end
    end

    wire        entry_clk;
    reg [511:0] entry_q;

    ifq_clock_gate u_entry_gate (
        .clk     (clk),
        .enable  (lane_valid[0]),
        .test_en (cg_test_en),
        .gclk    (entry_clk)
    );

    always @(posedge entry_clk) begin
        entry_q <= packed_entry;
    end

    assign u_count = count_q;
    assign u_entry = entry_q;
    assign u_blk_count = blocks_q;
    assign u_blk_tag = tag_q;
    assign u_blk_end = end_q;
    assign u_blk_next = next_q;

endmodule
