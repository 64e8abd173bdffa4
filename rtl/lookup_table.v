module lookup_table #(
    parameter WIDTH = 8,
    parameter [256*WIDTH-1:0] CONTENT = {256*WIDTH{1'b0}}
) (
    input  wire [7:0]       index,
    output wire [WIDTH-1:0] entry
);

    // the table is read through one-hot row and column selects. indexing
    // CONTENT directly lets yosys infer a ROM and merge the pipeline registers
    // around it into the read port, which moves logic across stage boundaries.
    function [255:0] column;
        input [256*WIDTH-1:0] entries;
        input integer bit_index;
        integer n;
        begin
            for (n = 0; n < 256; n = n + 1) begin
                column[n] = entries[WIDTH*n + bit_index];
            end
        end
    endfunction

    wire [15:0] low;
    wire [15:0] high;

    assign low = 16'd1 << index[3:0];
    assign high = 16'd1 << index[7:4];

    genvar b;
    genvar h;
    generate
        for (b = 0; b < WIDTH; b = b + 1) begin : bits
            localparam [255:0] COLUMN = column(CONTENT, b);
            wire [15:0] row_hit;
            for (h = 0; h < 16; h = h + 1) begin : rows
                assign row_hit[h] = high[h] & |(low & COLUMN[16*h +: 16]);
            end
            assign entry[b] = |row_hit;
        end
    endgenerate

endmodule
