`timescale 1ns/10ps
module scan_shift_top_tb;

    // both clocks come from the tester at the shift rate, in phase
    reg clk = 1'b0;
    wire [3:0] scan_in;
    wire [3:0] scan_out;

    always #5 clk = ~clk;

    hpcd dut (
        .clk            (clk),
        .rst_n          (1'b0),
        .in_valid       (1'b0),
        .in_sof         (1'b0),
        .in_data        (128'd0),
        .out_valid      (),
        .out_sof        (),
        .out_eof        (),
        .out_data       (),
        .out_status     (),
        .ring_clk       (clk),
        .ring_rst_n     (1'b0),
        .ring_in_valid  (1'b0),
        .ring_in_sop    (1'b0),
        .ring_in_data   (16'd0),
        .ring_out_valid (),
        .ring_out_sop   (),
        .ring_out_data  (),
        .scan_en        (1'b1),
        .scan_in        (scan_in),
        .scan_out       (scan_out)
    );

    scan_chain_check check (
        .clk      (clk),
        .scan_out (scan_out),
        .scan_in  (scan_in)
    );

endmodule
