`timescale 1ns/1ps
module four_state_tb;

    localparam real CORE_HALF = 0.4705;
    localparam real RING_HALF = 5.0;
    localparam RESET_CYCLES = 8;
    localparam CORE_CYCLES = 400;
    localparam RING_CYCLES = 200;

    reg clk = 1'b0;
    reg ring_clk = 1'b0;
    reg rst_n = 1'b1;
    reg ring_rst_n = 1'b1;

    wire out_valid;
    wire out_sof;
    wire out_eof;
    wire [127:0] out_data;
    wire [63:0] out_status;
    wire ring_out_valid;
    wire ring_out_sop;
    wire [15:0] ring_out_data;
    wire [3:0] scan_out;

    // the ring clock starts a third of a cycle late, so no edges coincide
    always #(CORE_HALF) clk = ~clk;
    initial begin
        #(RING_HALF * 2 / 3);
        forever #(RING_HALF) ring_clk = ~ring_clk;
    end

    hpcd dut (
        .clk            (clk),
        .rst_n          (rst_n),
        .in_valid       (1'b0),
        .in_sof         (1'b0),
        .in_data        (128'd0),
        .out_valid      (out_valid),
        .out_sof        (out_sof),
        .out_eof        (out_eof),
        .out_data       (out_data),
        .out_status     (out_status),
        .ring_clk       (ring_clk),
        .ring_rst_n     (ring_rst_n),
        .ring_in_valid  (1'b0),
        .ring_in_sop    (1'b0),
        .ring_in_data   (16'd0),
        .ring_out_valid (ring_out_valid),
        .ring_out_sop   (ring_out_sop),
        .ring_out_data  (ring_out_data),
        .scan_en        (1'b0),
        .scan_in        (4'b0000),
        .scan_out       (scan_out)
    );

    // Both resets fall before the first clock edge and stay low for their
    // minimum length. Outputs are checked from the cycle after the third
    // rising edge of their clock, where the reset has reached the logic, and
    // sampled at the falling edge.
    integer core_errors = 0;
    integer ring_errors = 0;
    integer cycle;
    reg core_done = 1'b0;
    reg ring_done = 1'b0;

    initial begin
        #0.1;
        rst_n = 1'b0;
        ring_rst_n = 1'b0;
    end

    initial begin
        #0.1;
        repeat (RESET_CYCLES) @(posedge clk);
        #(CORE_HALF / 2) rst_n = 1'b1;
    end

    initial begin
        #0.1;
        repeat (RESET_CYCLES) @(posedge ring_clk);
        #(RING_HALF / 2) ring_rst_n = 1'b1;
    end

    initial begin
        repeat (3) @(posedge clk);
        for (cycle = 3; cycle < CORE_CYCLES; cycle = cycle + 1) begin
            @(negedge clk);
            if (^{out_valid, out_sof, out_eof, scan_out} === 1'bx) begin
                if (core_errors < 10)
                    $display("core cycle %0d: out_valid %b out_sof %b out_eof %b scan_out %b",
                        cycle, out_valid, out_sof, out_eof, scan_out);
                core_errors = core_errors + 1;
            end
            @(posedge clk);
        end
        core_done = 1'b1;
    end

    integer ring_cycle;

    initial begin
        repeat (3) @(posedge ring_clk);
        for (ring_cycle = 3; ring_cycle < RING_CYCLES; ring_cycle = ring_cycle + 1) begin
            @(negedge ring_clk);
            if (^{ring_out_valid, ring_out_sop} === 1'bx) begin
                if (ring_errors < 10)
                    $display("ring cycle %0d: ring_out_valid %b ring_out_sop %b",
                        ring_cycle, ring_out_valid, ring_out_sop);
                ring_errors = ring_errors + 1;
            end
            @(posedge ring_clk);
        end
        ring_done = 1'b1;
    end

    initial begin
        wait (core_done && ring_done);
        if (core_errors || ring_errors) begin
            $display("FAIL %0d core cycles and %0d ring cycles with an unknown control output",
                core_errors, ring_errors);
            $fatal(1);
        end
        $display("PASS control outputs known in %0d core cycles and %0d ring cycles from reset",
            CORE_CYCLES - 3, RING_CYCLES - 3);
        $finish;
    end

endmodule
