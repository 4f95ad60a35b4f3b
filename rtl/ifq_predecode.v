// Fusion pre-decode of one fetch block.
// For every parcel we assume that an instruction starts there and check
// whether it and the instruction right after it form one of the three fused
// idioms, both wholly inside the block. The result is the fusion kind (0 for
// none); the head-pointer loop later applies the configuration enables.
module ifq_predecode (
    input  wire [255:0] data,
    input  wire [15:0]  live,
    output wire [31:0]  kind
);

    // Parcels past the block end read as dead
    wire [303:0] padded;
    wire [18:0]  padded_live;

    assign padded = {48'h0, data};
    assign padded_live = {3'b000, live};

    genvar p;
    generate
        for (p = 0; p < 16; p = p + 1) begin : g_parcel
            wire [15:0] word0;
            wire [15:0] word1;
            wire [15:0] word2;
            wire [15:0] word3;

            assign word0 = padded[16*p +: 16];
            assign word1 = padded[16*(p+1) +: 16];
            assign word2 = padded[16*(p+2) +: 16];
            assign word3 = padded[16*(p+3) +: 16];

            // First instruction
            wire        first_wide;
            wire [31:0] first;
            wire [4:0]  first_rd;
            wire        first_whole;
            wire        lui;
            wire        auipc;
            wire        slli;
            wire        c_lui;
            wire        c_slli;
            wire [1:0]  first_kind;

            assign first_wide = (word0[1:0] == 2'b11);
            assign first = {word1, word0};
            assign first_rd = word0[11:7];
            assign first_whole = first_wide ? (padded_live[p] & padded_live[p+1]) : padded_live[p];

            assign lui = (first[6:0] == 7'b0110111);
            assign auipc = (first[6:0] == 7'b0010111);
            assign slli = (first[6:0] == 7'b0010011) & (first[14:12] == 3'b001) & (first[31:26] == 6'b000000);
            assign c_lui = (word0[1:0] == 2'b01) & (word0[15:13] == 3'b011) & (word0[11:7] != 5'd2) & ({word0[12], word0[6:2]} != 6'd0);
            assign c_slli = (word0[1:0] == 2'b10) & (word0[15:13] == 3'b000);

            assign first_kind = first_wide ? ({2{lui}} & 2'd1) | ({2{auipc}} & 2'd2) | ({2{slli}} & 2'd3)
                                           : ({2{c_lui}} & 2'd1) | ({2{c_slli}} & 2'd3);

            // Second instruction, one or two parcels further on
            wire [15:0] second_low;
            wire [15:0] second_high;
            wire        second_live_low;
            wire        second_live_high;
            wire        second_wide;
            wire        second_whole;
            wire [31:0] second;
            wire        same_reg;

            assign second_low = first_wide ? word2 : word1;
            assign second_high = first_wide ? word3 : word2;
            assign second_live_low = first_wide ? padded_live[p+2] : padded_live[p+1];
            assign second_live_high = first_wide ? padded_live[p+3] : padded_live[p+2];
            assign second_wide = (second_low[1:0] == 2'b11);
            assign second_whole = second_wide ? (second_live_low & second_live_high) : second_live_low;
            assign second = {second_high, second_low};
            assign same_reg = (second[11:7] == first_rd) & (second[19:15] == first_rd);

            wire addi;
            wire jalr;
            wire srli;
            wire c_addi;
            wire c_addi16sp;
            wire c_jalr;
            wire c_srli;

            assign addi = second_wide & (second[6:0] == 7'b0010011) & (second[14:12] == 3'b000) & same_reg;
            assign jalr = second_wide & (second[6:0] == 7'b1100111) & (second[14:12] == 3'b000) & same_reg;
            assign srli = second_wide & (second[6:0] == 7'b0010011) & (second[14:12] == 3'b101) & (second[31:26] == 6'b000000) & same_reg;
            assign c_addi = ~second_wide & (second_low[1:0] == 2'b01) & (second_low[15:13] == 3'b000) & (second_low[11:7] == first_rd);
            assign c_addi16sp = ~second_wide & (second_low[1:0] == 2'b01) & (second_low[15:13] == 3'b011) & (second_low[11:7] == 5'd2) & ({second_low[12], second_low[6:2]} != 6'd0) & (first_rd == 5'd2);
            assign c_jalr = ~second_wide & (second_low[1:0] == 2'b10) & (second_low[15:12] == 4'b1001) & (second_low[11:7] == 5'd1) & (second_low[6:2] == 5'd0) & (first_rd == 5'd1);
            assign c_srli = ~second_wide & (second_low[1:0] == 2'b01) & (second_low[15:13] == 3'b100) & (second_low[11:10] == 2'b00) & (first_rd == {2'b01, second_low[9:7]});

            // Pair decision
            wire match;
            wire fuse;

            assign match = ((first_kind == 2'd1) & (addi | c_addi | c_addi16sp))
                         | ((first_kind == 2'd2) & (jalr | c_jalr))
                         | ((first_kind == 2'd3) & (srli | c_srli));
            assign fuse = first_whole & second_whole & (first_rd != 5'd0) & match;

            assign kind[2*p +: 2] = fuse ? first_kind : 2'd0;
        end
    endgenerate

endmodule
