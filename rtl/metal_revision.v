module metal_revision (
    output wire [7:0] revision
);

    // One tie cell a bit, kept through synthesis as a cell of its own, so
    // that a metal-only change can move a bit from this cell to the tie high
    // cell placed beside it.
    genvar bit_index;
    generate
        for (bit_index = 0; bit_index < 8; bit_index = bit_index + 1) begin : bit_tie
            TIELOx1_ASAP7_75t_R u_tie (
                .L (revision[bit_index])
            );
        end
    endgenerate

endmodule
