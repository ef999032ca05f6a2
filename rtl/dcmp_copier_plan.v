// Copier chunk planner: entry intake, write and source pointers with residues, literal intake.
module dcmp_copier_plan #(
    parameter CREDITS = 6
) (
    input  wire         clk_core,
    input  wire         core_rst,
    input  wire         scan_en,
    input  wire         flush,

    // sequence entries
    input  wire         seq_valid,
    input  wire [63:0]  seq_entry,
    input  wire         seq_valid2,
    input  wire [63:0]  seq_entry2,
    output wire [1:0]   seq_take,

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
    input  wire [3:0]   inj_site,
    input  wire         inj_bit,
    output wire         inj_flip,
    output wire [143:0] chk_value,
    output wire [17:0]  chk_res,
    output wire [8:0]   chk_live,
    input  wire [8:0]   chk_err,

    // chunk to the read stage
    output reg          chunk_valid,
    output reg  [15:0]  chunk_wp,
    output reg  [15:0]  chunk_wp_end,
    output reg  [5:0]   chunk_lit,
    output reg  [5:0]   chunk_match,
    output reg  [15:0]  chunk_offset,
    output reg  [15:0]  chunk_source,
    output reg  [7:0]   chunk_banks,
    output reg          chunk_far,
    output reg          chunk_short,
    output reg          chunk_close,
    output reg          chunk_record,
    output reg          chunk_end,
    output reg          chunk_format,
    output reg          chunk_mark,
    output wire         chunk_late_mark,
    output reg  [287:0] chunk_lanes,
    output reg  [5:0]   chunk_pair_lit,
    output reg  [5:0]   chunk_pair_match,
    output reg  [15:0]  chunk_pair_offset,
    output reg  [15:0]  chunk_pair_source,
    output reg  [7:0]   chunk_pair_banks,
    output reg          chunk_pair_far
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

    // base-4 digits are each worth themselves modulo 3
    function [1:0] residue_of;
        input [5:0] value;
        reg   [1:0] digit0;
        reg   [1:0] digit1;
        reg   [1:0] digit2;
        begin
            digit0 = (value[1:0] == 2'd3) ? 2'd0 : value[1:0];
            digit1 = (value[3:2] == 2'd3) ? 2'd0 : value[3:2];
            digit2 = (value[5:4] == 2'd3) ? 2'd0 : value[5:4];
            residue_of = residue_add(residue_add(digit0, digit1), digit2);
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
    reg         entry_short;
    reg         lit_short;
    reg         match_started;
    reg         closing;
    reg         closing_format;
    reg         closing_mark;
    reg         entries_loaded;

    // POINTERS
    reg [15:0]  wp_q;
    reg [1:0]   wp_res_q;
    reg [15:0]  sp_q;
    reg [1:0]   sp_res_q;
    reg         sp_loaded;

    reg [15:0]  total_q;
    reg [10:0]  match_issued;
    reg [2:0]   credits;
    reg [8:0]   error_seen;
    reg         fault_pending;
    reg         fault_marked;
    reg         fault_next;
    reg         wp_fault;

    // SLOT B
    // The next entry as the parser wrote it, with sums and flags formed at its load.
    reg         b_valid;
    reg [15:0]  b_offset_q;
    reg [1:0]   b_offset_res_q;
    reg [10:0]  b_lit_q;
    reg [1:0]   b_lit_res_q;
    reg [10:0]  b_match_q;
    reg [1:0]   b_match_res_q;
    reg         b_end;
    reg         b_format;
    reg         b_marked;
    reg [11:0]  b_total;
    reg [15:0]  b_back;
    reg         b_back_borrow;
    reg         b_far;
    reg         b_joins;
    reg [15:0]  spb_q;
    reg [1:0]   spb_res_q;
    reg         spb_loaded;

    wire [15:0] b_offset = b_offset_q;
    wire [1:0]  b_offset_res = b_offset_res_q;
    wire [10:0] b_lit = b_lit_q;
    wire [1:0]  b_lit_res = b_lit_res_q;
    wire [10:0] b_match = b_match_q;
    wire [1:0]  b_match_res = b_match_res_q;
    wire [47:0] b_entry = {b_marked, b_format, b_end, 1'b0, b_match_res_q, b_match_q,
                           b_lit_res_q, b_lit_q, b_offset_res_q, b_offset_q};

    // LITERAL AND MATCH SIZES
    // Only one compare against lit_avail and one mux sit before the pointer adder. The cap and
    // the capped remaining total come from registers.
    wire        lit_fits = (lit_len_q[15:6] == 10'd0) && (lit_len_q[5:0] <= lit_avail);
    wire [1:0]  source_low = sp_q[1:0] + match_issued[1:0];
    wire [15:0] source_next = sp_q + {5'd0, match_issued};
    wire [5:0]  far_cap = match_started ? 6'd32 - {4'd0, source_low}
                        : lit_short ? 6'd29 + {4'd0, lit_len_q[1:0]}
                        : 6'd32;
    wire [5:0]  chunk_cap = entry_far ? far_cap : 6'd32;
    wire        total_over = (total_q[15:6] != 10'd0) || (total_q[5:0] > chunk_cap);
    wire [5:0]  total_capped = total_over ? chunk_cap : total_q[5:0];
    wire [5:0]  bytes_now = lit_fits ? total_capped : lit_avail;
    wire [5:0]  lit_now = lit_fits ? lit_len_q[5:0] : lit_avail;
    wire [5:0]  match_now = lit_fits ? total_capped - lit_len_q[5:0] : 6'd0;
    wire        match_done = lit_fits && !total_over;

    // The source pointer register holds the match's first source byte for the whole entry,
    // and later chunks add the match bytes already issued.
    wire [15:0] wp_plus_lit = wp_q + lit_len_q;
    wire        start_carry = (wp_plus_lit < wp_q);
    wire [16:0] start_diff = {1'b0, wp_plus_lit} - {1'b0, offset_q};
    wire        start_borrow = start_diff[16];
    wire [15:0] source_now = match_started ? source_next : start_diff[15:0];

    // CHUNK KIND
    // An extent that ends inside a beat gets a close step of its own, after its last entry
    // has left, so the next entry can load meanwhile and seq_ready does not wait on the adder.
    wire        zero_end = entry_end && (lit_len_q == 16'd0) && (match_len_q == 16'd0);
    wire        is_close = closing || (entry_valid && zero_end);
    wire        can_go = !hold && (credits != 3'd0);
    wire        launch_bytes = entry_valid && !is_close && can_go && (bytes_now != 6'd0);
    wire        launch_close = is_close && can_go;
    wire        launch = launch_bytes || launch_close;
    wire        entry_finish = entry_valid && !is_close && can_go && match_done;

    // PAIRING
    // A cycle that ends entry A may also place the first bytes of B. Everything but the literal
    // count comes from registers, and B's literal count is compared with lit_avail beside A's.
    wire [5:0]  a_bytes = total_q[5:0];
    wire [5:0]  room = 6'd32 - a_bytes;
    wire        b_lit_over = ({1'b0, b_lit} >= {6'd0, room});
    wire [5:0]  b_lit_now = b_lit_over ? room : b_lit[5:0];
    wire [5:0]  b_match_room = room - b_lit_now;
    wire        b_match_over = ({1'b0, b_match} > {6'd0, b_match_room});
    wire [5:0]  b_match_now = b_match_over ? b_match_room : b_match[5:0];
    wire        b_fits = (b_total <= {6'd0, room});
    wire [5:0]  pair_bytes = b_lit_now + b_match_now;
    wire [5:0]  pair_advance = b_fits ? a_bytes + b_total[5:0] : 6'd32;

    // B's match source: A's end plus B's literals minus B's offset, with its own residue
    wire [15:0] a_end = {low_rest[6] ? high_next : wp_q[15:6], low_rest[5:0]};
    wire [16:0] pair_diff = {1'b0, a_end} - {1'b0, b_back};
    wire [15:0] pair_source = pair_diff[15:0];
    wire [1:0]  pair_source_res = residue_add(residue_add(res_rest, b_lit_res),
                                              residue_add(residue_negate(b_offset_res),
                                                          residue_add(b_back_borrow ? 2'd2 : 2'd0, pair_diff[16] ? 2'd1 : 2'd0)));

    // banks of B's read and of A's read in the same cycle
    wire [2:0]  pair_span_low = {1'b0, b_match_now[1:0]} + {1'b0, pair_source[1:0]};
    wire [3:0]  pair_word_span = b_match_now[5:2] + {3'd0, pair_span_low != 3'd0} + {3'd0, pair_span_low > 3'd4};
    wire [7:0]  pair_span_mask = pair_word_span[3] ? 8'hff : ((8'd1 << pair_word_span[2:0]) - 8'd1);
    wire        pair_too_wide = ({4'd0, pair_source[1:0]} + b_match_now) > 6'd32;
    wire [5:0]  a_match_end = total_q[5:0] - lit_len_q[5:0];
    wire [2:0]  a_span_low = {1'b0, a_match_end[1:0]} + {1'b0, source_now[1:0]};
    wire [3:0]  a_word_span = a_match_end[5:2] + {3'd0, a_span_low != 3'd0} + {3'd0, a_span_low > 3'd4};
    wire [7:0]  a_span_mask = a_word_span[3] ? 8'hff : ((8'd1 << a_word_span[2:0]) - 8'd1);
    reg  [7:0]  pair_banks;
    reg  [7:0]  a_end_banks;
    integer     pair_bank;
    always @* begin
        for (pair_bank = 0; pair_bank < 8; pair_bank = pair_bank + 1) begin
            pair_banks[pair_bank] = pair_span_mask[pair_bank[2:0] - pair_source[4:2]];
            a_end_banks[pair_bank] = a_span_mask[pair_bank[2:0] - source_now[4:2]];
        end
    end

    wire        pair_reads = b_far && (b_match_now != 6'd0);
    wire        a_reads = entry_far && (a_match_end != 6'd0);
    wire        pair_bank_free = !pair_reads || (!pair_too_wide && !(a_reads && ((a_end_banks & pair_banks) != 8'd0)));
    wire        a_ends = entry_valid && !is_close && !total_over && (a_bytes != 6'd32);
    wire        pair_extent = !entry_end && !b_end;
    wire        pair_one_literal = (lit_len_q == 16'd0) || (b_lit == 11'd0);
    wire        pair_static = a_ends && b_valid && pair_extent && b_joins && pair_one_literal && pair_bank_free;
    wire        pair_go = pair_static && (b_lit_now <= lit_avail);

    // WRITE POINTER LOOP
    // Carry select over the three possible advances: the capped remaining total and the
    // close padding come from registers, only the literal count comes late. Each candidate
    // gets its low sum and its residue in parallel, and lit_fits and is_close pick one.
    wire [5:0]  pad = {1'b0, (5'd0 - wp_q[4:0])};
    wire [9:0]  high_next = wp_q[15:6] + 10'd1;
    wire        high_full = (wp_q[15:6] == 10'h3ff);
    wire [6:0]  low_cap = {1'b0, wp_q[5:0]} + {1'b0, chunk_cap};
    wire [6:0]  low_rest = {1'b0, wp_q[5:0]} + {1'b0, total_q[5:0]};
    wire [6:0]  low_total = total_over ? low_cap : low_rest;
    wire [6:0]  low_lit = {1'b0, wp_q[5:0]} + {1'b0, lit_avail};
    wire [6:0]  low_pad = {1'b0, wp_q[5:0]} + {1'b0, pad};
    wire [1:0]  res_cap = residue_add(residue_add(wp_res_q, residue_of(chunk_cap)), (low_cap[6] && high_full) ? 2'd2 : 2'd0);
    wire [1:0]  res_rest = residue_add(residue_add(wp_res_q, residue_of(total_q[5:0])), (low_rest[6] && high_full) ? 2'd2 : 2'd0);
    wire [1:0]  res_total = total_over ? res_cap : res_rest;
    wire [1:0]  res_lit = residue_add(residue_add(wp_res_q, residue_of(lit_avail)), (low_lit[6] && high_full) ? 2'd2 : 2'd0);
    wire [1:0]  res_pad = residue_add(residue_add(wp_res_q, residue_of(pad)), (low_pad[6] && high_full) ? 2'd2 : 2'd0);
    wire [6:0]  low_pair = {1'b0, wp_q[5:0]} + {1'b0, pair_advance};
    wire [1:0]  res_pair = residue_add(residue_add(wp_res_q, residue_of(pair_advance)), (low_pair[6] && high_full) ? 2'd2 : 2'd0);
    wire [6:0]  low_fit = pair_go ? low_pair : low_total;
    wire [1:0]  res_fit = pair_go ? res_pair : res_total;
    wire [6:0]  low_sum = is_close ? low_pad : lit_fits ? low_fit : low_lit;
    wire [1:0]  wp_sum_res = is_close ? res_pad : lit_fits ? res_fit : res_lit;
    wire [15:0] wp_sum = {low_sum[6] ? high_next : wp_q[15:6], low_sum[5:0]};
    wire        wp_resync = is_close && wp_fault;
    wire [15:0] wp_next = wp_resync ? 16'd0 : wp_sum;
    wire [1:0]  wp_next_res = wp_resync ? 2'd0 : wp_sum_res;
    wire        end_unaligned = (wp_sum[4:0] != 5'd0);
    // An extent whose write pointer failed its check gets a close step even when it ends on a
    // beat boundary, so that the pointer is back in step before the next extent starts.
    wire        needs_close = end_unaligned || wp_fault || chk_err[0];
    wire        to_closing = entry_finish && entry_end && needs_close;
    wire        release_entry = entry_finish || (launch_close && !closing);
    wire        makes_record = is_close || (low_sum[6:5] != {1'b0, wp_q[5]});

    // SLOT MOVES
    // A takes B when A leaves, B advanced when B did not fit its paired cycle, or the parser's
    // next entry when B is empty or ended in the pair. B refills from the parser's next entry
    // not taken by A.
    wire        pair_launch = launch_bytes && lit_fits && pair_go;
    wire        a_free = !entry_valid || release_entry;
    wire        a_from_b = a_free && b_valid && !pair_launch;
    wire        a_from_pair = pair_launch && !b_fits;
    wire        a_from_head = a_free && !a_from_b && !a_from_pair && seq_valid;
    wire        b_free = !b_valid || a_from_b || pair_launch;
    wire        b_from_first = b_free && !a_from_head && seq_valid;
    wire        b_from_second = b_free && a_from_head && seq_valid2;
    wire        b_load = b_from_first || b_from_second;
    wire [47:0] b_load_entry = b_from_second ? seq_entry2[47:0] : seq_entry[47:0];
    wire [47:0] a_load_entry = a_from_b ? b_entry : seq_entry[47:0];

    assign seq_take = {1'b0, a_from_head} + {1'b0, b_load};
    assign lit_take = launch_bytes ? lit_now + (pair_launch ? b_lit_now : 6'd0) : 6'd0;

    // SOURCE POINTER
    wire [1:0]  start_res = residue_add(residue_add(residue_add(wp_res_q, lit_len_res_q), start_carry ? 2'd2 : 2'd0),
                                        residue_add(residue_negate(offset_res_q), start_borrow ? 2'd1 : 2'd0));
    wire        sp_update = launch_bytes && (match_now != 6'd0) && !match_started;
    wire        sp_from_pair = a_from_pair && (b_match_now != 6'd0);
    wire        sp_load = sp_from_pair || sp_update;
    wire        spb_update = pair_launch && (b_match_now != 6'd0);

    // LENGTH UPDATES
    // Both outcomes come from registers, and lit_fits only picks one.
    wire [5:0]  match_fit_cap = chunk_cap - lit_len_q[5:0];
    wire [5:0]  match_fit_rest = total_q[5:0] - lit_len_q[5:0];
    wire [5:0]  match_fit = total_over ? match_fit_cap : match_fit_rest;
    wire [10:0] issued_cap = match_issued + {5'd0, match_fit_cap};
    wire [15:0] lit_left = lit_len_q - {10'd0, lit_avail};
    wire [1:0]  lit_left_res = residue_add(lit_len_res_q, residue_negate(residue_of(lit_avail)));
    wire [15:0] lit_next = lit_fits ? 16'd0 : lit_left;
    wire [1:0]  lit_done_res = residue_add(lit_len_res_q, residue_negate(residue_of(lit_len_q[5:0])));
    wire [1:0]  lit_next_res = lit_fits ? lit_done_res : lit_left_res;
    // a remaining total under the cap ends the entry, so its match length becomes zero
    wire [15:0] match_left = total_over ? match_len_q - {10'd0, match_fit_cap} : 16'd0;
    wire [1:0]  match_left_res = residue_add(match_len_res_q, residue_negate(residue_of(match_fit)));
    wire [15:0] match_next = lit_fits ? match_left : match_len_q;
    wire [1:0]  match_next_res = lit_fits ? match_left_res : match_len_res_q;
    wire [15:0] total_left_fit = total_q - {10'd0, total_capped};
    wire [15:0] total_left_lit = total_q - {10'd0, lit_avail};

    // B AFTER ITS PAIRED CYCLE
    wire [10:0] b_lit_left = b_lit - {5'd0, b_lit_now};
    wire [1:0]  b_lit_left_res = residue_add(b_lit_res, residue_negate(residue_of(b_lit_now)));
    wire [10:0] b_match_left = b_match - {5'd0, b_match_now};
    wire [1:0]  b_match_left_res = residue_add(b_match_res, residue_negate(residue_of(b_match_now)));
    wire [11:0] b_total_left = b_total - {6'd0, pair_bytes};

    // RESIDUE INJECTION
    // Every branch that loads a site's register applies its flip. A flush or reset clears the
    // registers, so no flip is made in it. The write pointer is not flipped by a launch that ends
    // an extent's last entry or by a close step, as its check would fire only after the extent had
    // ended and the fault would reach the next extent. The injection stays armed for the next update.
    wire [1:0]  inj_mask = inj_bit ? 2'b10 : 2'b01;
    wire        inj_live = inj_arm && !core_rst && !flush;
    wire        load_raw = a_from_b || a_from_head;
    wire        load = load_raw || a_from_pair;
    wire        wp_update = launch;
    wire        lengths_update = launch_bytes;
    wire        hit_wp = inj_live && (inj_site == 4'd0) && wp_update && !is_close && !(entry_finish && entry_end);
    wire        hit_sp = inj_live && (inj_site == 4'd1) && sp_load;
    wire        hit_offset = inj_live && (inj_site == 4'd2) && load;
    wire        hit_lit = inj_live && (inj_site == 4'd3) && (load || lengths_update);
    wire        hit_match = inj_live && (inj_site == 4'd4) && (load || lengths_update);
    wire        hit_spb = inj_live && (inj_site == 4'd5) && spb_update;
    wire        hit_b_offset = inj_live && (inj_site == 4'd6) && b_load;
    wire        hit_b_lit = inj_live && (inj_site == 4'd7) && b_load;
    wire        hit_b_match = inj_live && (inj_site == 4'd8) && b_load;
    assign inj_flip = hit_wp || hit_sp || hit_offset || hit_lit || hit_match
                      || hit_spb || hit_b_offset || hit_b_lit || hit_b_match;

    // ERROR EVENTS
    // A mismatch marks the extent that owns the checked value. The write pointer, B's source
    // pointer and slot B's fields belong to the next chunk to launch. Slot A's fields belong to
    // A's entry, which is the next extent's while the close step of an extent waits. A value
    // left by the chunk that ended its extent belongs to that chunk, which is marked where it
    // stands, in the chunk register or as it enters the read stage.
    wire [8:0]  error_rise = chk_err & ~error_seen;
    wire        fields_rise = error_rise[2] || error_rise[3] || error_rise[4];
    wire        fields_after = fields_rise && entry_valid && closing;
    wire        fields_late = fields_rise && !entry_valid && chunk_valid && chunk_end;
    wire        source_late = error_rise[1] && !(entry_valid && match_started) && chunk_valid && chunk_end;
    wire        next_rise = error_rise[0] || error_rise[5] || error_rise[6] || error_rise[7] || error_rise[8]
                            || (fields_rise && !fields_after && !fields_late) || (error_rise[1] && !source_late);
    wire        fault_now = fault_pending || next_rise;
    assign chunk_late_mark = fields_late || source_late;

    // ENTRY STATE
    always @(posedge clk_core) begin
        if (core_rst || flush) begin
            entry_valid <= 1'b0;
            match_started <= 1'b0;
            offset_q <= 16'd0;
            offset_res_q <= 2'd0;
            lit_len_q <= 16'd0;
            lit_len_res_q <= 2'd0;
            lit_short <= 1'b1;
            match_len_q <= 16'd0;
            match_len_res_q <= 2'd0;
            total_q <= 16'd0;
        end else if (a_from_pair) begin
            entry_valid <= 1'b1;
            match_started <= (b_match_now != 6'd0);
            offset_q <= b_offset;
            offset_res_q <= b_offset_res ^ (hit_offset ? inj_mask : 2'b00);
            lit_len_q <= {5'd0, b_lit_left};
            lit_short <= (b_lit_left[10:2] == 9'd0);
            lit_len_res_q <= b_lit_left_res ^ (hit_lit ? inj_mask : 2'b00);
            match_len_q <= {5'd0, b_match_left};
            match_len_res_q <= b_match_left_res ^ (hit_match ? inj_mask : 2'b00);
            total_q <= {4'd0, b_total_left};
        end else if (load_raw) begin
            entry_valid <= 1'b1;
            match_started <= 1'b0;
            offset_q <= a_load_entry[15:0];
            offset_res_q <= a_load_entry[17:16] ^ (hit_offset ? inj_mask : 2'b00);
            lit_len_q <= {5'd0, a_load_entry[28:18]};
            lit_short <= (a_load_entry[28:20] == 9'd0);
            lit_len_res_q <= a_load_entry[30:29] ^ (hit_lit ? inj_mask : 2'b00);
            match_len_q <= {5'd0, a_load_entry[41:31]};
            match_len_res_q <= a_load_entry[43:42] ^ (hit_match ? inj_mask : 2'b00);
            total_q <= {5'd0, a_load_entry[28:18]} + {5'd0, a_load_entry[41:31]};
        end else begin
            if (release_entry) begin
                entry_valid <= 1'b0;
            end
            if (launch_bytes && (match_now != 6'd0)) begin
                match_started <= 1'b1;
            end
            if (lengths_update) begin
                lit_len_q <= lit_next;
                lit_short <= lit_fits || (lit_left[15:2] == 14'd0);
                lit_len_res_q <= lit_next_res ^ (hit_lit ? inj_mask : 2'b00);
                match_len_q <= match_next;
                match_len_res_q <= match_next_res ^ (hit_match ? inj_mask : 2'b00);
                total_q <= lit_fits ? total_left_fit : total_left_lit;
            end
        end
    end

    // CLOSE STEP
    always @(posedge clk_core) begin
        if (core_rst || flush) begin
            closing <= 1'b0;
        end else if (to_closing) begin
            closing <= 1'b1;
        end else if (launch_close && closing) begin
            closing <= 1'b0;
        end
    end

    always @(posedge clk_core) begin
        if (to_closing) begin
            closing_format <= entry_format;
            closing_mark <= entry_marked;
        end
    end

    // entry flags
    always @(posedge clk_core) begin
        if (a_from_pair) begin
            entry_end <= b_end;
            entry_format <= b_format;
            entry_marked <= b_marked;
            entry_far <= b_far;
            entry_short <= 1'b0;
        end else if (load_raw) begin
            entry_end <= a_load_entry[45];
            entry_format <= a_load_entry[46];
            entry_marked <= a_load_entry[47];
            entry_far <= (a_load_entry[15:0] > 16'd256);
            entry_short <= (a_load_entry[15:0] < 16'd32);
        end
    end

    // SLOT B REGISTERS
    always @(posedge clk_core) begin
        if (core_rst || flush) begin
            b_valid <= 1'b0;
        end else if (b_load) begin
            b_valid <= 1'b1;
        end else if (b_free) begin
            b_valid <= 1'b0;
        end
    end

    wire [16:0] b_load_back = {1'b0, b_load_entry[15:0]} - {6'd0, b_load_entry[28:18]};

    always @(posedge clk_core) begin
        if (b_load) begin
            b_offset_q <= b_load_entry[15:0];
            b_offset_res_q <= b_load_entry[17:16] ^ (hit_b_offset ? inj_mask : 2'b00);
            b_lit_q <= b_load_entry[28:18];
            b_lit_res_q <= b_load_entry[30:29] ^ (hit_b_lit ? inj_mask : 2'b00);
            b_match_q <= b_load_entry[41:31];
            b_match_res_q <= b_load_entry[43:42] ^ (hit_b_match ? inj_mask : 2'b00);
            b_end <= b_load_entry[45];
            b_format <= b_load_entry[46];
            b_marked <= b_load_entry[47];
            b_total <= {1'b0, b_load_entry[28:18]} + {1'b0, b_load_entry[41:31]};
            b_back <= b_load_back[15:0];
            b_back_borrow <= b_load_back[16];
            b_far <= (b_load_entry[15:0] > 16'd256);
            b_joins <= (b_load_entry[15:0] >= 16'd64);
        end
    end

    always @(posedge clk_core) begin
        if (core_rst || flush) begin
            spb_q <= 16'd0;
            spb_res_q <= 2'd0;
        end else if (spb_update) begin
            spb_q <= pair_source;
            spb_res_q <= pair_source_res ^ (hit_spb ? inj_mask : 2'b00);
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
        end else if (sp_from_pair) begin
            sp_q <= pair_source;
            sp_res_q <= pair_source_res ^ (hit_sp ? inj_mask : 2'b00);
        end else if (sp_update) begin
            sp_q <= start_diff[15:0];
            sp_res_q <= start_res ^ (hit_sp ? inj_mask : 2'b00);
        end
    end

    always @(posedge clk_core) begin
        if (a_from_pair) begin
            match_issued <= {5'd0, b_match_now};
        end else if (load_raw) begin
            match_issued <= 11'd0;
        end else if (launch_bytes && lit_fits && total_over) begin
            match_issued <= issued_cap;
        end
    end

    // CREDITS
    // One for each slot of the assembler's record queue, whose depth is the same six.
    always @(posedge clk_core) begin
        if (core_rst || flush) begin
            credits <= CREDITS;
        end else begin
            credits <= credits - ((launch && makes_record) ? 3'd1 : 3'd0) + (credit_return ? 3'd1 : 3'd0);
        end
    end

    // Residue errors are taken once per rising edge so a stale wrong residue marks one extent only.
    // Every later chunk of that extent is marked too, so that none waits on a faulty offset. A
    // fault of the next extent's first entry, seen while the close step waits, is kept for it.
    // The close step that puts the write pointer back in step ends its fault.
    wire        extent_ends = is_close || (entry_finish && entry_end && !needs_close);
    always @(posedge clk_core) begin
        if (core_rst || flush) begin
            error_seen <= 9'd0;
            fault_pending <= 1'b0;
            fault_marked <= 1'b0;
            fault_next <= 1'b0;
            wp_fault <= 1'b0;
        end else begin
            error_seen <= chk_err;
            fault_pending <= fault_now && !launch;
            if (launch && extent_ends) begin
                fault_marked <= fault_next || fields_after;
                fault_next <= 1'b0;
            end else begin
                if (fault_now) begin
                    fault_marked <= 1'b1;
                end
                if (fields_after) begin
                    fault_next <= 1'b1;
                end
            end
            if (launch_close && wp_fault) begin
                wp_fault <= 1'b0;
            end else if (chk_err[0]) begin
                wp_fault <= 1'b1;
            end
        end
    end

    // CHECKED REGISTERS
    // A's fields and both source pointers are checked while their entry or extent is in flight
    // and in the cycle after each update. A value left stale by a failed extent is therefore not
    // checked, and the next load brings the register back in step.
    always @(posedge clk_core) begin
        if (core_rst || flush) begin
            entries_loaded <= 1'b0;
            sp_loaded <= 1'b0;
            spb_loaded <= 1'b0;
        end else begin
            entries_loaded <= load || lengths_update || (entry_valid && !release_entry);
            sp_loaded <= sp_load || (entry_valid && match_started && !release_entry);
            spb_loaded <= spb_update || (spb_loaded && !(launch && extent_ends));
        end
    end

    // B's fields are checked while A holds an entry of the same extent, so that a mismatch marks
    // B's extent; otherwise A's checks see them after the move.
    wire        b_live = b_valid && entry_valid && !entry_end && !closing;
    assign chk_value = {5'd0, b_match, 5'd0, b_lit, b_offset, spb_q, match_len_q, lit_len_q, offset_q, sp_q, wp_q};
    assign chk_res = {b_match_res, b_lit_res, b_offset_res, spb_res_q, match_len_res_q, lit_len_res_q, offset_res_q, sp_res_q, wp_res_q};
    assign chk_live = {b_live, b_live, b_live, spb_loaded, entries_loaded, entries_loaded, entries_loaded, sp_loaded, 1'b1};

    // LITERAL ROTATION
    reg [287:0] lanes_in;
    reg [287:0] rotate1;
    reg [287:0] rotate2;
    reg [287:0] rotate4;
    reg [287:0] rotate8;
    reg [287:0] lanes_rotated;
    integer     lane;
    // With no literals left in A, any literals of the cycle are B's and start after A's bytes.
    wire [4:0]  lit_lane = wp_q[4:0] + ((lit_len_q == 16'd0) ? total_q[4:0] : 5'd0);
    always @* begin
        for (lane = 0; lane < 32; lane = lane + 1) begin
            lanes_in[9*lane +: 9] = {lit_parity[lane], lit_data[8*lane +: 8]};
        end
        rotate1 = lit_lane[0] ? {lanes_in[278:0], lanes_in[287:279]} : lanes_in;
        rotate2 = lit_lane[1] ? {rotate1[269:0], rotate1[287:270]} : rotate1;
        rotate4 = lit_lane[2] ? {rotate2[251:0], rotate2[287:252]} : rotate2;
        rotate8 = lit_lane[3] ? {rotate4[215:0], rotate4[287:216]} : rotate4;
        lanes_rotated = lit_lane[4] ? {rotate8[143:0], rotate8[287:144]} : rotate8;
    end

    // BANKS OF A FAR READ
    wire [2:0]  span_low = {1'b0, match_now[1:0]} + {1'b0, source_now[1:0]};
    wire [3:0]  word_span = match_now[5:2] + {3'd0, span_low != 3'd0} + {3'd0, span_low > 3'd4};
    wire [7:0]  span_mask = word_span[3] ? 8'hff : ((8'd1 << word_span[2:0]) - 8'd1);
    reg  [7:0]  banks_now;
    integer     bank;
    always @* begin
        for (bank = 0; bank < 8; bank = bank + 1) begin
            banks_now[bank] = span_mask[bank[2:0] - source_now[4:2]];
        end
    end

    // CHUNK REGISTER
    always @(posedge clk_core) begin
        if (core_rst || flush) begin
            chunk_valid <= 1'b0;
        end else if (!hold) begin
            chunk_valid <= launch;
        end
    end

    // The data fields load whenever the read stage moves, and chunk_valid qualifies them.
    always @(posedge clk_core) begin
        if (!hold) begin
            chunk_wp <= wp_q;
            chunk_wp_end <= wp_next;
            chunk_lit <= is_close ? 6'd0 : lit_now;
            chunk_match <= is_close ? 6'd0 : match_now;
            chunk_offset <= offset_q;
            chunk_source <= source_now;
            chunk_banks <= banks_now;
            chunk_far <= entry_far && !is_close && (match_now != 6'd0);
            chunk_short <= entry_short;
            chunk_close <= is_close;
            chunk_record <= makes_record;
            chunk_end <= extent_ends;
            chunk_format <= closing ? closing_format : entry_format;
            chunk_mark <= (closing ? closing_mark : entry_marked) || fault_now || fault_marked || wp_fault
                          || (pair_launch && b_marked);
            chunk_pair_lit <= pair_launch ? b_lit_now : 6'd0;
            chunk_pair_match <= pair_launch ? b_match_now : 6'd0;
            chunk_pair_offset <= b_offset;
            chunk_pair_source <= pair_source;
            chunk_pair_banks <= pair_banks;
            chunk_pair_far <= pair_launch && pair_reads;
        end else if (chunk_late_mark) begin
            chunk_mark <= 1'b1;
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
