module ring_registers #(
    parameter MAX_PASSES = 8
) (
    input  wire         ring_clk,
    input  wire         rst_n,
    input  wire         scan_en,

    input  wire         write,
    input  wire [7:0]   address,
    input  wire [15:0]  write_data,
    output reg  [15:0]  read_data,

    output reg  [3:0]   config_max_passes,
    output wire         config_write,
    input  wire         config_pending,

    output wire         snapshot_write,
    input  wire         snapshot_busy,
    input  wire         snapshot_load,
    input  wire [223:0] snapshot_data
);

    localparam [15:0] IDENTITY = 16'h4843;

    wire [7:0] metal_revision_value;

    metal_revision u_metal_revision (
        .revision (metal_revision_value)
    );

    assign config_write = write & (address == 8'h01);
    assign snapshot_write = write & (address == 8'h02);

    always @(posedge ring_clk) begin
        if (!rst_n) begin
            config_max_passes <= MAX_PASSES;
        end else if (config_write) begin
            config_max_passes <= write_data[3:0];
        end
    end

    // the snapshot clock is gated because loads are rare, and the gate is
    // held open in reset so that the synchronous clear takes effect
    wire snapshot_clk;
    reg  [223:0] snapshot;

    clock_gate u_snapshot_gate (
        .clk         (ring_clk),
        .enable      (snapshot_load | ~rst_n),
        .test_enable (scan_en),
        .gated_clk   (snapshot_clk)
    );

    always @(posedge snapshot_clk) begin
        if (!rst_n) begin
            snapshot <= 224'd0;
        end else begin
            snapshot <= snapshot_data;
        end
    end

    // counters from 0x10, low half first
    always @(*) begin
        read_data = 16'd0;
        case (address)
            8'h00: read_data = IDENTITY;
            8'h01: read_data = {12'd0, config_max_passes};
            8'h03: read_data = {14'd0, snapshot_busy, config_pending};
            8'h04: read_data = {8'd0, metal_revision_value};
            default: begin
                if (address[7:4] == 4'h1 && address[3:0] <= 4'hd) begin
                    read_data = snapshot[16 * address[3:0] +: 16];
                end
            end
        endcase
    end

endmodule
