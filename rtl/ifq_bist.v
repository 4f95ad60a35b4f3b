// March C- engine for the ten macros.
// A start takes the macro select and walks the six march elements over rows
// 0 to 63, one read or one write a cycle, on every selected macro at once.
// Each wrapper checks its own read data and reports a mismatch two cycles
// after the read, which sets that macro's fail bit. Done rises one cycle
// after the last mismatch can have landed, so the fail bits are final by then.
module ifq_bist (
    input  wire       clk,
    input  wire       rst_n,
    input  wire       start,
    input  wire [9:0] start_sel,
    output wire       busy,
    output wire       done,
    output wire [9:0] fail,
    output wire       active,
    output wire       ram_we,
    output wire       ram_re,
    output wire [5:0] ram_addr,
    output wire       ram_data,
    output wire       ram_check,
    output wire [9:0] ram_sel,
    input  wire [9:0] ram_mismatch
);

    reg       busy_q;
    reg       running;
    reg       done_q;
    reg [9:0] fail_q;
    reg [2:0] element;
    reg [5:0] step;
    reg       second;
    reg [1:0] drain;
    reg [9:0] sel_q;
    reg       we_q;
    reg       re_q;
    reg [5:0] addr_q;
    reg       data_q;
    reg       check_q;

    wire launch;

    assign launch = start & ~busy_q;

    // Operation decode
    // Elements: 0 up(w0), 1 up(r0,w1), 2 up(r1,w0), 3 down(r0,w1),
    // 4 down(r1,w0), 5 up(r0).
    wire       single_op;
    wire       op_write;
    wire       op_value;
    wire       descending;
    wire [5:0] op_addr;
    wire       row_done;
    wire       last_op;

    assign single_op = (element == 3'd0) | (element == 3'd5);
    assign op_write = (element == 3'd0) | second;
    assign op_value = second ? ((element == 3'd1) | (element == 3'd3)) : ((element == 3'd2) | (element == 3'd4));
    assign descending = (element == 3'd3) | (element == 3'd4);
    assign op_addr = descending ? ~step : step;
    assign row_done = single_op | second;
    assign last_op = (element == 3'd5) & (step == 6'd63);

    // Run control
    always @(posedge clk) begin
        if (!rst_n) begin
            busy_q <= 1'b0;
            running <= 1'b0;
            done_q <= 1'b0;
        end else if (launch) begin
            busy_q <= 1'b1;
            running <= 1'b1;
            done_q <= 1'b0;
        end else if (running) begin
            if (last_op)
                running <= 1'b0;
        end else if (busy_q && drain == 2'd3) begin
            busy_q <= 1'b0;
            done_q <= 1'b1;
        end
    end

    // Fail bits
    always @(posedge clk) begin
        if (!rst_n)
            fail_q <= 10'b0;
        else if (launch)
            fail_q <= 10'b0;
        else if (busy_q)
            fail_q <= fail_q | ram_mismatch;
    end

    // March position
    always @(posedge clk) begin
        if (launch) begin
            element <= 3'd0;
            step <= 6'd0;
            second <= 1'b0;
            drain <= 2'd0;
            sel_q <= start_sel;
        end else if (running) begin
            if (!row_done) begin
                second <= 1'b1;
            end else begin
                second <= 1'b0;
                step <= step + 6'd1;
                if (step == 6'd63)
                    element <= element + 3'd1;
            end
        end else if (busy_q) begin
            drain <= drain + 2'd1;
        end
    end

    // Memory port
    always @(posedge clk) begin
        if (!rst_n) begin
            we_q <= 1'b0;
            re_q <= 1'b0;
            check_q <= 1'b0;
        end else begin
            we_q <= running & op_write;
            re_q <= running & ~op_write;
            check_q <= re_q;
        end
    end

    always @(posedge clk) begin
        addr_q <= op_addr;
        data_q <= op_value;
    end

    assign busy = busy_q;
    assign active = busy_q;
    assign done = done_q;
    assign fail = fail_q;
    assign ram_we = we_q;
    assign ram_re = re_q;
    assign ram_addr = addr_q;
    assign ram_data = data_q;
    assign ram_check = check_q;
    assign ram_sel = sel_q;

endmodule
