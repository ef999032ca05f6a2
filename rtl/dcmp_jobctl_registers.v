// Register map of job control: decode, control, interrupt, injection and counters.
module dcmp_jobctl_registers #(
    parameter PARSER_LANES = 2
) (
    input  wire        clk_lite,
    input  wire        lite_rst,
    input  wire        lite_port_rst,

    // REGISTER ACCESS
    input  wire        write_go,
    input  wire [11:0] write_address,
    input  wire [31:0] write_data,
    input  wire [3:0]  write_strobe,
    output wire        write_error,
    input  wire        read_go,
    input  wire [11:0] read_address,
    output wire [31:0] read_data,
    output wire        read_error,

    // QUEUES
    output wire        push,
    output wire [7:0]  push_tag,
    output reg  [23:0] push_clen,
    output reg  [23:0] push_dlen,
    output wire        pop,
    input  wire [4:0]  desc_count,
    input  wire [4:0]  comp_count,
    input  wire        full,
    input  wire [7:0]  head_tag,
    input  wire [1:0]  head_status,
    input  wire        head_replayed,
    input  wire        comp_push,
    input  wire        comp_error,

    // CORE STATE
    input  wire        core_port_rst,
    input  wire        core_halted,
    input  wire        core_awaiting,
    output reg         restart_pending,

    // ERROR INJECTION
    output wire        inj_parity_arm,
    output wire        inj_residue_arm,
    output wire [4:0]  inj_site,
    output wire        inj_bit,
    input  wire        inj_done,

    // CORE EVENTS
    input  wire        error_recent,
    input  wire [4:0]  error_recent_class,
    input  wire        error_older,
    input  wire [4:0]  error_older_class,
    input  wire        drop_recent,
    input  wire        drop_older,

    output reg         irq
);

    // WORD ADDRESSES
    localparam WORD_ID = 10'h000;
    localparam WORD_CONFIG = 10'h001;
    localparam WORD_CTRL = 10'h002;
    localparam WORD_STATUS = 10'h003;
    localparam WORD_IRQ_STATUS = 10'h004;
    localparam WORD_IRQ_ENABLE = 10'h005;
    localparam WORD_DESC_CLEN = 10'h008;
    localparam WORD_DESC_DLEN = 10'h009;
    localparam WORD_DESC_PUSH = 10'h00A;
    localparam WORD_COMP_POP = 10'h00C;
    localparam WORD_ERR_INJECT = 10'h010;
    localparam WORD_ERR_CAPTURE = 10'h011;
    localparam WORD_DROP_COUNT = 10'h012;

    localparam [31:0] IDENTIFIER = 32'h44434D50;
    localparam [1:0] LANES = PARSER_LANES[1:0];

    // DECODE
    // an address off a word boundary is unmapped
    wire [9:0] write_word = write_address[11:2];
    wire [9:0] read_word = read_address[11:2];
    wire write_aligned = write_address[1:0] == 2'd0;
    wire read_aligned = read_address[1:0] == 2'd0;

    reg write_mapped;
    reg read_mapped;

    always @* begin
        case (write_word)
            WORD_ID, WORD_CONFIG, WORD_CTRL, WORD_STATUS, WORD_IRQ_STATUS, WORD_IRQ_ENABLE,
            WORD_DESC_CLEN, WORD_DESC_DLEN, WORD_DESC_PUSH, WORD_COMP_POP,
            WORD_ERR_INJECT, WORD_ERR_CAPTURE, WORD_DROP_COUNT: write_mapped = write_aligned;
            default: write_mapped = 1'b0;
        endcase
    end

    always @* begin
        case (read_word)
            WORD_ID, WORD_CONFIG, WORD_CTRL, WORD_STATUS, WORD_IRQ_STATUS, WORD_IRQ_ENABLE,
            WORD_DESC_CLEN, WORD_DESC_DLEN, WORD_DESC_PUSH, WORD_COMP_POP,
            WORD_ERR_INJECT, WORD_ERR_CAPTURE, WORD_DROP_COUNT: read_mapped = read_aligned;
            default: read_mapped = 1'b0;
        endcase
    end

    // commands act on byte 0
    wire command = write_go & write_mapped & write_strobe[0];
    wire restart_write = command & (write_word == WORD_CTRL) & write_data[0];
    wire irq_clear_write = command & (write_word == WORD_IRQ_STATUS);
    wire irq_enable_write = command & (write_word == WORD_IRQ_ENABLE);
    wire push_write = command & (write_word == WORD_DESC_PUSH);
    wire inject_write = command & (write_word == WORD_ERR_INJECT);
    wire clen_write = write_go & write_mapped & (write_word == WORD_DESC_CLEN);
    wire dlen_write = write_go & write_mapped & (write_word == WORD_DESC_DLEN);

    wire push_refused = full | (push_clen == 24'd0) | (push_dlen == 24'd0);
    wire overflow = push_write & push_refused;

    assign push = push_write & ~push_refused;
    assign push_tag = write_data[7:0];
    assign write_error = ~write_mapped | ((write_word == WORD_DESC_PUSH) & write_strobe[0] & push_refused);
    assign read_error = ~read_mapped;

    wire comp_waiting = comp_count != 5'd0;

    assign pop = read_go & read_mapped & (read_word == WORD_COMP_POP) & comp_waiting;
    wire capture_clear = read_go & read_mapped & (read_word == WORD_ERR_CAPTURE);

    // DESCRIPTOR LENGTHS
    integer byte_index;

    always @(posedge clk_lite) begin
        if (lite_rst) begin
            push_clen <= 24'd0;
            push_dlen <= 24'd0;
        end
        else begin
            for (byte_index = 0; byte_index < 3; byte_index = byte_index + 1) begin
                if (clen_write & write_strobe[byte_index]) begin
                    push_clen[8*byte_index +: 8] <= write_data[8*byte_index +: 8];
                end
                if (dlen_write & write_strobe[byte_index]) begin
                    push_dlen[8*byte_index +: 8] <= write_data[8*byte_index +: 8];
                end
            end
        end
    end

    // RESTART
    // A restart written while the core is not halted, or during a core reset,
    // is dropped. One written during the aborts waits for them.
    always @(posedge clk_lite) begin
        if (lite_rst) begin
            restart_pending <= 1'b0;
        end
        else if (restart_write) begin
            restart_pending <= 1'b1;
        end
        else if (core_port_rst | ~core_halted) begin
            restart_pending <= 1'b0;
        end
    end

    // INTERRUPT
    // A status event wins over a write-one-to-clear in the same cycle.
    reg [2:0] irq_status;
    reg [2:0] irq_enable;
    wire [2:0] irq_clear = irq_clear_write ? write_data[2:0] : 3'b000;
    wire [2:0] irq_set = {overflow, comp_error, comp_push};

    always @(posedge clk_lite) begin
        if (lite_rst) begin
            irq_status <= 3'b000;
            irq_enable <= 3'b000;
        end
        else begin
            irq_status <= (irq_status & ~irq_clear) | irq_set;
            if (irq_enable_write) begin
                irq_enable <= write_data[2:0];
            end
        end
    end

    always @(posedge clk_lite) begin
        if (lite_port_rst) begin
            irq <= 1'b0;
        end
        else begin
            irq <= |(irq_status & irq_enable);
        end
    end

    // ERROR INJECTION
    reg       inject_arm;
    reg       inject_kind;
    reg [4:0] inject_site;
    reg       inject_bit;

    always @(posedge clk_lite) begin
        if (lite_rst) begin
            inject_arm <= 1'b0;
            inject_kind <= 1'b0;
            inject_site <= 5'd0;
            inject_bit <= 1'b0;
        end
        else if (inject_write) begin
            inject_arm <= write_data[0];
            inject_kind <= write_data[1];
            inject_site <= write_data[6:2];
            inject_bit <= write_data[7];
        end
        else if (inj_done) begin
            inject_arm <= 1'b0;
        end
    end

    assign inj_parity_arm = inject_arm & ~inject_kind;
    assign inj_residue_arm = inject_arm & inject_kind;
    assign inj_site = inject_site;
    assign inj_bit = inject_bit;

    // ERROR CAPTURE
    // Each lite edge sees the core events of the two core cycles before it.
    // Events at the edge of a read-clear are kept for the next read.
    reg [4:0] capture_class;
    reg [7:0] capture_count;
    wire [7:0] count_base = capture_clear ? 8'd0 : capture_count;
    wire [8:0] count_sum = {1'b0, count_base} + {8'd0, error_older} + {8'd0, error_recent};
    wire capture_empty = count_base == 8'd0;

    always @(posedge clk_lite) begin
        if (lite_rst) begin
            capture_class <= 5'd0;
            capture_count <= 8'd0;
        end
        else begin
            capture_count <= count_sum[8] ? 8'hFF : count_sum[7:0];
            if (capture_empty & error_older) begin
                capture_class <= error_older_class;
            end
            else if (capture_empty & error_recent) begin
                capture_class <= error_recent_class;
            end
            else if (capture_empty) begin
                capture_class <= 5'd0;
            end
        end
    end

    // DROPPED BEATS
    reg [15:0] drop_count;
    wire [16:0] drop_sum = {1'b0, drop_count} + {16'd0, drop_older} + {16'd0, drop_recent};

    always @(posedge clk_lite) begin
        if (lite_rst) begin
            drop_count <= 16'd0;
        end
        else begin
            drop_count <= drop_sum[16] ? 16'hFFFF : drop_sum[15:0];
        end
    end

    // READ DATA
    reg [31:0] word_data;

    always @* begin
        case (read_word)
            WORD_ID: word_data = IDENTIFIER;
            WORD_CONFIG: word_data = {11'd0, 5'd16, 3'd0, 5'd16, 6'd0, LANES};
            WORD_STATUS: word_data = {11'd0, comp_count, 3'd0, desc_count, 5'd0, core_awaiting, full, core_halted};
            WORD_IRQ_STATUS: word_data = {29'd0, irq_status};
            WORD_IRQ_ENABLE: word_data = {29'd0, irq_enable};
            WORD_DESC_CLEN: word_data = {8'd0, push_clen};
            WORD_DESC_DLEN: word_data = {8'd0, push_dlen};
            WORD_COMP_POP: word_data = comp_waiting ? {1'b1, 19'd0, head_replayed, 1'b0, head_status, head_tag} : 32'd0;
            WORD_ERR_INJECT: word_data = {24'd0, inject_bit, inject_site, inject_kind, inject_arm};
            WORD_ERR_CAPTURE: word_data = {16'd0, capture_count, 3'd0, capture_class};
            WORD_DROP_COUNT: word_data = {16'd0, drop_count};
            default: word_data = 32'd0;
        endcase
    end

    assign read_data = read_aligned ? word_data : 32'd0;

endmodule
