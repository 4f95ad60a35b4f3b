// Block-record memory: one fakeregfile_32x46 with the BIST multiplexer and comparator
module ifq_meta_ram (
    input  wire        clk,
    input  wire        we,
    input  wire [4:0]  waddr,
    input  wire [45:0] wdata,
    input  wire        re,
    input  wire [4:0]  raddr,
    output wire [45:0] rdata,
    input  wire        ram_hold,
    input  wire        bist_active,
    input  wire        bist_we,
    input  wire        bist_re,
    input  wire [5:0]  bist_addr,
    input  wire        bist_data,
    input  wire        bist_check,
    input  wire        bist_sel,
    output wire        bist_mismatch
);

    // Port multiplexer
    // The engine walks 64 rows, so rows 32 to 63 are skipped here.
    wire        bist_row;
    wire        macro_wen;
    wire        macro_ren;
    wire [4:0]  macro_waddr;
    wire [4:0]  macro_raddr;
    wire [45:0] macro_wdata;

    assign bist_row = bist_sel & ~bist_addr[5];
    assign macro_wen = ~ram_hold & (bist_active ? (bist_row & bist_we) : we);
    assign macro_ren = ~ram_hold & (bist_active ? (bist_row & bist_re) : re);
    assign macro_waddr = bist_active ? bist_addr[4:0] : waddr;
    assign macro_raddr = bist_active ? bist_addr[4:0] : raddr;
    assign macro_wdata = bist_active ? {46{bist_data}} : wdata;

    fakeregfile_32x46 u_macro (
        .rclk      (clk),
        .wclk      (clk),
        .ren_in    (macro_ren),
        .raddr_in  (macro_raddr),
        .rdata_out (rdata),
        .wen_in    (macro_wen),
        .waddr_in  (macro_waddr),
        .wdata_in  (macro_wdata),
        .wmask_in  ({46{1'b1}})
    );

    // Read check
    // The expected bit is taken with the read, because by the time the data
    // returns the engine may already be driving the next write's value.
    reg read_pending;
    reg expect_bit;
    reg mismatch;

    always @(posedge clk) begin
        read_pending <= bist_active & macro_ren;
        expect_bit <= bist_data;
        mismatch <= bist_check & read_pending & (rdata != {46{expect_bit}});
    end

    assign bist_mismatch = mismatch;

endmodule
