// Block records: the two record macros and the read-ahead buffer.
// We count the front's record writes to know which tags exist, and read them
// in tag order, one even and one odd a cycle, into eight slots indexed by tag
// mod 8, up to eight tags ahead of the head tag. A record counts as ready once
// its read is issued, because it lands at the edge that ends Q and is first
// used in R. The number of ready records is kept as a count of its own.
module ifq_records (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         flush,
    input  wire         cg_test_en,
    input  wire         ram_hold,
    input  wire         read_enable,

    input  wire [1:0]   rec_we,
    input  wire [9:0]   rec_waddr,
    input  wire [91:0]  rec_wdata,

    input  wire [2:0]   tags_released,
    output wire [3:0]   rec_ready,
    output wire [367:0] rec_buffer,

    input  wire         bist_active,
    input  wire         bist_we,
    input  wire         bist_re,
    input  wire [5:0]   bist_addr,
    input  wire         bist_data,
    input  wire         bist_check,
    input  wire [1:0]   bist_sel,
    output wire [1:0]   bist_mismatch
);

    reg  [6:0]  alloc_tag;
    reg  [6:0]  read_tag;
    wire [6:0]  read_tag_next;
    wire [6:0]  unread;
    reg  [3:0]  buffered;
    wire        read_first;
    wire        read_second;
    wire        even_re;
    wire        odd_re;
    wire [4:0]  even_row;
    wire [4:0]  odd_row;
    wire [45:0] even_rdata;
    wire [45:0] odd_rdata;
    reg         even_landing;
    reg         odd_landing;
    reg  [1:0]  even_slot;
    reg  [1:0]  odd_slot;

    // Allocated tags
    always @(posedge clk) begin
        if (!rst_n || flush)
            alloc_tag <= 7'd0;
        else
            alloc_tag <= alloc_tag + {6'd0, rec_we[0]} + {6'd0, rec_we[1]};
    end

    // Read-ahead, two consecutive tags a cycle
    assign unread = alloc_tag - read_tag;
    assign read_first = read_enable & (unread != 7'd0) & (buffered < 4'd8);
    assign read_second = read_first & (unread > 7'd1) & (buffered < 4'd7);
    assign read_tag_next = read_tag + {6'd0, read_first} + {6'd0, read_second};

    always @(posedge clk) begin
        if (!rst_n || flush)
            read_tag <= 7'd0;
        else
            read_tag <= read_tag_next;
    end

    // Records read from the head tag on, at most eight
    always @(posedge clk) begin
        if (!rst_n || flush)
            buffered <= 4'd0;
        else
            buffered <= buffered + {3'd0, read_first} + {3'd0, read_second} - {1'b0, tags_released};
    end

    assign even_re = read_tag[0] ? read_second : read_first;
    assign odd_re = read_tag[0] ? read_first : read_second;
    assign even_row = read_tag[5:1] + {4'd0, read_tag[0]};
    assign odd_row = read_tag[5:1];

    // Reads in flight
    always @(posedge clk) begin
        if (!rst_n || flush) begin
            even_landing <= 1'b0;
            odd_landing <= 1'b0;
        end else begin
            even_landing <= even_re;
            odd_landing <= odd_re;
        end
    end

    always @(posedge clk) begin
        even_slot <= even_row[1:0];
        odd_slot <= odd_row[1:0];
    end

    genvar ahead;

    generate
        for (ahead = 0; ahead < 4; ahead = ahead + 1) begin : g_ready
            assign rec_ready[ahead] = (buffered > ahead);
        end
    endgenerate

    // Record macros
    ifq_meta_ram u_even (
        .clk           (clk),
        .we            (rec_we[0]),
        .waddr         (rec_waddr[4:0]),
        .wdata         (rec_wdata[45:0]),
        .re            (even_re),
        .raddr         (even_row),
        .rdata         (even_rdata),
        .ram_hold      (ram_hold),
        .bist_active   (bist_active),
        .bist_we       (bist_we),
        .bist_re       (bist_re),
        .bist_addr     (bist_addr),
        .bist_data     (bist_data),
        .bist_check    (bist_check),
        .bist_sel      (bist_sel[0]),
        .bist_mismatch (bist_mismatch[0])
    );

    ifq_meta_ram u_odd (
        .clk           (clk),
        .we            (rec_we[1]),
        .waddr         (rec_waddr[9:5]),
        .wdata         (rec_wdata[91:46]),
        .re            (odd_re),
        .raddr         (odd_row),
        .rdata         (odd_rdata),
        .ram_hold      (ram_hold),
        .bist_active   (bist_active),
        .bist_we       (bist_we),
        .bist_re       (bist_re),
        .bist_addr     (bist_addr),
        .bist_data     (bist_data),
        .bist_check    (bist_check),
        .bist_sel      (bist_sel[1]),
        .bist_mismatch (bist_mismatch[1])
    );

    // Buffer slots, tag mod 8; even slots fill from the even macro only
    genvar slot;

    generate
        for (slot = 0; slot < 8; slot = slot + 1) begin : g_slot
            localparam integer PAIR = slot / 2;
            localparam [1:0] ROW = PAIR[1:0];

            wire        load;
            wire        slot_clk;
            wire [45:0] fill;
            reg  [45:0] record;

            if (slot % 2 == 0) begin : g_even
                assign load = even_landing & (even_slot == ROW);
                assign fill = even_rdata;
            end else begin : g_odd
                assign load = odd_landing & (odd_slot == ROW);
                assign fill = odd_rdata;
            end

            ifq_clock_gate u_gate (
                .clk     (clk),
                .enable  (load),
                .test_en (cg_test_en),
                .gclk    (slot_clk)
            );

            always @(posedge slot_clk) begin
                record <= fill;
            end

            assign rec_buffer[46*slot +: 46] = record;
        end
    endgenerate

endmodule
