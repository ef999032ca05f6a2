// Copier read stage: history bank request, committed-pointer interlock, chunk hand-over.
module dcmp_copier_read (
    input  wire         clk_core,
    input  wire         core_rst,
    input  wire         scan_en,
    input  wire         flush,

    // chunk from the planner
    input  wire         chunk_valid,
    input  wire [15:0]  chunk_wp,
    input  wire [15:0]  chunk_wp_end,
    input  wire [5:0]   chunk_lit,
    input  wire [5:0]   chunk_match,
    input  wire [15:0]  chunk_offset,
    input  wire [15:0]  chunk_source,
    input  wire [7:0]   chunk_banks,
    input  wire         chunk_far,
    input  wire         chunk_short,
    input  wire         chunk_close,
    input  wire         chunk_record,
    input  wire         chunk_end,
    input  wire         chunk_format,
    input  wire         chunk_mark,
    input  wire         chunk_late_mark,
    input  wire [287:0] chunk_lanes,
    input  wire [5:0]   chunk_pair_lit,
    input  wire [5:0]   chunk_pair_match,
    input  wire [15:0]  chunk_pair_offset,
    input  wire [15:0]  chunk_pair_source,
    input  wire [7:0]   chunk_pair_banks,
    input  wire         chunk_pair_far,
    output wire         hold,

    // history state
    input  wire [7:0]   must_drain,
    input  wire [2:0]   buffer_depth,

    // bank read request
    output wire         read_fire,
    output wire [7:0]   read_banks,
    output wire [87:0]  read_rows,

    // chunk to the select stage
    output reg          stage_valid,
    output reg  [15:0]  stage_wp,
    output reg  [15:0]  stage_wp_end,
    output reg  [5:0]   stage_lit,
    output reg  [5:0]   stage_match,
    output reg  [15:0]  stage_offset,
    output reg  [4:0]   stage_source,
    output reg  [3:0]   stage_beats_back,
    output reg  [4:0]   stage_match_lane,
    output reg  [159:0] stage_table,
    output reg          stage_far,
    output reg          stage_close,
    output reg          stage_record,
    output reg          stage_end,
    output reg          stage_format,
    output reg          stage_mark,
    output reg  [287:0] stage_lanes,
    output reg  [5:0]   stage_pair_lit,
    output reg  [5:0]   stage_pair_match,
    output reg  [4:0]   stage_pair_rotate,
    output reg  [4:0]   stage_pair_source,
    output reg  [3:0]   stage_pair_beats_back,
    output reg          stage_pair_far
);

    // ROWS OF THE READ
    wire [2:0]  first_bank = chunk_source[4:2];
    wire [10:0] first_row = chunk_source[15:5];
    wire [10:0] next_row = first_row + 11'd1;
    wire [2:0]  pair_first_bank = chunk_pair_source[4:2];
    wire [10:0] pair_first_row = chunk_pair_source[15:5];
    wire [10:0] pair_next_row = pair_first_row + 11'd1;
    wire [7:0]  own_banks = chunk_far ? chunk_banks : 8'd0;
    wire [7:0]  pair_banks = chunk_pair_far ? chunk_pair_banks : 8'd0;

    // A and B read disjoint banks, each bank at its owner's row
    reg  [87:0] rows_needed;
    integer     bank;
    always @* begin
        for (bank = 0; bank < 8; bank = bank + 1) begin
            if (pair_banks[bank]) begin
                rows_needed[11*bank +: 11] = (bank[2:0] < pair_first_bank) ? pair_next_row : pair_first_row;
            end else begin
                rows_needed[11*bank +: 11] = (bank[2:0] < first_bank) ? next_row : first_row;
            end
        end
    end

    // INTERLOCK
    // Every byte not yet in a bank lies above the oldest buffered word, which is at most 32
    // bytes per buffered word below the word being filled, plus the chunks in flight and the
    // filled part of that word. The bound is formed a cycle early, and a buffer gains at most
    // one word per cycle, so 32 bytes more cover that cycle.
    // A read ends at most 31 bytes after its first byte, so the offset is compared with the
    // bound plus 31.
    // B starts up to 31 bytes after A, so its offset is compared with the bound plus 32.
    reg  [9:0]  lag;
    reg  [10:0] pair_lag;
    wire [5:0]  chunk_bytes = chunk_valid ? chunk_lit + chunk_match + chunk_pair_lit + chunk_pair_match : 6'd0;
    wire        committed = chunk_offset > {6'd0, lag};
    wire        pair_committed = chunk_pair_offset > {5'd0, pair_lag};
    wire        bank_busy = ((own_banks | pair_banks) & must_drain) != 8'd0;
    wire        far_read = chunk_valid && (chunk_far || chunk_pair_far);

    // A marked chunk is poisoned whatever it reads, so it does not wait for the commit: a residue
    // fault can turn a far offset into one the interlock would never release.
    wire        commit_wait = !chunk_mark && ((chunk_far && !committed) || (chunk_pair_far && !pair_committed));

    assign hold = far_read && (commit_wait || bank_busy);
    assign read_fire = far_read && !hold;
    assign read_banks = own_banks | pair_banks;
    assign read_rows = rows_needed;

    wire [9:0]  lag_next = {2'd0, buffer_depth, 5'd0} + 10'd66 + {4'd0, chunk_bytes} + {4'd0, select_bytes};

    always @(posedge clk_core) begin
        if (core_rst || flush) begin
            lag <= 10'd1023;
            pair_lag <= 11'd2047;
        end else begin
            lag <= lag_next;
            pair_lag <= {1'b0, lag_next} + 11'd32;
        end
    end

    // REPEAT DISTANCE TABLE
    // Entry j holds the smallest multiple of the offset above j, modulo 32. Output byte j of
    // the match repeats the byte that many positions back.
    reg  [159:0] repeat_table;
    reg  [5:0]   boundary;
    integer      position;
    integer      divisor;
    always @* begin
        repeat_table = {32{chunk_offset[4:0]}};
        boundary = 6'd0;
        for (divisor = 1; divisor < 32; divisor = divisor + 1) begin
            if (chunk_short && (chunk_offset[4:0] == divisor[4:0])) begin
                boundary = divisor[5:0];
                for (position = 0; position < 32; position = position + 1) begin
                    if (position[5:0] == boundary) begin
                        boundary = boundary + divisor[5:0];
                    end
                    repeat_table[5*position +: 5] = boundary[4:0];
                end
            end
        end
    end

    // STAGE REGISTER
    reg  [5:0]  select_bytes;
    always @(posedge clk_core) begin
        if (core_rst || flush) begin
            stage_valid <= 1'b0;
            select_bytes <= 6'd0;
        end else begin
            stage_valid <= chunk_valid && !hold;
            select_bytes <= (chunk_valid && !hold) ? chunk_bytes : 6'd0;
        end
    end

    // a window source is at most 8 beats back, so 4 bits of the beat numbers suffice
    wire [3:0]  beats_back = chunk_wp[8:5] - chunk_source[8:5];

    always @(posedge clk_core) begin
        if (!hold) begin
            stage_wp <= chunk_wp;
            stage_wp_end <= chunk_wp_end;
            stage_lit <= chunk_lit;
            stage_match <= chunk_match;
            stage_offset <= chunk_offset;
            stage_source <= chunk_source[4:0];
            stage_beats_back <= beats_back;
            stage_match_lane <= chunk_wp[4:0] + chunk_lit[4:0];
            stage_far <= chunk_far;
            stage_close <= chunk_close;
            stage_record <= chunk_record;
            stage_end <= chunk_end;
            stage_format <= chunk_format;
            stage_mark <= chunk_mark || chunk_late_mark;
            stage_pair_lit <= chunk_pair_lit;
            stage_pair_match <= chunk_pair_match;
            stage_pair_rotate <= chunk_pair_offset[4:0];
            stage_pair_source <= chunk_pair_source[4:0];
            stage_pair_beats_back <= chunk_wp[8:5] - chunk_pair_source[8:5];
            stage_pair_far <= chunk_pair_far;
        end
    end

    wire lanes_clock;
    dcmp_clock_gate u_lanes_gate (
        .clk         (clk_core),
        .enable      ((chunk_valid && !hold) || core_rst),
        .test_enable (scan_en),
        .gated_clk   (lanes_clock)
    );

    always @(posedge lanes_clock) begin
        stage_lanes <= chunk_lanes;
        stage_table <= repeat_table;
    end

endmodule
