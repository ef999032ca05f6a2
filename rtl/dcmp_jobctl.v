// Job control: register port, descriptor and completion queues, input gate and replay sequencing.
module dcmp_jobctl #(
    parameter PARSER_LANES = 2
) (
    // CLOCKS, RESETS, SCAN
    input  wire        clk_core,
    input  wire        clk_lite,
    input  wire        core_rst,
    input  wire        core_port_rst,
    input  wire        lite_rst,
    input  wire        lite_port_rst,
    input  wire        scan_en,

    // REGISTER PORT
    input  wire [11:0] s_axil_awaddr,
    input  wire        s_axil_awvalid,
    output wire        s_axil_awready,
    input  wire [31:0] s_axil_wdata,
    input  wire [3:0]  s_axil_wstrb,
    input  wire        s_axil_wvalid,
    output wire        s_axil_wready,
    output wire [1:0]  s_axil_bresp,
    output wire        s_axil_bvalid,
    input  wire        s_axil_bready,
    input  wire [11:0] s_axil_araddr,
    input  wire        s_axil_arvalid,
    output wire        s_axil_arready,
    output wire [31:0] s_axil_rdata,
    output wire [1:0]  s_axil_rresp,
    output wire        s_axil_rvalid,
    input  wire        s_axil_rready,
    output wire        irq,

    // REPLAY REQUEST
    output wire        s_axis_replay_req,
    output wire [7:0]  s_axis_replay_tag,
    input  wire        s_axis_replay_ack,

    // INPUT GATE
    input  wire        in_head_valid,
    input  wire        in_head_first,
    input  wire [7:0]  in_head_tag,
    input  wire        in_head_replay,
    input  wire        in_head_last,
    input  wire        in_space,
    output wire        in_restart,
    output wire        in_pop,
    output wire        in_keep,
    output wire        in_extent_start,
    output wire [23:0] in_ext_clen,
    output wire [23:0] in_ext_dlen,

    // EXTENT INFORMATION
    output wire        ext_valid,
    output wire [7:0]  ext_tag,
    output wire [23:0] ext_dlen,
    output wire        ext_replay,
    output wire [3:0]  ext_index,
    input  wire        ext_take,

    // COMPLETIONS AND FAILURES
    input  wire        done_valid,
    input  wire [7:0]  done_tag,
    input  wire [1:0]  done_status,
    input  wire        done_replayed,
    output wire        done_ready,
    input  wire        fail_valid,
    input  wire [7:0]  fail_tag,
    input  wire        fail_first_pass,
    input  wire [3:0]  fail_index,
    output wire        fail_ack,

    // PIPELINE CONTROL
    output wire        flush,
    output wire        flush_all,

    // ERROR INJECTION AND CAPTURE
    output wire        inj_parity_arm,
    output wire        inj_residue_arm,
    output wire [4:0]  inj_site,
    output wire        inj_bit,
    input  wire        inj_done,
    input  wire        err_event,
    input  wire [4:0]  err_class
);

    // no clock gate in job control
    wire unused_scan_en = scan_en;

    // ADMITTED EXTENT
    wire [7:0]  in_ext_tag;
    wire        in_ext_replay;

    // REGISTER ACCESS
    wire        write_go;
    wire [11:0] write_address;
    wire [31:0] write_data;
    wire [3:0]  write_strobe;
    wire        write_error;
    wire        read_go;
    wire [11:0] read_address;
    wire [31:0] read_data;
    wire        read_error;

    // QUEUES
    wire        push;
    wire [7:0]  push_tag;
    wire [23:0] push_clen;
    wire [23:0] push_dlen;
    wire        pop;
    wire [4:0]  desc_count;
    wire [4:0]  comp_count;
    wire        queue_full;
    wire [7:0]  head_tag;
    wire [1:0]  head_status;
    wire        head_replayed;
    wire        comp_push;
    wire        comp_error;
    wire [4:0]  desc_write;

    // CORE AND LITE STATE
    wire [3:0]  start_index;
    wire [4:0]  started;
    wire [4:0]  lite_started;
    wire        halted;
    wire        awaiting;
    wire        restart_pending;
    wire        abort_pending;
    wire        extent_full;

    // CORE EVENTS
    wire        drop_recent;
    wire        drop_older;
    wire        error_older;
    wire [4:0]  error_older_class;
    wire        core_phase;

    // AXI4-LITE SLAVE
    dcmp_jobctl_slave u_slave (
        .clk_lite       (clk_lite),
        .lite_rst       (lite_rst),
        .lite_port_rst  (lite_port_rst),
        .s_axil_awaddr  (s_axil_awaddr),
        .s_axil_awvalid (s_axil_awvalid),
        .s_axil_awready (s_axil_awready),
        .s_axil_wdata   (s_axil_wdata),
        .s_axil_wstrb   (s_axil_wstrb),
        .s_axil_wvalid  (s_axil_wvalid),
        .s_axil_wready  (s_axil_wready),
        .s_axil_bresp   (s_axil_bresp),
        .s_axil_bvalid  (s_axil_bvalid),
        .s_axil_bready  (s_axil_bready),
        .s_axil_araddr  (s_axil_araddr),
        .s_axil_arvalid (s_axil_arvalid),
        .s_axil_arready (s_axil_arready),
        .s_axil_rdata   (s_axil_rdata),
        .s_axil_rresp   (s_axil_rresp),
        .s_axil_rvalid  (s_axil_rvalid),
        .s_axil_rready  (s_axil_rready),
        .write_go       (write_go),
        .write_address  (write_address),
        .write_data     (write_data),
        .write_strobe   (write_strobe),
        .write_error    (write_error),
        .read_go        (read_go),
        .read_address   (read_address),
        .read_data      (read_data),
        .read_error     (read_error)
    );

    // REGISTERS
    dcmp_jobctl_registers #(
        .PARSER_LANES (PARSER_LANES)
    ) u_registers (
        .clk_lite           (clk_lite),
        .lite_rst           (lite_rst),
        .lite_port_rst      (lite_port_rst),
        .write_go           (write_go),
        .write_address      (write_address),
        .write_data         (write_data),
        .write_strobe       (write_strobe),
        .write_error        (write_error),
        .read_go            (read_go),
        .read_address       (read_address),
        .read_data          (read_data),
        .read_error         (read_error),
        .push               (push),
        .push_tag           (push_tag),
        .push_clen          (push_clen),
        .push_dlen          (push_dlen),
        .pop                (pop),
        .desc_count         (desc_count),
        .comp_count         (comp_count),
        .full               (queue_full),
        .head_tag           (head_tag),
        .head_status        (head_status),
        .head_replayed      (head_replayed),
        .comp_push          (comp_push),
        .comp_error         (comp_error),
        .core_port_rst      (core_port_rst),
        .core_halted        (halted),
        .core_awaiting      (awaiting),
        .restart_pending    (restart_pending),
        .inj_parity_arm     (inj_parity_arm),
        .inj_residue_arm    (inj_residue_arm),
        .inj_site           (inj_site),
        .inj_bit            (inj_bit),
        .inj_done           (inj_done),
        .error_recent       (err_event),
        .error_recent_class (err_class),
        .error_older        (error_older),
        .error_older_class  (error_older_class),
        .drop_recent        (drop_recent),
        .drop_older         (drop_older),
        .irq                (irq)
    );

    // DESCRIPTOR AND COMPLETION RING
    dcmp_jobctl_queue u_queue (
        .clk_lite      (clk_lite),
        .lite_rst      (lite_rst),
        .push          (push),
        .push_tag      (push_tag),
        .push_clen     (push_clen),
        .push_dlen     (push_dlen),
        .pop           (pop),
        .desc_count    (desc_count),
        .comp_count    (comp_count),
        .full          (queue_full),
        .head_tag      (head_tag),
        .head_status   (head_status),
        .head_replayed (head_replayed),
        .comp_push     (comp_push),
        .comp_error    (comp_error),
        .start_index   (start_index),
        .start_tag     (in_ext_tag),
        .start_clen    (in_ext_clen),
        .start_dlen    (in_ext_dlen),
        .desc_write    (desc_write),
        .core_rst      (core_rst),
        .core_port_rst (core_port_rst),
        .core_halted   (halted),
        .core_started  (started),
        .core_phase    (core_phase),
        .lite_started  (lite_started),
        .abort_pending (abort_pending),
        .done_valid    (done_valid),
        .done_tag      (done_tag),
        .done_status   (done_status),
        .done_replayed (done_replayed),
        .done_ready    (done_ready)
    );

    // INPUT GATE
    dcmp_jobctl_gate u_gate (
        .clk_core          (clk_core),
        .core_rst          (core_rst),
        .core_port_rst     (core_port_rst),
        .lite_rst          (lite_rst),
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
        .in_ext_replay     (in_ext_replay),
        .desc_write        (desc_write),
        .start_tag         (in_ext_tag),
        .start_index       (start_index),
        .started           (started),
        .extent_full       (extent_full),
        .restart_pending   (restart_pending),
        .abort_pending     (abort_pending),
        .lite_started      (lite_started),
        .halted            (halted),
        .awaiting          (awaiting),
        .fail_valid        (fail_valid),
        .fail_tag          (fail_tag),
        .fail_first_pass   (fail_first_pass),
        .fail_index        (fail_index),
        .fail_ack          (fail_ack),
        .s_axis_replay_req (s_axis_replay_req),
        .s_axis_replay_tag (s_axis_replay_tag),
        .s_axis_replay_ack (s_axis_replay_ack),
        .flush             (flush),
        .flush_all         (flush_all)
    );

    // EXTENT INFORMATION FIFO
    dcmp_jobctl_extent u_extent (
        .clk_core    (clk_core),
        .core_rst    (core_rst),
        .flush       (flush),
        .push        (in_extent_start),
        .push_tag    (in_ext_tag),
        .push_dlen   (in_ext_dlen),
        .push_replay (in_ext_replay),
        .push_index  (start_index),
        .full        (extent_full),
        .ext_valid   (ext_valid),
        .ext_tag     (ext_tag),
        .ext_dlen    (ext_dlen),
        .ext_replay  (ext_replay),
        .ext_index   (ext_index),
        .ext_take    (ext_take)
    );

    // CORE EVENTS FOR THE LITE EDGE
    dcmp_jobctl_events u_events (
        .clk_core          (clk_core),
        .core_rst          (core_rst),
        .lite_rst          (lite_rst),
        .in_pop            (in_pop),
        .in_keep           (in_keep),
        .err_event         (err_event),
        .err_class         (err_class),
        .drop_recent       (drop_recent),
        .drop_older        (drop_older),
        .error_older       (error_older),
        .error_older_class (error_older_class),
        .core_phase        (core_phase)
    );

endmodule
