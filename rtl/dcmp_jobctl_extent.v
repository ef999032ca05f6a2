// Four-entry FIFO of admitted extents for the output assembler.
module dcmp_jobctl_extent (
    input  wire        clk_core,
    input  wire        core_rst,
    input  wire        flush,

    // ADMITTED EXTENT
    input  wire        push,
    input  wire [7:0]  push_tag,
    input  wire [23:0] push_dlen,
    input  wire        push_replay,
    input  wire [3:0]  push_index,
    output wire        full,

    // ASSEMBLER SIDE
    output wire        ext_valid,
    output wire [7:0]  ext_tag,
    output wire [23:0] ext_dlen,
    output wire        ext_replay,
    output wire [3:0]  ext_index,
    input  wire        ext_take
);

    reg [2:0] count;
    reg [1:0] write_slot;
    reg [1:0] read_slot;

    reg [7:0]  slot_tag [0:3];
    reg [23:0] slot_dlen [0:3];
    reg        slot_replay [0:3];
    reg [3:0]  slot_index [0:3];

    wire pop = ext_valid & ext_take;

    assign full = count[2];
    assign ext_valid = count != 3'd0;

    // OCCUPANCY
    always @(posedge clk_core) begin
        if (core_rst | flush) begin
            count <= 3'd0;
            write_slot <= 2'd0;
            read_slot <= 2'd0;
        end
        else begin
            count <= count + {2'd0, push} - {2'd0, pop};
            write_slot <= write_slot + {1'b0, push};
            read_slot <= read_slot + {1'b0, pop};
        end
    end

    // ENTRIES
    integer slot;

    always @(posedge clk_core) begin
        for (slot = 0; slot < 4; slot = slot + 1) begin
            if (push & (write_slot == slot[1:0])) begin
                slot_tag[slot] <= push_tag;
                slot_dlen[slot] <= push_dlen;
                slot_replay[slot] <= push_replay;
                slot_index[slot] <= push_index;
            end
        end
    end

    // HEAD
    assign ext_tag = slot_tag[read_slot];
    assign ext_dlen = slot_dlen[read_slot];
    assign ext_replay = slot_replay[read_slot];
    assign ext_index = slot_index[read_slot];

endmodule
