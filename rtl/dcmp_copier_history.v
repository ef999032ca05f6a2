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
    reg  [13:0] fill_word;
    reg  [1:0]  fill_fill;
    reg         fill_dirty;
    reg         old_wanted;
    reg         old_valid;
    reg  [35:0] old_lanes;

    wire [2:0]  fill_bank = fill_word[2:0];
    wire        fill_open = (fill_fill != 2'd0);

    // LAST WORD OF A CLOSED EXTENT
    // A close step moves the write pointer to the next beat, so no later word completes the
    // extent's last partial word. It is kept here, with its own old read, until its partial write.
    reg         closed_valid;
    reg  [13:0] closed_word;
    reg  [1:0]  closed_fill;
    reg  [35:0] closed_lanes;
    reg         closed_old_wanted;
    reg         closed_old_valid;

    wire [2:0]  closed_bank = closed_word[2:0];
    wire [10:0] closed_row = closed_word[13:3];

    // OLD READS IN FLIGHT
    // Each step keeps the word it reads, as a new read may start in the cycle after another.
    reg         old_step1;
    reg         old_step2;
    reg  [13:0] old_word1;
    reg  [13:0] old_word2;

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

    wire [7:0]  bank_idle;
    wire [7:0]  bank_closed_old;
    wire [7:0]  bank_fill_old;
    wire [7:0]  old_first;

    // OLD DATA OF THE WORD BEING FILLED
    // The old lanes come straight from the read register in the cycle they arrive.
    wire        old_arrives = old_step2 && (old_word2 == fill_word) && fill_open;
    wire        old_ready = old_valid || old_arrives;
    wire [35:0] old_source = old_valid ? old_lanes : bank_data[fill_bank];

    reg  [35:0] fill_lanes;
    reg  [35:0] recent_word;
    integer     lane;
    always @* begin
        recent_word = recent_lanes[36*fill_bank +: 36];
        for (lane = 0; lane < 4; lane = lane + 1) begin
            if (lane[1:0] < fill_fill) begin
                fill_lanes[8*lane +: 8] = recent_word[9*lane +: 8];
                fill_lanes[32+lane] = recent_word[9*lane + 8];
            end else begin
                fill_lanes[8*lane +: 8] = old_source[8*lane +: 8];
                fill_lanes[32+lane] = old_source[32+lane];
            end
        end
    end

    wire        fill_wanted = fill_open && fill_dirty && old_ready;

    // OLD DATA OF THE CLOSED WORD
    wire        closed_arrives = closed_valid && !closed_old_valid && old_step2 && (old_word2 == closed_word);
    wire        closed_ready = closed_valid && (closed_old_valid || closed_arrives);

    // PARTIAL WRITE OF THIS CYCLE
    // One partial write per cycle, the closed word first.
    wire [13:0] tail_word = closed_ready ? closed_word : fill_word;
    wire [1:0]  tail_fill = closed_ready ? closed_fill : fill_fill;
    wire [2:0]  tail_bank = tail_word[2:0];
    wire [10:0] tail_row = tail_word[13:3];

    reg  [35:0] tail_lanes;
    always @* begin
        for (lane = 0; lane < 4; lane = lane + 1) begin
            if (!closed_ready) begin
                tail_lanes[8*lane +: 8] = fill_lanes[8*lane +: 8];
                tail_lanes[32+lane] = fill_lanes[32+lane];
            end else if (closed_old_valid || (lane[1:0] < tail_fill)) begin
                tail_lanes[8*lane +: 8] = closed_lanes[8*lane +: 8];
                tail_lanes[32+lane] = closed_lanes[32+lane];
            end else begin
                tail_lanes[8*lane +: 8] = bank_data[closed_bank][8*lane +: 8];
                tail_lanes[32+lane] = bank_data[closed_bank][32+lane];
            end
        end
    end

    wire        tail_wanted = closed_ready || fill_wanted;

    // OLD READ REQUESTS
    // A word's old read starts in the cycle its first bytes land, so that its partial write can
    // come in the cycle after the extent's close step. The closed word's read goes first, and an
    // old read takes its bank ahead of a partial write.
    wire        new_tail = land_valid && (land_wp[1:0] != 2'd0) && (!fill_open || (land_wp[15:2] != fill_word));
    wire        fill_request = new_tail || (old_wanted && fill_open);
    wire [13:0] fill_request_word = new_tail ? land_wp[15:2] : fill_word;
    wire        closed_request = closed_valid && closed_old_wanted;
    wire [10:0] old_row = closed_request ? closed_row : fill_request_word[13:3];
    wire        closed_old_issued = (bank_closed_old != 8'd0);
    wire        fill_old_issued = (bank_fill_old != 8'd0);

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
            assign bank_idle[bank] = !bank_read[bank] && buffer_empty[bank];
            assign old_first[bank] = (closed_request ? (closed_bank == bank) : (fill_request && (fill_request_word[2:0] == bank)))
                                     && !(closed_ready && (closed_bank == bank));
            assign bank_old[bank] = bank_idle[bank] && old_first[bank];
            assign bank_closed_old[bank] = bank_old[bank] && closed_request;
            assign bank_fill_old[bank] = bank_old[bank] && !closed_request;
            assign bank_tail[bank] = bank_idle[bank] && tail_wanted && (tail_bank == bank) && !old_first[bank];
            assign bank_write[bank] = bank_drain[bank] || bank_tail[bank];
            // A parity injection is made only in a whole-word write, a write buffer's drain. A partial
            // write of the word being filled is written whole later with correct parity, and a closed
            // word is never read again, so a flip in either would go unseen; the arm stays for the drain.
            assign bank_flip[bank] = inj_arm && bank_drain[bank] && (inj_site[4:2] == bank);

            wire [35:0] write_word = bank_drain[bank] ? head_word[bank] : tail_lanes;
            wire [3:0]  parity_flip = bank_flip[bank] ? (4'd1 << inj_site[1:0]) : 4'd0;
            wire [10:0] address = bank_read[bank] ? read_rows[11*bank +: 11]
                                : bank_drain[bank] ? head_row[bank]
                                : old_first[bank] ? old_row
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

    // FILL STATE
    wire       tail_written = (bank_tail != 8'd0);
    wire       fill_written = tail_written && !closed_ready;
    wire       closed_written = tail_written && closed_ready;

    always @(posedge clk_core) begin
        if (core_rst || flush) begin
            fill_word <= 14'd0;
            fill_fill <= 2'd0;
            fill_dirty <= 1'b0;
            old_wanted <= 1'b0;
            old_valid <= 1'b0;
            old_step1 <= 1'b0;
            old_step2 <= 1'b0;
        end else begin
            old_step1 <= closed_old_issued || fill_old_issued;
            old_step2 <= old_step1;
            if (land_valid) begin
                fill_word <= land_wp[15:2];
                fill_fill <= land_wp[1:0];
            end
            if (new_tail) begin
                old_wanted <= !fill_old_issued;
                old_valid <= 1'b0;
                fill_dirty <= 1'b1;
            end else begin
                if (land_valid && (land_wp[1:0] == 2'd0)) begin
                    old_wanted <= 1'b0;
                    old_valid <= 1'b0;
                end else if (fill_old_issued) begin
                    old_wanted <= 1'b0;
                end
                if (old_arrives) begin
                    old_valid <= 1'b1;
                end
                if (land_valid && land_bytes) begin
                    fill_dirty <= 1'b1;
                end else if (fill_written) begin
                    fill_dirty <= 1'b0;
                end
            end
        end
    end

    always @(posedge clk_core) begin
        old_word1 <= closed_request ? closed_word : fill_request_word;
        old_word2 <= old_word1;
        if (old_arrives) begin
            old_lanes <= bank_data[fill_bank];
        end
    end

    // CLOSED WORD STATE
    // A close step lands with no bytes on a beat boundary. The closed word is dropped when a newer
    // write reaches its word, which only a full turn of the history or a pointer resync can bring.
    wire [10:0] closed_push_row = push_rows[11*closed_bank +: 11];
    wire        closed_overwritten = (push_valid[closed_bank] && (closed_push_row == closed_row))
                                     || (land_valid && (land_wp[15:2] == closed_word));
    wire        closed_free = !closed_valid || closed_written || closed_overwritten;
    wire        close_lands = land_valid && !land_bytes;
    wire        closed_take = close_lands && fill_open && fill_dirty && !fill_written && closed_free;

    always @(posedge clk_core) begin
        if (core_rst || flush) begin
            closed_valid <= 1'b0;
            closed_old_wanted <= 1'b0;
            closed_old_valid <= 1'b0;
        end else if (closed_take) begin
            closed_valid <= 1'b1;
            closed_old_wanted <= old_wanted && !fill_old_issued;
            closed_old_valid <= old_ready;
        end else begin
            if (closed_written || closed_overwritten) begin
                closed_valid <= 1'b0;
            end
            if (closed_old_issued) begin
                closed_old_wanted <= 1'b0;
            end
            if (closed_arrives) begin
                closed_old_valid <= 1'b1;
            end
        end
    end

    always @(posedge clk_core) begin
        if (closed_take) begin
            closed_word <= fill_word;
            closed_fill <= fill_fill;
            closed_lanes <= fill_lanes;
        end else if (closed_arrives) begin
            closed_lanes <= tail_lanes;
        end
    end

endmodule
