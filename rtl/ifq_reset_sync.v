// Reset synchronizer: asynchronous assertion, two-stage release
module ifq_reset_sync (
    input  wire clk,
    input  wire rst_in_n,
    input  wire scan_mode,
    output wire rst_out_n
);

    reg stage1;
    reg stage2;

    always @(posedge clk or negedge rst_in_n) begin
        if (!rst_in_n) begin
            stage1 <= 1'b0;
            stage2 <= 1'b0;
        end else begin
            stage1 <= 1'b1;
            stage2 <= stage1;
        end
    end

    // The tester drives the reset directly in scan mode. Written as an OR
    // rather than a mux so that, with scan_mode held low, no path from
    // rst_in_n reaches the core flops around the synchronizer; stage2 is
    // already low whenever rst_in_n is low.
    assign rst_out_n = stage2 | (scan_mode & rst_in_n);

endmodule
