module gf_power #(
    parameter EXPONENT = 3
) (
    input  wire [7:0] a,
    output reg  [7:0] power
);

    // for EXPONENT = 2^t + 1 the power a^(2^t) a is a quadratic form in the
    // bits of a. entry 8i+j holds the coefficient of a[i] a[j] for i < j and
    // that of a[i] for i = j.
    function [511:0] coefficient_table;
        input integer exponent;
        integer n;
        integer i;
        integer j;
        integer shift;
        reg [7:0] step;
        reg [2047:0] powers;
        begin
            powers = 2048'd0;
            step = 8'h01;
            for (n = 0; n < 255; n = n + 1) begin
                powers[8*n +: 8] = step;
                step = {step[6:0], 1'b0} ^ (step[7] ? 8'h1d : 8'h00);
            end
            shift = exponent - 1;
            coefficient_table = 512'd0;
            for (i = 0; i < 8; i = i + 1) begin
                coefficient_table[64*i + 8*i +: 8] = powers[8*((i * exponent) % 255) +: 8];
                for (j = i + 1; j < 8; j = j + 1) begin
                    coefficient_table[64*i + 8*j +: 8] = powers[8*((i * shift + j) % 255) +: 8]
                                                       ^ powers[8*((j * shift + i) % 255) +: 8];
                end
            end
        end
    endfunction

    localparam [511:0] COEFFICIENTS = coefficient_table(EXPONENT);

    always @(*) begin : quadratic_form
        integer i;
        integer j;
        power = 8'h00;
        for (i = 0; i < 8; i = i + 1) begin
            for (j = i; j < 8; j = j + 1) begin
                if (a[i] & a[j]) begin
                    power = power ^ COEFFICIENTS[64*i + 8*j +: 8];
                end
            end
        end
    end

endmodule
