// Macro-op queue: eight banks, write crossbar and tail pointer.
// Entry e lives in bank e mod 8, row e div 8. A group from U is rotated onto
// the banks by the tail and written at the edge that ends U, and each bank
// reads the row that holds its entry of the next eight from the head.
module ifq_queue (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         flush,
    input  wire         ram_hold,

    input  wire [3:0]   u_count,
    input  wire [511:0] u_entry,

    input  wire [9:0]   head,
    input  wire         read_enable,
    output reg  [9:0]   tail,
    output wire [9:0]   occupancy,
    output reg          q_room,
    output wire [511:0] bank_data,

    input  wire         bist_active,
    input  wire         bist_we,
    input  wire         bist_re,
    input  wire [5:0]   bist_addr,
    input  wire         bist_data,
    input  wire         bist_check,
    input  wire [7:0]   bist_sel,
    output wire [7:0]   bist_mismatch
);

    wire [9:0] tail_next;

    assign occupancy = tail - head;

    // Tail pointer
    assign tail_next = tail + {6'd0, u_count};

    always @(posedge clk) begin
        if (!rst_n || flush)
            tail <= 10'd0;
        else
            tail <= tail_next;
    end

    // Room for the groups in W, P and U
    // This edge writes at most eight entries, so room is judged from the
    // occupancy before it, less eight. Reads are left out to keep the dequeue
    // loop off this path, and room may show a cycle late.
    always @(posedge clk) begin
        if (!rst_n || flush)
            q_room <= 1'b1;
        else
            q_room <= (occupancy <= 10'd480);
    end

    // Banks
    genvar bank;

    generate
        for (bank = 0; bank < 8; bank = bank + 1) begin : g_bank
            localparam [2:0] INDEX = bank;

            wire [2:0]  write_slot;
            wire        write_wrap;
            wire        write_enable;
            wire [5:0]  write_row;
            wire [63:0] write_data;
            wire [2:0]  read_slot;
            wire        read_wrap;
            wire        read_active;
            wire [5:0]  read_row;

            // Write crossbar
            assign {write_wrap, write_slot} = {1'b0, INDEX} - {1'b0, tail[2:0]};
            assign write_enable = ({1'b0, write_slot} < u_count) & ~flush;
            assign write_row = tail[8:3] + {5'd0, write_wrap};
            assign write_data = u_entry[64*write_slot +: 64];

            // Read address
            assign {read_wrap, read_slot} = {1'b0, INDEX} - {1'b0, head[2:0]};
            assign read_active = read_enable & ({7'd0, read_slot} < occupancy);
            assign read_row = head[8:3] + {5'd0, read_wrap};

            ifq_queue_ram u_ram (
                .clk           (clk),
                .we            (write_enable),
                .waddr         (write_row),
                .wdata         (write_data),
                .re            (read_active),
                .raddr         (read_row),
                .rdata         (bank_data[64*bank +: 64]),
                .ram_hold      (ram_hold),
                .bist_active   (bist_active),
                .bist_we       (bist_we),
                .bist_re       (bist_re),
                .bist_addr     (bist_addr),
                .bist_data     (bist_data),
                .bist_check    (bist_check),
                .bist_sel      (bist_sel[bank]),
                .bist_mismatch (bist_mismatch[bank])
            );
        end
    endgenerate

endmodule
