module counter_bank (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         scan_en,

    input  wire         frame_accepted,
    input  wire         frame_dropped,
    input  wire         frame_format_error,
    input  wire         status_valid,
    input  wire [63:0]  status,

    input  wire         ring_clk,
    input  wire         ring_rst_n,
    input  wire         ring_snapshot_write,
    output wire         ring_snapshot_busy,
    output wire         ring_snapshot_load,
    output reg  [223:0] snapshot_data
);

    reg  acknowledge;
    reg  pending;
    reg  request;
    wire request_sync;
    wire acknowledge_sync;

    // status fields are registered here, next to the adders
    reg       counted_failure;
    reg       counted_cutoff;
    reg       counted_status;
    reg [9:0] counted_flips;
    reg [8:0] counted_backtracks;

    always @(posedge clk) begin
        if (!rst_n) begin
            counted_status <= 1'b0;
            counted_failure <= 1'b0;
            counted_cutoff <= 1'b0;
        end else begin
            counted_status <= status_valid;
            counted_failure <= status_valid & ~status[0];
            counted_cutoff <= status_valid & status[1];
        end
    end

    always @(posedge clk) begin
        counted_flips <= status[26:17];
        counted_backtracks <= status[35:27];
    end

    // counters
    wire [31:0] frames;
    wire [31:0] dropped;
    wire [31:0] format_errors;
    wire [31:0] failures;
    wire [31:0] flips;
    wire [31:0] backtracks;
    wire [31:0] cutoffs;
    wire [6:0]  carrying;

    event_counter u_frames (
        .clk      (clk),
        .rst_n    (rst_n),
        .enable   (frame_accepted),
        .amount   (1'b1),
        .value    (frames),
        .carrying (carrying[0])
    );

    event_counter u_dropped (
        .clk      (clk),
        .rst_n    (rst_n),
        .enable   (frame_dropped),
        .amount   (1'b1),
        .value    (dropped),
        .carrying (carrying[1])
    );

    event_counter u_format_errors (
        .clk      (clk),
        .rst_n    (rst_n),
        .enable   (frame_format_error),
        .amount   (1'b1),
        .value    (format_errors),
        .carrying (carrying[2])
    );

    event_counter u_failures (
        .clk      (clk),
        .rst_n    (rst_n),
        .enable   (counted_failure),
        .amount   (1'b1),
        .value    (failures),
        .carrying (carrying[3])
    );

    event_counter #(
        .AMOUNT_WIDTH (10)
    ) u_flips (
        .clk      (clk),
        .rst_n    (rst_n),
        .enable   (counted_status),
        .amount   (counted_flips),
        .value    (flips),
        .carrying (carrying[4])
    );

    event_counter #(
        .AMOUNT_WIDTH (9)
    ) u_backtracks (
        .clk      (clk),
        .rst_n    (rst_n),
        .enable   (counted_status),
        .amount   (counted_backtracks),
        .value    (backtracks),
        .carrying (carrying[5])
    );

    event_counter u_cutoffs (
        .clk      (clk),
        .rst_n    (rst_n),
        .enable   (counted_cutoff),
        .amount   (1'b1),
        .value    (cutoffs),
        .carrying (carrying[6])
    );

    // core side of the snapshot handshake
    sync_bit u_request_sync (
        .clk      (clk),
        .reset_n  (rst_n),
        .data_in  (request),
        .data_out (request_sync)
    );

    // after a core reset the acknowledge may have fallen while the ring was
    // still copying, so no new capture is made until the ring has seen it low
    reg [4:0] settle;
    wire      ready = settle == 5'd31;

    always @(posedge clk) begin
        if (!rst_n) begin
            settle <= 5'd0;
        end else if (!ready) begin
            settle <= settle + 5'd1;
        end
    end

    // a capture waits out a carry between the counter halves
    wire capture = request_sync & ~acknowledge & ready & (carrying == 7'd0);

    always @(posedge clk) begin
        if (!rst_n) begin
            acknowledge <= 1'b0;
        end else if (capture) begin
            acknowledge <= 1'b1;
        end else if (!request_sync) begin
            acknowledge <= 1'b0;
        end
    end

    wire holding_clk;

    clock_gate u_holding_gate (
        .clk         (clk),
        .enable      (capture),
        .test_enable (scan_en),
        .gated_clk   (holding_clk)
    );

    always @(posedge holding_clk) begin
        snapshot_data <= {cutoffs, backtracks, flips, failures, format_errors, dropped, frames};
    end

    // ring side
    wire start = pending & ~request & ~acknowledge_sync;

    always @(posedge ring_clk) begin
        if (!ring_rst_n) begin
            pending <= 1'b0;
            request <= 1'b0;
        end else begin
            pending <= ring_snapshot_write | (pending & ~start);
            if (start) begin
                request <= 1'b1;
            end else if (acknowledge_sync) begin
                request <= 1'b0;
            end
        end
    end

    assign ring_snapshot_load = request & acknowledge_sync;
    assign ring_snapshot_busy = pending | request;

    sync_bit u_acknowledge_sync (
        .clk      (ring_clk),
        .reset_n  (ring_rst_n),
        .data_in  (acknowledge),
        .data_out (acknowledge_sync)
    );

endmodule
