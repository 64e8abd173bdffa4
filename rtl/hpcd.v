module hpcd (
    input  wire         clk,
    input  wire         rst_n,

    input  wire         in_valid,
    input  wire         in_sof,
    input  wire [127:0] in_data,

    output wire         out_valid,
    output wire         out_sof,
    output wire         out_eof,
    output wire [127:0] out_data,
    output wire [63:0]  out_status,

    input  wire         ring_clk,
    input  wire         ring_rst_n,
    input  wire         ring_in_valid,
    input  wire         ring_in_sop,
    input  wire [15:0]  ring_in_data,
    output wire         ring_out_valid,
    output wire         ring_out_sop,
    output wire [15:0]  ring_out_data,

    input  wire         scan_en,
    input  wire [3:0]   scan_in,
    output wire [3:0]   scan_out
);

    // must match the default of hpcd_part, which is instantiated as is
    localparam DECODERS = 2;
    localparam MAX_PASSES = 2 * DECODERS;

    // The partitions' chains run in series from scan_in, and scan insertion
    // puts the top's own flops between P3 and scan_out. P0's scan input is
    // held at 0 outside shift, as scan_out is, so that the port's functional
    // budget does not reach into P0.
    assign scan_out = 4'b0000;
    wire [3:0] chain_in = scan_in & {4{scan_en}};

    // resets
    wire core_rst_n;
    wire part_rst_n;
    wire ring_reset_n;
    wire ring_reset_n_direct;

    reset_sync u_core_reset (
        .clk            (clk),
        .reset_n_in     (rst_n),
        .reset_n_out    (core_rst_n),
        .reset_n_early  (part_rst_n),
        .reset_n_direct ()
    );

    reset_sync u_ring_reset (
        .clk            (ring_clk),
        .reset_n_in     (ring_rst_n),
        .reset_n_out    (ring_reset_n),
        .reset_n_early  (),
        .reset_n_direct (ring_reset_n_direct)
    );

    // input and distribution
    wire [3:0]   ld_valid;
    wire [3:0]   ld_sof;
    wire [127:0] ld_data;
    wire         frame_accepted;
    wire         frame_dropped;
    wire         slot_closed;
    wire [1:0]   slot_partition;
    wire [15:0]  slot_frame;
    wire         slot_format_error;

    input_stage u_input (
        .clk               (clk),
        .rst_n             (core_rst_n),
        .in_valid          (in_valid),
        .in_sof            (in_sof),
        .in_data           (in_data),
        .ld_valid          (ld_valid),
        .ld_sof            (ld_sof),
        .ld_data           (ld_data),
        .frame_accepted    (frame_accepted),
        .frame_dropped     (frame_dropped),
        .slot_closed       (slot_closed),
        .slot_partition    (slot_partition),
        .slot_frame        (slot_frame),
        .slot_format_error (slot_format_error)
    );

    // partitions
    wire [3:0]   cfg_max_passes;
    wire [3:0]   ul_valid;
    wire [3:0]   ul_sof;
    wire [511:0] ul_data;
    wire [255:0] ul_status;
    wire [15:0]  part_scan_out;

    hpcd_part u_part0 (
        .clk            (clk),
        .rst_n          (part_rst_n),
        .ld_valid       (ld_valid[0]),
        .ld_sof         (ld_sof[0]),
        .ld_data        (ld_data),
        .ul_valid       (ul_valid[0]),
        .ul_sof         (ul_sof[0]),
        .ul_data        (ul_data[127:0]),
        .ul_status      (ul_status[63:0]),
        .cfg_max_passes (cfg_max_passes),
        .scan_en        (scan_en),
        .scan_in        (chain_in),
        .scan_out       (part_scan_out[3:0])
    );

    hpcd_part u_part1 (
        .clk            (clk),
        .rst_n          (part_rst_n),
        .ld_valid       (ld_valid[1]),
        .ld_sof         (ld_sof[1]),
        .ld_data        (ld_data),
        .ul_valid       (ul_valid[1]),
        .ul_sof         (ul_sof[1]),
        .ul_data        (ul_data[255:128]),
        .ul_status      (ul_status[127:64]),
        .cfg_max_passes (cfg_max_passes),
        .scan_en        (scan_en),
        .scan_in        (part_scan_out[3:0]),
        .scan_out       (part_scan_out[7:4])
    );

    hpcd_part u_part2 (
        .clk            (clk),
        .rst_n          (part_rst_n),
        .ld_valid       (ld_valid[2]),
        .ld_sof         (ld_sof[2]),
        .ld_data        (ld_data),
        .ul_valid       (ul_valid[2]),
        .ul_sof         (ul_sof[2]),
        .ul_data        (ul_data[383:256]),
        .ul_status      (ul_status[191:128]),
        .cfg_max_passes (cfg_max_passes),
        .scan_en        (scan_en),
        .scan_in        (part_scan_out[7:4]),
        .scan_out       (part_scan_out[11:8])
    );

    hpcd_part u_part3 (
        .clk            (clk),
        .rst_n          (part_rst_n),
        .ld_valid       (ld_valid[3]),
        .ld_sof         (ld_sof[3]),
        .ld_data        (ld_data),
        .ul_valid       (ul_valid[3]),
        .ul_sof         (ul_sof[3]),
        .ul_data        (ul_data[511:384]),
        .ul_status      (ul_status[255:192]),
        .cfg_max_passes (cfg_max_passes),
        .scan_en        (scan_en),
        .scan_in        (part_scan_out[11:8]),
        .scan_out       (part_scan_out[15:12])
    );

    // return path
    wire         row_valid;
    wire         row_sof;
    wire [127:0] row_data;
    wire [63:0]  row_status;
    wire [1:0]   row_partition;

    return_chain u_return (
        .clk           (clk),
        .rst_n         (core_rst_n),
        .ul_valid      (ul_valid),
        .ul_sof        (ul_sof),
        .ul_data       (ul_data),
        .ul_status     (ul_status),
        .row_valid     (row_valid),
        .row_sof       (row_sof),
        .row_data      (row_data),
        .row_status    (row_status),
        .row_partition (row_partition)
    );

    wire [15:0] row_frame;
    wire        row_format_error;

    frame_table u_frames (
        .clk                (clk),
        .write_enable       (slot_closed),
        .write_partition    (slot_partition),
        .write_frame        (slot_frame),
        .write_format_error (slot_format_error),
        .read_partition     (row_partition),
        .read_frame         (row_frame),
        .read_format_error  (row_format_error)
    );

    wire         frame_bank;
    wire         write_enable;
    wire         write_bank;
    wire [7:0]   write_address;
    wire [127:0] write_data;
    wire         frame_done;

    payload_packer u_packer (
        .clk           (clk),
        .rst_n         (core_rst_n),
        .row_valid     (row_valid),
        .row_sof       (row_sof),
        .row_data      (row_data),
        .frame_bank    (frame_bank),
        .write_enable  (write_enable),
        .write_bank    (write_bank),
        .write_address (write_address),
        .write_data    (write_data),
        .frame_done    (frame_done)
    );

    output_buffer u_output (
        .clk                 (clk),
        .rst_n               (core_rst_n),
        .write_enable        (write_enable),
        .write_bank          (write_bank),
        .write_address       (write_address),
        .write_data          (write_data),
        .frame_done          (frame_done),
        .status_valid        (row_sof),
        .status_bank         (frame_bank),
        .status              (row_status),
        .status_frame        (row_frame),
        .status_format_error (row_format_error),
        .out_valid           (out_valid),
        .out_sof             (out_sof),
        .out_eof             (out_eof),
        .out_data            (out_data),
        .out_status          (out_status)
    );

    // register ring
    wire        register_write;
    wire [7:0]  register_address;
    wire [15:0] register_write_data;
    wire [15:0] register_read_data;

    ring_node u_ring (
        .ring_clk            (ring_clk),
        .rst_n               (ring_reset_n),
        .ring_in_valid       (ring_in_valid),
        .ring_in_sop         (ring_in_sop),
        .ring_in_data        (ring_in_data),
        .ring_out_valid      (ring_out_valid),
        .ring_out_sop        (ring_out_sop),
        .ring_out_data       (ring_out_data),
        .register_write      (register_write),
        .register_address    (register_address),
        .register_write_data (register_write_data),
        .register_read_data  (register_read_data)
    );

    wire [3:0]   ring_max_passes;
    wire         config_write;
    wire         config_pending;
    wire         snapshot_write;
    wire         snapshot_busy;
    wire         snapshot_load;
    wire [223:0] snapshot_data;

    ring_registers #(
        .MAX_PASSES (MAX_PASSES)
    ) u_registers (
        .ring_clk          (ring_clk),
        .rst_n             (ring_reset_n),
        .scan_en           (scan_en),
        .write             (register_write),
        .address           (register_address),
        .write_data        (register_write_data),
        .read_data         (register_read_data),
        .config_max_passes (ring_max_passes),
        .config_write      (config_write),
        .config_pending    (config_pending),
        .snapshot_write    (snapshot_write),
        .snapshot_busy     (snapshot_busy),
        .snapshot_load     (snapshot_load),
        .snapshot_data     (snapshot_data)
    );

    config_cdc #(
        .MAX_PASSES (MAX_PASSES)
    ) u_config (
        .ring_clk          (ring_clk),
        .ring_rst_n        (ring_reset_n),
        .ring_rst_n_direct (ring_reset_n_direct),
        .ring_max_passes   (ring_max_passes),
        .ring_write        (config_write),
        .ring_pending      (config_pending),
        .clk               (clk),
        .rst_n             (core_rst_n),
        .cfg_max_passes    (cfg_max_passes)
    );

    // counters
    counter_bank u_counters (
        .clk                 (clk),
        .rst_n               (core_rst_n),
        .scan_en             (scan_en),
        .frame_accepted      (frame_accepted),
        .frame_dropped       (frame_dropped),
        .frame_format_error  (slot_format_error),
        .status_valid        (row_sof),
        .status              (row_status),
        .ring_clk            (ring_clk),
        .ring_rst_n          (ring_reset_n),
        .ring_snapshot_write (snapshot_write),
        .ring_snapshot_busy  (snapshot_busy),
        .ring_snapshot_load  (snapshot_load),
        .snapshot_data       (snapshot_data)
    );

endmodule
