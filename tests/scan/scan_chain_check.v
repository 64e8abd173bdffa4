module scan_chain_check #(
    parameter CHAINS = 4,
    parameter CHECKED = 512,
    parameter DEPTH = 16384
) (
    input  wire              clk,
    input  wire [CHAINS-1:0] scan_out,
    output reg  [CHAINS-1:0] scan_in
);

    integer length [0:CHAINS-1];
    reg [DEPTH-1:0] sent [0:CHAINS-1];
    reg [31:0] lfsr [0:CHAINS-1];
    integer longest;
    integer chain;
    integer edge_count;
    integer errors;
    integer chain_errors [0:CHAINS-1];
    reg expected;
    reg [8*16-1:0] key;

    initial begin
        longest = 0;
        for (chain = 0; chain < CHAINS; chain = chain + 1) begin
            $sformat(key, "length%0d=%%d", chain);
            if (!$value$plusargs(key, length[chain])) begin
                $display("FAIL no +length%0d given", chain);
                $fatal(1);
            end
            if (length[chain] < 1 || length[chain] + CHECKED > DEPTH) begin
                $display("FAIL chain %0d length %0d is outside 1 to %0d", chain, length[chain], DEPTH - CHECKED);
                $fatal(1);
            end
            if (length[chain] > longest)
                longest = length[chain];
            lfsr[chain] = 32'h1234_5678 + chain * 32'h0101_0101;
            chain_errors[chain] = 0;
        end
        errors = 0;

        // bit k goes in before rising edge k and leaves after edge k + length - 1,
        // inverted once for every flop on the way
        scan_in = 0;
        for (edge_count = 1; edge_count < longest + CHECKED; edge_count = edge_count + 1) begin
            for (chain = 0; chain < CHAINS; chain = chain + 1) begin
                lfsr[chain] = {lfsr[chain][30:0], lfsr[chain][31] ^ lfsr[chain][21] ^ lfsr[chain][1] ^ lfsr[chain][0]};
                scan_in[chain] = lfsr[chain][0];
                sent[chain][edge_count] = lfsr[chain][0];
            end
            @(posedge clk);
            @(negedge clk);
            for (chain = 0; chain < CHAINS; chain = chain + 1) begin
                if (edge_count >= length[chain] && edge_count < length[chain] + CHECKED) begin
                    expected = sent[chain][edge_count - length[chain] + 1] ^ length[chain][0];
                    if (scan_out[chain] !== expected) begin
                        if (chain_errors[chain] == 0)
                            $display("chain %0d: first mismatch after edge %0d, scan_out %b, expected %b",
                                chain, edge_count, scan_out[chain], expected);
                        chain_errors[chain] = chain_errors[chain] + 1;
                        errors = errors + 1;
                    end
                end
            end
        end

        for (chain = 0; chain < CHAINS; chain = chain + 1) begin
            if (chain_errors[chain])
                $display("FAIL chain %0d: %0d of %0d bits wrong at length %0d", chain, chain_errors[chain], CHECKED,
                    length[chain]);
            else
                $display("PASS chain %0d: %0d bits through %0d flops", chain, CHECKED, length[chain]);
        end
        if (errors)
            $fatal(1);
        $finish;
    end

endmodule
