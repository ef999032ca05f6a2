// Copier chunk planner: entry intake, write and source pointers with residues, literal intake.
module dcmp_copier_plan #(
    parameter CREDITS = 4
) (
    input  wire         clk_core,
    input  wire         core_rst,
    input  wire         scan_en,
    input  wire         flush,

    // sequence entries
    input  wire         seq_valid,
    input  wire [63:0]  seq_entry,
    output wire         seq_ready,

    // literal stream
    input  wire [5:0]   lit_avail,
    input  wire [255:0] lit_data,
    input  wire [31:0]  lit_parity,
    output wire [5:0]   lit_take,

    // flow control
    input  wire         hold,
    input  wire         credit_return,

    // residue injection and checks
    input  wire         inj_arm,
    input  wire [2:0]   inj_site,
    input  wire         inj_bit,
    output wire         inj_flip,
    output wire [79:0]  chk_value,
    output wire [9:0]   chk_res,
    output wire [4:0]   chk_live,
    input  wire [4:0]   chk_err,

    // chunk to the read stage
    output reg          chunk_valid,
    output reg  [15:0]  chunk_wp,
    output reg  [15:0]  chunk_wp_end,
    output reg  [5:0]   chunk_lit,
    output reg  [5:0]   chunk_match,
    output reg  [15:0]  chunk_offset,
    output reg  [15:0]  chunk_source,
    output reg  [16:0]  chunk_distance,
    output reg          chunk_far,
    output reg          chunk_close,
    output reg          chunk_record,
    output reg          chunk_end,
    output reg          chunk_format,
    output reg          chunk_mark,
    output reg  [287:0] chunk_lanes
);

    // RESIDUE HELPERS
    function [1:0] residue_add;
        input [1:0] left;
        input [1:0] right;
        reg   [2:0] sum;
        begin
            sum = {1'b0, left} + {1'b0, right};
            residue_add = (sum >= 3'd3) ? sum[1:0] - 2'd3 : sum[1:0];
        end
    endfunction

    function [1:0] residue_negate;
        input [1:0] value;
        begin
            residue_negate = (value == 2'd0) ? 2'd0 : 2'd3 - value;
        end
    endfunction

    function [1:0] residue_of;
        input [5:0] value;
        reg   [5:0] remainder;
        begin
            remainder = value % 6'd3;
            residue_of = remainder[1:0];
        end
    endfunction

    // ENTRY REGISTERS
    reg         entry_valid;
    reg [15:0]  offset_q;
    reg [1:0]   offset_res_q;
    reg [15:0]  lit_len_q;
    reg [1:0]   lit_len_res_q;
    reg [15:0]  match_len_q;
    reg [1:0]   match_len_res_q;
    reg         entry_end;
    reg         entry_format;
    reg         entry_marked;
    reg         entry_far;
    reg         match_started;
    reg         closing;
    reg         entries_loaded;

    // POINTERS
    reg [15:0]  wp_q;
    reg [1:0]   wp_res_q;
    reg [15:0]  sp_q;
    reg [1:0]   sp_res_q;
    reg         sp_loaded;

    reg [15:0]  total_q;
    reg [2:0]   credits;
    reg [4:0]   error_seen;
    reg         fault_pending;
    reg         wp_fault;

    // LITERAL AND MATCH SIZES
    // Only one compare against lit_avail and one mux sit before the pointer adder; the cap and
    // the capped remaining total come from registers.
    wire        lit_fits = (lit_len_q[15:6] == 10'd0) && (lit_len_q[5:0] <= lit_avail);
    wire        lit_short = (lit_len_q[15:2] == 14'd0);
    wire [5:0]  far_cap = match_started ? 6'd32 - {4'd0, sp_q[1:0]}
                        : lit_short ? 6'd29 + {4'd0, lit_len_q[1:0]}
                        : 6'd32;
    wire [5:0]  chunk_cap = entry_far ? far_cap : 6'd32;
    wire        total_over = (total_q[15:6] != 10'd0) || (total_q[5:0] > chunk_cap);
    wire [5:0]  total_capped = total_over ? chunk_cap : total_q[5:0];
    wire [5:0]  bytes_now = lit_fits ? total_capped : lit_avail;
    wire [5:0]  lit_now = lit_fits ? lit_len_q[5:0] : lit_avail;
    wire [5:0]  match_now = lit_fits ? total_capped - lit_len_q[5:0] : 6'd0;
    wire        match_done = lit_fits && !total_over;

    wire [15:0] wp_plus_lit = wp_q + lit_len_q;
    wire        start_carry = (wp_plus_lit < wp_q);
    wire [16:0] start_diff = {1'b0, wp_plus_lit} - {1'b0, offset_q};
    wire        start_borrow = start_diff[16];
    wire [15:0] source_now = match_started ? sp_q : start_diff[15:0];

    // CHUNK KIND
    wire        zero_end = entry_end && (lit_len_q == 16'd0) && (match_len_q == 16'd0);
    wire        is_close = entry_valid && (closing || zero_end);
    wire        can_go = !hold && (credits != 3'd0);
    wire        launch_bytes = entry_valid && !is_close && can_go && (bytes_now != 6'd0);
    wire        launch_close = is_close && can_go;
    wire        launch = launch_bytes || launch_close;
    wire        entry_finish = entry_valid && !is_close && can_go && match_done;

    // WRITE POINTER LOOP
    wire [5:0]  pad = {1'b0, (5'd0 - wp_q[4:0])};
    wire [5:0]  advance = is_close ? pad : bytes_now;
    wire [16:0] wp_sum = {1'b0, wp_q} + {11'd0, advance};
    wire [1:0]  wp_sum_res = residue_add(residue_add(wp_res_q, residue_of(advance)), wp_sum[16] ? 2'd2 : 2'd0);
    wire        wp_resync = is_close && wp_fault;
    wire [15:0] wp_next = wp_resync ? 16'd0 : wp_sum[15:0];
    wire [1:0]  wp_next_res = wp_resync ? 2'd0 : wp_sum_res;
    wire        end_unaligned = (wp_sum[4:0] != 5'd0);
    wire        to_closing = entry_finish && entry_end && end_unaligned;
    wire        release_entry = launch_close || (entry_finish && !(entry_end && end_unaligned));
    wire        makes_record = is_close || ({1'b0, wp_q[4:0]} + bytes_now >= 6'd32);

    assign seq_ready = !entry_valid || release_entry;
    assign lit_take = launch_bytes ? lit_now : 6'd0;

    // SOURCE POINTER
    wire [1:0]  start_res = residue_add(residue_add(residue_add(wp_res_q, lit_len_res_q), start_carry ? 2'd2 : 2'd0),
                                    residue_add(residue_negate(offset_res_q), start_borrow ? 2'd1 : 2'd0));
    wire [1:0]  source_res = match_started ? sp_res_q : start_res;
    wire [16:0] sp_sum = {1'b0, source_now} + {11'd0, match_now};
    wire [1:0]  sp_next_res = residue_add(residue_add(source_res, residue_of(match_now)), sp_sum[16] ? 2'd2 : 2'd0);
    wire        sp_update = launch_bytes && (match_now != 6'd0);

    // LENGTH UPDATES
    wire [15:0] lit_next = lit_len_q - {10'd0, lit_now};
    wire [1:0]  lit_next_res = residue_add(lit_len_res_q, residue_negate(residue_of(lit_now)));
    wire [15:0] match_next = match_len_q - {10'd0, match_now};
    wire [1:0]  match_next_res = residue_add(match_len_res_q, residue_negate(residue_of(match_now)));

    // RESIDUE INJECTION
    wire [1:0]  inj_mask = inj_bit ? 2'b10 : 2'b01;
    wire        load = seq_valid && seq_ready;
    wire        wp_update = launch;
    wire        lengths_update = launch_bytes;
    wire        hit_wp = inj_arm && (inj_site == 3'd0) && wp_update;
    wire        hit_sp = inj_arm && (inj_site == 3'd1) && sp_update;
    wire        hit_offset = inj_arm && (inj_site == 3'd2) && load;
    wire        hit_lit = inj_arm && (inj_site == 3'd3) && (load || lengths_update);
    wire        hit_match = inj_arm && (inj_site == 3'd4) && (load || lengths_update);
    assign inj_flip = hit_wp || hit_sp || hit_offset || hit_lit || hit_match;

    // ERROR EVENTS
    wire [4:0]  error_rise = chk_err & ~error_seen;
    wire        fault_now = fault_pending || (error_rise != 5'd0);

    // ENTRY STATE
    always @(posedge clk_core) begin
        if (core_rst || flush) begin
            entry_valid <= 1'b0;
            closing <= 1'b0;
            match_started <= 1'b0;
            entries_loaded <= 1'b0;
            offset_q <= 16'd0;
            offset_res_q <= 2'd0;
            lit_len_q <= 16'd0;
            lit_len_res_q <= 2'd0;
            match_len_q <= 16'd0;
            match_len_res_q <= 2'd0;
            total_q <= 16'd0;
        end else if (load) begin
            entry_valid <= 1'b1;
            closing <= 1'b0;
            match_started <= 1'b0;
            entries_loaded <= 1'b1;
            offset_q <= seq_entry[15:0];
            offset_res_q <= seq_entry[17:16] ^ (hit_offset ? inj_mask : 2'b00);
            lit_len_q <= {5'd0, seq_entry[28:18]};
            lit_len_res_q <= seq_entry[30:29] ^ (hit_lit ? inj_mask : 2'b00);
            match_len_q <= {5'd0, seq_entry[41:31]};
            match_len_res_q <= seq_entry[43:42] ^ (hit_match ? inj_mask : 2'b00);
            total_q <= {5'd0, seq_entry[28:18]} + {5'd0, seq_entry[41:31]};
        end else begin
            if (release_entry) begin
                entry_valid <= 1'b0;
            end
            if (to_closing) begin
                closing <= 1'b1;
            end
            if (launch_close) begin
                closing <= 1'b0;
            end
            if (sp_update) begin
                match_started <= 1'b1;
            end
            if (lengths_update) begin
                lit_len_q <= lit_next;
                lit_len_res_q <= lit_next_res ^ (hit_lit ? inj_mask : 2'b00);
                match_len_q <= match_next;
                match_len_res_q <= match_next_res ^ (hit_match ? inj_mask : 2'b00);
                total_q <= total_q - {10'd0, bytes_now};
            end
        end
    end

    // entry flags
    always @(posedge clk_core) begin
        if (load) begin
            entry_end <= seq_entry[45];
            entry_format <= seq_entry[46];
            entry_marked <= seq_entry[47];
            entry_far <= (seq_entry[15:0] > 16'd256);
        end
    end

    // POINTER REGISTERS
    always @(posedge clk_core) begin
        if (core_rst || flush) begin
            wp_q <= 16'd0;
            wp_res_q <= 2'd0;
        end else if (wp_update) begin
            wp_q <= wp_next;
            wp_res_q <= wp_next_res ^ (hit_wp ? inj_mask : 2'b00);
        end
    end

    always @(posedge clk_core) begin
        if (core_rst || flush) begin
            sp_q <= 16'd0;
            sp_res_q <= 2'd0;
            sp_loaded <= 1'b0;
        end else if (sp_update) begin
            sp_q <= sp_sum[15:0];
            sp_res_q <= sp_next_res ^ (hit_sp ? inj_mask : 2'b00);
            sp_loaded <= 1'b1;
        end
    end

    // CREDITS
    always @(posedge clk_core) begin
        if (core_rst || flush) begin
            credits <= CREDITS;
        end else begin
            credits <= credits - ((launch && makes_record) ? 3'd1 : 3'd0) + (credit_return ? 3'd1 : 3'd0);
        end
    end

    // Residue errors are taken once per rising edge so a stale wrong residue marks one extent only.
    always @(posedge clk_core) begin
        if (core_rst || flush) begin
            error_seen <= 5'd0;
            fault_pending <= 1'b0;
            wp_fault <= 1'b0;
        end else begin
            error_seen <= chk_err;
            fault_pending <= fault_now && !launch;
            if (chk_err[0]) begin
                wp_fault <= 1'b1;
            end else if (launch_close) begin
                wp_fault <= 1'b0;
            end
        end
    end

    // CHECKED REGISTERS
    assign chk_value = {match_len_q, lit_len_q, offset_q, sp_q, wp_q};
    assign chk_res = {match_len_res_q, lit_len_res_q, offset_res_q, sp_res_q, wp_res_q};
    assign chk_live = {entries_loaded, entries_loaded, entries_loaded, sp_loaded, 1'b1};

    // LITERAL ROTATION
    reg [287:0] lanes_in;
    reg [287:0] rotate1;
    reg [287:0] rotate2;
    reg [287:0] rotate4;
    reg [287:0] rotate8;
    reg [287:0] lanes_rotated;
    integer     lane;
    always @* begin
        for (lane = 0; lane < 32; lane = lane + 1) begin
            lanes_in[9*lane +: 9] = {lit_parity[lane], lit_data[8*lane +: 8]};
        end
        rotate1 = wp_q[0] ? {lanes_in[278:0], lanes_in[287:279]} : lanes_in;
        rotate2 = wp_q[1] ? {rotate1[269:0], rotate1[287:270]} : rotate1;
        rotate4 = wp_q[2] ? {rotate2[251:0], rotate2[287:252]} : rotate2;
        rotate8 = wp_q[3] ? {rotate4[215:0], rotate4[287:216]} : rotate4;
        lanes_rotated = wp_q[4] ? {rotate8[143:0], rotate8[287:144]} : rotate8;
    end

    // CHUNK REGISTER
    always @(posedge clk_core) begin
        if (core_rst || flush) begin
            chunk_valid <= 1'b0;
        end else if (!hold) begin
            chunk_valid <= launch;
        end
    end

    always @(posedge clk_core) begin
        if (launch && !hold) begin
            chunk_wp <= wp_q;
            chunk_wp_end <= wp_next;
            chunk_lit <= is_close ? 6'd0 : lit_now;
            chunk_match <= is_close ? 6'd0 : match_now;
            chunk_offset <= offset_q;
            chunk_source <= source_now;
            chunk_distance <= {1'b0, offset_q} + 17'd1 - {11'd0, bytes_now};
            chunk_far <= entry_far && !is_close && (match_now != 6'd0);
            chunk_close <= is_close;
            chunk_record <= makes_record;
            chunk_end <= is_close || (entry_finish && entry_end && !end_unaligned);
            chunk_format <= entry_format;
            chunk_mark <= entry_marked || fault_now;
        end
    end

    wire lanes_clock;
    dcmp_clock_gate u_lanes_gate (
        .clk         (clk_core),
        .enable      (launch_bytes || core_rst),
        .test_enable (scan_en),
        .gated_clk   (lanes_clock)
    );

    always @(posedge lanes_clock) begin
        chunk_lanes <= lanes_rotated;
    end

endmodule
