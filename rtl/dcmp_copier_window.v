// Copier merge loop: forwarding window, replication and merge of one chunk per cycle.
module dcmp_copier_window (
    input  wire          clk_core,
    input  wire          core_rst,
    input  wire          scan_en,
    input  wire          flush,

    // chunk from the select stage
    input  wire          merge_valid,
    input  wire [15:0]   merge_wp,
    input  wire [5:0]    merge_lit,
    input  wire [5:0]    merge_match,
    input  wire [4:0]    merge_source,
    input  wire          merge_far,
    input  wire          merge_close,
    input  wire          merge_record,
    input  wire          merge_end,
    input  wire          merge_format,
    input  wire          merge_mark,
    input  wire [287:0]  merge_lanes,
    input  wire [159:0]  merge_select,
    input  wire [127:0]  merge_code,
    input  wire [5:0]    merge_pair_lit,
    input  wire [5:0]    merge_pair_match,
    input  wire [4:0]    merge_pair_rotate,
    input  wire [4:0]    merge_pair_source,
    input  wire          merge_pair_far,
    input  wire [127:0]  merge_pair_code,

    // history read data and its parity check
    input  wire [287:0]  bank_lanes,
    output wire [31:0]   bank_live,
    input  wire [31:0]   bank_error,

    // complete words to the write buffers
    output wire [7:0]    push_valid,
    output wire [87:0]   push_rows,
    output wire [287:0]  push_lanes,
    output wire [287:0]  recent_lanes,

    // beat records to the assembler
    output reg           record_valid,
    output wire [255:0]  record_data,
    output wire [31:0]   record_parity,
    output reg  [5:0]    record_count,
    output reg           record_end,
    output reg           record_format,
    output reg           record_mark
);

    // WINDOW REGISTERS
    reg  [287:0] recent;
    reg  [287:0] beat1;
    reg  [287:0] beat2;
    reg  [287:0] beat3;
    reg  [287:0] beat4;
    reg  [287:0] beat5;
    reg  [287:0] beat6;
    reg  [287:0] beat7;
    reg  [287:0] beat8;
    reg          extent_marked;

    // LANE MASKS
    wire [4:0]   start_lane = merge_wp[4:0];
    wire [4:0]   match_lane = merge_wp[4:0] + merge_lit[4:0];
    wire [5:0]   own_bytes = merge_lit + merge_match;
    wire [5:0]   bytes = own_bytes + merge_pair_lit + merge_pair_match;
    wire [4:0]   pair_lit_lane = merge_wp[4:0] + own_bytes[4:0];
    wire [4:0]   pair_match_lane = pair_lit_lane + merge_pair_lit[4:0];
    reg  [31:0]  own_lit_mask;
    reg  [31:0]  lit_mask;
    reg  [31:0]  match_mask;
    reg  [31:0]  pair_match_mask;
    reg  [31:0]  pair_used;
    reg  [4:0]   offset_from_pair_lit;
    reg  [4:0]   offset_from_pair_match;
    reg  [4:0]   offset_from_pair_source;
    reg  [31:0]  beat_old_mask;
    reg  [31:0]  word_old_mask;
    reg  [31:0]  source_used;
    reg  [4:0]   offset_from_start;
    reg  [4:0]   offset_from_match;
    reg  [4:0]   offset_from_source;
    integer      lane;
    always @* begin
        for (lane = 0; lane < 32; lane = lane + 1) begin
            offset_from_start = lane[4:0] - start_lane;
            offset_from_match = lane[4:0] - match_lane;
            offset_from_source = lane[4:0] - merge_source;
            offset_from_pair_lit = lane[4:0] - pair_lit_lane;
            offset_from_pair_match = lane[4:0] - pair_match_lane;
            offset_from_pair_source = lane[4:0] - merge_pair_source;
            own_lit_mask[lane] = ({1'b0, offset_from_start} < merge_lit);
            lit_mask[lane] = own_lit_mask[lane] || ({1'b0, offset_from_pair_lit} < merge_pair_lit);
            pair_match_mask[lane] = ({1'b0, offset_from_pair_match} < merge_pair_match);
            pair_used[lane] = merge_pair_far && ({1'b0, offset_from_pair_source} < merge_pair_match);
            match_mask[lane] = ({1'b0, offset_from_match} < merge_match);
            beat_old_mask[lane] = (lane[4:0] < start_lane);
            word_old_mask[lane] = (lane[4:2] == start_lane[4:2]) && (lane[1:0] < start_lane[1:0]);
            source_used[lane] = ({1'b0, offset_from_source} < merge_match);
        end
    end

    // SOURCE LANES
    // The pre-merge lanes hold the 32 bytes before the match start, literals of this chunk included.
    // They enter the source tree last, as they depend on the previous cycle's merge.
    reg  [287:0] premerge;
    reg  [287:0] source;
    reg  [3:0]   code;
    reg  [8:0]   pair01;
    reg  [8:0]   pair23;
    reg  [8:0]   pair45;
    reg  [8:0]   pair67;
    reg  [8:0]   quad03;
    reg  [8:0]   quad47;
    reg  [8:0]   octet07;
    reg  [8:0]   upper;
    always @* begin
        for (lane = 0; lane < 32; lane = lane + 1) begin
            code = merge_code[4*lane +: 4];
            premerge[9*lane +: 9] = own_lit_mask[lane] ? merge_lanes[9*lane +: 9] : recent[9*lane +: 9];
            pair01 = code[0] ? beat1[9*lane +: 9] : recent[9*lane +: 9];
            pair23 = code[0] ? beat3[9*lane +: 9] : beat2[9*lane +: 9];
            pair45 = code[0] ? beat5[9*lane +: 9] : beat4[9*lane +: 9];
            pair67 = code[0] ? beat7[9*lane +: 9] : beat6[9*lane +: 9];
            quad03 = code[1] ? pair23 : pair01;
            quad47 = code[1] ? pair67 : pair45;
            octet07 = code[2] ? quad47 : quad03;
            upper = code[1] ? bank_lanes[9*lane +: 9] : (code[0] ? premerge[9*lane +: 9] : beat8[9*lane +: 9]);
            source[9*lane +: 9] = code[3] ? upper : octet07;
        end
    end

    // B'S SOURCE AND ROTATION
    // Registers only: the completed beats or the bank read, then one rotation by B's offset.
    reg  [287:0] pair_source_lanes;
    reg  [3:0]   pair_code;
    reg  [8:0]   pair_low;
    reg  [8:0]   pair_high;
    always @* begin
        for (lane = 0; lane < 32; lane = lane + 1) begin
            pair_code = merge_pair_code[4*lane +: 4];
            case (pair_code[2:0])
                3'd0: pair_low = recent[9*lane +: 9];
                3'd1: pair_low = beat1[9*lane +: 9];
                3'd2: pair_low = beat2[9*lane +: 9];
                3'd3: pair_low = beat3[9*lane +: 9];
                3'd4: pair_low = beat4[9*lane +: 9];
                3'd5: pair_low = beat5[9*lane +: 9];
                3'd6: pair_low = beat6[9*lane +: 9];
                default: pair_low = beat7[9*lane +: 9];
            endcase
            pair_high = pair_code[1] ? bank_lanes[9*lane +: 9] : beat8[9*lane +: 9];
            pair_source_lanes[9*lane +: 9] = pair_code[3] ? pair_high : pair_low;
        end
    end

    wire [287:0] pair_rotate1 = merge_pair_rotate[0] ? {pair_source_lanes[278:0], pair_source_lanes[287:279]} : pair_source_lanes;
    wire [287:0] pair_rotate2 = merge_pair_rotate[1] ? {pair_rotate1[269:0], pair_rotate1[287:270]} : pair_rotate1;
    wire [287:0] pair_rotate4 = merge_pair_rotate[2] ? {pair_rotate2[251:0], pair_rotate2[287:252]} : pair_rotate2;
    wire [287:0] pair_rotate8 = merge_pair_rotate[3] ? {pair_rotate4[215:0], pair_rotate4[287:216]} : pair_rotate4;
    wire [287:0] pair_picked = merge_pair_rotate[4] ? {pair_rotate8[143:0], pair_rotate8[287:144]} : pair_rotate8;

    // REPLICATE
    // One 32-to-1 selector per output bit, on bit planes of the source lanes.
    reg  [31:0]  plane [0:8];
    reg  [287:0] picked;
    integer      bit_index;
    always @* begin
        for (bit_index = 0; bit_index < 9; bit_index = bit_index + 1) begin
            for (lane = 0; lane < 32; lane = lane + 1) begin
                plane[bit_index][lane] = source[9*lane + bit_index];
            end
        end
        for (lane = 0; lane < 32; lane = lane + 1) begin
            for (bit_index = 0; bit_index < 9; bit_index = bit_index + 1) begin
                picked[9*lane + bit_index] = plane[bit_index][merge_select[5*lane +: 5]];
            end
        end
    end

    // MERGE
    reg  [287:0] merged;
    reg  [287:0] completed;
    reg  [287:0] words;
    always @* begin
        for (lane = 0; lane < 32; lane = lane + 1) begin
            if (lit_mask[lane]) begin
                merged[9*lane +: 9] = merge_lanes[9*lane +: 9];
            end else if (match_mask[lane]) begin
                merged[9*lane +: 9] = picked[9*lane +: 9];
            end else if (pair_match_mask[lane]) begin
                merged[9*lane +: 9] = pair_picked[9*lane +: 9];
            end else begin
                merged[9*lane +: 9] = recent[9*lane +: 9];
            end
            completed[9*lane +: 9] = beat_old_mask[lane] ? recent[9*lane +: 9] : merged[9*lane +: 9];
            words[9*lane +: 9] = word_old_mask[lane] ? recent[9*lane +: 9] : merged[9*lane +: 9];
        end
    end

    // BEAT COMPLETION
    wire         shift = merge_valid && (merge_close ? (start_lane != 5'd0) : ({1'b0, start_lane} + bytes >= 6'd32));
    wire [31:0]  own_used = merge_far ? source_used : 32'd0;
    wire         chunk_bad = merge_mark || ((bank_error & (own_used | pair_used)) != 32'd0);

    assign bank_live = merge_valid ? (own_used | pair_used) : 32'd0;

    // COMPLETE WORDS
    reg  [7:0]   push_mask;
    reg  [87:0]  push_row;
    reg  [4:0]   word_end_offset;
    integer      bank;
    always @* begin
        for (bank = 0; bank < 8; bank = bank + 1) begin
            word_end_offset = {bank[2:0], 2'd3} - start_lane;
            push_mask[bank] = merge_valid && !merge_close && ({1'b0, word_end_offset} < bytes);
            push_row[11*bank +: 11] = ({bank[2:0], 2'd3} >= start_lane) ? merge_wp[15:5] : merge_wp[15:5] + 11'd1;
        end
    end

    assign push_valid = push_mask;
    assign push_rows = push_row;
    assign push_lanes = words;
    assign recent_lanes = recent;

    // WINDOW UPDATE
    wire recent_clock;
    dcmp_clock_gate u_recent_gate (
        .clk         (clk_core),
        .enable      (merge_valid || core_rst),
        .test_enable (scan_en),
        .gated_clk   (recent_clock)
    );

    always @(posedge recent_clock) begin
        recent <= merged;
    end

    wire window_clock;
    dcmp_clock_gate u_window_gate (
        .clk         (clk_core),
        .enable      (shift || core_rst),
        .test_enable (scan_en),
        .gated_clk   (window_clock)
    );

    always @(posedge window_clock) begin
        beat1 <= completed;
        beat2 <= beat1;
        beat3 <= beat2;
        beat4 <= beat3;
        beat5 <= beat4;
        beat6 <= beat5;
        beat7 <= beat6;
        beat8 <= beat7;
    end

    // RECORDS
    // A record's data is the newest window beat. A record of no bytes carries none.
    always @(posedge clk_core) begin
        if (core_rst || flush) begin
            record_valid <= 1'b0;
            extent_marked <= 1'b0;
        end else begin
            record_valid <= merge_valid && merge_record;
            if (merge_valid && merge_record && merge_end) begin
                extent_marked <= 1'b0;
            end else if (merge_valid && chunk_bad) begin
                extent_marked <= 1'b1;
            end
        end
    end

    always @(posedge clk_core) begin
        if (merge_valid && merge_record) begin
            record_count <= merge_close ? {1'b0, start_lane} : 6'd32;
            record_end <= merge_end;
            record_format <= merge_format;
            record_mark <= extent_marked || chunk_bad;
        end
    end

    genvar byte_lane;
    generate
        for (byte_lane = 0; byte_lane < 32; byte_lane = byte_lane + 1) begin : g_record
            assign record_data[8*byte_lane +: 8] = beat1[9*byte_lane +: 8];
            assign record_parity[byte_lane] = beat1[9*byte_lane + 8];
        end
    endgenerate

endmodule
