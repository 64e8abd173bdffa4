module frame_table (
    input  wire        clk,

    input  wire        write_enable,
    input  wire [1:0]  write_partition,
    input  wire [15:0] write_frame,
    input  wire        write_format_error,

    input  wire [1:0]  read_partition,
    output wire [15:0] read_frame,
    output wire        read_format_error
);

    // one entry per partition, written when the input slot closes and read
    // when the status returns 1,029 cycles after in_sof, which is before the
    // next frame of the partition can close its slot (1,274 cycles at least)
    reg [16:0] entry [0:3];

    always @(posedge clk) begin
        if (write_enable) begin
            entry[write_partition] <= {write_frame, write_format_error};
        end
    end

    assign read_frame = entry[read_partition][16:1];
    assign read_format_error = entry[read_partition][0];

endmodule
