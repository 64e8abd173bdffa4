module gf_cube_root (
    input  wire [7:0] value,
    output wire       cube,
    output wire [7:0] root_log
);

    // a nonzero cube alpha^(3m) reads as {1, m}, alpha^m being one of its
    // three cube roots, and every other value as zero
    function [2303:0] root_table;
        input integer unused;
        integer n;
        reg [7:0] power;
        begin
            root_table = 2304'd0;
            power = 8'h01;
            for (n = 0; n < 255; n = n + 1) begin
                if (n % 3 == 0) begin
                    root_table[9*power +: 9] = {1'b1, n[7:0] / 8'd3};
                end
                power = {power[6:0], 1'b0} ^ (power[7] ? 8'h1d : 8'h00);
            end
        end
    endfunction

    wire [8:0] entry;

    lookup_table #(
        .WIDTH   (9),
        .CONTENT (root_table(0))
    ) u_table (
        .index (value),
        .entry (entry)
    );

    assign cube = entry[8];
    assign root_log = entry[7:0];

endmodule
