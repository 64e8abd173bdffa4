module decode_engine #(
    parameter DECODERS = 4
) (
    input  wire                     clk,
    input  wire                     rst_n,
    input  wire                     scan_en,
    input  wire                     ld_sof,
    input  wire [3:0]               cfg_max_passes,

    input  wire [255:0]             pending,

    output wire [10:0]              frame_cycle,
    output wire                     array_window,
    output wire                     active,
    output wire                     late,
    output wire                     first_cycle,
    output wire                     advance,

    output wire [3:0]               issue_read_enable,
    output wire [23:0]              issue_read_address,
    output wire [DECODERS-1:0]      issue_valid,
    output wire [8*DECODERS-1:0]    issue_component,
    output wire [2*DECODERS-1:0]    data_bank,

    output wire [DECODERS-1:0]      proposal_valid,
    output wire [DECODERS-1:0]      next_proposal_valid,
    output wire [DECODERS-1:0]      proposal_stale,
    input  wire                     flip_slot_end,
    input  wire                     flip_cut,
    input  wire                     touch_enable,
    input  wire [7:0]               touch_component,
    input  wire                     retire,
    input  wire [1:0]               flip_bits,
    input  wire                     backtrack,

    output wire [63:0]              status
);

    localparam GROUP_SIZE = (DECODERS < 4) ? DECODERS : 4;
    localparam GROUPS = (256 + GROUP_SIZE - 1) / GROUP_SIZE;
    localparam GROUP_BITS = (GROUPS > 64) ? 7 : 6;
    localparam PASS_LIMIT = 2 * DECODERS;
    localparam DEPTH = 7;

    localparam [1:0] KIND_SNAPSHOT = 2'd0;
    localparam [1:0] KIND_GROUP = 2'd1;
    localparam [1:0] KIND_DRAIN = 2'd2;

    // frame cycle, counted from ld_sof and held at its maximum when idle
    reg [10:0] cycle;

    always @(posedge clk) begin
        if (!rst_n)
            cycle <= 11'h7ff;
        else if (ld_sof)
            cycle <= 11'd1;
        else if (cycle != 11'h7ff)
            cycle <= cycle + 11'd1;
    end

    // The array uses the banks in cycles 1 to 288 and nothing uses them in
    // cycle 0, so the port select can come from a flop.
    reg window;

    always @(posedge clk) begin
        if (!rst_n)
            window <= 1'b0;
        else if (ld_sof)
            window <= 1'b1;
        else if (cycle == 11'd288)
            window <= 1'b0;
    end

    assign frame_cycle = cycle;
    assign array_window = window;
    assign late = (cycle >= 11'd1004);

    wire begin_decode = (cycle == 11'd288);

    reg [3:0] max_passes;

    always @(posedge clk) begin
        if (!rst_n)
            max_passes <= 4'd0;
        else if (ld_sof)
            max_passes <= (cfg_max_passes > PASS_LIMIT) ? PASS_LIMIT[3:0] : cfg_max_passes;
    end

    // slot time state
    reg                   running;
    reg                   first;
    reg [1:0]             kind;
    reg [2:0]             drain;
    reg [3:0]             passes;
    reg [255:0]           remaining;
    reg [GROUP_BITS-1:0]  issue_group;
    reg [GROUP_SIZE-1:0]  issue_bits;
    reg [GROUP_BITS-1:0]  data_group;

    // The outcome of a slot end is decided from flops, so the slot end from
    // the flip unit, which arrives late, only gates the result.
    wire any_pending = |pending;
    wire pass_over = (kind == KIND_DRAIN) & (drain == 3'd7) & (passes == max_passes);
    wire converged_end = (kind == KIND_SNAPSHOT) & ~any_pending;
    wire ending = pass_over | converged_end;
    wire going = ~ending & ~late;
    wire slot_end = running & flip_slot_end;
    wire natural_end = slot_end & ending;
    wire slot_cut = slot_end & ~ending & late;
    wire cut = slot_cut | (running & flip_cut);
    wire finish = natural_end | cut;
    wire pass_start = slot_end & (kind == KIND_SNAPSHOT) & any_pending;

    assign advance = slot_end & going;
    assign active = running;
    assign first_cycle = first;

    // next group search over the snapshot, or over pending in the snapshot slot time
    function automatic [GROUPS-1:0] lowest_set;
        input [GROUPS-1:0] flags;
        reg [GROUPS-1:0] below;
        integer s;
        begin
            below = flags << 1;
            for (s = 1; s < GROUPS; s = s * 2)
                below = below | (below << s);
            lowest_set = flags & ~below;
        end
    endfunction

    wire [255:0] search_source = (kind == KIND_SNAPSHOT) ? pending : remaining;

    reg [GROUPS-1:0]      group_flags;
    reg [GROUPS-1:0]      chosen;
    reg [255:0]           chosen_bits;
    reg [GROUP_SIZE-1:0]  next_bits;
    reg [GROUP_BITS-1:0]  next_group;

    always @(*) begin : group_search
        integer c;
        integer g;

        group_flags = {GROUPS{1'b0}};
        for (c = 0; c < 256; c = c + 1)
            group_flags[c / GROUP_SIZE] = group_flags[c / GROUP_SIZE] | search_source[c];

        chosen = lowest_set(group_flags);

        for (c = 0; c < 256; c = c + 1)
            chosen_bits[c] = chosen[c / GROUP_SIZE] & search_source[c];

        next_bits = {GROUP_SIZE{1'b0}};
        for (c = 0; c < 256; c = c + 1)
            next_bits[c % GROUP_SIZE] = next_bits[c % GROUP_SIZE] | chosen_bits[c];

        next_group = {GROUP_BITS{1'b0}};
        for (g = 0; g < GROUPS; g = g + 1)
            if (chosen[g])
                next_group = next_group | g[GROUP_BITS-1:0];
    end

    wire more_groups = |group_flags;

    // The snapshot takes gated clocks to keep advance off 256 enables, with
    // one gate for each quarter so that each drives a small tree.
    wire search_advance = advance & (kind != KIND_DRAIN);
    wire [3:0] remaining_clk;
    wire [255:0] remaining_next = search_source & ~chosen_bits;

    genvar q;
    generate
        for (q = 0; q < 4; q = q + 1) begin : remaining_quarters
            clock_gate u_gate (
                .clk         (clk),
                .enable      (search_advance | ~rst_n),
                .test_enable (scan_en),
                .gated_clk   (remaining_clk[q])
            );

            always @(posedge remaining_clk[q]) begin
                if (!rst_n)
                    remaining[64*q +: 64] <= 64'd0;
                else
                    remaining[64*q +: 64] <= remaining_next[64*q +: 64];
            end
        end
    endgenerate

    // pass and slot sequencing
    always @(posedge clk) begin
        if (!rst_n) begin
            running <= 1'b0;
            first <= 1'b0;
            kind <= KIND_SNAPSHOT;
            drain <= 3'd0;
            passes <= 4'd0;
            issue_group <= {GROUP_BITS{1'b0}};
            issue_bits <= {GROUP_SIZE{1'b0}};
            data_group <= {GROUP_BITS{1'b0}};
        end else if (begin_decode) begin
            running <= (max_passes != 4'd0);
            first <= (max_passes != 4'd0);
            kind <= KIND_SNAPSHOT;
            drain <= 3'd0;
            passes <= 4'd0;
            issue_bits <= {GROUP_SIZE{1'b0}};
        end else if (finish) begin
            running <= 1'b0;
            first <= 1'b0;
            issue_bits <= {GROUP_SIZE{1'b0}};
            if (pass_start)
                passes <= passes + 4'd1;
        end else if (advance) begin
            first <= 1'b1;
            data_group <= issue_group;
            if (pass_start)
                passes <= passes + 4'd1;
            case (kind)
                KIND_SNAPSHOT, KIND_GROUP: begin
                    issue_group <= next_group;
                    issue_bits <= next_bits;
                    if (!more_groups) begin
                        kind <= KIND_DRAIN;
                        drain <= 3'd1;
                    end else begin
                        kind <= KIND_GROUP;
                    end
                end
                default: begin
                    issue_bits <= {GROUP_SIZE{1'b0}};
                    if (drain == 3'd7) begin
                        kind <= KIND_SNAPSHOT;
                        drain <= 3'd0;
                    end else begin
                        drain <= drain + 3'd1;
                    end
                end
            endcase
        end else begin
            first <= 1'b0;
        end
    end

    // Slots in flight carry a stale flag per component, set when the flip
    // unit writes the word after its read. They are cleared after a cut-off
    // so that no result in flight reaches the flip unit in the next frame.
    reg [DECODERS-1:0]    pipe [0:DEPTH-1];
    reg [GROUP_BITS-1:0]  pipe_group [0:DEPTH-1];
    reg [DECODERS-1:0]    pipe_stale [0:DEPTH-1];
    reg [DECODERS-1:0]    issue_stale;

    function automatic [DECODERS-1:0] written;
        input [DECODERS-1:0]   valid;
        input [GROUP_BITS-1:0] group;
        input                  enable;
        input [7:0]            component;
        integer i;
        reg [7:0] slot_component;
        begin
            written = {DECODERS{1'b0}};
            for (i = 0; i < GROUP_SIZE; i = i + 1) begin
                slot_component = GROUP_SIZE * group + i;
                written[i] = enable & valid[i] & (slot_component == component);
            end
        end
    endfunction

    always @(posedge clk) begin : slot_pipe
        integer i;

        if (!rst_n || begin_decode || finish) begin
            issue_stale <= {DECODERS{1'b0}};
            for (i = 0; i < DEPTH; i = i + 1) begin
                pipe[i] <= {DECODERS{1'b0}};
                pipe_group[i] <= {GROUP_BITS{1'b0}};
                pipe_stale[i] <= {DECODERS{1'b0}};
            end
        end else if (advance) begin
            issue_stale <= {DECODERS{1'b0}};
            pipe[0] <= issue_valid;
            pipe_group[0] <= issue_group;
            pipe_stale[0] <= issue_stale | written(issue_valid, issue_group, touch_enable, touch_component);
            for (i = 1; i < DEPTH; i = i + 1) begin
                pipe[i] <= pipe[i-1];
                pipe_group[i] <= pipe_group[i-1];
                pipe_stale[i] <= pipe_stale[i-1] | written(pipe[i-1], pipe_group[i-1], touch_enable, touch_component);
            end
        end else begin
            issue_stale <= issue_stale | written(issue_valid, issue_group, touch_enable, touch_component);
            for (i = 0; i < DEPTH; i = i + 1)
                pipe_stale[i] <= pipe_stale[i] | written(pipe[i], pipe_group[i], touch_enable, touch_component);
        end
    end

    assign proposal_valid = pipe[DEPTH-1];
    assign next_proposal_valid = pipe[DEPTH-2];
    assign proposal_stale = pipe_stale[DEPTH-1];

    // decoder issue
    wire [7:0] issue_base = GROUP_SIZE * issue_group;
    wire [7:0] data_base = GROUP_SIZE * data_group;

    genvar d;
    generate
        for (d = 0; d < DECODERS; d = d + 1) begin : decoder_issue
            if (d < GROUP_SIZE) begin : used
                wire [7:0] component = issue_base + d;
                wire [7:0] data_component = data_base + d;
                assign issue_valid[d] = issue_bits[d];
                assign issue_component[8*d +: 8] = component;
                assign data_bank[2*d +: 2] = data_component[1:0];
            end else begin : spare
                assign issue_valid[d] = 1'b0;
                assign issue_component[8*d +: 8] = 8'd0;
                assign data_bank[2*d +: 2] = 2'd0;
            end
        end
    endgenerate

    // bank reads of the issued group
    reg [3:0]  read_enable;
    reg [23:0] read_address;

    always @(*) begin : issue_reads
        integer i;
        integer b;

        read_enable = 4'd0;
        read_address = 24'd0;
        for (i = 0; i < GROUP_SIZE; i = i + 1) begin
            for (b = 0; b < 4; b = b + 1) begin
                if (issue_valid[i] && issue_component[8*i +: 2] == b[1:0]) begin
                    read_enable[b] = first;
                    read_address[6*b +: 6] = issue_component[8*i+2 +: 6];
                end
            end
        end
    end

    assign issue_read_enable = read_enable;
    assign issue_read_address = read_address;

    // decode counters
    reg [9:0] flips;
    reg [8:0] backtracks;
    reg [9:0] retired;
    reg       cutoff;

    always @(posedge clk) begin
        if (!rst_n || begin_decode) begin
            flips <= 10'd0;
            backtracks <= 9'd0;
            retired <= 10'd0;
            cutoff <= 1'b0;
        end else begin
            flips <= flips + {8'd0, flip_bits};
            backtracks <= backtracks + {8'd0, backtrack};
            retired <= retired + {9'd0, retire};
            if (cut)
                cutoff <= 1'b1;
        end
    end

    // nonzero count in two stages of sixteen
    function automatic [4:0] count_ones;
        input [15:0] bits;
        integer n;
        begin
            count_ones = 5'd0;
            for (n = 0; n < 16; n = n + 1)
                count_ones = count_ones + {4'd0, bits[n]};
        end
    endfunction

    reg [79:0] partial_counts;

    always @(posedge clk) begin : partial_count
        integer i;

        if (!rst_n) begin
            partial_counts <= 80'd0;
        end else begin
            for (i = 0; i < 16; i = i + 1)
                partial_counts[5*i +: 5] <= count_ones(pending[16*i +: 16]);
        end
    end

    wire [5:0] sum_a0 = partial_counts[4:0] + partial_counts[9:5];
    wire [5:0] sum_a1 = partial_counts[14:10] + partial_counts[19:15];
    wire [5:0] sum_a2 = partial_counts[24:20] + partial_counts[29:25];
    wire [5:0] sum_a3 = partial_counts[34:30] + partial_counts[39:35];
    wire [5:0] sum_a4 = partial_counts[44:40] + partial_counts[49:45];
    wire [5:0] sum_a5 = partial_counts[54:50] + partial_counts[59:55];
    wire [5:0] sum_a6 = partial_counts[64:60] + partial_counts[69:65];
    wire [5:0] sum_a7 = partial_counts[74:70] + partial_counts[79:75];
    wire [6:0] sum_b0 = sum_a0 + sum_a1;
    wire [6:0] sum_b1 = sum_a2 + sum_a3;
    wire [6:0] sum_b2 = sum_a4 + sum_a5;
    wire [6:0] sum_b3 = sum_a6 + sum_a7;
    wire [7:0] sum_c0 = sum_b0 + sum_b1;
    wire [7:0] sum_c1 = sum_b2 + sum_b3;
    wire [8:0] nonzero = sum_c0 + sum_c1;

    // The status follows the counters for two cycles after the end, so that
    // the count sees the last bank write, and then holds for the unload.
    reg [1:0]  settle;
    reg [63:0] status_hold;

    always @(posedge clk) begin
        if (!rst_n)
            settle <= 2'd0;
        else if (begin_decode && max_passes == 4'd0)
            settle <= 2'd3;
        else if (finish)
            settle <= 2'd2;
        else if (settle != 2'd0)
            settle <= settle - 2'd1;
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            status_hold <= 64'd0;
        end else if (running || settle != 2'd0) begin
            status_hold <= {18'd0, retired, backtracks, flips, nonzero, passes + {3'd0, pass_start},
                            2'd0, cutoff | cut, nonzero == 9'd0};
        end
    end

    assign status = status_hold;

endmodule
