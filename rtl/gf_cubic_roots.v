module gf_cubic_roots (
    input  wire [7:0] index,
    output wire [7:0] root_0,
    output wire [7:0] root_1,
    output wire       three_roots
);

    // entry n lists two roots of z^3 + v z + v with v = alpha^n and flags a
    // split into three distinct roots, the third being the sum of the two.
    // entry 255 is never a logarithm, so it holds the roots 1 and alpha^85 of
    // z^3 + 1 for the pure cube.
    function [4351:0] root_table;
        input integer unused;
        integer n;
        integer z;
        integer count;
        integer log_z;
        integer log_z_plus_1;
        reg [7:0] power;
        reg [7:0] omega;
        reg [2047:0] logs;
        reg [511:0] counts;
        begin
            omega = 8'h00;
            logs = 2048'd0;
            counts = 512'd0;
            root_table = 4352'd0;
            power = 8'h01;
            for (n = 0; n < 255; n = n + 1) begin
                logs[8*power +: 8] = n[7:0];
                if (n == 85) begin
                    omega = power;
                end
                power = {power[6:0], 1'b0} ^ (power[7] ? 8'h1d : 8'h00);
            end

            // z is a root for v = z^3 / (z + 1)
            for (z = 2; z < 256; z = z + 1) begin
                log_z = {24'd0, logs[8*z +: 8]};
                log_z_plus_1 = {24'd0, logs[8*(z ^ 1) +: 8]};
                n = (3 * log_z + 255 - log_z_plus_1) % 255;
                count = {30'd0, counts[2*n +: 2]};
                if (count < 2) begin
                    root_table[17*n + 8*count +: 8] = z[7:0];
                end
                counts[2*n +: 2] = count[1:0] + 2'd1;
            end

            for (n = 0; n < 255; n = n + 1) begin
                root_table[17*n + 16] = (counts[2*n +: 2] == 2'd3);
            end
            root_table[17*255 +: 17] = {1'b1, omega, 8'h01};
        end
    endfunction

    wire [16:0] entry;

    lookup_table #(
        .WIDTH   (17),
        .CONTENT (root_table(0))
    ) u_table (
        .index (index),
        .entry (entry)
    );

    assign root_0 = entry[7:0];
    assign root_1 = entry[15:8];
    assign three_roots = entry[16];

endmodule
