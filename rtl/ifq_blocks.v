// Block bookkeeping: end index and next flag of every completed tag.
// The table has four banks by tag mod 4, so the up to four completions of a
// cycle, which carry consecutive tags, land in different banks. The four tags
// from the head tag on are kept in registers, refilled from the table's next
// four tags and from this cycle's completions, so that the dequeue loop never
// waits for a table read. A tag counts as done once its completion is written.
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
    input  wire [2:0]   tags_released,
    output wire [3:0]   blk_done,
    output wire [39:0]  blk_end,
    output wire [3:0]   blk_next
);

    reg  [6:0]  done_count;
    wire [6:0]  done_sum;
    wire [5:0]  read_tag;
    wire [43:0] bank_word;
    wire [43:0] completion;
    wire [87:0] candidate;
    reg  [10:0] view [0:3];

    // Completed tags not yet released
    // The release comes late in the cycle, so it only selects a difference.
    assign done_sum = done_count + {4'd0, u_blk_count};

    always @(posedge clk) begin
        if (!rst_n || flush)
            done_count <= 7'd0;
        else begin
            case (tags_released)
                3'd1:    done_count <= done_sum - 7'd1;
                3'd2:    done_count <= done_sum - 7'd2;
                3'd3:    done_count <= done_sum - 7'd3;
                3'd4:    done_count <= done_sum - 7'd4;
                default: done_count <= done_sum;
            endcase
        end
    end

    // End index of each completed block
    genvar slot;

    generate
        for (slot = 0; slot < 4; slot = slot + 1) begin : g_completion
            assign completion[11*slot +: 11] = {u_blk_next[slot], tail + {6'd0, u_blk_end[4*slot +: 4]}};
        end
    endgenerate

    // Table banks
    // They are read for the four tags behind the registered ones.
    assign read_tag = head_tag[5:0] + 6'd4;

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

            if (bank == 3) begin : g_top
                assign read_row = read_tag[5:2];
            end else begin : g_wrap
                assign read_row = read_tag[5:2] + {3'd0, (read_tag[1:0] > INDEX)};
            end
            assign bank_word[11*bank +: 11] = table_word[read_row];
        end
    endgenerate

    // Eight tags from the head tag
    // A completion of this cycle is not in the table or the registers yet,
    // so it is taken from the write port directly.
    genvar ahead;

    generate
        for (ahead = 0; ahead < 8; ahead = ahead + 1) begin : g_candidate
            localparam [5:0] OFFSET = ahead;

            wire [5:0]  tag;
            wire [3:0]  hit;
            wire [10:0] stored;
            wire [10:0] written;

            assign tag = head_tag[5:0] + OFFSET;

            for (port = 0; port < 4; port = port + 1) begin : g_hit
                assign hit[port] = (port < u_blk_count) & (u_blk_tag[6*port +: 6] == tag);
            end

            if (ahead < 4) begin : g_held
                assign stored = view[ahead];
            end else begin : g_table
                wire [1:0] bank_index;

                assign bank_index = head_tag[1:0] + OFFSET[1:0];
                assign stored = bank_word[11*bank_index +: 11];
            end

            assign written = ({11{hit[0]}} & completion[10:0])
                           | ({11{hit[1]}} & completion[21:11])
                           | ({11{hit[2]}} & completion[32:22])
                           | ({11{hit[3]}} & completion[43:33]);
            assign candidate[11*ahead +: 11] = (|hit) ? written : stored;
        end
    endgenerate

    // Head-side registers, moved on by the tags released
    integer position;

    always @(posedge clk) begin
        for (position = 0; position < 4; position = position + 1) begin
            case (tags_released)
                3'd1:    view[position] <= candidate[11*(position+1) +: 11];
                3'd2:    view[position] <= candidate[11*(position+2) +: 11];
                3'd3:    view[position] <= candidate[11*(position+3) +: 11];
                3'd4:    view[position] <= candidate[11*(position+4) +: 11];
                default: view[position] <= candidate[11*position +: 11];
            endcase
        end
    end

    generate
        for (ahead = 0; ahead < 4; ahead = ahead + 1) begin : g_ahead
            assign blk_done[ahead] = (done_count > ahead);
            assign blk_end[10*ahead +: 10] = view[ahead][9:0];
            assign blk_next[ahead] = view[ahead][10];
        end
    endgenerate

endmodule
