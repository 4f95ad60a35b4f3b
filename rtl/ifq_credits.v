// Decode credit counter
module ifq_credits (
    input  wire       clk,
    input  wire       rst_n,
    input  wire       flush,

    input  wire [3:0] credit_return,
    input  wire [6:0] cfg_init_credits,
    input  wire       cfg_load_credits,

    input  wire [3:0] take_count,
    input  wire [3:0] refund,
    output wire [3:0] credit_limit,
    output reg        st_credit_overflow
);

    reg  [6:0] credit_count;
    reg  [6:0] credit_max;
    reg  [3:0] returned;
    wire [7:0] offered;
    wire       overflow;
    wire [6:0] usable;
    wire [4:0] offered_low;
    wire [3:0] offered_limit;
    wire [3:0] max_limit;
    wire [7:0] restored;
    wire       restored_overflow;
    wire [6:0] remaining [0:8];
    reg  [6:0] usable_next;

    // The ring may change init_credits at any time, but it only takes
    // effect at the next load, so the overflow bound is kept here.
    always @(posedge clk) begin
        if (!rst_n)
            credit_max <= 7'd0;
        else if (cfg_load_credits)
            credit_max <= cfg_init_credits;
    end

    // Return register. It is added into the count in the same cycle, not
    // through the counter, to keep the credit loop at four cycles.
    always @(posedge clk) begin
        if (!rst_n)
            returned <= 4'd0;
        else
            returned <= credit_return;
    end

    // Count available this cycle
    assign offered = {1'b0, credit_count} + {4'd0, returned};
    assign overflow = (offered > {1'b0, credit_max});
    assign usable = overflow ? credit_max : offered[6:0];

    // Limit of the group, the least of the offered count, the bound and eight
    // It is formed apart from the count above because the dequeue loop starts
    // from it. Only the low bits of the count need adding once its upper bits
    // are known to be zero.
    assign offered_low = {2'd0, credit_count[2:0]} + {1'b0, returned};
    assign offered_limit = ((credit_count[6:3] != 4'd0) || offered_low[4] || offered_low[3]) ? 4'd8 : offered_low[3:0];
    assign max_limit = (credit_max[6:3] != 4'd0) ? 4'd8 : credit_max[3:0];
    assign credit_limit = (offered_limit < max_limit) ? offered_limit : max_limit;

    // Count after the group, selected by its size
    genvar step;

    generate
        for (step = 0; step <= 8; step = step + 1) begin : g_remaining
            localparam [6:0] TAKEN = step;

            assign remaining[step] = usable - TAKEN;
        end
    endgenerate

    always @* begin
        case (take_count)
            4'd1:    usable_next = remaining[1];
            4'd2:    usable_next = remaining[2];
            4'd3:    usable_next = remaining[3];
            4'd4:    usable_next = remaining[4];
            4'd5:    usable_next = remaining[5];
            4'd6:    usable_next = remaining[6];
            4'd7:    usable_next = remaining[7];
            4'd8:    usable_next = remaining[8];
            default: usable_next = remaining[0];
        endcase
    end

    // Flush refund of the group dropped in R
    assign restored = offered + {4'd0, refund};
    assign restored_overflow = (restored > {1'b0, credit_max});

    always @(posedge clk) begin
        if (!rst_n)
            credit_count <= 7'd0;
        else if (cfg_load_credits)
            credit_count <= cfg_init_credits;
        else if (flush)
            credit_count <= restored_overflow ? credit_max : restored[6:0];
        else
            credit_count <= usable_next;
    end

    always @(posedge clk) begin
        if (!rst_n || cfg_load_credits)
            st_credit_overflow <= 1'b0;
        else
            st_credit_overflow <= flush ? restored_overflow : overflow;
    end

endmodule
