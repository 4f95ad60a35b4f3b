// Alignment window with its head at index 0.
// Early in the cycle we lay the staged parcels behind the window contents
// and work out, for every place, the length of an instruction starting
// there and where two or four instructions further on start. The late
// consume count from the head-pointer loop then shifts everything through
// two one-hot select levels, and the next cycle's loop reads its lane
// starts almost directly from these tables. The staging buffer is never
// moved: after a partial append a pointer marks its first parcel not yet
// taken, and while that pointer is nonzero the window is full.
module ifq_window #(
    parameter WINDOW_PARCELS = 48
) (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         flush,

    input  wire [895:0] stage,
    input  wire         accept,
    input  wire [5:0]   stage_count,
    input  wire [5:0]   stage_bound,

    input  wire [18:0]  consume,

    input  wire         tags_ok,
    input  wire         core_go,
    input  wire         bist_busy,
    input  wire         redirect_valid,

    output wire [531:0] view,
    output wire [189:0] jumps,
    output wire         fetch_ready_q
);

    localparam W = WINDOW_PARCELS;
    localparam R = 28;
    localparam SPAN = W + 18;
    localparam TABLE = 37;
    localparam J = 10;
    localparam [7:0] W8 = WINDOW_PARCELS;

    reg [W*R-1:0] window_q;
    reg [W-1:0]   filled_q;
    reg [19*J-1:0] jumps_q;
    reg [6:0]     count_q;
    reg [5:0]     rest_q;
    reg [4:0]     pointer_q;
    reg           ready_q;

    // Staged parcels shifted up behind the window contents, by the low
    // three bits of the count and then by whole eights, both one-hot
    localparam EIGHTS = W / 8 + 1;

    reg [7:0]        count_low_q;
    reg [EIGHTS-1:0] count_high_q;
    reg [39*R-1:0]   up_low;
    reg [W*R-1:0]    up;
    integer b;
    integer s;

    always @* begin
        up_low = {39*R{1'b0}};
        for (b = 0; b < 39; b = b + 1) begin
            for (s = 0; s < 8; s = s + 1) begin
                if (b - s >= 0 && b - s < 32)
                    up_low[R*b +: R] = up_low[R*b +: R] | ({R{count_low_q[s]}} & stage[R*(b-s) +: R]);
            end
        end
        up = {W*R{1'b0}};
        for (b = 0; b < W; b = b + 1) begin
            for (s = 0; s < EIGHTS; s = s + 1) begin
                if (b - 8*s >= 0 && b - 8*s < 39)
                    up[R*b +: R] = up[R*b +: R] | ({R{count_high_q[s]}} & up_low[R*(b-8*s) +: R]);
            end
        end
    end

    // Staged parcels that land past the window end, from the pointer on
    wire [6:0] down_shift;
    reg [32*R-1:0] down;

    assign down_shift = W8[6:0] - count_q + {2'b00, pointer_q};

    always @* begin
        down = stage;
        for (b = 4; b >= 0; b = b - 1) begin
            if (down_shift[b])
                down = down >> (R << b);
        end
    end

    // Window and staged parcels in stream order
    wire [SPAN*R-1:0] merged;
    wire [7:0]        total;
    wire [SPAN-1:0]   occupied;

    assign total = {1'b0, count_q} + {2'b00, rest_q};

    genvar k;
    generate
        for (k = 0; k < SPAN; k = k + 1) begin : g_merge
            if (k < W) begin : g_inside
                assign merged[R*k +: R] = filled_q[k] ? window_q[R*k +: R] : up[R*k +: R];
            end else begin : g_beyond
                assign merged[R*k +: R] = down[R*(k-W) +: R];
            end
            assign occupied[k] = (total > k);
        end
    endgenerate

    // Instruction length, readiness and jump tables at every place that
    // can become one of the first 19 after the shift. A jump row holds the
    // places where the instruction two (or four) on from this one starts.
    wire [TABLE+6-1:0] long;
    wire [TABLE-1:0]   ready;
    wire [3*(TABLE+4)-1:0] jump2;
    wire [TABLE*J-1:0] table_entry;

    generate
        for (k = 0; k < TABLE + 6; k = k + 1) begin : g_long
            wire wide;

            assign wide = (merged[R*k +: 2] == 2'b11);
            assign long[k] = wide & occupied[k+1] & merged[R*(k+1) + 20];
            if (k < TABLE) begin : g_ready
                assign ready[k] = occupied[k] & (~wide | occupied[k+1] | merged[R*k + 22]);
            end
        end

        for (k = 0; k < TABLE + 4; k = k + 1) begin : g_jump2
            assign jump2[3*k] = ~long[k] & ~long[k+1];
            assign jump2[3*k+1] = (~long[k] & long[k+1]) | (long[k] & ~long[k+2]);
            assign jump2[3*k+2] = long[k] & long[k+2];
        end

        for (k = 0; k < TABLE; k = k + 1) begin : g_jump4
            wire [4:0] jump4;
            wire [2:0] near;
            wire [2:0] mid;
            wire [2:0] far;

            assign near = jump2[3*(k+2) +: 3];
            assign mid = jump2[3*(k+3) +: 3];
            assign far = jump2[3*(k+4) +: 3];
            assign jump4[0] = jump2[3*k] & near[0];
            assign jump4[1] = (jump2[3*k] & near[1]) | (jump2[3*k+1] & mid[0]);
            assign jump4[2] = (jump2[3*k] & near[2]) | (jump2[3*k+1] & mid[1]) | (jump2[3*k+2] & far[0]);
            assign jump4[3] = (jump2[3*k+1] & mid[2]) | (jump2[3*k+2] & far[1]);
            assign jump4[4] = jump2[3*k+2] & far[2];

            assign table_entry[J*k +: J] = {jump4, jump2[3*k +: 3], ready[k], long[k]};
        end
    endgenerate

    // Shift by the consumed parcel count: first by its remainder modulo
    // four, then by whole fours, each a one-hot select of one level. This
    // costs a third fewer cells than one 19-way select and is as deep.
    wire [3:0] fine;
    wire [4:0] coarse;

    assign fine[0] = consume[0] | consume[4] | consume[8] | consume[12] | consume[16];
    assign fine[1] = consume[1] | consume[5] | consume[9] | consume[13] | consume[17];
    assign fine[2] = consume[2] | consume[6] | consume[10] | consume[14] | consume[18];
    assign fine[3] = consume[3] | consume[7] | consume[11] | consume[15];
    assign coarse[0] = |consume[3:0];
    assign coarse[1] = |consume[7:4];
    assign coarse[2] = |consume[11:8];
    assign coarse[3] = |consume[15:12];
    assign coarse[4] = |consume[18:16];

    reg [(W+16)*R-1:0] fine_shifted;
    reg [W+15:0]       fine_filled;
    reg [W*R-1:0]      window_next;
    reg [W-1:0]        filled_next;
    reg [19*J-1:0]     jumps_next;
    integer n;
    integer m;

    always @* begin
        fine_shifted = {(W+16)*R{1'b0}};
        fine_filled = {W+16{1'b0}};
        for (n = 0; n < W + 16; n = n + 1) begin
            for (m = 0; m < 4; m = m + 1) begin
                if (n + m < SPAN) begin
                    fine_shifted[R*n +: R] = fine_shifted[R*n +: R] | ({R{fine[m]}} & merged[R*(n+m) +: R]);
                    fine_filled[n] = fine_filled[n] | (fine[m] & occupied[n+m]);
                end
            end
        end
        window_next = {W*R{1'b0}};
        filled_next = {W{1'b0}};
        for (n = 0; n < W; n = n + 1) begin
            for (m = 0; m < 5; m = m + 1) begin
                window_next[R*n +: R] = window_next[R*n +: R] | ({R{coarse[m]}} & fine_shifted[R*(n+4*m) +: R]);
                filled_next[n] = filled_next[n] | (coarse[m] & fine_filled[n+4*m]);
            end
        end
        jumps_next = {19*J{1'b0}};
        for (n = 0; n < 19; n = n + 1) begin
            for (m = 0; m < 19; m = m + 1)
                jumps_next[J*n +: J] = jumps_next[J*n +: J] | ({J{consume[m]}} & table_entry[J*(n+m) +: J]);
        end
    end

    // Occupancy for every possible consume count
    // An accepted transfer is judged for the ready flop by its bound from the
    // start offsets, not its live count, which is too late from the fetch
    // pins. The exact count sits in rest_q from the next cycle on.
    reg [6:0]  count_next;
    reg [5:0]  rest_next;
    reg [4:0]  pointer_next;
    reg        room_next;
    reg [7:0]  left;
    reg [7:0]  space;
    reg        over;
    integer c;

    always @* begin
        count_next = 7'd0;
        rest_next = 6'd0;
        pointer_next = 5'd0;
        room_next = 1'b0;
        for (c = 0; c < 19; c = c + 1) begin
            left = total - c[7:0];
            space = W8 - left;
            over = (left > W8);
            if (consume[c]) begin
                count_next = count_next | (over ? W8[6:0] : left[6:0]);
                rest_next = rest_next | (over ? (left[5:0] - W8[5:0]) : 6'd0);
                pointer_next = pointer_next | (over ? (down_shift[4:0] + c[4:0]) : 5'd0);
                room_next = room_next | (accept ? (~over & ({2'b00, stage_bound} <= space)) : ~over);
            end
        end
    end

    // State update
    always @(posedge clk) begin
        window_q <= window_next;
    end

    always @(posedge clk) begin
        if (!rst_n || flush) begin
            count_low_q <= 8'd1;
            count_high_q <= {{EIGHTS-1{1'b0}}, 1'b1};
            count_q <= 7'd0;
            rest_q <= 6'd0;
            pointer_q <= 5'd0;
            filled_q <= {W{1'b0}};
            jumps_q <= {19*J{1'b0}};
        end else begin
            count_low_q <= 8'd1 << count_next[2:0];
            count_high_q <= {{EIGHTS-1{1'b0}}, 1'b1} << count_next[6:3];
            count_q <= count_next;
            rest_q <= accept ? stage_count : rest_next;
            pointer_q <= accept ? 5'd0 : pointer_next;
            filled_q <= filled_next;
            jumps_q <= jumps_next;
        end
    end

    // Fetch handshake for the next cycle
    always @(posedge clk) begin
        if (!rst_n)
            ready_q <= 1'b0;
        else
            ready_q <= core_go & ~bist_busy & ~redirect_valid & tags_ok & (flush | room_next);
    end

    assign view = window_q[19*R-1:0];
    assign jumps = jumps_q;
    assign fetch_ready_q = ready_q;

endmodule
