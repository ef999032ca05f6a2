`timescale 1ns/1ps

// Every old-word read of a history bank must return what was last written to the old word's row.
// The probe keeps a copy of each bank from the writes at the macro's pins and compares the word
// that the copier keeps beside the bank two edges after the read is issued. Bound by tb/run.sh
// only, since it reads signals inside the design.
module dcmp_old_word_probe;

    int checked;
    int unknown;
    int dropped;

    for (genvar bank = 0; bank < 8; bank++) begin : g_bank
        logic [35:0] copy [0:2047];
        logic [35:0] expected;
        logic [10:0] row;
        int          countdown;

        // Sampled between edges, when the cycle's enables, address and data are settled
        always @(negedge dcmp_tb.clk_core) begin
            if (countdown > 0) begin
                countdown--;
                // A core reset between the read and its capture drops the word, and the copier with it
                if (countdown == 1 && !dcmp_tb.dut.u_copier.u_history.bank_returned[bank]) begin
                    countdown = 0;
                    dropped++;
                end else if (countdown == 0) begin
                    if ($isunknown(expected)) begin
                        unknown++;
                    end else begin
                        checked++;
                        if (dcmp_tb.dut.u_copier.u_history.bank_data[bank] !== expected)
                            dcmp_tb.fail($sformatf("old-word probe: bank %0d row %0d read %09x as its old word, last written %09x",
                                                   bank, row, dcmp_tb.dut.u_copier.u_history.bank_data[bank], expected));
                    end
                end
            end
            if (dcmp_tb.dut.u_copier.u_history.bank_old[bank]) begin
                row = dcmp_tb.dut.u_copier.u_history.old_row;
                expected = copy[row];
                countdown = 2;
            end
            if (dcmp_tb.dut.u_copier.u_history.g_bank[bank].u_history_bank.chip_enable
                && dcmp_tb.dut.u_copier.u_history.g_bank[bank].u_history_bank.write_enable) begin
                copy[dcmp_tb.dut.u_copier.u_history.g_bank[bank].u_history_bank.address]
                    = dcmp_tb.dut.u_copier.u_history.g_bank[bank].u_history_bank.write_data[35:0];
            end
        end
    end

    final begin
        $display("FIGURE old_word_reads_compared %0d", checked);
        $display("FIGURE old_word_reads_unwritten %0d", unknown);
        $display("FIGURE old_word_reads_dropped_by_reset %0d", dropped);
    end

endmodule

bind dcmp_tb dcmp_old_word_probe old_word_probe ();
