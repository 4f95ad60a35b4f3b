// Dequeue group selection (Q).
// We walk the four tags from the head tag and release each one that is done,
// whose entries fit the limit, whose record is ready, and whose next-flagged
// last entry, if any, has its following tag ready among the four. The group
// takes the released entries plus what it may of the first tag left, and goes
// to R as a count and the head and tag positions.
module ifq_dequeue (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        flush,
    input  wire        core_go,
    input  wire        bist_active,

    input  wire [9:0]  occupancy,
    input  wire [3:0]  credit_limit,
    input  wire [3:0]  blk_done,
    input  wire [39:0] blk_end,
    input  wire [3:0]  blk_next,
    input  wire [3:0]  rec_ready,

    output reg  [9:0]  head,
    output reg  [6:0]  head_tag,
    output wire [3:0]  take_count,
    output wire [2:0]  tags_released,
    output reg  [2:0]  tags_freed,

    output reg  [3:0]  group_count,
    output reg  [2:0]  group_head,
    output reg  [2:0]  group_tag,
    output reg  [2:0]  group_tags,
    output reg         group_stall
);

    wire       go;
    wire [3:0] queued;
    wire [3:0] limit;
    wire [3:0] release_ok;
    wire [3:0] released;
    wire [3:0] stop_count [0:3];
    wire [3:0] stop_extra;
    wire [3:0] distance_low [0:3];
    wire [5:0] head_upper_next;
    reg  [3:0] count;
    reg  [2:0] freed;
    reg        extra;
    wire [2:0] counted;

    assign go = core_go & ~bist_active & ~flush;

    // Entries the group may take
    assign queued = (occupancy[9:3] != 7'd0) ? 4'd8 : {1'b0, occupancy[2:0]};
    assign limit = (queued < credit_limit) ? queued : credit_limit;

    // Per tag from the head
    assign head_upper_next = head[9:4] + 6'd1;

    genvar ahead;

    generate
        for (ahead = 0; ahead < 4; ahead = ahead + 1) begin : g_tag
            wire [9:0] block_end;
            wire [4:0] difference;
            wire       short;
            wire       near;
            wire       next_fits;
            wire [3:0] base;

            // Distance from the head to the block end
            // Only its low four bits are subtracted. The upper bits are
            // compared with the head's, or with the head's plus one after a
            // borrow, which keeps a full subtraction out of the loop.
            assign block_end = blk_end[10*ahead +: 10];
            assign difference = {1'b0, block_end[3:0]} - {1'b0, head[3:0]};
            assign short = difference[4] ? (block_end[9:4] == head_upper_next) : (block_end[9:4] == head[9:4]);
            assign distance_low[ahead] = difference[3:0];

            // A done block ends at or before the tail, so its distance never
            // exceeds the occupancy, and the credit limit alone bounds it.
            assign near = short & (difference[3:0] <= credit_limit);

            if (ahead < 3) begin : g_follow
                assign next_fits = rec_ready[ahead+1];
            end else begin : g_last
                assign next_fits = 1'b0;
            end

            assign release_ok[ahead] = go & blk_done[ahead] & near & rec_ready[ahead] & (~blk_next[ahead] | next_fits);

            if (ahead == 0) begin : g_first
                assign released[ahead] = release_ok[ahead];
                assign base = 4'd0;
                assign stop_extra[ahead] = (stop_count[ahead] != 4'd0);
            end else begin : g_later
                assign released[ahead] = released[ahead-1] & release_ok[ahead];
                assign base = distance_low[ahead-1];
                assign stop_extra[ahead] = (stop_count[ahead] != base) | blk_next[ahead-1];
            end

            // Entries when the walk stops at this tag. A tag that is done, near
            // and ready but not released ends in a next-flagged entry whose
            // follower does not fit, so that entry is left for a later group.
            assign stop_count[ahead] = ~rec_ready[ahead] ? base :
                                       (~blk_done[ahead] | ~near) ? limit :
                                       difference[3:0] - 4'd1;
        end
    endgenerate

    // Group size
    always @* begin
        if (released[3]) begin
            count = distance_low[3];
            freed = 3'd4;
            extra = 1'b0;
        end else if (released[2]) begin
            count = stop_count[3];
            freed = 3'd3;
            extra = stop_extra[3];
        end else if (released[1]) begin
            count = stop_count[2];
            freed = 3'd2;
            extra = stop_extra[2];
        end else if (released[0]) begin
            count = stop_count[1];
            freed = 3'd1;
            extra = stop_extra[1];
        end else begin
            count = stop_count[0];
            freed = 3'd0;
            extra = stop_extra[0];
        end
    end

    assign take_count = go ? count : 4'd0;
    assign tags_released = freed;
    assign counted = go ? freed + {2'd0, extra} : 3'd0;

    // Head pointers
    // Every sum that the group can need is formed from the registers, and the
    // group size only selects one.
    wire [9:0] head_plus [0:8];
    wire [6:0] head_tag_plus [0:4];
    reg  [9:0] head_next;
    reg  [6:0] head_tag_next;

    genvar step;

    generate
        for (step = 0; step <= 8; step = step + 1) begin : g_head_plus
            localparam [9:0] ENTRIES = step;

            assign head_plus[step] = head + ENTRIES;
        end

        for (step = 0; step <= 4; step = step + 1) begin : g_head_tag_plus
            localparam [6:0] TAGS = step;

            assign head_tag_plus[step] = head_tag + TAGS;
        end
    endgenerate

    always @* begin
        case (take_count)
            4'd1:    head_next = head_plus[1];
            4'd2:    head_next = head_plus[2];
            4'd3:    head_next = head_plus[3];
            4'd4:    head_next = head_plus[4];
            4'd5:    head_next = head_plus[5];
            4'd6:    head_next = head_plus[6];
            4'd7:    head_next = head_plus[7];
            4'd8:    head_next = head_plus[8];
            default: head_next = head_plus[0];
        endcase
    end

    always @* begin
        case (freed)
            3'd1:    head_tag_next = head_tag_plus[1];
            3'd2:    head_tag_next = head_tag_plus[2];
            3'd3:    head_tag_next = head_tag_plus[3];
            3'd4:    head_tag_next = head_tag_plus[4];
            default: head_tag_next = head_tag_plus[0];
        endcase
    end

    always @(posedge clk) begin
        if (!rst_n || flush) begin
            head <= 10'd0;
            head_tag <= 7'd0;
            tags_freed <= 3'd0;
        end else begin
            head <= head_next;
            head_tag <= head_tag_next;
            tags_freed <= freed;
        end
    end

    // Group to R
    always @(posedge clk) begin
        if (!rst_n || flush) begin
            group_count <= 4'd0;
            group_head <= 3'd0;
            group_tag <= 3'd0;
            group_tags <= 3'd0;
            group_stall <= 1'b0;
        end else begin
            group_count <= take_count;
            group_head <= head[2:0];
            group_tag <= head_tag[2:0];
            group_tags <= counted;
            group_stall <= go & (occupancy != 10'd0) & (credit_limit == 4'd0);
        end
    end

endmodule
