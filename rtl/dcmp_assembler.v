// Output assembler: extent byte count, poison and fill, completions, staging and the m_axis port.
module dcmp_assembler (
    input  wire          clk_core,
    input  wire          core_rst,
    input  wire          core_port_rst,
    input  wire          lite_rst,
    input  wire          scan_en,
    input  wire          flush,
    input  wire          flush_all,

    // beat records from the copier
    input  wire          rec_valid,
    input  wire [255:0]  rec_data,
    input  wire [31:0]   rec_parity,
    input  wire [5:0]    rec_count,
    input  wire          rec_end,
    input  wire          rec_format,
    input  wire          rec_mark,
    output wire          rec_credit,

    // extent information
    input  wire          ext_valid,
    input  wire [7:0]    ext_tag,
    input  wire [23:0]   ext_dlen,
    input  wire          ext_replay,
    input  wire [3:0]    ext_index,
    output wire          ext_take,

    // completions and failures
    output wire          done_valid,
    output wire [7:0]    done_tag,
    output wire [1:0]    done_status,
    output wire          done_replayed,
    input  wire          done_ready,
    output reg           fail_valid,
    output reg  [7:0]    fail_tag,
    output reg           fail_first_pass,
    output reg  [3:0]    fail_index,
    input  wire          fail_ack,

    // staging write parity checks
    output wire [287:0]  par_lanes,
    output wire [31:0]   par_live,
    input  wire [31:0]   par_err,

    // m_axis
    output wire [255:0]  m_axis_tdata,
    output wire [31:0]   m_axis_tkeep,
    output wire          m_axis_tlast,
    output wire          m_axis_tvalid,
    output wire [8:0]    m_axis_tuser,
    input  wire          m_axis_tready
);

    localparam IDLE    = 3'd0;
    localparam RUN     = 3'd1;
    localparam POISON  = 3'd2;
    localparam EXCESS  = 3'd3;
    localparam DISCARD = 3'd4;
    localparam FILL    = 3'd5;

    localparam STATUS_OK        = 2'd0;
    localparam STATUS_FORMAT    = 2'd1;
    localparam STATUS_INTEGRITY = 2'd2;

    // RECORD QUEUE
    wire         head_valid;
    wire [255:0] head_data;
    wire [31:0]  head_parity;
    wire [5:0]   head_count;
    wire         head_end;
    wire         head_format;
    wire         head_mark;
    wire         pop;

    dcmp_assembler_queue u_queue (
        .clk_core    (clk_core),
        .core_rst    (core_rst),
        .scan_en     (scan_en),
        .clear       (flush || flush_all),
        .push        (rec_valid),
        .push_data   (rec_data),
        .push_parity (rec_parity),
        .push_count  (rec_count),
        .push_end    (rec_end),
        .push_format (rec_format),
        .push_mark   (rec_mark),
        .pop         (pop),
        .head_valid  (head_valid),
        .head_data   (head_data),
        .head_parity (head_parity),
        .head_count  (head_count),
        .head_end    (head_end),
        .head_format (head_format),
        .head_mark   (head_mark)
    );

    assign rec_credit = pop;

    // EXTENT STATE
    reg  [2:0]   state;
    reg  [7:0]   extent_tag;
    reg  [23:0]  extent_dlen;
    reg          extent_replay;
    reg  [3:0]   extent_index;
    reg  [23:0]  sent;
    reg          status_format;
    reg          status_integrity;
    reg          fill_completes;

    // BEAT TO STAGE
    reg          beat_valid;
    reg  [255:0] beat_data;
    reg          beat_poison;
    reg          beat_last;
    reg  [5:0]   beat_keep;
    reg  [7:0]   beat_tag;
    reg          beat_done;
    reg  [1:0]   beat_status;
    reg          beat_replayed;
    wire         beat_taken;
    wire         beat_free = !beat_valid || beat_taken;

    // PARITY BEFORE STAGING
    reg  [31:0]  lane_live;
    genvar       byte_lane;
    generate
        for (byte_lane = 0; byte_lane < 32; byte_lane = byte_lane + 1) begin : g_lane
            assign par_lanes[9*byte_lane +: 9] = {head_parity[byte_lane], head_data[8*byte_lane +: 8]};
            always @* begin
                lane_live[byte_lane] = head_valid && (state == RUN) && (byte_lane < head_count);
            end
        end
    endgenerate

    assign par_live = lane_live;

    // BEAT SPAN
    wire [23:0]  remaining = extent_dlen - sent;
    wire         reaches = (remaining <= 24'd32);
    wire [5:0]   span = reaches ? remaining[5:0] : 6'd32;
    wire         bad = (state == RUN) && (head_mark || (par_err != 32'd0));
    wire         has_bytes = (head_count != 6'd0);
    wire         size_wrong = has_bytes ? ((head_count > span) || (head_end && (!reaches || head_count != span)))
                                        : (head_end && (sent != extent_dlen));
    wire         format_seen = status_format || head_format || size_wrong;
    // A count unlike dlen poisons a beat only when the decoded bytes end short inside it. Bytes
    // past dlen fall outside tkeep, and a full beat before a short end is sent as decoded.
    wire         size_short = has_bytes && head_end && (head_count < span);
    // A format error found once the good bytes reach dlen lies past the packet's end.
    wire         format_inside = head_format && !(reaches && (head_count >= span));
    wire         integrity_seen = status_integrity || bad;
    wire [1:0]   final_status = integrity_seen ? STATUS_INTEGRITY : format_seen ? STATUS_FORMAT : STATUS_OK;

    // ACTIONS
    wire         running = (state == RUN) || (state == POISON);
    wire         first_fail = running && head_valid && bad && !extent_replay;
    wire         completes_now = head_end && has_bytes && reaches;
    wire         record_step = running && head_valid && !first_fail && beat_free;
    wire         excess_step = (state == EXCESS) && head_valid;
    wire         discard_step = (state == DISCARD) && head_valid;
    wire         fill_step = (state == FILL) && beat_free;
    wire         excess_format = status_format || has_bytes || head_format;

    assign pop = first_fail || record_step || excess_step || discard_step;
    assign ext_take = (state == IDLE) && ext_valid && !flush && !flush_all;

    always @(posedge clk_core) begin
        if (core_rst || flush_all) begin
            state <= IDLE;
            status_format <= 1'b0;
            status_integrity <= 1'b0;
            fill_completes <= 1'b0;
        end else if (flush && (state == DISCARD)) begin
            state <= FILL;
            fill_completes <= 1'b0;
        end else if (ext_take) begin
            state <= RUN;
            extent_tag <= ext_tag;
            extent_dlen <= ext_dlen;
            extent_replay <= ext_replay;
            extent_index <= ext_index;
            sent <= 24'd0;
            status_format <= 1'b0;
            status_integrity <= 1'b0;
        end else if (first_fail) begin
            state <= DISCARD;
        end else if (record_step) begin
            status_format <= format_seen;
            status_integrity <= integrity_seen;
            if (has_bytes) begin
                sent <= sent + {18'd0, span};
            end
            if (completes_now) begin
                state <= IDLE;
            end else if (head_end) begin
                state <= FILL;
                fill_completes <= 1'b1;
            end else if (has_bytes && reaches) begin
                state <= EXCESS;
            end else if (bad) begin
                state <= POISON;
            end
        end else if (excess_step) begin
            status_format <= excess_format;
            if (head_end) begin
                state <= IDLE;
            end
        end else if (fill_step) begin
            sent <= sent + {18'd0, span};
            if (reaches) begin
                state <= IDLE;
            end
        end
    end

    // STAGED BEAT
    // A last beat that reaches dlen before the end record waits here in
    // EXCESS, since the end record still decides its completion status.
    wire emit_record = record_step && has_bytes;
    wire poison_record = (state == POISON) || bad || status_format || format_inside || size_short;
    wire beat_offered = beat_valid && (state != EXCESS);

    always @(posedge clk_core) begin
        if (core_rst || flush_all) begin
            beat_valid <= 1'b0;
        end else if (emit_record || fill_step) begin
            beat_valid <= 1'b1;
        end else if (beat_taken) begin
            beat_valid <= 1'b0;
        end
    end

    wire beat_clock;
    dcmp_clock_gate u_beat_gate (
        .clk         (clk_core),
        .enable      (emit_record || fill_step || core_rst),
        .test_enable (scan_en),
        .gated_clk   (beat_clock)
    );

    always @(posedge beat_clock) begin
        beat_data <= head_data;
        beat_poison <= fill_step || poison_record;
        beat_last <= reaches;
        beat_keep <= span;
        beat_tag <= extent_tag;
    end

    // COMPLETION RECORD OF THE LAST BEAT
    wire complete_record = record_step && completes_now;
    wire complete_excess = excess_step && head_end;
    wire complete_fill = fill_step && reaches && fill_completes;

    always @(posedge clk_core) begin
        if (emit_record || fill_step) begin
            beat_done <= complete_record || complete_fill;
        end else if (complete_excess) begin
            beat_done <= 1'b1;
        end
    end

    always @(posedge clk_core) begin
        if (complete_record) begin
            beat_status <= final_status;
            beat_replayed <= extent_replay || integrity_seen;
        end else if (complete_excess) begin
            beat_status <= status_integrity ? STATUS_INTEGRITY : excess_format ? STATUS_FORMAT : STATUS_OK;
            beat_replayed <= extent_replay || status_integrity;
        end else if (complete_fill) begin
            beat_status <= status_integrity ? STATUS_INTEGRITY : STATUS_FORMAT;
            beat_replayed <= extent_replay || status_integrity;
        end
    end

    // FAILURES
    wire replay_fail = record_step && bad && extent_replay;

    always @(posedge clk_core) begin
        if (core_rst || flush_all) begin
            fail_valid <= 1'b0;
        end else if (first_fail || replay_fail) begin
            fail_valid <= 1'b1;
        end else if (fail_ack) begin
            fail_valid <= 1'b0;
        end
    end

    always @(posedge clk_core) begin
        if (first_fail || replay_fail) begin
            fail_tag <= extent_tag;
            fail_first_pass <= first_fail;
            fail_index <= extent_index;
        end
    end

    // STAGING AND PORT
    dcmp_assembler_output u_output (
        .clk_core      (clk_core),
        .core_rst      (core_rst),
        .core_port_rst (core_port_rst),
        .lite_rst      (lite_rst),
        .scan_en       (scan_en),
        .flush_all     (flush_all),
        .beat_valid    (beat_offered),
        .beat_data     (beat_data),
        .beat_poison   (beat_poison),
        .beat_last     (beat_last),
        .beat_keep     (beat_keep),
        .beat_tag      (beat_tag),
        .beat_done     (beat_done),
        .beat_status   (beat_status),
        .beat_replayed (beat_replayed),
        .beat_taken    (beat_taken),
        .done_valid    (done_valid),
        .done_tag      (done_tag),
        .done_status   (done_status),
        .done_replayed (done_replayed),
        .done_ready    (done_ready),
        .m_axis_tdata  (m_axis_tdata),
        .m_axis_tkeep  (m_axis_tkeep),
        .m_axis_tlast  (m_axis_tlast),
        .m_axis_tvalid (m_axis_tvalid),
        .m_axis_tuser  (m_axis_tuser),
        .m_axis_tready (m_axis_tready)
    );

endmodule
