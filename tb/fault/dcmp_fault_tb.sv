`timescale 1ns/1ps

module dcmp_fault_tb;

    `include "job.svh"

    localparam int CYCLE_LIMIT = 30000;
    localparam int SETTLE_CYCLES = 300;
    localparam int IDLE_LIMIT = 3000;

    // REGISTER ADDRESSES
    localparam logic [11:0] ADDRESS_CTRL = 12'h008;
    localparam logic [11:0] ADDRESS_DESC_CLEN = 12'h020;
    localparam logic [11:0] ADDRESS_DESC_DLEN = 12'h024;
    localparam logic [11:0] ADDRESS_DESC_PUSH = 12'h028;
    localparam logic [11:0] ADDRESS_COMP_POP = 12'h030;
    localparam logic [11:0] ADDRESS_ERR_CAPTURE = 12'h044;
    localparam logic [11:0] ADDRESS_DROP_COUNT = 12'h048;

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
        .scan_en           (1'b0),
        .scan_in           (16'd0),
        .scan_out          (scan_out)
    );

    // SITE
    int site;
    int parity_row = PARITY_ROW;
    bit trace;

    `include "sites.svh"

    // JOB
    // A site runs one job, its extents first to last; the first is the target of the flip.
    // With +clean and +job=N nothing is flipped, and job N must decode without a replay.
    int job;
    int target;
    int last;
    bit clean;
    int replays;

    // JOB DATA
    logic [288:0] input_lines [INPUT_LINES];
    logic [255:0] output_lines [OUTPUT_LINES];

    // RUN STATE
    int unsigned cycle;
    bit          started;
    bit          flip_done;
    bit          flip_missed;
    int unsigned flip_cycle;
    int unsigned last_activity;
    bit          finished;

    // REPLAY STATE
    int          handshakes;
    int          request_rises;
    logic [7:0]  handshake_tag;
    bit          rewind_pending;
    logic [7:0]  rewind_tag;
    bit          request_before;

    // OUTPUT PACKETS
    typedef struct {
        logic [255:0] data [$];
        logic [31:0]  keep [$];
        logic [8:0]   user [$];
    } packet_t;

    packet_t     packets [$];
    packet_t     open_packet;

    function automatic void finish_with(input string verdict);
        if (finished) return;
        finished = 1;
        $display("FAULT %s", verdict);
        $finish;
    endfunction

    // CLOCKS
    // clk_lite rises with every other clk_core edge, in the same time step
    initial begin
        clk_core = 1'b0;
        clk_lite = 1'b0;
        forever begin
            #0.625;
            clk_core = 1'b1;
            clk_lite = !clk_lite;
            #0.625;
            clk_core = 1'b0;
        end
    end

    always @(posedge clk_core) begin
        cycle <= cycle + 1;
    end

    // WATCHDOG
    always @(posedge clk_core) begin
        if (cycle > CYCLE_LIMIT) begin
            finish_with($sformatf("FAIL watchdog after %0d cycles: flip %s, %0d replay handshakes, %0d output packets",
                                  cycle, flip_done ? $sformatf("at cycle %0d", flip_cycle) : "not made",
                                  handshakes, packets.size()));
        end
    end

    // PORT TIMING
    // Inputs are driven and outputs sampled at a falling edge of clk_core, where the outputs
    // hold the values that the next rising edge sees.
    task automatic core_slot();
        @(negedge clk_core);
    endtask

    // the falling edge before a rising edge of clk_lite
    task automatic lite_slot();
        do @(negedge clk_core); while (clk_lite);
    endtask

    // AXI4-LITE MASTER
    task automatic lite_write(input logic [11:0] address, input logic [31:0] data, output logic [1:0] response);
        bit taken;
        lite_slot();
        s_axil_awaddr = address;
        s_axil_awvalid = 1'b1;
        s_axil_wdata = data;
        s_axil_wstrb = 4'hF;
        s_axil_wvalid = 1'b1;
        do begin
            taken = s_axil_awready && s_axil_wready;
            lite_slot();
        end while (!taken);
        s_axil_awvalid = 1'b0;
        s_axil_wvalid = 1'b0;
        s_axil_bready = 1'b1;
        do begin
            taken = s_axil_bvalid;
            response = s_axil_bresp;
            lite_slot();
        end while (!taken);
        s_axil_bready = 1'b0;
    endtask

    task automatic lite_read(input logic [11:0] address, output logic [31:0] data, output logic [1:0] response);
        bit taken;
        lite_slot();
        s_axil_araddr = address;
        s_axil_arvalid = 1'b1;
        do begin
            taken = s_axil_arready;
            lite_slot();
        end while (!taken);
        s_axil_arvalid = 1'b0;
        s_axil_rready = 1'b1;
        do begin
            taken = s_axil_rvalid;
            data = s_axil_rdata;
            response = s_axil_rresp;
            lite_slot();
        end while (!taken);
        s_axil_rready = 1'b0;
    endtask

    task automatic write_checked(input logic [11:0] address, input logic [31:0] data);
        logic [1:0] response;
        lite_write(address, data, response);
        if (response != 2'b00) finish_with($sformatf("FAIL write of 0x%08x to 0x%03x answered %0d", data, address, response));
    endtask

    // REPLAY HANDSHAKE
    // The acknowledge answers a request seen at a falling edge, so the request is taken at the
    // next rising edge; it then drops for a cycle.
    always @(negedge clk_core) begin
        if (!started) begin
            s_axis_replay_ack = 1'b0;
            request_before = 1'b0;
        end else begin
            if (s_axis_replay_req && !request_before) request_rises++;
            request_before = s_axis_replay_req;
            s_axis_replay_ack = s_axis_replay_req && !s_axis_replay_ack;
            if (s_axis_replay_req && s_axis_replay_ack) begin
                handshakes++;
                handshake_tag = s_axis_replay_tag;
                rewind_pending = 1'b1;
                rewind_tag = s_axis_replay_tag;
                if (trace) $display("cycle %0d replay request taken, tag 0x%02x", cycle, s_axis_replay_tag);
            end
        end
    end

    // UPSTREAM
    task automatic present_beat(input int line, input bit replay, input int extent, input bit force_last);
        logic [288:0] word = input_lines[line];
        bit           taken;
        s_axis_tdata = word[255:0];
        s_axis_tkeep = word[287:256];
        s_axis_tlast = word[288] || force_last;
        s_axis_tuser = {replay, 8'(EXTENT_TAG[extent])};
        s_axis_tvalid = 1'b1;
        do begin
            taken = s_axis_tready;
            core_slot();
        end while (!taken);
        s_axis_tvalid = 1'b0;
        if (trace) begin
            $display("cycle %0d in  tag 0x%02x replay %0d last %0d keep 0x%08x", cycle, s_axis_tuser[7:0], s_axis_tuser[8],
                     s_axis_tlast, s_axis_tkeep);
        end
    endtask

    // Sends the extents in order. After a taken replay request the packet in progress is ended
    // with tlast, the failed extent is resent with the replay bit and the later ones follow.
    initial begin
        int  position;
        int  beat;
        bit  replay_bit [EXTENTS];
        s_axis_tvalid = 1'b0;
        s_axis_tdata = '0;
        s_axis_tkeep = '0;
        s_axis_tlast = 1'b0;
        s_axis_tuser = '0;
        wait (started);
        core_slot();
        for (int index = 0; index < EXTENTS; index++) replay_bit[index] = 1'b0;
        position = target;
        forever begin
            if (position <= last) begin
                while (position != target && !flip_done) core_slot();
                for (beat = 0; beat < EXTENT_INPUT_BEATS[position]; beat++) begin
                    if (rewind_pending && beat != 0) begin
                        present_beat(EXTENT_INPUT_FIRST[position] + beat, replay_bit[position], position, 1'b1);
                    end
                    if (rewind_pending) break;
                    present_beat(EXTENT_INPUT_FIRST[position] + beat, replay_bit[position], position, 1'b0);
                end
                position++;
            end else begin
                core_slot();
            end
            if (rewind_pending) begin
                rewind_pending = 1'b0;
                position = -1;
                for (int index = target; index <= last; index++) begin
                    replay_bit[index] = 1'b0;
                    if (EXTENT_TAG[index] == int'(rewind_tag) && position < 0) position = index;
                end
                if (position < 0) finish_with($sformatf("FAIL replay requested for tag 0x%02x, not sent", rewind_tag));
                replay_bit[position] = 1'b1;
            end
        end
    end

    // DOWNSTREAM
    assign m_axis_tready = 1'b1;

    always @(negedge clk_core) begin
        if ((m_axis_tvalid && m_axis_tready) || (s_axis_tvalid && s_axis_tready) || s_axis_replay_req) last_activity = cycle;
        if (m_axis_tvalid && m_axis_tready) begin
            if (trace) begin
                $display("cycle %0d out tag 0x%02x poison %0d last %0d keep 0x%08x", cycle, m_axis_tuser[7:0], m_axis_tuser[8],
                         m_axis_tlast, m_axis_tkeep);
            end
            open_packet.data.push_back(m_axis_tdata);
            open_packet.keep.push_back(m_axis_tkeep);
            open_packet.user.push_back(m_axis_tuser);
            if (m_axis_tlast) begin
                packets.push_back(open_packet);
                open_packet.data.delete();
                open_packet.keep.delete();
                open_packet.user.delete();
            end
        end
    end

    // FLIP
    // A register flips at the falling edge after it first holds a live value; a parity lane
    // flips in the stored word just before the first far match read of it.
    initial begin
        bit written = 1'b0;
        wait (started);
        while (!clean) begin
            @(negedge clk_core);
            if (packets.size() > 0) begin
                flip_missed = 1'b1;
                break;
            end
            if (site_written(site)) written = 1'b1;
            if (site_live(site) && (written || !site_is_parity(site))) begin
                flip_site(site);
                flip_cycle = cycle;
                if (trace) $display("cycle %0d flip", cycle);
                break;
            end
        end
        flip_done = 1'b1;
    end

    // CHECKS
    function automatic string check_packet(input int number, input int extent, input bit poisoned_pass);
        int          beats = (EXTENT_DLEN[extent] + 31) / 32;
        bit          poison_seen = 1'b0;
        string       pass_name;
        string       where;
        if (poisoned_pass) pass_name = "failed";
        else pass_name = "clean";
        where = $sformatf("packet %0d (%s pass of tag 0x%02x)", number, pass_name, EXTENT_TAG[extent]);
        if (packets[number].data.size() != beats) begin
            return $sformatf("%s has %0d beats, expected %0d", where, packets[number].data.size(), beats);
        end
        for (int beat = 0; beat < beats; beat++) begin
            int          bytes = (beat == beats - 1) ? EXTENT_DLEN[extent] - 32 * beat : 32;
            logic [31:0] keep = (bytes == 32) ? 32'hFFFF_FFFF : (32'd1 << bytes) - 32'd1;
            logic [255:0] mask = '0;
            logic [255:0] expected = output_lines[EXTENT_OUTPUT_FIRST[extent] + beat];
            logic [8:0]  user = packets[number].user[beat];
            logic [255:0] data = packets[number].data[beat];
            for (int index = 0; index < bytes; index++) mask[8 * index +: 8] = 8'hFF;
            if (user[7:0] != 8'(EXTENT_TAG[extent])) return $sformatf("%s beat %0d has tag 0x%02x", where, beat, user[7:0]);
            if (packets[number].keep[beat] != keep) return $sformatf("%s beat %0d has tkeep 0x%08x", where, beat, packets[number].keep[beat]);
            if (user[8]) begin
                if (!poisoned_pass) return $sformatf("%s beat %0d is poisoned", where, beat);
                if (data != '0) return $sformatf("%s beat %0d is poisoned with nonzero data", where, beat);
                poison_seen = 1'b1;
            end else begin
                if (poison_seen) return $sformatf("%s beat %0d is clean after a poisoned beat", where, beat);
                if ((data & mask) != (expected & mask)) begin
                    return $sformatf("%s beat %0d data differs without poison", where, beat);
                end
            end
        end
        if (poisoned_pass && !poison_seen) return $sformatf("%s has no poisoned beat (fault undetected)", where);
        return "";
    endfunction

    task automatic pop_completion(output logic [31:0] word);
        logic [1:0] response;
        word = '0;
        for (int attempt = 0; attempt < 50; attempt++) begin
            lite_read(ADDRESS_COMP_POP, word, response);
            if (word[31]) return;
            repeat (8) @(posedge clk_lite);
        end
    endtask

    function automatic string completion_text(input logic [31:0] word);
        return $sformatf("0x%08x (valid %0d tag 0x%02x status %0d replayed %0d)", word, word[31], word[7:0], word[10:8], word[11]);
    endfunction

    // MAIN
    initial begin
        logic [31:0] word;
        logic [31:0] capture;
        logic [31:0] dropped;
        logic [1:0]  response;
        string       problem;

        cycle = 0;
        started = 1'b0;
        flip_done = 1'b0;
        flip_missed = 1'b0;
        finished = 1'b0;
        handshakes = 0;
        request_rises = 0;
        rewind_pending = 1'b0;
        rst_core_n = 1'b0;
        rst_lite_n = 1'b0;
        s_axil_awaddr = '0;
        s_axil_awvalid = 1'b0;
        s_axil_wdata = '0;
        s_axil_wstrb = '0;
        s_axil_wvalid = 1'b0;
        s_axil_bready = 1'b0;
        s_axil_araddr = '0;
        s_axil_arvalid = 1'b0;
        s_axil_rready = 1'b0;

        trace = $test$plusargs("trace");
        clean = $test$plusargs("clean");
        if (clean) begin
            site = -1;
            if (!$value$plusargs("job=%d", job)) finish_with("FAIL +clean without +job");
            if (job < 0 || job >= JOBS) finish_with($sformatf("FAIL job %0d outside 0..%0d", job, JOBS - 1));
            $display("job %0d without a flip", job);
        end else begin
            if (!$value$plusargs("site=%d", site)) finish_with("FAIL no +site given");
            if (site < 0 || site >= SITE_COUNT) finish_with($sformatf("FAIL site %0d outside 0..%0d", site, SITE_COUNT - 1));
            job = site_job(site);
            $display("site %0d: %s", site, site_name(site));
        end
        target = JOB_FIRST[job];
        last = target + JOB_EXTENTS[job] - 1;
        replays = clean ? 0 : 1;
        $readmemh("job_input.hex", input_lines);
        $readmemh("job_output.hex", output_lines);

        // RESET
        repeat (16) core_slot();
        rst_core_n = 1'b1;
        rst_lite_n = 1'b1;
        repeat (16) core_slot();

        // DESCRIPTORS
        for (int extent = target; extent <= last; extent++) begin
            write_checked(ADDRESS_DESC_CLEN, 32'(EXTENT_CLEN[extent]));
            write_checked(ADDRESS_DESC_DLEN, 32'(EXTENT_DLEN[extent]));
            write_checked(ADDRESS_DESC_PUSH, 32'(EXTENT_TAG[extent]));
        end
        write_checked(ADDRESS_CTRL, 32'd1);
        started = 1'b1;
        if (trace) $display("cycle %0d started", cycle);

        // RUN
        last_activity = cycle;
        while (packets.size() < last - target + 1 + replays && !flip_missed && cycle - last_activity < IDLE_LIMIT) @(posedge clk_core);
        if (flip_missed) finish_with("FAIL the register held no live value during the target extent");
        repeat (SETTLE_CYCLES) @(posedge clk_core);

        // VERDICT
        if (request_rises != replays || handshakes != replays) begin
            string seen = "";
            for (int number = 0; number < packets.size(); number++) begin
                int poisoned;
                poisoned = 0;
                foreach (packets[number].user[beat]) poisoned += packets[number].user[beat][8];
                seen = {seen, $sformatf(" tag 0x%02x with %0d of %0d beats poisoned;", packets[number].user[0][7:0], poisoned,
                                        packets[number].user.size())};
            end
            if (open_packet.data.size() > 0) begin
                int poisoned;
                poisoned = 0;
                foreach (open_packet.user[beat]) poisoned += open_packet.user[beat][8];
                seen = {seen, $sformatf(" open packet of tag 0x%02x with %0d of %0d beats poisoned;", open_packet.user[0][7:0],
                                        poisoned, open_packet.user.size())};
            end
            for (int extent = target; extent <= last + 1; extent++) begin
                lite_read(ADDRESS_COMP_POP, word, response);
                if (word[31]) seen = {seen, " completion ", completion_text(word), ";"};
            end
            seen = {seen, $sformatf(" last transfer at cycle %0d", last_activity)};
            finish_with($sformatf("FAIL flip at cycle %0d, %0d replay requests and %0d handshakes, expected %0d; %0d packets out:%s",
                                  flip_cycle, request_rises, handshakes, replays, packets.size(), seen));
        end
        if (!clean && handshake_tag != 8'(EXTENT_TAG[target])) begin
            finish_with($sformatf("FAIL replay requested for tag 0x%02x, expected 0x%02x", handshake_tag, EXTENT_TAG[target]));
        end
        if (packets.size() != last - target + 1 + replays) begin
            finish_with($sformatf("FAIL %0d output packets, expected %0d", packets.size(), last - target + 1 + replays));
        end
        problem = "";
        if (!clean) problem = check_packet(0, target, 1'b1);
        for (int extent = target; extent <= last && problem == ""; extent++) problem = check_packet(extent - target + replays, extent, 1'b0);
        if (problem != "") finish_with({"FAIL ", problem});

        for (int extent = target; extent <= last; extent++) begin
            logic [31:0] expected;
            expected = {1'b1, 19'd0, extent == target && !clean, 3'd0, 8'(EXTENT_TAG[extent])};
            pop_completion(word);
            if (word[31:0] != expected) begin
                finish_with($sformatf("FAIL completion %0d is %s, expected %s", extent - target, completion_text(word),
                                      completion_text(expected)));
            end
        end
        lite_read(ADDRESS_COMP_POP, word, response);
        if (word[31]) finish_with($sformatf("FAIL extra completion %s", completion_text(word)));

        lite_read(ADDRESS_ERR_CAPTURE, capture, response);
        lite_read(ADDRESS_DROP_COUNT, dropped, response);
        if (clean && capture[15:8] != 0) finish_with($sformatf("FAIL %0d mismatches without a flip", capture[15:8]));
        if (clean) finish_with($sformatf("PASS no flip, %0d beats dropped", dropped[15:0]));
        finish_with($sformatf("PASS flip at cycle %0d, error class %0d, %0d mismatches, %0d beats dropped",
                              flip_cycle, capture[4:0], capture[15:8], dropped[15:0]));
    end

endmodule
