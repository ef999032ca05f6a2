`timescale 1ns/1ps

// The probe reads signals inside the design, so it is bound into the bench only by tb/run.sh:
// the sign-off bench sees ports alone, and gate-level netlists lack these names.
//
// Latency is counted in clk_core edges, from the edge at which a sequence leaves the sequence
// queue (the parser's pop, at which the copier loads the entry) to the edge at which the last of
// its bytes is written into its history bank, either in a complete word from the bank's write
// buffer or in a partial-word write whose filled lanes cover it. A read issued after that edge
// returns the byte.
//
// A sequence is measured, as one without contention, when all of these hold:
// - it carries bytes (literal plus match length above zero) and is neither a format-error entry
//   nor an entry marked by a residue mismatch;
// - the copier places all its bytes in one step at the first edge after the pop, so it waited
//   neither for literals, output credits nor the read stage, and was not split at 32 bytes or at
//   the cap of a far read;
// - from the edge of the pop until its last byte is written, no flush or core reset comes, the
//   read stage does not hold, and no history bank that takes one of its bytes is read for a match
//   or holds more than one word in its write buffer (in uncontended flow a bank gets at most one
//   word per cycle and writes it in the next, so a deeper buffer means the bank was taken by
//   other accesses).
// A sequence that is neither written nor contended once the bound has passed fails the run at
// once, unless all its bytes still missing lie in the partial word that ends its extent and the
// copier's close step for that extent has come: that word is then never written (the close step
// pushes no word and drops the partial one), which fails the run at its end.
module dcmp_history_probe;

    localparam int SLOTS = 32;

    int              bound;
    int              measured;
    int              later_steps;
    int              contended;
    int              worst;
    longint unsigned worst_pop_edge;
    int              count_by_latency [0:31];
    int              tails_unwritten;
    string           first_tail;

    // RECENT CLOSE STEPS
    localparam int CLOSES = 8;
    int              close_next;
    bit              close_seen [CLOSES];
    longint unsigned close_edge [CLOSES];
    logic [13:0]     close_word [CLOSES];

    // ENTRY IN THE PLANNER
    bit              plan_loaded;
    bit              plan_clean;
    longint unsigned plan_pop_edge;
    int              plan_bytes;
    int              plan_steps;
    longint unsigned plan_first_step_edge;
    logic [15:0]     plan_start;
    int              plan_placed;

    // LAST CONTENDED EDGE OF EACH BANK
    bit              bank_seen [8];
    longint unsigned bank_contended_edge [8];

    // SEQUENCES WAITING FOR THE BANKS
    bit              slot_busy [SLOTS];
    longint unsigned slot_pop_edge [SLOTS];
    logic [15:0]     slot_start [SLOTS];
    int              slot_length [SLOTS];
    logic [31:0]     slot_written [SLOTS];
    logic [7:0]      slot_banks [SLOTS];

    initial begin
        if (!$value$plusargs("history_bound=%d", bound)) bound = 9;
        measured = 0;
        later_steps = 0;
        contended = 0;
        worst = 0;
        tails_unwritten = 0;
        close_next = 0;
        for (int index = 0; index < CLOSES; index++) close_seen[index] = 1'b0;
        plan_loaded = 1'b0;
        for (int index = 0; index < 32; index++) count_by_latency[index] = 0;
        for (int slot = 0; slot < SLOTS; slot++) slot_busy[slot] = 1'b0;
        for (int bank = 0; bank < 8; bank++) bank_seen[bank] = 1'b0;
    end

    function automatic logic [31:0] length_mask(input int length);
        return (length >= 32) ? 32'hFFFF_FFFF : ((32'd1 << length) - 32'd1);
    endfunction

    function automatic logic [7:0] banks_of(input logic [15:0] start, input int length);
        logic [7:0]  banks;
        logic [15:0] address;
        banks = '0;
        for (int offset = 0; offset < length; offset++) begin
            address = start + 16'(offset);
            banks[address[4:2]] = 1'b1;
        end
        return banks;
    endfunction

    // Lanes of one bank word written at this edge.
    function automatic void word_written(input logic [13:0] word, input logic [3:0] lanes,
                                         input longint unsigned edge_number);
        logic [15:0] address;
        logic [15:0] offset;
        int          latency;
        for (int slot = 0; slot < SLOTS; slot++) begin
            if (!slot_busy[slot]) continue;
            for (int lane = 0; lane < 4; lane++) begin
                if (!lanes[lane]) continue;
                address = {word, 2'(lane)};
                offset = address - slot_start[slot];
                if (int'(offset) < slot_length[slot]) slot_written[slot][offset[4:0]] = 1'b1;
            end
            if (slot_written[slot] == length_mask(slot_length[slot])) begin
                slot_busy[slot] = 1'b0;
                latency = int'(edge_number - slot_pop_edge[slot]);
                measured++;
                count_by_latency[latency > 31 ? 31 : latency]++;
                if (latency > worst) begin
                    worst = latency;
                    worst_pop_edge = slot_pop_edge[slot];
                end
                if (latency > bound)
                    dcmp_tb.fail($sformatf("history latency: sequence of %0d bytes at %04x, popped at edge %0d, written after %0d cycles, bound %0d",
                                           slot_length[slot], slot_start[slot], slot_pop_edge[slot], latency, bound));
            end
        end
    endfunction

    // True when every byte still missing lies in the partial word of a close step that came
    // after the sequence left the queue.
    function automatic bit only_close_word_missing(input int slot);
        logic [15:0] address;
        bit          found;
        for (int offset = 0; offset < slot_length[slot]; offset++) begin
            address = slot_start[slot] + 16'(offset);
            if (slot_written[slot][offset]) continue;
            found = 1'b0;
            for (int index = 0; index < CLOSES; index++)
                if (close_seen[index] && close_edge[index] > slot_pop_edge[slot] && close_word[index] == address[15:2])
                    found = 1'b1;
            if (!found) return 1'b0;
        end
        return 1'b1;
    endfunction

    always @(posedge dcmp_tb.clk_core) begin
        longint unsigned edge_number;
        bit              stopped;
        logic [7:0]      bank_read;
        logic [7:0]      bank_busy;
        bit              busy_since_pop;
        logic [7:0]      plan_banks;
        logic [7:0]      bank_drain;
        logic [7:0]      bank_tail;
        logic [63:0]     entry;
        int              free_slot;
        edge_number = dcmp_tb.core_edge;
        stopped = dcmp_tb.dut.u_copier.core_rst || dcmp_tb.dut.u_copier.flush;

        // BANK WRITES
        bank_drain = dcmp_tb.dut.u_copier.u_history.bank_drain;
        bank_tail = dcmp_tb.dut.u_copier.u_history.bank_tail;
        for (int bank = 0; bank < 8; bank++) begin
            if (bank_drain[bank])
                word_written({dcmp_tb.dut.u_copier.u_history.head_row[bank], 3'(bank)}, 4'hF, edge_number);
            else if (bank_tail[bank])
                word_written(dcmp_tb.dut.u_copier.u_history.tail_word,
                             4'((5'd1 << dcmp_tb.dut.u_copier.u_history.tail_fill) - 5'd1), edge_number);
        end

        // CONTENTION
        bank_read = dcmp_tb.dut.u_copier.u_history.bank_read;
        bank_busy = '0;
        for (int bank = 0; bank < 8; bank++) begin
            bank_busy[bank] = bank_read[bank] || dcmp_tb.dut.u_copier.u_history.buffer_count[bank] > 3'd1;
            if (bank_busy[bank]) begin
                bank_seen[bank] = 1'b1;
                bank_contended_edge[bank] = edge_number;
            end
        end
        for (int slot = 0; slot < SLOTS; slot++) begin
            if (!slot_busy[slot]) continue;
            if (stopped || dcmp_tb.dut.u_copier.hold || (bank_busy & slot_banks[slot]) != 8'd0) begin
                slot_busy[slot] = 1'b0;
                contended++;
            end else if (edge_number - slot_pop_edge[slot] >= longint'(bound) && only_close_word_missing(slot)) begin
                slot_busy[slot] = 1'b0;
                if (tails_unwritten == 0)
                    first_tail = $sformatf("sequence of %0d bytes at %04x popped at edge %0d", slot_length[slot],
                                           slot_start[slot], slot_pop_edge[slot]);
                tails_unwritten++;
            end else if (edge_number - slot_pop_edge[slot] >= longint'(bound)) begin
                dcmp_tb.fail($sformatf("history latency: sequence of %0d bytes at %04x, popped at edge %0d, not written after %0d cycles without contention",
                                       slot_length[slot], slot_start[slot], slot_pop_edge[slot], bound));
            end
        end

        // STEPS OF THE PLANNER
        if (!stopped && dcmp_tb.dut.u_copier.u_plan.launch_close && dcmp_tb.dut.u_copier.u_plan.wp_q[1:0] != 2'd0) begin
            close_seen[close_next] = 1'b1;
            close_edge[close_next] = edge_number;
            close_word[close_next] = dcmp_tb.dut.u_copier.u_plan.wp_q[15:2];
            close_next = (close_next + 1) % CLOSES;
        end
        if (stopped) begin
            plan_loaded = 1'b0;
        end else if (plan_loaded && dcmp_tb.dut.u_copier.u_plan.launch_bytes) begin
            if (plan_steps == 0) begin
                plan_first_step_edge = edge_number;
                plan_start = dcmp_tb.dut.u_copier.u_plan.wp_q;
            end
            plan_steps++;
            plan_placed += int'(dcmp_tb.dut.u_copier.u_plan.bytes_now);
            if (dcmp_tb.dut.u_copier.u_plan.entry_finish) begin
                plan_loaded = 1'b0;
                plan_banks = banks_of(plan_start, plan_bytes);
                busy_since_pop = 1'b0;
                for (int bank = 0; bank < 8; bank++)
                    if (plan_banks[bank] && bank_seen[bank] && bank_contended_edge[bank] >= plan_pop_edge)
                        busy_since_pop = 1'b1;
                if (plan_clean && busy_since_pop) begin
                    contended++;
                end else if (plan_steps == 1 && plan_first_step_edge == plan_pop_edge + 1 && plan_clean
                             && plan_placed == plan_bytes) begin
                    free_slot = -1;
                    for (int slot = 0; slot < SLOTS; slot++)
                        if (!slot_busy[slot] && free_slot < 0) free_slot = slot;
                    if (free_slot < 0) dcmp_tb.fail("history latency probe: no free slot");
                    slot_busy[free_slot] = 1'b1;
                    slot_pop_edge[free_slot] = plan_pop_edge;
                    slot_start[free_slot] = plan_start;
                    slot_length[free_slot] = plan_bytes;
                    slot_written[free_slot] = '0;
                    slot_banks[free_slot] = plan_banks;
                end else if (plan_clean) begin
                    later_steps++;
                end
            end
        end

        // QUEUE POP
        if (!stopped && (dcmp_tb.dut.u_parser.pop0 || dcmp_tb.dut.u_parser.pop1)) begin
            entry = dcmp_tb.dut.u_parser.seq_entry;
            plan_loaded = 1'b1;
            plan_pop_edge = edge_number;
            plan_bytes = int'(entry[28:18]) + int'(entry[41:31]);
            plan_clean = plan_bytes > 0 && !entry[46] && !entry[47];
            plan_steps = 0;
            plan_placed = 0;
        end
    end

    // CLOSING CHECK
    always @(dcmp_tb.run_closing) begin
        string counts;
        counts = "";
        for (int latency = 0; latency < 32; latency++)
            if (count_by_latency[latency] != 0) counts = {counts, $sformatf(" %0d:%0d", latency, count_by_latency[latency])};
        $display("history latency: %0d sequences measured, worst %0d cycles (popped at edge %0d), %0d placed late or in several steps, %0d left out for contention; cycles:count%s",
                 measured, worst, worst_pop_edge, later_steps, contended, counts);
        $display("FIGURE history_latency_worst_cycles %0d", worst);
        $display("FIGURE history_latency_sequences %0d", measured);
        $display("FIGURE history_unwritten_extent_tails %0d", tails_unwritten);
        if (measured == 0) dcmp_tb.fail("history latency probe measured no sequence");
        if (tails_unwritten != 0)
            dcmp_tb.fail($sformatf("history latency: %0d sequences ending an extent never had their bytes in its last partial word written to the history; first: %s",
                                   tails_unwritten, first_tail));
    end

endmodule

bind dcmp_tb dcmp_history_probe history_probe ();
