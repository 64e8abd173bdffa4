module gf_log (
    input  wire [7:0] value,
    output wire [7:0] logarithm
);

    // zero has no logarithm and reads as 0, so callers flag it themselves
    function [2047:0] log_table;
        input integer unused;
        integer n;
        reg [7:0] power;
        begin
            log_table = 2048'd0;
            power = 8'h01;
            for (n = 0; n < 255; n = n + 1) begin
                log_table[8*power +: 8] = n[7:0];
                power = {power[6:0], 1'b0} ^ (power[7] ? 8'h1d : 8'h00);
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

    localparam [2047:0] LOG = log_table(0);

    // The table is read as a one-hot select masked by each output column.
    // An indexed constant would be turned into a ROM by yosys, which then
    // merges the neighbouring pipeline registers into it and moves logic
    // across stage boundaries.
    wire [255:0] selected;

    assign selected = 256'd1 << value;

    genvar b;
    generate
        for (b = 0; b < 8; b = b + 1) begin : read
            localparam [255:0] COLUMN = column(LOG, b);
            assign logarithm[b] = |(selected & COLUMN);
        end
    endgenerate

endmodule
