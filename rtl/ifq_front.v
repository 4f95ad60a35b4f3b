// Front half of the datapath: input stage, alignment window, head-pointer
// loop, pack and expand, pair merge and compaction (stages F to U).
module ifq_front #(
    parameter WINDOW_PARCELS = 48
) (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         flush,
    input  wire         redirect_valid,
    input  wire         cg_test_en,
    input  wire         core_go,
    input  wire         bist_busy,
    input  wire [2:0]   cfg_fuse_en,
    input  wire [3:0]   cfg_pack_width,

    input  wire         fetch_valid,
    output wire         fetch_ready_q,
    input  wire [1:0]   fetch_blk_valid,
    input  wire [511:0] fetch_data,
    input  wire [7:0]   fetch_start,
    input  wire [31:0]  fetch_live,
    input  wire [1:0]   fetch_taken,
    input  wire [75:0]  fetch_pc,
    input  wire [15:0]  fetch_ckpt,

    output wire [3:0]   u_count,
    output wire [511:0] u_entry,
    output wire [2:0]   u_blk_count,
    output wire [23:0]  u_blk_tag,
    output wire [15:0]  u_blk_end,
    output wire [3:0]   u_blk_next,
    output wire [1:0]   rec_we,
    output wire [9:0]   rec_waddr,
    output wire [91:0]  rec_wdata,
    input  wire         q_room,
    input  wire [2:0]   tags_freed,

    output wire         st_empty_transfer
);

    wire accept;

    assign accept = fetch_valid & fetch_ready_q & rst_n;

    // F
    wire [895:0] stage;
    wire [5:0]   stage_count;
    wire [5:0]   stage_bound;
    wire         tags_ok;

    ifq_input u_input (
        .clk               (clk),
        .rst_n             (rst_n),
        .flush             (flush),
        .cg_test_en        (cg_test_en),
        .accept            (accept),
        .fetch_blk_valid   (fetch_blk_valid),
        .fetch_data        (fetch_data),
        .fetch_start       (fetch_start),
        .fetch_live        (fetch_live),
        .fetch_taken       (fetch_taken),
        .fetch_pc          (fetch_pc),
        .fetch_ckpt        (fetch_ckpt),
        .tags_freed        (tags_freed),
        .stage             (stage),
        .stage_count       (stage_count),
        .stage_bound       (stage_bound),
        .tags_ok           (tags_ok),
        .rec_we            (rec_we),
        .rec_waddr         (rec_waddr),
        .rec_wdata         (rec_wdata),
        .st_empty_transfer (st_empty_transfer)
    );

    // W
    wire [531:0] view;
    wire [189:0] jumps;
    wire [18:0]  consume;

    ifq_window #(
        .WINDOW_PARCELS (WINDOW_PARCELS)
    ) u_window (
        .clk            (clk),
        .rst_n          (rst_n),
        .flush          (flush),
        .stage          (stage),
        .accept         (accept),
        .stage_count    (stage_count),
        .stage_bound    (stage_bound),
        .consume        (consume),
        .tags_ok        (tags_ok),
        .core_go        (core_go),
        .bist_busy      (bist_busy),
        .redirect_valid (redirect_valid),
        .view           (view),
        .jumps          (jumps),
        .fetch_ready_q  (fetch_ready_q)
    );

    wire [359:0] head;
    wire [43:0]  lane_start;
    wire [7:0]   lane_valid;
    wire [7:0]   lane_pair;
    wire [8:0]   lane_wide;
    wire [7:0]   lane_alone;
    wire [7:0]   lane_next;
    wire [8:0]   lane_taken;
    wire [8:0]   lane_last_first;
    wire [8:0]   lane_last_second;
    wire [15:0]  lane_kind;
    wire [23:0]  lane_blocks;
    wire [5:0]   base_tag;

    ifq_count u_loop (
        .clk              (clk),
        .rst_n            (rst_n),
        .flush            (flush),
        .cg_test_en       (cg_test_en),
        .view             (view),
        .jumps            (jumps),
        .cfg_fuse_en      (cfg_fuse_en),
        .cfg_pack_width   (cfg_pack_width),
        .q_room           (q_room),
        .bist_busy        (bist_busy),
        .consume          (consume),
        .head             (head),
        .lane_start       (lane_start),
        .lane_valid       (lane_valid),
        .lane_pair        (lane_pair),
        .lane_wide        (lane_wide),
        .lane_alone       (lane_alone),
        .lane_next        (lane_next),
        .lane_taken       (lane_taken),
        .lane_last_first  (lane_last_first),
        .lane_last_second (lane_last_second),
        .lane_kind        (lane_kind),
        .lane_blocks      (lane_blocks),
        .base_tag         (base_tag)
    );

    // P
    wire [287:0] lane_inst;
    wire [7:0]   lane_illegal;
    wire [31:0]  lane_offset;

    ifq_pack u_pack (
        .head         (head),
        .lane_start   (lane_start),
        .lane_wide    (lane_wide),
        .lane_alone   (lane_alone),
        .lane_inst    (lane_inst),
        .lane_illegal (lane_illegal),
        .lane_offset  (lane_offset)
    );

    ifq_merge u_merge (
        .clk              (clk),
        .rst_n            (rst_n),
        .flush            (flush),
        .cg_test_en       (cg_test_en),
        .lane_inst        (lane_inst),
        .lane_illegal     (lane_illegal),
        .lane_offset      (lane_offset),
        .lane_valid       (lane_valid),
        .lane_pair        (lane_pair),
        .lane_wide        (lane_wide),
        .lane_next        (lane_next),
        .lane_taken       (lane_taken),
        .lane_last_first  (lane_last_first),
        .lane_last_second (lane_last_second),
        .lane_kind        (lane_kind),
        .lane_blocks      (lane_blocks),
        .base_tag         (base_tag),
        .u_count          (u_count),
        .u_entry          (u_entry),
        .u_blk_count      (u_blk_count),
        .u_blk_tag        (u_blk_tag),
        .u_blk_end        (u_blk_end),
        .u_blk_next       (u_blk_next)
    );

endmodule
