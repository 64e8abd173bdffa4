module fakeram_256x64 (
    input  wire        clk,
    input  wire        ce_in,
    input  wire        we_in,
    input  wire [7:0]  addr_in,
    input  wire [63:0] wd_in,
    output reg  [63:0] rd_out
);

    reg [63:0] mem [0:255];

    // a write replaces the word and the output shows the old word, as the
    // macro does; the kit's model ORs the write into the old word instead,
    // and like it the output is unknown after a cycle without ce_in
    always @(posedge clk) begin
        if (ce_in) begin
            if (we_in)
                mem[addr_in] <= wd_in;
            rd_out <= mem[addr_in];
        end else begin
            rd_out <= {64{1'bx}};
        end
    end

endmodule
