// Residue modulo 3 of a 16-bit value.
module dcmp_mod3 (
    input  wire [15:0] value,
    output wire [1:0]  residue
);

    // Each base-4 digit is worth itself modulo 3, because 4 mod 3 = 1.
    function [1:0] digit_residue;
        input [1:0] digit;
        begin
            digit_residue = (digit == 2'd3) ? 2'd0 : digit;
        end
    endfunction

    function [1:0] add_residue;
        input [1:0] left;
        input [1:0] right;
        reg   [2:0] sum;
        begin
            sum = {1'b0, left} + {1'b0, right};
            add_residue = (sum >= 3'd3) ? sum[1:0] - 2'd3 : sum[1:0];
        end
    endfunction

    // DIGITS
    wire [1:0] digit0 = digit_residue(value[1:0]);
    wire [1:0] digit1 = digit_residue(value[3:2]);
    wire [1:0] digit2 = digit_residue(value[5:4]);
    wire [1:0] digit3 = digit_residue(value[7:6]);
    wire [1:0] digit4 = digit_residue(value[9:8]);
    wire [1:0] digit5 = digit_residue(value[11:10]);
    wire [1:0] digit6 = digit_residue(value[13:12]);
    wire [1:0] digit7 = digit_residue(value[15:14]);

    // ADDER TREE
    wire [1:0] pair0 = add_residue(digit0, digit1);
    wire [1:0] pair1 = add_residue(digit2, digit3);
    wire [1:0] pair2 = add_residue(digit4, digit5);
    wire [1:0] pair3 = add_residue(digit6, digit7);

    wire [1:0] quad0 = add_residue(pair0, pair1);
    wire [1:0] quad1 = add_residue(pair2, pair3);

    assign residue = add_residue(quad0, quad1);

endmodule
