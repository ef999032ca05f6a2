// Proof stand-in for the staging buffer wrapper: the macro sees write data only in a write.
module dcmp_ram_64x256 (
    input  wire           clk,
    input  wire           chip_enable,
    input  wire           write_enable,
    input  wire [5:0]     address,
    input  wire [255:0]   write_data,
    output wire [255:0]   read_data
);

    // The macro ignores its write data unless chip and write enable are both high, so the proof
    // compares that pin only in a write, and every other pin as it is.
    wire written = chip_enable && write_enable;

    fakeram7_64x256 u_macro (
        .clk     (clk),
        .ce_in   (chip_enable),
        .we_in   (write_enable),
        .addr_in (address),
        .wd_in   (written ? write_data : 256'd0),
        .rd_out  (read_data)
    );

endmodule
