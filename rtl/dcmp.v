// LZ4 decompression copy engine with residue-checked copy arithmetic.
module dcmp #(
    parameter PARSER_LANES = 2
) (
    // CLOCKS AND RESETS
    input  wire         clk_core,
    input  wire         clk_lite,
    input  wire         rst_core_n,
    input  wire         rst_lite_n,

    // COMPRESSED INPUT
    input  wire [255:0] s_axis_tdata,
    input  wire [31:0]  s_axis_tkeep,
    input  wire         s_axis_tlast,
    input  wire         s_axis_tvalid,
    input  wire [8:0]   s_axis_tuser,
    output wire         s_axis_tready,
    output wire         s_axis_replay_req,
    output wire [7:0]   s_axis_replay_tag,
    input  wire         s_axis_replay_ack,

    // DECOMPRESSED OUTPUT
    output wire [255:0] m_axis_tdata,
    output wire [31:0]  m_axis_tkeep,
    output wire         m_axis_tlast,
    output wire         m_axis_tvalid,
    output wire [8:0]   m_axis_tuser,
    input  wire         m_axis_tready,

    // REGISTER INTERFACE
    input  wire [11:0]  s_axil_awaddr,
    input  wire         s_axil_awvalid,
    output wire         s_axil_awready,
    input  wire [31:0]  s_axil_wdata,
    input  wire [3:0]   s_axil_wstrb,
    input  wire         s_axil_wvalid,
    output wire         s_axil_wready,
    output wire [1:0]   s_axil_bresp,
    output wire         s_axil_bvalid,
    input  wire         s_axil_bready,
    input  wire [11:0]  s_axil_araddr,
    input  wire         s_axil_arvalid,
    output wire         s_axil_arready,
    output wire [31:0]  s_axil_rdata,
    output wire [1:0]   s_axil_rresp,
    output wire         s_axil_rvalid,
    input  wire         s_axil_rready,
    output wire         irq,

    // SCAN
    input  wire         scan_en,
    input  wire [15:0]  scan_in,
    output wire [15:0]  scan_out
);

    localparam PARSER_SITES = 3 * PARSER_LANES;

    // CORE RESET PIPELINE
    // Port handshake flops take the OR of all three stages, so they drop one
    // cycle after the port and rise only once the leaf logic has left reset.
    reg core_reset_stage1;
    reg core_reset_stage2;
    reg core_reset_stage3;

    always @(posedge clk_core) begin
        core_reset_stage1 <= ~rst_core_n;
        core_reset_stage2 <= core_reset_stage1;
        core_reset_stage3 <= core_reset_stage2;
    end

    wire core_rst = core_reset_stage3;
    wire core_port_rst = core_reset_stage1 | core_reset_stage2 | core_reset_stage3;

    // LITE RESET PIPELINE
    reg lite_reset_stage1;
    reg lite_reset_stage2;
    reg lite_reset_stage3;

    always @(posedge clk_lite) begin
        lite_reset_stage1 <= ~rst_lite_n;
        lite_reset_stage2 <= lite_reset_stage1;
        lite_reset_stage3 <= lite_reset_stage2;
    end

    wire lite_rst = lite_reset_stage3;
    wire lite_port_rst = lite_reset_stage1 | lite_reset_stage2 | lite_reset_stage3;

    // scan stitching replaces this tie after placement
    assign scan_out = 16'd0;

    // JOB CONTROL TO PIPELINE
    wire         flush;
    wire         flush_all;

    // INPUT GATE
    wire         in_head_valid;
    wire         in_head_first;
    wire [7:0]   in_head_tag;
    wire         in_head_replay;
    wire         in_head_last;
    wire         in_space;
    wire         in_restart;
    wire         in_pop;
    wire         in_keep;
    wire         in_extent_start;
    wire [23:0]  in_ext_clen;
    wire [23:0]  in_ext_dlen;

    // PARSER BEATS
    wire         pb_valid;
    wire [255:0] pb_data;
    wire [31:0]  pb_keep;
    wire         pb_last;
    wire         pb_first;
    wire [6:0]   pb_index;
    wire [23:0]  pb_clen;
    wire [23:0]  pb_dlen;
    wire         pb_ready;

    // LITERAL RUNS
    wire         lr_valid;
    wire [11:0]  lr_pos;
    wire [10:0]  lr_len;
    wire         lr_ready;
    wire [11:0]  ps_hold_pos;
    wire         ps_lit_issued;

    // SEQUENCE ENTRIES
    wire         seq_valid;
    wire [63:0]  seq_entry;
    wire         seq_valid2;
    wire [63:0]  seq_entry2;
    wire [1:0]   seq_take;

    // LITERAL STREAM
    wire [5:0]   lit_avail;
    wire [255:0] lit_data;
    wire [31:0]  lit_parity;
    wire [5:0]   lit_take;

    // BEAT RECORDS
    wire         rec_valid;
    wire [255:0] rec_data;
    wire [31:0]  rec_parity;
    wire [5:0]   rec_count;
    wire         rec_end;
    wire         rec_format;
    wire         rec_mark;
    wire         rec_credit;

    // EXTENT INFORMATION
    wire         ext_valid;
    wire [7:0]   ext_tag;
    wire [23:0]  ext_dlen;
    wire         ext_replay;
    wire [3:0]   ext_index;
    wire         ext_take;

    // COMPLETIONS AND FAILURES
    wire         done_valid;
    wire [7:0]   done_tag;
    wire [1:0]   done_status;
    wire         done_replayed;
    wire         done_ready;
    wire         fail_valid;
    wire [7:0]   fail_tag;
    wire         fail_first_pass;
    wire [3:0]   fail_index;
    wire         fail_ack;

    // ERROR INJECTION
    wire         inj_parity_arm;
    wire         inj_residue_arm;
    wire [4:0]   inj_site;
    wire         inj_bit;
    wire         inj_done;

    // CHECKED SITES
    wire [16*PARSER_SITES-1:0] ps_chk_value;
    wire [2*PARSER_SITES-1:0]  ps_chk_res;
    wire [PARSER_SITES-1:0]    ps_chk_live;
    wire [PARSER_SITES-1:0]    ps_chk_err;
    wire [16*9-1:0]            cp_chk_value;
    wire [2*9-1:0]             cp_chk_res;
    wire [8:0]                 cp_chk_live;
    wire [8:0]                 cp_chk_err;
    wire [9*64-1:0]            par_lanes;
    wire [63:0]                par_live;
    wire [63:0]                par_err;
    wire                       err_event;
    wire [4:0]                 err_class;

    // JOB CONTROL
    dcmp_jobctl #(
        .PARSER_LANES (PARSER_LANES)
    ) u_jobctl (
        .clk_core          (clk_core),
        .clk_lite          (clk_lite),
        .core_rst          (core_rst),
        .core_port_rst     (core_port_rst),
        .lite_rst          (lite_rst),
        .lite_port_rst     (lite_port_rst),
        .scan_en           (scan_en),
        .s_axil_awaddr     (s_axil_awaddr),
        .s_axil_awvalid    (s_axil_awvalid),
        .s_axil_awready    (s_axil_awready),
        .s_axil_wdata      (s_axil_wdata),
        .s_axil_wstrb      (s_axil_wstrb),
        .s_axil_wvalid     (s_axil_wvalid),
        .s_axil_wready     (s_axil_wready),
        .s_axil_bresp      (s_axil_bresp),
        .s_axil_bvalid     (s_axil_bvalid),
        .s_axil_bready     (s_axil_bready),
        .s_axil_araddr     (s_axil_araddr),
        .s_axil_arvalid    (s_axil_arvalid),
        .s_axil_arready    (s_axil_arready),
        .s_axil_rdata      (s_axil_rdata),
        .s_axil_rresp      (s_axil_rresp),
        .s_axil_rvalid     (s_axil_rvalid),
        .s_axil_rready     (s_axil_rready),
        .irq               (irq),
        .s_axis_replay_req (s_axis_replay_req),
        .s_axis_replay_tag (s_axis_replay_tag),
        .s_axis_replay_ack (s_axis_replay_ack),
        .in_head_valid     (in_head_valid),
        .in_head_first     (in_head_first),
        .in_head_tag       (in_head_tag),
        .in_head_replay    (in_head_replay),
        .in_head_last      (in_head_last),
        .in_space          (in_space),
        .in_restart        (in_restart),
        .in_pop            (in_pop),
        .in_keep           (in_keep),
        .in_extent_start   (in_extent_start),
        .in_ext_clen       (in_ext_clen),
        .in_ext_dlen       (in_ext_dlen),
        .ext_valid         (ext_valid),
        .ext_tag           (ext_tag),
        .ext_dlen          (ext_dlen),
        .ext_replay        (ext_replay),
        .ext_index         (ext_index),
        .ext_take          (ext_take),
        .done_valid        (done_valid),
        .done_tag          (done_tag),
        .done_status       (done_status),
        .done_replayed     (done_replayed),
        .done_ready        (done_ready),
        .fail_valid        (fail_valid),
        .fail_tag          (fail_tag),
        .fail_first_pass   (fail_first_pass),
        .fail_index        (fail_index),
        .fail_ack          (fail_ack),
        .flush             (flush),
        .flush_all         (flush_all),
        .inj_parity_arm    (inj_parity_arm),
        .inj_residue_arm   (inj_residue_arm),
        .inj_site          (inj_site),
        .inj_bit           (inj_bit),
        .inj_done          (inj_done),
        .err_event         (err_event),
        .err_class         (err_class)
    );

    // LITERAL PATH
    dcmp_literal u_literal (
        .clk_core        (clk_core),
        .core_rst        (core_rst),
        .core_port_rst   (core_port_rst),
        .scan_en         (scan_en),
        .flush           (flush),
        .in_restart      (in_restart),
        .s_axis_tdata    (s_axis_tdata),
        .s_axis_tkeep    (s_axis_tkeep),
        .s_axis_tlast    (s_axis_tlast),
        .s_axis_tvalid   (s_axis_tvalid),
        .s_axis_tuser    (s_axis_tuser),
        .s_axis_tready   (s_axis_tready),
        .in_head_valid   (in_head_valid),
        .in_head_first   (in_head_first),
        .in_head_tag     (in_head_tag),
        .in_head_replay  (in_head_replay),
        .in_head_last    (in_head_last),
        .in_space        (in_space),
        .in_pop          (in_pop),
        .in_keep         (in_keep),
        .in_extent_start (in_extent_start),
        .in_ext_clen     (in_ext_clen),
        .in_ext_dlen     (in_ext_dlen),
        .pb_valid        (pb_valid),
        .pb_data         (pb_data),
        .pb_keep         (pb_keep),
        .pb_last         (pb_last),
        .pb_first        (pb_first),
        .pb_index        (pb_index),
        .pb_clen         (pb_clen),
        .pb_dlen         (pb_dlen),
        .pb_ready        (pb_ready),
        .lr_valid        (lr_valid),
        .lr_pos          (lr_pos),
        .lr_len          (lr_len),
        .lr_ready        (lr_ready),
        .ps_hold_pos     (ps_hold_pos),
        .ps_lit_issued   (ps_lit_issued),
        .lit_avail       (lit_avail),
        .lit_data        (lit_data),
        .lit_parity      (lit_parity),
        .lit_take        (lit_take)
    );

    // SEQUENCE PARSER
    dcmp_parser #(
        .PARSER_LANES (PARSER_LANES)
    ) u_parser (
        .clk_core      (clk_core),
        .core_rst      (core_rst),
        .scan_en       (scan_en),
        .flush         (flush),
        .pb_valid      (pb_valid),
        .pb_data       (pb_data),
        .pb_keep       (pb_keep),
        .pb_last       (pb_last),
        .pb_first      (pb_first),
        .pb_index      (pb_index),
        .pb_clen       (pb_clen),
        .pb_dlen       (pb_dlen),
        .pb_ready      (pb_ready),
        .lr_valid      (lr_valid),
        .lr_pos        (lr_pos),
        .lr_len        (lr_len),
        .lr_ready      (lr_ready),
        .ps_hold_pos   (ps_hold_pos),
        .ps_lit_issued (ps_lit_issued),
        .seq_valid     (seq_valid),
        .seq_entry     (seq_entry),
        .seq_valid2    (seq_valid2),
        .seq_entry2    (seq_entry2),
        .seq_take      (seq_take),
        .ps_chk_value  (ps_chk_value),
        .ps_chk_res    (ps_chk_res),
        .ps_chk_live   (ps_chk_live),
        .ps_chk_err    (ps_chk_err)
    );

    // BACK-REFERENCE COPIER
    dcmp_copier u_copier (
        .clk_core        (clk_core),
        .core_rst        (core_rst),
        .scan_en         (scan_en),
        .flush           (flush),
        .seq_valid       (seq_valid),
        .seq_entry       (seq_entry),
        .seq_valid2      (seq_valid2),
        .seq_entry2      (seq_entry2),
        .seq_take        (seq_take),
        .lit_avail       (lit_avail),
        .lit_data        (lit_data),
        .lit_parity      (lit_parity),
        .lit_take        (lit_take),
        .inj_parity_arm  (inj_parity_arm),
        .inj_residue_arm (inj_residue_arm),
        .inj_site        (inj_site),
        .inj_bit         (inj_bit),
        .inj_done        (inj_done),
        .cp_chk_value    (cp_chk_value),
        .cp_chk_res      (cp_chk_res),
        .cp_chk_live     (cp_chk_live),
        .cp_chk_err      (cp_chk_err),
        .par_lanes       (par_lanes[9*32-1:0]),
        .par_live        (par_live[31:0]),
        .par_err         (par_err[31:0]),
        .rec_valid       (rec_valid),
        .rec_data        (rec_data),
        .rec_parity      (rec_parity),
        .rec_count       (rec_count),
        .rec_end         (rec_end),
        .rec_format      (rec_format),
        .rec_mark        (rec_mark),
        .rec_credit      (rec_credit)
    );

    // OUTPUT ASSEMBLER
    dcmp_assembler u_assembler (
        .clk_core        (clk_core),
        .core_rst        (core_rst),
        .core_port_rst   (core_port_rst),
        .lite_rst        (lite_rst),
        .scan_en         (scan_en),
        .flush           (flush),
        .flush_all       (flush_all),
        .rec_valid       (rec_valid),
        .rec_data        (rec_data),
        .rec_parity      (rec_parity),
        .rec_count       (rec_count),
        .rec_end         (rec_end),
        .rec_format      (rec_format),
        .rec_mark        (rec_mark),
        .rec_credit      (rec_credit),
        .ext_valid       (ext_valid),
        .ext_tag         (ext_tag),
        .ext_dlen        (ext_dlen),
        .ext_replay      (ext_replay),
        .ext_index       (ext_index),
        .ext_take        (ext_take),
        .done_valid      (done_valid),
        .done_tag        (done_tag),
        .done_status     (done_status),
        .done_replayed   (done_replayed),
        .done_ready      (done_ready),
        .fail_valid      (fail_valid),
        .fail_tag        (fail_tag),
        .fail_first_pass (fail_first_pass),
        .fail_index      (fail_index),
        .fail_ack        (fail_ack),
        .m_axis_tdata    (m_axis_tdata),
        .m_axis_tkeep    (m_axis_tkeep),
        .m_axis_tlast    (m_axis_tlast),
        .m_axis_tvalid   (m_axis_tvalid),
        .m_axis_tuser    (m_axis_tuser),
        .m_axis_tready   (m_axis_tready),
        .par_lanes       (par_lanes[9*64-1:9*32]),
        .par_live        (par_live[63:32]),
        .par_err         (par_err[63:32])
    );

    // RESIDUE AND PARITY CHECKER
    dcmp_check #(
        .PARSER_LANES (PARSER_LANES)
    ) u_check (
        .clk_core     (clk_core),
        .core_rst     (core_rst),
        .ps_chk_value (ps_chk_value),
        .ps_chk_res   (ps_chk_res),
        .ps_chk_live  (ps_chk_live),
        .ps_chk_err   (ps_chk_err),
        .cp_chk_value (cp_chk_value),
        .cp_chk_res   (cp_chk_res),
        .cp_chk_live  (cp_chk_live),
        .cp_chk_err   (cp_chk_err),
        .par_lanes    (par_lanes),
        .par_live     (par_live),
        .par_err      (par_err),
        .err_event    (err_event),
        .err_class    (err_class)
    );

endmodule
