// The output assembler with the checker that reads its parity lanes, joined as in the top level.
module dcmp_assembler_checked (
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
    output wire          fail_valid,
    output wire [7:0]    fail_tag,
    output wire          fail_first_pass,
    output wire [3:0]    fail_index,
    input  wire          fail_ack,

    // m_axis
    output wire [255:0]  m_axis_tdata,
    output wire [31:0]   m_axis_tkeep,
    output wire          m_axis_tlast,
    output wire          m_axis_tvalid,
    output wire [8:0]    m_axis_tuser,
    input  wire          m_axis_tready,

    // checker sites of the other units
    input  wire [95:0]   ps_chk_value,
    input  wire [11:0]   ps_chk_res,
    input  wire [5:0]    ps_chk_live,
    output wire [5:0]    ps_chk_err,
    input  wire [143:0]  cp_chk_value,
    input  wire [17:0]   cp_chk_res,
    input  wire [8:0]    cp_chk_live,
    output wire [8:0]    cp_chk_err,
    input  wire [287:0]  copier_par_lanes,
    input  wire [31:0]   copier_par_live,
    output wire [31:0]   copier_par_err,
    output wire          err_event,
    output wire [4:0]    err_class
);

    wire [575:0] par_lanes;
    wire [63:0]  par_live;
    wire [63:0]  par_err;

    assign par_lanes[287:0] = copier_par_lanes;
    assign par_live[31:0] = copier_par_live;
    assign copier_par_err = par_err[31:0];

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
        .par_lanes       (par_lanes[575:288]),
        .par_live        (par_live[63:32]),
        .par_err         (par_err[63:32])
    );

    dcmp_check u_check (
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
