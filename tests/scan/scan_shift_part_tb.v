`timescale 1ns/10ps
module scan_shift_part_tb;

    reg clk = 1'b0;
    wire [3:0] scan_in;
    wire [3:0] scan_out;

    always #5 clk = ~clk;

    hpcd_part dut (
        .clk            (clk),
        .rst_n          (1'b0),
        .ld_valid       (1'b0),
        .ld_sof         (1'b0),
        .ld_data        (128'd0),
        .ul_valid       (),
        .ul_sof         (),
        .ul_data        (),
        .ul_status      (),
        .cfg_max_passes (4'd0),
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
