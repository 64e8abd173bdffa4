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

    function [255:0] column;
        input [2047:0] entries;
        input integer bit_index;
        integer n;
        begin
            for (n = 0; n < 256; n = n + 1) begin
                column[n] = entries[8*n + bit_index];
            end
        end
    endfunction

    localparam [2047:0] ANTILOG = antilog_table(MULTIPLE);

    // one-hot select and column masks, as in gf_log
    wire [255:0] selected;

    assign selected = 256'd1 << exponent;

    genvar b;
    generate
        for (b = 0; b < 8; b = b + 1) begin : read
            localparam [255:0] COLUMN = column(ANTILOG, b);
            assign value[b] = |(selected & COLUMN);
        end
    endgenerate

endmodule
