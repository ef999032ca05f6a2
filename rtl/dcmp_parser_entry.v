// One lane of queue entries, with its offset carried from decode through two stages.
module dcmp_parser_entry (
    input  wire        clk_core,
    input  wire        clear,
    input  wire        load,
    input  wire        in_valid,
    input  wire [15:0] pending_next,
    input  wire [1:0]  pending_next_residue,
    input  wire        item_load,
    input  wire [15:0] item_next,
    input  wire [1:0]  item_next_residue,
    input  wire [10:0] in_lit_len,
    input  wire [1:0]  in_lit_len_residue,
    input  wire [10:0] in_match_len,
    input  wire [1:0]  in_match_len_residue,
    input  wire        in_first,
    input  wire        in_end,
    input  wire        in_format_error,
    input  wire [11:0] in_lit_pos,
    output reg         valid,
    output wire [46:0] fields,
    output reg  [11:0] lit_pos,
    output wire [15:0] pending_offset,
    output wire [1:0]  pending_offset_residue,
    output wire [15:0] item_offset,
    output wire [15:0] offset_value,
    output wire [1:0]  offset_residue,
    output wire [10:0] lit_len_value,
    output wire [1:0]  lit_len_residue,
    output wire [10:0] match_len_value,
    output wire [1:0]  match_len_residue
);

    // OFFSET STAGES
    // The residue is made from the offset bytes at decode and only moves with the value from here on.
    reg [15:0] pending_offset_q;
    reg [1:0]  pending_offset_res_q;
    reg [15:0] item_offset_q;
    reg [1:0]  item_offset_res_q;

    always @(posedge clk_core) begin
        pending_offset_q <= pending_next;
        pending_offset_res_q <= pending_next_residue;
    end

    always @(posedge clk_core) begin
        if (item_load) begin
            item_offset_q <= item_next;
            item_offset_res_q <= item_next_residue;
        end
    end

    // A bad entry's offset is forced to 0. Its residue keeps any disagreement of the item's offset
    // with its own residue, since an upset can be what made the entry bad.
    wire [1:0] item_value_residue;

    dcmp_mod3 u_item_residue (
        .value   (item_offset_q),
        .residue (item_value_residue)
    );

    wire item_disagrees = item_value_residue != item_offset_res_q;

    // The lengths of a bad entry are forced to 0 in the same way, since the format checks judge
    // them before their residues are checked.
    wire [1:0] lit_len_value_residue;
    wire [1:0] match_len_value_residue;

    dcmp_mod3 u_lit_len_residue (
        .value   ({5'd0, in_lit_len}),
        .residue (lit_len_value_residue)
    );

    dcmp_mod3 u_match_len_residue (
        .value   ({5'd0, in_match_len}),
        .residue (match_len_value_residue)
    );

    wire lit_len_disagrees = lit_len_value_residue != in_lit_len_residue;
    wire match_len_disagrees = match_len_value_residue != in_match_len_residue;

    // CHECKED REGISTERS
    reg [15:0] offset_q;
    reg [1:0]  offset_res_q;
    reg [10:0] lit_len_q;
    reg [1:0]  lit_len_res_q;
    reg [10:0] match_len_q;
    reg [1:0]  match_len_res_q;

    // FLAGS
    reg first;
    reg last;
    reg format_error;

    always @(posedge clk_core) begin
        if (clear) begin
            valid <= 1'b0;
        end else if (load) begin
            valid <= in_valid;
        end
    end

    always @(posedge clk_core) begin
        if (load) begin
            offset_q <= in_format_error ? 16'd0 : item_offset_q;
            offset_res_q <= in_format_error ? {1'b0, item_disagrees} : item_offset_res_q;
            lit_len_q <= in_format_error ? 11'd0 : in_lit_len;
            lit_len_res_q <= in_format_error ? {1'b0, lit_len_disagrees} : in_lit_len_residue;
            match_len_q <= in_format_error ? 11'd0 : in_match_len;
            match_len_res_q <= in_format_error ? {1'b0, match_len_disagrees} : in_match_len_residue;
            first <= in_first;
            last <= in_end;
            format_error <= in_format_error;
            lit_pos <= in_lit_pos;
        end
    end

    assign fields = {format_error, last, first, match_len_res_q, match_len_q, lit_len_res_q, lit_len_q, offset_res_q, offset_q};

    assign pending_offset = pending_offset_q;
    assign pending_offset_residue = pending_offset_res_q;
    assign item_offset = item_offset_q;
    assign offset_value = offset_q;
    assign offset_residue = offset_res_q;
    assign lit_len_value = lit_len_q;
    assign lit_len_residue = lit_len_res_q;
    assign match_len_value = match_len_q;
    assign match_len_residue = match_len_res_q;

endmodule
