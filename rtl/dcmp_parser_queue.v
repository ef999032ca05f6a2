// Write skid, SRAM pointers and prefetch of one sequence queue.
module dcmp_parser_queue (
    input  wire        clk_core,
    input  wire        clear,
    input  wire [1:0]  push_count,
    input  wire [47:0] push_first,
    input  wire [47:0] push_second,
    output reg  [1:0]  skid_count,
    input  wire        pop,
    output wire        head_valid,
    output wire [47:0] head_entry,
    output wire        ram_chip_enable,
    output wire        ram_write_enable,
    output wire [6:0]  ram_address,
    output wire [63:0] ram_write_data,
    input  wire [63:0] ram_read_data
);

    // WRITE SKID
    reg [47:0] skid_head;
    reg [47:0] skid_tail;

    // SRAM STATE
    reg [6:0] write_pointer;
    reg [6:0] read_pointer;
    reg [7:0] stored;
    reg       read_pending;

    // PREFETCH
    // A ring of four entries, so that one macro port carries a write and a read per entry while the
    // copier takes an entry a cycle from each queue in bursts. A pop moves only the read pointer.
    reg [47:0] prefetch_slot [0:3];
    reg [1:0]  prefetch_read;
    reg [1:0]  prefetch_write;
    reg [2:0]  prefetch_count;

    // PORT ARBITRATION
    // A read for the prefetch wins the single port, and the skid writes in the other cycles.
    wire skid_ready = skid_count != 2'd0;
    wire prefetch_room = (prefetch_count + {2'd0, read_pending}) < 3'd4;
    wire do_read = (stored != 8'd0) & prefetch_room;
    wire bypass = skid_ready & (stored == 8'd0) & ~read_pending & (prefetch_count != 3'd4);
    wire do_write = skid_ready & ~bypass & ~do_read & ~stored[7];
    wire skid_pop = bypass | do_write;

    assign ram_chip_enable = do_read | do_write;
    assign ram_write_enable = do_write;
    assign ram_address = do_read ? read_pointer : write_pointer;
    assign ram_write_data = {16'd0, skid_head};

    // SKID UPDATE
    wire [1:0] skid_kept = skid_count - {1'b0, skid_pop};

    always @(posedge clk_core) begin
        if (clear) begin
            skid_count <= 2'd0;
        end else begin
            skid_count <= skid_kept + push_count;
        end
    end

    always @(posedge clk_core) begin
        if (skid_pop) begin
            skid_head <= skid_tail;
        end
        if (skid_kept == 2'd0 && push_count != 2'd0) begin
            skid_head <= push_first;
        end
        if (skid_kept == 2'd0 && push_count == 2'd2) begin
            skid_tail <= push_second;
        end
        if (skid_kept == 2'd1 && push_count != 2'd0) begin
            skid_tail <= push_first;
        end
    end

    // SRAM POINTERS
    always @(posedge clk_core) begin
        if (clear) begin
            write_pointer <= 7'd0;
            read_pointer <= 7'd0;
            stored <= 8'd0;
            read_pending <= 1'b0;
        end else begin
            read_pending <= do_read;
            if (do_write) begin
                write_pointer <= write_pointer + 7'd1;
            end
            if (do_read) begin
                read_pointer <= read_pointer + 7'd1;
            end
            stored <= stored + {7'd0, do_write} - {7'd0, do_read};
        end
    end

    // PREFETCH UPDATE
    wire        prefetch_push = bypass | read_pending;
    wire [47:0] prefetch_in = read_pending ? ram_read_data[47:0] : skid_head;

    always @(posedge clk_core) begin
        if (clear) begin
            prefetch_count <= 3'd0;
            prefetch_read <= 2'd0;
            prefetch_write <= 2'd0;
        end else begin
            prefetch_count <= prefetch_count - {2'd0, pop} + {2'd0, prefetch_push};
            if (pop) begin
                prefetch_read <= prefetch_read + 2'd1;
            end
            if (prefetch_push) begin
                prefetch_write <= prefetch_write + 2'd1;
            end
        end
    end

    always @(posedge clk_core) begin
        if (prefetch_push) begin
            prefetch_slot[prefetch_write] <= prefetch_in;
        end
    end

    assign head_valid = prefetch_count != 3'd0;
    assign head_entry = prefetch_slot[prefetch_read];

endmodule
