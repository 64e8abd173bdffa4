module gf_square (
    input  wire [7:0] a,
    output reg  [7:0] square
);

    // x^2i mod x^8+x^4+x^3+x^2+1 for i = 0 to 7
    function [63:0] square_table;
        input integer unused;
        integer n;
        reg [7:0] power;
        begin
            square_table = 64'd0;
            power = 8'h01;
            for (n = 0; n < 15; n = n + 1) begin
                if (n % 2 == 0) begin
                    square_table[4*n +: 8] = power;
                end
                power = {power[6:0], 1'b0} ^ (power[7] ? 8'h1d : 8'h00);
            end
        end
    endfunction

    localparam [63:0] SQUARE = square_table(0);

    always @(*) begin : linear_map
        integer i;
        square = 8'h00;
        for (i = 0; i < 8; i = i + 1) begin
            if (a[i]) begin
                square = square ^ SQUARE[8*i +: 8];
            end
        end
    end

endmodule
