// Residue and parity checkers with first-error capture for job control.
module dcmp_check #(
    parameter PARSER_LANES = 2
) (
    input  wire                         clk_core,
    input  wire                         core_rst,

    // PARSER SITES
    input  wire [16*3*PARSER_LANES-1:0] ps_chk_value,
    input  wire [2*3*PARSER_LANES-1:0]  ps_chk_res,
    input  wire [3*PARSER_LANES-1:0]    ps_chk_live,
    output wire [3*PARSER_LANES-1:0]    ps_chk_err,

    // COPIER SITES
    input  wire [16*9-1:0]              cp_chk_value,
    input  wire [2*9-1:0]               cp_chk_res,
    input  wire [8:0]                   cp_chk_live,
    output wire [8:0]                   cp_chk_err,

    // PARITY LANES
    input  wire [9*64-1:0]              par_lanes,
    input  wire [63:0]                  par_live,
    output wire [63:0]                  par_err,

    // ERROR CAPTURE
    output reg                          err_event,
    output reg  [4:0]                   err_class
);

    localparam PARSER_SITES = 3 * PARSER_LANES;
    localparam COPIER_SITES = 9;
    localparam CLASSES = 10;

    genvar site;
    genvar lane;

    // RESIDUE CHECKS
    // A stored code of 3 never equals a computed residue, so it always mismatches.
    generate
        for (site = 0; site < PARSER_SITES; site = site + 1) begin : g_parser_site
            wire [1:0] residue;

            dcmp_mod3 u_mod3 (
                .value   (ps_chk_value[16*site +: 16]),
                .residue (residue)
            );

            assign ps_chk_err[site] = ps_chk_live[site] & (residue != ps_chk_res[2*site +: 2]);
        end

        for (site = 0; site < COPIER_SITES; site = site + 1) begin : g_copier_site
            wire [1:0] residue;

            dcmp_mod3 u_mod3 (
                .value   (cp_chk_value[16*site +: 16]),
                .residue (residue)
            );

            assign cp_chk_err[site] = cp_chk_live[site] & (residue != cp_chk_res[2*site +: 2]);
        end
    endgenerate

    // PARITY CHECKS
    generate
        for (lane = 0; lane < 64; lane = lane + 1) begin : g_parity_lane
            assign par_err[lane] = par_live[lane] & (^par_lanes[9*lane +: 9]);
        end
    endgenerate

    // SITE CLASSES
    // Parser sites are lane-major (offset, literal length, match length), so
    // classes 0 to 2 merge the lanes.
    reg [CLASSES-1:0] class_hit;
    integer parser_lane;

    always @* begin
        class_hit = {CLASSES{1'b0}};
        for (parser_lane = 0; parser_lane < PARSER_LANES; parser_lane = parser_lane + 1) begin
            class_hit[0] = class_hit[0] | ps_chk_err[3*parser_lane];
            class_hit[1] = class_hit[1] | ps_chk_err[3*parser_lane+1];
            class_hit[2] = class_hit[2] | ps_chk_err[3*parser_lane+2];
        end
        // the paired entry's source pointer, offset and lengths report as the current entry's
        class_hit[7:3] = cp_chk_err[4:0] | {cp_chk_err[8:5], 1'b0};
        class_hit[8] = |par_err[31:0];
        class_hit[9] = |par_err[63:32];
    end

    // lowest class first
    reg [4:0] first_class;
    integer class_index;

    always @* begin
        first_class = 5'd0;
        for (class_index = CLASSES - 1; class_index >= 0; class_index = class_index - 1) begin
            if (class_hit[class_index]) begin
                first_class = class_index[4:0];
            end
        end
    end

    // CAPTURE
    always @(posedge clk_core) begin
        if (core_rst) begin
            err_event <= 1'b0;
        end
        else begin
            err_event <= |class_hit;
        end
    end

    always @(posedge clk_core) begin
        if (core_rst) begin
            err_class <= 5'd0;
        end
        else if (|class_hit) begin
            err_class <= first_class;
        end
    end

endmodule
