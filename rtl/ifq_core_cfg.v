// Core side of the ring and of the BIST control.
// After a core reset we load the ring's held configuration and the credit
// count, then raise core_go. Later loads follow the ring's update toggle and
// the start of a ring reset. The status counters run here and are copied into
// a held snapshot for the ring on request.
module ifq_core_cfg (
    input  wire         clk,
    input  wire         rst_n,
    input  wire [13:0]  ring_cfg,
    input  wire         ring_cfg_toggle,
    input  wire         ring_rst_level,
    input  wire         snap_req,
    output wire         snap_ack,
    output wire [131:0] snapshot,
    output wire         core_go,
    output wire [2:0]   cfg_fuse_en,
    output wire [3:0]   cfg_pack_width,
    output wire [6:0]   cfg_init_credits,
    output wire         cfg_load_credits,
    input  wire         fetch_ready,
    input  wire [4:0]   st_insts,
    input  wire [3:0]   st_pairs,
    input  wire         st_credit_stall,
    input  wire         st_illegal,
    input  wire         st_credit_overflow,
    input  wire         st_empty_transfer,
    input  wire         bist_done,
    input  wire [9:0]   bist_fail,
    input  wire         tap_bist_run,
    input  wire [9:0]   tap_bist_sel,
    output wire         bist_start,
    output wire [9:0]   bist_start_sel
);

    // Crossings
    wire toggle_sync;
    wire ring_rst_sync;
    wire req_sync;
    wire run_sync;

    ifq_sync #(
        .WIDTH (4)
    ) u_sync (
        .clk (clk),
        .d   ({tap_bist_run, snap_req, ring_rst_level, ring_cfg_toggle}),
        .q   ({run_sync, req_sync, ring_rst_sync, toggle_sync})
    );

    // Start-up sequence
    reg [1:0] init_count;
    reg       go_q;
    reg       load_credits_q;

    always @(posedge clk) begin
        if (!rst_n) begin
            init_count <= 2'd0;
            go_q <= 1'b0;
            load_credits_q <= 1'b0;
        end else begin
            if (!go_q)
                init_count <= init_count + 2'd1;
            if (init_count == 2'd2)
                go_q <= 1'b1;
            load_credits_q <= (init_count == 2'd1);
        end
    end

    // Configuration load
    // We load on the rising edge of the ring's reset level rather than for
    // as long as it is high, because the ring may update in its first cycle
    // after reset while the level is still seen high here.
    reg        last_toggle;
    reg        ring_rst_seen;
    reg [13:0] cfg_q;

    wire init_load;
    wire cfg_change;

    assign init_load = (init_count == 2'd1);
    assign cfg_change = init_count[1] & ((toggle_sync != last_toggle) | (ring_rst_sync & ~ring_rst_seen));

    always @(posedge clk) begin
        ring_rst_seen <= ring_rst_sync;
    end

    always @(posedge clk) begin
        if (init_load || cfg_change)
            last_toggle <= toggle_sync;
    end

    always @(posedge clk) begin
        if (!rst_n)
            cfg_q <= {7'd48, 4'd8, 3'b111};
        else if (init_load || cfg_change)
            cfg_q <= ring_cfg;
    end

    // Status counters
    reg [31:0] insts;
    reg [31:0] pairs;
    reg [31:0] credit_stalls;
    reg [31:0] window_stalls;
    reg        credit_overflow;
    reg        illegal_seen;
    reg        bist_fail_seen;
    reg        empty_transfer;

    always @(posedge clk) begin
        if (!rst_n) begin
            insts <= 32'd0;
            pairs <= 32'd0;
            credit_stalls <= 32'd0;
            window_stalls <= 32'd0;
            credit_overflow <= 1'b0;
            illegal_seen <= 1'b0;
            bist_fail_seen <= 1'b0;
            empty_transfer <= 1'b0;
        end else begin
            insts <= insts + {27'd0, st_insts};
            pairs <= pairs + {28'd0, st_pairs};
            credit_stalls <= credit_stalls + {31'd0, st_credit_stall};
            window_stalls <= window_stalls + {31'd0, go_q & ~fetch_ready};
            credit_overflow <= credit_overflow | st_credit_overflow;
            illegal_seen <= illegal_seen | st_illegal;
            bist_fail_seen <= bist_fail_seen | (bist_done & (|bist_fail));
            empty_transfer <= empty_transfer | st_empty_transfer;
        end
    end

    // Snapshot
    // The acknowledge toggle holds through a core reset, so that a request
    // made during the reset is answered after it and never with a stale
    // snapshot. The ring's reset sets it to the ring's reset parity instead.
    reg         ack_q;
    reg [131:0] snapshot_q;

    wire snap_take;

    assign snap_take = rst_n & ~ring_rst_sync & (req_sync != ack_q);

    always @(posedge clk) begin
        if (ring_rst_sync)
            ack_q <= 1'b0;
        else if (snap_take)
            ack_q <= req_sync;
    end

    always @(posedge clk) begin
        if (snap_take)
            snapshot_q <= {empty_transfer, bist_fail_seen, illegal_seen, credit_overflow, window_stalls, credit_stalls, pairs, insts};
    end

    // BIST start
    // The run level is followed in every cycle, in reset too, so that a core
    // reset alone never looks like a rising edge.
    reg run_seen;
    reg start_q;

    always @(posedge clk) begin
        run_seen <= run_sync;
    end

    always @(posedge clk) begin
        if (!rst_n)
            start_q <= 1'b0;
        else
            start_q <= go_q & run_sync & ~run_seen;
    end

    assign snap_ack = ack_q;
    assign snapshot = snapshot_q;
    assign core_go = go_q;
    assign cfg_fuse_en = cfg_q[2:0];
    assign cfg_pack_width = cfg_q[6:3];
    assign cfg_init_credits = cfg_q[13:7];
    assign cfg_load_credits = load_credits_q;
    assign bist_start = start_q;
    assign bist_start_sel = tap_bist_sel;

endmodule
