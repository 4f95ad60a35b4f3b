// RV64GC compressed instruction expander, one per P-stage lane.
// We decode the quadrant and funct3 once, build every register field and
// immediate once, and OR the 32-bit forms together under one-hot selects.
// Reserved encodings are listed directly, and they and uncompressed parcels
// pass through as {16'h0000, parcel}.
module ifq_rvc_expand (
    input  wire [15:0] parcel,
    output wire [31:0] inst,
    output wire        illegal
);

    // Major opcodes
    localparam [6:0] OPC_LOAD     = 7'b0000011;
    localparam [6:0] OPC_LOAD_FP  = 7'b0000111;
    localparam [6:0] OPC_OP_IMM   = 7'b0010011;
    localparam [6:0] OPC_OP_IMM32 = 7'b0011011;
    localparam [6:0] OPC_STORE    = 7'b0100011;
    localparam [6:0] OPC_STORE_FP = 7'b0100111;
    localparam [6:0] OPC_OP       = 7'b0110011;
    localparam [6:0] OPC_LUI      = 7'b0110111;
    localparam [6:0] OPC_OP32     = 7'b0111011;
    localparam [6:0] OPC_BRANCH   = 7'b1100011;
    localparam [6:0] OPC_JALR     = 7'b1100111;
    localparam [6:0] OPC_JAL      = 7'b1101111;
    localparam [6:0] OPC_SYSTEM   = 7'b1110011;

    // Quadrant and row decode
    wire quadrant0;
    wire quadrant1;
    wire quadrant2;
    wire [7:0] row;

    assign quadrant0 = (parcel[1:0] == 2'b00);
    assign quadrant1 = (parcel[1:0] == 2'b01);
    assign quadrant2 = (parcel[1:0] == 2'b10);
    assign row = 8'b0000_0001 << parcel[15:13];

    // Register fields
    wire [4:0] rd;
    wire [4:0] rs2;
    wire [4:0] rd_short;
    wire [4:0] rs1_short;
    wire [4:0] rs2_short;

    assign rd = parcel[11:7];
    assign rs2 = parcel[6:2];
    assign rd_short = {2'b01, parcel[4:2]};
    assign rs1_short = {2'b01, parcel[9:7]};
    assign rs2_short = {2'b01, parcel[4:2]};

    // Field conditions
    wire rd_zero;
    wire rd_sp;
    wire rs2_zero;
    wire imm6_zero;
    wire addi4spn_zero;

    assign rd_zero = (rd == 5'd0);
    assign rd_sp = (rd == 5'd2);
    assign rs2_zero = (rs2 == 5'd0);
    assign imm6_zero = ~parcel[12] & rs2_zero;
    assign addi4spn_zero = (parcel[12:5] == 8'd0);

    // Immediates
    wire [11:0] imm_ci;
    wire [11:0] imm_shift;
    wire [11:0] imm_addi4spn;
    wire [11:0] imm_addi16sp;
    wire [19:0] imm_lui;
    wire [11:0] imm_word;
    wire [11:0] imm_double;
    wire [11:0] imm_lwsp;
    wire [11:0] imm_ldsp;
    wire [11:0] imm_swsp;
    wire [11:0] imm_sdsp;

    assign imm_ci = {{6{parcel[12]}}, parcel[12], parcel[6:2]};
    assign imm_shift = {6'b000000, parcel[12], parcel[6:2]};
    assign imm_addi4spn = {2'b00, parcel[10:7], parcel[12:11], parcel[5], parcel[6], 2'b00};
    assign imm_addi16sp = {{3{parcel[12]}}, parcel[4:3], parcel[5], parcel[2], parcel[6], 4'b0000};
    assign imm_lui = {{15{parcel[12]}}, parcel[6:2]};
    assign imm_word = {5'b00000, parcel[5], parcel[12:10], parcel[6], 2'b00};
    assign imm_double = {4'b0000, parcel[6:5], parcel[12:10], 3'b000};
    assign imm_lwsp = {4'b0000, parcel[3:2], parcel[12], parcel[6:4], 2'b00};
    assign imm_ldsp = {3'b000, parcel[4:2], parcel[12], parcel[6:5], 3'b000};
    assign imm_swsp = {4'b0000, parcel[8:7], parcel[12:9], 2'b00};
    assign imm_sdsp = {3'b000, parcel[9:7], parcel[12:10], 3'b000};

    // Jump and branch offsets in J and B layout
    wire [19:0] jump_hi;
    wire [6:0] branch_hi;
    wire [4:0] branch_lo;

    assign jump_hi = {parcel[12], parcel[8], parcel[10:9], parcel[6], parcel[7], parcel[2], parcel[11], parcel[5:3], parcel[12], {8{parcel[12]}}};
    assign branch_hi = {{4{parcel[12]}}, parcel[6:5], parcel[2]};
    assign branch_lo = {parcel[11:10], parcel[4:3], parcel[12]};

    // Quadrant 0 selects
    wire sel_addi4spn;
    wire sel_fld;
    wire sel_lw;
    wire sel_ld;
    wire sel_fsd;
    wire sel_sw;
    wire sel_sd;

    assign sel_addi4spn = quadrant0 & row[0] & ~addi4spn_zero;
    assign sel_fld = quadrant0 & row[1];
    assign sel_lw = quadrant0 & row[2];
    assign sel_ld = quadrant0 & row[3];
    assign sel_fsd = quadrant0 & row[5];
    assign sel_sw = quadrant0 & row[6];
    assign sel_sd = quadrant0 & row[7];

    // Quadrant 1 selects
    wire arith_imm;
    wire arith_reg;
    wire sel_addi;
    wire sel_addiw;
    wire sel_li;
    wire sel_addi16sp;
    wire sel_lui;
    wire sel_srli;
    wire sel_srai;
    wire sel_andi;
    wire sel_sub;
    wire sel_xor;
    wire sel_or;
    wire sel_and;
    wire sel_subw;
    wire sel_addw;
    wire sel_j;
    wire sel_beqz;
    wire sel_bnez;

    assign arith_imm = quadrant1 & row[4];
    assign arith_reg = arith_imm & (parcel[11:10] == 2'b11);
    assign sel_addi = quadrant1 & row[0];
    assign sel_addiw = quadrant1 & row[1] & ~rd_zero;
    assign sel_li = quadrant1 & row[2];
    assign sel_addi16sp = quadrant1 & row[3] & rd_sp & ~imm6_zero;
    assign sel_lui = quadrant1 & row[3] & ~rd_sp & ~imm6_zero;
    assign sel_srli = arith_imm & (parcel[11:10] == 2'b00);
    assign sel_srai = arith_imm & (parcel[11:10] == 2'b01);
    assign sel_andi = arith_imm & (parcel[11:10] == 2'b10);
    assign sel_sub = arith_reg & ({parcel[12], parcel[6:5]} == 3'b000);
    assign sel_xor = arith_reg & ({parcel[12], parcel[6:5]} == 3'b001);
    assign sel_or = arith_reg & ({parcel[12], parcel[6:5]} == 3'b010);
    assign sel_and = arith_reg & ({parcel[12], parcel[6:5]} == 3'b011);
    assign sel_subw = arith_reg & ({parcel[12], parcel[6:5]} == 3'b100);
    assign sel_addw = arith_reg & ({parcel[12], parcel[6:5]} == 3'b101);
    assign sel_j = quadrant1 & row[5];
    assign sel_beqz = quadrant1 & row[6];
    assign sel_bnez = quadrant1 & row[7];

    // Quadrant 2 selects
    wire sel_slli;
    wire sel_fldsp;
    wire sel_lwsp;
    wire sel_ldsp;
    wire sel_jr;
    wire sel_mv;
    wire sel_ebreak;
    wire sel_jalr;
    wire sel_add;
    wire sel_fsdsp;
    wire sel_swsp;
    wire sel_sdsp;

    assign sel_slli = quadrant2 & row[0];
    assign sel_fldsp = quadrant2 & row[1];
    assign sel_lwsp = quadrant2 & row[2] & ~rd_zero;
    assign sel_ldsp = quadrant2 & row[3] & ~rd_zero;
    assign sel_jr = quadrant2 & row[4] & ~parcel[12] & rs2_zero & ~rd_zero;
    assign sel_mv = quadrant2 & row[4] & ~parcel[12] & ~rs2_zero;
    assign sel_ebreak = quadrant2 & row[4] & parcel[12] & rs2_zero & rd_zero;
    assign sel_jalr = quadrant2 & row[4] & parcel[12] & rs2_zero & ~rd_zero;
    assign sel_add = quadrant2 & row[4] & parcel[12] & ~rs2_zero;
    assign sel_fsdsp = quadrant2 & row[5];
    assign sel_swsp = quadrant2 & row[6];
    assign sel_sdsp = quadrant2 & row[7];

    // Reserved encodings
    assign illegal = (quadrant0 & row[0] & addi4spn_zero)
                   | (quadrant0 & row[4])
                   | (quadrant1 & row[1] & rd_zero)
                   | (quadrant1 & row[3] & imm6_zero)
                   | (arith_reg & parcel[12] & parcel[6])
                   | (quadrant2 & row[2] & rd_zero)
                   | (quadrant2 & row[3] & rd_zero)
                   | (quadrant2 & row[4] & ~parcel[12] & rs2_zero & rd_zero);

    // Expanded forms
    wire [31:0] form_addi4spn;
    wire [31:0] form_fld;
    wire [31:0] form_lw;
    wire [31:0] form_ld;
    wire [31:0] form_fsd;
    wire [31:0] form_sw;
    wire [31:0] form_sd;
    wire [31:0] form_addi;
    wire [31:0] form_addiw;
    wire [31:0] form_li;
    wire [31:0] form_addi16sp;
    wire [31:0] form_lui;
    wire [31:0] form_srli;
    wire [31:0] form_srai;
    wire [31:0] form_andi;
    wire [31:0] form_sub;
    wire [31:0] form_xor;
    wire [31:0] form_or;
    wire [31:0] form_and;
    wire [31:0] form_subw;
    wire [31:0] form_addw;
    wire [31:0] form_j;
    wire [31:0] form_beqz;
    wire [31:0] form_bnez;
    wire [31:0] form_slli;
    wire [31:0] form_fldsp;
    wire [31:0] form_lwsp;
    wire [31:0] form_ldsp;
    wire [31:0] form_jr;
    wire [31:0] form_mv;
    wire [31:0] form_ebreak;
    wire [31:0] form_jalr;
    wire [31:0] form_add;
    wire [31:0] form_fsdsp;
    wire [31:0] form_swsp;
    wire [31:0] form_sdsp;
    wire [31:0] form_passthrough;

    assign form_addi4spn = {imm_addi4spn, 5'd2, 3'b000, rd_short, OPC_OP_IMM};
    assign form_fld = {imm_double, rs1_short, 3'b011, rd_short, OPC_LOAD_FP};
    assign form_lw = {imm_word, rs1_short, 3'b010, rd_short, OPC_LOAD};
    assign form_ld = {imm_double, rs1_short, 3'b011, rd_short, OPC_LOAD};
    assign form_fsd = {imm_double[11:5], rs2_short, rs1_short, 3'b011, imm_double[4:0], OPC_STORE_FP};
    assign form_sw = {imm_word[11:5], rs2_short, rs1_short, 3'b010, imm_word[4:0], OPC_STORE};
    assign form_sd = {imm_double[11:5], rs2_short, rs1_short, 3'b011, imm_double[4:0], OPC_STORE};

    assign form_addi = {imm_ci, rd, 3'b000, rd, OPC_OP_IMM};
    assign form_addiw = {imm_ci, rd, 3'b000, rd, OPC_OP_IMM32};
    assign form_li = {imm_ci, 5'd0, 3'b000, rd, OPC_OP_IMM};
    assign form_addi16sp = {imm_addi16sp, 5'd2, 3'b000, 5'd2, OPC_OP_IMM};
    assign form_lui = {imm_lui, rd, OPC_LUI};
    assign form_srli = {imm_shift, rs1_short, 3'b101, rs1_short, OPC_OP_IMM};
    assign form_srai = {imm_shift | 12'h400, rs1_short, 3'b101, rs1_short, OPC_OP_IMM};
    assign form_andi = {imm_ci, rs1_short, 3'b111, rs1_short, OPC_OP_IMM};
    assign form_sub = {7'b0100000, rs2_short, rs1_short, 3'b000, rs1_short, OPC_OP};
    assign form_xor = {7'b0000000, rs2_short, rs1_short, 3'b100, rs1_short, OPC_OP};
    assign form_or = {7'b0000000, rs2_short, rs1_short, 3'b110, rs1_short, OPC_OP};
    assign form_and = {7'b0000000, rs2_short, rs1_short, 3'b111, rs1_short, OPC_OP};
    assign form_subw = {7'b0100000, rs2_short, rs1_short, 3'b000, rs1_short, OPC_OP32};
    assign form_addw = {7'b0000000, rs2_short, rs1_short, 3'b000, rs1_short, OPC_OP32};
    assign form_j = {jump_hi, 5'd0, OPC_JAL};
    assign form_beqz = {branch_hi, 5'd0, rs1_short, 3'b000, branch_lo, OPC_BRANCH};
    assign form_bnez = {branch_hi, 5'd0, rs1_short, 3'b001, branch_lo, OPC_BRANCH};

    assign form_slli = {imm_shift, rd, 3'b001, rd, OPC_OP_IMM};
    assign form_fldsp = {imm_ldsp, 5'd2, 3'b011, rd, OPC_LOAD_FP};
    assign form_lwsp = {imm_lwsp, 5'd2, 3'b010, rd, OPC_LOAD};
    assign form_ldsp = {imm_ldsp, 5'd2, 3'b011, rd, OPC_LOAD};
    assign form_jr = {12'd0, rd, 3'b000, 5'd0, OPC_JALR};
    assign form_mv = {7'b0000000, rs2, 5'd0, 3'b000, rd, OPC_OP};
    assign form_ebreak = {12'd1, 5'd0, 3'b000, 5'd0, OPC_SYSTEM};
    assign form_jalr = {12'd0, rd, 3'b000, 5'd1, OPC_JALR};
    assign form_add = {7'b0000000, rs2, rd, 3'b000, rd, OPC_OP};
    assign form_fsdsp = {imm_sdsp[11:5], rs2, 5'd2, 3'b011, imm_sdsp[4:0], OPC_STORE_FP};
    assign form_swsp = {imm_swsp[11:5], rs2, 5'd2, 3'b010, imm_swsp[4:0], OPC_STORE};
    assign form_sdsp = {imm_sdsp[11:5], rs2, 5'd2, 3'b011, imm_sdsp[4:0], OPC_STORE};

    assign form_passthrough = {16'h0000, parcel};

    // Output select
    wire sel_passthrough;

    assign sel_passthrough = illegal | (parcel[1:0] == 2'b11);

    assign inst = ({32{sel_addi4spn}} & form_addi4spn)
                | ({32{sel_fld}} & form_fld)
                | ({32{sel_lw}} & form_lw)
                | ({32{sel_ld}} & form_ld)
                | ({32{sel_fsd}} & form_fsd)
                | ({32{sel_sw}} & form_sw)
                | ({32{sel_sd}} & form_sd)
                | ({32{sel_addi}} & form_addi)
                | ({32{sel_addiw}} & form_addiw)
                | ({32{sel_li}} & form_li)
                | ({32{sel_addi16sp}} & form_addi16sp)
                | ({32{sel_lui}} & form_lui)
                | ({32{sel_srli}} & form_srli)
                | ({32{sel_srai}} & form_srai)
                | ({32{sel_andi}} & form_andi)
                | ({32{sel_sub}} & form_sub)
                | ({32{sel_xor}} & form_xor)
                | ({32{sel_or}} & form_or)
                | ({32{sel_and}} & form_and)
                | ({32{sel_subw}} & form_subw)
                | ({32{sel_addw}} & form_addw)
                | ({32{sel_j}} & form_j)
                | ({32{sel_beqz}} & form_beqz)
                | ({32{sel_bnez}} & form_bnez)
                | ({32{sel_slli}} & form_slli)
                | ({32{sel_fldsp}} & form_fldsp)
                | ({32{sel_lwsp}} & form_lwsp)
                | ({32{sel_ldsp}} & form_ldsp)
                | ({32{sel_jr}} & form_jr)
                | ({32{sel_mv}} & form_mv)
                | ({32{sel_ebreak}} & form_ebreak)
                | ({32{sel_jalr}} & form_jalr)
                | ({32{sel_add}} & form_add)
                | ({32{sel_fsdsp}} & form_fsdsp)
                | ({32{sel_swsp}} & form_swsp)
                | ({32{sel_sdsp}} & form_sdsp)
                | ({32{sel_passthrough}} & form_passthrough);

endmodule
