`timescale 1ns/1ps

module dcmp_tb;

    localparam int EXTENTS = 128;
    localparam int INPUT_LINES = 16384;
    localparam int OUTPUT_LINES = 16384;
    localparam int PAUSE_CYCLES = 200;
    localparam int STALL_LIMIT = 20000;

    // REGISTER ADDRESSES
    localparam logic [11:0] ADDRESS_ID = 12'h000;
    localparam logic [11:0] ADDRESS_CONFIG = 12'h004;
    localparam logic [11:0] ADDRESS_CTRL = 12'h008;
    localparam logic [11:0] ADDRESS_STATUS = 12'h00C;
    localparam logic [11:0] ADDRESS_IRQ_STATUS = 12'h010;
    localparam logic [11:0] ADDRESS_IRQ_ENABLE = 12'h014;
    localparam logic [11:0] ADDRESS_DESC_CLEN = 12'h020;
    localparam logic [11:0] ADDRESS_DESC_DLEN = 12'h024;
    localparam logic [11:0] ADDRESS_DESC_PUSH = 12'h028;
    localparam logic [11:0] ADDRESS_COMP_POP = 12'h030;
    localparam logic [11:0] ADDRESS_ERR_INJECT = 12'h040;
    localparam logic [11:0] ADDRESS_ERR_CAPTURE = 12'h044;
    localparam logic [11:0] ADDRESS_DROP_COUNT = 12'h048;

    localparam logic [1:0] OKAY = 2'b00;
    localparam logic [1:0] SLVERR = 2'b10;

    // COMPLETION STATUS
    localparam int STATUS_FORMAT = 1;
    localparam int STATUS_INTEGRITY = 2;
    localparam int STATUS_ABORTED = 3;

    // EXTENT FLAGS
    localparam int FLAG_REPLAYED = 1;
    localparam int FLAG_ZERO_OUTPUT = 2;
    localparam int FLAG_NO_COMPLETION = 16;

    // INJECTION MODES
    localparam int INJECT_FIRST_PASS = 1;
    localparam int INJECT_BOTH_PASSES = 2;
    localparam int INJECT_RUNNING = 3;

    // PAIR CHECKS
    localparam int PAIR_NEEDED = 1;
    localparam int PAIR_NONE = 2;
    localparam int PAIR_JOIN_NEXT = 4;
    localparam int PAIR_AFTER_STALL = 8;

    // DUT PORTS
    logic         clk_core;
    logic         clk_lite;
    logic         rst_core_n;
    logic         rst_lite_n;
    logic [255:0] s_axis_tdata;
    logic [31:0]  s_axis_tkeep;
    logic         s_axis_tlast;
    logic         s_axis_tvalid;
    logic [8:0]   s_axis_tuser;
    logic         s_axis_tready;
    logic         s_axis_replay_req;
    logic [7:0]   s_axis_replay_tag;
    logic         s_axis_replay_ack;
    logic [255:0] m_axis_tdata;
    logic [31:0]  m_axis_tkeep;
    logic         m_axis_tlast;
    logic         m_axis_tvalid;
    logic [8:0]   m_axis_tuser;
    logic         m_axis_tready;
    logic [11:0]  s_axil_awaddr;
    logic         s_axil_awvalid;
    logic         s_axil_awready;
    logic [31:0]  s_axil_wdata;
    logic [3:0]   s_axil_wstrb;
    logic         s_axil_wvalid;
    logic         s_axil_wready;
    logic [1:0]   s_axil_bresp;
    logic         s_axil_bvalid;
    logic         s_axil_bready;
    logic [11:0]  s_axil_araddr;
    logic         s_axil_arvalid;
    logic         s_axil_arready;
    logic [31:0]  s_axil_rdata;
    logic [1:0]   s_axil_rresp;
    logic         s_axil_rvalid;
    logic         s_axil_rready;
    logic         irq;
    logic         scan_en;
    logic [15:0]  scan_in;
    logic [15:0]  scan_out;

    dcmp dut (
        .clk_core          (clk_core),
        .clk_lite          (clk_lite),
        .rst_core_n        (rst_core_n),
        .rst_lite_n        (rst_lite_n),
        .s_axis_tdata      (s_axis_tdata),
        .s_axis_tkeep      (s_axis_tkeep),
        .s_axis_tlast      (s_axis_tlast),
        .s_axis_tvalid     (s_axis_tvalid),
        .s_axis_tuser      (s_axis_tuser),
        .s_axis_tready     (s_axis_tready),
        .s_axis_replay_req (s_axis_replay_req),
        .s_axis_replay_tag (s_axis_replay_tag),
        .s_axis_replay_ack (s_axis_replay_ack),
        .m_axis_tdata      (m_axis_tdata),
        .m_axis_tkeep      (m_axis_tkeep),
        .m_axis_tlast      (m_axis_tlast),
        .m_axis_tvalid     (m_axis_tvalid),
        .m_axis_tuser      (m_axis_tuser),
        .m_axis_tready     (m_axis_tready),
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
        .scan_en           (scan_en),
        .scan_in           (scan_in),
        .scan_out          (scan_out)
    );

    // RUN OPTIONS
    string       test_name;
    string       case_folder;
    string       test_kind;
    real         period_ns;
    real         drive_delay;
    int          input_gap_percent;
    int          output_stall_percent;
    int          output_stall_period;
    int          output_stall_length;
    int          timeout_cycles;
    int unsigned random_state;

    // CASE DATA
    logic [383:0] extent_table [0:EXTENTS-1];
    logic [291:0] input_lines [0:INPUT_LINES-1];
    logic [255:0] output_lines [0:OUTPUT_LINES-1];
    int           extent_count;

    // RUN STATE
    event            run_closing;
    longint unsigned core_edge;
    longint unsigned lite_edge;
    longint unsigned last_progress_edge;
    int              errors;
    bit              run_done;
    bit              trace;

    // SCOREBOARD STATE
    int              sb_queue [$];
    int              sb_open_extent;
    int              sb_beat;
    bit              sb_poisoned;
    int              sb_pass [EXTENTS];
    bit              sb_close_pending;
    logic [7:0]      sb_close_tag;
    bit              sb_abandon;
    longint unsigned sb_first_edge [EXTENTS];
    longint unsigned sb_last_edge [EXTENTS];
    int              sb_beats_total;
    int              sb_beats_of_extent [EXTENTS];
    int              sb_close_beats;

    // HALTED INPUT
    bit              counting_halted;
    int              halted_beats;
    int              drop_base;
    bit              sink_hold;
    longint unsigned sink_release_edge;

    // FAILURE
    function automatic void fail(input string why);
        errors++;
        $display("BENCH FAIL %s (core cycle %0d, %0t)", why, core_edge, $time);
        $error("%s", why);
        $finish;
    endfunction

    function automatic int unsigned random_next();
        random_state ^= random_state << 13;
        random_state ^= random_state >> 17;
        random_state ^= random_state << 5;
        return random_state;
    endfunction

    function automatic bit chance(input int percent);
        return (random_next() % 100) < percent;
    endfunction

    // EXTENT FIELDS
    function automatic int extent_dlen(input int index);
        return int'(extent_table[index][31:0]);
    endfunction

    function automatic int extent_clen(input int index);
        return int'(extent_table[index][63:32]);
    endfunction

    function automatic int extent_input_first(input int index);
        return int'(extent_table[index][95:64]);
    endfunction

    function automatic int extent_input_beats(input int index);
        return int'(extent_table[index][127:96]);
    endfunction

    function automatic int extent_output_first(input int index);
        return int'(extent_table[index][159:128]);
    endfunction

    function automatic int extent_prefix(input int index);
        return int'(extent_table[index][191:160]);
    endfunction

    function automatic logic [7:0] extent_tag(input int index);
        return extent_table[index][199:192];
    endfunction

    function automatic int extent_status(input int index);
        return int'(extent_table[index][207:200]);
    endfunction

    function automatic int extent_flags(input int index);
        return int'(extent_table[index][215:208]);
    endfunction

    function automatic int extent_inject_mode(input int index);
        return int'(extent_table[index][211:210]);
    endfunction

    function automatic logic [7:0] extent_inject(input int index);
        return extent_table[index][223:216];
    endfunction

    function automatic int extent_sequences(input int index);
        return int'(extent_table[index][255:224]);
    endfunction

    function automatic real extent_figure(input int index, input int field);
        return real'(extent_table[index][256 + 32 * field +: 32]) / 1000.0;
    endfunction

    function automatic int extent_decoded_status(input int index);
        return int'(extent_table[index][359:352]);
    endfunction

    function automatic int extent_pair_check(input int index);
        return int'(extent_table[index][383:360]);
    endfunction

    // An extent with a pair check holds the output beats at which m_axis_tready is held low
    // in the figure fields.
    function automatic int extent_stall_beat(input int index, input int field);
        return int'(extent_table[index][256 + 32 * field +: 32]);
    endfunction

    // A format error holds in figure field 0 the bytes of the sequences that end before the
    // error, which must come out clean.
    function automatic int extent_whole(input int index);
        return int'(extent_table[index][287:256]);
    endfunction

    function automatic int beats_of(input int dlen);
        return (dlen + 31) / 32;
    endfunction

    function automatic logic [31:0] keep_of(input int count);
        return (count >= 32) ? 32'hFFFF_FFFF : ((32'd1 << count) - 32'd1);
    endfunction

    function automatic logic [255:0] byte_mask(input int count);
        logic [255:0] mask;
        mask = '0;
        for (int i = 0; i < count; i++) mask[8 * i +: 8] = 8'hFF;
        return mask;
    endfunction

    // CLOCKS
    initial begin
        clk_core = 1'b0;
        clk_lite = 1'b0;
        core_edge = 0;
        lite_edge = 0;
        period_ns = 1.25;
        if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 1.25;
        drive_delay = period_ns / 8.0;
        forever begin
            #(period_ns / 2.0);
            core_edge++;
            if (!clk_lite) lite_edge++;
            clk_core = 1'b1;
            clk_lite = !clk_lite;
            #(period_ns / 2.0);
            clk_core = 1'b0;
        end
    end

    // RESET WINDOWS
    // Edge k samples the port low, edge m samples it high again.
    longint unsigned core_reset_k;
    longint unsigned core_reset_m;
    longint unsigned lite_reset_k;
    longint unsigned lite_reset_m;
    bit              core_reset_active;
    bit              lite_reset_active;

    // Outputs are judged only once the first reset has acted: gate-level runs start from random
    // state, so the outputs may show anything before it.
    bit           outputs_live;

    function automatic bit in_core_reset_window();
        return core_reset_active && core_edge >= core_reset_k && core_edge <= core_reset_m + 4;
    endfunction

    always @(posedge clk_core) begin
        if (core_reset_active && core_edge >= core_reset_k + 2 && core_edge <= core_reset_m + 3) begin
            if (s_axis_tready)
                fail($sformatf("s_axis_tready high at edge k+%0d of a core reset", core_edge - core_reset_k));
            if (m_axis_tvalid)
                fail($sformatf("m_axis_tvalid high at edge k+%0d of a core reset", core_edge - core_reset_k));
            if (s_axis_replay_req)
                fail($sformatf("s_axis_replay_req high at edge k+%0d of a core reset", core_edge - core_reset_k));
        end
    end

    always @(posedge clk_lite) begin
        if (lite_reset_active && lite_edge >= lite_reset_k + 2 && lite_edge <= lite_reset_m + 3) begin
            if (s_axil_awready || s_axil_wready || s_axil_bvalid || s_axil_arready || s_axil_rvalid || irq)
                fail($sformatf("lite ready, valid or irq high at lite edge k+%0d of a lite reset",
                               lite_edge - lite_reset_k));
        end
    end

    // WATCHDOG
    always @(posedge clk_core) begin
        if (!run_done && core_edge > longint'(timeout_cycles))
            fail($sformatf("watchdog: run longer than %0d cycles", timeout_cycles));
        if (!run_done && core_edge - last_progress_edge > longint'(STALL_LIMIT))
            fail($sformatf("watchdog: no transfer or completion for %0d cycles", STALL_LIMIT));
    end

    // Inputs change a little after the edge that the driving process woke on: the simulator
    // lets such a process update a signal before the clocked blocks of that edge have read it.
    task automatic after_edge();
        #(drive_delay);
    endtask

    // AXI4-LITE DRIVER
    bit lite_busy;

    task automatic lite_acquire();
        while (lite_busy) @(posedge clk_lite);
        lite_busy = 1'b1;
    endtask

    task automatic lite_release();
        lite_busy = 1'b0;
    endtask

    task automatic lite_access(input bit do_write, input logic [11:0] write_address, input logic [31:0] data,
                               input logic [3:0] strobe, input bit do_read, input logic [11:0] read_address,
                               output logic [1:0] write_response, output logic [31:0] read_data,
                               output logic [1:0] read_response);
        bit address_done;
        bit data_done;
        bit read_address_done;
        bit write_done;
        bit read_done;
        int waited;
        lite_acquire();
        address_done = !do_write;
        data_done = !do_write;
        write_done = !do_write;
        read_address_done = !do_read;
        read_done = !do_read;
        write_response = OKAY;
        read_data = '0;
        read_response = OKAY;
        after_edge();
        s_axil_awaddr = write_address;
        s_axil_awvalid = do_write;
        s_axil_wdata = data;
        s_axil_wstrb = strobe;
        s_axil_wvalid = do_write;
        s_axil_bready = do_write;
        s_axil_araddr = read_address;
        s_axil_arvalid = do_read;
        s_axil_rready = do_read;
        waited = 0;
        while (!(write_done && read_done)) begin
            @(posedge clk_lite);
            waited++;
            if (waited > 1000) fail("AXI4-Lite access not answered in 1000 cycles");
            if (!write_done && address_done && data_done && s_axil_bvalid) begin
                write_response = s_axil_bresp;
                write_done = 1'b1;
            end
            if (!read_done && read_address_done && s_axil_rvalid) begin
                read_data = s_axil_rdata;
                read_response = s_axil_rresp;
                read_done = 1'b1;
            end
            if (!address_done && !data_done && s_axil_awready != s_axil_wready)
                fail("AXI4-Lite slave took address and data in different cycles");
            if (!address_done && s_axil_awready) address_done = 1'b1;
            if (!data_done && s_axil_wready) data_done = 1'b1;
            if (!read_address_done && s_axil_arready) read_address_done = 1'b1;
            after_edge();
            s_axil_awvalid = do_write && !address_done;
            s_axil_wvalid = do_write && !data_done;
            s_axil_bready = do_write && !write_done;
            s_axil_arvalid = do_read && !read_address_done;
            s_axil_rready = do_read && !read_done;
        end
        lite_release();
    endtask

    task automatic lite_write(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobe,
                              output logic [1:0] response);
        logic [31:0] unused_data;
        logic [1:0]  unused_response;
        lite_access(1'b1, address, data, strobe, 1'b0, 12'h0, response, unused_data, unused_response);
    endtask

    task automatic lite_read(input logic [11:0] address, output logic [31:0] data, output logic [1:0] response);
        logic [1:0] unused_response;
        lite_access(1'b0, 12'h0, 32'h0, 4'h0, 1'b1, address, unused_response, data, response);
    endtask

    task automatic write_expect(input logic [11:0] address, input logic [31:0] data, input logic [1:0] expected);
        logic [1:0] response;
        lite_write(address, data, 4'hF, response);
        if (response !== expected)
            fail($sformatf("write of %08x to %03x answered %0d, expected %0d", data, address, response, expected));
    endtask

    task automatic read_expect(input logic [11:0] address, input logic [31:0] mask, input logic [31:0] expected,
                               input logic [1:0] expected_response);
        logic [31:0] data;
        logic [1:0]  response;
        lite_read(address, data, response);
        if (response !== expected_response)
            fail($sformatf("read of %03x answered %0d, expected %0d", address, response, expected_response));
        if ((data & mask) !== (expected & mask))
            fail($sformatf("read of %03x gave %08x, expected %08x under mask %08x", address, data, expected, mask));
    endtask

    task automatic read_register(input logic [11:0] address, output logic [31:0] data);
        logic [1:0] response;
        lite_read(address, data, response);
        if (response !== OKAY) fail($sformatf("read of %03x answered %0d", address, response));
    endtask

    // DESCRIPTORS AND COMPLETIONS
    int pushed_count;
    int popped_count;
    int completion_expect [$];

    task automatic push_descriptor(input int index, input logic [7:0] tag);
        write_expect(ADDRESS_DESC_CLEN, extent_clen(index), OKAY);
        write_expect(ADDRESS_DESC_DLEN, extent_dlen(index), OKAY);
        write_expect(ADDRESS_DESC_PUSH, {24'h0, tag}, OKAY);
        pushed_count++;
    endtask

    // An extent that the case expects ABORTED keeps its decoded status when the packet that
    // completes it ended at edge k+1 of the last core reset or before: that transfer took place,
    // and its completion was queued with it.
    function automatic bit packet_ended_before_reset(input int index);
        int needed;
        needed = (extent_inject_mode(index) == 0) ? 1 : 2;
        return core_reset_active && sb_pass[index] >= needed && sb_last_edge[index] <= core_reset_k + 1;
    endfunction

    function automatic logic [31:0] completion_word(input int index);
        logic [31:0] word;
        word = 32'h8000_0000;
        word[11] = (extent_flags(index) & FLAG_REPLAYED) != 0;
        word[10:8] = 3'(extent_status(index));
        if (extent_status(index) == STATUS_ABORTED && packet_ended_before_reset(index))
            word[10:8] = 3'(extent_decoded_status(index));
        word[7:0] = extent_tag(index);
        return word;
    endfunction

    task automatic check_completion(input logic [31:0] word, input int index);
        if (extent_status(index) == STATUS_ABORTED && packet_ended_before_reset(index))
            $display("extent %0d (tag %0d): packet ended at edge %0d, before edge k+2 of the core reset at k=%0d, so status %0d, not ABORTED",
                     index, extent_tag(index), sb_last_edge[index], core_reset_k, extent_decoded_status(index));
        if (word !== completion_word(index))
            fail($sformatf("completion %08x for extent %0d, expected %08x", word, index, completion_word(index)));
    endtask

    // Poll COMP_POP until a completion arrives or the limit of lite cycles passes.
    task automatic pop_completion(output logic [31:0] word, input int limit);
        int waited;
        waited = 0;
        word = '0;
        while (!word[31]) begin
            read_register(ADDRESS_COMP_POP, word);
            if (!word[31] && word != 0) fail($sformatf("COMP_POP without VALID returned %08x", word));
            if (!word[31]) begin
                waited++;
                if (waited > limit) fail("no completion arrived");
                repeat (4) @(posedge clk_lite);
            end
        end
        last_progress_edge = core_edge;
        popped_count++;
    endtask

    task automatic expect_completion_of(input int index);
        logic [31:0] word;
        pop_completion(word, 20000);
        check_completion(word, index);
    endtask

    // INPUT SOURCE
    int  source_order [$];
    int  source_position;
    int  source_beat;
    int  source_replay_position;
    bit  source_mid_packet;
    logic [8:0] source_packet_user;
    int  source_hold_position;
    int  source_hold_beat;
    bit  source_parked;
    int  source_started_position;
    bit  replay_seen;
    logic [7:0] replay_seen_tag;
    bit  replay_ack_enable;
    bit  replay_armed_again [EXTENTS];

    function automatic logic [8:0] source_user(input int position);
        return {position == source_replay_position, extent_tag(source_order[position])};
    endfunction

    task automatic present_beat(input logic [255:0] data, input logic [31:0] keep, input bit last,
                                input logic [8:0] user);
        after_edge();
        s_axis_tdata = data;
        s_axis_tkeep = keep;
        s_axis_tlast = last;
        s_axis_tuser = user;
        s_axis_tvalid = 1'b1;
        do @(posedge clk_core); while (!s_axis_tready);
        source_mid_packet = !last;
        source_packet_user = user;
        last_progress_edge = core_edge;
        if (counting_halted && !(core_reset_active && core_edge <= core_reset_k + 1)) halted_beats++;
        after_edge();
        s_axis_tvalid = 1'b0;
    endtask

    task automatic wait_output_before(input int index);
        // every earlier extent has left the output and the history has settled
        while (sb_queue.size() > 0 && sb_queue[0] != index) @(posedge clk_core);
        while (sb_open_extent >= 0) @(posedge clk_core);
        repeat (64) @(posedge clk_core);
    endtask

    // The case arms these extents' injections itself, not the source
    bit armed_by_case [EXTENTS];
    // ERR_INJECT must still read the extent's injection in its input pause
    bit armed_in_pause [EXTENTS];
    // A paused input line of an old-word case also waits for its extent's output to reach this beat
    int pause_output_beat [int];

    task automatic arm_injection(input int index);
        logic [31:0] value;
        read_register(ADDRESS_ERR_CAPTURE, value);
        write_expect(ADDRESS_ERR_INJECT, {24'h0, extent_inject(index)}, OKAY);
        read_register(ADDRESS_ERR_INJECT, value);
        if (value[7:0] !== extent_inject(index))
            fail($sformatf("ERR_INJECT reads %08x after arming %02x", value, extent_inject(index)));
    endtask

    // A running injection is armed once the first pass has sent a few beats, so the flip lands
    // inside the extent. The flip may come before the read-back, which then shows ARM clear.
    localparam int RUNNING_ARM_BEAT = 8;
    bit running_armed [EXTENTS];

    task automatic arm_running_injection(input int index);
        logic [31:0] value;
        read_register(ADDRESS_ERR_CAPTURE, value);
        write_expect(ADDRESS_ERR_INJECT, {24'h0, extent_inject(index)}, OKAY);
        read_register(ADDRESS_ERR_INJECT, value);
        if (value[7:1] !== extent_inject(index) >> 1)
            fail($sformatf("ERR_INJECT reads %08x after arming %02x", value, extent_inject(index)));
        if (trace) $display("trace %0d: injection %02x armed at output beat %0d of extent %0d", core_edge,
                            extent_inject(index), sb_beats_of_extent[index], index);
    endtask

    always @(posedge clk_core) begin
        int index;
        index = sb_open_extent;
        if (outputs_live && index >= 0 && extent_inject_mode(index) == INJECT_RUNNING && sb_pass[index] == 0
            && sb_beats_of_extent[index] >= RUNNING_ARM_BEAT && !running_armed[index]) begin
            running_armed[index] = 1'b1;
            arm_running_injection(index);
        end
    end

    task automatic source_send_next();
        int index;
        int line;
        logic [291:0] word;
        logic [31:0] value;
        index = source_order[source_position];
        if (source_beat == 0 && source_position != source_replay_position && extent_inject_mode(index) != 0
            && extent_inject_mode(index) != INJECT_RUNNING && !armed_by_case[index]) begin
            wait_output_before(index);
            arm_injection(index);
        end
        if (trace && source_beat == 0) $display("trace %0d: source starts extent %0d", core_edge, index);
        line = extent_input_first(index) + source_beat;
        word = input_lines[line];
        if (word[289]) begin
            if (pause_output_beat.exists(line))
                while (sb_beats_of_extent[index] < pause_output_beat[line]) @(posedge clk_core);
            repeat (PAUSE_CYCLES) @(posedge clk_core);
        end else if (chance(input_gap_percent)) repeat (1 + random_next() % 4) @(posedge clk_core);
        if (armed_in_pause[index] && word[289] && source_position != source_replay_position) begin
            read_register(ADDRESS_ERR_INJECT, value);
            if (value !== {24'h0, extent_inject(index)})
                fail($sformatf("ERR_INJECT %08x in an input pause of extent %0d after a partial write, expected %08x",
                               value, index, extent_inject(index)));
        end
        present_beat(word[255:0], word[287:256], word[288], source_user(source_position));
        if (source_beat == 0 && source_position > source_started_position) source_started_position = source_position;
        source_beat++;
        if (source_beat == extent_input_beats(index)) begin
            source_beat = 0;
            source_position++;
        end
    endtask

    task automatic source_replay();
        int failed;
        int index;
        logic [7:0] tag;
        tag = replay_seen_tag;
        if (trace) $display("trace %0d: source takes the replay request for tag %0d", core_edge, tag);
        if (source_mid_packet) present_beat('0, 32'hFFFF_FFFF, 1'b1, source_packet_user);
        after_edge();
        s_axis_replay_ack = 1'b1;
        do @(posedge clk_core); while (!s_axis_replay_req);
        after_edge();
        s_axis_replay_ack = 1'b0;
        replay_seen = 1'b0;
        failed = -1;
        for (int position = 0; position < source_order.size() && position <= source_position; position++)
            if (extent_tag(source_order[position]) == tag) failed = position;
        if (failed < 0) fail($sformatf("replay requested for tag %0d, which was not sent", tag));
        index = source_order[failed];
        source_position = failed;
        source_beat = 0;
        source_replay_position = failed;
        if (trace) $display("trace %0d: source resends from extent %0d", core_edge, index);
        if (extent_inject_mode(index) == INJECT_BOTH_PASSES && !replay_armed_again[index]) begin
            replay_armed_again[index] = 1'b1;
            while (sb_pass[index] == 0) @(posedge clk_core);
            repeat (64) @(posedge clk_core);
            arm_injection(index);
        end
    endtask

    initial begin : source
        s_axis_tvalid = 1'b0;
        s_axis_tdata = '0;
        s_axis_tkeep = '0;
        s_axis_tlast = 1'b0;
        s_axis_tuser = '0;
        s_axis_replay_ack = 1'b0;
        source_position = 0;
        source_beat = 0;
        source_replay_position = -1;
        source_hold_position = -1;
        source_started_position = -1;
        replay_ack_enable = 1'b1;
        wait (rst_core_n === 1'b1);
        while (!run_done) begin
            if (replay_seen && replay_ack_enable) begin
                source_replay();
            end else if (source_position < source_order.size()
                         && !(source_position == source_hold_position && source_beat == source_hold_beat)) begin
                source_parked = 1'b0;
                source_send_next();
            end else begin
                source_parked = 1'b1;
                @(posedge clk_core);
            end
        end
    end

    // REPLAY REQUEST MONITOR
    bit          replay_previous;
    logic [7:0]  replay_previous_tag;
    int          replay_handshakes;
    logic [7:0]  replay_tags [$];
    bit          replay_withdraw_allowed;

    always @(posedge clk_core) begin
        if (outputs_live && !in_core_reset_window()) begin
            if (s_axis_replay_req && !replay_previous) begin
                replay_seen = 1'b1;
                replay_seen_tag = s_axis_replay_tag;
            end
            if (s_axis_replay_req && replay_previous && s_axis_replay_tag !== replay_previous_tag)
                fail("s_axis_replay_tag changed while the request was held");
            if (!s_axis_replay_req && replay_previous && !replay_withdraw_allowed)
                fail("replay request withdrawn without an acknowledge");
            if (s_axis_tvalid && !s_axis_tready && core_edge % 256 == 0)
                $display("trace %0d: in  tag %0d replay %0d waits for s_axis_tready", core_edge, s_axis_tuser[7:0],
                         s_axis_tuser[8]);
            if (m_axis_tvalid && !m_axis_tready && core_edge % 256 == 0)
                $display("trace %0d: out waits for m_axis_tready", core_edge);
            if (s_axis_replay_req && s_axis_replay_ack) begin
                replay_handshakes++;
                replay_tags.push_back(s_axis_replay_tag);
            end
        end
        replay_previous <= s_axis_replay_req && !(s_axis_replay_req && s_axis_replay_ack);
        replay_previous_tag <= s_axis_replay_tag;
    end

    // INPUT TRANSFER MONITOR
    longint unsigned first_input_edge_after_reset;

    always @(posedge clk_core) begin
        if (s_axis_tvalid && s_axis_tready) begin
            last_progress_edge = core_edge;
            if (core_reset_active && core_edge > core_reset_k + 1 && first_input_edge_after_reset == 0)
                first_input_edge_after_reset = core_edge;
        end
    end

    // OUTPUT SCOREBOARD

    function automatic bit is_close_beat(input logic [255:0] data, input logic [31:0] keep, input bit last,
                                         input logic [8:0] user);
        return user[8] && last && keep == 32'hFFFF_FFFF && data == '0;
    endfunction

    function automatic void finish_packet(input int index);
        int mode;
        mode = extent_inject_mode(index);
        sb_last_edge[index] = core_edge;
        sb_open_extent = -1;
        if (sb_abandon) begin
            // staged beats of the next extents may still follow
            void'(sb_queue.pop_front());
            return;
        end
        if (extent_status(index) == STATUS_FORMAT) begin
            void'(sb_queue.pop_front());
        end else if (mode == 0 || (mode != INJECT_BOTH_PASSES && sb_pass[index] == 1)) begin
            if (sb_poisoned) fail($sformatf("extent %0d (tag %0d) pass %0d poisoned", index, extent_tag(index),
                                            sb_pass[index]));
            void'(sb_queue.pop_front());
        end else if (sb_pass[index] == 0) begin
            if (!sb_poisoned) fail($sformatf("extent %0d: injected fault not seen, first pass clean", index));
        end else begin
            if (!sb_poisoned) fail($sformatf("extent %0d: second injected fault not seen", index));
            void'(sb_queue.pop_front());
        end
        sb_pass[index]++;
    endfunction

    // The beat of the first byte that may be wrong, to the beat of the first byte that the
    // input does not give; one beat when they agree.
    function automatic string poison_beats(input int index);
        int dlen;
        int earliest;
        int latest;
        dlen = extent_dlen(index);
        earliest = (extent_whole(index) < dlen) ? extent_whole(index) / 32 : beats_of(dlen);
        latest = (extent_prefix(index) < dlen) ? extent_prefix(index) / 32 : beats_of(dlen);
        if (earliest == latest) return $sformatf("%0d", earliest);
        return $sformatf("%0d to %0d", earliest, latest);
    endfunction

    function automatic void output_beat(input logic [255:0] data, input logic [31:0] keep, input bit last,
                                        input logic [8:0] user);
        int index;
        int dlen;
        int first;
        int width;
        logic [255:0] expected;
        logic [255:0] mask;
        sb_beats_total++;
        if (sb_close_pending) begin
            if (!is_close_beat(data, keep, last, user) || user[7:0] != sb_close_tag)
                fail($sformatf("expected the close beat of tag %0d, got tag %0d poison %0d last %0d keep %08x",
                               sb_close_tag, user[7:0], user[8], last, keep));
            sb_close_pending = 1'b0;
            sb_close_beats++;
            return;
        end
        if (sb_open_extent < 0) begin
            if (sb_queue.size() == 0) begin
                fail($sformatf("output beat of tag %0d with no packet expected", user[7:0]));
                return;
            end
            sb_open_extent = sb_queue[0];
            sb_beat = 0;
            sb_poisoned = 1'b0;
            if (sb_pass[sb_open_extent] == 0) sb_first_edge[sb_open_extent] = core_edge;
        end
        index = sb_open_extent;
        if (user[7:0] != extent_tag(index))
            fail($sformatf("output beat %0d of extent %0d has tag %0d, expected %0d", sb_beat, index, user[7:0],
                           extent_tag(index)));
        if (sb_abandon && is_close_beat(data, keep, last, user)) begin
            sb_close_beats++;
            finish_packet(index);
            sb_queue.delete();
            return;
        end
        dlen = extent_dlen(index);
        if (sb_beat >= beats_of(dlen)) fail($sformatf("extent %0d: more than %0d output beats", index, beats_of(dlen)));
        first = sb_beat * 32;
        width = (dlen - first < 32) ? dlen - first : 32;
        if (keep !== keep_of(width))
            fail($sformatf("extent %0d beat %0d: tkeep %08x, expected %08x", index, sb_beat, keep, keep_of(width)));
        if (last !== (sb_beat == beats_of(dlen) - 1))
            fail($sformatf("extent %0d beat %0d of %0d: tlast %0d", index, sb_beat, beats_of(dlen), last));
        if (user[8]) begin
            sb_poisoned = 1'b1;
            if (data !== '0) fail($sformatf("extent %0d beat %0d: poisoned beat with nonzero tdata", index, sb_beat));
            if (extent_status(index) == STATUS_FORMAT && first + width <= extent_whole(index))
                fail($sformatf("extent %0d (tag %0d) beat %0d: poisoned, but its bytes decode before the format error; poison expected from beat %s",
                               index, extent_tag(index), sb_beat, poison_beats(index)));
        end else begin
            if (sb_poisoned) fail($sformatf("extent %0d beat %0d: clean beat after a poisoned one", index, sb_beat));
            if (first + width > extent_prefix(index))
                fail($sformatf("extent %0d (tag %0d) beat %0d: clean beat beyond the decodable %0d bytes; poison expected from beat %s",
                               index, extent_tag(index), sb_beat, extent_prefix(index), poison_beats(index)));
            mask = byte_mask(width);
            if ((extent_flags(index) & FLAG_ZERO_OUTPUT) != 0) expected = '0;
            else expected = output_lines[extent_output_first(index) + sb_beat];
            if ((data & mask) !== (expected & mask))
                fail($sformatf("extent %0d (tag %0d) beat %0d: data %064x, expected %064x", index, extent_tag(index),
                               sb_beat, data & mask, expected & mask));
        end
        sb_beats_of_extent[index]++;
        sb_beat++;
        if (last) finish_packet(index);
    endfunction

    // OUTPUT SINK
    // The fixed pattern holds m_axis_tready low in the first cycles of every period, and draws
    // no random numbers.
    function automatic bit pattern_stall();
        return output_stall_period > 0 && core_edge % longint'(output_stall_period) < longint'(output_stall_length);
    endfunction

    // The sink takes beats up to this total and then holds m_axis_tready low.
    int sink_beat_limit = -1;

    function automatic bit sink_limit_reached();
        return sink_beat_limit >= 0 && sb_beats_total >= sink_beat_limit;
    endfunction

    bit           sink_previous_valid;
    bit           sink_previous_ready;
    logic [297:0] sink_previous_beat;

    always @(posedge clk_core) begin
        if (outputs_live && m_axis_tvalid && m_axis_tready) begin
            last_progress_edge = core_edge;
            output_beat(m_axis_tdata, m_axis_tkeep, m_axis_tlast, m_axis_tuser);
        end
        if (outputs_live && sink_previous_valid && !sink_previous_ready && !in_core_reset_window()) begin
            if (!m_axis_tvalid) fail("m_axis_tvalid fell before the beat was taken");
            else if ({m_axis_tdata, m_axis_tkeep, m_axis_tlast, m_axis_tuser} !== sink_previous_beat)
                fail("m_axis beat changed before it was taken");
        end
        sink_previous_valid <= m_axis_tvalid;
        sink_previous_ready <= m_axis_tready;
        sink_previous_beat <= {m_axis_tdata, m_axis_tkeep, m_axis_tlast, m_axis_tuser};
        if (sink_release_edge != 0 && core_edge >= sink_release_edge) begin
            sink_hold = 1'b0;
            sink_release_edge = 0;
        end
        m_axis_tready <= (!sink_hold && !chance(output_stall_percent) && !pattern_stall() && !sink_limit_reached())
                         && outputs_live;
    end

    // OUTPUT STALLS AT GIVEN BEATS
    // m_axis_tready is held low for STALL_CYCLES once the first pass of an extent has sent the
    // given number of beats, long enough for the staging buffer to fill and the copier to stop.
    localparam int STALL_CYCLES = 600;
    bit output_stall_done [EXTENTS][3];

    always @(posedge clk_core) begin
        int index;
        index = sb_open_extent;
        if (outputs_live && index >= 0 && sb_pass[index] == 0 && (extent_pair_check(index) & PAIR_AFTER_STALL) != 0) begin
            for (int field = 0; field < 3; field++) begin
                if (extent_stall_beat(index, field) != 0 && !output_stall_done[index][field]
                    && sb_beats_of_extent[index] >= extent_stall_beat(index, field)) begin
                    output_stall_done[index][field] = 1'b1;
                    sink_hold = 1'b1;
                    sink_release_edge = core_edge + STALL_CYCLES;
                    if (trace) $display("trace %0d: output held at beat %0d of extent %0d", core_edge,
                                        sb_beats_of_extent[index], index);
                end
            end
        end
    end

    // Take the open packet and queued extents away after a core reset.
    function automatic void scoreboard_core_reset();
        if (sb_open_extent >= 0) begin
            sb_close_pending = 1'b1;
            sb_close_tag = extent_tag(sb_open_extent);
            sb_open_extent = -1;
        end
        sb_queue.delete();
    endfunction

    // Staged beats still leave after a lite reset, and a close beat ends the open packet.
    function automatic void scoreboard_lite_reset();
        sb_abandon = 1'b1;
    endfunction

    // TRACE

    always @(posedge clk_core) begin
        if (trace) begin
            if (s_axis_tvalid && s_axis_tready)
                $display("trace %0d: in  tag %0d replay %0d keep %08x last %0d", core_edge, s_axis_tuser[7:0],
                         s_axis_tuser[8], s_axis_tkeep, s_axis_tlast);
            if (m_axis_tvalid && m_axis_tready)
                $display("trace %0d: out tag %0d poison %0d keep %08x last %0d", core_edge, m_axis_tuser[7:0],
                         m_axis_tuser[8], m_axis_tkeep, m_axis_tlast);
            if (s_axis_tvalid && !s_axis_tready && core_edge % 256 == 0)
                $display("trace %0d: in  tag %0d replay %0d waits for s_axis_tready", core_edge, s_axis_tuser[7:0],
                         s_axis_tuser[8]);
            if (m_axis_tvalid && !m_axis_tready && core_edge % 256 == 0)
                $display("trace %0d: out waits for m_axis_tready", core_edge);
            if (s_axis_replay_req && s_axis_replay_ack)
                $display("trace %0d: replay request tag %0d taken", core_edge, s_axis_replay_tag);
        end
    end

    // RESET DRIVERS
    task automatic core_reset(input int cycles);
        @(posedge clk_core);
        core_reset_k = core_edge + 1;
        core_reset_m = 64'hFFFF_FFFF_FFFF;
        first_input_edge_after_reset = 0;
        core_reset_active = 1'b1;
        counting_halted = 1'b1;
        halted_beats = 0;
        after_edge();
        rst_core_n = 1'b0;
        repeat (cycles) @(posedge clk_core);
        source_hold_position = -1;
        after_edge();
        rst_core_n = 1'b1;
        core_reset_m = core_edge + 1;
        // a beat can still be taken at edge k+1, even in a reset of one cycle
        while (core_edge < core_reset_k + 1) @(posedge clk_core);
        after_edge();
        scoreboard_core_reset();
        wait (core_edge >= core_reset_m + 5);
    endtask

    task automatic lite_reset(input int cycles, input bit read_after);
        logic [31:0] data;
        longint unsigned handshake_edge;
        lite_acquire();
        @(posedge clk_lite);
        lite_reset_k = lite_edge + 1;
        lite_reset_m = 64'hFFFF_FFFF_FFFF;
        lite_reset_active = 1'b1;
        scoreboard_lite_reset();
        after_edge();
        rst_lite_n = 1'b0;
        repeat (cycles) @(posedge clk_lite);
        if (read_after) begin
            after_edge();
            s_axil_araddr = ADDRESS_STATUS;
            s_axil_arvalid = 1'b1;
            s_axil_rready = 1'b1;
        end
        @(posedge clk_lite);
        after_edge();
        rst_lite_n = 1'b1;
        lite_reset_m = lite_edge + 1;
        if (read_after) begin
            do @(posedge clk_lite); while (!s_axil_arready);
            handshake_edge = lite_edge;
            after_edge();
            s_axil_arvalid = 1'b0;
            do @(posedge clk_lite); while (!s_axil_rvalid);
            data = s_axil_rdata;
            after_edge();
            s_axil_rready = 1'b0;
            $display("lite reset: k=%0d m=%0d, read taken at m+%0d", lite_reset_k, lite_reset_m,
                     handshake_edge - lite_reset_m);
            if (handshake_edge < lite_reset_m + 4)
                fail($sformatf("read taken at lite edge m+%0d, before m+4", handshake_edge - lite_reset_m));
            if (handshake_edge > lite_reset_m + 8)
                fail($sformatf("read held off until lite edge m+%0d", handshake_edge - lite_reset_m));
            if (data[0] !== 1'b1 || data[12:8] !== 0 || data[20:16] !== 0)
                fail($sformatf("STATUS %08x after a lite reset: expected HALTED and empty queues", data));
        end
        wait (lite_edge >= lite_reset_m + 5);
        lite_release();
    endtask

    task automatic wait_output_quiet(input int cycles);
        longint unsigned start;
        int earlier;
        start = core_edge;
        earlier = sb_beats_total;
        while (core_edge - start < longint'(cycles)) begin
            @(posedge clk_core);
            if (sb_beats_total != earlier) begin
                earlier = sb_beats_total;
                start = core_edge;
            end
        end
    endtask

    // SEQUENCES
    task automatic restart();
        write_expect(ADDRESS_CTRL, 32'h1, OKAY);
    endtask

    // Push descriptors as room allows, feed the source and check completions in order.
    task automatic run_extents(input int first, input int last);
        int next_push;
        int next_pop;
        logic [31:0] word;
        for (int index = first; index <= last; index++) begin
            source_order.push_back(index);
            sb_queue.push_back(index);
            if ((extent_flags(index) & FLAG_NO_COMPLETION) == 0) completion_expect.push_back(index);
        end
        next_push = first;
        next_pop = first;
        while (next_pop <= last) begin
            if (next_push <= last && pushed_count - popped_count < 16) begin
                push_descriptor(next_push, extent_tag(next_push));
                next_push++;
            end else begin
                pop_completion(word, 200000);
                check_completion(word, completion_expect.pop_front());
                next_pop++;
            end
        end
    endtask

    task automatic wait_source_parked();
        while (!source_parked) @(posedge clk_core);
    endtask

    function automatic real window_rate(input int index, input int bytes);
        longint unsigned cycles;
        cycles = sb_last_edge[index] - sb_first_edge[index];
        if (cycles == 0) return 0.0;
        return real'(bytes) / real'(cycles);
    endfunction

    function automatic real output_rate(input int index);
        int dlen;
        dlen = extent_dlen(index);
        return window_rate(index, dlen - (dlen < 32 ? dlen : 32));
    endfunction

    // TEST: WORKLOAD
    task automatic test_workload();
        restart();
        run_extents(0, extent_count - 1);
        $display("workload: %0d bytes, %0d sequences, output window %0d cycles", extent_dlen(0),
                 extent_sequences(0), sb_last_edge[0] - sb_first_edge[0]);
        $display("FIGURE out_bytes_per_cycle %0.3f", output_rate(0));
    endtask

    // TEST: SHORT
    task automatic test_short();
        real rate;
        restart();
        run_extents(0, extent_count - 1);
        rate = output_rate(0) * real'(extent_sequences(0)) / real'(extent_dlen(0));
        $display("short: %0d bytes, %0d sequences, output window %0d cycles", extent_dlen(0),
                 extent_sequences(0), sb_last_edge[0] - sb_first_edge[0]);
        $display("FIGURE seq_per_cycle %0.3f", rate);
    endtask

    // TEST: BOUNDARY
    task automatic test_boundary();
        string names [4];
        real   rate;
        real   bound;
        names = '{"half_match_16", "all_match_16", "skewed_16", "offset_40"};
        restart();
        run_extents(0, extent_count - 1);
        for (int index = 0; index < 4; index++) begin
            rate = output_rate(index);
            // A paired launch places two entries, so one entry a cycle no longer bounds the rate.
            bound = extent_figure(index, 2);
            if (bound > 16.0) bound = 16.0;
            $display("FIGURE %s_out_bytes_per_cycle %0.3f", names[index], rate);
            $display("bound %s: R = %0.2f read words per 32 bytes, 256/(8+R) = %0.2f, staging 16.00, expected at most %0.2f B/cycle; one entry a cycle, max(1, ceil(L/32)), would give %0.2f",
                     names[index], extent_figure(index, 0), extent_figure(index, 2), bound, extent_figure(index, 1));
`ifdef STALL_ACCOUNT
            account_report(index, names[index]);
`endif
        end
        $display("FIGURE all_match_16_bound_bytes_per_cycle %0.3f", extent_figure(1, 2));
        $display("FIGURE all_match_16_read_words_per_32_bytes %0.2f", extent_figure(1, 0));
        if (output_rate(0) < 15.84)
            fail($sformatf("16-byte sequences with half their bytes in matches ran at %0.3f B/cycle, below 15.84",
                           output_rate(0)));
        if (output_rate(3) < 15.5)
            fail($sformatf("24-byte matches at offset 40 ran at %0.3f B/cycle, below 15.5", output_rate(3)));
        if (output_rate(2) < 15.84)
            fail($sformatf("skewed lengths with a 16-byte mean ran at %0.3f B/cycle, below 15.84", output_rate(2)));
    endtask

    // TEST: PLAIN RUNS
    // Extents with a pair check come last and run alone, or with the next one when joined.
    function automatic int first_pair_case();
        for (int index = 0; index < extent_count; index++)
            if (extent_pair_check(index) != 0) return index;
        return extent_count;
    endfunction

    task automatic run_pair_cases(input int first);
        int last;
        int index;
        index = first;
        while (index < extent_count) begin
            last = index;
            while (last + 1 < extent_count && (extent_pair_check(last) & PAIR_JOIN_NEXT) != 0) last++;
`ifdef STALL_ACCOUNT
            pair_case_start();
`endif
            run_extents(index, last);
`ifdef STALL_ACCOUNT
            pair_case_check(index, last);
`endif
            index = last + 1;
        end
    endtask

    task automatic test_all_extents();
        int first;
        restart();
        first = first_pair_case();
        if (first > 0) run_extents(0, first - 1);
        run_pair_cases(first);
    endtask

    // TEST: FORMAT
    task automatic test_format();
        logic [31:0] value;
        restart();
        run_extents(0, extent_count - 1);
        read_register(ADDRESS_IRQ_STATUS, value);
        if (value[1] !== 1'b1) fail($sformatf("IRQ_STATUS %08x: ERROR not set after format errors", value));
    endtask

    // TEST: INJECT
    // A flip in a pointer or a length can show first in a pointer's check. Sites 6 to 8 are B's
    // offset and lengths, which report A's classes.
    function automatic bit capture_class_allowed(input logic [7:0] inject, input logic [4:0] class_code);
        if (!inject[1]) return class_code == 8 || class_code == 9;
        if (class_code == 3 || class_code == 4) return 1'b1;
        if (inject[6:2] >= 2 && inject[6:2] <= 4) return class_code == 5'(inject[6:2] + 3);
        if (inject[6:2] >= 6 && inject[6:2] <= 8) return class_code == 5'(inject[6:2] - 1);
        return 1'b0;
    endfunction

    task automatic check_injection_outcome(input int index, input int replays_before, input int class_expected = -1);
        logic [31:0] value;
        if (replay_tags.size() != replays_before + 1)
            fail($sformatf("extent %0d: %0d replay requests, expected 1", index, replay_tags.size() - replays_before));
        if (replay_tags[replays_before] != extent_tag(index))
            fail($sformatf("replay request for tag %0d, expected %0d", replay_tags[replays_before], extent_tag(index)));
        read_register(ADDRESS_ERR_INJECT, value);
        if (value[0] !== 1'b0) fail($sformatf("ERR_INJECT %08x: ARM still set after the extent", value));
        read_register(ADDRESS_ERR_CAPTURE, value);
        $display("extent %0d (tag %0d): ERR_INJECT %02x, ERR_CAPTURE class %0d, %0d mismatches", index,
                 extent_tag(index), extent_inject(index), value[4:0], value[15:8]);
        if (value[15:8] == 0) fail($sformatf("extent %0d: ERR_CAPTURE counted no mismatch", index));
        if (!capture_class_allowed(extent_inject(index), value[4:0]))
            fail($sformatf("extent %0d: ERR_CAPTURE class %0d for injection %02x", index, value[4:0],
                           extent_inject(index)));
        if (class_expected >= 0 && int'(value[4:0]) != class_expected)
            fail($sformatf("extent %0d: ERR_CAPTURE class %0d for injection %02x, expected %0d", index, value[4:0],
                           extent_inject(index), class_expected));
        read_register(ADDRESS_ERR_CAPTURE, value);
        if (value[15:0] !== 0) fail($sformatf("ERR_CAPTURE %08x not cleared by its read", value));
    endtask

    // Each injected extent alone, then A, B and C back to back with the failure in A (DR5).
    task automatic test_inject();
        int first;
        int earlier;
        logic [31:0] value;
        restart();
        first = -1;
        for (int index = 0; index < extent_count; index++)
            if (extent_inject_mode(index) != 0) first = index;
        for (int index = 0; index < first; index++) begin
            earlier = replay_tags.size();
`ifdef STALL_ACCOUNT
            pair_case_start();
`endif
            run_extents(index, index);
`ifdef STALL_ACCOUNT
            if (extent_pair_check(index) != 0) pair_case_check(index, index);
            if (extent_inject_mode(index) == INJECT_RUNNING) flip_check(index);
`endif
            if (extent_inject_mode(index) != 0) check_injection_outcome(index, earlier);
            else if (replay_tags.size() != earlier) fail($sformatf("replay request for clean extent %0d", index));
        end
        earlier = replay_tags.size();
        fork
            begin
                while (replay_handshakes == earlier) @(posedge clk_core);
                $display("queued failure: replay of tag %0d taken while the source was in extent %0d (A is %0d)",
                         replay_tags[earlier], source_order[source_started_position], first);
                if (source_order[source_started_position] < first + 2)
                    fail("queued failure case: the head of C had not been sent when A failed");
            end
        join_none
        run_extents(first, extent_count - 1);
        check_injection_outcome(first, earlier);
        for (int index = first + 1; index < extent_count; index++)
            if (sb_pass[index] != 1) fail($sformatf("extent %0d decoded %0d times", index, sb_pass[index]));
        read_register(ADDRESS_STATUS, value);
        if (value[2] !== 1'b0) fail("REPLAY_PENDING still set at the end");

        build_begin();
        for (int bank = 0; bank < 8; bank++) inject_partial_write(bank);
        for (int bank = 0; bank < 8; bank++) inject_held_word(bank);
        inject_reset_after_flip(1'b0);
        inject_reset_after_flip(1'b1);
        old_words_of_partial_writes();
        inject_paired_updates();
        inject_next_extent_in_slot_b();
        inject_write_pointer_after_short_extent();
        inject_failed_replay_capture();
    endtask

    // BENCH-BUILT EXTENTS
    // The partial-write and reset cases need input pauses at chosen output bytes, so the bench
    // encodes their extents itself and appends them to the case tables.
    byte unsigned build_stream [$];
    byte unsigned build_data [$];
    int           build_sequences;
    int           built_count;
    int           input_used;
    int           output_used;
    logic [7:0]   built_tag;

    function automatic logic [7:0] inject_code(input bit residue, input int site, input bit flip_bit);
        return 8'(1 + 2 * int'(residue) + 4 * site + 128 * int'(flip_bit));
    endfunction

    function automatic void build_begin();
        built_count = extent_count;
        input_used = 0;
        output_used = 0;
        for (int index = 0; index < extent_count; index++) begin
            if (extent_input_first(index) + extent_input_beats(index) > input_used)
                input_used = extent_input_first(index) + extent_input_beats(index);
            if (extent_output_first(index) >= 0
                && extent_output_first(index) + beats_of(extent_dlen(index)) > output_used)
                output_used = extent_output_first(index) + beats_of(extent_dlen(index));
        end
        built_tag = 8'hC0;
    endfunction

    function automatic void build_start();
        build_stream.delete();
        build_data.delete();
        build_sequences = 0;
    endfunction

    function automatic void build_length(input int value);
        while (value >= 255) begin
            build_stream.push_back(8'd255);
            value -= 255;
        end
        build_stream.push_back(8'(value));
    endfunction

    function automatic void build_literals(input int count);
        byte unsigned value;
        int position;
        for (int index = 0; index < count; index++) begin
            position = build_data.size();
            value = 8'(position * 37 + build_sequences * 101 + 7) ^ 8'(position >> 8);
            build_stream.push_back(value);
            build_data.push_back(value);
        end
    endfunction

    // One LZ4 sequence; a match length of 0 makes it the last one.
    function automatic void build_sequence(input int literals, input int match_length, input int offset);
        build_stream.push_back(8'(16 * (literals < 15 ? literals : 15)
                                  + (match_length == 0 ? 0 : (match_length < 19 ? match_length - 4 : 15))));
        if (literals >= 15) build_length(literals - 15);
        build_literals(literals);
        build_sequences++;
        if (match_length == 0) return;
        build_stream.push_back(8'(offset));
        build_stream.push_back(8'(offset >> 8));
        if (match_length >= 19) build_length(match_length - 19);
        for (int count = 0; count < match_length; count++) build_data.push_back(build_data[build_data.size() - offset]);
    endfunction

    // Append the extent built so far to the case tables. Input beat pause_beat waits PAUSE_CYCLES
    // (none for 0).
    function automatic int build_finish(input int status, input int flags, input int mode, input logic [7:0] inject,
                                        input bit case_arms, input int pause_beat);
        int index;
        int beats;
        int dlen;
        logic [291:0] line;
        logic [255:0] data;
        index = built_count;
        built_count++;
        if (index >= EXTENTS) fail("no room for a bench-built extent");
        beats = (build_stream.size() + 31) / 32;
        for (int beat = 0; beat < beats; beat++) begin
            line = '0;
            for (int lane = 0; lane < 32 && 32 * beat + lane < build_stream.size(); lane++) begin
                line[8 * lane +: 8] = build_stream[32 * beat + lane];
                line[256 + lane] = 1'b1;
            end
            line[288] = (beat == beats - 1);
            line[289] = pause_beat > 0 && beat == pause_beat;
            input_lines[input_used + beat] = line;
        end
        dlen = build_data.size();
        for (int beat = 0; beat < beats_of(dlen); beat++) begin
            data = '0;
            for (int lane = 0; lane < 32 && 32 * beat + lane < dlen; lane++)
                data[8 * lane +: 8] = build_data[32 * beat + lane];
            output_lines[output_used + beat] = data;
        end
        built_tag++;
        extent_table[index] = '0;
        extent_table[index][31:0] = 32'(dlen);
        extent_table[index][63:32] = 32'(build_stream.size());
        extent_table[index][95:64] = 32'(input_used);
        extent_table[index][127:96] = 32'(beats);
        extent_table[index][159:128] = 32'(output_used);
        extent_table[index][191:160] = 32'(dlen);
        extent_table[index][199:192] = built_tag;
        extent_table[index][207:200] = 8'(status);
        extent_table[index][215:208] = 8'(flags + 4 * mode);
        extent_table[index][223:216] = inject;
        extent_table[index][255:224] = 32'(build_sequences);
        armed_by_case[index] = case_arms;
        armed_in_pause[index] = 1'b0;
        input_used += beats;
        output_used += beats_of(dlen);
        return index;
    endfunction

    // TEST: INJECT, PARTIAL WRITES
    // The extent's first sequence has a literal run with length bytes of 255, so that the input
    // pauses once 2 bytes of the bank's first word have arrived. The run is over 1 KiB, so its
    // literals are placed as they arrive, and the bank's next write is a partial write of that word.
    // The word is completed later and read at an offset over 256.
    function automatic int run_extension(input int bank);
        return (bank == 7) ? 32 : 28 - 4 * bank;
    endfunction

    function automatic int build_partial_write(input int bank, input logic [7:0] inject);
        int literals;
        literals = 215 + 255 * run_extension(bank);
        build_start();
        build_sequence(literals, 8, literals - 4 * bank);
        build_sequence(12, 0, 0);
        return build_finish(0, FLAG_REPLAYED, INJECT_FIRST_PASS, inject, 1'b1, (bank == 7) ? 2 : 1);
    endfunction

    task automatic inject_partial_write(input int bank);
        int index;
        int earlier;
        $display("phase: parity injection in bank %0d met first by a partial write, at cycle %0d", bank, core_edge);
        index = build_partial_write(bank, inject_code(1'b0, 4 * bank + bank % 4, 1'b0));
        armed_by_case[index] = 1'b0;
        earlier = replay_tags.size();
        run_extents(index, index);
        check_injection_outcome(index, earlier, 8);
    endtask

    // One extent ends 2 bytes into the bank's first word, which is held as its last word; the next
    // one pauses with 2 bytes in the bank's first word, written partially. ERR_INJECT must still
    // read armed in that pause, and the word written whole takes the injection.
    task automatic inject_held_word(input int bank);
        int held;
        int next;
        int earlier;
        logic [7:0] inject;
        logic [31:0] value;
        $display("phase: parity injection in bank %0d past a held last word and a partial write, at cycle %0d", bank,
                 core_edge);
        inject = inject_code(1'b0, 4 * bank + (bank + 2) % 4, 1'b0);
        build_start();
        build_sequence(4 * bank + 2, 0, 0);
        held = build_finish(0, 0, 0, inject, 1'b1, 0);
        next = build_partial_write(bank, inject);
        armed_in_pause[next] = 1'b1;
        earlier = replay_tags.size();
        arm_injection(held);
        run_extents(held, held);
        repeat (100) @(posedge clk_core);
        read_register(ADDRESS_ERR_INJECT, value);
        if (value !== {24'h0, inject})
            fail($sformatf("ERR_INJECT %08x after a held last word in bank %0d, expected %08x", value, bank, inject));
        run_extents(next, next);
        check_injection_outcome(next, earlier, 8);
    endtask

    // TEST: INJECT, OLD WORDS OF PARTIAL WRITES
    // One extent of over 64 KiB stops 1 or 2 bytes into a word of each bank in turn, and its next
    // match reads the rest of that word at offset 65,535. Those bytes were written 64 KiB earlier and
    // survive the word's partial write only through its old read. Each stop follows 31 matches at
    // offsets over 256, so that the banks still drain their write buffers when the copier stops.
    // The input holds back the match's offset until the output has sent every beat before the stop.
    localparam int OLD_WORD_RUN = 31;

    // Matches of 14 to 16 bytes up to the next position with the given bank and fill
    function automatic void build_match_run(input int bank, input int fill);
        int bytes;
        bytes = 448 + ((4 * bank + fill - build_data.size() - 448) % 32 + 32) % 32;
        for (int count = 0; count < OLD_WORD_RUN; count++)
            build_sequence(0, bytes / OLD_WORD_RUN + (count < bytes % OLD_WORD_RUN ? 1 : 0), 300 + (count * 523) % 2600);
    endfunction

    function automatic int build_old_words();
        int literals;
        int index;
        int stops [$];
        int pauses [$];

        // literals and a match up to 64 KiB, sized so that the first stop's token ends an input beat
        for (literals = 3000; literals < 3064; literals++) begin
            build_start();
            build_sequence(literals, 65536 - literals, literals);
            build_match_run(0, 1);
            if ((build_stream.size() + 1) % 32 == 0) break;
        end
        if ((build_stream.size() + 1) % 32 != 0) fail("old-word case: no literal count ends the first stop on a beat");

        for (int stop = 0; stop < 16; stop++) begin
            if (stop > 0) build_match_run(stop % 8, 1 + stop / 8);
            if ((build_stream.size() + 1) % 32 != 0) fail($sformatf("old-word case: stop %0d not at a beat", stop));
            stops.push_back(build_data.size());
            pauses.push_back((build_stream.size() + 1) / 32);
            build_sequence(0, 8, 65535);
        end
        build_sequence(12, 0, 0);

        index = build_finish(0, 0, 0, 8'h0, 1'b1, pauses[0]);
        for (int stop = 0; stop < 16; stop++) begin
            input_lines[extent_input_first(index) + pauses[stop]][289] = 1'b1;
            pause_output_beat[extent_input_first(index) + pauses[stop]] = stops[stop] / 32;
        end
        return index;
    endfunction

    task automatic old_words_of_partial_writes();
        int index;
        int earlier;
        $display("phase: old words of partial writes read at offset 65,535, at cycle %0d", core_edge);
        index = build_old_words();
        earlier = replay_tags.size();
        run_extents(index, index);
        if (replay_tags.size() != earlier) fail("replay request in the old-word case");
        $display("old-word case: extent %0d, %0d bytes, 16 stops, done at cycle %0d", index, extent_dlen(index), core_edge);
    endtask

    // TEST: INJECT, CORE RESET AFTER THE FLIP
    // The flip is not seen at the ports, so its core edge is found from repeated trials. Each trial
    // starts from an idle core reset at the same clk_lite phase, with the same register accesses and
    // the input from a fixed edge, and the output never stalls. ARM clears at the first clk_lite edge
    // after the flip, and a read whose address is taken at a clk_lite edge returns the value after
    // that edge, so one read per trial narrows down that edge. With the input one core cycle later
    // the flip moves by one cycle: the edge stays when the flip was on a clk_lite edge and moves by
    // two when it was between. Core resets then hold the logic in reset from one and two cycles after
    // the flip, at both phases.
    localparam int TRIAL_SETUP = 400;
    localparam int TRIAL_START = 8;

    longint unsigned trial_origin;
    longint unsigned trial_first_output;
    longint unsigned probe_flip_edge;
    longint unsigned probe_reset_edge;

    always @(posedge clk_core) begin
        if (outputs_live && trial_first_output == 0 && m_axis_tvalid && m_axis_tready && trial_origin != 0)
            trial_first_output = core_edge - trial_origin;
    end

    function automatic void forget_extent(input int index);
        sb_pass[index] = 0;
        sb_beats_of_extent[index] = 0;
        sb_first_edge[index] = 0;
        sb_last_edge[index] = 0;
    endfunction

    // An idle core reset with edge k on a clk_lite edge, RESTART, the descriptor and the arm, then
    // the trial's origin at a fixed distance from the reset.
    task automatic trial_begin(input int index, input int other, input logic [7:0] inject);
        logic [31:0] value;
        trial_origin = 0;
        @(posedge clk_core);
        while (!lite_rises_at(core_edge + 2)) @(posedge clk_core);
        core_reset(4);
        check_status(32'h1F_1F01, 32'h0000_0001, "before an injection trial");
        counting_halted = 1'b0;
        restart();
        forget_extent(index);
        forget_extent(other);
        push_descriptor(index, extent_tag(index));
        read_drop_base();
        read_register(ADDRESS_ERR_CAPTURE, value);
        write_expect(ADDRESS_ERR_INJECT, {24'h0, inject}, OKAY);
        read_expect(ADDRESS_ERR_INJECT, 32'hFF, {24'h0, inject}, OKAY);
        if (core_edge >= core_reset_m + TRIAL_SETUP) fail("injection trial setup overran its cycles");
        while (core_edge < core_reset_m + TRIAL_SETUP) @(posedge clk_core);
        if (!lite_rises_at(core_edge)) fail("injection trial origin is not on a clk_lite edge");
        trial_origin = core_edge;
        trial_first_output = 0;
        probe_flip_edge = 0;
        probe_reset_edge = 0;
    endtask

    task automatic trial_launch(input int index, input int shift);
        fork
            begin
                while (core_edge < trial_origin + TRIAL_START + shift) @(posedge clk_core);
                after_edge();
                source_order.push_back(index);
                sb_queue.push_back(index);
            end
        join_none
    endtask

    // One ERR_INJECT read whose address is taken at the given clk_lite edge, counted from the origin.
    task automatic read_inject_at(input int edge_offset, output logic [31:0] value);
        longint unsigned target;
        target = trial_origin + longint'(edge_offset);
        lite_acquire();
        if (core_edge > target - 4) fail("ERR_INJECT read asked for an edge already past");
        while (core_edge < target - 4) @(posedge clk_core);
        if (!lite_rises_at(core_edge)) fail("ERR_INJECT read not placed on a clk_lite edge");
        after_edge();
        s_axil_araddr = ADDRESS_ERR_INJECT;
        s_axil_arvalid = 1'b1;
        s_axil_rready = 1'b1;
        do @(posedge clk_lite); while (!s_axil_arready);
        if (core_edge != target)
            fail($sformatf("ERR_INJECT read taken at cycle %0d, not at %0d", core_edge, target));
        after_edge();
        s_axil_arvalid = 1'b0;
        do @(posedge clk_lite); while (!s_axil_rvalid);
        value = s_axil_rdata;
        after_edge();
        s_axil_rready = 1'b0;
        lite_release();
    endtask

    // A trial without a reset: reads from the first offset on, step cycles apart, until ARM reads
    // clear; then the job ends with one poisoned pass and one replay.
    task automatic clear_trial(input int index, input int shift, input int first, input int step, input int count,
                               output int clear_offset, output longint unsigned first_output);
        logic [31:0] value;
        int earlier;
        clear_offset = -1;
        earlier = replay_tags.size();
        trial_begin(index, index, extent_inject(index));
        trial_launch(index, shift);
        for (int read = 0; read < count && clear_offset < 0; read++) begin
            read_inject_at(first + step * read, value);
            if (!value[0]) clear_offset = first + step * read;
            else if (read == count - 1) clear_offset = first + step * count;
        end
        if (clear_offset == first && count > 1) fail("ERR_INJECT.ARM clear before the input started");
        expect_completion_of(index);
        check_injection_outcome(index, earlier);
        first_output = trial_first_output;
    endtask

    // The offset of the first clk_lite edge at which ARM reads clear.
    task automatic find_clear_edge(input int index, input int shift, output int clear_edge,
                                   output longint unsigned first_output, output longint unsigned flip_probe);
        int zero;
        int middle;
        longint unsigned output_edge;
        clear_trial(index, shift, TRIAL_START, 8, 40, zero, first_output);
        flip_probe = probe_flip_edge - trial_origin;
        if (zero >= TRIAL_START + 8 * 40) fail("ERR_INJECT.ARM never read clear");
        middle = zero - 4;
        clear_trial(index, shift, middle, 8, 1, clear_edge, output_edge);
        if (output_edge != first_output) fail("first output beat moved between trials of one input timing");
        if (clear_edge == middle) begin
            clear_trial(index, shift, middle - 2, 8, 1, clear_edge, output_edge);
            if (clear_edge != middle - 2) clear_edge = middle;
        end else begin
            clear_trial(index, shift, middle + 2, 8, 1, clear_edge, output_edge);
            if (clear_edge != middle + 2) clear_edge = zero;
        end
        if (output_edge != first_output) fail("first output beat moved between trials of one input timing");
    endtask

    // The input from origin + TRIAL_START + shift; the core logic is held in reset from edge
    // origin + reach, so the reset port is first sampled low at reach - 3 (see Resets).
    task automatic reset_trial(input int aborted, input int clean, input int shift, input int reach, input int flip,
                               input string kind);
        logic [31:0] value;
        int earlier;
        longint unsigned edge_k;
        string phase;
        earlier = replay_handshakes;
        trial_begin(aborted, clean, extent_inject(aborted));
        trial_launch(aborted, shift);
        edge_k = trial_origin + longint'(reach - 3);
        phase = lite_rises_at(trial_origin + longint'(flip)) ? "on" : "between";
        while (core_edge < edge_k - 2) @(posedge clk_core);
        if (core_edge != edge_k - 2) fail("core reset after the flip placed too late");
        core_reset(4);
        if (core_reset_k != edge_k) fail("core reset after the flip sampled at the wrong edge");
        $display("%s flip at origin + %0d, %s clk_lite edges; core reset k=%0d, logic reset from %0d core cycles after the flip",
                 kind, flip, phase, edge_k - trial_origin, reach - flip);
`ifdef STALL_ACCOUNT
        if (probe_flip_edge - trial_origin != longint'(flip) || probe_reset_edge - trial_origin != longint'(reach))
            fail($sformatf("%s flip at origin + %0d and core reset at + %0d inside the design, expected + %0d and + %0d",
                           kind, probe_flip_edge - trial_origin, probe_reset_edge - trial_origin, flip, reach));
`endif
        expect_completion_of(aborted);
        read_register(ADDRESS_ERR_INJECT, value);
        if (value[0] !== 1'b0)
            fail($sformatf("ERR_INJECT %08x: ARM still set after a core reset %0d core cycles after a %s flip %s clk_lite edges",
                           value, reach - flip, kind, phase));
        read_register(ADDRESS_ERR_CAPTURE, value);
        $display("after the core reset: ERR_CAPTURE %08x", value);
        wait_output_quiet(200);
        if (sb_close_pending) fail("no close beat after a core reset after the flip");
        resume_after_reset(clean, clean, clean);
        if (replay_handshakes != earlier)
            fail($sformatf("%0d replay requests after a core reset %0d cycles after a %s flip", replay_handshakes - earlier,
                           reach - flip, kind));
        read_register(ADDRESS_ERR_CAPTURE, value);
        if (value[15:0] !== 0)
            fail($sformatf("ERR_CAPTURE %08x after the job was sent again: a second fault from one arm", value));
        read_expect(ADDRESS_ERR_INJECT, 32'h1, 32'h0, OKAY);
    endtask

    task automatic inject_reset_after_flip(input bit residue);
        int fault;
        int aborted;
        int clean;
        int clear_edge [2];
        int flip [2];
        longint unsigned first_output [2];
        longint unsigned flip_probe [2];
        string kind;
        kind = residue ? "residue" : "parity";
        $display("phase: core reset after a %s flip, at cycle %0d", kind, core_edge);
        // bank 2's first word is read at offset 292, and a residue flip hits the write pointer
        build_start();
        build_sequence(300, 8, 292);
        build_sequence(12, 0, 0);
        fault = build_finish(0, FLAG_REPLAYED, INJECT_FIRST_PASS, residue ? inject_code(1'b1, 0, 1'b0)
                                                                           : inject_code(1'b0, 9, 1'b0), 1'b1, 0);
        aborted = build_finish(STATUS_ABORTED, 0, 0, extent_inject(fault), 1'b1, 0);
        clean = build_finish(0, 0, 0, 8'h0, 1'b1, 0);
        for (int shift = 0; shift < 2; shift++) begin
            find_clear_edge(fault, shift, clear_edge[shift], first_output[shift], flip_probe[shift]);
            $display("%s injection, input at origin + %0d: first output beat at + %0d, ARM reads clear from the clk_lite edge at + %0d",
                     kind, TRIAL_START + shift, first_output[shift], clear_edge[shift]);
        end
        if (first_output[1] != first_output[0] + 1)
            fail("first output beat did not move by one cycle with the input");
        if (clear_edge[1] == clear_edge[0]) begin
            flip[0] = clear_edge[0] - 2;
        end else if (clear_edge[1] == clear_edge[0] + 2) begin
            flip[0] = clear_edge[0] - 1;
        end else begin
            fail("the clk_lite edge at which ARM clears did not follow the input by one cycle");
        end
        flip[1] = flip[0] + 1;
`ifdef STALL_ACCOUNT
        for (int shift = 0; shift < 2; shift++)
            if (flip_probe[shift] != longint'(flip[shift]))
                fail($sformatf("%s flip at origin + %0d inside the design, + %0d from the ports", kind, flip_probe[shift],
                               flip[shift]));
`endif
        for (int shift = 0; shift < 2; shift++)
            for (int delay = 1; delay <= 2; delay++)
                reset_trial(aborted, clean, shift, flip[shift] + delay, flip[shift], kind);
    endtask

    // One of the four cases below alone (+kind=inject_pairs, inject_slot_b, inject_short_extent or
    // inject_capture), so that each can be run past a failure of another
    task automatic test_inject_part();
        restart();
        build_begin();
        case (test_kind)
            "inject_pairs": inject_paired_updates();
            "inject_slot_b": inject_next_extent_in_slot_b();
            "inject_short_extent": inject_write_pointer_after_short_extent();
            default: inject_failed_replay_capture();
        endcase
    endtask

    // TEST: INJECT, UPDATES THAT MEET A PAIRED LAUNCH
    // These extents take their lengths and offsets from a generator of their own, seeded by each
    // case, so that their data does not depend on the run's timing or on the other cases.
    int unsigned shape_state;

    function automatic int shape_between(input int low, input int high);
        shape_state ^= shape_state << 13;
        shape_state ^= shape_state >> 17;
        shape_state ^= shape_state << 5;
        return low + int'(shape_state % 32'(high - low + 1));
    endfunction

    // 300 literals and a near match, then far matches without literals, which the copier pairs
    function automatic int build_far_pairs(input logic [7:0] inject);
        build_start();
        build_sequence(300, 4, 10);
        for (int count = 0; count < 20; count++) build_sequence(0, shape_between(4, 15), shape_between(257, 290));
        build_sequence(6, 0, 0);
        return build_finish(0, FLAG_REPLAYED, INJECT_FIRST_PASS, inject, 1'b1, 0);
    endfunction

    // A residue injection armed while idle flips the register at its next update, also when a
    // paired launch loads that register in the same cycle.
    task automatic inject_paired_updates();
        int index;
        int earlier;
        int site;
        int others [7] = '{0, 2, 3, 4, 6, 7, 8};
        $display("phase: residue injections into paired far matches, at cycle %0d", core_edge);
        shape_state = 32'h2545_F491;
        for (int job = 0; job < 38; job++) begin
            site = (job < 16) ? 1 : (job < 24) ? 5 : others[(job - 24) / 2];
            index = build_far_pairs(inject_code(1'b1, site, 1'(job % 2)));
            earlier = replay_tags.size();
            arm_injection(index);
            run_extents(index, index);
            check_injection_outcome(index, earlier, (site == 1 || site == 5) ? 4 : -1);
        end
    endtask

    // TEST: INJECT, NEXT EXTENT IN SLOT B
    // X is literals alone and Y follows at once, so Y's first entry loads slot B while slot A
    // holds X's entry. The flip lands in Y, which must fail and be replayed, and X must pass.
    // X stays within 1 KiB, since a longer literal run is split into entries and the flip would
    // then land in X's second entry.
    task automatic inject_next_extent_in_slot_b();
        int first;
        int second;
        int earlier;
        logic [7:0] inject;
        $display("phase: injections into slot B behind a literal extent, at cycle %0d", core_edge);
        shape_state = 32'h9E37_79B9;
        for (int round = 0; round < 9; round++) begin
            inject = inject_code(1'b1, 6 + round % 3, 1'((round / 3) % 2));
            build_start();
            build_sequence(shape_between(600, 1024), 0, 0);
            first = build_finish(0, 0, 0, 8'h0, 1'b1, 0);
            build_start();
            build_sequence(240, 10, 2);
            for (int count = 0; count < 12; count++)
                build_sequence(shape_between(0, 1), shape_between(4, 8), shape_between(64, 240));
            build_sequence(4, 0, 0);
            second = build_finish(0, FLAG_REPLAYED, INJECT_FIRST_PASS, inject, 1'b1, 0);
            earlier = replay_tags.size();
            source_hold_position = source_order.size();
            source_hold_beat = 0;
            for (int index = first; index <= second; index++) begin
                source_order.push_back(index);
                sb_queue.push_back(index);
                push_descriptor(index, extent_tag(index));
            end
            arm_injection(second);
            source_hold_position = -1;
            expect_completion_of(first);
            expect_completion_of(second);
            check_injection_outcome(second, earlier);
        end
    endtask

    // TEST: INJECT, CAPTURE AFTER A FAILED REPLAYED PASS
    // Near and far matches after a literal run, 1,000 bytes in all
    function automatic int build_mixed(input int status, input int flags, input int mode, input logic [7:0] inject);
        build_start();
        build_sequence(200, 8, 100);
        while (build_data.size() < 960)
            build_sequence(shape_between(0, 3), shape_between(4, 20), shape_between(16, 199));
        build_sequence(1000 - build_data.size(), 0, 0);
        return build_finish(status, flags, mode, inject, 1'b1, 0);
    endfunction

    // Once a failed replayed pass has ended, later extents that no fault touched add no
    // mismatch to ERR_CAPTURE.
    task automatic inject_failed_replay_capture();
        int index;
        int clean;
        int earlier;
        logic [31:0] value;
        $display("phase: ERR_CAPTURE after a failed replayed pass, at cycle %0d", core_edge);
        shape_state = 32'h6A09_E667;
        index = build_mixed(STATUS_INTEGRITY, FLAG_REPLAYED, INJECT_BOTH_PASSES, inject_code(1'b1, 0, 1'b0));
        clean = build_mixed(0, 0, 0, 8'h0);
        void'(build_mixed(0, 0, 0, 8'h0));
        void'(build_mixed(0, 0, 0, 8'h0));
        earlier = replay_tags.size();
        arm_injection(index);
        run_extents(index, index);
        if (replay_tags.size() != earlier + 1)
            fail($sformatf("extent %0d: %0d replay requests, expected 1", index, replay_tags.size() - earlier));
        read_register(ADDRESS_ERR_INJECT, value);
        if (value[0] !== 1'b0) fail($sformatf("ERR_INJECT %08x: ARM still set after the replayed pass", value));
        read_register(ADDRESS_ERR_CAPTURE, value);
        $display("extent %0d (tag %0d): failed replayed pass, ERR_CAPTURE class %0d, %0d mismatches", index,
                 extent_tag(index), value[4:0], value[15:8]);
        if (value[15:8] == 0) fail($sformatf("extent %0d: ERR_CAPTURE counted no mismatch", index));
        if (!capture_class_allowed(extent_inject(index), value[4:0]))
            fail($sformatf("extent %0d: ERR_CAPTURE class %0d for injection %02x", index, value[4:0],
                           extent_inject(index)));
        run_extents(clean, clean + 2);
        if (replay_tags.size() != earlier + 1) fail("replay request for a clean extent after a failed replayed pass");
        read_register(ADDRESS_ERR_CAPTURE, value);
        if (value[15:0] !== 0)
            fail($sformatf("ERR_CAPTURE %08x after three clean extents that followed a failed replayed pass", value));
    endtask

    // TEST: INJECT, WRITE POINTER BEHIND A SHORT LITERAL EXTENT
    // An extent of 1 to 30 literals arrives in one input beat and leaves in one output beat, so
    // one launch places it and ends it. A SITE 0 injection armed while idle must pass over that
    // launch and stay armed, and the flip then lands in the next extent of 1,000 bytes, which must
    // fail once and be replayed. At 31 literals the last byte arrives in a second beat, and the
    // first launch can take the flip.
    task automatic inject_write_pointer_after_short_extent();
        int lengths [5] = '{27, 1, 13, 15, 30};
        int short_extent;
        int next;
        int earlier;
        logic [7:0] inject;
        logic [31:0] value;
        $display("phase: write-pointer injection armed before a short literal extent, at cycle %0d", core_edge);
        shape_state = 32'hBB67_AE85;
        inject = inject_code(1'b1, 0, 1'b0);
        foreach (lengths[round]) begin
            build_start();
            build_sequence(lengths[round], 0, 0);
            short_extent = build_finish(0, 0, 0, 8'h0, 1'b1, 0);
            next = build_mixed(0, FLAG_REPLAYED, INJECT_FIRST_PASS, inject);
            earlier = replay_tags.size();
            arm_injection(next);
            run_extents(short_extent, short_extent);
            if (replay_seen || replay_tags.size() != earlier)
                fail($sformatf("replay request for the %0d-byte literal extent %0d (tag %0d)", lengths[round],
                               short_extent, extent_tag(short_extent)));
            read_register(ADDRESS_ERR_INJECT, value);
            if (value !== {24'h0, inject})
                fail($sformatf("ERR_INJECT %08x after the %0d-byte literal extent %0d (tag %0d), expected %08x still armed",
                               value, lengths[round], short_extent, extent_tag(short_extent), inject));
            read_register(ADDRESS_ERR_CAPTURE, value);
            if (value !== 32'h0)
                fail($sformatf("ERR_CAPTURE %08x after the %0d-byte literal extent %0d (tag %0d), expected 0",
                               value, lengths[round], short_extent, extent_tag(short_extent)));
            run_extents(next, next);
            check_injection_outcome(next, earlier);
        end
    endtask

    // TEST: RESETS
    task automatic check_status(input logic [31:0] mask, input logic [31:0] expected, input string where);
        logic [31:0] value;
        read_register(ADDRESS_STATUS, value);
        if ((value & mask) !== (expected & mask))
            fail($sformatf("%s: STATUS %08x, expected %08x under mask %08x", where, value, expected, mask));
    endtask

    // A, B and C are sent and the source stops inside C, so that all three have started.
    task automatic start_traffic_for_reset(input int first, input int count);
        for (int index = first; index < first + count; index++) begin
            source_order.push_back(index);
            sb_queue.push_back(index);
        end
        source_hold_position = source_order.size() - 1;
        source_hold_beat = 8;
        for (int index = first; index < first + count; index++) push_descriptor(index, extent_tag(index));
        while (!(source_parked && source_position == source_hold_position && sb_beats_of_extent[first] >= 64))
            @(posedge clk_core);
        repeat (random_next() % 8) @(posedge clk_core);
    endtask

    // Leftover beats go out while halted, then new extents run after RESTART.
    task automatic resume_after_reset(input int first, input int first_push, input int last);
        logic [31:0] drops;
        while (source_position < source_order.size()) @(posedge clk_core);
        repeat (32) @(posedge clk_core);
        read_register(ADDRESS_DROP_COUNT, drops);
        $display("DROP_COUNT %0d, %0d before the reset, %0d beats taken while halted", drops[15:0], drop_base,
                 halted_beats);
        if (int'(drops[15:0]) - drop_base != halted_beats)
            fail($sformatf("DROP_COUNT rose by %0d after %0d beats taken while halted", int'(drops[15:0]) - drop_base,
                           halted_beats));
        if (sb_beats_of_extent[first] != 0) fail("output of a new extent before RESTART");
        for (int index = first; index <= last; index++) begin
            source_order.push_back(index);
            sb_queue.push_back(index);
        end
        source_hold_position = source_order.size() - (last - first + 1);
        source_hold_beat = 0;
        for (int index = first_push; index <= last; index++) push_descriptor(index, extent_tag(index));
        check_status(32'h1, 32'h1, "halted before RESTART");
        counting_halted = 1'b0;
        restart();
        check_status(32'h1, 32'h0, "after RESTART");
        source_hold_position = -1;
        for (int index = first; index <= last; index++) expect_completion_of(index);
    endtask

    task automatic read_drop_base();
        logic [31:0] value;
        read_register(ADDRESS_DROP_COUNT, value);
        drop_base = int'(value[15:0]);
    endtask

    task automatic test_reset_core();
        int earlier;
        int first;
        string edges;
        restart();
        start_traffic_for_reset(0, 3);
        push_descriptor(3, extent_tag(3));
        read_drop_base();
        // the next beat of C waits on the port through the reset
        core_reset(8);
        $display("core reset: k=%0d m=%0d, first input transfer at m+%0d", core_reset_k, core_reset_m,
                 first_input_edge_after_reset - core_reset_m);
        if (first_input_edge_after_reset == 0) fail("no input transfer after the core reset");
        else if (first_input_edge_after_reset < core_reset_m + 4)
            fail($sformatf("input transfer at edge m+%0d, before m+4", first_input_edge_after_reset - core_reset_m));
        else if (first_input_edge_after_reset > core_reset_m + 8)
            fail($sformatf("s_axis_tready held low until m+%0d while halted",
                           first_input_edge_after_reset - core_reset_m));
        for (int index = 0; index < 3; index++) expect_completion_of(index);
        check_status(32'h1F_1F05, 32'h0000_0101, "after the core reset");
        wait_output_quiet(200);
        if (sb_close_pending) fail("no close beat after the core reset");
        resume_after_reset(3, 4, 4);

        // a core reset while a replay request is pending: the extent is aborted, no second request
        $display("phase: core reset with a replay pending at cycle %0d", core_edge);
        replay_ack_enable = 1'b0;
        earlier = replay_handshakes;
        source_order.push_back(5);
        sb_queue.push_back(5);
        push_descriptor(5, extent_tag(5));
        while (!(s_axis_replay_req && sb_pass[5] > 0)) @(posedge clk_core);
        repeat (16) @(posedge clk_core);
        read_drop_base();
        core_reset(8);
        replay_seen = 1'b0;
        replay_ack_enable = 1'b1;
        source_replay_position = -1;
        expect_completion_of(5);
        check_status(32'h1F_1F05, 32'h0000_0001, "after a core reset with a replay pending");
        resume_after_reset(6, 6, 6);
        if (replay_handshakes != earlier) fail("replay request acknowledged after a core reset");

        // a core reset once the last beat is staged but not taken: close beat, ABORTED
        $display("phase: core reset with the last beat staged at cycle %0d", core_edge);
        source_order.push_back(7);
        sb_queue.push_back(7);
        push_descriptor(7, extent_tag(7));
        while (sb_beats_of_extent[7] == 0) @(posedge clk_core);
        sink_hold = 1'b1;
        repeat (300) @(posedge clk_core);
        if (sb_open_extent != 7) fail("extent before the staged-reset case was not left open");
        read_drop_base();
        core_reset(8);
        sink_hold = 1'b0;
        expect_completion_of(7);
        wait_output_quiet(200);
        if (sb_close_pending) fail("no close beat for a packet cut with its last beat staged");
        resume_after_reset(8, 8, 8);

        // a one-beat extent taken at edge k: its OK completion comes before the abort
        $display("phase: core reset with a last beat taken at edge k at cycle %0d", core_edge);
        reset_with_last_beat(9, 0);

        // core resets one and three cycles long with three started extents
        for (int step = 0; step < 2; step++) begin
            first = 15 + 4 * step;
            $display("phase: core reset of %0d cycles at cycle %0d", 1 + 2 * step, core_edge);
            start_traffic_for_reset(first, 3);
            read_drop_base();
            core_reset(1 + 2 * step);
            for (int index = first; index < first + 3; index++) expect_completion_of(index);
            wait_output_quiet(200);
            if (sb_close_pending) fail("no close beat after a short core reset");
            resume_after_reset(first + 3, first + 3, first + 3);
        end

        // the same with the beat taken at edge k+1
        $display("phase: core reset with a last beat taken at edge k+1 at cycle %0d", core_edge);
        reset_with_last_beat(12, 1);

        // the first extent's packet has ended before the reset, under a fixed stall pattern
        $display("phase: core reset after a whole packet at cycle %0d", core_edge);
        reset_after_whole_packet(23);

        // last beats of two extents taken at edges k and k+1, in both clk_lite phases
        $display("phase: core reset with last beats at edges k and k+1, clk_lite edges on k+1 and k+3, at cycle %0d",
                 core_edge);
        reset_with_two_last_beats(27, 1'b0);
        $display("phase: core reset with last beats at edges k and k+1, clk_lite edges on k and k+2, at cycle %0d",
                 core_edge);
        reset_with_two_last_beats(31, 1'b1);

        // The lite side finds its edges from a core toggle that must keep running through a
        // core reset. Idle resets of four and five cycles, with edge k on a clk_lite edge, leave
        // a toggle that restarted on the reset in either phase; the k and k+1 case follows.
        for (int round = 0; round < 4; round++) begin
            edges = (round < 2) ? "k and k+2" : "k+1 and k+3";
            $display("phase: idle core reset of %0d cycles, then last beats at edges k and k+1, clk_lite edges on %s, at cycle %0d",
                     4 + round % 2, edges, core_edge);
            idle_core_reset(4 + round % 2);
            reset_with_two_last_beats(35 + 4 * round, round < 2);
        end

        $display("phase: one-cycle core reset with last beats at edges k and k+1 and no started extent, at cycle %0d",
                 core_edge);
        reset_with_two_last_beats_alone(51);

        $display("phase: eight core resets with a last beat waiting at m_axis, then normal extents, at cycle %0d",
                 core_edge);
        resets_with_beat_at_port(54, 8);

        // Pairs of 16-byte entries launch about every other cycle, so the two resets, one cycle
        // apart, reach the copier in a paired launch and in the cycle after one.
`ifdef STALL_ACCOUNT
        earlier = resets_during_pairs;
`endif
        for (int round = 0; round < 2; round++) begin
            $display("phase: core reset while the copier places pairs, round %0d, at cycle %0d", round, core_edge);
            reset_in_pairs(64 + 2 * round, round);
        end
`ifdef STALL_ACCOUNT
        if (resets_during_pairs == earlier) fail("neither core reset among pairs reached the copier in a paired launch");
`endif
    endtask

    // The copier places two entries a cycle through the first extent when the reset comes, with
    // the output never stalled, so the extent is ABORTED; the next extent must decode exactly.
    task automatic reset_in_pairs(input int first, input int delay);
        int saved_stall;
        int saved_period;
`ifdef STALL_ACCOUNT
        int earlier;
`endif
        saved_stall = output_stall_percent;
        saved_period = output_stall_period;
        output_stall_percent = 0;
        output_stall_period = 0;
        source_order.push_back(first);
        sb_queue.push_back(first);
        source_hold_position = -1;
        read_drop_base();
        push_descriptor(first, extent_tag(first));
`ifdef STALL_ACCOUNT
        earlier = resets_in_pairs;
        pair_case_start();
`endif
        while (sb_beats_of_extent[first] < 16) @(posedge clk_core);
        repeat (delay) @(posedge clk_core);
        core_reset(8);
`ifdef STALL_ACCOUNT
        pair_case_check(first, first);
        if (resets_in_pairs == earlier) fail("the core reset reached the copier outside a paired launch");
`endif
        expect_completion_of(first);
        output_stall_percent = saved_stall;
        output_stall_period = saved_period;
        wait_output_quiet(200);
        if (sb_close_pending) fail("no close beat after a core reset among pairs");
`ifdef STALL_ACCOUNT
        pair_case_start();
`endif
        resume_after_reset(first + 1, first + 1, first + 1);
`ifdef STALL_ACCOUNT
        pair_case_check(first + 1, first + 1);
`endif
    endtask

    // A core reset with nothing in flight. Edge k is on a clk_lite edge.
    task automatic idle_core_reset(input int cycles);
        @(posedge clk_core);
        while (!lite_rises_at(core_edge + 2)) @(posedge clk_core);
        core_reset(cycles);
        if (!lite_rises_at(core_reset_k)) fail("idle core reset: edge k is not on a clk_lite edge");
        check_status(32'h1F_1F01, 32'h0000_0001, "after an idle core reset");
        counting_halted = 1'b0;
        restart();
    endtask

    // A and B are one-beat extents and no extent after them has started. A's beat is taken at
    // edge k of a one-cycle core reset and B's at k+1, with clk_lite edges on k and k+2. Both
    // transfers took place, so exactly two completions, both OK, are queued, and
    // IRQ_STATUS.ERROR stays clear because none is ABORTED or failed.
    task automatic reset_with_two_last_beats_alone(input int first);
        int saved_stall;
        int saved_period;
        logic [31:0] word;
        logic [31:0] value;
        saved_stall = output_stall_percent;
        saved_period = output_stall_period;
        output_stall_percent = 0;
        output_stall_period = 0;
        sink_hold = 1'b1;
        for (int index = first; index < first + 2; index++) begin
            source_order.push_back(index);
            sb_queue.push_back(index);
        end
        source_hold_position = -1;
        for (int index = first; index < first + 2; index++) push_descriptor(index, extent_tag(index));
        while (!(m_axis_tvalid && m_axis_tuser[7:0] == extent_tag(first) && source_parked
                 && source_position == source_order.size()))
            @(posedge clk_core);
        repeat (32) @(posedge clk_core);
        write_expect(ADDRESS_IRQ_STATUS, 32'h7, OKAY);
        read_expect(ADDRESS_IRQ_STATUS, 32'h7, 32'h0, OKAY);
        read_drop_base();
        @(posedge clk_core);
        while (!lite_rises_at(core_edge + 2)) @(posedge clk_core);
        after_edge();
        sink_release_edge = core_edge + 1;
        core_reset(1);
        $display("core reset: k=%0d m=%0d, last beats of extents %0d and %0d at edges k+%0d and k+%0d",
                 core_reset_k, core_reset_m, first, first + 1,
                 longint'(sb_last_edge[first]) - longint'(core_reset_k),
                 longint'(sb_last_edge[first + 1]) - longint'(core_reset_k));
        if (!lite_rises_at(core_reset_k)) fail("clk_lite does not rise at edge k");
        if (sb_beats_of_extent[first] != 1 || sb_last_edge[first] != core_reset_k)
            fail($sformatf("beat of extent %0d not taken at edge k", first));
        if (sb_beats_of_extent[first + 1] != 1 || sb_last_edge[first + 1] != core_reset_k + 1)
            fail($sformatf("beat of extent %0d not taken at edge k+1", first + 1));
        for (int index = first; index < first + 2; index++) begin
            pop_completion(word, 20000);
            if (word !== completion_word(index))
                fail($sformatf("last beats at edges k and k+1 of a one-cycle core reset: extent %0d (tag %0d) completed %08x (status %0d), expected %08x",
                               index, extent_tag(index), word, word[10:8], completion_word(index)));
        end
        // time for a stray abort to arrive
        repeat (64) @(posedge clk_lite);
        read_register(ADDRESS_COMP_POP, word);
        if (word !== 32'h0) fail($sformatf("a third completion %08x after two transfers at edges k and k+1", word));
        check_status(32'h1F_1F01, 32'h0000_0001, "after two completions at edges k and k+1");
        read_register(ADDRESS_IRQ_STATUS, value);
        if (value[1] !== 1'b0)
            fail($sformatf("IRQ_STATUS %08x: ERROR set with only OK completions queued", value));
        if (value[0] !== 1'b1) fail($sformatf("IRQ_STATUS %08x: COMP clear after two completions", value));
        output_stall_percent = saved_stall;
        output_stall_period = saved_period;
        wait_output_quiet(200);
        if (sb_close_pending) fail("close beat expected after packets that had ended");
        resume_after_reset(first + 2, first + 2, first + 2);
    endtask

    // Each round a one-beat extent's beat waits at m_axis with m_axis_tready low when a core
    // reset of 1 to rounds cycles comes, so the extent is ABORTED. The output must then still
    // carry normal extents: a completion entry held for a beat that the reset dropped would
    // stop the output once the entries run out.
    task automatic resets_with_beat_at_port(input int first, input int rounds);
        int saved_stall;
        int saved_period;
        int index;
        longint unsigned start;
        saved_stall = output_stall_percent;
        saved_period = output_stall_period;
        output_stall_percent = 0;
        output_stall_period = 0;
        for (int round = 0; round < rounds; round++) begin
            index = first + round;
            sink_hold = 1'b1;
            source_order.push_back(index);
            sb_queue.push_back(index);
            source_hold_position = -1;
            push_descriptor(index, extent_tag(index));
            start = core_edge;
            while (!(m_axis_tvalid && m_axis_tuser[7:0] == extent_tag(index) && source_parked
                     && source_position == source_order.size())) begin
                @(posedge clk_core);
                if (core_edge - start > 2000)
                    fail($sformatf("beat of extent %0d not at m_axis 2000 cycles after its descriptor, after %0d core resets with a last beat at m_axis",
                                   index, round));
            end
            repeat (16 + round) @(posedge clk_core);
            if (!m_axis_tvalid || m_axis_tready || m_axis_tuser[7:0] != extent_tag(index))
                fail($sformatf("beat of extent %0d not waiting at m_axis before the reset", index));
            read_drop_base();
            core_reset(1 + round);
            sink_hold = 1'b0;
            if (sb_beats_of_extent[index] != 0) fail($sformatf("beat of extent %0d taken in the core reset", index));
            expect_completion_of(index);
            check_status(32'h1F_1F01, 32'h0000_0001, "after a core reset with a beat at m_axis");
            counting_halted = 1'b0;
            restart();
        end
        output_stall_percent = saved_stall;
        output_stall_period = saved_period;
        run_extents(first + rounds, first + rounds + 1);
    endtask

    // CORE RESET AROUND ENDED PACKETS
    longint unsigned last_lite_rise_edge;

    always @(posedge clk_lite) last_lite_rise_edge = core_edge;

    function automatic bit lite_rises_at(input longint unsigned edge_number);
        return (edge_number - last_lite_rise_edge) % 2 == 0;
    endfunction

    // A, B and C start and the source stops inside C. m_axis_tready follows a fixed pattern
    // until A's packet has ended; the reset then aborts B and C, and A completes OK.
    task automatic reset_after_whole_packet(input int first);
        int saved_stall;
        int saved_period;
        int saved_length;
        saved_stall = output_stall_percent;
        saved_period = output_stall_period;
        saved_length = output_stall_length;
        output_stall_percent = 0;
        output_stall_period = 4;
        output_stall_length = 1;
        for (int index = first; index < first + 3; index++) begin
            source_order.push_back(index);
            sb_queue.push_back(index);
        end
        source_hold_position = source_order.size() - 1;
        source_hold_beat = 8;
        for (int index = first; index < first + 3; index++) push_descriptor(index, extent_tag(index));
        while (!(source_parked && source_position == source_hold_position && sb_pass[first] > 0))
            @(posedge clk_core);
        read_drop_base();
        core_reset(8);
        $display("core reset: k=%0d, packet of extent %0d ended at edge %0d", core_reset_k, first,
                 sb_last_edge[first]);
        if (!packet_ended_before_reset(first))
            fail($sformatf("packet of extent %0d had not ended before the core reset", first));
        for (int index = first; index < first + 3; index++) expect_completion_of(index);
        output_stall_percent = saved_stall;
        output_stall_period = saved_period;
        output_stall_length = saved_length;
        wait_output_quiet(200);
        if (sb_close_pending) fail("no close beat after a core reset with a packet open");
        resume_after_reset(first + 3, first + 3, first + 3);
    endtask

    // The one-beat packets of A and B wait at m_axis while C has started. A's beat is taken at
    // edge k of a core reset and B's at k+1, so both transfers took place: A and B complete OK
    // and C is ABORTED, whichever core edges clk_lite rises on.
    task automatic reset_with_two_last_beats(input int first, input bit lite_on_k);
        int saved_stall;
        int saved_period;
        logic [31:0] word;
        string phase;
        saved_stall = output_stall_percent;
        saved_period = output_stall_period;
        output_stall_percent = 0;
        output_stall_period = 0;
        sink_hold = 1'b1;
        for (int index = first; index < first + 3; index++) begin
            source_order.push_back(index);
            sb_queue.push_back(index);
        end
        source_hold_position = source_order.size() - 1;
        source_hold_beat = 1;
        for (int index = first; index < first + 3; index++) push_descriptor(index, extent_tag(index));
        while (!(m_axis_tvalid && m_axis_tuser[7:0] == extent_tag(first) && source_parked
                 && source_position == source_hold_position))
            @(posedge clk_core);
        repeat (32) @(posedge clk_core);
        read_drop_base();
        // edge k is the second edge from here
        @(posedge clk_core);
        while (lite_rises_at(core_edge + 2) != lite_on_k) @(posedge clk_core);
        after_edge();
        sink_release_edge = core_edge + 1;
        core_reset(4);
        phase = lite_rises_at(core_reset_k) ? "k and k+2" : "k+1 and k+3";
        $display("core reset: k=%0d, clk_lite edges on %s, last beats of extents %0d and %0d at edges k+%0d and k+%0d",
                 core_reset_k, phase, first, first + 1, longint'(sb_last_edge[first]) - longint'(core_reset_k),
                 longint'(sb_last_edge[first + 1]) - longint'(core_reset_k));
        if (lite_rises_at(core_reset_k) != lite_on_k) fail("clk_lite phase at edge k is not the one intended");
        if (sb_beats_of_extent[first] != 1 || sb_last_edge[first] != core_reset_k)
            fail($sformatf("beat of extent %0d not taken at edge k", first));
        if (sb_beats_of_extent[first + 1] != 1 || sb_last_edge[first + 1] != core_reset_k + 1)
            fail($sformatf("beat of extent %0d not taken at edge k+1", first + 1));
        for (int index = first; index < first + 3; index++) begin
            pop_completion(word, 20000);
            if (word !== completion_word(index))
                fail($sformatf("last beats at edges k and k+1 of a core reset, clk_lite edges on %s: extent %0d (tag %0d) completed %08x (status %0d), expected %08x (status %0d)",
                               phase, index, extent_tag(index), word, word[10:8], completion_word(index),
                               (completion_word(index) >> 8) & 32'h7));
        end
        output_stall_percent = saved_stall;
        output_stall_period = saved_period;
        wait_output_quiet(200);
        if (sb_close_pending) fail("close beat expected after packets that had ended");
        resume_after_reset(first + 3, first + 3, first + 3);
    endtask

    // The one output beat of first waits at m_axis while first + 1 has started; the beat is
    // taken at edge k + step of a core reset.
    task automatic reset_with_last_beat(input int first, input int step);
        int saved_stall;
        int saved_period;
        saved_stall = output_stall_percent;
        saved_period = output_stall_period;
        output_stall_percent = 0;
        output_stall_period = 0;
        sink_hold = 1'b1;
        for (int index = first; index < first + 2; index++) begin
            source_order.push_back(index);
            sb_queue.push_back(index);
        end
        source_hold_position = source_order.size() - 1;
        source_hold_beat = 1;
        for (int index = first; index < first + 2; index++) push_descriptor(index, extent_tag(index));
        while (!(m_axis_tvalid && m_axis_tuser[7:0] == extent_tag(first) && source_parked
                 && source_position == source_hold_position))
            @(posedge clk_core);
        repeat (32) @(posedge clk_core);
        read_drop_base();
        @(posedge clk_core);
        after_edge();
        // the reset is first sampled at the second edge from here
        sink_release_edge = core_edge + 1 + longint'(step);
        core_reset(4);
        if (sb_beats_of_extent[first] != 1 || sb_last_edge[first] != core_reset_k + longint'(step))
            fail($sformatf("beat of extent %0d taken at edge k+%0d, expected k+%0d", first,
                           sb_last_edge[first] - core_reset_k, step));
        expect_completion_of(first);
        expect_completion_of(first + 1);
        output_stall_percent = saved_stall;
        output_stall_period = saved_period;
        wait_output_quiet(200);
        if (sb_close_pending) fail("close beat expected after a packet that had ended");
        resume_after_reset(first + 2, first + 2, first + 2);
    endtask

    task automatic test_reset_lite();
        int earlier;
        int first;
        write_expect(ADDRESS_IRQ_ENABLE, 32'h1, OKAY);
        restart();
        run_extents(0, 0);
        repeat (4) @(posedge clk_lite);
        if (irq !== 1'b1) fail("irq low after a completion with COMP enabled");
        start_traffic_for_reset(1, 3);
        lite_reset(4, 1'b1);
        if (irq !== 1'b0) fail("irq high after the lite reset");
        pushed_count = 0;
        popped_count = 0;
        counting_halted = 1'b1;
        halted_beats = 0;
        drop_base = 0;
        source_hold_position = -1;
        while (source_position < source_order.size()) @(posedge clk_core);
        wait_output_quiet(300);
        if (sb_open_extent >= 0) fail("output packet left open after the lite reset");
        sb_queue.delete();
        sb_abandon = 1'b0;
        read_expect(ADDRESS_COMP_POP, 32'hFFFF_FFFF, 32'h0, OKAY);
        read_expect(ADDRESS_IRQ_ENABLE, 32'hFFFF_FFFF, 32'h0, OKAY);
        read_expect(ADDRESS_IRQ_STATUS, 32'hFFFF_FFFF, 32'h0, OKAY);
        check_status(32'h1F_1F07, 32'h0000_0001, "after the lite reset");
        resume_after_reset(4, 4, 5);

        // a pending replay request is withdrawn by a lite reset
        $display("phase: replay withdrawn by a lite reset at cycle %0d", core_edge);
        replay_ack_enable = 1'b0;
        earlier = replay_handshakes;
        source_order.push_back(6);
        sb_queue.push_back(6);
        push_descriptor(6, extent_tag(6));
        while (!(s_axis_replay_req && sb_pass[6] > 0)) @(posedge clk_core);
        repeat (16) @(posedge clk_core);
        if (!s_axis_replay_req) fail("replay request fell without an acknowledge");
        check_status(32'h5, 32'h4, "replay pending");
        replay_withdraw_allowed = 1'b1;
        lite_reset(4, 1'b0);
        repeat (32) @(posedge clk_core);
        if (s_axis_replay_req) fail("replay request still held 32 cycles after a lite reset");
        replay_seen = 1'b0;
        replay_ack_enable = 1'b1;
        replay_withdraw_allowed = 1'b0;
        wait_output_quiet(300);
        if (sb_open_extent >= 0) fail("output packet left open after the second lite reset");
        sb_queue.delete();
        sb_abandon = 1'b0;
        check_status(32'h1F_1F07, 32'h0000_0001, "after the second lite reset");
        pushed_count = 0;
        popped_count = 0;
        source_replay_position = -1;
        counting_halted = 1'b1;
        halted_beats = 0;
        drop_base = 0;
        resume_after_reset(7, 7, 7);
        if (replay_handshakes != earlier) fail("a withdrawn replay request was acknowledged");

        // lite resets stepped across the beats of an extent that streams in without gaps; the
        // extent after RESTART must decode cleanly
        for (int step = 0; step < 6; step++) begin
            first = 8 + 2 * step;
            $display("phase: lite reset near input beat %0d at cycle %0d", 10 + step, core_edge);
            source_order.push_back(first);
            sb_queue.push_back(first);
            push_descriptor(first, extent_tag(first));
            while (!(source_position == source_order.size() - 1 && source_beat >= 10 + step)) @(posedge clk_core);
            // input beats are taken in a pattern of four core cycles
            repeat (step % 4) @(posedge clk_core);
            lite_reset(1 + step % 3, 1'b0);
            while (source_position < source_order.size()) @(posedge clk_core);
            wait_output_quiet(300);
            if (sb_open_extent >= 0) fail("output packet left open after a lite reset mid-input");
            sb_queue.delete();
            sb_abandon = 1'b0;
            read_expect(ADDRESS_COMP_POP, 32'hFFFF_FFFF, 32'h0, OKAY);
            check_status(32'h1F_1F07, 32'h0000_0001, "after a lite reset mid-input");
            pushed_count = 0;
            popped_count = 0;
            read_drop_base();
            counting_halted = 1'b1;
            halted_beats = 0;
            resume_after_reset(first + 1, first + 1, first + 1);
        end
    endtask

    // TEST: HALTED INPUT PORT AFTER A LITE RESET
    // From lite edge k+3 of a lite reset until software writes CTRL the core is halted, so
    // s_axis_tready is high and every input beat is dropped. The watch covers every lite reset of a run.
    longint unsigned ctrl_write_lite_edge;

    always @(posedge clk_lite) begin
        if (s_axil_awvalid && s_axil_awaddr == ADDRESS_CTRL) ctrl_write_lite_edge = lite_edge;
    end

    always @(posedge clk_core) begin
        if (outputs_live && lite_reset_active && lite_edge >= lite_reset_k + 3 && ctrl_write_lite_edge <= lite_reset_k
            && !in_core_reset_window() && !s_axis_tready)
            fail($sformatf("s_axis_tready low at lite edge k+%0d of a lite reset, before RESTART",
                           lite_edge - lite_reset_k));
    end

    // The port is low before the reset, so the reset itself has to raise it.
    task automatic wait_input_blocked(input int cycles);
        int low;
        low = 0;
        while (low < cycles) begin
            @(posedge clk_core);
            if (s_axis_tvalid && !s_axis_tready) low++;
            else low = 0;
        end
    endtask

    task automatic clear_after_lite_reset(input string where);
        while (source_position < source_order.size()) @(posedge clk_core);
        wait_output_quiet(300);
        if (sb_open_extent >= 0) fail({"output packet left open after a lite reset ", where});
        sb_queue.delete();
        sb_abandon = 1'b0;
        read_expect(ADDRESS_COMP_POP, 32'hFFFF_FFFF, 32'h0, OKAY);
        check_status(32'h1F_1F07, 32'h0000_0001, {"after a lite reset ", where});
        pushed_count = 0;
        popped_count = 0;
    endtask

    // One more pass of an extent that ran before, after RESTART.
    task automatic run_again_after_restart(input int index);
        source_order.push_back(index);
        sb_queue.push_back(index);
        source_hold_position = source_order.size() - 1;
        source_hold_beat = 0;
        push_descriptor(index, extent_tag(index));
        restart();
        source_hold_position = -1;
        expect_completion_of(index);
    endtask

    task automatic test_lite_reset_blocked_input();
        int beats_before;

        // a packet start with no descriptor holds the port low
        $display("phase: lite reset with the port held by a packet without descriptor at cycle %0d", core_edge);
        beats_before = sb_beats_total;
        source_order.push_back(17);
        wait_input_blocked(32);
        lite_reset(8, 1'b0);
        clear_after_lite_reset("with the port held by a packet without descriptor");
        if (sb_beats_total != beats_before) fail("output from a packet that had no descriptor");
        run_again_after_restart(19);

        // with the output held, the input backs up and holds the port low inside a packet
        $display("phase: lite reset with the input backed up at cycle %0d", core_edge);
        sink_hold = 1'b1;
        source_order.push_back(18);
        sb_queue.push_back(18);
        push_descriptor(18, extent_tag(18));
        wait_input_blocked(64);
        lite_reset(8, 1'b0);
        sink_hold = 1'b0;
        clear_after_lite_reset("with the input backed up");
        run_again_after_restart(19);
    endtask

    // TEST: OVERLAPPING RESETS
    // The packet of first is open at m_axis, two beats taken and the third waiting, when a lite
    // reset and a core reset overlap. From a clk_lite edge, each port falls after its delay and
    // stays low for its count of core cycles (even for the lite port). The receiver, reset by
    // neither, still holds the packet open, so one close beat with its tag must come before any
    // beat of the next extent.
    task automatic overlapping_resets(input int first, input int lite_delay, input int lite_cycles,
                                      input int core_delay, input int core_cycles);
        logic [31:0] word;
        longint unsigned start;
        source_order.push_back(first);
        sb_queue.push_back(first);
        source_hold_position = -1;
        sink_beat_limit = sb_beats_total + 2;
        push_descriptor(first, extent_tag(first));
        while (!(sb_beats_of_extent[first] == 2 && m_axis_tvalid && source_parked
                 && source_position == source_order.size()))
            @(posedge clk_core);
        repeat (16) @(posedge clk_core);
        if (!m_axis_tvalid || m_axis_tuser[7:0] != extent_tag(first) || sb_beats_of_extent[first] != 2)
            fail($sformatf("third beat of extent %0d not waiting at m_axis before the resets", first));
        lite_acquire();
        sb_close_pending = 1'b1;
        sb_close_tag = extent_tag(first);
        sb_open_extent = -1;
        sb_queue.delete();
        @(posedge clk_lite);
        start = core_edge;
        fork
            begin
                while (core_edge < start + longint'(lite_delay)) @(posedge clk_core);
                after_edge();
                lite_reset_k = lite_edge + 1;
                lite_reset_m = 64'hFFFF_FFFF_FFFF;
                lite_reset_active = 1'b1;
                rst_lite_n = 1'b0;
                repeat (lite_cycles / 2) @(posedge clk_lite);
                after_edge();
                rst_lite_n = 1'b1;
                lite_reset_m = lite_edge + 1;
            end
            begin
                while (core_edge < start + longint'(core_delay)) @(posedge clk_core);
                after_edge();
                core_reset_k = core_edge + 1;
                core_reset_m = 64'hFFFF_FFFF_FFFF;
                core_reset_active = 1'b1;
                first_input_edge_after_reset = 0;
                rst_core_n = 1'b0;
                repeat (core_cycles) @(posedge clk_core);
                after_edge();
                rst_core_n = 1'b1;
                core_reset_m = core_edge + 1;
            end
        join
        $display("overlapping resets of extent %0d (tag %0d): rst_core_n sampled low at core edges %0d to %0d, rst_lite_n at core edges %0d to %0d",
                 first, extent_tag(first), core_reset_k - start, core_reset_m - 1 - start, lite_delay + 2,
                 lite_delay + lite_cycles);
        while (!(core_edge >= core_reset_m + 5 && lite_edge >= lite_reset_m + 5)) @(posedge clk_core);
        lite_release();
        sink_beat_limit = -1;
        pushed_count = 0;
        popped_count = 0;
        counting_halted = 1'b1;
        halted_beats = 0;
        drop_base = 0;
        wait_output_quiet(200);
        if (sb_close_pending)
            fail($sformatf("no close beat of tag %0d after overlapping lite and core resets", sb_close_tag));

        // The interface gives no order between the lite reset clearing the completion queue and
        // the core reset aborting the extent, so at most that abort may be left.
        read_register(ADDRESS_COMP_POP, word);
        if (word != 0) begin
            if (word !== {16'h8000, 5'd0, 3'(STATUS_ABORTED), extent_tag(first)})
                fail($sformatf("completion %08x after overlapping resets, expected none or ABORTED of tag %0d", word,
                               extent_tag(first)));
            read_expect(ADDRESS_COMP_POP, 32'hFFFF_FFFF, 32'h0, OKAY);
        end
        resume_after_reset(first + 1, first + 1, first + 1);
    endtask

    // The two domains are held in reset together (edges k+3 to m+2 of each) for 1, 5, 3 and 4
    // core cycles, well short of the eight that a power-up reset needs to forget the packet.
    task automatic test_overlapping_resets();
        $display("phase: lite reset, then a core reset while the lite domain is held, at cycle %0d", core_edge);
        overlapping_resets(20, 0, 6, 8, 3);
        $display("phase: core reset, then a lite reset while the core is held, lite released first, at cycle %0d",
                 core_edge);
        overlapping_resets(22, 4, 6, 0, 16);
        $display("phase: lite reset, then a core reset released first, at cycle %0d", core_edge);
        overlapping_resets(24, 0, 24, 8, 3);
        $display("phase: core reset, then a lite reset, core released first, at cycle %0d", core_edge);
        overlapping_resets(26, 4, 24, 0, 12);
    endtask

    // TEST: REGISTERS
    task automatic test_regs();
        logic [31:0] value;
        logic [1:0]  response;
        logic [1:0]  write_response;
        logic [31:0] config_value;

        // reset values
        $display("phase: reset values at cycle %0d", core_edge);
        read_expect(ADDRESS_ID, 32'hFFFF_FFFF, 32'h4443_4D50, OKAY);
        read_register(ADDRESS_CONFIG, config_value);
        $display("CONFIG %08x: %0d parser lanes", config_value, config_value[1:0]);
        if (config_value[1:0] == 0 || config_value[12:8] != 16 || config_value[20:16] != 16
            || (config_value & 32'hFFE0_E0FC) != 0)
            fail($sformatf("CONFIG %08x", config_value));
        read_expect(ADDRESS_CTRL, 32'hFFFF_FFFF, 32'h0, OKAY);
        read_expect(ADDRESS_STATUS, 32'hFFFF_FFFF, 32'h1, OKAY);
        read_expect(ADDRESS_IRQ_STATUS, 32'hFFFF_FFFF, 32'h0, OKAY);
        read_expect(ADDRESS_IRQ_ENABLE, 32'hFFFF_FFFF, 32'h0, OKAY);
        read_expect(ADDRESS_DESC_CLEN, 32'hFFFF_FFFF, 32'h0, OKAY);
        read_expect(ADDRESS_DESC_DLEN, 32'hFFFF_FFFF, 32'h0, OKAY);
        read_expect(ADDRESS_COMP_POP, 32'hFFFF_FFFF, 32'h0, OKAY);
        read_expect(ADDRESS_ERR_INJECT, 32'hFFFF_FFFF, 32'h0, OKAY);
        read_expect(ADDRESS_ERR_CAPTURE, 32'hFFFF_FFFF, 32'h0, OKAY);
        read_expect(ADDRESS_DROP_COUNT, 32'hFFFF_FFFF, 32'h0, OKAY);
        if (irq !== 1'b0) fail("irq high after reset");

        // read-write fields and byte strobes
        $display("phase: read-write fields at cycle %0d", core_edge);
        write_expect(ADDRESS_DESC_CLEN, 32'hFFFF_FFFF, OKAY);
        read_expect(ADDRESS_DESC_CLEN, 32'hFFFF_FFFF, 32'h00FF_FFFF, OKAY);
        lite_write(ADDRESS_DESC_CLEN, 32'h0012_3456, 4'b0101, response);
        read_expect(ADDRESS_DESC_CLEN, 32'hFFFF_FFFF, 32'h0012_FF56, OKAY);
        lite_write(ADDRESS_DESC_DLEN, 32'hA5A5_A5A5, 4'b0000, response);
        read_expect(ADDRESS_DESC_DLEN, 32'hFFFF_FFFF, 32'h0, OKAY);
        lite_write(ADDRESS_DESC_DLEN, 32'hA5A5_A5A5, 4'b1110, response);
        read_expect(ADDRESS_DESC_DLEN, 32'hFFFF_FFFF, 32'h00A5_A500, OKAY);
        write_expect(ADDRESS_IRQ_ENABLE, 32'hFFFF_FFFF, OKAY);
        read_expect(ADDRESS_IRQ_ENABLE, 32'hFFFF_FFFF, 32'h7, OKAY);
        write_expect(ADDRESS_ERR_INJECT, 32'hFFFF_FFFE, OKAY);
        read_expect(ADDRESS_ERR_INJECT, 32'hFFFF_FFFF, 32'hFE, OKAY);
        write_expect(ADDRESS_ERR_INJECT, 32'h0, OKAY);
        read_expect(ADDRESS_ERR_INJECT, 32'hFFFF_FFFF, 32'h0, OKAY);
        // BIT keeps its value through writes of other registers
        write_expect(ADDRESS_ERR_INJECT, 32'h80, OKAY);
        write_expect(ADDRESS_DESC_CLEN, 32'h0000_0040, OKAY);
        read_expect(ADDRESS_ERR_INJECT, 32'hFFFF_FFFF, 32'h80, OKAY);
        write_expect(ADDRESS_ERR_INJECT, 32'h0, OKAY);
        write_expect(ADDRESS_DESC_CLEN, 32'h00FF_FFFF, OKAY);
        read_expect(ADDRESS_ERR_INJECT, 32'hFFFF_FFFF, 32'h0, OKAY);
        write_expect(ADDRESS_IRQ_STATUS, 32'h7, OKAY);
        read_expect(ADDRESS_IRQ_STATUS, 32'hFFFF_FFFF, 32'h0, OKAY);

        // a read and a write of one register in the same cycle: the write goes first
        $display("phase: same-cycle read and write at cycle %0d", core_edge);
        lite_access(1'b1, ADDRESS_IRQ_ENABLE, 32'h5, 4'hF, 1'b1, ADDRESS_IRQ_ENABLE, write_response, value, response);
        if (write_response !== OKAY || response !== OKAY || value !== 32'h5)
            fail($sformatf("same-cycle write and read of IRQ_ENABLE returned %08x", value));
        lite_access(1'b1, ADDRESS_IRQ_ENABLE, 32'h2, 4'hF, 1'b1, ADDRESS_IRQ_ENABLE, write_response, value, response);
        if (value !== 32'h2) fail($sformatf("same-cycle write and read of IRQ_ENABLE returned %08x", value));
        write_expect(ADDRESS_IRQ_ENABLE, 32'h7, OKAY);

        // unmapped addresses
        $display("phase: unmapped addresses at cycle %0d", core_edge);
        read_expect(12'h018, 32'hFFFF_FFFF, 32'h0, SLVERR);
        read_expect(12'h02C, 32'hFFFF_FFFF, 32'h0, SLVERR);
        read_expect(12'h100, 32'hFFFF_FFFF, 32'h0, SLVERR);
        read_expect(12'hFFC, 32'hFFFF_FFFF, 32'h0, SLVERR);
        write_expect(12'h100, 32'hFFFF_FFFF, SLVERR);
        write_expect(12'h01C, 32'hFFFF_FFFF, SLVERR);
        read_expect(ADDRESS_IRQ_ENABLE, 32'hFFFF_FFFF, 32'h7, OKAY);

        // a push with a zero length is refused
        $display("phase: zero-length push at cycle %0d", core_edge);
        write_expect(ADDRESS_DESC_DLEN, 32'h0, OKAY);
        write_expect(ADDRESS_DESC_PUSH, 32'h1, SLVERR);
        read_expect(ADDRESS_IRQ_STATUS, 32'hFFFF_FFFF, 32'h4, OKAY);
        check_status(32'h1F_1F07, 32'h1, "after a zero-length push");
        write_expect(ADDRESS_IRQ_STATUS, 32'h4, OKAY);

        // beats while halted are dropped and counted
        $display("phase: beats while halted at cycle %0d", core_edge);
        source_order.push_back(0);
        source_order.push_back(1);
        while (source_position < 2) @(posedge clk_core);
        repeat (32) @(posedge clk_core);
        read_expect(ADDRESS_DROP_COUNT, 32'hFFFF, extent_input_beats(0) + extent_input_beats(1), OKAY);
        if (sb_beats_total != 0) fail("output while halted");

        // fill the descriptor queue
        $display("phase: full descriptor queue at cycle %0d", core_edge);
        for (int index = 0; index < 16; index++) push_descriptor(index, extent_tag(index));
        check_status(32'h1F_1F07, 32'h0000_1003, "16 descriptors");
        write_expect(ADDRESS_DESC_CLEN, extent_clen(16), OKAY);
        write_expect(ADDRESS_DESC_DLEN, extent_dlen(16), OKAY);
        write_expect(ADDRESS_DESC_PUSH, {24'h0, extent_tag(16)}, SLVERR);
        read_expect(ADDRESS_IRQ_STATUS, 32'hFFFF_FFFF, 32'h4, OKAY);
        repeat (2) @(posedge clk_lite);
        if (irq !== 1'b1) fail("irq low with OVERFLOW set and enabled");
        write_expect(ADDRESS_IRQ_STATUS, 32'h4, OKAY);
        repeat (2) @(posedge clk_lite);
        if (irq !== 1'b0) fail("irq high after OVERFLOW was cleared");
        check_status(32'h1F_1F07, 32'h0000_1003, "after a refused push");
        write_expect(ADDRESS_IRQ_ENABLE, 32'h0, OKAY);

        // run the 16 extents; completions fill the completion queue
        $display("phase: 16 extents at cycle %0d", core_edge);
        restart();
        read_expect(ADDRESS_CTRL, 32'hFFFF_FFFF, 32'h0, OKAY);
        for (int index = 0; index < 16; index++) begin
            source_order.push_back(index);
            sb_queue.push_back(index);
        end
        while (sb_queue.size() > 0) @(posedge clk_core);
        repeat (200) @(posedge clk_core);
        check_status(32'h1F_1F07, 32'h0010_0002, "16 completions queued");
        read_expect(ADDRESS_IRQ_STATUS, 32'hFFFF_FFFF, 32'h1, OKAY);
        if (irq !== 1'b0) fail("irq high with every source disabled");
        write_expect(ADDRESS_IRQ_ENABLE, 32'h1, OKAY);
        repeat (2) @(posedge clk_lite);
        if (irq !== 1'b1) fail("irq low with COMP set and enabled");

        // COMP_POP read with a DESC_PUSH write: the refused push acts first, then the pop
        $display("phase: pop with push at cycle %0d", core_edge);
        lite_access(1'b1, ADDRESS_DESC_PUSH, {24'h0, extent_tag(16)}, 4'hF, 1'b1, ADDRESS_COMP_POP, write_response,
                    value, response);
        if (write_response !== SLVERR) fail("DESC_PUSH accepted with 16 completions queued");
        check_completion(value, 0);
        lite_access(1'b1, ADDRESS_DESC_PUSH, {24'h0, extent_tag(16)}, 4'hF, 1'b1, ADDRESS_COMP_POP, write_response,
                    value, response);
        if (write_response !== OKAY) fail("DESC_PUSH refused with 15 completions queued");
        check_completion(value, 1);
        for (int index = 2; index < 16; index++) expect_completion_of(index);
        read_expect(ADDRESS_COMP_POP, 32'hFFFF_FFFF, 32'h0, OKAY);
        write_expect(ADDRESS_IRQ_STATUS, 32'h7, OKAY);
        repeat (2) @(posedge clk_lite);
        if (irq !== 1'b0) fail("irq high after IRQ_STATUS was cleared");

        // a format error sets ERROR
        $display("phase: ERROR interrupt at cycle %0d", core_edge);
        write_expect(ADDRESS_IRQ_ENABLE, 32'h2, OKAY);
        source_order.push_back(16);
        sb_queue.push_back(16);
        expect_completion_of(16);
        read_expect(ADDRESS_IRQ_STATUS, 32'h3, 32'h3, OKAY);
        repeat (2) @(posedge clk_lite);
        if (irq !== 1'b1) fail("irq low with ERROR set and enabled");
        write_expect(ADDRESS_IRQ_STATUS, 32'h2, OKAY);
        repeat (2) @(posedge clk_lite);
        if (irq !== 1'b0) fail("irq high after ERROR was cleared");
        pushed_count = 0;
        popped_count = 0;
        run_extents(17, 17);
        check_status(32'h1F_1F07, 32'h0, "at the end");

        // Extents 18 to 25 end 2 bytes into bank 0 to 7, which hold only their held last words.
        // No match reads those, so a parity injection for that bank must pass over it and stay armed.
        $display("phase: parity injection past held last words at cycle %0d", core_edge);
        repeat (200) @(posedge clk_core);
        for (int bank = 0; bank < 8; bank++) begin
            write_expect(ADDRESS_ERR_INJECT, 32'h09 + 32'h10 * bank, OKAY);
            for (int round = 0; round < 2; round++) begin
                run_extents(18 + bank, 18 + bank);
                repeat (100) @(posedge clk_core);
                read_register(ADDRESS_ERR_INJECT, value);
                if (value !== 32'h09 + 32'h10 * bank)
                    fail($sformatf("ERR_INJECT %08x after a held last word in bank %0d, expected %08x", value, bank,
                                   32'h09 + 32'h10 * bank));
            end
            write_expect(ADDRESS_ERR_INJECT, 32'h0, OKAY);
        end
        read_expect(ADDRESS_ERR_INJECT, 32'hFFFF_FFFF, 32'h0, OKAY);
        read_expect(ADDRESS_ERR_CAPTURE, 32'hFFFF_FFFF, 32'h0, OKAY);
        check_status(32'h1F_1F07, 32'h0, "after the held words");
    endtask

`ifdef STALL_ACCOUNT
    // STALL ACCOUNTING
    // Every copier cycle between the launch that completes an extent's first beat and the launch of
    // its last byte is a launch or a stall with one cause, the cause nearest the output first. Lost
    // cycles count against 16 bytes a cycle, so a chunk of fewer bytes loses its share and a wider
    // one gains. A match read wins its banks, so bank conflicts show as full write buffers. A
    // launch's bytes include those of entry B in a paired launch, and a narrow launch in which a
    // pair was refused is counted under the refusal's cause.
    // The block reaches inside the design, so only tb/run.sh defines STALL_ACCOUNT. The sign-off
    // bench also runs on netlists, which lack these names.
    localparam int CAUSES = 17;
    localparam int CAUSE_CREDIT_PORT = 0;
    localparam int CAUSE_CREDIT_FULL = 1;
    localparam int CAUSE_CREDIT_FLIGHT = 2;
    localparam int CAUSE_INTERLOCK = 3;
    localparam int CAUSE_FULL_BUFFER = 4;
    localparam int CAUSE_CLOSE = 5;
    localparam int CAUSE_PARSER = 6;
    localparam int CAUSE_LITERAL = 7;
    localparam int CAUSE_NARROW = 8;
    localparam int CAUSE_WIDE = 9;
    localparam int CAUSE_OTHER = 10;
    localparam int REFUSALS = 7;

    // REFUSAL CAUSES
    localparam int REFUSAL_NONE = 0;
    localparam int REFUSAL_EXTENT_END = 1;
    localparam int REFUSAL_OFFSET = 2;
    localparam int REFUSAL_LITERALS_BOTH = 3;
    localparam int REFUSAL_LITERALS_LATE = 4;
    localparam int REFUSAL_BANK = 5;
    localparam int REFUSAL_OTHER = 6;

    string refusal_labels [REFUSALS] = '{"none", "extent_end", "offset", "literals_both", "literals_late", "bank",
                                         "other"};

    int account_extent;
    int account_bytes;
    bit account_open;
    longint unsigned account_start [EXTENTS];
    longint unsigned account_end [EXTENTS];
    int account_window_bytes [EXTENTS];
    int account_deficit [EXTENTS][CAUSES];
    int account_pairs [EXTENTS];
    int account_refusals [EXTENTS][REFUSALS];

    wire account_launch = dut.u_copier.u_plan.launch_bytes;
    wire account_close = dut.u_copier.u_plan.launch_close;
    wire account_pair = dut.u_copier.u_plan.pair_launch;
    wire account_refused = dut.u_copier.u_plan.entry_finish && dut.u_copier.u_plan.b_valid && !account_pair;
    wire [6:0] account_a_bytes = 7'(dut.u_copier.u_plan.lit_now) + 7'(dut.u_copier.u_plan.match_now);
    wire [6:0] account_b_bytes = account_pair ? 7'(dut.u_copier.u_plan.pair_bytes) : 7'd0;
    wire [6:0] account_launched = account_a_bytes + account_b_bytes;
    wire account_extent_done = account_close || (account_launch && dut.u_copier.u_plan.entry_finish
                                                 && dut.u_copier.u_plan.entry_end
                                                 && !dut.u_copier.u_plan.end_unaligned);

    // A refused pair is named by the first join condition that fails, in the specification's order.
    function automatic int refusal_cause();
        if (!account_refused) return REFUSAL_NONE;
        if (!dut.u_copier.u_plan.pair_extent) return REFUSAL_EXTENT_END;
        if (!dut.u_copier.u_plan.b_joins) return REFUSAL_OFFSET;
        if (!dut.u_copier.u_plan.pair_one_literal) return REFUSAL_LITERALS_BOTH;
        if (!dut.u_copier.u_plan.pair_bank_free) return REFUSAL_BANK;
        if (!dut.u_copier.u_plan.pair_static) return REFUSAL_OTHER;
        if (!dut.u_copier.u_plan.pair_go) return REFUSAL_LITERALS_LATE;
        return REFUSAL_NONE;
    endfunction

    function automatic int account_cause();
        if (dut.u_copier.u_plan.credits == 0) begin
            if (dut.u_assembler.beat_valid && !dut.u_assembler.beat_taken) begin
                if (dut.u_assembler.u_output.can_stage) return CAUSE_CREDIT_PORT;
                return CAUSE_CREDIT_FULL;
            end
            return CAUSE_CREDIT_FLIGHT;
        end
        if (dut.u_copier.u_plan.hold) begin
            if (!dut.u_copier.u_read.committed) return CAUSE_INTERLOCK;
            return CAUSE_FULL_BUFFER;
        end
        if (dut.u_copier.u_plan.is_close) return CAUSE_CLOSE;
        if (!dut.u_copier.u_plan.entry_valid) return CAUSE_PARSER;
        if (!dut.u_copier.u_plan.lit_fits && dut.u_copier.u_plan.lit_avail == 6'd0) return CAUSE_LITERAL;
        return CAUSE_OTHER;
    endfunction

    // Sampled at the falling edge, when the planner's decision is settled.
    always @(negedge clk_core) begin
        int launched;
        int cause;
        int refusal;
        if (!rst_core_n || !outputs_live) begin
            account_extent = 0;
            account_bytes = 0;
            account_open = 1'b0;
        end else if (account_extent < EXTENTS) begin
            launched = account_launch ? int'(account_launched) : 0;
            refusal = refusal_cause();
            if (account_open) begin
                if (launched == 0) begin
                    cause = account_cause();
                    account_deficit[account_extent][cause] += 16;
                end else if (launched < 16) begin
                    if (refusal != REFUSAL_NONE)
                        account_deficit[account_extent][CAUSE_OTHER + refusal] += 16 - launched;
                    else if (!dut.u_copier.u_plan.lit_fits) account_deficit[account_extent][CAUSE_LITERAL] += 16 - launched;
                    else account_deficit[account_extent][CAUSE_NARROW] += 16 - launched;
                end else begin
                    account_deficit[account_extent][CAUSE_WIDE] += 16 - launched;
                end
                account_window_bytes[account_extent] += launched;
            end
            if (account_pair) account_pairs[account_extent]++;
            if (account_refused) account_refusals[account_extent][refusal]++;
            account_bytes += launched;
            if (!account_open && account_bytes >= 32 && account_bytes < extent_dlen(account_extent)) begin
                account_open = 1'b1;
                account_start[account_extent] = core_edge;
            end
            if (account_bytes >= extent_dlen(account_extent) && account_end[account_extent] == 0) begin
                account_open = 1'b0;
                account_end[account_extent] = core_edge;
            end
            if (account_extent_done) begin
                account_extent++;
                account_bytes = 0;
                account_open = 1'b0;
            end
        end
    end

    // QUEUE MACRO IDLE CYCLES
    // Counted from the first output beat of an extent's first pass to its last, in cycles in
    // which a queue macro is neither read nor written.
    int queue_idle [EXTENTS][2];

    always @(negedge clk_core) begin
        if (outputs_live && sb_open_extent >= 0 && sb_pass[sb_open_extent] == 0) begin
            if (!dut.u_parser.u_queue_control0.ram_chip_enable) queue_idle[sb_open_extent][0]++;
            if (!dut.u_parser.u_queue_control1.ram_chip_enable) queue_idle[sb_open_extent][1]++;
        end
    end

    function automatic void account_report(input int index, input string name);
        string labels [CAUSES];
        real output_lost;
        real copier_lost;
        real classified;
        labels = '{"credit_staging_port", "credit_staging_full", "credit_in_flight", "interlock", "full_buffer",
                   "close_step", "parser", "literal_path", "narrow_chunk", "wide_chunk", "unknown", "pair_extent_end",
                   "pair_offset", "pair_literals_both", "pair_literals_late", "pair_bank", "pair_other"};
        copier_lost = real'(account_end[index] - account_start[index]) - real'(account_window_bytes[index]) / 16.0;
        output_lost = real'(sb_last_edge[index] - sb_first_edge[index])
                      - real'(extent_dlen(index) - 32) / 16.0;
        $display("FIGURE %s_lost_cycles %0.1f", name, output_lost);
        classified = 0.0;
        for (int cause = 0; cause < CAUSES; cause++) begin
            $display("FIGURE %s_lost_%s %0.1f", name, labels[cause], real'(account_deficit[index][cause]) / 16.0);
            classified += real'(account_deficit[index][cause]) / 16.0;
        end
        $display("FIGURE %s_lost_unclassified %0.1f", name, output_lost - classified);
        $display("FIGURE %s_pair_launches %0d", name, account_pairs[index]);
        for (int cause = 1; cause < REFUSALS; cause++)
            $display("FIGURE %s_pair_refused_%s %0d", name, refusal_labels[cause], account_refusals[index][cause]);
        $display("FIGURE %s_queue0_idle_cycles %0d", name, queue_idle[index][0]);
        $display("FIGURE %s_queue1_idle_cycles %0d", name, queue_idle[index][1]);
        $display("queues %s: macro 0 idle in %0d and macro 1 in %0d of the %0d cycles of the output window", name,
                 queue_idle[index][0], queue_idle[index][1], sb_last_edge[index] - sb_first_edge[index]);
        $display("lost %s: output window %0d cycles for %0d bytes, copier window %0d cycles for %0d bytes, %0.1f lost at the copier",
                 name, sb_last_edge[index] - sb_first_edge[index], extent_dlen(index) - 32,
                 account_end[index] - account_start[index], account_window_bytes[index], copier_lost);
    endfunction

    // PAIRS
    // Every paired launch is held to the join rules that the bench can see: A ends in it and is
    // neither its extent's last entry nor a close step, B is not its extent's last entry, B's
    // offset is 64 or more, at most one side carries literals, and at most 32 bytes are placed.
    int pair_total;
    int refusal_total [REFUSALS];
    int far_pairs_after_stall [3];
    int launch_free_cycles;
    int flips;
    int flips_in_pairs;
    int resets_in_pairs;
    int resets_during_pairs;
    bit copier_reset_previous;
    bit pair_previous;

    wire        copier_stopped = dut.u_copier.core_rst || dut.u_copier.flush;
    wire [15:0] pair_b_start = dut.u_copier.u_plan.wp_q + 16'(account_a_bytes);

    always @(negedge clk_core) begin
        if (outputs_live && !copier_stopped && account_pair) begin
            pair_total++;
            if (!account_launch)
                fail("paired launch without a launch of entry A");
            if (!dut.u_copier.u_plan.entry_finish)
                fail("paired launch in a cycle that does not end entry A");
            if (dut.u_copier.u_plan.entry_end || dut.u_copier.u_plan.is_close)
                fail("paired launch with A the last entry of its extent or a close step");
            if (dut.u_copier.u_plan.b_end)
                fail("paired launch with B the last entry of its extent");
            if (dut.u_copier.u_plan.b_offset < 16'd64)
                fail($sformatf("paired launch with B's offset %0d, under 64", dut.u_copier.u_plan.b_offset));
            if (dut.u_copier.u_plan.lit_now != 6'd0 && dut.u_copier.u_plan.b_lit != 0)
                fail($sformatf("paired launch with %0d literals of A and %0d of B", dut.u_copier.u_plan.lit_now,
                               dut.u_copier.u_plan.b_lit));
            if (account_b_bytes == 7'd0)
                fail("paired launch that places none of B's bytes");
            if (account_launched > 7'd32)
                fail($sformatf("paired launch of %0d bytes", account_launched));
        end
        if (outputs_live && !copier_stopped && account_refused) begin
            refusal_total[refusal_cause()]++;
            if (refusal_cause() == REFUSAL_NONE)
                fail("pair refused with every join condition met");
        end
    end

    // The first launch after 16 cycles without one, with B at offset 65,533 to 65,535 starting at
    // a write position of 1 mod 4.
    always @(negedge clk_core) begin
        if (!outputs_live || copier_stopped) begin
            launch_free_cycles = 0;
        end else if (dut.u_copier.u_plan.launch) begin
            if (launch_free_cycles >= 16 && account_pair && dut.u_copier.u_plan.b_offset >= 16'd65533
                && pair_b_start[1:0] == 2'd1) begin
                far_pairs_after_stall[16'd65535 - dut.u_copier.u_plan.b_offset]++;
                $display("first launch after %0d cycles without one at cycle %0d: A places %0d bytes, B %0d at offset %0d from write position %04x",
                         launch_free_cycles, core_edge, account_a_bytes, account_b_bytes,
                         dut.u_copier.u_plan.b_offset, pair_b_start);
            end
            launch_free_cycles = 0;
        end else begin
            launch_free_cycles++;
        end
    end

    // Residue flips, and core resets that reach the copier in or just after a paired launch
    always @(negedge clk_core) begin
        if (outputs_live && !copier_stopped && dut.u_copier.u_plan.inj_flip) begin
            flips++;
            if (account_pair) flips_in_pairs++;
            $display("residue flip at cycle %0d: paired launch %0d, A places %0d bytes, B %0d", core_edge,
                     account_pair, account_a_bytes, account_b_bytes);
        end
        if (outputs_live && dut.u_copier.core_rst && !copier_reset_previous) begin
            if (account_pair || pair_previous) resets_in_pairs++;
            if (account_pair) resets_during_pairs++;
            $display("core reset reaches the copier at cycle %0d: paired launch %0d in that cycle, %0d in the one before",
                     core_edge, account_pair, pair_previous);
        end
        copier_reset_previous = dut.u_copier.core_rst;
        pair_previous = account_pair;
    end

    // Flip and core reset edges of the injection trials, to check the edges found at the ports
    always @(negedge clk_core) begin
        if (probe_flip_edge == 0 && dut.u_copier.inj_done_q) probe_flip_edge = core_edge;
        if (probe_reset_edge == 0 && dut.u_copier.core_rst) probe_reset_edge = core_edge + 1;
    end

    // PAIR CASES
    int case_pairs;
    int case_refusals [REFUSALS];
    int case_far [3];

    int case_flips;
    int case_flips_in_pairs;

    task automatic pair_case_start();
        case_pairs = pair_total;
        case_refusals = refusal_total;
        case_far = far_pairs_after_stall;
        case_flips = flips;
        case_flips_in_pairs = flips_in_pairs;
    endtask

    // An injection armed while pairs run flips one residue bit, in a paired launch.
    task automatic flip_check(input int index);
        if (flips - case_flips != 1)
            fail($sformatf("extent %0d: %0d residue flips, expected 1", index, flips - case_flips));
        if (flips_in_pairs - case_flips_in_pairs != 1)
            fail($sformatf("extent %0d: the residue flip %02x came outside a paired launch", index, extent_inject(index)));
    endtask

    task automatic pair_case_check(input int first, input int last);
        int    code;
        int    pairs;
        int    refused [REFUSALS];
        string counts;
        code = 0;
        for (int index = first; index <= last; index++) code |= extent_pair_check(index);
        pairs = pair_total - case_pairs;
        counts = "";
        for (int cause = 1; cause < REFUSALS; cause++) begin
            refused[cause] = refusal_total[cause] - case_refusals[cause];
            counts = {counts, $sformatf(" %s %0d", refusal_labels[cause], refused[cause])};
        end
        $display("pairs in extents %0d to %0d: %0d paired launches; refused:%s", first, last, pairs, counts);
        if ((code & PAIR_NEEDED) != 0 && pairs == 0)
            fail($sformatf("extents %0d to %0d: no paired launch", first, last));
        if ((code & PAIR_NONE) != 0 && pairs != 0)
            fail($sformatf("extents %0d to %0d: %0d paired launches where no pair may join", first, last, pairs));
        for (int index = first; index <= last; index++) begin
            code = extent_pair_check(index) >> 4;
            if (code != 0 && refused[code] == 0)
                fail($sformatf("extent %0d: no pair refused for cause %s", index, refusal_labels[code]));
            if ((extent_pair_check(index) & PAIR_AFTER_STALL) != 0) begin
                for (int field = 0; field < 3; field++) begin
                    $display("extent %0d: %0d first launches after an output stall paired B at offset %0d", index,
                             far_pairs_after_stall[field] - case_far[field], 65535 - field);
                    if (far_pairs_after_stall[field] == case_far[field])
                        fail($sformatf("extent %0d: no first launch after an output stall paired B at offset %0d from write position 1 mod 4",
                                       index, 65535 - field));
                end
            end
        end
    endtask

    always @(run_closing) begin
        $display("FIGURE pair_launches %0d", pair_total);
        for (int cause = 1; cause < REFUSALS; cause++)
            $display("FIGURE pair_refused_%s %0d", refusal_labels[cause], refusal_total[cause]);
    end
`endif

    // MAIN
    initial begin : main
        int count;
        if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
        if (!$value$plusargs("in_gap=%d", input_gap_percent)) input_gap_percent = 0;
        if (!$value$plusargs("out_stall=%d", output_stall_percent)) output_stall_percent = 0;
        if (!$value$plusargs("out_stall_period=%d", output_stall_period)) output_stall_period = 0;
        if (!$value$plusargs("out_stall_length=%d", output_stall_length)) output_stall_length = 0;
        if (!$value$plusargs("timeout=%d", timeout_cycles)) timeout_cycles = 400000;
        if (!$value$plusargs("seed=%d", random_state)) random_state = 1;
        trace = $test$plusargs("trace");
        random_state = random_state * 32'h9E37_79B9 + 32'h1234_5678;
        for (int index = 0; index < EXTENTS; index++) begin
            extent_table[index] = '0;
            armed_by_case[index] = 1'b0;
            armed_in_pause[index] = 1'b0;
        end
        if (!$value$plusargs("cases=%s", case_folder)) case_folder = "tests/cases";
        $readmemh({case_folder, "/", test_name, "_ext.hex"}, extent_table);
        $readmemh({case_folder, "/", test_name, "_in.hex"}, input_lines);
        $readmemh({case_folder, "/", test_name, "_out.hex"}, output_lines);
        extent_count = 0;
        while (extent_count < EXTENTS && extent_table[extent_count][31:0] != 0) extent_count++;
        if (extent_count == 0) fail({"no extents read for test ", test_name});
        $display("test %s: %0d extents, period %0.3f ns, input gaps %0d%%, output stalls %0d%%", test_name,
                 extent_count, period_ns, input_gap_percent, output_stall_percent);
        if (output_stall_period > 0)
            $display("output stall pattern: m_axis_tready low in %0d of every %0d cycles", output_stall_length,
                     output_stall_period);

        rst_core_n = 1'b0;
        rst_lite_n = 1'b0;
        scan_en = 1'b0;
        scan_in = '0;
        m_axis_tready = 1'b0;
        s_axil_awaddr = '0;
        s_axil_awvalid = 1'b0;
        s_axil_wdata = '0;
        s_axil_wstrb = '0;
        s_axil_wvalid = 1'b0;
        s_axil_bready = 1'b0;
        s_axil_araddr = '0;
        s_axil_arvalid = 1'b0;
        s_axil_rready = 1'b0;
        sb_open_extent = -1;
        repeat (8) @(posedge clk_lite);
        after_edge();
        rst_core_n = 1'b1;
        rst_lite_n = 1'b1;
        repeat (8) @(posedge clk_lite);
        outputs_live = 1'b1;
        last_progress_edge = core_edge;

        if (!$value$plusargs("kind=%s", test_kind)) test_kind = test_name;
        case (test_kind)
            "workload": test_workload();
            "short": test_short();
            "boundary": test_boundary();
            "random", "backpressure", "literal", "wrap": test_all_extents();
            "format": test_format();
            "inject": test_inject();
            "inject_pairs", "inject_slot_b", "inject_short_extent", "inject_capture": test_inject_part();
            "reset_core": test_reset_core();
            "reset_lite": begin
                test_reset_lite();
                test_lite_reset_blocked_input();
                test_overlapping_resets();
            end
            "regs": test_regs();
            default: fail({"unknown test ", test_kind});
        endcase

        wait_output_quiet(100);
        if (sb_queue.size() != 0 || sb_open_extent >= 0 || sb_close_pending)
            fail($sformatf("%0d output packets missing at the end", sb_queue.size()));
        count = 0;
        for (int index = 0; index < extent_count; index++) count += sb_pass[index];
        $display("%0d output packets, %0d beats, %0d close beats, %0d replay requests", count, sb_beats_total,
                 sb_close_beats, replay_handshakes);

        // monitors bound into the bench make their closing checks here
        -> run_closing;
        @(posedge clk_core);
        run_done = 1'b1;
        $display("FIGURE cycles %0d", core_edge);
        if (errors == 0) $display("BENCH PASS");
        $finish;
    end

endmodule
