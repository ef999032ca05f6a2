--- /dev/null
+++ b/tb/dcmp_old_word_probe.sv
@@ -0,0 +1,59 @@
+`timescale 1ns/1ps
+
+// Every old-word read of a history bank must return what was last written to the old word's row.
+// The probe keeps a copy of each bank from the writes at the macro's pins and compares the word
+// that the copier keeps beside the bank two edges after the read is issued. Bound by tb/run.sh
+// only, since it reads signals inside the design.
+module dcmp_old_word_probe;
+
+    int checked;
+    int unknown;
+    int dropped;
+
+    for (genvar bank = 0; bank < 8; bank++) begin : g_bank
+        logic [35:0] copy [0:2047];
+        logic [35:0] expected;
+        logic [10:0] row;
+        int          countdown;
+
+        // Sampled between edges, when the cycle's enables, address and data are settled
+        always @(negedge dcmp_tb.clk_core) begin
+            if (countdown > 0) begin
+                countdown--;
+                // A core reset between the read and its capture drops the word, and the copier with it
+                if (countdown == 1 && !dcmp_tb.dut.u_copier.u_history.bank_returned[bank]) begin
+                    countdown = 0;
+                    dropped++;
+                end else if (countdown == 0) begin
+                    if ($isunknown(expected)) begin
+                        unknown++;
+                    end else begin
+                        checked++;
+                        if (dcmp_tb.dut.u_copier.u_history.bank_data[bank] !== expected)
+                            dcmp_tb.fail($sformatf("old-word probe: bank %0d row %0d read %09x as its old word, last written %09x",
+                                                   bank, row, dcmp_tb.dut.u_copier.u_history.bank_data[bank], expected));
+                    end
+                end
+            end
+            if (dcmp_tb.dut.u_copier.u_history.bank_old[bank]) begin
+                row = dcmp_tb.dut.u_copier.u_history.old_row;
+                expected = copy[row];
+                countdown = 2;
+            end
+            if (dcmp_tb.dut.u_copier.u_history.g_bank[bank].u_history_bank.chip_enable
+                && dcmp_tb.dut.u_copier.u_history.g_bank[bank].u_history_bank.write_enable) begin
+                copy[dcmp_tb.dut.u_copier.u_history.g_bank[bank].u_history_bank.address]
+                    = dcmp_tb.dut.u_copier.u_history.g_bank[bank].u_history_bank.write_data[35:0];
+            end
+        end
+    end
+
+    final begin
+        $display("FIGURE old_word_reads_compared %0d", checked);
+        $display("FIGURE old_word_reads_unwritten %0d", unknown);
+        $display("FIGURE old_word_reads_dropped_by_reset %0d", dropped);
+    end
+
+endmodule
+
+bind dcmp_tb dcmp_old_word_probe old_word_probe ();
--- a/tb/dcmp_tb.sv
+++ b/tb/dcmp_tb.sv
@@ -566,6 +566,11 @@
         repeat (64) @(posedge clk_core);
     endtask
 
+    // The case arms these extents' injections itself, not the source
+    bit armed_by_case [EXTENTS];
+    // ERR_INJECT must still read the extent's injection in its input pause
+    bit armed_in_pause [EXTENTS];
+
     task automatic arm_injection(input int index);
         logic [31:0] value;
         read_register(ADDRESS_ERR_CAPTURE, value);
@@ -605,9 +610,10 @@
         int index;
         int line;
         logic [291:0] word;
+        logic [31:0] value;
         index = source_order[source_position];
         if (source_beat == 0 && source_position != source_replay_position && extent_inject_mode(index) != 0
-            && extent_inject_mode(index) != INJECT_RUNNING) begin
+            && extent_inject_mode(index) != INJECT_RUNNING && !armed_by_case[index]) begin
             wait_output_before(index);
             arm_injection(index);
         end
@@ -616,6 +622,12 @@
         word = input_lines[line];
         if (word[289]) repeat (PAUSE_CYCLES) @(posedge clk_core);
         else if (chance(input_gap_percent)) repeat (1 + random_next() % 4) @(posedge clk_core);
+        if (armed_in_pause[index] && word[289] && source_position != source_replay_position) begin
+            read_register(ADDRESS_ERR_INJECT, value);
+            if (value !== {24'h0, extent_inject(index)})
+                fail($sformatf("ERR_INJECT %08x in an input pause of extent %0d after a partial write, expected %08x",
+                               value, index, extent_inject(index)));
+        end
         present_beat(word[255:0], word[287:256], word[288], source_user(source_position));
         if (source_beat == 0 && source_position > source_started_position) source_started_position = source_position;
         source_beat++;
@@ -1143,7 +1155,7 @@
         return 1'b0;
     endfunction
 
-    task automatic check_injection_outcome(input int index, input int replays_before);
+    task automatic check_injection_outcome(input int index, input int replays_before, input int class_expected = -1);
         logic [31:0] value;
         if (replay_tags.size() != replays_before + 1)
             fail($sformatf("extent %0d: %0d replay requests, expected 1", index, replay_tags.size() - replays_before));
@@ -1158,6 +1170,9 @@
         if (!capture_class_allowed(extent_inject(index), value[4:0]))
             fail($sformatf("extent %0d: ERR_CAPTURE class %0d for injection %02x", index, value[4:0],
                            extent_inject(index)));
+        if (class_expected >= 0 && int'(value[4:0]) != class_expected)
+            fail($sformatf("extent %0d: ERR_CAPTURE class %0d for injection %02x, expected %0d", index, value[4:0],
+                           extent_inject(index), class_expected));
         read_register(ADDRESS_ERR_CAPTURE, value);
         if (value[15:0] !== 0) fail($sformatf("ERR_CAPTURE %08x not cleared by its read", value));
     endtask
@@ -1200,6 +1215,409 @@
             if (sb_pass[index] != 1) fail($sformatf("extent %0d decoded %0d times", index, sb_pass[index]));
         read_register(ADDRESS_STATUS, value);
         if (value[2] !== 1'b0) fail("REPLAY_PENDING still set at the end");
+
+        build_begin();
+        for (int bank = 0; bank < 8; bank++) inject_partial_write(bank);
+        for (int bank = 0; bank < 8; bank++) inject_held_word(bank);
+        inject_reset_after_flip(1'b0);
+        inject_reset_after_flip(1'b1);
+    endtask
+
+    // BENCH-BUILT EXTENTS
+    // The partial-write and reset cases need input pauses at chosen output bytes, so the bench
+    // encodes their extents itself and appends them to the case tables.
+    byte unsigned build_stream [$];
+    byte unsigned build_data [$];
+    int           build_sequences;
+    int           built_count;
+    int           input_used;
+    int           output_used;
+    logic [7:0]   built_tag;
+
+    function automatic logic [7:0] inject_code(input bit residue, input int site, input bit flip_bit);
+        return 8'(1 + 2 * int'(residue) + 4 * site + 128 * int'(flip_bit));
+    endfunction
+
+    function automatic void build_begin();
+        built_count = extent_count;
+        input_used = 0;
+        output_used = 0;
+        for (int index = 0; index < extent_count; index++) begin
+            if (extent_input_first(index) + extent_input_beats(index) > input_used)
+                input_used = extent_input_first(index) + extent_input_beats(index);
+            if (extent_output_first(index) >= 0
+                && extent_output_first(index) + beats_of(extent_dlen(index)) > output_used)
+                output_used = extent_output_first(index) + beats_of(extent_dlen(index));
+        end
+        built_tag = 8'hC0;
+    endfunction
+
+    function automatic void build_start();
+        build_stream.delete();
+        build_data.delete();
+        build_sequences = 0;
+    endfunction
+
+    function automatic void build_length(input int value);
+        while (value >= 255) begin
+            build_stream.push_back(8'd255);
+            value -= 255;
+        end
+        build_stream.push_back(8'(value));
+    endfunction
+
+    function automatic void build_literals(input int count);
+        byte unsigned value;
+        int position;
+        for (int index = 0; index < count; index++) begin
+            position = build_data.size();
+            value = 8'(position * 37 + build_sequences * 101 + 7) ^ 8'(position >> 8);
+            build_stream.push_back(value);
+            build_data.push_back(value);
+        end
+    endfunction
+
+    // One LZ4 sequence; a match length of 0 makes it the last one.
+    function automatic void build_sequence(input int literals, input int match_length, input int offset);
+        build_stream.push_back(8'(16 * (literals < 15 ? literals : 15)
+                                  + (match_length == 0 ? 0 : (match_length < 19 ? match_length - 4 : 15))));
+        if (literals >= 15) build_length(literals - 15);
+        build_literals(literals);
+        build_sequences++;
+        if (match_length == 0) return;
+        build_stream.push_back(8'(offset));
+        build_stream.push_back(8'(offset >> 8));
+        if (match_length >= 19) build_length(match_length - 19);
+        for (int count = 0; count < match_length; count++) build_data.push_back(build_data[build_data.size() - offset]);
+    endfunction
+
+    // Append the extent built so far to the case tables. Input beat pause_beat waits PAUSE_CYCLES
+    // (none for 0).
+    function automatic int build_finish(input int status, input int flags, input int mode, input logic [7:0] inject,
+                                        input bit case_arms, input int pause_beat);
+        int index;
+        int beats;
+        int dlen;
+        logic [291:0] line;
+        logic [255:0] data;
+        index = built_count;
+        built_count++;
+        if (index >= EXTENTS) fail("no room for a bench-built extent");
+        beats = (build_stream.size() + 31) / 32;
+        for (int beat = 0; beat < beats; beat++) begin
+            line = '0;
+            for (int lane = 0; lane < 32 && 32 * beat + lane < build_stream.size(); lane++) begin
+                line[8 * lane +: 8] = build_stream[32 * beat + lane];
+                line[256 + lane] = 1'b1;
+            end
+            line[288] = (beat == beats - 1);
+            line[289] = pause_beat > 0 && beat == pause_beat;
+            input_lines[input_used + beat] = line;
+        end
+        dlen = build_data.size();
+        for (int beat = 0; beat < beats_of(dlen); beat++) begin
+            data = '0;
+            for (int lane = 0; lane < 32 && 32 * beat + lane < dlen; lane++)
+                data[8 * lane +: 8] = build_data[32 * beat + lane];
+            output_lines[output_used + beat] = data;
+        end
+        built_tag++;
+        extent_table[index] = '0;
+        extent_table[index][31:0] = 32'(dlen);
+        extent_table[index][63:32] = 32'(build_stream.size());
+        extent_table[index][95:64] = 32'(input_used);
+        extent_table[index][127:96] = 32'(beats);
+        extent_table[index][159:128] = 32'(output_used);
+        extent_table[index][191:160] = 32'(dlen);
+        extent_table[index][199:192] = built_tag;
+        extent_table[index][207:200] = 8'(status);
+        extent_table[index][215:208] = 8'(flags + 4 * mode);
+        extent_table[index][223:216] = inject;
+        extent_table[index][255:224] = 32'(build_sequences);
+        armed_by_case[index] = case_arms;
+        armed_in_pause[index] = 1'b0;
+        input_used += beats;
+        output_used += beats_of(dlen);
+        return index;
+    endfunction
+
+    // TEST: INJECT, PARTIAL WRITES
+    // The extent's first sequence has a literal run with length bytes of 255, so that the input
+    // pauses once 2 bytes of the bank's first word have arrived. The run is over 1 KiB, so its
+    // literals are placed as they arrive, and the bank's next write is a partial write of that word.
+    // The word is completed later and read at an offset over 256.
+    function automatic int run_extension(input int bank);
+        return (bank == 7) ? 32 : 28 - 4 * bank;
+    endfunction
+
+    function automatic int build_partial_write(input int bank, input logic [7:0] inject);
+        int literals;
+        literals = 215 + 255 * run_extension(bank);
+        build_start();
+        build_sequence(literals, 8, literals - 4 * bank);
+        build_sequence(12, 0, 0);
+        return build_finish(0, FLAG_REPLAYED, INJECT_FIRST_PASS, inject, 1'b1, (bank == 7) ? 2 : 1);
+    endfunction
+
+    task automatic inject_partial_write(input int bank);
+        int index;
+        int earlier;
+        $display("phase: parity injection in bank %0d met first by a partial write, at cycle %0d", bank, core_edge);
+        index = build_partial_write(bank, inject_code(1'b0, 4 * bank + bank % 4, 1'b0));
+        armed_by_case[index] = 1'b0;
+        earlier = replay_tags.size();
+        run_extents(index, index);
+        check_injection_outcome(index, earlier, 8);
+    endtask
+
+    // One extent ends 2 bytes into the bank's first word, which is held as its last word; the next
+    // one pauses with 2 bytes in the bank's first word, written partially. ERR_INJECT must still
+    // read armed in that pause, and the word written whole takes the injection.
+    task automatic inject_held_word(input int bank);
+        int held;
+        int next;
+        int earlier;
+        logic [7:0] inject;
+        logic [31:0] value;
+        $display("phase: parity injection in bank %0d past a held last word and a partial write, at cycle %0d", bank,
+                 core_edge);
+        inject = inject_code(1'b0, 4 * bank + (bank + 2) % 4, 1'b0);
+        build_start();
+        build_sequence(4 * bank + 2, 0, 0);
+        held = build_finish(0, 0, 0, inject, 1'b1, 0);
+        next = build_partial_write(bank, inject);
+        armed_in_pause[next] = 1'b1;
+        earlier = replay_tags.size();
+        arm_injection(held);
+        run_extents(held, held);
+        repeat (100) @(posedge clk_core);
+        read_register(ADDRESS_ERR_INJECT, value);
+        if (value !== {24'h0, inject})
+            fail($sformatf("ERR_INJECT %08x after a held last word in bank %0d, expected %08x", value, bank, inject));
+        run_extents(next, next);
+        check_injection_outcome(next, earlier, 8);
+    endtask
+
+    // TEST: INJECT, CORE RESET AFTER THE FLIP
+    // The flip is not seen at the ports, so its core edge is found from repeated trials. Each trial
+    // starts from an idle core reset at the same clk_lite phase, with the same register accesses and
+    // the input from a fixed edge, and the output never stalls. ARM clears at the first clk_lite edge
+    // after the flip, and a read whose address is taken at a clk_lite edge returns the value after
+    // that edge, so one read per trial narrows down that edge. With the input one core cycle later
+    // the flip moves by one cycle: the edge stays when the flip was on a clk_lite edge and moves by
+    // two when it was between. Core resets then hold the logic in reset from one and two cycles after
+    // the flip, at both phases.
+    localparam int TRIAL_SETUP = 400;
+    localparam int TRIAL_START = 8;
+
+    longint unsigned trial_origin;
+    longint unsigned trial_first_output;
+    longint unsigned probe_flip_edge;
+    longint unsigned probe_reset_edge;
+
+    always @(posedge clk_core) begin
+        if (outputs_live && trial_first_output == 0 && m_axis_tvalid && m_axis_tready && trial_origin != 0)
+            trial_first_output = core_edge - trial_origin;
+    end
+
+    function automatic void forget_extent(input int index);
+        sb_pass[index] = 0;
+        sb_beats_of_extent[index] = 0;
+        sb_first_edge[index] = 0;
+        sb_last_edge[index] = 0;
+    endfunction
+
+    // An idle core reset with edge k on a clk_lite edge, RESTART, the descriptor and the arm, then
+    // the trial's origin at a fixed distance from the reset.
+    task automatic trial_begin(input int index, input int other, input logic [7:0] inject);
+        logic [31:0] value;
+        trial_origin = 0;
+        @(posedge clk_core);
+        while (!lite_rises_at(core_edge + 2)) @(posedge clk_core);
+        core_reset(4);
+        check_status(32'h1F_1F01, 32'h0000_0001, "before an injection trial");
+        counting_halted = 1'b0;
+        restart();
+        forget_extent(index);
+        forget_extent(other);
+        push_descriptor(index, extent_tag(index));
+        read_drop_base();
+        read_register(ADDRESS_ERR_CAPTURE, value);
+        write_expect(ADDRESS_ERR_INJECT, {24'h0, inject}, OKAY);
+        read_expect(ADDRESS_ERR_INJECT, 32'hFF, {24'h0, inject}, OKAY);
+        if (core_edge >= core_reset_m + TRIAL_SETUP) fail("injection trial setup overran its cycles");
+        while (core_edge < core_reset_m + TRIAL_SETUP) @(posedge clk_core);
+        if (!lite_rises_at(core_edge)) fail("injection trial origin is not on a clk_lite edge");
+        trial_origin = core_edge;
+        trial_first_output = 0;
+        probe_flip_edge = 0;
+        probe_reset_edge = 0;
+    endtask
+
+    task automatic trial_launch(input int index, input int shift);
+        fork
+            begin
+                while (core_edge < trial_origin + TRIAL_START + shift) @(posedge clk_core);
+                after_edge();
+                source_order.push_back(index);
+                sb_queue.push_back(index);
+            end
+        join_none
+    endtask
+
+    // One ERR_INJECT read whose address is taken at the given clk_lite edge, counted from the origin.
+    task automatic read_inject_at(input int edge_offset, output logic [31:0] value);
+        longint unsigned target;
+        target = trial_origin + longint'(edge_offset);
+        lite_acquire();
+        if (core_edge > target - 4) fail("ERR_INJECT read asked for an edge already past");
+        while (core_edge < target - 4) @(posedge clk_core);
+        if (!lite_rises_at(core_edge)) fail("ERR_INJECT read not placed on a clk_lite edge");
+        after_edge();
+        s_axil_araddr = ADDRESS_ERR_INJECT;
+        s_axil_arvalid = 1'b1;
+        s_axil_rready = 1'b1;
+        do @(posedge clk_lite); while (!s_axil_arready);
+        if (core_edge != target)
+            fail($sformatf("ERR_INJECT read taken at cycle %0d, not at %0d", core_edge, target));
+        after_edge();
+        s_axil_arvalid = 1'b0;
+        do @(posedge clk_lite); while (!s_axil_rvalid);
+        value = s_axil_rdata;
+        after_edge();
+        s_axil_rready = 1'b0;
+        lite_release();
+    endtask
+
+    // A trial without a reset: reads from the first offset on, step cycles apart, until ARM reads
+    // clear; then the job ends with one poisoned pass and one replay.
+    task automatic clear_trial(input int index, input int shift, input int first, input int step, input int count,
+                               output int clear_offset, output longint unsigned first_output);
+        logic [31:0] value;
+        int earlier;
+        clear_offset = -1;
+        earlier = replay_tags.size();
+        trial_begin(index, index, extent_inject(index));
+        trial_launch(index, shift);
+        for (int read = 0; read < count && clear_offset < 0; read++) begin
+            read_inject_at(first + step * read, value);
+            if (!value[0]) clear_offset = first + step * read;
+            else if (read == count - 1) clear_offset = first + step * count;
+        end
+        if (clear_offset == first && count > 1) fail("ERR_INJECT.ARM clear before the input started");
+        expect_completion_of(index);
+        check_injection_outcome(index, earlier);
+        first_output = trial_first_output;
+    endtask
+
+    // The offset of the first clk_lite edge at which ARM reads clear.
+    task automatic find_clear_edge(input int index, input int shift, output int clear_edge,
+                                   output longint unsigned first_output, output longint unsigned flip_probe);
+        int zero;
+        int middle;
+        longint unsigned output_edge;
+        clear_trial(index, shift, TRIAL_START, 8, 40, zero, first_output);
+        flip_probe = probe_flip_edge - trial_origin;
+        if (zero >= TRIAL_START + 8 * 40) fail("ERR_INJECT.ARM never read clear");
+        middle = zero - 4;
+        clear_trial(index, shift, middle, 8, 1, clear_edge, output_edge);
+        if (output_edge != first_output) fail("first output beat moved between trials of one input timing");
+        if (clear_edge == middle) begin
+            clear_trial(index, shift, middle - 2, 8, 1, clear_edge, output_edge);
+            if (clear_edge != middle - 2) clear_edge = middle;
+        end else begin
+            clear_trial(index, shift, middle + 2, 8, 1, clear_edge, output_edge);
+            if (clear_edge != middle + 2) clear_edge = zero;
+        end
+        if (output_edge != first_output) fail("first output beat moved between trials of one input timing");
+    endtask
+
+    // The input from origin + TRIAL_START + shift; the core logic is held in reset from edge
+    // origin + reach, so the reset port is first sampled low at reach - 3 (see Resets).
+    task automatic reset_trial(input int aborted, input int clean, input int shift, input int reach, input int flip,
+                               input string kind);
+        logic [31:0] value;
+        int earlier;
+        longint unsigned edge_k;
+        string phase;
+        earlier = replay_handshakes;
+        trial_begin(aborted, clean, extent_inject(aborted));
+        trial_launch(aborted, shift);
+        edge_k = trial_origin + longint'(reach - 3);
+        phase = lite_rises_at(trial_origin + longint'(flip)) ? "on" : "between";
+        while (core_edge < edge_k - 2) @(posedge clk_core);
+        if (core_edge != edge_k - 2) fail("core reset after the flip placed too late");
+        core_reset(4);
+        if (core_reset_k != edge_k) fail("core reset after the flip sampled at the wrong edge");
+        $display("%s flip at origin + %0d, %s clk_lite edges; core reset k=%0d, logic reset from %0d core cycles after the flip",
+                 kind, flip, phase, edge_k - trial_origin, reach - flip);
+`ifdef STALL_ACCOUNT
+        if (probe_flip_edge - trial_origin != longint'(flip) || probe_reset_edge - trial_origin != longint'(reach))
+            fail($sformatf("%s flip at origin + %0d and core reset at + %0d inside the design, expected + %0d and + %0d",
+                           kind, probe_flip_edge - trial_origin, probe_reset_edge - trial_origin, flip, reach));
+`endif
+        expect_completion_of(aborted);
+        read_register(ADDRESS_ERR_INJECT, value);
+        if (value[0] !== 1'b0)
+            fail($sformatf("ERR_INJECT %08x: ARM still set after a core reset %0d core cycles after a %s flip %s clk_lite edges",
+                           value, reach - flip, kind, phase));
+        read_register(ADDRESS_ERR_CAPTURE, value);
+        $display("after the core reset: ERR_CAPTURE %08x", value);
+        wait_output_quiet(200);
+        if (sb_close_pending) fail("no close beat after a core reset after the flip");
+        resume_after_reset(clean, clean, clean);
+        if (replay_handshakes != earlier)
+            fail($sformatf("%0d replay requests after a core reset %0d cycles after a %s flip", replay_handshakes - earlier,
+                           reach - flip, kind));
+        read_register(ADDRESS_ERR_CAPTURE, value);
+        if (value[15:0] !== 0)
+            fail($sformatf("ERR_CAPTURE %08x after the job was sent again: a second fault from one arm", value));
+        read_expect(ADDRESS_ERR_INJECT, 32'h1, 32'h0, OKAY);
+    endtask
+
+    task automatic inject_reset_after_flip(input bit residue);
+        int fault;
+        int aborted;
+        int clean;
+        int clear_edge [2];
+        int flip [2];
+        longint unsigned first_output [2];
+        longint unsigned flip_probe [2];
+        string kind;
+        kind = residue ? "residue" : "parity";
+        $display("phase: core reset after a %s flip, at cycle %0d", kind, core_edge);
+        // bank 2's first word is read at offset 292, and a residue flip hits the write pointer
+        build_start();
+        build_sequence(300, 8, 292);
+        build_sequence(12, 0, 0);
+        fault = build_finish(0, FLAG_REPLAYED, INJECT_FIRST_PASS, residue ? inject_code(1'b1, 0, 1'b0)
+                                                                           : inject_code(1'b0, 9, 1'b0), 1'b1, 0);
+        aborted = build_finish(STATUS_ABORTED, 0, 0, extent_inject(fault), 1'b1, 0);
+        clean = build_finish(0, 0, 0, 8'h0, 1'b1, 0);
+        for (int shift = 0; shift < 2; shift++) begin
+            find_clear_edge(fault, shift, clear_edge[shift], first_output[shift], flip_probe[shift]);
+            $display("%s injection, input at origin + %0d: first output beat at + %0d, ARM reads clear from the clk_lite edge at + %0d",
+                     kind, TRIAL_START + shift, first_output[shift], clear_edge[shift]);
+        end
+        if (first_output[1] != first_output[0] + 1)
+            fail("first output beat did not move by one cycle with the input");
+        if (clear_edge[1] == clear_edge[0]) begin
+            flip[0] = clear_edge[0] - 2;
+        end else if (clear_edge[1] == clear_edge[0] + 2) begin
+            flip[0] = clear_edge[0] - 1;
+        end else begin
+            fail("the clk_lite edge at which ARM clears did not follow the input by one cycle");
+        end
+        flip[1] = flip[0] + 1;
+`ifdef STALL_ACCOUNT
+        for (int shift = 0; shift < 2; shift++)
+            if (flip_probe[shift] != longint'(flip[shift]))
+                fail($sformatf("%s flip at origin + %0d inside the design, + %0d from the ports", kind, flip_probe[shift],
+                               flip[shift]));
+`endif
+        for (int shift = 0; shift < 2; shift++)
+            for (int delay = 1; delay <= 2; delay++)
+                reset_trial(aborted, clean, shift, flip[shift] + delay, flip[shift], kind);
     endtask
 
     // TEST: RESETS
@@ -2280,6 +2698,12 @@
         pair_previous = account_pair;
     end
 
+    // Flip and core reset edges of the injection trials, to check the edges found at the ports
+    always @(negedge clk_core) begin
+        if (probe_flip_edge == 0 && dut.u_copier.inj_done_q) probe_flip_edge = core_edge;
+        if (probe_reset_edge == 0 && dut.u_copier.core_rst) probe_reset_edge = core_edge + 1;
+    end
+
     // PAIR CASES
     int case_pairs;
     int case_refusals [REFUSALS];
@@ -2357,7 +2781,11 @@
         if (!$value$plusargs("seed=%d", random_state)) random_state = 1;
         trace = $test$plusargs("trace");
         random_state = random_state * 32'h9E37_79B9 + 32'h1234_5678;
-        for (int index = 0; index < EXTENTS; index++) extent_table[index] = '0;
+        for (int index = 0; index < EXTENTS; index++) begin
+            extent_table[index] = '0;
+            armed_by_case[index] = 1'b0;
+            armed_in_pause[index] = 1'b0;
+        end
         if (!$value$plusargs("cases=%s", case_folder)) case_folder = "tests/cases";
         $readmemh({case_folder, "/", test_name, "_ext.hex"}, extent_table);
         $readmemh({case_folder, "/", test_name, "_in.hex"}, input_lines);
--- a/tb/run.sh
+++ b/tb/run.sh
@@ -19,7 +19,7 @@
 ')
 # The history latency probe reads signals inside the design, which the sign-off bench may not do
 # and gate-level netlists don't have, so only this runner binds it into the bench.
-sources+=(tb/dcmp_history_probe.sv)
+sources+=(tb/dcmp_history_probe.sv tb/dcmp_old_word_probe.sv)
 
 period=$(python3 -c 'import json; print(json.load(open("design.json"))["clocks"][0]["period_ns"])')
 top=$(python3 -c 'import json; print(json.load(open("design.json"))["bench"]["top"])')
--- a/tests/cases/mutants.json
+++ b/tests/cases/mutants.json
@@ -1,18 +1,5 @@
 [
   {
-    "number": 2,
-    "file": "rtl/dcmp_copier_history.v",
-    "change": "in bank 3, a parity injection also flips a held last word of a closed extent at its partial write",
-    "drawn": [
-      {
-        "commit": "641a1e1",
-        "number": 2
-      }
-    ],
-    "find": "(bank_tail[bank] && !closed_ready)",
-    "replace": "(bank_tail[bank] && !(closed_ready && (bank != 3)))"
-  },
-  {
     "number": 106,
     "file": "rtl/dcmp_copier_history.v",
     "change": "the held word's old-read request follows the word being filled in every cycle, not only at the close step",
