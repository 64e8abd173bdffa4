module input_stage (
    input  wire         clk,
    input  wire         rst_n,

    input  wire         in_valid,
    input  wire         in_sof,
    input  wire [127:0] in_data,

    output reg  [3:0]   ld_valid,
    output reg  [3:0]   ld_sof,
    output reg  [127:0] ld_data,

    output reg          frame_accepted,
    output reg          frame_dropped,
    output reg          slot_closed,
    output reg  [1:0]   slot_partition,
    output reg  [15:0]  slot_frame,
    output reg          slot_format_error
);

    // port registers
    reg         port_valid;
    reg         port_sof;
    reg [127:0] port_data;

    always @(posedge clk) begin
        if (!rst_n) begin
            port_valid <= 1'b0;
            port_sof <= 1'b0;
        end else begin
            port_valid <= in_valid;
            port_sof <= in_sof;
        end
    end

    always @(posedge clk) begin
        port_data <= in_data;
    end

    // slot state
    reg        slot_open;
    reg [7:0]  beat;
    reg        format_error;
    reg [15:0] next_frame;

    wire opening = port_valid & port_sof & ~slot_open;
    wire early = slot_open & port_valid & port_sof;
    wire gap = slot_open & ~port_valid;
    wire closing = slot_open & (beat == 8'd254);
    wire in_slot = opening | slot_open;
    wire [1:0] partition = next_frame[1:0];

    // the frame number advances at the close, so during a slot it is the
    // number of the open frame and its low bits pick the partition
    always @(posedge clk) begin
        if (!rst_n) begin
            slot_open <= 1'b0;
            beat <= 8'd0;
            format_error <= 1'b0;
            next_frame <= 16'd0;
        end else begin
            if (opening) begin
                slot_open <= 1'b1;
                beat <= 8'd1;
                format_error <= 1'b0;
            end else if (slot_open) begin
                slot_open <= ~closing;
                beat <= beat + 8'd1;
                format_error <= format_error | gap | early;
            end
            if (closing) begin
                next_frame <= next_frame + 16'd1;
            end
        end
    end

    // frame events
    always @(posedge clk) begin
        if (!rst_n) begin
            frame_accepted <= 1'b0;
            frame_dropped <= 1'b0;
            slot_closed <= 1'b0;
            slot_format_error <= 1'b0;
        end else begin
            frame_accepted <= opening;
            frame_dropped <= early;
            slot_closed <= closing;
            slot_format_error <= closing & (format_error | gap | early);
        end
    end

    always @(posedge clk) begin
        slot_partition <= partition;
        slot_frame <= next_frame;
    end

    // distributor, then three stages toward the partitions
    //
    // ld_valid and ld_sof leave one stage earlier than ld_data, because each
    // partition registers them once more at its boundary
    reg [3:0]   deal_valid;
    reg [3:0]   deal_sof;
    reg [127:0] deal_data;
    reg [3:0]   stage3_valid;
    reg [3:0]   stage3_sof;
    reg [127:0] stage3_data;
    reg [127:0] stage4_data;

    wire [3:0] partition_select = 4'b0001 << partition;

    always @(posedge clk) begin
        if (!rst_n) begin
            deal_valid <= 4'b0000;
            deal_sof <= 4'b0000;
            stage3_valid <= 4'b0000;
            stage3_sof <= 4'b0000;
            ld_valid <= 4'b0000;
            ld_sof <= 4'b0000;
        end else begin
            deal_valid <= in_slot ? partition_select : 4'b0000;
            deal_sof <= opening ? partition_select : 4'b0000;
            stage3_valid <= deal_valid;
            stage3_sof <= deal_sof;
            ld_valid <= stage3_valid;
            ld_sof <= stage3_sof;
        end
    end

    // a missing beat inside the slot goes out as zeros
    always @(posedge clk) begin
        deal_data <= (in_slot & port_valid) ? port_data : 128'd0;
        stage3_data <= deal_data;
        stage4_data <= stage3_data;
        ld_data <= stage4_data;
    end

endmodule
