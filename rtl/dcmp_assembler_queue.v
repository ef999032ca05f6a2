// Record queue between the copier's merge loop and the assembler's extent control, one slot a credit.
module dcmp_assembler_queue #(
    parameter DEPTH = 6
) (
    input  wire         clk_core,
    input  wire         core_rst,
    input  wire         scan_en,
    input  wire         clear,
    input  wire         push,
    input  wire [255:0] push_data,
    input  wire [31:0]  push_parity,
    input  wire [5:0]   push_count,
    input  wire         push_end,
    input  wire         push_format,
    input  wire         push_mark,
    input  wire         pop,
    output wire         head_valid,
    output wire [255:0] head_data,
    output wire [31:0]  head_parity,
    output wire [5:0]   head_count,
    output wire         head_end,
    output wire         head_format,
    output wire         head_mark
);

    reg  [2:0]   head;
    reg  [2:0]   tail;
    reg  [3:0]   count;
    wire [9*DEPTH-1:0]   sides;
    wire [288*DEPTH-1:0] slots;

    assign head_valid = (count != 4'd0);

    // POINTERS
    wire [2:0] head_next = (head == DEPTH - 1) ? 3'd0 : head + 3'd1;
    wire [2:0] tail_next = (tail == DEPTH - 1) ? 3'd0 : tail + 3'd1;

    always @(posedge clk_core) begin
        if (core_rst || clear) begin
            head <= 3'd0;
            tail <= 3'd0;
            count <= 4'd0;
        end else begin
            if (pop) begin
                head <= head_next;
            end
            if (push) begin
                tail <= tail_next;
            end
            count <= count + (push ? 4'd1 : 4'd0) - (pop ? 4'd1 : 4'd0);
        end
    end

    // ENTRIES
    wire [8:0]   push_side = {push_count, push_end, push_format, push_mark};
    wire [287:0] push_lanes = {push_parity, push_data};

    genvar slot;
    generate
        for (slot = 0; slot < DEPTH; slot = slot + 1) begin : g_slot
            reg  [8:0]   side;
            reg  [287:0] lanes;
            wire         lanes_clock;

            always @(posedge clk_core) begin
                if (push && (tail == slot)) begin
                    side <= push_side;
                end
            end

            dcmp_clock_gate u_slot_gate (
                .clk         (clk_core),
                .enable      ((push && (tail == slot)) || core_rst),
                .test_enable (scan_en),
                .gated_clk   (lanes_clock)
            );

            always @(posedge lanes_clock) begin
                lanes <= push_lanes;
            end

            assign sides[9*slot +: 9] = side;
            assign slots[288*slot +: 288] = lanes;
        end
    endgenerate

    // HEAD
    wire [8:0]   head_side = sides[9*head +: 9];
    wire [287:0] head_lanes = slots[288*head +: 288];

    assign head_data = head_lanes[255:0];
    assign head_parity = head_lanes[287:256];
    assign head_count = head_side[8:3];
    assign head_end = head_side[2];
    assign head_format = head_side[1];
    assign head_mark = head_side[0];

endmodule
