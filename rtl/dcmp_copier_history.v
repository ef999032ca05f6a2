// History banks with their write buffers, bank arbiter, partial-word writes and read registers.
module dcmp_copier_history (
    input  wire         clk_core,
    input  wire         core_rst,
    input  wire         flush,

    // match read
    input  wire         read_fire,
    input  wire [7:0]   read_banks,
    input  wire [87:0]  read_rows,
    output wire [287:0] bank_lanes,

    // complete words from the merge loop
    input  wire [7:0]   push_valid,
    input  wire [87:0]  push_rows,
    input  wire [287:0] push_lanes,
    output wire [7:0]   must_drain,
    output wire [2:0]   buffer_depth,

    // landed write pointer and the newest bytes, for the word being filled
    input  wire         land_valid,
    input  wire         land_bytes,
    input  wire [15:0]  land_wp,
    input  wire [287:0] recent_lanes,

    // parity injection
    input  wire         inj_arm,
    input  wire [4:0]   inj_site,
    output wire         inj_flip
);

    // WORD BEING FILLED
    reg  [13:0] tail_word;
    reg  [1:0]  tail_fill;
    reg         tail_dirty;
    reg         old_wanted;
    reg         old_valid;
    reg  [35:0] old_lanes;
    reg         old_step1;
    reg         old_step2;
    reg  [13:0] old_word;

    wire [2:0]  tail_bank = tail_word[2:0];
    wire [10:0] tail_row = tail_word[13:3];
    wire        tail_open = (tail_fill != 2'd0);

    // BUFFERS AND BANKS
    wire [10:0] head_row [0:7];
    wire [35:0] head_word [0:7];
    wire [7:0]  buffer_empty;
    wire [7:0]  buffer_full;
    wire [2:0]  buffer_count [0:7];
    wire [7:0]  bank_read;
    wire [7:0]  bank_drain;
    wire [7:0]  bank_old;
    wire [7:0]  bank_tail;
    wire [7:0]  bank_write;
    wire [7:0]  bank_flip;
    wire [38:0] read_data [0:7];
    reg  [35:0] bank_data [0:7];
    reg  [7:0]  bank_returned;

    // OLD DATA OF THE WORD BEING FILLED
    // The old lanes come straight from the read register in the cycle they arrive.
    wire        old_arrives = old_step2 && (old_word == tail_word) && tail_open;
    wire        old_ready = old_valid || old_arrives;
    wire [35:0] old_source = old_valid ? old_lanes : bank_data[tail_bank];

    reg  [35:0] tail_lanes;
    reg  [35:0] recent_word;
    integer     lane;
    always @* begin
        recent_word = recent_lanes[36*tail_bank +: 36];
        for (lane = 0; lane < 4; lane = lane + 1) begin
            if (lane[1:0] < tail_fill) begin
                tail_lanes[8*lane +: 8] = recent_word[9*lane +: 8];
                tail_lanes[32+lane] = recent_word[9*lane + 8];
            end else begin
                tail_lanes[8*lane +: 8] = old_source[8*lane +: 8];
                tail_lanes[32+lane] = old_source[32+lane];
            end
        end
    end

    wire        tail_wanted = tail_open && tail_dirty && old_ready;

    genvar bank;
    generate
        for (bank = 0; bank < 8; bank = bank + 1) begin : g_bank
            // push words arrive as four 9-bit lanes, stored as bytes then parity
            wire [35:0] push_word = {push_lanes[36*bank + 35], push_lanes[36*bank + 26],
                                     push_lanes[36*bank + 17], push_lanes[36*bank + 8],
                                     push_lanes[36*bank + 27 +: 8], push_lanes[36*bank + 18 +: 8],
                                     push_lanes[36*bank + 9 +: 8], push_lanes[36*bank +: 8]};

            dcmp_copier_buffer u_buffer (
                .clk_core  (clk_core),
                .core_rst  (core_rst),
                .flush     (flush),
                .push      (push_valid[bank]),
                .push_row  (push_rows[11*bank +: 11]),
                .push_word (push_word),
                .pop       (bank_drain[bank]),
                .head_row  (head_row[bank]),
                .head_word (head_word[bank]),
                .empty     (buffer_empty[bank]),
                .full      (buffer_full[bank]),
                .count     (buffer_count[bank])
            );

            // ARBITER
            // A match read wins its banks, so a full buffer that must take a word holds the read.
            assign must_drain[bank] = buffer_full[bank] && push_valid[bank];
            assign bank_read[bank] = read_fire && read_banks[bank];
            assign bank_drain[bank] = !bank_read[bank] && !buffer_empty[bank];
            assign bank_old[bank] = !bank_read[bank] && buffer_empty[bank] && old_wanted && (tail_bank == bank);
            assign bank_tail[bank] = !bank_read[bank] && buffer_empty[bank] && !old_wanted && tail_wanted && (tail_bank == bank);
            assign bank_write[bank] = bank_drain[bank] || bank_tail[bank];
            assign bank_flip[bank] = inj_arm && bank_write[bank] && (inj_site[4:2] == bank);

            wire [35:0] write_word = bank_drain[bank] ? head_word[bank] : tail_lanes;
            wire [3:0]  parity_flip = bank_flip[bank] ? (4'd1 << inj_site[1:0]) : 4'd0;
            wire [10:0] address = bank_read[bank] ? read_rows[11*bank +: 11]
                                : bank_drain[bank] ? head_row[bank]
                                : tail_row;

            dcmp_ram_2048x39 u_history_bank (
                .clk          (clk_core),
                .chip_enable  (bank_read[bank] || bank_write[bank] || bank_old[bank]),
                .write_enable (bank_write[bank]),
                .address      (address),
                .write_data   ({3'd0, write_word[35:32] ^ parity_flip, write_word[31:0]}),
                .read_data    (read_data[bank])
            );

            // READ REGISTER BESIDE THE BANK
            always @(posedge clk_core) begin
                if (core_rst) begin
                    bank_returned[bank] <= 1'b0;
                end else begin
                    bank_returned[bank] <= bank_read[bank] || bank_old[bank];
                end
            end

            always @(posedge clk_core) begin
                if (bank_returned[bank]) begin
                    bank_data[bank] <= read_data[bank][35:0];
                end
            end

            genvar lane_index;
            for (lane_index = 0; lane_index < 4; lane_index = lane_index + 1) begin : g_lane
                assign bank_lanes[36*bank + 9*lane_index +: 9] = {bank_data[bank][32+lane_index],
                                                                  bank_data[bank][8*lane_index +: 8]};
            end
        end
    endgenerate

    assign inj_flip = (bank_flip != 8'd0);

    // DEEPEST BUFFER
    // Per-bank thermometer codes ORed together, instead of a comparator tree.
    reg [5:0] fill_levels;
    reg [2:0] deepest;
    integer   index;
    integer   level;
    always @* begin
        fill_levels = 6'd0;
        for (index = 0; index < 8; index = index + 1) begin
            for (level = 0; level < 6; level = level + 1) begin
                fill_levels[level] = fill_levels[level] | (buffer_count[index] > level[2:0]);
            end
        end
        deepest = fill_levels[5] ? 3'd6
                : fill_levels[4] ? 3'd5
                : fill_levels[3] ? 3'd4
                : fill_levels[2] ? 3'd3
                : fill_levels[1] ? 3'd2
                : fill_levels[0] ? 3'd1
                : 3'd0;
    end

    assign buffer_depth = deepest;

    // TAIL STATE
    wire       new_tail = land_valid && (land_wp[1:0] != 2'd0) && (!tail_open || (land_wp[15:2] != tail_word));
    wire       old_issued = (bank_old != 8'd0);
    wire       tail_written = (bank_tail != 8'd0);

    always @(posedge clk_core) begin
        if (core_rst || flush) begin
            tail_word <= 14'd0;
            tail_fill <= 2'd0;
            tail_dirty <= 1'b0;
            old_wanted <= 1'b0;
            old_valid <= 1'b0;
            old_step1 <= 1'b0;
            old_step2 <= 1'b0;
        end else begin
            old_step1 <= old_issued;
            old_step2 <= old_step1;
            if (land_valid) begin
                tail_word <= land_wp[15:2];
                tail_fill <= land_wp[1:0];
            end
            if (new_tail) begin
                old_wanted <= 1'b1;
                old_valid <= 1'b0;
                tail_dirty <= 1'b1;
            end else begin
                if (land_valid && (land_wp[1:0] == 2'd0)) begin
                    old_wanted <= 1'b0;
                    old_valid <= 1'b0;
                end else if (old_issued) begin
                    old_wanted <= 1'b0;
                end
                if (old_arrives) begin
                    old_valid <= 1'b1;
                end
                if (land_valid && land_bytes) begin
                    tail_dirty <= 1'b1;
                end else if (tail_written) begin
                    tail_dirty <= 1'b0;
                end
            end
        end
    end

    always @(posedge clk_core) begin
        if (old_issued) begin
            old_word <= tail_word;
        end
        if (old_arrives) begin
            old_lanes <= bank_data[tail_bank];
        end
    end

endmodule
