// Read crossbar and decode output registers (R).
// Bank data is rotated onto lanes by the head position of the group, and each
// record slot takes the buffered record of the counted tag with that tag mod 4.
// Lanes and slots that are not valid load zero, so every output register reads
// zero when not valid. Register groups are clock gated and load only when the
// new or the old value is valid.
module ifq_output (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         flush,
    input  wire         cg_test_en,

    input  wire [511:0] bank_data,
    input  wire [367:0] rec_buffer,
    input  wire [3:0]   group_count,
    input  wire [2:0]   group_head,
    input  wire [2:0]   group_tag,
    input  wire [2:0]   group_tags,
    input  wire         group_stall,

    output reg  [7:0]   mop_valid,
    output wire [511:0] mop_entry,
    output reg  [3:0]   mop_blk_valid,
    output wire [151:0] mop_blk_pc,
    output wire [31:0]  mop_blk_ckpt,

    output wire [4:0]   st_insts,
    output wire [3:0]   st_pairs,
    output reg          st_credit_stall,
    output wire         st_illegal
);

    wire       accept;
    wire [7:0] lane_valid;
    wire [3:0] slot_valid;
    wire [7:0] fused;
    wire [7:0] illegal;

    assign accept = rst_n & ~flush;

    // Lanes
    genvar lane;

    generate
        for (lane = 0; lane < 8; lane = lane + 1) begin : g_lane
            localparam [2:0] INDEX = lane;

            wire [2:0]  bank;
            wire        load;
            wire        lane_clk;
            reg  [63:0] entry;

            assign bank = group_head + INDEX;
            assign lane_valid[lane] = accept & (lane < group_count);
            assign load = lane_valid[lane] | mop_valid[lane] | ~rst_n;

            ifq_clock_gate u_gate (
                .clk     (clk),
                .enable  (load),
                .test_en (cg_test_en),
                .gclk    (lane_clk)
            );

            always @(posedge lane_clk) begin
                entry <= bank_data[64*bank +: 64] & {64{lane_valid[lane]}};
            end

            assign mop_entry[64*lane +: 64] = entry;
            assign fused[lane] = |entry[57:56];
            assign illegal[lane] = entry[59];
        end
    endgenerate

    // Record slots
    genvar slot;

    generate
        for (slot = 0; slot < 4; slot = slot + 1) begin : g_slot
            localparam [1:0] INDEX = slot;

            wire [1:0]  offset;
            wire [2:0]  tag;
            wire        load;
            wire        slot_clk;
            reg  [45:0] record;

            assign offset = INDEX - group_tag[1:0];
            assign tag = group_tag + {1'b0, offset};
            assign slot_valid[slot] = accept & ({1'b0, offset} < group_tags);
            assign load = slot_valid[slot] | mop_blk_valid[slot] | ~rst_n;

            ifq_clock_gate u_gate (
                .clk     (clk),
                .enable  (load),
                .test_en (cg_test_en),
                .gclk    (slot_clk)
            );

            always @(posedge slot_clk) begin
                record <= rec_buffer[46*tag +: 46] & {46{slot_valid[slot]}};
            end

            assign mop_blk_pc[38*slot +: 38] = record[37:0];
            assign mop_blk_ckpt[8*slot +: 8] = record[45:38];
        end
    endgenerate

    // Valid bits
    always @(posedge clk) begin
        if (!accept) begin
            mop_valid <= 8'd0;
            mop_blk_valid <= 4'd0;
            st_credit_stall <= 1'b0;
        end else begin
            mop_valid <= lane_valid;
            mop_blk_valid <= slot_valid;
            st_credit_stall <= group_stall;
        end
    end

    // Status of the presented group
    assign st_pairs = {3'd0, fused[0]} + {3'd0, fused[1]} + {3'd0, fused[2]} + {3'd0, fused[3]}
                    + {3'd0, fused[4]} + {3'd0, fused[5]} + {3'd0, fused[6]} + {3'd0, fused[7]};
    assign st_insts = {1'b0, st_pairs}
                    + {4'd0, mop_valid[0]} + {4'd0, mop_valid[1]} + {4'd0, mop_valid[2]} + {4'd0, mop_valid[3]}
                    + {4'd0, mop_valid[4]} + {4'd0, mop_valid[5]} + {4'd0, mop_valid[6]} + {4'd0, mop_valid[7]};
    assign st_illegal = |illegal;

endmodule
