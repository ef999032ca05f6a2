`timescale 1ns/1ps

// The probe reads signals inside the design, so it is bound into the bench only by tb/run.sh:
// the sign-off bench sees ports alone, and gate-level netlists lack these names.
//
// Latency is counted in clk_core edges, from the edge at which a sequence leaves the sequence
// queue (the copier takes it from the parser into entry slot A or B) to the edge at which the
// last of its bytes is written into its history bank, either in a complete word from the bank's
// write buffer or in a partial-word write whose filled lanes cover it. A read issued after that
// edge returns the byte. An entry taken into slot B waits there while the entries ahead of it
// are placed, which is waiting for the copier, so its latency counts from the last launch of
// those entries when that comes later than its pop.
//
// A sequence is measured, as one without contention, when all of these hold:
// - it carries bytes (literal plus match length above zero) and is neither a format-error entry
//   nor an entry marked by a residue mismatch;
// - the copier places all its bytes in one step at the first edge after the later of its pop and
//   the last launch ahead of it, as entry A or as entry B of a paired launch, so it waited neither
//   for literals, output credits nor the read stage, and was not split at 32 bytes or at the cap
//   of a far read;
// - from the edge its latency counts from until its last byte is written, no flush or core reset comes, the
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
    longint unsigned worst_turn_edge;
    int              count_by_latency [0:31];
    int              tails_unwritten;
    string           first_tail;

    // RECENT CLOSE STEPS
    localparam int CLOSES = 8;
    int              close_next;
    bit              close_seen [CLOSES];
    longint unsigned close_edge [CLOSES];
    logic [13:0]     close_word [CLOSES];

    // ENTRIES IN THE PLANNER
    // In the order the copier took them: the oldest is entry A, the next entry B. Entries
    // without bytes are not held, as they never pair and their close step places nothing.
    localparam int HELD = 4;
    int              held_count;
    bit              held_clean [HELD];
    longint unsigned held_pop_edge [HELD];
    int              held_bytes [HELD];
    int              held_steps [HELD];
    longint unsigned held_first_step_edge [HELD];
    logic [15:0]     held_start [HELD];
    int              held_placed [HELD];
    bit              held_paired [HELD];
    longint unsigned held_turn_edge [HELD];
    int              paired_measured;
    int              paired_worst;

    // LAST CONTENDED EDGE OF EACH BANK
    bit              bank_seen [8];
    longint unsigned bank_contended_edge [8];

    // SEQUENCES WAITING FOR THE BANKS
    bit              slot_busy [SLOTS];
    longint unsigned slot_turn_edge [SLOTS];
    logic [15:0]     slot_start [SLOTS];
    int              slot_length [SLOTS];
    logic [31:0]     slot_written [SLOTS];
    logic [7:0]      slot_banks [SLOTS];
    bit              slot_paired [SLOTS];

    initial begin
        if (!$value$plusargs("history_bound=%d", bound)) bound = 9;
        measured = 0;
        later_steps = 0;
        contended = 0;
        worst = 0;
        tails_unwritten = 0;
        close_next = 0;
        for (int index = 0; index < CLOSES; index++) close_seen[index] = 1'b0;
        held_count = 0;
        paired_measured = 0;
        paired_worst = 0;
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
                latency = int'(edge_number - slot_turn_edge[slot]);
                measured++;
                count_by_latency[latency > 31 ? 31 : latency]++;
                if (slot_paired[slot]) begin
                    paired_measured++;
                    if (latency > paired_worst) paired_worst = latency;
                end
                if (latency > worst) begin
                    worst = latency;
                    worst_turn_edge = slot_turn_edge[slot];
                end
                if (latency > bound)
                    dcmp_tb.fail($sformatf("history latency: sequence of %0d bytes at %04x placed as %s, counted from edge %0d, written after %0d cycles, bound %0d",
                                           slot_length[slot], slot_start[slot], slot_paired[slot] ? "B" : "A",
                                           slot_turn_edge[slot], latency, bound));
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
                if (close_seen[index] && close_edge[index] > slot_turn_edge[slot] && close_word[index] == address[15:2])
                    found = 1'b1;
            if (!found) return 1'b0;
        end
        return 1'b1;
    endfunction

    // One step of the held entry at position: bytes placed from start at this edge.
    function automatic void held_step(input int position, input int bytes, input logic [15:0] start, input bit paired,
                                      input longint unsigned edge_number);
        if (position >= held_count)
            dcmp_tb.fail($sformatf("history latency probe: bytes placed as entry %s with %0d entries held",
                                   position == 0 ? "A" : "B", held_count));
        if (held_steps[position] == 0) begin
            held_first_step_edge[position] = edge_number;
            held_start[position] = start;
            held_paired[position] = paired;
        end
        held_steps[position]++;
        held_placed[position] += bytes;
    endfunction

    // The oldest held entry has placed all its bytes.
    function automatic void held_finish(input longint unsigned edge_number);
        logic [7:0] banks;
        bit         busy_since_pop;
        int         free_slot;
        if (held_placed[0] != held_bytes[0])
            dcmp_tb.fail($sformatf("history latency probe: entry finished with %0d of its %0d bytes placed",
                                   held_placed[0], held_bytes[0]));
        if (dcmp_tb.trace)
            $display("trace %0d: probe: entry of %0d bytes at %04x taken at edge %0d, its turn at %0d, %0d steps from edge %0d, as B %0d, clean %0d",
                     edge_number, held_bytes[0], held_start[0], held_pop_edge[0], held_turn_edge[0], held_steps[0],
                     held_first_step_edge[0], held_paired[0], held_clean[0]);
        banks = banks_of(held_start[0], held_bytes[0]);
        busy_since_pop = 1'b0;
        for (int bank = 0; bank < 8; bank++)
            if (banks[bank] && bank_seen[bank] && bank_contended_edge[bank] >= held_turn_edge[0])
                busy_since_pop = 1'b1;
        if (held_clean[0] && busy_since_pop) begin
            contended++;
        end else if (held_clean[0] && held_steps[0] == 1 && held_first_step_edge[0] == held_turn_edge[0] + 1) begin
            free_slot = -1;
            for (int slot = 0; slot < SLOTS; slot++)
                if (!slot_busy[slot] && free_slot < 0) free_slot = slot;
            if (free_slot < 0) dcmp_tb.fail("history latency probe: no free slot");
            slot_busy[free_slot] = 1'b1;
            slot_turn_edge[free_slot] = held_turn_edge[0];
            slot_start[free_slot] = held_start[0];
            slot_length[free_slot] = held_bytes[0];
            slot_written[free_slot] = '0;
            slot_banks[free_slot] = banks;
            slot_paired[free_slot] = held_paired[0];
        end else if (held_clean[0]) begin
            later_steps++;
        end
        for (int position = 0; position + 1 < held_count; position++) begin
            held_clean[position] = held_clean[position + 1];
            held_pop_edge[position] = held_pop_edge[position + 1];
            held_bytes[position] = held_bytes[position + 1];
            held_steps[position] = held_steps[position + 1];
            held_first_step_edge[position] = held_first_step_edge[position + 1];
            held_start[position] = held_start[position + 1];
            held_placed[position] = held_placed[position + 1];
            held_paired[position] = held_paired[position + 1];
            held_turn_edge[position] = held_turn_edge[position + 1];
        end
        held_count--;
    endfunction

    function automatic void held_take(input logic [63:0] entry, input longint unsigned edge_number);
        int bytes;
        bytes = int'(entry[28:18]) + int'(entry[41:31]);
        if (bytes == 0) return;
        if (held_count == HELD) dcmp_tb.fail("history latency probe: more entries held than the planner has");
        held_clean[held_count] = !entry[46] && !entry[47];
        held_pop_edge[held_count] = edge_number;
        held_bytes[held_count] = bytes;
        held_steps[held_count] = 0;
        held_placed[held_count] = 0;
        held_paired[held_count] = 1'b0;
        held_turn_edge[held_count] = edge_number;
        held_count++;
    endfunction

    always @(posedge dcmp_tb.clk_core) begin
        longint unsigned edge_number;
        bit              stopped;
        logic [7:0]      bank_read;
        logic [7:0]      bank_busy;
        logic [7:0]      bank_drain;
        logic [7:0]      bank_tail;
        int              a_bytes;
        int              b_bytes;
        bit              b_done;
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
            end else if (edge_number - slot_turn_edge[slot] >= longint'(bound) && only_close_word_missing(slot)) begin
                slot_busy[slot] = 1'b0;
                if (tails_unwritten == 0)
                    first_tail = $sformatf("sequence of %0d bytes at %04x counted from edge %0d", slot_length[slot],
                                           slot_start[slot], slot_turn_edge[slot]);
                tails_unwritten++;
            end else if (edge_number - slot_turn_edge[slot] >= longint'(bound)) begin
                dcmp_tb.fail($sformatf("history latency: sequence of %0d bytes at %04x placed as %s, counted from edge %0d, not written after %0d cycles without contention",
                                       slot_length[slot], slot_start[slot], slot_paired[slot] ? "B" : "A",
                                       slot_turn_edge[slot], bound));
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
            held_count = 0;
        end else if (dcmp_tb.dut.u_copier.u_plan.launch_bytes) begin
            for (int position = dcmp_tb.dut.u_copier.u_plan.pair_launch ? 2 : 1; position < held_count; position++)
                held_turn_edge[position] = edge_number;
            a_bytes = int'(dcmp_tb.dut.u_copier.u_plan.lit_now) + int'(dcmp_tb.dut.u_copier.u_plan.match_now);
            held_step(0, a_bytes, dcmp_tb.dut.u_copier.u_plan.wp_q, 1'b0, edge_number);
            b_done = 1'b0;
            if (dcmp_tb.dut.u_copier.u_plan.pair_launch) begin
                b_bytes = int'(dcmp_tb.dut.u_copier.u_plan.pair_bytes);
                held_step(1, b_bytes, dcmp_tb.dut.u_copier.u_plan.wp_q + 16'(a_bytes), 1'b1, edge_number);
                b_done = held_placed[1] == held_bytes[1];
            end
            if (dcmp_tb.dut.u_copier.u_plan.entry_finish) begin
                held_finish(edge_number);
                if (b_done) held_finish(edge_number);
            end
        end

        // ENTRIES TAKEN
        if (!stopped && dcmp_tb.dut.u_parser.seq_take != 2'd0) begin
            held_take(dcmp_tb.dut.u_parser.seq_entry, edge_number);
            if (dcmp_tb.dut.u_parser.seq_take == 2'd2) held_take(dcmp_tb.dut.u_parser.seq_entry2, edge_number);
        end
    end

    // CLOSING CHECK
    always @(dcmp_tb.run_closing) begin
        string counts;
        counts = "";
        for (int latency = 0; latency < 32; latency++)
            if (count_by_latency[latency] != 0) counts = {counts, $sformatf(" %0d:%0d", latency, count_by_latency[latency])};
        $display("history latency: %0d sequences measured, worst %0d cycles (counted from edge %0d), %0d placed late or in several steps, %0d left out for contention; cycles:count%s",
                 measured, worst, worst_turn_edge, later_steps, contended, counts);
        $display("history latency of entries placed as B in a paired launch: %0d measured, worst %0d cycles",
                 paired_measured, paired_worst);
        $display("FIGURE history_latency_worst_cycles %0d", worst);
        $display("FIGURE history_latency_sequences %0d", measured);
        $display("FIGURE history_unwritten_extent_tails %0d", tails_unwritten);
        $display("FIGURE history_latency_paired_sequences %0d", paired_measured);
        $display("FIGURE history_latency_paired_worst_cycles %0d", paired_worst);
        if (measured == 0) dcmp_tb.fail("history latency probe measured no sequence");
        if (tails_unwritten != 0)
            dcmp_tb.fail($sformatf("history latency: %0d sequences ending an extent never had their bytes in its last partial word written to the history; first: %s",
                                   tails_unwritten, first_tail));
    end

endmodule

bind dcmp_tb dcmp_history_probe history_probe ();
