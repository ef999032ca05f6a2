// Core input gate: halted state, descriptor admission, failure rewind and replay request.
module dcmp_jobctl_gate (
    input  wire        clk_core,
    input  wire        core_rst,
    input  wire        core_port_rst,
    input  wire        lite_rst,

    // SKID HEAD
    input  wire        in_head_valid,
    input  wire        in_head_first,
    input  wire [7:0]  in_head_tag,
    input  wire        in_head_replay,
    input  wire        in_head_last,
    input  wire        in_space,
    output wire        in_restart,
    output reg         in_pop,
    output reg         in_keep,
    output reg         in_extent_start,
    output wire        in_ext_replay,

    // DESCRIPTORS
    input  wire [4:0]  desc_write,
    input  wire [7:0]  start_tag,
    output wire [3:0]  start_index,
    output reg  [4:0]  started,
    input  wire        extent_full,

    // LITE STATE
    input  wire        restart_pending,
    input  wire        abort_pending,
    input  wire [4:0]  lite_started,
    output reg         halted,
    output reg         awaiting,

    // FAILURES
    input  wire        fail_valid,
    input  wire [7:0]  fail_tag,
    input  wire        fail_first_pass,
    input  wire [3:0]  fail_index,
    output reg         fail_ack,

    // REPLAY REQUEST
    output reg         s_axis_replay_req,
    output reg  [7:0]  s_axis_replay_tag,
    input  wire        s_axis_replay_ack,

    // PIPELINE CONTROL
    output reg         flush,
    output reg         flush_all
);

    // FAILURE CYCLE
    // The gate drops in the failure cycle straight from fail_valid; the rewind,
    // the request and the flush are registered from it.
    reg [4:0] start;
    reg fail_seen;
    reg keeping;
    reg lite_rst_seen;

    wire first_pass_failure = fail_valid & fail_first_pass;
    wire failure_cycle = fail_valid & ~fail_seen;
    wire rewind = failure_cycle & fail_first_pass & ~halted & ~lite_rst;
    wire lite_reset_begins = lite_rst & ~lite_rst_seen;

    // the failed extent lies 1 to 16 descriptors behind start
    wire rewind_wrap = (fail_index < start[3:0]) ? start[4] : ~start[4];
    wire [4:0] rewind_index = {rewind_wrap, fail_index};

    // ADMISSION
    wire drop_all = halted | lite_rst | first_pass_failure | flush;
    wire have_descriptor = start != desc_write;
    wire tag_match = in_head_tag == start_tag;
    wire admit = have_descriptor & tag_match & (~awaiting | in_head_replay);
    wire admit_space = in_space & ~extent_full;

    assign start_index = start[3:0];
    assign in_restart = halted & restart_pending & ~abort_pending & ~core_port_rst & ~lite_rst;
    assign in_ext_replay = awaiting;

    // A packet start with no unstarted descriptor waits; the port stays
    // blocked until one is written.
    always @* begin
        in_pop = 1'b0;
        in_keep = 1'b0;
        in_extent_start = 1'b0;
        if (in_head_valid & ~core_port_rst) begin
            if (drop_all) begin
                in_pop = 1'b1;
            end
            else if (in_head_first) begin
                if (admit) begin
                    in_pop = admit_space;
                    in_keep = admit_space;
                    in_extent_start = admit_space;
                end
                else if (have_descriptor) begin
                    in_pop = 1'b1;
                end
            end
            else if (keeping) begin
                in_pop = in_space;
                in_keep = in_space;
            end
            else begin
                in_pop = 1'b1;
            end
        end
    end

    // GATE STATE
    always @(posedge clk_core) begin
        if (core_rst) begin
            halted <= 1'b1;
        end
        else if (lite_rst) begin
            halted <= 1'b1;
        end
        else if (in_restart) begin
            halted <= 1'b0;
        end
    end

    always @(posedge clk_core) begin
        if (core_rst | lite_rst | rewind) begin
            keeping <= 1'b0;
        end
        else if (in_pop) begin
            keeping <= in_keep & ~in_head_last;
        end
    end

    always @(posedge clk_core) begin
        if (core_rst | lite_rst) begin
            awaiting <= 1'b0;
        end
        else if (rewind) begin
            awaiting <= 1'b1;
        end
        else if (in_extent_start) begin
            awaiting <= 1'b0;
        end
    end

    // START POINTERS
    // started is the high-water mark of start; a rewind leaves it.
    always @(posedge clk_core) begin
        if (core_rst | lite_rst) begin
            start <= 5'd0;
            started <= 5'd0;
        end
        else if (in_restart) begin
            start <= lite_started;
            started <= lite_started;
        end
        else if (rewind) begin
            start <= rewind_index;
        end
        else if (in_extent_start) begin
            start <= start + 5'd1;
            if (start == started) begin
                started <= started + 5'd1;
            end
        end
    end

    // FAILURE ACKNOWLEDGE
    always @(posedge clk_core) begin
        if (core_rst) begin
            fail_seen <= 1'b0;
            fail_ack <= 1'b0;
        end
        else begin
            fail_seen <= fail_valid;
            fail_ack <= failure_cycle;
        end
    end

    // REPLAY REQUEST
    always @(posedge clk_core) begin
        if (core_port_rst | lite_rst) begin
            s_axis_replay_req <= 1'b0;
        end
        else if (rewind) begin
            s_axis_replay_req <= 1'b1;
        end
        else if (s_axis_replay_ack) begin
            s_axis_replay_req <= 1'b0;
        end
    end

    always @(posedge clk_core) begin
        if (core_rst) begin
            s_axis_replay_tag <= 8'd0;
        end
        else if (rewind) begin
            s_axis_replay_tag <= fail_tag;
        end
    end

    // FLUSH
    always @(posedge clk_core) begin
        if (core_rst) begin
            lite_rst_seen <= 1'b0;
            flush <= 1'b0;
            flush_all <= 1'b0;
        end
        else begin
            lite_rst_seen <= lite_rst;
            flush <= rewind | lite_reset_begins;
            flush_all <= lite_reset_begins;
        end
    end

endmodule
