`timescale 1ns/1ps

module dcmp_reset4_tb;

    localparam real CORE_HALF_NS = 0.625;
    localparam int  HOLD_CYCLES = 16;
    localparam int  SETTLE_CYCLES = 8;
    localparam int  CHECK_CYCLES = 64;
    localparam int  OUTPUTS = 14;
    localparam int  PHASES = 3;

    // REGISTER ADDRESSES
    localparam logic [11:0] ADDRESS_CTRL = 12'h008;
    localparam logic [11:0] ADDRESS_IRQ_ENABLE = 12'h014;
    localparam logic [11:0] ADDRESS_DESC_CLEN = 12'h020;
    localparam logic [11:0] ADDRESS_DESC_DLEN = 12'h024;
    localparam logic [11:0] ADDRESS_DESC_PUSH = 12'h028;
    localparam logic [11:0] ADDRESS_COMP_POP = 12'h030;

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
    wire          s_axis_tready;
    wire          s_axis_replay_req;
    wire  [7:0]   s_axis_replay_tag;
    logic         s_axis_replay_ack;
    wire  [255:0] m_axis_tdata;
    wire  [31:0]  m_axis_tkeep;
    wire          m_axis_tlast;
    wire          m_axis_tvalid;
    wire  [8:0]   m_axis_tuser;
    logic         m_axis_tready;
    logic [11:0]  s_axil_awaddr;
    logic         s_axil_awvalid;
    wire          s_axil_awready;
    logic [31:0]  s_axil_wdata;
    logic [3:0]   s_axil_wstrb;
    logic         s_axil_wvalid;
    wire          s_axil_wready;
    wire  [1:0]   s_axil_bresp;
    wire          s_axil_bvalid;
    logic         s_axil_bready;
    logic [11:0]  s_axil_araddr;
    logic         s_axil_arvalid;
    wire          s_axil_arready;
    wire  [31:0]  s_axil_rdata;
    wire  [1:0]   s_axil_rresp;
    wire          s_axil_rvalid;
    logic         s_axil_rready;
    wire          irq;
    logic         scan_en;
    logic [15:0]  scan_in;
    wire  [15:0]  scan_out;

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

    // CLOCKS
    // clk_lite rises with every other clk_core edge
    initial begin
        clk_core = 1'b0;
        clk_lite = 1'b0;
        forever begin
            #(CORE_HALF_NS);
            clk_core = 1'b1;
            clk_lite = ~clk_lite;
            #(CORE_HALF_NS);
            clk_core = 1'b0;
        end
    end

    // CONTROL OUTPUTS
    string output_name [OUTPUTS] = '{
        "s_axis_tready", "s_axis_replay_req", "s_axis_replay_tag", "m_axis_tvalid", "m_axis_tlast",
        "m_axis_tuser", "m_axis_tkeep", "s_axil_awready", "s_axil_wready", "s_axil_bvalid",
        "s_axil_arready", "s_axil_rvalid", "irq", "scan_out"
    };
    string phase_name [PHASES] = '{"both", "core_alone", "lite_alone"};

    function automatic logic [31:0] output_value(input int index);
        case (index)
            0: return {31'd0, s_axis_tready};
            1: return {31'd0, s_axis_replay_req};
            2: return {24'd0, s_axis_replay_tag};
            3: return {31'd0, m_axis_tvalid};
            4: return {31'd0, m_axis_tlast};
            5: return {23'd0, m_axis_tuser};
            6: return m_axis_tkeep;
            7: return {31'd0, s_axil_awready};
            8: return {31'd0, s_axil_wready};
            9: return {31'd0, s_axil_bvalid};
            10: return {31'd0, s_axil_arready};
            11: return {31'd0, s_axil_rvalid};
            12: return {31'd0, irq};
            default: return {16'd0, scan_out};
        endcase
    endfunction

    // CHECK STATE
    int          unknown_cycles [PHASES][OUTPUTS];
    real         first_unknown_ns [PHASES][OUTPUTS];
    logic [31:0] first_unknown_value [PHASES][OUTPUTS];
    int          passed;
    int          failed;

    // Every output is sampled once a core cycle, at the falling edge.
    task automatic check_window(input int phase);
        logic [31:0] value;
        for (int index = 0; index < OUTPUTS; index++) unknown_cycles[phase][index] = 0;
        repeat (CHECK_CYCLES) begin
            @(negedge clk_core);
            for (int index = 0; index < OUTPUTS; index++) begin
                value = output_value(index);
                if ($isunknown(value)) begin
                    if (unknown_cycles[phase][index] == 0) begin
                        first_unknown_ns[phase][index] = $realtime;
                        first_unknown_value[phase][index] = value;
                    end
                    unknown_cycles[phase][index]++;
                end
            end
        end
        for (int index = 0; index < OUTPUTS; index++) begin
            if (unknown_cycles[phase][index] == 0) begin
                passed++;
                $display("reset4 check %s %s PASS", phase_name[phase], output_name[index]);
            end else begin
                failed++;
                $display("reset4 check %s %s FAIL unknown in %0d of %0d cycles from %0.3f ns, value %b",
                         phase_name[phase], output_name[index], unknown_cycles[phase][index], CHECK_CYCLES,
                         first_unknown_ns[phase][index], first_unknown_value[phase][index]);
            end
        end
    endtask

    // DRIVERS
    // Inputs change at a falling core edge; lite inputs just before a rising lite edge.
    task automatic lite_cycle();
        do @(negedge clk_core); while (clk_lite !== 1'b0);
    endtask

    task automatic lite_write(input logic [11:0] address, input logic [31:0] data);
        int waited;
        lite_cycle();
        s_axil_awaddr = address;
        s_axil_wdata = data;
        s_axil_wstrb = 4'hF;
        s_axil_awvalid = 1'b1;
        s_axil_wvalid = 1'b1;
        s_axil_bready = 1'b1;
        waited = 0;
        while (s_axil_awready !== 1'b1 && waited < 64) begin
            lite_cycle();
            waited++;
        end
        lite_cycle();
        s_axil_awvalid = 1'b0;
        s_axil_wvalid = 1'b0;
        while (s_axil_bvalid !== 1'b1 && waited < 128) begin
            lite_cycle();
            waited++;
        end
        lite_cycle();
        s_axil_bready = 1'b0;
        if (waited >= 64) $display("reset4 info write to %03x not answered", address);
    endtask

    task automatic lite_read(input logic [11:0] address, output logic [31:0] data);
        int waited;
        lite_cycle();
        s_axil_araddr = address;
        s_axil_arvalid = 1'b1;
        s_axil_rready = 1'b1;
        waited = 0;
        while (s_axil_arready !== 1'b1 && waited < 64) begin
            lite_cycle();
            waited++;
        end
        lite_cycle();
        s_axil_arvalid = 1'b0;
        while (s_axil_rvalid !== 1'b1 && waited < 128) begin
            lite_cycle();
            waited++;
        end
        data = s_axil_rdata;
        lite_cycle();
        s_axil_rready = 1'b0;
        if (waited >= 64) $display("reset4 info read of %03x not answered", address);
    endtask

    task automatic send_beat(input logic [255:0] data, input logic [31:0] keep, input bit last,
                             input logic [7:0] tag);
        int waited;
        @(negedge clk_core);
        s_axis_tdata = data;
        s_axis_tkeep = keep;
        s_axis_tlast = last;
        s_axis_tuser = {1'b0, tag};
        s_axis_tvalid = 1'b1;
        waited = 0;
        while (s_axis_tready !== 1'b1 && waited < 256) begin
            @(negedge clk_core);
            waited++;
        end
        @(negedge clk_core);
        s_axis_tvalid = 1'b0;
        if (waited >= 256) $display("reset4 info beat of tag %0d not taken", tag);
    endtask

    // RUNNING STATE
    // One literal-only extent runs through, a second one is left open at its first beat.
    int output_beats;
    bit in_traffic;
    bit traffic_unknown [OUTPUTS];

    always @(posedge clk_core) begin
        if (m_axis_tvalid === 1'b1 && m_axis_tready === 1'b1) output_beats++;
    end

    // unknown outputs while traffic runs are reported, not counted
    always @(negedge clk_core) begin
        if (in_traffic) begin
            for (int index = 0; index < OUTPUTS; index++) begin
                if ($isunknown(output_value(index))) traffic_unknown[index] = 1'b1;
            end
        end
    end

    task automatic run_traffic(input logic [7:0] tag);
        logic [31:0] value;
        int          beats_before;
        string       unknown_names;
        beats_before = output_beats;
        for (int index = 0; index < OUTPUTS; index++) traffic_unknown[index] = 1'b0;
        in_traffic = 1'b1;
        lite_write(ADDRESS_IRQ_ENABLE, 32'h7);
        lite_write(ADDRESS_CTRL, 32'h1);
        lite_write(ADDRESS_DESC_CLEN, 32'd6);
        lite_write(ADDRESS_DESC_DLEN, 32'd5);
        lite_write(ADDRESS_DESC_PUSH, {24'd0, tag});
        lite_write(ADDRESS_DESC_CLEN, 32'd64);
        lite_write(ADDRESS_DESC_DLEN, 32'd200);
        lite_write(ADDRESS_DESC_PUSH, {24'd0, tag + 8'd1});
        send_beat({208'd0, "olleh", 8'h50}, 32'h0000_003F, 1'b1, tag);
        repeat (100) @(negedge clk_core);
        lite_read(ADDRESS_COMP_POP, value);
        $display("reset4 info traffic tag %0d: %0d output beats, COMP_POP %08x", tag, output_beats - beats_before,
                 value);
        send_beat({32{8'h11}}, 32'hFFFF_FFFF, 1'b0, tag + 8'd1);
        repeat (20) @(negedge clk_core);
        in_traffic = 1'b0;
        unknown_names = "";
        for (int index = 0; index < OUTPUTS; index++) begin
            if (traffic_unknown[index]) unknown_names = {unknown_names, " ", output_name[index]};
        end
        if (unknown_names != "") $display("reset4 info unknown during traffic tag %0d:%s", tag, unknown_names);
    endtask

    // RESETS
    task automatic hold_resets(input bit core, input bit lite);
        @(negedge clk_core);
        if (core) rst_core_n = 1'b0;
        if (lite) rst_lite_n = 1'b0;
        repeat (HOLD_CYCLES) @(negedge clk_core);
        rst_core_n = 1'b1;
        rst_lite_n = 1'b1;
        repeat (SETTLE_CYCLES) @(negedge clk_core);
    endtask

    // WATCHDOG
    initial begin
        #(20000.0);
        $display("reset4 timeout at %0.3f ns", $realtime);
        $fatal(1, "reset4 bench ran out of time");
    end

    // SEQUENCE
    initial begin
        passed = 0;
        failed = 0;
        output_beats = 0;
        in_traffic = 1'b0;
        rst_core_n = 1'b0;
        rst_lite_n = 1'b0;
        scan_en = 1'b0;
        scan_in = '0;
        s_axis_tdata = '0;
        s_axis_tkeep = '0;
        s_axis_tlast = 1'b0;
        s_axis_tvalid = 1'b0;
        s_axis_tuser = '0;
        s_axis_replay_ack = 1'b0;
        m_axis_tready = 1'b1;
        s_axil_awaddr = '0;
        s_axil_awvalid = 1'b0;
        s_axil_wdata = '0;
        s_axil_wstrb = '0;
        s_axil_wvalid = 1'b0;
        s_axil_bready = 1'b0;
        s_axil_araddr = '0;
        s_axil_arvalid = 1'b0;
        s_axil_rready = 1'b0;

        $display("reset4 phase both: both resets from the unknown start");
        hold_resets(1'b1, 1'b1);
        check_window(0);

        run_traffic(8'd20);
        $display("reset4 phase core_alone: core reset from a running state");
        hold_resets(1'b1, 1'b0);
        check_window(1);

        run_traffic(8'd40);
        $display("reset4 phase lite_alone: lite reset from a running state");
        hold_resets(1'b0, 1'b1);
        check_window(2);

        $display("reset4 verdict %s", failed == 0 ? "PASS" : "FAIL");
        $display("reset4 %0d passed, %0d failed", passed, failed);
        if (failed != 0) $error("reset4: %0d control outputs unknown after reset", failed);
        $finish;
    end

endmodule
