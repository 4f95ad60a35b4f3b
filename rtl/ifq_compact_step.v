// One step of the staging compaction network: a parcel whose dead count
// has bit BIT set moves down by DISTANCE places.
module ifq_compact_step #(
    parameter WIDTH = 31,
    parameter DISTANCE = 1,
    parameter BIT = 25
) (
    input  wire [32*WIDTH-1:0] in,
    output wire [32*WIDTH-1:0] out
);

    genvar i;
    generate
        for (i = 0; i < 32; i = i + 1) begin : g_slot
            wire [WIDTH-1:0] here;
            wire [WIDTH-1:0] above;
            wire             take;
            wire             keep;

            assign here = in[WIDTH*i +: WIDTH];

            if (i + DISTANCE < 32) begin : g_above
                assign above = in[WIDTH*(i+DISTANCE) +: WIDTH];
            end else begin : g_edge
                assign above = {WIDTH{1'b0}};
            end

            assign take = above[WIDTH-1] & above[BIT];
            assign keep = here[WIDTH-1] & ~here[BIT];
            assign out[WIDTH*i +: WIDTH] = take ? above : {keep, here[WIDTH-2:0]};
        end
    endgenerate

endmodule
