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

    lookup_table #(
        .WIDTH   (8),
        .CONTENT (log_table(0))
    ) u_table (
        .index (value),
        .entry (logarithm)
    );

endmodule
