// Four-state check that no control output of ifq is unknown once its reset has acted
`timescale 1ns/1ps
module ifq_xcheck_tb;

    // Clocks
    reg clk = 1'b0;
    reg ring_clk = 1'b0;
    reg tap_tck = 1'b0;

    always #0.625 clk = ~clk;

    initial begin
        #0.3;
        forever #5 ring_clk = ~ring_clk;
    end

    initial begin
        #1.1;
        forever #20 tap_tck = ~tap_tck;
    end

    // Ports
    reg          rst_n = 1'b1;
    reg          fetch_valid = 1'b0;
    reg  [1:0]   fetch_blk_valid = 2'b0;
    reg  [511:0] fetch_data = 512'b0;
    reg  [7:0]   fetch_start = 8'b0;
    reg  [31:0]  fetch_live = 32'b0;
    reg  [1:0]   fetch_taken = 2'b0;
    reg  [75:0]  fetch_pc = 76'b0;
    reg  [15:0]  fetch_ckpt = 16'b0;
    reg          redirect_valid = 1'b0;
    reg  [3:0]   credit_return = 4'b0;
    reg          ring_rst_n = 1'b1;
    reg          ring_sin = 1'b0;
    reg          ring_shift = 1'b0;
    reg          ring_capture = 1'b0;
    reg          ring_update = 1'b0;
    reg          tap_tms = 1'b1;
    reg          tap_tdi = 1'b0;
    reg          tap_trst_n = 1'b1;
    reg          scan_mode = 1'b0;
    reg          scan_en = 1'b0;
    reg  [15:0]  scan_in = 16'b0;

    wire         fetch_ready;
    wire [7:0]   mop_valid;
    wire [511:0] mop_entry;
    wire [3:0]   mop_blk_valid;
    wire [151:0] mop_blk_pc;
    wire [31:0]  mop_blk_ckpt;
    wire         ring_sout;
    wire         tap_tdo;
    wire [15:0]  scan_out;

    ifq dut (
        .clk             (clk),
        .rst_n           (rst_n),
        .fetch_valid     (fetch_valid),
        .fetch_ready     (fetch_ready),
        .fetch_blk_valid (fetch_blk_valid),
        .fetch_data      (fetch_data),
        .fetch_start     (fetch_start),
        .fetch_live      (fetch_live),
        .fetch_taken     (fetch_taken),
        .fetch_pc        (fetch_pc),
        .fetch_ckpt      (fetch_ckpt),
        .redirect_valid  (redirect_valid),
        .mop_valid       (mop_valid),
        .mop_entry       (mop_entry),
        .mop_blk_valid   (mop_blk_valid),
        .mop_blk_pc      (mop_blk_pc),
        .mop_blk_ckpt    (mop_blk_ckpt),
        .credit_return   (credit_return),
        .ring_clk        (ring_clk),
        .ring_rst_n      (ring_rst_n),
        .ring_sin        (ring_sin),
        .ring_shift      (ring_shift),
        .ring_capture    (ring_capture),
        .ring_update     (ring_update),
        .ring_sout       (ring_sout),
        .tap_tck         (tap_tck),
        .tap_tms         (tap_tms),
        .tap_tdi         (tap_tdi),
        .tap_trst_n      (tap_trst_n),
        .tap_tdo         (tap_tdo),
        .scan_mode       (scan_mode),
        .scan_en         (scan_en),
        .scan_in         (scan_in),
        .scan_out        (scan_out)
    );

    // When each output must be known
    // Core outputs from the first clk edge in reset, ring_sout from the
    // first ring_clk edge in reset and tap_tdo from the assertion of
    // tap_trst_n. The chain ends are ring flops, but one of them may be the
    // acknowledge synchronizer, which the ring reset clears through the
    // core, so scan_out waits for four ring_clk edges in reset.
    reg     core_armed = 1'b0;
    reg     ring_armed = 1'b0;
    reg     chain_armed = 1'b0;
    reg     tap_armed = 1'b0;
    integer ring_reset_edges = 0;

    always @(posedge clk) begin
        if (rst_n === 1'b0)
            core_armed <= 1'b1;
    end

    always @(posedge ring_clk) begin
        if (ring_rst_n === 1'b0) begin
            ring_armed <= 1'b1;
            ring_reset_edges = ring_reset_edges + 1;
            if (ring_reset_edges >= 4)
                chain_armed <= 1'b1;
        end else begin
            ring_reset_edges = 0;
        end
    end

    // Checks
    integer unknown_fetch_ready = 0;
    integer unknown_mop_valid = 0;
    integer unknown_mop_blk_valid = 0;
    integer unknown_ring_sout = 0;
    integer unknown_tap_tdo = 0;
    integer unknown_scan_out = 0;
    integer core_checks = 0;
    integer ring_checks = 0;
    integer chain_checks = 0;
    integer tap_checks = 0;
    integer reports = 0;

    task report_unknown(input [8*16-1:0] name, input [15:0] value);
        begin
            reports = reports + 1;
            if (reports <= 20)
                $display("%.3f ns: %0s is %b", $realtime, name, value);
        end
    endtask

    always @(negedge tap_trst_n) begin
        tap_armed <= 1'b1;
    end

    always @(negedge clk) begin
        if (core_armed) begin
            core_checks = core_checks + 1;
            if (^fetch_ready === 1'bx) begin
                unknown_fetch_ready = unknown_fetch_ready + 1;
                report_unknown("fetch_ready", fetch_ready);
            end
            if (^mop_valid === 1'bx) begin
                unknown_mop_valid = unknown_mop_valid + 1;
                report_unknown("mop_valid", mop_valid);
            end
            if (^mop_blk_valid === 1'bx) begin
                unknown_mop_blk_valid = unknown_mop_blk_valid + 1;
                report_unknown("mop_blk_valid", mop_blk_valid);
            end
        end
    end

    always @(negedge ring_clk) begin
        if (ring_armed) begin
            ring_checks = ring_checks + 1;
            if (^ring_sout === 1'bx) begin
                unknown_ring_sout = unknown_ring_sout + 1;
                report_unknown("ring_sout", ring_sout);
            end
        end
        if (chain_armed && scan_en === 1'b0) begin
            chain_checks = chain_checks + 1;
            if (^scan_out === 1'bx) begin
                unknown_scan_out = unknown_scan_out + 1;
                report_unknown("scan_out", scan_out);
            end
        end
    end

    always @(posedge tap_tck) begin
        if (tap_armed) begin
            tap_checks = tap_checks + 1;
            if (^tap_tdo === 1'bx) begin
                unknown_tap_tdo = unknown_tap_tdo + 1;
                report_unknown("tap_tdo", tap_tdo);
            end
        end
    end

    // Fetch and decode traffic
    // Transfers with random contents and no taken branch, a redirect now
    // and then, and decode returning every entry in the next cycle.
    integer seed = 7;
    integer word;
    integer lane;
    reg     traffic = 1'b0;
    reg [3:0] presented;
    reg     offer;
    integer transfers = 0;
    integer entries = 0;

    always @(negedge clk) begin
        presented = 4'd0;
        for (lane = 0; lane < 8; lane = lane + 1)
            presented = presented + (mop_valid[lane] === 1'b1);
        credit_return <= presented;
        entries = entries + presented;
        if (traffic) begin
            offer = ($random(seed) & 3) != 0;
            if (offer && fetch_ready === 1'b1)
                transfers = transfers + 1;
            fetch_valid <= offer;
            fetch_blk_valid <= ($random(seed) & 1) ? 2'b11 : 2'b01;
            fetch_start <= $random(seed);
            fetch_live <= $random(seed) | 32'h8000_8000;
            fetch_pc <= {$random(seed), $random(seed), $random(seed)};
            fetch_ckpt <= $random(seed);
            for (word = 0; word < 16; word = word + 1)
                fetch_data[32*word +: 32] <= $random(seed);
            redirect_valid <= ($random(seed) & 63) == 0;
        end
    end

    // Ring traffic
    // A status capture every 400 ring cycles, shifted out in full.
    integer ring_cycle = 0;

    always @(negedge ring_clk) begin
        ring_cycle = ring_cycle + 1;
        ring_sin <= $random(seed);
        ring_capture <= traffic && ring_cycle % 400 == 50;
        ring_shift <= traffic && ring_cycle % 400 > 60 && ring_cycle % 400 <= 206;
    end

    // TAP traffic
    always @(negedge tap_tck) begin
        if (traffic) begin
            tap_tms <= $random(seed);
            tap_tdi <= $random(seed);
        end
    end

    // Resets
    task run_cycles(input integer count);
        begin
            repeat (count) @(negedge clk);
        end
    endtask

    initial begin
        // All three together from the unknown start. Each is asserted as an
        // edge, since a level that holds from time zero wakes no
        // asynchronous reset.
        #0.1;
        rst_n = 1'b0;
        ring_rst_n = 1'b0;
        tap_trst_n = 1'b0;
        repeat (6) @(negedge ring_clk);
        ring_rst_n = 1'b1;
        @(negedge tap_tck);
        tap_trst_n = 1'b1;
        run_cycles(16);
        rst_n = 1'b1;
        traffic = 1'b1;
        run_cycles(3000);

        // Core reset alone, in mid-traffic
        rst_n = 1'b0;
        run_cycles(6);
        rst_n = 1'b1;
        run_cycles(1000);

        // Ring reset alone
        @(negedge ring_clk);
        ring_rst_n = 1'b0;
        repeat (4) @(negedge ring_clk);
        ring_rst_n = 1'b1;
        run_cycles(1000);

        // TAP reset alone
        @(negedge tap_tck);
        tap_trst_n = 1'b0;
        @(negedge tap_tck);
        tap_trst_n = 1'b1;
        run_cycles(1000);

        $display("traffic: %0d transfers accepted, %0d entries presented", transfers, entries);
        $display("output          checks  unknown");
        $display("fetch_ready     %6d  %7d", core_checks, unknown_fetch_ready);
        $display("mop_valid       %6d  %7d", core_checks, unknown_mop_valid);
        $display("mop_blk_valid   %6d  %7d", core_checks, unknown_mop_blk_valid);
        $display("ring_sout       %6d  %7d", ring_checks, unknown_ring_sout);
        $display("tap_tdo         %6d  %7d", tap_checks, unknown_tap_tdo);
        $display("scan_out        %6d  %7d", chain_checks, unknown_scan_out);
        if (!core_checks || !ring_checks || !chain_checks || !tap_checks)
            $error("four-state check: an output was never checked");
        else if (reports)
            $error("four-state check: %0d unknown control outputs after reset", reports);
        else
            $display("four-state check: no control output unknown after reset");
        $finish;
    end

endmodule
