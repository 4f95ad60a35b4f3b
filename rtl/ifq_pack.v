// Pack stage lanes: each lane picks its parcels from the registered head
// parcels by its one-hot start and expands a compressed instruction. Lane 8
// only ever holds the partner of a pair that starts in lane 7.
module ifq_pack (
    input  wire [359:0] head,
    input  wire [43:0]  lane_start,
    input  wire [8:0]   lane_wide,
    input  wire [7:0]   lane_alone,

    output wire [287:0] lane_inst,
    output wire [7:0]   lane_illegal,
    output wire [31:0]  lane_offset
);

    genvar j;
    generate
        for (j = 0; j < 9; j = j + 1) begin : g_lane
            reg [15:0] low;
            reg [15:0] high;
            reg [3:0]  offset;
            wire [31:0] expanded;
            wire        reserved;
            wire        alone;

            if (j == 0) begin : g_first
                always @* begin
                    low = head[15:0];
                    high = head[35:20];
                    offset = head[19:16];
                end
            end else begin : g_other
                integer p;

                always @* begin
                    low = 16'h0;
                    high = 16'h0;
                    offset = 4'h0;
                    for (p = 0; p <= j; p = p + 1) begin
                        low = low | ({16{lane_start[j*(j+1)/2-1+p]}} & head[20*(j+p) +: 16]);
                        high = high | ({16{lane_start[j*(j+1)/2-1+p]}} & head[20*(j+p+1) +: 16]);
                        offset = offset | ({4{lane_start[j*(j+1)/2-1+p]}} & head[20*(j+p)+16 +: 4]);
                    end
                end
            end

            ifq_rvc_expand u_expand (
                .parcel  (low),
                .inst    (expanded),
                .illegal (reserved)
            );

            if (j < 8) begin : g_alone
                assign alone = lane_alone[j];
                assign lane_illegal[j] = alone | (~lane_wide[j] & reserved);
                assign lane_offset[4*j +: 4] = offset;
            end else begin : g_partner
                assign alone = 1'b0;
            end

            assign lane_inst[32*j +: 32] = lane_wide[j] ? {high, low} : (alone ? {16'h0, low} : expanded);
        end
    endgenerate

endmodule
