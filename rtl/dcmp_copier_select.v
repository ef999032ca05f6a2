// Copier select stage: per-lane window source codes and replication selects for the merge loop.
module dcmp_copier_select (
    input  wire         clk_core,
    input  wire         core_rst,
    input  wire         scan_en,
    input  wire         flush,

    // chunk from the read stage
    input  wire         stage_valid,
    input  wire [15:0]  stage_wp,
    input  wire [15:0]  stage_wp_end,
    input  wire [5:0]   stage_lit,
    input  wire [5:0]   stage_match,
    input  wire [15:0]  stage_offset,
    input  wire [4:0]   stage_source,
    input  wire [3:0]   stage_beats_back,
    input  wire [4:0]   stage_match_lane,
    input  wire [159:0] stage_table,
    input  wire         stage_far,
    input  wire         stage_close,
    input  wire         stage_record,
    input  wire         stage_end,
    input  wire         stage_format,
    input  wire         stage_mark,
    input  wire [287:0] stage_lanes,
    input  wire [5:0]   stage_pair_lit,
    input  wire [5:0]   stage_pair_match,
    input  wire [4:0]   stage_pair_rotate,
    input  wire [4:0]   stage_pair_source,
    input  wire [3:0]   stage_pair_beats_back,
    input  wire         stage_pair_far,

    // chunk to the merge loop
    output reg          merge_valid,
    output reg  [15:0]  merge_wp,
    output reg  [15:0]  merge_wp_end,
    output reg  [5:0]   merge_lit,
    output reg  [5:0]   merge_match,
    output reg  [4:0]   merge_source,
    output reg          merge_far,
    output reg          merge_close,
    output reg          merge_record,
    output reg          merge_end,
    output reg          merge_format,
    output reg          merge_mark,
    output reg  [287:0] merge_lanes,
    output reg  [159:0] merge_select,
    output reg  [127:0] merge_code,
    output reg  [5:0]   merge_pair_lit,
    output reg  [5:0]   merge_pair_match,
    output reg  [4:0]   merge_pair_rotate,
    output reg  [4:0]   merge_pair_source,
    output reg          merge_pair_far,
    output reg  [127:0] merge_pair_code,
    output wire [5:0]   merge_bytes
);

    // OFFSET CLASSES
    wire        short_offset = (stage_offset < 16'd32);
    wire        near_offset = (stage_offset < 16'd64);
    wire [5:0]  near_edge = stage_offset[5:0] - 6'd32;

    // LANE SELECTS
    reg  [159:0] table1;
    reg  [159:0] table2;
    reg  [159:0] table4;
    reg  [159:0] table8;
    reg  [159:0] table_rotated;
    reg  [159:0] select_next;
    reg  [127:0] code_next;
    reg  [4:0]   distance;
    reg  [4:0]   source_index;
    integer      lane;
    always @* begin
        table1 = stage_match_lane[0] ? {stage_table[154:0], stage_table[159:155]} : stage_table;
        table2 = stage_match_lane[1] ? {table1[149:0], table1[159:150]} : table1;
        table4 = stage_match_lane[2] ? {table2[139:0], table2[159:140]} : table2;
        table8 = stage_match_lane[3] ? {table4[119:0], table4[159:120]} : table4;
        table_rotated = stage_match_lane[4] ? {table8[79:0], table8[159:80]} : table8;
        for (lane = 0; lane < 32; lane = lane + 1) begin
            distance = table_rotated[5*lane +: 5];
            select_next[5*lane +: 5] = lane[4:0] - distance;
            source_index = lane[4:0] - stage_source;
            if (stage_far) begin
                code_next[4*lane +: 4] = 4'd10;
            end else if (short_offset || (near_offset && ({1'b0, source_index} >= near_edge))) begin
                code_next[4*lane +: 4] = 4'd9;
            end else if (lane[4:0] >= stage_source) begin
                code_next[4*lane +: 4] = stage_beats_back;
            end else begin
                code_next[4*lane +: 4] = stage_beats_back - 4'd1;
            end
        end
    end

    // B'S SOURCE CODES
    // B's source lies in the completed window beats or in the bank read, never in this cycle's bytes.
    reg  [127:0] pair_code_next;
    always @* begin
        for (lane = 0; lane < 32; lane = lane + 1) begin
            if (stage_pair_far) begin
                pair_code_next[4*lane +: 4] = 4'd10;
            end else if (lane[4:0] >= stage_pair_source) begin
                pair_code_next[4*lane +: 4] = stage_pair_beats_back;
            end else begin
                pair_code_next[4*lane +: 4] = stage_pair_beats_back - 4'd1;
            end
        end
    end

    // MERGE REGISTER
    always @(posedge clk_core) begin
        if (core_rst || flush) begin
            merge_valid <= 1'b0;
        end else begin
            merge_valid <= stage_valid;
        end
    end

    assign merge_bytes = merge_valid ? merge_lit + merge_match + merge_pair_lit + merge_pair_match : 6'd0;

    always @(posedge clk_core) begin
        merge_wp <= stage_wp;
        merge_wp_end <= stage_wp_end;
        merge_lit <= stage_lit;
        merge_match <= stage_match;
        merge_source <= stage_source;
        merge_far <= stage_far;
        merge_close <= stage_close;
        merge_record <= stage_record;
        merge_end <= stage_end;
        merge_format <= stage_format;
        merge_mark <= stage_mark;
        merge_pair_lit <= stage_pair_lit;
        merge_pair_match <= stage_pair_match;
        merge_pair_rotate <= stage_pair_rotate;
        merge_pair_source <= stage_pair_source;
        merge_pair_far <= stage_pair_far;
    end

    wire select_clock;
    dcmp_clock_gate u_select_gate (
        .clk         (clk_core),
        .enable      (stage_valid || core_rst),
        .test_enable (scan_en),
        .gated_clk   (select_clock)
    );

    always @(posedge select_clock) begin
        merge_lanes <= stage_lanes;
        merge_select <= select_next;
        merge_code <= code_next;
        merge_pair_code <= pair_code_next;
    end

endmodule
