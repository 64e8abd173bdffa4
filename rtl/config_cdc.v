module config_cdc #(
    parameter MAX_PASSES = 8
) (
    input  wire       ring_clk,
    input  wire       ring_rst_n,
    input  wire       ring_rst_n_direct,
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

    assign ring_pending = pending | request | need_sync;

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
    wire ring_running;
    reg  armed;

    sync_bit u_request_sync (
        .clk      (clk),
        .reset_n  (rst_n),
        .data_in  (request),
        .data_out (request_sync)
    );

    // The ring's request and holding register are unknown until its reset
    // reaches its logic, which takes ring_clk edges. The core therefore waits
    // for the ring to be out of reset, and both synchronizers leave the core
    // reset together, so request_sync is valid once ring_running is high.
    sync_bit u_ring_running_sync (
        .clk      (clk),
        .reset_n  (rst_n),
        .data_in  (ring_rst_n_direct),
        .data_out (ring_running)
    );

    // A request that is already high when the core starts to listen may have
    // been raised before the last config write or before either reset, so it
    // is acknowledged without a copy. The core copies only a request that
    // rises after it has seen the request low.
    always @(posedge clk) begin
        if (!rst_n) begin
            acknowledge <= 1'b0;
            need <= 1'b1;
            armed <= 1'b0;
            cfg_max_passes <= MAX_PASSES;
        end else if (!ring_running) begin
            acknowledge <= 1'b0;
            armed <= 1'b0;
        end else if (request_sync & ~acknowledge) begin
            acknowledge <= 1'b1;
            if (armed) begin
                need <= 1'b0;
                cfg_max_passes <= (holding > MAX_PASSES) ? MAX_PASSES : holding;
            end
        end else if (!request_sync) begin
            acknowledge <= 1'b0;
            armed <= 1'b1;
        end
    end

endmodule
