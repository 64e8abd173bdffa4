module sync_bit (
    input  wire clk,
    input  wire reset_n,
    input  wire data_in,
    output wire data_out
);

    reg meta;
    reg stable;

    always @(posedge clk) begin
        if (!reset_n) begin
            meta <= 1'b0;
            stable <= 1'b0;
        end else begin
            meta <= data_in;
            stable <= meta;
        end
    end

    assign data_out = stable;

endmodule
