module event_counter #(
    parameter AMOUNT_WIDTH = 1
) (
    input  wire                    clk,
    input  wire                    rst_n,
    input  wire                    enable,
    input  wire [AMOUNT_WIDTH-1:0] amount,
    output wire [31:0]             value,
    output reg                     carrying
);

    // the upper half takes the carry one cycle later to keep the adder at
    // sixteen bits, so value is exact only while carrying is low
    reg [15:0] low;
    reg [15:0] high;

    wire [16:0] sum = {1'b0, low} + {{(17 - AMOUNT_WIDTH){1'b0}}, amount};

    always @(posedge clk) begin
        if (!rst_n) begin
            low <= 16'd0;
            high <= 16'd0;
            carrying <= 1'b0;
        end else begin
            if (enable) begin
                low <= sum[15:0];
            end
            carrying <= enable & sum[16];
            high <= high + {15'd0, carrying};
        end
    end

    assign value = {high, low};

endmodule
