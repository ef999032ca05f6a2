// Four-record queue between the copier's merge loop and the assembler's extent control.
module dcmp_assembler_queue (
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

    reg  [1:0]   head;
    reg  [1:0]   tail;
    reg  [2:0]   count;
    reg  [8:0]   side0;
    reg  [8:0]   side1;
    reg  [8:0]   side2;
    reg  [8:0]   side3;
    reg  [287:0] lanes0;
    reg  [287:0] lanes1;
    reg  [287:0] lanes2;
    reg  [287:0] lanes3;

    assign head_valid = (count != 3'd0);

    // POINTERS
    always @(posedge clk_core) begin
        if (core_rst || clear) begin
            head <= 2'd0;
            tail <= 2'd0;
            count <= 3'd0;
        end else begin
            if (pop) begin
                head <= head + 2'd1;
            end
            if (push) begin
                tail <= tail + 2'd1;
            end
            count <= count + (push ? 3'd1 : 3'd0) - (pop ? 3'd1 : 3'd0);
        end
    end

    // ENTRIES
    wire [8:0]   push_side = {push_count, push_end, push_format, push_mark};
    wire [287:0] push_lanes = {push_parity, push_data};

    always @(posedge clk_core) begin
        if (push && (tail == 2'd0)) begin
            side0 <= push_side;
        end
        if (push && (tail == 2'd1)) begin
            side1 <= push_side;
        end
        if (push && (tail == 2'd2)) begin
            side2 <= push_side;
        end
        if (push && (tail == 2'd3)) begin
            side3 <= push_side;
        end
    end

    wire [3:0] lanes_clock;
    genvar slot;
    generate
        for (slot = 0; slot < 4; slot = slot + 1) begin : g_gate
            dcmp_clock_gate u_slot_gate (
                .clk         (clk_core),
                .enable      ((push && (tail == slot)) || core_rst),
                .test_enable (scan_en),
                .gated_clk   (lanes_clock[slot])
            );
        end
    endgenerate

    always @(posedge lanes_clock[0]) begin
        lanes0 <= push_lanes;
    end

    always @(posedge lanes_clock[1]) begin
        lanes1 <= push_lanes;
    end

    always @(posedge lanes_clock[2]) begin
        lanes2 <= push_lanes;
    end

    always @(posedge lanes_clock[3]) begin
        lanes3 <= push_lanes;
    end

    // HEAD
    reg [8:0]   head_side;
    reg [287:0] head_lanes;
    always @* begin
        case (head)
            2'd0:    head_side = side0;
            2'd1:    head_side = side1;
            2'd2:    head_side = side2;
            default: head_side = side3;
        endcase
        case (head)
            2'd0:    head_lanes = lanes0;
            2'd1:    head_lanes = lanes1;
            2'd2:    head_lanes = lanes2;
            default: head_lanes = lanes3;
        endcase
    end

    assign head_data = head_lanes[255:0];
    assign head_parity = head_lanes[287:256];
    assign head_count = head_side[8:3];
    assign head_end = head_side[2];
    assign head_format = head_side[1];
    assign head_mark = head_side[0];

endmodule
