// Configuration and status ring segment on ring_clk.
// The 146-bit shift register moves toward ring_sout. An update copies its
// configuration bits into the held configuration and toggles ring_cfg_toggle
// for the core. A capture loads the held configuration back, toggles
// snap_req, and loads the status bits once the core's acknowledge matches.
module ifq_ring (
    input  wire         ring_clk,
    input  wire         ring_rst_n,
    input  wire         ring_sin,
    input  wire         ring_shift,
    input  wire         ring_capture,
    input  wire         ring_update,
    output wire         ring_sout,
    output wire [13:0]  ring_cfg,
    output wire         ring_cfg_toggle,
    output wire         ring_rst_level,
    output wire         snap_req,
    input  wire         snap_ack,
    input  wire [131:0] snapshot
);

    // Reset configuration: every fusion kind on, pack width 8, 48 credits
    localparam [13:0] CFG_DEFAULT = {7'd48, 4'd8, 3'b111};

    reg [145:0] chain;
    reg [13:0]  cfg_q;
    reg         cfg_toggle_q;
    reg         rst_level_q;
    reg         req_q;
    reg         waiting;

    wire ack_sync;

    ifq_sync u_ack_sync (
        .clk (ring_clk),
        .d   (snap_ack),
        .q   (ack_sync)
    );

    // Control priority
    wire capturing;
    wire shifting;
    wire arrived;

    assign capturing = ring_capture & ~ring_update;
    assign shifting = ring_shift & ~ring_capture & ~ring_update;
    assign arrived = waiting & (ack_sync == req_q);

    // Held configuration
    always @(posedge ring_clk) begin
        if (!ring_rst_n) begin
            cfg_q <= CFG_DEFAULT;
            cfg_toggle_q <= 1'b0;
        end else if (ring_update) begin
            cfg_q <= chain[13:0];
            cfg_toggle_q <= ~cfg_toggle_q;
        end
    end

    // Shift register
    always @(posedge ring_clk) begin
        if (!ring_rst_n) begin
            chain <= {132'b0, CFG_DEFAULT};
        end else begin
            if (capturing)
                chain[13:0] <= cfg_q;
            else if (shifting)
                chain[13:0] <= chain[14:1];

            // A shift abandons a late snapshot, so that it never lands in
            // the middle of a scan of the daisy chain.
            if (shifting)
                chain[145:14] <= {ring_sin, chain[145:15]};
            else if (arrived)
                chain[145:14] <= snapshot;
        end
    end

    // Snapshot request
    always @(posedge ring_clk) begin
        if (!ring_rst_n) begin
            req_q <= 1'b0;
            waiting <= 1'b0;
        end else if (capturing) begin
            req_q <= ~req_q;
            waiting <= 1'b1;
        end else if (shifting || arrived) begin
            waiting <= 1'b0;
        end
    end

    // Reset level for the core
    always @(posedge ring_clk) begin
        rst_level_q <= ~ring_rst_n;
    end

    assign ring_sout = chain[0];
    assign ring_cfg = cfg_q;
    assign ring_cfg_toggle = cfg_toggle_q;
    assign ring_rst_level = rst_level_q;
    assign snap_req = req_q;

endmodule
