module ring_node (
    input  wire        ring_clk,
    input  wire        rst_n,

    input  wire        ring_in_valid,
    input  wire        ring_in_sop,
    input  wire [15:0] ring_in_data,

    output reg         ring_out_valid,
    output reg         ring_out_sop,
    output reg  [15:0] ring_out_data,

    output wire        register_write,
    output wire [7:0]  register_address,
    output wire [15:0] register_write_data,
    input  wire [15:0] register_read_data
);

    // command word fields
    wire       done = ring_in_data[15];
    wire [2:0] hop = ring_in_data[14:12];
    wire       command = ring_in_valid & ring_in_sop;
    wire       data_word = ring_in_valid & ~ring_in_sop;
    wire       target = command & ~done & (hop == 3'd0);

    // the packet that the previous word opened
    reg       after_command;
    reg       targeted;
    reg       write_request;
    reg [7:0] address;

    always @(posedge ring_clk) begin
        if (!rst_n) begin
            after_command <= 1'b0;
            targeted <= 1'b0;
        end else begin
            after_command <= command;
            targeted <= target;
        end
    end

    always @(posedge ring_clk) begin
        write_request <= ring_in_data[11];
        address <= ring_in_data[7:0];
    end

    assign register_write = data_word & targeted & write_request;
    assign register_address = address;
    assign register_write_data = ring_in_data;

    // forwarded word
    reg [15:0] forward_data;

    always @(*) begin
        if (target) begin
            forward_data = {1'b1, ring_in_data[14:0]};
        end else if (command & ~done) begin
            forward_data = {1'b0, hop - 3'd1, ring_in_data[11:0]};
        end else if (data_word & targeted & ~write_request) begin
            forward_data = register_read_data;
        end else begin
            forward_data = ring_in_data;
        end
    end

    // a data word without its command word is dropped
    wire forward = command | (data_word & after_command);

    always @(posedge ring_clk) begin
        if (!rst_n) begin
            ring_out_valid <= 1'b0;
            ring_out_sop <= 1'b0;
            ring_out_data <= 16'd0;
        end else begin
            ring_out_valid <= forward;
            ring_out_sop <= command;
            ring_out_data <= forward ? forward_data : 16'd0;
        end
    end

endmodule
