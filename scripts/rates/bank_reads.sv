// Bank read words launched by the copier, printed at each output beat for the rate windows.
module rates_bank_reads (
    input wire clk_core
);

    longint unsigned read_words = 0;

    // launched chunks, counted as the chunk register loads
    always @(posedge clk_core) begin
        if (dcmp_tb.dut.u_copier.u_plan.launch && !dcmp_tb.dut.u_copier.u_plan.hold) begin
            if (dcmp_tb.dut.u_copier.u_plan.entry_far && !dcmp_tb.dut.u_copier.u_plan.is_close
                && dcmp_tb.dut.u_copier.u_plan.match_now != 6'd0)
                read_words += $countones(dcmp_tb.dut.u_copier.u_plan.banks_now);
            if (dcmp_tb.dut.u_copier.u_plan.pair_launch && dcmp_tb.dut.u_copier.u_plan.pair_reads)
                read_words += $countones(dcmp_tb.dut.u_copier.u_plan.pair_banks);
        end
        if (dcmp_tb.m_axis_tvalid && dcmp_tb.m_axis_tready)
            $display("bank reads %0d", read_words);
    end

endmodule

bind dcmp_tb rates_bank_reads bank_reads (
    .clk_core (clk_core)
);
