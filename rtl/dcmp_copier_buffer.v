// Six-word write buffer of one history bank.
module dcmp_copier_buffer (
    input  wire        clk_core,
    input  wire        core_rst,
    input  wire        flush,
    input  wire        push,
    input  wire [10:0] push_row,
    input  wire [35:0] push_word,
    input  wire        pop,
    output wire [10:0] head_row,
    output wire [35:0] head_word,
    output wire        empty,
    output wire        full,
    output reg  [2:0]  count
);

    reg [46:0] entry0;
    reg [46:0] entry1;
    reg [46:0] entry2;
    reg [46:0] entry3;
    reg [46:0] entry4;
    reg [46:0] entry5;
    reg [2:0]  head;
    reg [2:0]  tail;
    reg [46:0] head_entry;

    assign empty = (count == 3'd0);
    assign full = (count == 3'd6);

    // HEAD
    always @* begin
        case (head)
            3'd0:    head_entry = entry0;
            3'd1:    head_entry = entry1;
            3'd2:    head_entry = entry2;
            3'd3:    head_entry = entry3;
            3'd4:    head_entry = entry4;
            default: head_entry = entry5;
        endcase
    end

    assign head_row = head_entry[46:36];
    assign head_word = head_entry[35:0];

    // POINTERS
    wire [2:0] head_next = (head == 3'd5) ? 3'd0 : head + 3'd1;
    wire [2:0] tail_next = (tail == 3'd5) ? 3'd0 : tail + 3'd1;

    always @(posedge clk_core) begin
        if (core_rst || flush) begin
            head <= 3'd0;
            tail <= 3'd0;
            count <= 3'd0;
        end else begin
            if (pop) begin
                head <= head_next;
            end
            if (push) begin
                tail <= tail_next;
            end
            count <= count + (push ? 3'd1 : 3'd0) - (pop ? 3'd1 : 3'd0);
        end
    end

    // ENTRIES
    always @(posedge clk_core) begin
        if (push && (tail == 3'd0)) begin
            entry0 <= {push_row, push_word};
        end
        if (push && (tail == 3'd1)) begin
            entry1 <= {push_row, push_word};
        end
        if (push && (tail == 3'd2)) begin
            entry2 <= {push_row, push_word};
        end
        if (push && (tail == 3'd3)) begin
            entry3 <= {push_row, push_word};
        end
        if (push && (tail == 3'd4)) begin
            entry4 <= {push_row, push_word};
        end
        if (push && (tail == 3'd5)) begin
            entry5 <= {push_row, push_word};
        end
    end

endmodule
