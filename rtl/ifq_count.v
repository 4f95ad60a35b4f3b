// Head-pointer loop: boundary marking, pairing and count over window
// parcels 0 to 18, closed in one cycle through the consume select.
// The window registers, for every one of these places, the instruction
// length there and where two and four instructions on start, so the lane
// starts are at most two AND-OR levels from the flops. Every unit
// condition is evaluated at each parcel, and the consume point is the
// first instruction start that is neither a fused partner nor acceptable.
// Each parcel carries its block ordinal modulo 8, which is enough for the
// fifth-block stop because no unit completes more than two blocks.
module ifq_count (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         flush,
    input  wire         cg_test_en,

    input  wire [531:0] view,
    input  wire [189:0] jumps,
    input  wire [2:0]   cfg_fuse_en,
    input  wire [3:0]   cfg_pack_width,
    input  wire         q_room,
    input  wire         bist_busy,

    output reg  [18:0]  consume,

    output wire [359:0] head,
    output wire [43:0]  lane_start,
    output wire [7:0]   lane_valid,
    output wire [7:0]   lane_pair,
    output wire [8:0]   lane_wide,
    output wire [7:0]   lane_alone,
    output wire [7:0]   lane_next,
    output wire [8:0]   lane_taken,
    output wire [8:0]   lane_last_first,
    output wire [8:0]   lane_last_second,
    output wire [15:0]  lane_kind,
    output wire [23:0]  lane_blocks,
    output wire [5:0]   base_tag
);

    localparam R = 28;
    localparam J = 10;
    localparam N = 19;

    function [N-1:0] apply;
        input [N*N-1:0] jump;
        input [N-1:0]   from;
        integer i;
        begin
            apply = {N{1'b0}};
            for (i = 0; i < N; i = i + 1)
                apply = apply | ({N{from[i]}} & jump[N*i +: N]);
        end
    endfunction

    // Parcel fields and tables
    wire [N-1:0]   wide;
    wire [N-1:0]   last;
    wire [N-1:0]   taken_last;
    wire [N-1:0]   fuse;
    wire [2*N-1:0] kind;
    wire [N-1:0]   long;
    wire [N-1:0]   ready;
    wire [3*N-1:0] distance;
    wire [N-1:0]   fifth_through;

    genvar i;
    generate
        for (i = 0; i < N; i = i + 1) begin : g_field
            wire [3:0] through;

            assign wide[i] = (view[R*i +: 2] == 2'b11);
            assign last[i] = view[R*i + 21];
            assign taken_last[i] = view[R*i + 22];
            assign kind[2*i +: 2] = view[R*i + 23 +: 2];
            assign distance[3*i +: 3] = view[R*i + 25 +: 3] - view[25 +: 3];
            assign long[i] = jumps[J*i];
            assign ready[i] = jumps[J*i + 1];
            assign fuse[i] = ((kind[2*i +: 2] == 2'd1) & cfg_fuse_en[0])
                           | ((kind[2*i +: 2] == 2'd2) & cfg_fuse_en[1])
                           | ((kind[2*i +: 2] == 2'd3) & cfg_fuse_en[2]);
            assign through = {1'b0, distance[3*i +: 3]} + {3'b000, last[i]};
            assign fifth_through[i] = (through >= 4'd5);
        end
    endgenerate

    // Unit acceptable if it starts at this parcel: complete, partner ready
    // when it fuses, and no fifth block completed through its last parcel
    wire [N-1:0] unit_ok;

    generate
        for (i = 0; i < N; i = i + 1) begin : g_unit
            if (i < 15) begin : g_start
                wire partner_ready;
                wire fifth_single;
                wire fifth_pair;

                assign partner_ready = long[i] ? ready[i+2] : ready[i+1];
                assign fifth_single = long[i] ? fifth_through[i+1] : fifth_through[i];
                assign fifth_pair = long[i] ? (long[i+2] ? fifth_through[i+3] : fifth_through[i+2])
                                            : (long[i+1] ? fifth_through[i+2] : fifth_through[i+1]);
                assign unit_ok[i] = ready[i] & (fuse[i] ? (partner_ready & ~fifth_pair) : ~fifth_single);
            end else begin : g_late
                assign unit_ok[i] = 1'b0;
            end
        end
    endgenerate

    // Lane starts from the jump tables
    reg [N*N-1:0] jump1;
    reg [N*N-1:0] jump2;
    reg [N*N-1:0] jump4;
    reg [N-1:0]   start [0:9];
    integer row;

    always @* begin
        jump1 = {N*N{1'b0}};
        jump2 = {N*N{1'b0}};
        jump4 = {N*N{1'b0}};
        for (row = 0; row < N; row = row + 1) begin
            if (row + 1 < N)
                jump1[N*row + row + 1] = ~long[row];
            if (row + 2 < N)
                jump1[N*row + row + 2] = long[row];
            if (row + 2 < N)
                jump2[N*row + row + 2] = jumps[J*row + 2];
            if (row + 3 < N)
                jump2[N*row + row + 3] = jumps[J*row + 3];
            if (row + 4 < N)
                jump2[N*row + row + 4] = jumps[J*row + 4];
            if (row + 4 < N)
                jump4[N*row + row + 4] = jumps[J*row + 5];
            if (row + 5 < N)
                jump4[N*row + row + 5] = jumps[J*row + 6];
            if (row + 6 < N)
                jump4[N*row + row + 6] = jumps[J*row + 7];
            if (row + 7 < N)
                jump4[N*row + row + 7] = jumps[J*row + 8];
            if (row + 8 < N)
                jump4[N*row + row + 8] = jumps[J*row + 9];
        end
        start[0] = {{N-1{1'b0}}, 1'b1};
        start[1] = jump1[N-1:0];
        start[2] = jump2[N-1:0];
        start[4] = jump4[N-1:0];
        start[3] = apply(jump1, start[2]);
        start[5] = apply(jump1, start[4]);
        start[6] = apply(jump2, start[4]);
        start[7] = apply(jump1, start[6]);
        start[8] = apply(jump4, start[4]);
        start[9] = apply(jump1, start[8]);
    end

    // Consume point. An instruction start stops the count unless it is the
    // partner of a fused pair, which was judged with its first, or its unit
    // can be taken within the pack width. Greedy pairing needs no chain
    // here because a second instruction (addi, jalr, srli) never starts a
    // pair of its own.
    wire [3:0] width;
    wire       run;

    assign width = ((cfg_pack_width == 4'd0) || (cfg_pack_width > 4'd8)) ? 4'd8 : cfg_pack_width;
    assign run = q_room & ~bist_busy;

    reg [N-1:0] any_start;
    reg [N-1:0] limit;
    reg [N-1:0] allow;
    reg [N-1:0] partner;
    reg [N-1:0] stop;
    reg [N-1:0] clear;
    integer j;
    integer p;

    always @* begin
        any_start = {N{1'b0}};
        limit = {N{1'b0}};
        for (j = 0; j < 10; j = j + 1) begin
            any_start = any_start | start[j];
            if (j >= 1 && j <= 8)
                limit = limit | ({N{width == j[3:0]}} & start[j]);
        end
        for (p = 0; p < N; p = p + 1) begin
            allow[p] = ~|(limit & ({N{1'b1}} >> (N - 1 - p)));
            partner[p] = 1'b0;
            if (p >= 1)
                partner[p] = partner[p] | (any_start[p-1] & ~long[p-1] & fuse[p-1]);
            if (p >= 2)
                partner[p] = partner[p] | (any_start[p-2] & long[p-2] & fuse[p-2]);
            stop[p] = any_start[p] & ~partner[p] & ~(unit_ok[p] & allow[p]);
        end
        stop[0] = ~(unit_ok[0] & run);
        for (p = 0; p < N; p = p + 1) begin
            clear[p] = ~|(stop & ({N{1'b1}} >> (N - 1 - p)));
            consume[p] = stop[p] & ((p == 0) ? 1'b1 : ~|(stop & ({N{1'b1}} >> (N - p))));
        end
    end

    // Lane results for the pack stage
    wire [N-1:0] long_last;
    wire [N-1:0] long_taken;

    generate
        for (i = 0; i < N; i = i + 1) begin : g_shifted
            if (i < N - 1) begin : g_view
                assign long_last[i] = long[i] & last[i+1];
                assign long_taken[i] = long[i] & taken_last[i+1];
            end else begin : g_pad
                assign long_last[i] = 1'b0;
                assign long_taken[i] = 1'b0;
            end
        end
    endgenerate

    reg [7:0]  valid_next;
    reg [7:0]  fuse_next;
    reg [8:0]  wide_next;
    reg [7:0]  alone_next;
    reg [7:0]  next_next;
    reg [8:0]  taken_next;
    reg [8:0]  first_last_next;
    reg [8:0]  second_last_next;
    reg [17:0] kind_next;
    reg [26:0] blocks_next;

    always @* begin
        for (j = 0; j < 8; j = j + 1) begin
            valid_next[j] = |(start[j] & clear);
            fuse_next[j] = |(start[j] & fuse);
            alone_next[j] = |(start[j] & wide & ~long);
            next_next[j] = |(start[j] & long & last);
        end
        for (j = 0; j < 9; j = j + 1) begin
            wide_next[j] = |(start[j] & long);
            taken_next[j] = |(start[j] & (taken_last | long_taken));
            first_last_next[j] = |(start[j] & last);
            second_last_next[j] = |(start[j] & long_last);
            kind_next[2*j +: 2] = 2'd0;
            blocks_next[3*j +: 3] = 3'd0;
            for (p = 0; p < N; p = p + 1) begin
                kind_next[2*j +: 2] = kind_next[2*j +: 2] | ({2{start[j][p]}} & kind[2*p +: 2]);
                blocks_next[3*j +: 3] = blocks_next[3*j +: 3] | ({3{start[j][p]}} & distance[3*p +: 3]);
            end
        end
    end

    // Tag of the head parcel, from candidates for every consume count
    reg [5:0] head_tag_q;
    reg [5:0] head_tag_next;
    integer c;

    always @* begin
        head_tag_next = {6{consume[0]}} & head_tag_q;
        for (c = 1; c < N; c = c + 1)
            head_tag_next = head_tag_next | ({6{consume[c]}} & (head_tag_q + {3'd0, distance[3*(c-1) +: 3]} + {5'd0, last[c-1]}));
    end

    // Lane j starts between parcels j and 2j
    wire [43:0] start_pack;

    genvar lane;
    generate
        for (lane = 1; lane < 9; lane = lane + 1) begin : g_pack
            assign start_pack[lane*(lane+1)/2-1 +: lane+1] = start[lane][2*lane:lane];
        end
    endgenerate

    // Loop registers
    reg [7:0]  valid_q;
    reg [7:0]  pair_q;
    reg [43:0] start_q;
    reg [8:0]  wide_q;
    reg [7:0]  alone_q;
    reg [7:0]  next_q;
    reg [8:0]  taken_q;
    reg [8:0]  first_last_q;
    reg [8:0]  second_last_q;
    reg [15:0] kind_q;
    reg [23:0] blocks_q;
    reg [5:0]  base_tag_q;

    always @(posedge clk) begin
        if (!rst_n || flush) begin
            head_tag_q <= 6'd0;
            valid_q <= 8'd0;
            pair_q <= 8'd0;
        end else begin
            head_tag_q <= head_tag_next;
            valid_q <= valid_next;
            pair_q <= valid_next & fuse_next;
        end
    end

    always @(posedge clk) begin
        start_q <= start_pack;
        wide_q <= wide_next;
        alone_q <= alone_next;
        next_q <= next_next;
        taken_q <= taken_next;
        first_last_q <= first_last_next;
        second_last_q <= second_last_next;
        kind_q <= kind_next[15:0];
        blocks_q <= blocks_next[23:0];
        base_tag_q <= head_tag_q;
    end

    // Head parcels, held while nothing can be taken
    wire        head_clk;
    reg [359:0] head_q;
    integer h;

    ifq_clock_gate u_head_gate (
        .clk     (clk),
        .enable  (ready[0]),
        .test_en (cg_test_en),
        .gclk    (head_clk)
    );

    always @(posedge head_clk) begin
        for (h = 0; h < 18; h = h + 1)
            head_q[20*h +: 20] <= view[R*h +: 20];
    end

    assign head = head_q;
    assign lane_start = start_q;
    assign lane_valid = valid_q;
    assign lane_pair = pair_q;
    assign lane_wide = wide_q;
    assign lane_alone = alone_q;
    assign lane_next = next_q;
    assign lane_taken = taken_q;
    assign lane_last_first = first_last_q;
    assign lane_last_second = second_last_q;
    assign lane_kind = kind_q;
    assign lane_blocks = blocks_q;
    assign base_tag = base_tag_q;

endmodule
