`timescale 1ns/1ps

module dcmp_scan_tb;

    localparam int  CHAINS = 16;
    localparam int  MAX_LENGTH = 4096;
    localparam int  PATTERN_CYCLES = 256;
    localparam real SHIFT_HALF_NS = 5.0;

    // DUT PORTS
    logic         clk_core;
    logic         clk_lite;
    logic         scan_en;
    logic [15:0]  scan_in;
    wire  [15:0]  scan_out;
    wire          s_axis_tready;
    wire          s_axis_replay_req;
    wire  [7:0]   s_axis_replay_tag;
    wire  [255:0] m_axis_tdata;
    wire  [31:0]  m_axis_tkeep;
    wire          m_axis_tlast;
    wire          m_axis_tvalid;
    wire  [8:0]   m_axis_tuser;
    wire          s_axil_awready;
    wire          s_axil_wready;
    wire  [1:0]   s_axil_bresp;
    wire          s_axil_bvalid;
    wire          s_axil_arready;
    wire  [31:0]  s_axil_rdata;
    wire  [1:0]   s_axil_rresp;
    wire          s_axil_rvalid;
    wire          irq;

    dcmp dut (
        .clk_core          (clk_core),
        .clk_lite          (clk_lite),
        .rst_core_n        (1'b1),
        .rst_lite_n        (1'b1),
        .s_axis_tdata      (256'd0),
        .s_axis_tkeep      (32'd0),
        .s_axis_tlast      (1'b0),
        .s_axis_tvalid     (1'b0),
        .s_axis_tuser      (9'd0),
        .s_axis_tready     (s_axis_tready),
        .s_axis_replay_req (s_axis_replay_req),
        .s_axis_replay_tag (s_axis_replay_tag),
        .s_axis_replay_ack (1'b0),
        .m_axis_tdata      (m_axis_tdata),
        .m_axis_tkeep      (m_axis_tkeep),
        .m_axis_tlast      (m_axis_tlast),
        .m_axis_tvalid     (m_axis_tvalid),
        .m_axis_tuser      (m_axis_tuser),
        .m_axis_tready     (1'b0),
        .s_axil_awaddr     (12'd0),
        .s_axil_awvalid    (1'b0),
        .s_axil_awready    (s_axil_awready),
        .s_axil_wdata      (32'd0),
        .s_axil_wstrb      (4'd0),
        .s_axil_wvalid     (1'b0),
        .s_axil_wready     (s_axil_wready),
        .s_axil_bresp      (s_axil_bresp),
        .s_axil_bvalid     (s_axil_bvalid),
        .s_axil_bready     (1'b0),
        .s_axil_araddr     (12'd0),
        .s_axil_arvalid    (1'b0),
        .s_axil_arready    (s_axil_arready),
        .s_axil_rdata      (s_axil_rdata),
        .s_axil_rresp      (s_axil_rresp),
        .s_axil_rvalid     (s_axil_rvalid),
        .s_axil_rready     (1'b0),
        .irq               (irq),
        .scan_en           (scan_en),
        .scan_in           (scan_in),
        .scan_out          (scan_out)
    );

    // SHIFT CLOCKS
    // both clocks at the shift period, rising together
    initial begin
        clk_core = 1'b0;
        clk_lite = 1'b0;
        forever begin
            #(SHIFT_HALF_NS);
            clk_core = 1'b1;
            clk_lite = 1'b1;
            #(SHIFT_HALF_NS);
            clk_core = 1'b0;
            clk_lite = 1'b0;
        end
    end

    // PATTERN
    // 0011 repeated, a walking one, a walking zero, then 01 repeated; the phase and the
    // walking bit's place differ by chain, so a chain fed from another one fails
    function automatic logic pattern_bit(input int chain, input int cycle);
        if (cycle < 0 || cycle >= PATTERN_CYCLES) return 1'b0;
        if (cycle < 64) return (cycle + chain) % 4 >= 2;
        if (cycle < 128) return cycle == 66 + 3 * chain;
        if (cycle < 192) return cycle != 130 + 3 * chain;
        return (cycle + chain) % 2;
    endfunction

    // CHAIN TABLE
    // one word a chain: bit 16 the inversion, bits 15:0 the length
    logic [31:0] chain_word [CHAINS];
    int          chain_length [CHAINS];
    logic        chain_inversion [CHAINS];
    int          longest;

    // SAMPLES
    logic        sample [CHAINS][MAX_LENGTH + PATTERN_CYCLES];

    function automatic int mismatches(input int chain, input int length, input logic inversion,
                                      output int first_cycle);
        int count;
        count = 0;
        first_cycle = -1;
        for (int cycle = 0; cycle < PATTERN_CYCLES; cycle++) begin
            if (sample[chain][cycle + length - 1] !== (pattern_bit(chain, cycle) ^ inversion)) begin
                if (count == 0) first_cycle = cycle;
                count++;
            end
        end
        return count;
    endfunction

    // WATCHDOG
    initial begin
        #((MAX_LENGTH + PATTERN_CYCLES + 64) * 2.0 * SHIFT_HALF_NS);
        $display("scan timeout at %0.1f ns", $realtime);
        $fatal(1, "scan bench ran out of time");
    end

    initial begin
        string path;
        int    cycles;
        int    passed;
        int    failed;
        int    count;
        int    first_cycle;
        int    found_length;
        logic  found_inversion;
        int    unused;

        scan_en = 1'b1;
        scan_in = '0;
        passed = 0;
        failed = 0;
        for (int chain = 0; chain < CHAINS; chain++) chain_word[chain] = 32'd0;
        if (!$value$plusargs("chains=%s", path)) $fatal(1, "scan: no +chains=FILE");
        $readmemh(path, chain_word);
        longest = 0;
        for (int chain = 0; chain < CHAINS; chain++) begin
            chain_length[chain] = int'(chain_word[chain][15:0]);
            chain_inversion[chain] = chain_word[chain][16];
            if (chain_length[chain] < 1 || chain_length[chain] > MAX_LENGTH || $isunknown(chain_word[chain]))
                $fatal(1, "scan: chain %0d has no valid length in %s", chain, path);
            if (chain_length[chain] > longest) longest = chain_length[chain];
        end
        cycles = longest + PATTERN_CYCLES;
        $display("scan shift: %0d chains, longest %0d, %0d shift cycles at %0.1f ns", CHAINS, longest, cycles,
                 2.0 * SHIFT_HALF_NS);

        // Bit c enters at rising edge c and is sampled at the falling edge after it.
        for (int cycle = 0; cycle < cycles; cycle++) begin
            for (int chain = 0; chain < CHAINS; chain++) scan_in[chain] = pattern_bit(chain, cycle);
            @(negedge clk_core);
            for (int chain = 0; chain < CHAINS; chain++) sample[chain][cycle] = scan_out[chain];
        end

        for (int chain = 0; chain < CHAINS; chain++) begin
            count = mismatches(chain, chain_length[chain], chain_inversion[chain], first_cycle);
            if (count == 0) begin
                passed++;
                $display("scan chain %0d PASS length %0d inversion %0d", chain, chain_length[chain],
                         chain_inversion[chain]);
            end else begin
                failed++;
                found_length = 0;
                found_inversion = 1'b0;
                for (int length = 1; length <= longest && found_length == 0; length++) begin
                    for (int inversion = 0; inversion < 2; inversion++) begin
                        if (found_length == 0 && mismatches(chain, length, inversion[0], unused) == 0) begin
                            found_length = length;
                            found_inversion = inversion[0];
                        end
                    end
                end
                $display("scan chain %0d FAIL length %0d inversion %0d: %0d of %0d bits wrong, first pattern bit %0d, %s",
                         chain, chain_length[chain], chain_inversion[chain], count, PATTERN_CYCLES, first_cycle,
                         found_length == 0 ? "the pattern fits no length" :
                         $sformatf("the pattern fits length %0d inversion %0d", found_length, found_inversion));
            end
        end

        $display("scan verdict %s", failed == 0 ? "PASS" : "FAIL");
        $display("scan %0d passed, %0d failed", passed, failed);
        if (failed != 0) $error("scan: %0d chains failed", failed);
        $finish;
    end

endmodule
