// LZ4 sequence parser writing queue entries and literal runs.
module dcmp_parser #(
    parameter PARSER_LANES = 2
) (
    input  wire                          clk_core,
    input  wire                          core_rst,
    input  wire                          scan_en,
    input  wire                          flush,
    input  wire                          pb_valid,
    input  wire [255:0]                  pb_data,
    input  wire [31:0]                   pb_keep,
    input  wire                          pb_last,
    input  wire                          pb_first,
    input  wire [6:0]                    pb_index,
    input  wire [23:0]                   pb_clen,
    input  wire [23:0]                   pb_dlen,
    output reg                           pb_ready,
    output wire                          lr_valid,
    output wire [11:0]                   lr_pos,
    output wire [10:0]                   lr_len,
    input  wire                          lr_ready,
    output reg  [11:0]                   ps_hold_pos,
    output reg                           ps_lit_issued,
    output wire                          seq_valid,
    output wire [63:0]                   seq_entry,
    output wire                          seq_valid2,
    output wire [63:0]                   seq_entry2,
    input  wire [1:0]                    seq_take,
    output wire [16*3*PARSER_LANES-1:0]  ps_chk_value,
    output wire [2*3*PARSER_LANES-1:0]   ps_chk_res,
    output wire [3*PARSER_LANES-1:0]     ps_chk_live,
    input  wire [3*PARSER_LANES-1:0]     ps_chk_err
);

    localparam LANES = PARSER_LANES;

    // PARSE MODES
    localparam [2:0] MODE_TOKEN      = 3'd0;
    localparam [2:0] MODE_LIT_EXT    = 3'd1;
    localparam [2:0] MODE_LENGTH     = 3'd2;
    localparam [2:0] MODE_LITERALS   = 3'd3;
    localparam [2:0] MODE_MATCH_EXT  = 3'd4;
    localparam [2:0] MODE_MATCH_EMIT = 3'd5;
    localparam [2:0] MODE_ERROR      = 3'd6;
    localparam [2:0] MODE_SKIP       = 3'd7;

    wire clear = core_rst | flush;

    genvar g;
    integer i;

    // RESIDUE HELPERS
    function [1:0] residue_of_nibble;
        input [3:0] value;
        begin
            case (value)
                4'd0, 4'd3, 4'd6, 4'd9, 4'd12, 4'd15: residue_of_nibble = 2'd0;
                4'd1, 4'd4, 4'd7, 4'd10, 4'd13:       residue_of_nibble = 2'd1;
                default:                              residue_of_nibble = 2'd2;
            endcase
        end
    endfunction

    function [1:0] residue_add;
        input [1:0] left;
        input [1:0] right;
        reg   [2:0] sum;
        begin
            sum = {1'b0, left} + {1'b0, right};
            residue_add = (sum >= 3'd3) ? sum[1:0] - 2'd3 : sum[1:0];
        end
    endfunction

    // 16 mod 3 = 1, so a byte's residue is that of the sum of its nibbles
    function [1:0] residue_of_byte;
        input [7:0] value;
        begin
            residue_of_byte = residue_add(residue_of_nibble(value[7:4]), residue_of_nibble(value[3:0]));
        end
    endfunction

    // residue after one 1 KiB piece, since 1024 mod 3 = 1
    function [1:0] residue_less_piece;
        input [1:0] value;
        begin
            residue_less_piece = residue_add(value, 2'd2);
        end
    endfunction

    // 16 mod 3 = 1, and 2^24 mod 3 = 1
    function [1:0] residue_of_length;
        input [24:0] value;
        reg   [1:0]  low;
        reg   [1:0]  high;
        begin
            low = residue_add(residue_add(residue_of_nibble(value[3:0]), residue_of_nibble(value[7:4])),
                              residue_of_nibble(value[11:8]));
            high = residue_add(residue_add(residue_of_nibble(value[15:12]), residue_of_nibble(value[19:16])),
                               residue_add(residue_of_nibble(value[23:20]), {1'b0, value[24]}));
            residue_of_length = residue_add(low, high);
        end
    endfunction

    // residue of a difference, since negation swaps residues 1 and 2
    function [1:0] residue_less;
        input [1:0] left;
        input [1:0] right;
        begin
            residue_less = residue_add(left, {right[0], right[1]});
        end
    endfunction

    // token reach: next token position from a slot's byte, all 1s when the token takes the slow path
    function [6:0] token_reach;
        input [4:0] at;
        input [7:0] token;
        input [7:0] extension;
        reg   [9:0] reach;
        reg         slow;
        begin
            if (token[7:4] == 4'hf) begin
                reach = {5'd0, at} + 10'd19 + {2'd0, extension} + {9'd0, token[3:0] == 4'hf};
            end else begin
                reach = {5'd0, at} + 10'd3 + {6'd0, token[7:4]} + {9'd0, token[3:0] == 4'hf};
            end
            slow = (token[7:4] == 4'hf) & ((at == 5'd31) | (extension == 8'hff));
            token_reach = (slow | (reach[9:6] != 4'd0)) ? 7'h7f : {1'b0, reach[5:0]};
        end
    endfunction

    // INPUT BEAT CHECKS
    reg [5:0] keep_count;

    always @* begin
        keep_count = 6'd0;
        for (i = 0; i < 32; i = i + 1) begin
            keep_count = keep_count + {5'd0, pb_keep[i]};
        end
    end

    // input bytes still due by clen
    reg  [23:0] input_left;
    wire [23:0] left_base = pb_first ? pb_clen : input_left;
    wire        left_small = left_base[23:6] == 18'd0;
    wire        beat_over = left_small & (left_base[5:0] < keep_count);
    wire        beat_exact = left_small & (left_base[5:0] == keep_count);
    wire        short_beat = ~pb_last & (keep_count != 6'd32);

    // The extent's good bytes end at byte clen, at a short beat's first missing byte, or at the
    // packet's end, and a cut beat ends the extent there with a format error.
    wire [5:0]  beat_bytes = beat_over ? left_base[5:0] : keep_count;
    wire        beat_cut = short_beat | beat_over | (pb_last & ~beat_exact);

    always @(posedge clk_core) begin
        if (pb_valid) begin
            input_left <= beat_over ? 24'd0 : left_base - {18'd0, keep_count};
        end
    end

    // BEAT WINDOW
    // Four beat slots shift down by at most one beat per cycle, and the parse reads slots 0 and 1.
    // The shift is decided by the registered position alone, so the parse may run one cycle in
    // slot 1 before slot 0 leaves. Slots 0 and 1 keep the token reach of each byte.
    reg  [2:0]    occupancy;
    wire [23:0]   slot_bytes;
    wire [3:0]    slot_last;
    wire [3:0]    slot_first;
    wire [3:0]    slot_cut;
    wire [27:0]   slot_index;
    wire [95:0]   slot_dlen;
    wire [1023:0] window_data;
    wire [64*7-1:0] slot_reach;
    wire          window_shift;
    wire          arrive = pb_valid & ~flush;
    wire [23:0]   above_bytes = {6'd0, slot_bytes[23:6]};
    wire [3:0]    above_last = {1'b0, slot_last[3:1]};
    wire [3:0]    above_first = {1'b0, slot_first[3:1]};
    wire [3:0]    above_cut = {1'b0, slot_cut[3:1]};
    wire [27:0]   above_index = {7'd0, slot_index[27:7]};
    wire [95:0]   above_dlen = {24'd0, slot_dlen[95:24]};
    wire [2:0]    occupancy_kept = occupancy - {2'd0, window_shift};
    wire [2:0]    occupancy_next = occupancy_kept + {2'd0, arrive};

    // ENTERING REACH
    // Slot 1 loads from slot 2 only while three slots are full, and from the input otherwise, so
    // one reach decoder serves both; slot 0 loads from the input only when the window is empty.
    wire [255:0]    entering_data = (occupancy > 3'd2) ? window_data[767:512] : pb_data;
    wire [32*7-1:0] entering_reach;

    generate
        for (g = 0; g < 32; g = g + 1) begin : gen_entering_reach
            wire [7:0] extension;
            if (g < 31) begin : gen_inside
                assign extension = entering_data[8*(g+1) +: 8];
            end else begin : gen_edge
                assign extension = 8'd0;
            end
            assign entering_reach[7*g +: 7] = token_reach(g, entering_data[8*g +: 8], extension);
        end
    endgenerate

    generate
        for (g = 0; g < 4; g = g + 1) begin : gen_slot
            localparam [2:0] SLOT = g;
            localparam [2:0] ABOVE = g + 1;
            wire          from_input = arrive & (occupancy_kept == SLOT);
            wire          from_above = window_shift & (occupancy > ABOVE);
            wire          slot_clock;
            wire [255:0]  above_data;
            reg  [255:0]  data;

            if (g < 3) begin : gen_above
                assign above_data = window_data[256*(g+1) +: 256];
            end else begin : gen_top
                assign above_data = pb_data;
            end

            dcmp_clock_gate u_slot_gate (
                .clk         (clk_core),
                .enable      (from_input | from_above | core_rst),
                .test_enable (scan_en),
                .gated_clk   (slot_clock)
            );

            always @(posedge slot_clock) begin
                data <= from_input ? pb_data : above_data;
            end

            assign window_data[256*g +: 256] = data;

            // token reach of the parsed slots
            if (g < 2) begin : gen_reach
                reg [32*7-1:0] reach;

                if (g == 0) begin : gen_lower
                    always @(posedge slot_clock) begin
                        reach <= from_input ? entering_reach : slot_reach[32*7 +: 32*7];
                    end
                end else begin : gen_upper
                    always @(posedge slot_clock) begin
                        reach <= entering_reach;
                    end
                end

                assign slot_reach[32*7*g +: 32*7] = reach;
            end

            // beat side information
            reg  [5:0]  bytes;
            reg         last;
            reg         first;
            reg         cut;
            reg  [6:0]  index;
            reg  [23:0] dlen;

            always @(posedge clk_core) begin
                if (from_input) begin
                    bytes <= beat_bytes;
                    last <= pb_last;
                    first <= pb_first;
                    cut <= beat_cut;
                    index <= pb_index;
                    dlen <= pb_dlen;
                end else if (from_above) begin
                    bytes <= above_bytes[6*g +: 6];
                    last <= above_last[g];
                    first <= above_first[g];
                    cut <= above_cut[g];
                    index <= above_index[7*g +: 7];
                    dlen <= above_dlen[24*g +: 24];
                end
            end

            assign slot_bytes[6*g +: 6] = bytes;
            assign slot_last[g] = last;
            assign slot_first[g] = first;
            assign slot_cut[g] = cut;
            assign slot_index[7*g +: 7] = index;
            assign slot_dlen[24*g +: 24] = dlen;
        end
    endgenerate

    // pb_ready leaves room for a beat in this cycle and one in the next
    always @(posedge clk_core) begin
        if (clear) begin
            occupancy <= 3'd0;
            pb_ready <= 1'b0;
        end else begin
            occupancy <= occupancy_next;
            pb_ready <= occupancy_next <= 3'd2;
        end
    end

    // WINDOW VIEW
    wire         w0_valid = occupancy != 3'd0;
    wire         w1_valid = occupancy > 3'd1;
    wire [5:0]   w0_bytes = slot_bytes[5:0];
    wire [5:0]   w1_bytes = slot_bytes[11:6];
    wire         w0_last = slot_last[0];
    wire         w1_last = slot_last[1];
    wire         w0_first = slot_first[0];
    wire         w0_cut = slot_cut[0];
    wire         w1_cut = slot_cut[1];
    wire         w0_stop = w0_last | w0_cut;
    wire         w1_stop = w1_last | w1_cut;
    wire [6:0]   w0_index = slot_index[6:0];
    wire [23:0]  w0_dlen = slot_dlen[23:0];
    wire [511:0] view = window_data[511:0];
    wire [527:0] view_padded = {16'd0, view};
    wire         w1_usable = w0_valid & w1_valid & ~w0_stop;
    wire [6:0]   avail = ~w0_valid ? 7'd0 : (w1_usable ? 7'd32 + {1'b0, w1_bytes} : {1'b0, w0_bytes});
    wire         ends_in_window = w0_valid & (w0_stop | (w1_usable & w1_stop));
    // the window ends at a cut, where only a format error can follow
    wire         window_cut = w0_stop ? w0_cut : w1_cut;
    wire [6:0]   limit = avail[6] ? 7'd63 : avail;
    wire [6:0]   fast_limit = (ends_in_window && avail != 7'd0) ? avail - 7'd1 : limit;

    // reach in window positions; slot 1 reaches past the window are slow
    wire [64*7-1:0] view_reach;

    generate
        for (g = 0; g < 32; g = g + 1) begin : gen_view_reach
            wire [6:0] upper = slot_reach[7*(32+g) +: 7];
            assign view_reach[7*g +: 7] = slot_reach[7*g +: 7];
            assign view_reach[7*(32+g) +: 7] = {upper[6] | upper[5], 1'b1, upper[4:0]};
        end
    endgenerate

    // PARSE STATE
    // The position is kept in binary and one-hot; the one-hot form drives the byte selects.
    reg  [2:0]  mode;
    reg         started;
    reg  [5:0]  position;
    reg  [63:0] position_hot;
    reg  [1:0]  extent_tag;
    reg         first_pending;
    reg  [23:0] extent_dlen;
    reg  [3:0]  match_code;
    reg  [1:0]  match_code_residue;     // of the match length, nibble plus 4
    reg  [24:0] skip_left;
    reg  [1:0]  skip_residue;
    reg  [24:0] emit_left;
    reg  [1:0]  emit_residue;
    reg  [11:0] emit_pos;
    reg  [15:0] match_offset_q;
    reg  [1:0]  match_offset_res_q;
    reg  [24:0] ext_sum;
    reg  [1:0]  ext_sum_residue;
    reg  [13:0] ext_weight;             // 255 per 0xff byte, so its residue is 0
    reg  [7:0]  ext_byte;
    reg  [1:0]  ext_byte_residue;
    reg  [1:0]  error_residue;
    reg         length_is_match;
    reg  [6:0]  next_index;
    reg         skip_request;
    reg  [1:0]  skip_request_tag;
    wire        output_ready;
    wire        shift_pending = started & position[5] & ~w0_last;

    // FIFO byte position of a window byte
    function [11:0] window_pos;
        input [6:0] index;
        input [6:0] offset;
        begin
            window_pos = {index + {5'd0, offset[6:5]}, offset[4:0]};
        end
    endfunction

    // POSITION SELECTS
    // Bytes at the position and after it for the token, and before it for the offset and the
    // match extension of the sequence decoded in the previous cycle.
    reg [6:0] here_reach;
    reg [7:0] here_byte;
    reg [7:0] next_byte;
    reg [7:0] third_byte;
    reg [7:0] back_byte1;
    reg [7:0] back_byte2;
    reg [7:0] back_byte3;

    always @* begin
        here_reach = 7'd0;
        here_byte = 8'd0;
        next_byte = 8'd0;
        third_byte = 8'd0;
        back_byte1 = 8'd0;
        back_byte2 = 8'd0;
        back_byte3 = 8'd0;
        for (i = 0; i < 64; i = i + 1) begin
            here_reach = here_reach | ({7{position_hot[i]}} & view_reach[7*i +: 7]);
            here_byte = here_byte | ({8{position_hot[i]}} & view_padded[8*i +: 8]);
            next_byte = next_byte | ({8{position_hot[i]}} & view_padded[8*i+8 +: 8]);
            third_byte = third_byte | ({8{position_hot[i]}} & view_padded[8*i+16 +: 8]);
            if (i >= 1) begin
                back_byte1 = back_byte1 | ({8{position_hot[i]}} & view[8*i-8 +: 8]);
            end
            if (i >= 2) begin
                back_byte2 = back_byte2 | ({8{position_hot[i]}} & view[8*i-16 +: 8]);
            end
            if (i >= 3) begin
                back_byte3 = back_byte3 | ({8{position_hot[i]}} & view[8*i-24 +: 8]);
            end
        end
    end

    wire [7:0] token0 = here_byte;
    wire [7:0] token0_extension = next_byte;

    // FAST LANES
    // A lane takes a token with at most one literal extension byte and one match extension byte
    // when the sequence ends in the window. The match extension byte is read in the next cycle;
    // if it is 255 that cycle turns into the slow extension scan. Only the last lane of a cycle
    // may carry a match extension, so every lane starts on a real token.
    wire                   redirect;
    wire                   skip_hit = skip_request & (skip_request_tag == extent_tag) & (mode != MODE_SKIP);
    wire                   token_go = started & w0_valid & ~skip_hit & ~redirect & (mode == MODE_TOKEN) & output_ready;
    wire [7*(LANES+1)-1:0] lane_start;
    wire [LANES:0]         lane_go;
    wire [LANES-1:0]       lane_fast;
    wire [LANES-1:0]       lane_extended;
    wire [LANES*11-1:0]    lane_lit_len;
    wire [LANES*2-1:0]     lane_lit_res;
    wire [LANES*12-1:0]    lane_lit_pos;
    wire [LANES*11-1:0]    lane_match_len;
    wire [LANES*2-1:0]     lane_match_res;
    wire [LANES*16-1:0]    lane_offset;
    wire [LANES*2-1:0]     lane_offset_res;

    assign lane_start[6:0] = {1'b0, position};
    assign lane_go[0] = token_go;

    generate
        for (g = 0; g < LANES; g = g + 1) begin : gen_lane
            wire [6:0]  start = lane_start[7*g +: 7];
            wire [6:0]  next_token;
            wire [7:0]  token;
            wire [7:0]  extension;
            wire        literal_extended = token[7:4] == 4'hf;
            wire [6:0]  literal_start = start + 7'd1 + {6'd0, literal_extended};

            // lane 0 reads through the one-hot position
            if (g == 0) begin : gen_first
                assign next_token = here_reach;
                assign token = token0;
                assign extension = token0_extension;
            end else begin : gen_next
                assign next_token = start[6] ? 7'h7f : view_reach[7*start[5:0] +: 7];
                assign token = view[8*start[5:0] +: 8];
                assign extension = view_padded[8*start[5:0]+8 +: 8];
            end

            // a lane followed by another has no match extension, so its offset ends before the next token
            if (g < LANES - 1) begin : gen_inner_offset
                wire [5:0]  offset_index = next_token[5:0] - 6'd2;
                wire [15:0] offset_bytes = view[8*offset_index +: 16];
                assign lane_offset[16*g +: 16] = offset_bytes;
                assign lane_offset_res[2*g +: 2] = residue_add(residue_of_byte(offset_bytes[15:8]), residue_of_byte(offset_bytes[7:0]));
            end else begin : gen_last_offset
                assign lane_offset[16*g +: 16] = 16'd0;
                assign lane_offset_res[2*g +: 2] = 2'd0;
            end

            assign lane_fast[g] = next_token <= fast_limit;
            assign lane_extended[g] = token[3:0] == 4'hf;
            if (g == 0) begin : gen_go_first
                assign lane_go[g+1] = lane_go[g] & lane_fast[g];
            end else begin : gen_go_next
                assign lane_go[g+1] = lane_go[g] & lane_fast[g] & ~lane_extended[g-1];
            end
            assign lane_start[7*(g+1) +: 7] = next_token;
            assign lane_lit_len[11*g +: 11] = literal_extended ? {3'd0, extension} + 11'd15 : {7'd0, token[7:4]};
            assign lane_lit_res[2*g +: 2] = literal_extended ? residue_of_byte(extension) : residue_of_nibble(token[7:4]);
            assign lane_lit_pos[12*g +: 12] = window_pos(w0_index, literal_start);
            assign lane_match_len[11*g +: 11] = {7'd0, token[3:0]} + 11'd4;
            assign lane_match_res[2*g +: 2] = residue_add(residue_of_nibble(token[3:0]), 2'd1);
        end
    endgenerate

    reg [6:0] fast_position;

    always @* begin
        fast_position = {1'b0, position};
        for (i = 0; i < LANES; i = i + 1) begin
            if (lane_go[i+1]) begin
                fast_position = lane_start[7*(i+1) +: 7];
            end
        end
    end

    // EXTENSION SCAN
    // Finds the first byte other than 255 in slot 0 from the scan start on.
    wire [5:0]  scan_start = position + {5'd0, mode == MODE_TOKEN};
    reg  [31:0] scan_stop;
    reg         scan_found;
    reg  [4:0]  scan_index;

    always @* begin
        for (i = 0; i < 32; i = i + 1) begin
            scan_stop[i] = (i >= scan_start) & (i < w0_bytes) & (view[8*i +: 8] != 8'hff);
        end
    end

    always @* begin
        scan_found = 1'b0;
        scan_index = 5'd0;
        for (i = 31; i >= 0; i = i - 1) begin
            if (scan_stop[i]) begin
                scan_found = 1'b1;
                scan_index = i[4:0];
            end
        end
    end

    wire [5:0]  scan_end = scan_found ? {1'b0, scan_index} : w0_bytes;
    wire [5:0]  scan_count = scan_end - scan_start;
    wire [7:0]  scan_byte = view[8*scan_index +: 8];
    wire [6:0]  scan_after = scan_found ? {2'd0, scan_index} + 7'd1 : {1'b0, w0_bytes};

    // LENGTH ARITHMETIC
    // The extension scan stores 255 times its count of 0xff bytes, so that an upset of the stored
    // weight changes the length by a power of 2, which its residue shows.
    wire [13:0] scan_weight = {scan_count, 8'd0} - {8'd0, scan_count};
    wire [24:0] ext_sum_next_scan = ext_sum + {11'd0, ext_weight};
    wire [24:0] length_value = ext_sum_next_scan + {17'd0, ext_byte};
    wire [1:0]  length_residue = residue_add(ext_sum_residue, ext_byte_residue);
    wire        piece_due = emit_left > 25'd1024;
    wire        piece_near = skip_left <= emit_left + 25'd1024;
    wire        emit_over = emit_left > {1'b0, extent_dlen};
    wire        ext_over = ext_sum > {1'b0, extent_dlen};
    wire        skip_done = skip_left == 25'd0;
    wire [6:0]  room = limit - {1'b0, position};
    wire [6:0]  skip_stop = {1'b0, position} + skip_left[6:0];
    wire        skip_fits = (skip_left[24:7] == 18'd0) & (skip_left[6:0] <= room);
    wire [6:0]  end_room = avail - {1'b0, position};
    wire        skip_past_end = (skip_left[24:7] != 18'd0) | (skip_left[6:0] > end_room);

    // LENGTH RESIDUES
    // A judgment of a length ahead of its check must not lose the length's disagreement with its
    // residue, so each judgment passes it on to the entry it sends.
    wire        emit_disagrees = residue_of_length(emit_left) != emit_residue;
    wire        skip_disagrees = residue_of_length(skip_left) != skip_residue;
    wire        ext_disagrees = residue_of_length(ext_sum) != ext_sum_residue;
    wire [1:0]  room_residue = residue_of_length({18'd0, room});
    wire [1:0]  piece_residue = emit_disagrees ? 2'd0 : 2'd1;
    wire [15:0] stop_offset = {next_byte, here_byte};
    wire [1:0]  stop_offset_res = residue_add(residue_of_byte(next_byte), residue_of_byte(here_byte));
    wire [7:0]  stop_extension = third_byte;
    wire        stop_offset_fits = {1'b0, position} + 7'd2 <= limit;
    wire        stop_short_match = ({1'b0, position} + 7'd3 <= limit) & (stop_extension != 8'hff);
    wire        token0_short_lit = ({1'b0, position} + 7'd1 < avail) & (token0_extension != 8'hff);

    // PENDING SEQUENCES
    // Decoded items wait here one cycle, where the last fast lane takes its offset and match
    // extension from the bytes before the new position.
    reg  [LANES-1:0]    pending_valid;
    reg                 pending_fresh;
    reg  [LANES-1:0]    pending_extended;
    reg                 pending_first;
    reg                 pending_end;
    reg                 pending_error;
    reg  [1:0]          pending_tag;
    reg  [23:0]         pending_dlen;
    reg  [LANES*11-1:0] pending_lit_len;
    reg  [LANES*2-1:0]  pending_lit_res;
    reg  [LANES*12-1:0] pending_lit_pos;
    reg  [LANES*11-1:0] pending_match_len;
    reg  [LANES*2-1:0]  pending_match_res;
    wire [LANES*16-1:0] pending_offset;
    wire [LANES*2-1:0]  pending_offset_res;
    reg  [LANES*16-1:0] pending_offset_next;
    reg  [LANES*2-1:0]  pending_offset_res_next;

    wire        back_extended = back_byte1 == 8'hff;
    wire [15:0] back_offset_short = {back_byte1, back_byte2};
    wire [15:0] back_offset_long = {back_byte2, back_byte3};
    wire [1:0]  back_res1 = residue_of_byte(back_byte1);
    wire [1:0]  back_res2 = residue_of_byte(back_byte2);
    wire [1:0]  back_offset_short_res = residue_add(back_res1, back_res2);
    wire [1:0]  back_offset_long_res = residue_add(back_res2, residue_of_byte(back_byte3));
    wire [10:0] back_match_len = {3'd0, back_byte1} + 11'd19;
    wire [1:0]  back_match_res = residue_add(residue_of_byte(back_byte1), 2'd1);

    reg  [LANES-1:0]    settled_valid;
    reg  [LANES*11-1:0] settled_match_len;
    reg  [LANES*2-1:0]  settled_match_res;
    reg  [LANES*16-1:0] settled_offset;
    reg  [LANES*2-1:0]  settled_offset_res;
    reg                 redirect_found;
    reg  [15:0]         redirect_offset;
    reg  [1:0]          redirect_offset_res;

    wire [LANES:0] pending_valid_above = {1'b0, pending_valid};

    always @* begin
        settled_valid = pending_valid;
        settled_match_len = pending_match_len;
        settled_match_res = pending_match_res;
        settled_offset = pending_offset;
        settled_offset_res = pending_offset_res;
        redirect_found = 1'b0;
        redirect_offset = back_offset_long;
        redirect_offset_res = back_offset_long_res;
        for (i = 0; i < LANES; i = i + 1) begin
            if (pending_fresh && pending_valid[i] && !pending_valid_above[i+1]) begin
                if (!pending_extended[i]) begin
                    settled_offset[16*i +: 16] = back_offset_short;
                    settled_offset_res[2*i +: 2] = back_offset_short_res;
                end else if (!back_extended) begin
                    settled_offset[16*i +: 16] = back_offset_long;
                    settled_offset_res[2*i +: 2] = back_offset_long_res;
                    settled_match_len[11*i +: 11] = back_match_len;
                    settled_match_res[2*i +: 2] = back_match_res;
                end else begin
                    // The match continues: the literals leave alone and the scan takes the rest.
                    // An entry whose literal residue is not 0 is kept, so that an upset count of
                    // 0 reaches the residue check rather than dropping the literals.
                    redirect_found = 1'b1;
                    settled_offset[16*i +: 16] = 16'd0;
                    settled_offset_res[2*i +: 2] = 2'd0;
                    settled_match_len[11*i +: 11] = 11'd0;
                    settled_match_res[2*i +: 2] = 2'd0;
                    settled_valid[i] = (pending_lit_len[11*i +: 11] != 11'd0) | (pending_lit_res[2*i +: 2] != 2'd0);
                end
            end
        end
    end

    assign redirect = redirect_found;
    wire redirect_first = pending_first & (settled_valid == {LANES{1'b0}});

    // SLOW PATH AND MODE CONTROL
    reg  [2:0]  mode_next;
    reg  [6:0]  position_new;
    reg         started_next;
    reg         first_pending_next;
    reg         fast_taken;
    reg         drop_beat;
    reg  [3:0]  match_code_next;
    reg  [1:0]  match_code_residue_next;
    reg  [24:0] skip_left_next;
    reg  [1:0]  skip_residue_next;
    reg  [24:0] emit_left_next;
    reg  [1:0]  emit_residue_next;
    reg  [11:0] emit_pos_next;
    reg  [15:0] match_offset_next;
    reg  [1:0]  match_offset_res_next;
    reg  [24:0] ext_sum_next;
    reg  [1:0]  ext_sum_residue_next;
    reg  [13:0] ext_weight_next;
    reg  [7:0]  ext_byte_next;
    reg  [1:0]  ext_byte_residue_next;
    reg  [1:0]  error_residue_next;
    reg         live_disagrees;
    reg         length_is_match_next;
    reg         extent_start;
    reg         slow_valid;
    reg         slow_end;
    reg         slow_error;
    reg  [10:0] slow_lit_len;
    reg  [1:0]  slow_lit_res;
    reg  [11:0] slow_lit_pos;
    reg  [10:0] slow_match_len;
    reg  [1:0]  slow_match_res;
    reg  [15:0] slow_offset;
    reg  [1:0]  slow_offset_res;

    always @* begin
        mode_next = mode;
        position_new = {1'b0, position};
        started_next = started;
        first_pending_next = first_pending;
        fast_taken = 1'b0;
        drop_beat = 1'b0;
        extent_start = 1'b0;
        match_code_next = match_code;
        match_code_residue_next = match_code_residue;
        skip_left_next = skip_left;
        skip_residue_next = skip_residue;
        emit_left_next = emit_left;
        emit_residue_next = emit_residue;
        emit_pos_next = emit_pos;
        match_offset_next = match_offset_q;
        match_offset_res_next = match_offset_res_q;
        ext_sum_next = ext_sum;
        ext_sum_residue_next = ext_sum_residue;
        ext_weight_next = ext_weight;
        ext_byte_next = ext_byte;
        ext_byte_residue_next = ext_byte_residue;
        error_residue_next = error_residue;
        length_is_match_next = length_is_match;
        slow_valid = 1'b0;
        slow_end = 1'b0;
        slow_error = 1'b0;
        slow_lit_len = emit_left[10:0];
        slow_lit_res = emit_residue;
        slow_lit_pos = emit_pos;
        slow_match_len = 11'd0;
        slow_match_res = 2'd0;
        slow_offset = match_offset_q;
        slow_offset_res = match_offset_res_q;

        if (started && skip_hit) begin
            mode_next = MODE_SKIP;
        end else if (redirect) begin
            // the extension byte read back was 255 and has been consumed
            match_offset_next = redirect_offset;
            match_offset_res_next = redirect_offset_res;
            // token nibble 15, plus 4, plus one 0xff byte
            ext_sum_next = 25'd274;
            ext_sum_residue_next = 2'd1;
            ext_weight_next = 14'd0;
            length_is_match_next = 1'b1;
            mode_next = MODE_MATCH_EXT;
            if (redirect_first) begin
                first_pending_next = 1'b1;
            end
        end else if (w0_valid && !started) begin
            if (w0_first) begin
                extent_start = 1'b1;
                started_next = 1'b1;
                first_pending_next = 1'b1;
                mode_next = MODE_TOKEN;
                position_new = 7'd0;
            end else begin
                drop_beat = 1'b1;
            end
        end else if (w0_valid) begin
            case (mode)
                MODE_TOKEN: begin
                    if (lane_fast[0]) begin
                        if (lane_go[1]) begin
                            fast_taken = 1'b1;
                            position_new = fast_position;
                        end
                    end else if (shift_pending) begin
                        // the rest of the window comes with the shift
                    end else if ({1'b0, position} < avail) begin
                        match_code_next = token0[3:0];
                        match_code_residue_next = residue_add(residue_of_nibble(token0[3:0]), 2'd1);
                        if (token0[7:4] == 4'hf && token0_short_lit) begin
                            // one extension byte: the length is known at once
                            skip_left_next = {17'd0, token0_extension} + 25'd15;
                            skip_residue_next = residue_of_byte(token0_extension);
                            emit_left_next = {17'd0, token0_extension} + 25'd15;
                            emit_residue_next = residue_of_byte(token0_extension);
                            emit_pos_next = window_pos(w0_index, {1'b0, position} + 7'd2);
                            mode_next = MODE_LITERALS;
                            position_new = {1'b0, position} + 7'd2;
                        end else if (token0[7:4] == 4'hf) begin
                            ext_sum_next = 25'd15;
                            ext_sum_residue_next = 2'd0;
                            ext_weight_next = scan_weight;
                            ext_byte_next = scan_byte;
                            ext_byte_residue_next = residue_of_byte(scan_byte);
                            length_is_match_next = 1'b0;
                            if (scan_found) begin
                                mode_next = MODE_LENGTH;
                                position_new = scan_after;
                            end else if (w0_stop) begin
                                mode_next = MODE_ERROR;
                            end else begin
                                mode_next = MODE_LIT_EXT;
                                position_new = scan_after;
                            end
                        end else begin
                            skip_left_next = {21'd0, token0[7:4]};
                            skip_residue_next = residue_of_nibble(token0[7:4]);
                            emit_left_next = {21'd0, token0[7:4]};
                            emit_residue_next = residue_of_nibble(token0[7:4]);
                            emit_pos_next = window_pos(w0_index, {1'b0, position} + 7'd1);
                            mode_next = MODE_LITERALS;
                            position_new = {1'b0, position} + 7'd1;
                        end
                    end else if (ends_in_window) begin
                        mode_next = MODE_ERROR;
                    end
                end

                MODE_LIT_EXT, MODE_MATCH_EXT: begin
                    if (ext_over) begin
                        mode_next = MODE_ERROR;
                    end else if (!shift_pending) begin
                        ext_sum_next = ext_sum_next_scan;
                        ext_weight_next = scan_weight;
                        ext_byte_next = scan_byte;
                        ext_byte_residue_next = residue_of_byte(scan_byte);
                        length_is_match_next = mode == MODE_MATCH_EXT;
                        if (scan_found) begin
                            mode_next = MODE_LENGTH;
                            position_new = scan_after;
                        end else if (w0_stop) begin
                            mode_next = MODE_ERROR;
                        end else begin
                            position_new = scan_after;
                        end
                    end
                end

                MODE_LENGTH: begin
                    skip_left_next = length_value;
                    skip_residue_next = length_residue;
                    emit_left_next = length_value;
                    emit_residue_next = length_residue;
                    emit_pos_next = window_pos(w0_index, {1'b0, position});
                    if (length_is_match) begin
                        mode_next = MODE_MATCH_EMIT;
                    end else begin
                        mode_next = MODE_LITERALS;
                    end
                end

                MODE_LITERALS: begin
                    if (emit_over) begin
                        mode_next = MODE_ERROR;
                    end else begin
                        // whole pieces leave as soon as the length is known
                        if (piece_due && piece_near && output_ready) begin
                            slow_valid = 1'b1;
                            slow_lit_len = 11'd1024;
                            slow_lit_res = piece_residue;
                            emit_left_next = emit_left - 25'd1024;
                            emit_pos_next = emit_pos + 12'd1024;
                            emit_residue_next = residue_less_piece(emit_residue);
                        end
                        // the skip and the offset read that follows it take one cycle each
                        if (!skip_done) begin
                            // The position stops at 63, so a run that ends at the window's 64th
                            // byte moves there and ends after the shift.
                            if (skip_fits) begin
                                // The literal entry that follows carries a disagreement of the skip.
                                // Both lengths are loaded from one sum, so when the literal length
                                // disagrees already, adding 1 could cancel its disagreement.
                                position_new = skip_stop;
                                skip_left_next = 25'd0;
                                skip_residue_next = 2'd0;
                                if (skip_disagrees && !emit_disagrees) begin
                                    emit_residue_next = residue_add(emit_residue_next, 2'd1);
                                end
                            end else if (ends_in_window && skip_past_end) begin
                                mode_next = MODE_ERROR;
                            end else begin
                                position_new = limit;
                                skip_left_next = skip_left - {18'd0, room};
                                skip_residue_next = residue_less(skip_residue, room_residue);
                            end
                        end else if (ends_in_window && {1'b0, position} == avail) begin
                            if (window_cut) begin
                                mode_next = MODE_ERROR;
                            end else if (!piece_due && output_ready) begin
                                slow_valid = 1'b1;
                                slow_end = 1'b1;
                                mode_next = MODE_SKIP;
                            end
                        end else if (stop_offset_fits) begin
                            if (!piece_due && output_ready) begin
                                slow_offset = stop_offset;
                                slow_offset_res = stop_offset_res;
                                position_new = {1'b0, position} + 7'd2;
                                if (match_code != 4'hf) begin
                                    slow_valid = 1'b1;
                                    slow_match_len = {7'd0, match_code} + 11'd4;
                                    slow_match_res = match_code_residue;
                                    mode_next = MODE_TOKEN;
                                end else if (stop_short_match) begin
                                    slow_valid = 1'b1;
                                    slow_match_len = {3'd0, stop_extension} + 11'd19;
                                    slow_match_res = residue_add(residue_of_byte(stop_extension), match_code_residue);
                                    position_new = {1'b0, position} + 7'd3;
                                    mode_next = MODE_TOKEN;
                                end else begin
                                    // The literals leave alone so the input drains during the
                                    // extension. An empty run still leaves when its residue disagrees.
                                    slow_valid = (emit_left != 25'd0) | emit_disagrees;
                                    match_offset_next = stop_offset;
                                    match_offset_res_next = stop_offset_res;
                                    ext_sum_next = 25'd19;
                                    ext_sum_residue_next = match_code_residue;
                                    ext_weight_next = 14'd0;
                                    mode_next = MODE_MATCH_EXT;
                                end
                            end
                        end else if (ends_in_window && {1'b0, position} + 7'd1 == avail) begin
                            mode_next = MODE_ERROR;
                        end
                    end
                end

                MODE_MATCH_EMIT: begin
                    if (emit_over) begin
                        mode_next = MODE_ERROR;
                    end else if (output_ready) begin
                        slow_valid = 1'b1;
                        slow_lit_len = 11'd0;
                        slow_lit_res = 2'd0;
                        if (piece_due) begin
                            slow_match_len = 11'd1024;
                            slow_match_res = piece_residue;
                            emit_left_next = emit_left - 25'd1024;
                            emit_residue_next = residue_less_piece(emit_residue);
                        end else begin
                            slow_match_len = emit_left[10:0];
                            slow_match_res = emit_residue;
                            mode_next = MODE_TOKEN;
                        end
                    end
                end

                MODE_ERROR: begin
                    if (output_ready) begin
                        slow_valid = 1'b1;
                        slow_end = 1'b1;
                        slow_error = 1'b1;
                        slow_lit_len = 11'd0;
                        slow_lit_res = error_residue;
                        mode_next = MODE_SKIP;
                    end
                end

                default: begin
                    drop_beat = 1'b1;
                end
            endcase
        end

        if (fast_taken || slow_valid) begin
            first_pending_next = 1'b0;
        end

        // the error entry keeps the disagreement of the length that was live when the error was found
        case (mode)
            MODE_LITERALS:              live_disagrees = emit_disagrees | skip_disagrees;
            MODE_MATCH_EMIT:            live_disagrees = emit_disagrees;
            MODE_LIT_EXT, MODE_MATCH_EXT: live_disagrees = ext_disagrees;
            default:                    live_disagrees = 1'b0;
        endcase
        if (mode_next == MODE_ERROR && mode != MODE_ERROR) begin
            error_residue_next = {1'b0, live_disagrees};
        end

        // the extent ends when its last beat is skipped
        if (drop_beat && started && w0_last) begin
            started_next = 1'b0;
            mode_next = MODE_TOKEN;
        end
    end

    assign window_shift = drop_beat | shift_pending;

    wire [5:0] position_next = drop_beat ? 6'd0 : {position_new[5] & ~shift_pending, position_new[4:0]};

    always @(posedge clk_core) begin
        if (clear) begin
            mode <= MODE_TOKEN;
            started <= 1'b0;
            position <= 6'd0;
            position_hot <= 64'd1;
            extent_tag <= 2'd0;
            first_pending <= 1'b0;
            next_index <= 7'd0;
        end else begin
            mode <= mode_next;
            started <= started_next;
            first_pending <= first_pending_next;
            position <= position_next;
            for (i = 0; i < 64; i = i + 1) begin
                position_hot[i] <= (position_next == i[5:0]);
            end
            if (extent_start) begin
                extent_tag <= extent_tag + 2'd1;
            end
            if (window_shift) begin
                next_index <= w0_index + 7'd1;
            end
        end
    end

    always @(posedge clk_core) begin
        if (extent_start) begin
            extent_dlen <= w0_dlen;
        end
        match_code <= match_code_next;
        match_code_residue <= match_code_residue_next;
        skip_left <= skip_left_next;
        skip_residue <= skip_residue_next;
        emit_left <= emit_left_next;
        emit_residue <= emit_residue_next;
        emit_pos <= emit_pos_next;
        ext_sum <= ext_sum_next;
        ext_sum_residue <= ext_sum_residue_next;
        ext_weight <= ext_weight_next;
        ext_byte <= ext_byte_next;
        ext_byte_residue <= ext_byte_residue_next;
        error_residue <= error_residue_next;
        length_is_match <= length_is_match_next;
    end

    // a literal-only last sequence takes this offset, so it must be known from reset on
    always @(posedge clk_core) begin
        if (clear) begin
            match_offset_q <= 16'd0;
            match_offset_res_q <= 2'd0;
        end else begin
            match_offset_q <= match_offset_next;
            match_offset_res_q <= match_offset_res_next;
        end
    end

    // DECODED ITEMS
    reg  [LANES-1:0]    item_valid;
    reg                 item_first;
    reg                 item_end;
    reg                 item_error;
    reg  [1:0]          item_tag;
    reg  [23:0]         item_dlen;
    reg  [LANES*11-1:0] item_lit_len;
    reg  [LANES*2-1:0]  item_lit_res;
    reg  [LANES*12-1:0] item_lit_pos;
    reg  [LANES*11-1:0] item_match_len;
    reg  [LANES*2-1:0]  item_match_res;
    wire [LANES*16-1:0] item_offset;
    wire                entry_accept;
    wire                item_take = entry_accept & (item_valid != {LANES{1'b0}});
    wire                item_room = (item_valid == {LANES{1'b0}}) | entry_accept;
    wire                pending_any = pending_valid != {LANES{1'b0}};

    reg  [LANES-1:0]    pending_valid_new;

    always @* begin
        pending_valid_new = lane_go[LANES:1] & {LANES{fast_taken}};
        pending_valid_new[0] = pending_valid_new[0] | slow_valid;
    end

    assign output_ready = ~pending_any | item_room;

    always @(posedge clk_core) begin
        if (clear) begin
            pending_valid <= {LANES{1'b0}};
            pending_fresh <= 1'b0;
        end else if (output_ready) begin
            pending_valid <= pending_valid_new;
            pending_fresh <= fast_taken;
        end else begin
            pending_valid <= settled_valid;
            pending_fresh <= 1'b0;
        end
    end

    always @(posedge clk_core) begin
        if (output_ready) begin
            pending_first <= first_pending;
            pending_end <= slow_end & ~fast_taken;
            pending_error <= slow_error & ~fast_taken;
            pending_tag <= extent_tag;
            pending_dlen <= extent_dlen;
            pending_extended <= lane_extended;
            if (fast_taken) begin
                pending_lit_len <= lane_lit_len;
                pending_lit_res <= lane_lit_res;
                pending_lit_pos <= lane_lit_pos;
                pending_match_len <= lane_match_len;
                pending_match_res <= lane_match_res;
            end else begin
                pending_lit_len[10:0] <= slow_lit_len;
                pending_lit_res[1:0] <= slow_lit_res;
                pending_lit_pos[11:0] <= slow_lit_pos;
                pending_match_len[10:0] <= slow_match_len;
                pending_match_res[1:0] <= slow_match_res;
            end
        end else begin
            pending_match_len <= settled_match_len;
            pending_match_res <= settled_match_res;
        end
    end

    // the offsets and their residues are held by the entry lanes
    always @* begin
        pending_offset_next = pending_offset;
        pending_offset_res_next = pending_offset_res;
        if (!output_ready) begin
            pending_offset_next = settled_offset;
            pending_offset_res_next = settled_offset_res;
        end else if (fast_taken) begin
            pending_offset_next = lane_offset;
            pending_offset_res_next = lane_offset_res;
        end else begin
            pending_offset_next[15:0] = slow_offset;
            pending_offset_res_next[1:0] = slow_offset_res;
        end
    end

    always @(posedge clk_core) begin
        if (clear) begin
            item_valid <= {LANES{1'b0}};
        end else if (item_room) begin
            item_valid <= settled_valid;
        end
    end

    always @(posedge clk_core) begin
        if (item_room) begin
            item_first <= pending_first;
            item_end <= pending_end;
            item_error <= pending_error;
            item_tag <= pending_tag;
            item_dlen <= pending_dlen;
            item_lit_len <= pending_lit_len;
            item_lit_res <= pending_lit_res;
            item_lit_pos <= pending_lit_pos;
            item_match_len <= settled_match_len;
            item_match_res <= settled_match_res;
        end
    end

    // FORMAT CHECKS
    // Output bytes are counted per extent, so an offset can be checked against the extent start.
    reg  [23:0]      produced;
    reg  [23:0]      remaining;
    reg              discard;
    wire [23:0]      base_produced = item_first ? 24'd0 : produced;
    wire [23:0]      base_remaining = item_first ? item_dlen : remaining;
    wire             drop_items = discard & ~item_first;
    reg  [13:0]      lane_before;
    reg  [13:0]      lane_pre_match;
    reg  [13:0]      lane_after;
    reg  [13:0]      items_total;
    reg  [LANES-1:0] lane_bad;
    reg  [LANES-1:0] lane_keep;
    reg              any_bad;
    reg              check_bad;
    reg  [15:0]      check_offset;
    reg  [10:0]      check_match;
    reg  [10:0]      check_lit;

    always @* begin
        lane_before = 14'd0;
        items_total = 14'd0;
        any_bad = 1'b0;
        check_bad = 1'b0;
        lane_bad = {LANES{1'b0}};
        lane_keep = {LANES{1'b0}};
        lane_pre_match = 14'd0;
        lane_after = 14'd0;
        for (i = 0; i < LANES; i = i + 1) begin
            check_offset = item_offset[16*i +: 16];
            check_match = item_match_len[11*i +: 11];
            check_lit = item_lit_len[11*i +: 11];
            lane_pre_match = lane_before + {3'd0, check_lit};
            lane_after = lane_pre_match + {3'd0, check_match};
            check_bad = (check_match != 11'd0) & ((check_offset == 16'd0) | ({8'd0, check_offset} > base_produced + {10'd0, lane_pre_match}));
            check_bad = check_bad | ({10'd0, lane_after} > base_remaining);
            if (i == 0) begin
                // an extent that ends short of dlen is the assembler's to fill, after its last sequence
                check_bad = check_bad | item_error;
            end
            lane_keep[i] = item_valid[i] & ~drop_items & ~any_bad;
            lane_bad[i] = lane_keep[i] & check_bad;
            any_bad = any_bad | lane_bad[i];
            if (item_valid[i]) begin
                items_total = lane_after;
            end
            lane_before = lane_after;
        end
    end

    always @(posedge clk_core) begin
        if (clear) begin
            discard <= 1'b0;
            skip_request <= 1'b0;
        end else begin
            skip_request <= item_take & any_bad & ~item_error;
            if (item_take) begin
                if (any_bad) begin
                    discard <= 1'b1;
                end else if (item_first) begin
                    discard <= 1'b0;
                end
            end
        end
    end

    always @(posedge clk_core) begin
        if (item_take) begin
            skip_request_tag <= item_tag;
            produced <= base_produced + {10'd0, items_total};
            remaining <= base_remaining - {10'd0, items_total};
        end
    end

    // ENTRY LANES
    wire [LANES-1:0]    entry_valid;
    wire [LANES*47-1:0] entry_fields;
    wire [LANES*12-1:0] entry_lit_pos;
    wire [LANES-1:0]    entry_has_lit;
    wire [LANES-1:0]    entry_marked;

    generate
        for (g = 0; g < LANES; g = g + 1) begin : gen_entry
            wire        bad = lane_bad[g];
            wire [15:0] offset_value;
            wire [1:0]  offset_residue;
            wire [10:0] lit_len_value;
            wire [1:0]  lit_len_residue;
            wire [10:0] match_len_value;
            wire [1:0]  match_len_residue;

            dcmp_parser_entry u_entry (
                .clk_core               (clk_core),
                .clear                  (clear),
                .load                   (entry_accept),
                .in_valid               (lane_keep[g]),
                .pending_next           (pending_offset_next[16*g +: 16]),
                .pending_next_residue   (pending_offset_res_next[2*g +: 2]),
                .item_load              (item_room),
                .item_next              (settled_offset[16*g +: 16]),
                .item_next_residue      (settled_offset_res[2*g +: 2]),
                .in_lit_len             (item_lit_len[11*g +: 11]),
                .in_lit_len_residue     (item_lit_res[2*g +: 2]),
                .in_match_len           (item_match_len[11*g +: 11]),
                .in_match_len_residue   (item_match_res[2*g +: 2]),
                .in_first               ((g == 0) & item_first),
                .in_end                 (bad | ((g == 0) & item_end)),
                .in_format_error        (bad),
                .in_lit_pos             (item_lit_pos[12*g +: 12]),
                .valid                  (entry_valid[g]),
                .fields                 (entry_fields[47*g +: 47]),
                .lit_pos                (entry_lit_pos[12*g +: 12]),
                .pending_offset         (pending_offset[16*g +: 16]),
                .pending_offset_residue (pending_offset_res[2*g +: 2]),
                .item_offset            (item_offset[16*g +: 16]),
                .offset_value           (offset_value),
                .offset_residue         (offset_residue),
                .lit_len_value          (lit_len_value),
                .lit_len_residue        (lit_len_residue),
                .match_len_value        (match_len_value),
                .match_len_residue      (match_len_residue)
            );

            assign entry_has_lit[g] = entry_valid[g] & (lit_len_value != 11'd0);
            assign entry_marked[g] = ps_chk_err[3*g] | ps_chk_err[3*g+1] | ps_chk_err[3*g+2];

            assign ps_chk_value[48*g +: 48] = {5'd0, match_len_value, 5'd0, lit_len_value, offset_value};
            assign ps_chk_res[6*g +: 6] = {match_len_residue, lit_len_residue, offset_residue};
            assign ps_chk_live[3*g +: 3] = {3{entry_valid[g]}};
        end
    endgenerate

    // QUEUE WRITE
    // Entry n goes to queue n mod 2, so the lanes alternate from the queue that takes the next entry.
    reg         write_turn;
    reg  [2:0]  lr_count;
    wire [1:0]  skid_count0;
    wire [1:0]  skid_count1;
    reg  [1:0]  to_turn;
    reg  [1:0]  to_other;
    reg  [2:0]  lit_lanes;
    reg  [2:0]  valid_lanes;
    reg  [47:0] turn_first;
    reg  [47:0] turn_second;
    reg  [47:0] other_first;

    always @* begin
        to_turn = 2'd0;
        to_other = 2'd0;
        lit_lanes = 3'd0;
        valid_lanes = 3'd0;
        turn_first = {entry_marked[0], entry_fields[46:0]};
        turn_second = {entry_marked[0], entry_fields[46:0]};
        other_first = {entry_marked[0], entry_fields[46:0]};
        for (i = 0; i < LANES; i = i + 1) begin
            if (entry_valid[i]) begin
                valid_lanes = valid_lanes + 3'd1;
                if (i % 2 == 0) begin
                    to_turn = to_turn + 2'd1;
                end else begin
                    to_other = to_other + 2'd1;
                end
            end
            if (entry_has_lit[i]) begin
                lit_lanes = lit_lanes + 3'd1;
            end
            if (i == 1) begin
                other_first = {entry_marked[i], entry_fields[47*i +: 47]};
            end
            if (i == 2) begin
                turn_second = {entry_marked[i], entry_fields[47*i +: 47]};
            end
        end
    end

    wire [1:0] skid_turn = write_turn ? skid_count1 : skid_count0;
    wire [1:0] skid_other = write_turn ? skid_count0 : skid_count1;
    wire       entry_any = entry_valid != {LANES{1'b0}};
    wire       skid_fits = ({1'b0, skid_turn} + {1'b0, to_turn} <= 3'd2) & ({1'b0, skid_other} + {1'b0, to_other} <= 3'd2);
    wire       lr_fits = lr_count + lit_lanes <= 3'd4;
    wire       entry_drain = entry_any & skid_fits & lr_fits;
    wire [1:0] push_count0 = entry_drain ? (write_turn ? to_other : to_turn) : 2'd0;
    wire [1:0] push_count1 = entry_drain ? (write_turn ? to_turn : to_other) : 2'd0;

    assign entry_accept = ~entry_any | entry_drain;

    always @(posedge clk_core) begin
        if (clear) begin
            write_turn <= 1'b0;
        end else if (entry_drain) begin
            write_turn <= write_turn ^ valid_lanes[0];
        end
    end

    // LITERAL RUNS
    reg  [1:0]  run_write;
    reg  [1:0]  run_read;
    reg  [2*LANES-1:0] run_slot;
    reg  [3:0]  run_load;
    reg  [91:0] run_in;
    wire [91:0] run_store;
    wire        lr_take = lr_valid & lr_ready;
    wire [2:0]  lr_pushes = entry_drain ? lit_lanes : 3'd0;

    // each literal lane takes the next free run slot in lane order
    always @* begin
        run_slot[1:0] = run_write;
        for (i = 1; i < LANES; i = i + 1) begin
            run_slot[2*i +: 2] = run_slot[2*(i-1) +: 2] + {1'b0, entry_has_lit[i-1]};
        end
        run_load = 4'd0;
        run_in = 92'd0;
        for (i = 0; i < LANES; i = i + 1) begin
            if (entry_drain && entry_has_lit[i]) begin
                run_load[run_slot[2*i +: 2]] = 1'b1;
                // a shift, not a part-select at a run-time position, which some readers get wrong
                run_in = run_in | ({69'd0, entry_lit_pos[12*i +: 12], entry_fields[47*i+18 +: 11]} << (23 * run_slot[2*i +: 2]));
            end
        end
    end

    generate
        for (g = 0; g < 4; g = g + 1) begin : gen_run
            reg [22:0] run;
            always @(posedge clk_core) begin
                if (run_load[g]) begin
                    run <= run_in[23*g +: 23];
                end
            end
            assign run_store[23*g +: 23] = run;
        end
    endgenerate

    always @(posedge clk_core) begin
        if (clear) begin
            run_write <= 2'd0;
            run_read <= 2'd0;
            lr_count <= 3'd0;
            ps_lit_issued <= 1'b0;
        end else begin
            run_write <= run_write + lr_pushes[1:0];
            run_read <= run_read + {1'b0, lr_take};
            lr_count <= lr_count + lr_pushes - {2'd0, lr_take};
            ps_lit_issued <= lr_take;
        end
    end

    assign lr_valid = lr_count != 3'd0;
    wire [22:0] run_head = run_store[23*run_read +: 23];

    assign lr_pos = run_head[22:11];
    assign lr_len = run_head[10:0];

    // HOLD POSITION
    // The oldest literal run not yet handed over, unless it lies ahead of the parse position.
    reg         oldest_valid;
    reg  [11:0] oldest_pos;
    reg  [11:0] parse_hold;

    always @* begin
        if (started && w0_valid) begin
            parse_hold = window_pos(w0_index, {1'b0, position});
        end else if (w0_valid) begin
            parse_hold = {w0_index, 5'd0};
        end else begin
            parse_hold = {next_index, 5'd0};
        end
        oldest_valid = started & (mode == MODE_LITERALS) & (emit_left != 25'd0);
        oldest_pos = emit_pos;
        for (i = LANES - 1; i >= 0; i = i - 1) begin
            if (pending_valid[i] && pending_lit_len[11*i +: 11] != 11'd0) begin
                oldest_valid = 1'b1;
                oldest_pos = pending_lit_pos[12*i +: 12];
            end
        end
        for (i = LANES - 1; i >= 0; i = i - 1) begin
            if (item_valid[i] && item_lit_len[11*i +: 11] != 11'd0) begin
                oldest_valid = 1'b1;
                oldest_pos = item_lit_pos[12*i +: 12];
            end
        end
        for (i = LANES - 1; i >= 0; i = i - 1) begin
            if (entry_has_lit[i]) begin
                oldest_valid = 1'b1;
                oldest_pos = entry_lit_pos[12*i +: 12];
            end
        end
        if (lr_valid) begin
            oldest_valid = 1'b1;
            oldest_pos = lr_pos;
        end
    end

    // pieces run at most 1 KiB ahead of the parse, so the signed distance decides
    wire [11:0] oldest_distance = oldest_pos - parse_hold;
    wire [11:0] hold_next = (oldest_valid & (oldest_distance[11] | (oldest_distance == 12'd0))) ? oldest_pos : parse_hold;

    always @(posedge clk_core) begin
        if (clear) begin
            ps_hold_pos <= 12'd0;
        end else begin
            ps_hold_pos <= hold_next;
        end
    end

    // SEQUENCE QUEUES
    reg         read_turn;
    wire        head_valid0;
    wire        head_valid1;
    wire [47:0] head_entry0;
    wire [47:0] head_entry1;
    // The copier takes the entry whose turn it is, and with it the other queue's head, which is
    // the next entry, as entries alternate between the queues.
    wire        take_any = (seq_take != 2'd0);
    wire        take_both = (seq_take == 2'd2);
    wire        pop0 = (take_any & ~read_turn & head_valid0) | (take_both & read_turn & head_valid0);
    wire        pop1 = (take_any & read_turn & head_valid1) | (take_both & ~read_turn & head_valid1);
    wire        ram_chip_enable0;
    wire        ram_write_enable0;
    wire [6:0]  ram_address0;
    wire [63:0] ram_write_data0;
    wire [63:0] ram_read_data0;
    wire        ram_chip_enable1;
    wire        ram_write_enable1;
    wire [6:0]  ram_address1;
    wire [63:0] ram_write_data1;
    wire [63:0] ram_read_data1;

    dcmp_parser_queue u_queue_control0 (
        .clk_core         (clk_core),
        .clear            (clear),
        .push_count       (push_count0),
        .push_first       (write_turn ? other_first : turn_first),
        .push_second      (turn_second),
        .skid_count       (skid_count0),
        .pop              (pop0),
        .head_valid       (head_valid0),
        .head_entry       (head_entry0),
        .ram_chip_enable  (ram_chip_enable0),
        .ram_write_enable (ram_write_enable0),
        .ram_address      (ram_address0),
        .ram_write_data   (ram_write_data0),
        .ram_read_data    (ram_read_data0)
    );

    dcmp_parser_queue u_queue_control1 (
        .clk_core         (clk_core),
        .clear            (clear),
        .push_count       (push_count1),
        .push_first       (write_turn ? turn_first : other_first),
        .push_second      (turn_second),
        .skid_count       (skid_count1),
        .pop              (pop1),
        .head_valid       (head_valid1),
        .head_entry       (head_entry1),
        .ram_chip_enable  (ram_chip_enable1),
        .ram_write_enable (ram_write_enable1),
        .ram_address      (ram_address1),
        .ram_write_data   (ram_write_data1),
        .ram_read_data    (ram_read_data1)
    );

    dcmp_ram_128x64 u_queue0 (
        .clk          (clk_core),
        .chip_enable  (ram_chip_enable0),
        .write_enable (ram_write_enable0),
        .address      (ram_address0),
        .write_data   (ram_write_data0),
        .read_data    (ram_read_data0)
    );

    dcmp_ram_128x64 u_queue1 (
        .clk          (clk_core),
        .chip_enable  (ram_chip_enable1),
        .write_enable (ram_write_enable1),
        .address      (ram_address1),
        .write_data   (ram_write_data1),
        .read_data    (ram_read_data1)
    );

    always @(posedge clk_core) begin
        if (clear) begin
            read_turn <= 1'b0;
        end else if (take_any & ~take_both & (pop0 | pop1)) begin
            read_turn <= ~read_turn;
        end
    end

    assign seq_valid = read_turn ? head_valid1 : head_valid0;
    assign seq_entry = {16'd0, read_turn ? head_entry1 : head_entry0};
    assign seq_valid2 = read_turn ? (head_valid1 & head_valid0) : (head_valid0 & head_valid1);
    assign seq_entry2 = {16'd0, read_turn ? head_entry0 : head_entry1};

endmodule
