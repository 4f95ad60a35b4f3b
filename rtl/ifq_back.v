// Back half of the datapath: queue, block bookkeeping, dequeue, records, output
module ifq_back (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         flush,
    input  wire         cg_test_en,
    input  wire         ram_hold,
    input  wire         core_go,

    input  wire [3:0]   u_count,
    input  wire [511:0] u_entry,
    input  wire [2:0]   u_blk_count,
    input  wire [23:0]  u_blk_tag,
    input  wire [15:0]  u_blk_end,
    input  wire [3:0]   u_blk_next,
    input  wire [1:0]   rec_we,
    input  wire [9:0]   rec_waddr,
    input  wire [91:0]  rec_wdata,
    output wire         q_room,
    output wire [2:0]   tags_freed,

    output wire [7:0]   mop_valid,
    output wire [511:0] mop_entry,
    output wire [3:0]   mop_blk_valid,
    output wire [151:0] mop_blk_pc,
    output wire [31:0]  mop_blk_ckpt,
    input  wire [3:0]   credit_return,

    input  wire [6:0]   cfg_init_credits,
    input  wire         cfg_load_credits,
    output wire [4:0]   st_insts,
    output wire [3:0]   st_pairs,
    output wire         st_credit_stall,
    output wire         st_illegal,
    output wire         st_credit_overflow,

    input  wire         bist_active,
    input  wire         bist_we,
    input  wire         bist_re,
    input  wire [5:0]   bist_addr,
    input  wire         bist_data,
    input  wire         bist_check,
    input  wire [9:0]   bist_sel,
    output wire [9:0]   bist_mismatch
);

    wire [9:0]   head;
    wire [6:0]   head_tag;
    wire [9:0]   tail;
    wire [9:0]   occupancy;
    wire [3:0]   take_count;
    wire [2:0]   tags_released;
    wire [3:0]   credit_limit;
    wire [511:0] bank_data;
    wire [3:0]   blk_done;
    wire [39:0]  blk_end;
    wire [3:0]   blk_next;
    wire [3:0]   rec_ready;
    wire [367:0] rec_buffer;
    wire [3:0]   group_count;
    wire [2:0]   group_head;
    wire [2:0]   group_tag;
    wire [2:0]   group_tags;
    wire         group_stall;

    ifq_queue u_queue (
        .clk           (clk),
        .rst_n         (rst_n),
        .flush         (flush),
        .ram_hold      (ram_hold),
        .u_count       (u_count),
        .u_entry       (u_entry),
        .head          (head),
        .read_enable   (core_go & ~bist_active),
        .tail          (tail),
        .occupancy     (occupancy),
        .q_room        (q_room),
        .bank_data     (bank_data),
        .bist_active   (bist_active),
        .bist_we       (bist_we),
        .bist_re       (bist_re),
        .bist_addr     (bist_addr),
        .bist_data     (bist_data),
        .bist_check    (bist_check),
        .bist_sel      (bist_sel[7:0]),
        .bist_mismatch (bist_mismatch[7:0])
    );

    ifq_blocks u_blocks (
        .clk           (clk),
        .rst_n         (rst_n),
        .flush         (flush),
        .tail          (tail),
        .u_blk_count   (u_blk_count),
        .u_blk_tag     (u_blk_tag),
        .u_blk_end     (u_blk_end),
        .u_blk_next    (u_blk_next),
        .head_tag      (head_tag),
        .tags_released (tags_released),
        .blk_done      (blk_done),
        .blk_end       (blk_end),
        .blk_next      (blk_next)
    );

    ifq_records u_records (
        .clk           (clk),
        .rst_n         (rst_n),
        .flush         (flush),
        .cg_test_en    (cg_test_en),
        .ram_hold      (ram_hold),
        .read_enable   (~bist_active),
        .rec_we        (rec_we),
        .rec_waddr     (rec_waddr),
        .rec_wdata     (rec_wdata),
        .tags_released (tags_released),
        .rec_ready     (rec_ready),
        .rec_buffer    (rec_buffer),
        .bist_active   (bist_active),
        .bist_we       (bist_we),
        .bist_re       (bist_re),
        .bist_addr     (bist_addr),
        .bist_data     (bist_data),
        .bist_check    (bist_check),
        .bist_sel      (bist_sel[9:8]),
        .bist_mismatch (bist_mismatch[9:8])
    );

    ifq_credits u_credits (
        .clk                (clk),
        .rst_n              (rst_n),
        .flush              (flush),
        .credit_return      (credit_return),
        .cfg_init_credits   (cfg_init_credits),
        .cfg_load_credits   (cfg_load_credits),
        .take_count         (take_count),
        .refund             (group_count),
        .credit_limit       (credit_limit),
        .st_credit_overflow (st_credit_overflow)
    );

    ifq_dequeue u_dequeue (
        .clk           (clk),
        .rst_n         (rst_n),
        .flush         (flush),
        .core_go       (core_go),
        .bist_active   (bist_active),
        .occupancy     (occupancy),
        .credit_limit  (credit_limit),
        .blk_done      (blk_done),
        .blk_end       (blk_end),
        .blk_next      (blk_next),
        .rec_ready     (rec_ready),
        .head          (head),
        .head_tag      (head_tag),
        .take_count    (take_count),
        .tags_released (tags_released),
        .tags_freed    (tags_freed),
        .group_count   (group_count),
        .group_head    (group_head),
        .group_tag     (group_tag),
        .group_tags    (group_tags),
        .group_stall   (group_stall)
    );

    ifq_output u_output (
        .clk             (clk),
        .rst_n           (rst_n),
        .flush           (flush),
        .cg_test_en      (cg_test_en),
        .bank_data       (bank_data),
        .rec_buffer      (rec_buffer),
        .group_count     (group_count),
        .group_head      (group_head),
        .group_tag       (group_tag),
        .group_tags      (group_tags),
        .group_stall     (group_stall),
        .mop_valid       (mop_valid),
        .mop_entry       (mop_entry),
        .mop_blk_valid   (mop_blk_valid),
        .mop_blk_pc      (mop_blk_pc),
        .mop_blk_ckpt    (mop_blk_ckpt),
        .st_insts        (st_insts),
        .st_pairs        (st_pairs),
        .st_credit_stall (st_credit_stall),
        .st_illegal      (st_illegal)
    );

endmodule
