module reset_sync (
    input  wire clk,
    input  wire reset_n_in,
    output wire reset_n_out,
    output wire reset_n_early,
    output wire reset_n_direct
);

    reg meta_n;
    reg sync_n;
    reg hold_n;
    reg out_n;

    // asynchronous assertion into the synchronizer pair
    always @(posedge clk or negedge reset_n_in) begin
        if (!reset_n_in) begin
            meta_n <= 1'b0;
            sync_n <= 1'b0;
        end else begin
            meta_n <= 1'b1;
            sync_n <= meta_n;
        end
    end

    // two plain stages, so that assertion also reaches the logic only at an
    // edge and never inside a setup window of the synchronously reset flops
    always @(posedge clk) begin
        hold_n <= sync_n;
        out_n <= hold_n;
    end

    assign reset_n_out = out_n;

    // one cycle ahead, for logic that registers the reset once more
    assign reset_n_early = hold_n;

    // low from the assertion on, even with the clock stopped, and high again
    // two edges before the logic leaves reset
    assign reset_n_direct = sync_n;

endmodule
