// Back-reference copier: chunk planner, bank reads, forwarding window merge loop and history writes.
module dcmp_copier (
    input  wire          clk_core,
    input  wire          core_rst,
    input  wire          scan_en,
    input  wire          flush,

    // sequence entries
    input  wire          seq_valid,
    input  wire [63:0]   seq_entry,
    input  wire          seq_valid2,
    input  wire [63:0]   seq_entry2,
    output wire [1:0]    seq_take,

    // literal stream
    input  wire [5:0]    lit_avail,
    input  wire [255:0]  lit_data,
    input  wire [31:0]   lit_parity,
    output wire [5:0]    lit_take,

    // error injection
    input  wire          inj_parity_arm,
    input  wire          inj_residue_arm,
    input  wire [4:0]    inj_site,
    input  wire          inj_bit,
    output wire          inj_done,

    // residue checks
    output wire [143:0]  cp_chk_value,
    output wire [17:0]   cp_chk_res,
    output wire [8:0]    cp_chk_live,
    input  wire [8:0]    cp_chk_err,

    // history read parity checks
    output wire [287:0]  par_lanes,
    output wire [31:0]   par_live,
    input  wire [31:0]   par_err,

    // beat records to the assembler
    output wire          rec_valid,
    output wire [255:0]  rec_data,
    output wire [31:0]   rec_parity,
    output wire [5:0]    rec_count,
    output wire          rec_end,
    output wire          rec_format,
    output wire          rec_mark,
    input  wire          rec_credit
);

    // INJECTION STATE
    reg  inj_done_q;
    wire residue_flip;
    wire parity_flip;

    // The done flag is kept until the register side drops the arm, through a core reset too, so
    // that one arm makes at most one fault. The arm is a lite-domain register that the lite reset
    // clears, so the flag is known once both resets have acted.
    always @(posedge clk_core) begin
        if (!inj_parity_arm && !inj_residue_arm) begin
            inj_done_q <= 1'b0;
        end else if (residue_flip || parity_flip) begin
            inj_done_q <= 1'b1;
        end
    end

    assign inj_done = inj_done_q;

    // PLANNER
    wire         hold;
    wire         chunk_valid;
    wire [15:0]  chunk_wp;
    wire [15:0]  chunk_wp_end;
    wire [5:0]   chunk_lit;
    wire [5:0]   chunk_match;
    wire [15:0]  chunk_offset;
    wire [15:0]  chunk_source;
    wire [7:0]   chunk_banks;
    wire         chunk_far;
    wire         chunk_short;
    wire         chunk_close;
    wire         chunk_record;
    wire         chunk_end;
    wire         chunk_format;
    wire         chunk_mark;
    wire         chunk_late_mark;
    wire [287:0] chunk_lanes;
    wire [5:0]   chunk_pair_lit;
    wire [5:0]   chunk_pair_match;
    wire [15:0]  chunk_pair_offset;
    wire [15:0]  chunk_pair_source;
    wire [7:0]   chunk_pair_banks;
    wire         chunk_pair_far;

    dcmp_copier_plan u_plan (
        .clk_core       (clk_core),
        .core_rst       (core_rst),
        .scan_en        (scan_en),
        .flush          (flush),
        .seq_valid      (seq_valid),
        .seq_entry      (seq_entry),
        .seq_valid2     (seq_valid2),
        .seq_entry2     (seq_entry2),
        .seq_take       (seq_take),
        .lit_avail      (lit_avail),
        .lit_data       (lit_data),
        .lit_parity     (lit_parity),
        .lit_take       (lit_take),
        .hold           (hold),
        .credit_return  (rec_credit),
        .inj_arm        (inj_residue_arm && !inj_done_q),
        .inj_site       (inj_site[3:0]),
        .inj_bit        (inj_bit),
        .inj_flip       (residue_flip),
        .chk_value      (cp_chk_value),
        .chk_res        (cp_chk_res),
        .chk_live       (cp_chk_live),
        .chk_err        (cp_chk_err),
        .chunk_valid    (chunk_valid),
        .chunk_wp       (chunk_wp),
        .chunk_wp_end   (chunk_wp_end),
        .chunk_lit      (chunk_lit),
        .chunk_match    (chunk_match),
        .chunk_offset   (chunk_offset),
        .chunk_source   (chunk_source),
        .chunk_banks    (chunk_banks),
        .chunk_far      (chunk_far),
        .chunk_short    (chunk_short),
        .chunk_close    (chunk_close),
        .chunk_record   (chunk_record),
        .chunk_end      (chunk_end),
        .chunk_format   (chunk_format),
        .chunk_mark     (chunk_mark),
        .chunk_late_mark (chunk_late_mark),
        .chunk_lanes    (chunk_lanes),
        .chunk_pair_lit    (chunk_pair_lit),
        .chunk_pair_match  (chunk_pair_match),
        .chunk_pair_offset (chunk_pair_offset),
        .chunk_pair_source (chunk_pair_source),
        .chunk_pair_banks  (chunk_pair_banks),
        .chunk_pair_far    (chunk_pair_far)
    );

    // READ STAGE
    wire [7:0]   must_drain;
    wire [2:0]   buffer_depth;
    wire [5:0]   merge_bytes;
    wire         read_fire;
    wire [7:0]   read_banks;
    wire [87:0]  read_rows;
    wire         stage_valid;
    wire [15:0]  stage_wp;
    wire [15:0]  stage_wp_end;
    wire [5:0]   stage_lit;
    wire [5:0]   stage_match;
    wire [15:0]  stage_offset;
    wire [4:0]   stage_source;
    wire [3:0]   stage_beats_back;
    wire [4:0]   stage_match_lane;
    wire [159:0] stage_table;
    wire         stage_far;
    wire         stage_close;
    wire         stage_record;
    wire         stage_end;
    wire         stage_format;
    wire         stage_mark;
    wire [287:0] stage_lanes;
    wire [5:0]   stage_pair_lit;
    wire [5:0]   stage_pair_match;
    wire [4:0]   stage_pair_rotate;
    wire [4:0]   stage_pair_source;
    wire [3:0]   stage_pair_beats_back;
    wire         stage_pair_far;

    dcmp_copier_read u_read (
        .clk_core         (clk_core),
        .core_rst         (core_rst),
        .scan_en          (scan_en),
        .flush            (flush),
        .chunk_valid      (chunk_valid),
        .chunk_wp         (chunk_wp),
        .chunk_wp_end     (chunk_wp_end),
        .chunk_lit        (chunk_lit),
        .chunk_match      (chunk_match),
        .chunk_offset     (chunk_offset),
        .chunk_source     (chunk_source),
        .chunk_banks      (chunk_banks),
        .chunk_far        (chunk_far),
        .chunk_short      (chunk_short),
        .chunk_close      (chunk_close),
        .chunk_record     (chunk_record),
        .chunk_end        (chunk_end),
        .chunk_format     (chunk_format),
        .chunk_mark       (chunk_mark),
        .chunk_late_mark  (chunk_late_mark),
        .chunk_lanes      (chunk_lanes),
        .chunk_pair_lit    (chunk_pair_lit),
        .chunk_pair_match  (chunk_pair_match),
        .chunk_pair_offset (chunk_pair_offset),
        .chunk_pair_source (chunk_pair_source),
        .chunk_pair_banks  (chunk_pair_banks),
        .chunk_pair_far    (chunk_pair_far),
        .hold             (hold),
        .must_drain       (must_drain),
        .buffer_depth     (buffer_depth),
        .read_fire        (read_fire),
        .read_banks       (read_banks),
        .read_rows        (read_rows),
        .stage_valid      (stage_valid),
        .stage_wp         (stage_wp),
        .stage_wp_end     (stage_wp_end),
        .stage_lit        (stage_lit),
        .stage_match      (stage_match),
        .stage_offset     (stage_offset),
        .stage_source     (stage_source),
        .stage_beats_back (stage_beats_back),
        .stage_match_lane (stage_match_lane),
        .stage_table      (stage_table),
        .stage_far        (stage_far),
        .stage_close      (stage_close),
        .stage_record     (stage_record),
        .stage_end        (stage_end),
        .stage_format     (stage_format),
        .stage_mark       (stage_mark),
        .stage_lanes      (stage_lanes),
        .stage_pair_lit        (stage_pair_lit),
        .stage_pair_match      (stage_pair_match),
        .stage_pair_rotate     (stage_pair_rotate),
        .stage_pair_source     (stage_pair_source),
        .stage_pair_beats_back (stage_pair_beats_back),
        .stage_pair_far        (stage_pair_far)
    );

    // SELECT STAGE
    wire         merge_valid;
    wire [15:0]  merge_wp;
    wire [15:0]  merge_wp_end;
    wire [5:0]   merge_lit;
    wire [5:0]   merge_match;
    wire [4:0]   merge_source;
    wire         merge_far;
    wire         merge_close;
    wire         merge_record;
    wire         merge_end;
    wire         merge_format;
    wire         merge_mark;
    wire [287:0] merge_lanes;
    wire [159:0] merge_select;
    wire [127:0] merge_code;
    wire [5:0]   merge_pair_lit;
    wire [5:0]   merge_pair_match;
    wire [4:0]   merge_pair_rotate;
    wire [4:0]   merge_pair_source;
    wire         merge_pair_far;
    wire [127:0] merge_pair_code;

    dcmp_copier_select u_select (
        .clk_core         (clk_core),
        .core_rst         (core_rst),
        .scan_en          (scan_en),
        .flush            (flush),
        .stage_valid      (stage_valid),
        .stage_wp         (stage_wp),
        .stage_wp_end     (stage_wp_end),
        .stage_lit        (stage_lit),
        .stage_match      (stage_match),
        .stage_offset     (stage_offset),
        .stage_source     (stage_source),
        .stage_beats_back (stage_beats_back),
        .stage_match_lane (stage_match_lane),
        .stage_table      (stage_table),
        .stage_far        (stage_far),
        .stage_close      (stage_close),
        .stage_record     (stage_record),
        .stage_end        (stage_end),
        .stage_format     (stage_format),
        .stage_mark       (stage_mark),
        .stage_lanes      (stage_lanes),
        .stage_pair_lit        (stage_pair_lit),
        .stage_pair_match      (stage_pair_match),
        .stage_pair_rotate     (stage_pair_rotate),
        .stage_pair_source     (stage_pair_source),
        .stage_pair_beats_back (stage_pair_beats_back),
        .stage_pair_far        (stage_pair_far),
        .merge_valid      (merge_valid),
        .merge_wp         (merge_wp),
        .merge_wp_end     (merge_wp_end),
        .merge_lit        (merge_lit),
        .merge_match      (merge_match),
        .merge_source     (merge_source),
        .merge_far        (merge_far),
        .merge_close      (merge_close),
        .merge_record     (merge_record),
        .merge_end        (merge_end),
        .merge_format     (merge_format),
        .merge_mark       (merge_mark),
        .merge_lanes      (merge_lanes),
        .merge_select     (merge_select),
        .merge_code       (merge_code),
        .merge_pair_lit    (merge_pair_lit),
        .merge_pair_match  (merge_pair_match),
        .merge_pair_rotate (merge_pair_rotate),
        .merge_pair_source (merge_pair_source),
        .merge_pair_far    (merge_pair_far),
        .merge_pair_code   (merge_pair_code),
        .merge_bytes      (merge_bytes)
    );

    // MERGE LOOP
    wire [287:0] bank_lanes;
    wire [7:0]   push_valid;
    wire [87:0]  push_rows;
    wire [287:0] push_lanes;
    wire [287:0] recent_lanes;

    dcmp_copier_window u_window (
        .clk_core      (clk_core),
        .core_rst      (core_rst),
        .scan_en       (scan_en),
        .flush         (flush),
        .merge_valid   (merge_valid),
        .merge_wp      (merge_wp),
        .merge_lit     (merge_lit),
        .merge_match   (merge_match),
        .merge_source  (merge_source),
        .merge_far     (merge_far),
        .merge_close   (merge_close),
        .merge_record  (merge_record),
        .merge_end     (merge_end),
        .merge_format  (merge_format),
        .merge_mark    (merge_mark),
        .merge_lanes   (merge_lanes),
        .merge_select  (merge_select),
        .merge_code    (merge_code),
        .merge_pair_lit    (merge_pair_lit),
        .merge_pair_match  (merge_pair_match),
        .merge_pair_rotate (merge_pair_rotate),
        .merge_pair_source (merge_pair_source),
        .merge_pair_far    (merge_pair_far),
        .merge_pair_code   (merge_pair_code),
        .bank_lanes    (bank_lanes),
        .bank_live     (par_live),
        .bank_error    (par_err),
        .push_valid    (push_valid),
        .push_rows     (push_rows),
        .push_lanes    (push_lanes),
        .recent_lanes  (recent_lanes),
        .record_valid  (rec_valid),
        .record_data   (rec_data),
        .record_parity (rec_parity),
        .record_count  (rec_count),
        .record_end    (rec_end),
        .record_format (rec_format),
        .record_mark   (rec_mark)
    );

    assign par_lanes = bank_lanes;

    // HISTORY
    dcmp_copier_history u_history (
        .clk_core     (clk_core),
        .core_rst     (core_rst),
        .flush        (flush),
        .read_fire    (read_fire),
        .read_banks   (read_banks),
        .read_rows    (read_rows),
        .bank_lanes   (bank_lanes),
        .push_valid   (push_valid),
        .push_rows    (push_rows),
        .push_lanes   (push_lanes),
        .must_drain   (must_drain),
        .buffer_depth (buffer_depth),
        .land_valid   (merge_valid),
        .land_bytes   (merge_bytes != 6'd0),
        .land_wp      (merge_wp_end),
        .recent_lanes (recent_lanes),
        .inj_arm      (inj_parity_arm && !inj_done_q),
        .inj_site     (inj_site),
        .inj_flip     (parity_flip)
    );

endmodule
