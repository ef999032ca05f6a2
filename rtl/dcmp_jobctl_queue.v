// Descriptor and completion ring shared by both queues, with the core reset aborts.
module dcmp_jobctl_queue (
    input  wire        clk_lite,
    input  wire        lite_rst,

    // DESCRIPTOR PUSH AND COMPLETION POP
    input  wire        push,
    input  wire [7:0]  push_tag,
    input  wire [23:0] push_clen,
    input  wire [23:0] push_dlen,
    input  wire        pop,
    output wire [4:0]  desc_count,
    output wire [4:0]  comp_count,
    output wire        full,
    output wire [7:0]  head_tag,
    output wire [1:0]  head_status,
    output wire        head_replayed,
    output wire        comp_push,
    output wire        comp_error,

    // CORE READ PORT
    input  wire [3:0]  start_index,
    output wire [7:0]  start_tag,
    output wire [23:0] start_clen,
    output wire [23:0] start_dlen,
    output reg  [4:0]  desc_write,

    // CORE STATE
    input  wire        core_rst,
    input  wire        core_port_rst,
    input  wire        core_halted,
    input  wire [4:0]  core_started,
    input  wire        core_phase,
    output reg  [4:0]  lite_started,
    output reg         abort_pending,

    // COMPLETIONS FROM THE ASSEMBLER
    input  wire        done_valid,
    input  wire [7:0]  done_tag,
    input  wire [1:0]  done_status,
    input  wire        done_replayed,
    output wire        done_ready
);

    localparam STATUS_ABORTED = 2'd3;

    // Slots from comp_read to complete hold completions, slots from complete to
    // desc_write hold descriptors, so both counts together never pass 16.
    reg [4:0] complete;
    reg [4:0] comp_read;

    reg [7:0]  slot_tag [0:15];
    reg [23:0] slot_clen [0:15];
    reg [23:0] slot_dlen [0:15];
    reg [1:0]  slot_status [0:15];
    reg        slot_replayed [0:15];

    wire [4:0] ring_used = desc_write - comp_read;

    assign desc_count = desc_write - complete;
    assign comp_count = complete - comp_read;
    assign full = ring_used == 5'd16;

    // LITE EDGE PHASE
    // The sample of the core toggle equals the toggle in every core cycle that
    // ends on a clk_lite edge. The toggle runs through a reset of one domain,
    // because the core offers completions during its own reset.
    reg lite_sample;
    wire lite_edge_next = core_phase == lite_sample;

    always @(posedge clk_lite) begin
        lite_sample <= core_phase;
    end

    // ABORTS AFTER A CORE RESET
    // The started copy follows the core until its leaf reset; the gate pops
    // nothing from the first cycle of the port reset, so the last copy is final.
    // Aborts wait until the core is out of reset and its completion queue has
    // drained, so they follow the completions of last beats taken up to k+1.
    wire outstanding = complete != lite_started;
    wire abort_push = abort_pending & ~core_port_rst & outstanding & ~done_valid;

    always @(posedge clk_lite) begin
        if (lite_rst) begin
            lite_started <= 5'd0;
        end
        else if (~core_rst & ~core_halted) begin
            lite_started <= core_started;
        end
    end

    always @(posedge clk_lite) begin
        if (lite_rst) begin
            abort_pending <= 1'b0;
        end
        else if (core_port_rst) begin
            abort_pending <= 1'b1;
        end
        else if (~outstanding) begin
            abort_pending <= 1'b0;
        end
    end

    // COMPLETION INTAKE
    // A completion with no started descriptor left is dropped; it belongs to
    // beats staged before a lite reset. A core reset does not hold done_ready
    // low: the core queue keeps its completions through the reset and drains
    // at every lite edge.
    wire done_push = done_valid & done_ready & ~lite_rst & outstanding;

    assign done_ready = lite_edge_next;
    assign comp_push = done_push | abort_push;
    assign comp_error = abort_push | (done_push & (done_status != 2'd0));

    // POINTERS
    always @(posedge clk_lite) begin
        if (lite_rst) begin
            desc_write <= 5'd0;
            complete <= 5'd0;
            comp_read <= 5'd0;
        end
        else begin
            desc_write <= desc_write + {4'd0, push};
            complete <= complete + {4'd0, comp_push};
            comp_read <= comp_read + {4'd0, pop};
        end
    end

    // SLOTS
    integer slot;

    always @(posedge clk_lite) begin
        for (slot = 0; slot < 16; slot = slot + 1) begin
            if (push & (desc_write[3:0] == slot[3:0])) begin
                slot_tag[slot] <= push_tag;
                slot_clen[slot] <= push_clen;
                slot_dlen[slot] <= push_dlen;
            end
            else if (done_push & (complete[3:0] == slot[3:0])) begin
                slot_tag[slot] <= done_tag;
            end
            if (done_push & (complete[3:0] == slot[3:0])) begin
                slot_status[slot] <= done_status;
                slot_replayed[slot] <= done_replayed;
            end
            else if (abort_push & (complete[3:0] == slot[3:0])) begin
                slot_status[slot] <= STATUS_ABORTED;
                slot_replayed[slot] <= 1'b0;
            end
        end
    end

    // READ PORTS
    assign head_tag = slot_tag[comp_read[3:0]];
    assign head_status = slot_status[comp_read[3:0]];
    assign head_replayed = slot_replayed[comp_read[3:0]];

    assign start_tag = slot_tag[start_index];
    assign start_clen = slot_clen[start_index];
    assign start_dlen = slot_dlen[start_index];

endmodule
