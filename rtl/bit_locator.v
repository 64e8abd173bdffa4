module bit_locator (
    input  wire [7:0]  component,
    input  wire [7:0]  position,
    output wire [7:0]  row,
    output wire [6:0]  lane,
    output wire        half,
    output wire [7:0]  crossing,
    output wire [24:0] own_delta,
    output wire [24:0] cross_delta,
    output wire        is_diagonal
);

    wire       last_component;
    wire       extended;
    wire       upper;
    wire [7:0] sum;
    wire [6:0] lane_lower;
    wire [6:0] lane_upper;
    wire [7:0] cross_exponent;
    wire [7:0] own_1;
    wire [7:0] own_3;
    wire [7:0] own_5;
    wire [7:0] cross_1;
    wire [7:0] cross_3;
    wire [7:0] cross_5;

    assign last_component = (component == 8'd255);
    assign extended = (position == 8'd255);
    assign upper = position[7] & ~extended;

    mod255_add u_sum (
        .a   (component),
        .b   (position),
        .sum (sum)
    );

    // plane row and lane
    assign lane_lower = position[6:0] - 7'd1;
    assign lane_upper = 7'd126 - position[6:0];

    assign row = (last_component | upper) ? (last_component ? position : sum) : component;
    assign lane = (last_component | extended) ? 7'd127 : (upper ? lane_upper : lane_lower);
    assign half = lane[6];

    // the bit as the crossing component sees it
    assign crossing = last_component ? position : (extended ? 8'd255 : sum);

    assign is_diagonal = last_component ? extended : (position == 8'd0);

    // syndrome deltas
    gf_antilog #(.MULTIPLE(1)) u_own_1 (.exponent(position), .value(own_1));
    gf_antilog #(.MULTIPLE(3)) u_own_3 (.exponent(position), .value(own_3));
    gf_antilog #(.MULTIPLE(5)) u_own_5 (.exponent(position), .value(own_5));

    assign own_delta = extended ? {1'b1, 24'd0} : {1'b1, own_5, own_3, own_1};

    // 255 - position is the complement, and position 255 lies at position c of component 255
    assign cross_exponent = extended ? component : ~position;

    gf_antilog #(.MULTIPLE(1)) u_cross_1 (.exponent(cross_exponent), .value(cross_1));
    gf_antilog #(.MULTIPLE(3)) u_cross_3 (.exponent(cross_exponent), .value(cross_3));
    gf_antilog #(.MULTIPLE(5)) u_cross_5 (.exponent(cross_exponent), .value(cross_5));

    assign cross_delta = last_component ? {1'b1, 24'd0} : {1'b1, cross_5, cross_3, cross_1};

endmodule
