module gf_mul (
    input  wire [7:0] a,
    input  wire [7:0] b,
    output reg  [7:0] product
);

    // x^n mod x^8+x^4+x^3+x^2+1 for n = 0 to 14
    function [119:0] reduction_table;
        input integer unused;
        integer n;
        reg [7:0] power;
        begin
            reduction_table = 120'd0;
            power = 8'h01;
            for (n = 0; n < 15; n = n + 1) begin
                reduction_table[8*n +: 8] = power;
                power = {power[6:0], 1'b0} ^ (power[7] ? 8'h1d : 8'h00);
            end
        end
    endfunction

    localparam [119:0] REDUCTION = reduction_table(0);

    always @(*) begin : multiply
        integer i;
        integer j;
        product = 8'h00;
        for (i = 0; i < 8; i = i + 1) begin
            for (j = 0; j < 8; j = j + 1) begin
                if (a[i] & b[j]) begin
                    product = product ^ REDUCTION[8*(i+j) +: 8];
                end
            end
        end
    end

endmodule
