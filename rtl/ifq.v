// Rosasite-IFQ top: fetch aligner and macro-op queue.
// The front finds, expands and fuses instructions and hands compacted
// entries to the back, which queues them in eight SRAM banks and presents
// them to decode under credit control. The ring, TAP and BIST engine sit
// on their own clocks and reach the core through ifq_sync crossings.
module ifq #(
    parameter WINDOW_PARCELS = 48
) (
    input  wire         clk,
    input  wire         rst_n,

    input  wire         fetch_valid,
    output wire         fetch_ready,
    input  wire [1:0]   fetch_blk_valid,
    input  wire [511:0] fetch_data,
    input  wire [7:0]   fetch_start,
    input  wire [31:0]  fetch_live,
    input  wire [1:0]   fetch_taken,
    input  wire [75:0]  fetch_pc,
    input  wire [15:0]  fetch_ckpt,

    input  wire         redirect_valid,

    output wire [7:0]   mop_valid,
    output wire [511:0] mop_entry,
    output wire [3:0]   mop_blk_valid,
    output wire [151:0] mop_blk_pc,
    output wire [31:0]  mop_blk_ckpt,
    input  wire [3:0]   credit_return,

    input  wire         ring_clk,
    input  wire         ring_rst_n,
    input  wire         ring_sin,
    input  wire         ring_shift,
    input  wire         ring_capture,
    input  wire         ring_update,
    output wire         ring_sout,

    input  wire         tap_tck,
    input  wire         tap_tms,
    input  wire         tap_tdi,
    input  wire         tap_trst_n,
    output wire         tap_tdo,

    input  wire         scan_mode,
    input  wire         scan_en,
    input  wire [15:0]  scan_in,
    output wire [15:0]  scan_out
);

    // Core reset
    wire core_rst_async_n;
    wire core_rst_n;

    ifq_reset_sync u_core_rst (
        .clk       (clk),
        .rst_in_n  (rst_n),
        .scan_mode (scan_mode),
        .rst_out_n (core_rst_async_n)
    );

    assign core_rst_n = core_rst_async_n;

    // Redirect register
    reg flush;

    always @(posedge clk) begin
        if (!core_rst_n)
            flush <= 1'b0;
        else
            flush <= redirect_valid;
    end

    // Test controls
    wire [1:0] scan_cfg;
    wire       cg_test_en;
    wire       ram_hold;

    assign cg_test_en = scan_en | (scan_mode & scan_cfg[0]);
    assign ram_hold = scan_mode & scan_cfg[1];

    // Configuration and status
    wire        core_go;
    wire [2:0]  cfg_fuse_en;
    wire [3:0]  cfg_pack_width;
    wire [6:0]  cfg_init_credits;
    wire        cfg_load_credits;
    wire [4:0]  st_insts;
    wire [3:0]  st_pairs;
    wire        st_credit_stall;
    wire        st_illegal;
    wire        st_credit_overflow;
    wire        st_empty_transfer;
    wire        fetch_ready_q;

    // Front to back
    wire [3:0]   u_count;
    wire [511:0] u_entry;
    wire [2:0]   u_blk_count;
    wire [23:0]  u_blk_tag;
    wire [15:0]  u_blk_end;
    wire [3:0]   u_blk_next;
    wire [1:0]   rec_we;
    wire [9:0]   rec_waddr;
    wire [91:0]  rec_wdata;
    wire         q_room;
    wire [2:0]   tags_freed;

    // BIST
    wire        bist_busy;
    wire        bist_active;
    wire        bist_we;
    wire        bist_re;
    wire [5:0]  bist_addr;
    wire        bist_data;
    wire        bist_check;
    wire [9:0]  bist_sel;
    wire [9:0]  bist_mismatch;
    wire        bist_start;
    wire [9:0]  bist_start_sel;
    wire        bist_done;
    wire [9:0]  bist_fail;
    wire        tap_bist_run;
    wire [9:0]  tap_bist_sel;

    // Ring crossing
    wire [13:0]  ring_cfg;
    wire         ring_cfg_toggle;
    wire         ring_rst_level;
    wire         snap_req;
    wire         snap_ack;
    wire [131:0] snapshot;

    ifq_front #(
        .WINDOW_PARCELS (WINDOW_PARCELS)
    ) u_front (
        .clk               (clk),
        .rst_n             (core_rst_n),
        .flush             (flush),
        .redirect_valid    (redirect_valid),
        .cg_test_en        (cg_test_en),
        .core_go           (core_go),
        .bist_busy         (bist_busy),
        .cfg_fuse_en       (cfg_fuse_en),
        .cfg_pack_width    (cfg_pack_width),
        .fetch_valid       (fetch_valid),
        .fetch_ready_q     (fetch_ready_q),
        .fetch_blk_valid   (fetch_blk_valid),
        .fetch_data        (fetch_data),
        .fetch_start       (fetch_start),
        .fetch_live        (fetch_live),
        .fetch_taken       (fetch_taken),
        .fetch_pc          (fetch_pc),
        .fetch_ckpt        (fetch_ckpt),
        .u_count           (u_count),
        .u_entry           (u_entry),
        .u_blk_count       (u_blk_count),
        .u_blk_tag         (u_blk_tag),
        .u_blk_end         (u_blk_end),
        .u_blk_next        (u_blk_next),
        .rec_we            (rec_we),
        .rec_waddr         (rec_waddr),
        .rec_wdata         (rec_wdata),
        .q_room            (q_room),
        .tags_freed        (tags_freed),
        .st_empty_transfer (st_empty_transfer)
    );

    // The port closes as soon as the reset asserts, ahead of any edge.
    assign fetch_ready = fetch_ready_q & core_rst_async_n;

    ifq_back u_back (
        .clk                (clk),
        .rst_n              (core_rst_n),
        .flush              (flush),
        .cg_test_en         (cg_test_en),
        .ram_hold           (ram_hold),
        .core_go            (core_go),
        .u_count            (u_count),
        .u_entry            (u_entry),
        .u_blk_count        (u_blk_count),
        .u_blk_tag          (u_blk_tag),
        .u_blk_end          (u_blk_end),
        .u_blk_next         (u_blk_next),
        .rec_we             (rec_we),
        .rec_waddr          (rec_waddr),
        .rec_wdata          (rec_wdata),
        .q_room             (q_room),
        .tags_freed         (tags_freed),
        .mop_valid          (mop_valid),
        .mop_entry          (mop_entry),
        .mop_blk_valid      (mop_blk_valid),
        .mop_blk_pc         (mop_blk_pc),
        .mop_blk_ckpt       (mop_blk_ckpt),
        .credit_return      (credit_return),
        .cfg_init_credits   (cfg_init_credits),
        .cfg_load_credits   (cfg_load_credits),
        .st_insts           (st_insts),
        .st_pairs           (st_pairs),
        .st_credit_stall    (st_credit_stall),
        .st_illegal         (st_illegal),
        .st_credit_overflow (st_credit_overflow),
        .bist_active        (bist_active),
        .bist_we            (bist_we),
        .bist_re            (bist_re),
        .bist_addr          (bist_addr),
        .bist_data          (bist_data),
        .bist_check         (bist_check),
        .bist_sel           (bist_sel),
        .bist_mismatch      (bist_mismatch)
    );

    ifq_core_cfg u_cfg (
        .clk                (clk),
        .rst_n              (core_rst_n),
        .ring_cfg           (ring_cfg),
        .ring_cfg_toggle    (ring_cfg_toggle),
        .ring_rst_level     (ring_rst_level),
        .snap_req           (snap_req),
        .snap_ack           (snap_ack),
        .snapshot           (snapshot),
        .core_go            (core_go),
        .cfg_fuse_en        (cfg_fuse_en),
        .cfg_pack_width     (cfg_pack_width),
        .cfg_init_credits   (cfg_init_credits),
        .cfg_load_credits   (cfg_load_credits),
        .fetch_ready        (fetch_ready_q),
        .st_insts           (st_insts),
        .st_pairs           (st_pairs),
        .st_credit_stall    (st_credit_stall),
        .st_illegal         (st_illegal),
        .st_credit_overflow (st_credit_overflow),
        .st_empty_transfer  (st_empty_transfer),
        .bist_done          (bist_done),
        .bist_fail          (bist_fail),
        .tap_bist_run       (tap_bist_run),
        .tap_bist_sel       (tap_bist_sel),
        .bist_start         (bist_start),
        .bist_start_sel     (bist_start_sel)
    );

    ifq_bist u_bist (
        .clk           (clk),
        .rst_n         (core_rst_n),
        .start         (bist_start),
        .start_sel     (bist_start_sel),
        .busy          (bist_busy),
        .done          (bist_done),
        .fail          (bist_fail),
        .active        (bist_active),
        .ram_we        (bist_we),
        .ram_re        (bist_re),
        .ram_addr      (bist_addr),
        .ram_data      (bist_data),
        .ram_check     (bist_check),
        .ram_sel       (bist_sel),
        .ram_mismatch  (bist_mismatch)
    );

    ifq_ring u_ring (
        .ring_clk        (ring_clk),
        .ring_rst_n      (ring_rst_n),
        .ring_sin        (ring_sin),
        .ring_shift      (ring_shift),
        .ring_capture    (ring_capture),
        .ring_update     (ring_update),
        .ring_sout       (ring_sout),
        .ring_cfg        (ring_cfg),
        .ring_cfg_toggle (ring_cfg_toggle),
        .ring_rst_level  (ring_rst_level),
        .snap_req        (snap_req),
        .snap_ack        (snap_ack),
        .snapshot        (snapshot)
    );

    ifq_tap u_tap (
        .tck         (tap_tck),
        .tms         (tap_tms),
        .tdi         (tap_tdi),
        .trst_n      (tap_trst_n),
        .tdo         (tap_tdo),
        .bist_run    (tap_bist_run),
        .bist_sel    (tap_bist_sel),
        .scan_cfg    (scan_cfg),
        .bist_busy   (bist_busy),
        .bist_done   (bist_done),
        .bist_fail   (bist_fail)
    );

    // Chains are stitched in the layout flow.
    assign scan_out = 16'b0;

endmodule
