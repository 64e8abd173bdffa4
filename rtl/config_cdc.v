module config_cdc #(
    parameter MAX_PASSES = 8
) (
    input  wire       ring_clk,
    input  wire       ring_rst_n,
    input  wire [3:0] ring_max_passes,
    input  wire       ring_write,
    output wire       ring_pending,

    input  wire       clk,
    input  wire       rst_n,
    output reg  [3:0] cfg_max_passes
);

    reg       acknowledge;
    reg       need;

    // ring side
    reg       pending;
    reg       request;
    reg [3:0] holding;
    wire      acknowledge_sync;
    wire      need_sync;

    wire start = ~request & ~acknowledge_sync & (pending | need_sync);

    // a ring reset leaves pending set, so the reset values are sent
    always @(posedge ring_clk) begin
        if (!ring_rst_n) begin
            pending <= 1'b1;
            request <= 1'b0;
        end else begin
            pending <= ring_write | (pending & ~start);
            if (start) begin
                request <= 1'b1;
            end else if (acknowledge_sync) begin
                request <= 1'b0;
            end
        end
    end

    // no reset, so that a ring reset never moves the word under a capture
    always @(posedge ring_clk) begin
        if (start) begin
            holding <= ring_max_passes;
        end
    end

    assign ring_pending = pending | request;

    sync_bit u_acknowledge_sync (
        .clk      (ring_clk),
        .reset_n  (ring_rst_n),
        .data_in  (acknowledge),
        .data_out (acknowledge_sync)
    );

    sync_bit u_need_sync (
        .clk      (ring_clk),
        .reset_n  (ring_rst_n),
        .data_in  (need),
        .data_out (need_sync)
    );

    // core side
    wire request_sync;

    sync_bit u_request_sync (
        .clk      (clk),
        .reset_n  (rst_n),
        .data_in  (request),
        .data_out (request_sync)
    );

    wire capture = request_sync & ~acknowledge;

    // after its reset the core asks for the configuration until it has one
    always @(posedge clk) begin
        if (!rst_n) begin
            acknowledge <= 1'b0;
            need <= 1'b1;
            cfg_max_passes <= MAX_PASSES;
        end else begin
            if (capture) begin
                acknowledge <= 1'b1;
                need <= 1'b0;
                cfg_max_passes <= (holding > MAX_PASSES) ? MAX_PASSES : holding;
            end else if (!request_sync) begin
                acknowledge <= 1'b0;
            end
        end
    end

endmodule
