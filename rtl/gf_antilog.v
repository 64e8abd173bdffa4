module gf_antilog #(
    parameter MULTIPLE = 1
) (
    input  wire [7:0] exponent,
    output wire [7:0] value
);

    // entry n is alpha^(MULTIPLE n mod 255), so exponent 255 reads as exponent 0
    function [2047:0] antilog_table;
        input integer multiple;
        integer n;
        reg [7:0] power;
        reg [2047:0] powers;
        begin
            powers = 2048'd0;
            power = 8'h01;
            for (n = 0; n < 255; n = n + 1) begin
                powers[8*n +: 8] = power;
                power = {power[6:0], 1'b0} ^ (power[7] ? 8'h1d : 8'h00);
            end
            for (n = 0; n < 256; n = n + 1) begin
                antilog_table[8*n +: 8] = powers[8*((multiple * n) % 255) +: 8];
            end
        end
    endfunction

    lookup_table #(
        .WIDTH   (8),
        .CONTENT (antilog_table(MULTIPLE))
    ) u_table (
        .index (exponent),
        .entry (value)
    );

endmodule
