// Block bookkeeping: end index and next flag of every completed tag.
// The table has four banks by tag mod 4, so the up to four completions of a
// cycle, which carry consecutive tags, land in different banks, and the four
// tags from the head tag on are read as one row of each bank. A tag counts as
// done once the completion pointer has passed it.
module ifq_blocks (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         flush,

    input  wire [9:0]   tail,
    input  wire [2:0]   u_blk_count,
    input  wire [23:0]  u_blk_tag,
    input  wire [15:0]  u_blk_end,
    input  wire [3:0]   u_blk_next,

    input  wire [6:0]   head_tag,
    output wire [3:0]   blk_done,
    output wire [39:0]  blk_end,
    output wire [3:0]   blk_next
);

    reg  [6:0]  done_tag;
    wire [6:0]  done_ahead;
    wire [43:0] bank_word;
    wire [43:0] completion;

    // Completion pointer
    always @(posedge clk) begin
        if (!rst_n || flush)
            done_tag <= 7'd0;
        else
            done_tag <= done_tag + {4'd0, u_blk_count};
    end

    assign done_ahead = done_tag - head_tag;

    // End index of each completed block
    genvar slot;

    generate
        for (slot = 0; slot < 4; slot = slot + 1) begin : g_completion
            assign completion[11*slot +: 11] = {u_blk_next[slot], tail + {6'd0, u_blk_end[4*slot +: 4]}};
        end
    endgenerate

    // Table banks
    genvar bank;
    genvar port;

    generate
        for (bank = 0; bank < 4; bank = bank + 1) begin : g_bank
            localparam [1:0] INDEX = bank;

            wire [3:0]  match;
            wire        write_enable;
            wire [3:0]  write_row;
            wire [10:0] write_word;
            wire [3:0]  read_row;
            reg  [10:0] table_word [0:15];

            for (port = 0; port < 4; port = port + 1) begin : g_match
                assign match[port] = (port < u_blk_count) & (u_blk_tag[6*port +: 2] == INDEX);
            end

            // One completion at most reaches each bank
            assign write_enable = |match & ~flush;
            assign write_row = ({4{match[0]}} & u_blk_tag[5:2])
                             | ({4{match[1]}} & u_blk_tag[11:8])
                             | ({4{match[2]}} & u_blk_tag[17:14])
                             | ({4{match[3]}} & u_blk_tag[23:20]);
            assign write_word = ({11{match[0]}} & completion[10:0])
                              | ({11{match[1]}} & completion[21:11])
                              | ({11{match[2]}} & completion[32:22])
                              | ({11{match[3]}} & completion[43:33]);

            always @(posedge clk) begin
                if (write_enable)
                    table_word[write_row] <= write_word;
            end

            // Row of the head-side tag in this bank
            if (bank == 3) begin : g_top
                assign read_row = head_tag[5:2];
            end else begin : g_wrap
                assign read_row = head_tag[5:2] + {3'd0, (head_tag[1:0] > INDEX)};
            end
            assign bank_word[11*bank +: 11] = table_word[read_row];
        end
    endgenerate

    // Rotate banks into head order
    genvar ahead;

    generate
        for (ahead = 0; ahead < 4; ahead = ahead + 1) begin : g_ahead
            localparam [1:0] OFFSET = ahead;

            wire [1:0]  bank_index;
            wire [10:0] word;

            assign bank_index = head_tag[1:0] + OFFSET;
            assign word = bank_word[11*bank_index +: 11];
            assign blk_done[ahead] = (done_ahead > ahead);
            assign blk_end[10*ahead +: 10] = word[9:0];
            assign blk_next[ahead] = word[10];
        end
    endgenerate

endmodule
