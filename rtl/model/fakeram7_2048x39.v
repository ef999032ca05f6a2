// Simulation model of the 2048 x 39 SRAM macro with plain writes.
module fakeram7_2048x39 (
    output reg  [38:0]    rd_out,
    input  wire [10:0]    addr_in,
    input  wire           we_in,
    input  wire [38:0]    wd_in,
    input  wire           clk,
    input  wire           ce_in
);

    reg [38:0] memory [0:2047];

    // read before write
    // rd_out holds while ce_in is low
    always @(posedge clk) begin
        if (ce_in) begin
            rd_out <= memory[addr_in];
        end
    end

    // plain write, no merge with the old word
    always @(posedge clk) begin
        if (ce_in && we_in) begin
            memory[addr_in] <= wd_in;
        end
    end

endmodule
