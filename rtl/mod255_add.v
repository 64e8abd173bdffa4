module mod255_add (
    input  wire [7:0] a,
    input  wire [7:0] b,
    output wire [7:0] sum
);

    // end-around-carry adder with a circular prefix tree. either operand may
    // be 255, the second code of zero, and the sum always comes out as 0 to 254.
    wire [7:0] generate_0;
    wire [7:0] propagate_0;
    wire [7:0] generate_1;
    wire [7:0] propagate_1;
    wire [7:0] generate_2;
    wire [7:0] propagate_2;
    wire [7:0] generate_3;
    wire [7:0] carry;
    wire [7:0] raw;
    wire       zero;

    assign generate_0 = a & b;
    assign propagate_0 = a ^ b;

    genvar i;
    generate
        for (i = 0; i < 8; i = i + 1) begin : prefix
            assign generate_1[i] = generate_0[i] | (propagate_0[i] & generate_0[(i+7)%8]);
            assign propagate_1[i] = propagate_0[i] & propagate_0[(i+7)%8];
            assign generate_2[i] = generate_1[i] | (propagate_1[i] & generate_1[(i+6)%8]);
            assign propagate_2[i] = propagate_1[i] & propagate_1[(i+6)%8];
            assign generate_3[i] = generate_2[i] | (propagate_2[i] & generate_2[(i+4)%8]);
            assign carry[(i+1)%8] = generate_3[i];
        end
    endgenerate

    assign raw = propagate_0 ^ carry;

    // a sum of 255 or 510 comes out as 255
    assign zero = (&propagate_0) | (&generate_0);
    assign sum = zero ? 8'h00 : raw;

endmodule
