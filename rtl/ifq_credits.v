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
    wire [7:0] restored;
    wire       restored_overflow;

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
    assign credit_limit = (usable[6:3] != 4'd0) ? 4'd8 : usable[3:0];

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
            credit_count <= usable - {3'd0, take_count};
    end

    always @(posedge clk) begin
        if (!rst_n || cfg_load_credits)
            st_credit_overflow <= 1'b0;
        else
            st_credit_overflow <= flush ? restored_overflow : overflow;
    end

endmodule
