module mod255_csa (
    input  wire [7:0] a,
    input  wire [7:0] b,
    input  wire [7:0] c,
    output wire [7:0] sum,
    output wire [7:0] carry
);

    wire [7:0] majority;

    assign sum = a ^ b ^ c;
    assign majority = (a & b) | (a & c) | (b & c);

    // the carry out of bit 7 wraps to bit 0 because 256 is 1 modulo 255
    assign carry = {majority[6:0], majority[7]};

endmodule
