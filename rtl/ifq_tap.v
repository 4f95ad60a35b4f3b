// IEEE 1149.1 test access port with a 4-bit instruction register.
// One 32-bit shift register serves every data register. Capture-DR loads the
// selected register into its low bits, and Shift-DR enters tdi at the top bit
// of the selected length. BIST_CTRL and SCAN_CFG are written at the rising
// edge that leaves Update-DR.
module ifq_tap (
    input  wire       tck,
    input  wire       tms,
    input  wire       tdi,
    input  wire       trst_n,
    output wire       tdo,
    output wire       bist_run,
    output wire [9:0] bist_sel,
    output wire [1:0] scan_cfg,
    input  wire       bist_busy,
    input  wire       bist_done,
    input  wire [9:0] bist_fail
);

    // Controller states
    localparam [3:0] TEST_LOGIC_RESET = 4'h0;
    localparam [3:0] RUN_TEST_IDLE    = 4'h1;
    localparam [3:0] SELECT_DR        = 4'h2;
    localparam [3:0] CAPTURE_DR       = 4'h3;
    localparam [3:0] SHIFT_DR         = 4'h4;
    localparam [3:0] EXIT1_DR         = 4'h5;
    localparam [3:0] PAUSE_DR         = 4'h6;
    localparam [3:0] EXIT2_DR         = 4'h7;
    localparam [3:0] UPDATE_DR        = 4'h8;
    localparam [3:0] SELECT_IR        = 4'h9;
    localparam [3:0] CAPTURE_IR       = 4'hA;
    localparam [3:0] SHIFT_IR         = 4'hB;
    localparam [3:0] EXIT1_IR         = 4'hC;
    localparam [3:0] PAUSE_IR         = 4'hD;
    localparam [3:0] EXIT2_IR         = 4'hE;
    localparam [3:0] UPDATE_IR        = 4'hF;

    // Instructions
    localparam [3:0] IDCODE      = 4'b0001;
    localparam [3:0] BIST_CTRL   = 4'b1000;
    localparam [3:0] BIST_STATUS = 4'b1001;
    localparam [3:0] SCAN_CFG    = 4'b1010;

    localparam [31:0] DEVICE_ID = 32'h11F90001;

    reg [3:0] state;
    reg [3:0] next_state;

    always @(*) begin
        case (state)
            TEST_LOGIC_RESET: next_state = tms ? TEST_LOGIC_RESET : RUN_TEST_IDLE;
            RUN_TEST_IDLE:    next_state = tms ? SELECT_DR : RUN_TEST_IDLE;
            SELECT_DR:        next_state = tms ? SELECT_IR : CAPTURE_DR;
            CAPTURE_DR:       next_state = tms ? EXIT1_DR : SHIFT_DR;
            SHIFT_DR:         next_state = tms ? EXIT1_DR : SHIFT_DR;
            EXIT1_DR:         next_state = tms ? UPDATE_DR : PAUSE_DR;
            PAUSE_DR:         next_state = tms ? EXIT2_DR : PAUSE_DR;
            EXIT2_DR:         next_state = tms ? UPDATE_DR : SHIFT_DR;
            UPDATE_DR:        next_state = tms ? SELECT_DR : RUN_TEST_IDLE;
            SELECT_IR:        next_state = tms ? TEST_LOGIC_RESET : CAPTURE_IR;
            CAPTURE_IR:       next_state = tms ? EXIT1_IR : SHIFT_IR;
            SHIFT_IR:         next_state = tms ? EXIT1_IR : SHIFT_IR;
            EXIT1_IR:         next_state = tms ? UPDATE_IR : PAUSE_IR;
            PAUSE_IR:         next_state = tms ? EXIT2_IR : PAUSE_IR;
            EXIT2_IR:         next_state = tms ? UPDATE_IR : SHIFT_IR;
            default:          next_state = tms ? SELECT_DR : RUN_TEST_IDLE;
        endcase
    end

    always @(posedge tck or negedge trst_n) begin
        if (!trst_n)
            state <= TEST_LOGIC_RESET;
        else
            state <= next_state;
    end

    // BIST status from the core
    // Done takes one more stage than the fail bits, so that a fail bit that
    // changed shortly before done has settled by the time done is seen.
    wire       busy_sync;
    wire       done_sync;
    wire [9:0] fail_sync;
    reg        done_seen;

    ifq_sync #(
        .WIDTH (12)
    ) u_status_sync (
        .clk (tck),
        .d   ({bist_fail, bist_busy, bist_done}),
        .q   ({fail_sync, busy_sync, done_sync})
    );

    always @(posedge tck or negedge trst_n) begin
        if (!trst_n)
            done_seen <= 1'b0;
        else
            done_seen <= done_sync;
    end

    // Instruction register
    reg [3:0] ir_shift;
    reg [3:0] ir;

    always @(posedge tck or negedge trst_n) begin
        if (!trst_n) begin
            ir_shift <= IDCODE;
            ir <= IDCODE;
        end else begin
            if (state == CAPTURE_IR)
                ir_shift <= IDCODE;
            else if (state == SHIFT_IR)
                ir_shift <= {tdi, ir_shift[3:1]};

            if (state == TEST_LOGIC_RESET)
                ir <= IDCODE;
            else if (state == UPDATE_IR)
                ir <= ir_shift;
        end
    end

    // Data registers
    reg [31:0] dr_shift;
    reg [10:0] bist_ctrl;
    reg [1:0]  scan_cfg_q;

    wire [11:0] bist_status;

    assign bist_status = {done_seen ? fail_sync : 10'b0, busy_sync, done_seen};

    always @(posedge tck or negedge trst_n) begin
        if (!trst_n) begin
            dr_shift <= 32'b0;
        end else if (state == CAPTURE_DR) begin
            case (ir)
                IDCODE:      dr_shift <= DEVICE_ID;
                BIST_CTRL:   dr_shift <= {21'b0, bist_ctrl};
                BIST_STATUS: dr_shift <= {20'b0, bist_status};
                SCAN_CFG:    dr_shift <= {30'b0, scan_cfg_q};
                default:     dr_shift <= 32'b0;
            endcase
        end else if (state == SHIFT_DR) begin
            case (ir)
                IDCODE:      dr_shift <= {tdi, dr_shift[31:1]};
                BIST_CTRL:   dr_shift[10:0] <= {tdi, dr_shift[10:1]};
                BIST_STATUS: dr_shift[11:0] <= {tdi, dr_shift[11:1]};
                SCAN_CFG:    dr_shift[1:0] <= {tdi, dr_shift[1]};
                default:     dr_shift[0] <= tdi;
            endcase
        end
    end

    always @(posedge tck or negedge trst_n) begin
        if (!trst_n) begin
            bist_ctrl <= 11'b0;
            scan_cfg_q <= 2'b0;
        end else if (state == TEST_LOGIC_RESET) begin
            bist_ctrl <= 11'b0;
            scan_cfg_q <= 2'b0;
        end else if (state == UPDATE_DR) begin
            if (ir == BIST_CTRL)
                bist_ctrl <= dr_shift[10:0];
            if (ir == SCAN_CFG)
                scan_cfg_q <= dr_shift[1:0];
        end
    end

    // Test data out, on the falling edge
    reg tdo_q;

    always @(negedge tck or negedge trst_n) begin
        if (!trst_n)
            tdo_q <= 1'b0;
        else if (state == SHIFT_IR)
            tdo_q <= ir_shift[0];
        else if (state == SHIFT_DR)
            tdo_q <= dr_shift[0];
        else
            tdo_q <= 1'b0;
    end

    assign tdo = tdo_q;
    assign bist_run = bist_ctrl[0];
    assign bist_sel = bist_ctrl[10:1];
    assign scan_cfg = scan_cfg_q;

endmodule
