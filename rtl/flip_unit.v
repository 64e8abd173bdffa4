module flip_unit #(
    parameter DECODERS = 4
) (
    input  wire                     clk,
    input  wire                     rst_n,

    input  wire                     active,
    input  wire                     advance,
    input  wire                     late,
    input  wire [DECODERS-1:0]      proposal_valid,
    input  wire [DECODERS-1:0]      next_proposal_valid,
    input  wire [DECODERS-1:0]      proposal_stale,
    output wire                     slot_end,
    output wire                     cut,

    input  wire [8*DECODERS-1:0]    proposal_component,
    input  wire [2*DECODERS-1:0]    proposal_outcome,
    input  wire [2*DECODERS-1:0]    proposal_count,
    input  wire [24*DECODERS-1:0]   proposal_row,
    input  wire [21*DECODERS-1:0]   proposal_lane,
    input  wire [24*DECODERS-1:0]   proposal_crossing,
    input  wire [75*DECODERS-1:0]   proposal_cross_delta,
    input  wire [32*DECODERS-1:0]   proposal_log,
    input  wire [3*DECODERS-1:0]    proposal_log_count,
    input  wire [DECODERS-1:0]      proposal_log_overflow,
    input  wire [DECODERS-1:0]      proposal_backtracked,

    output reg                      bit_enable,
    output reg                      bit_write,
    output reg                      bit_half,
    output reg  [7:0]               bit_row,
    output reg  [63:0]              bit_write_data,
    input  wire [63:0]              bit_read_data,

    output reg                      anchor_enable,
    output reg                      anchor_write,
    output reg                      anchor_half,
    output reg  [7:0]               anchor_row,
    output reg  [63:0]              anchor_write_data,
    input  wire [63:0]              anchor_read_data,

    output reg                      bank_read_enable,
    output reg  [7:0]               bank_read_component,
    input  wire [63:0]              bank_read_data,
    output reg                      bank_write_enable,
    output reg  [7:0]               bank_write_component,
    output reg  [63:0]              bank_write_data,

    output reg                      touch_enable,
    output reg  [7:0]               touch_component,
    output wire                     retire,
    output wire [1:0]               flip_bits,
    output wire                     backtrack
);

    localparam [1:0] OUTCOME_FLIPS = 2'd2;

    reg                 running;
    reg [3:0]           step;
    reg [DECODERS-1:0]  served;

    // step less 1, 2 and 3, modulo 4, to index the words of a schedule stage
    wire [1:0] step_less_1 = step[1:0] - 2'd1;
    wire [1:0] step_less_2 = step[1:0] - 2'd2;
    wire [1:0] step_less_3 = step[1:0] - 2'd3;

    // proposals are taken in decoder order, which is component order
    wire [DECODERS-1:0] waiting = proposal_valid & ~served;
    reg  [DECODERS-1:0] pick;
    reg  [DECODERS-1:0] seen;

    always @(*) begin : pick_first
        integer d;

        seen = {DECODERS{1'b0}};
        for (d = 1; d < DECODERS; d = d + 1)
            seen[d] = seen[d-1] | waiting[d-1];
        pick = waiting & ~seen;
    end

    wire more = |(waiting & ~pick);

    // fields of the current proposal
    reg [7:0]   component;
    reg [1:0]   outcome;
    reg [1:0]   count;
    reg [7:0]   row [0:2];
    reg [6:0]   lane [0:2];
    reg [7:0]   crossing [0:2];
    reg [24:0]  cross_delta [0:2];
    reg [31:0]  log_next;
    reg [2:0]   log_count;
    reg         overflow;
    reg         own_backtracked;
    reg         stale;

    always @(*) begin : select_fields
        integer d;
        integer k;

        component = 8'd0;
        outcome = 2'd0;
        count = 2'd0;
        log_next = 32'd0;
        log_count = 3'd0;
        overflow = 1'b0;
        own_backtracked = 1'b0;
        stale = 1'b0;
        for (k = 0; k < 3; k = k + 1) begin
            row[k] = 8'd0;
            lane[k] = 7'd0;
            crossing[k] = 8'd0;
            cross_delta[k] = 25'd0;
        end
        for (d = 0; d < DECODERS; d = d + 1) begin
            if (pick[d]) begin
                component = component | proposal_component[8*d +: 8];
                outcome = outcome | proposal_outcome[2*d +: 2];
                count = count | proposal_count[2*d +: 2];
                log_next = log_next | proposal_log[32*d +: 32];
                log_count = log_count | proposal_log_count[3*d +: 3];
                overflow = overflow | proposal_log_overflow[d];
                own_backtracked = own_backtracked | proposal_backtracked[d];
                stale = stale | proposal_stale[d];
                for (k = 0; k < 3; k = k + 1) begin
                    row[k] = row[k] | proposal_row[24*d+8*k +: 8];
                    lane[k] = lane[k] | proposal_lane[21*d+7*k +: 7];
                    crossing[k] = crossing[k] | proposal_crossing[24*d+8*k +: 8];
                    cross_delta[k] = cross_delta[k] | proposal_cross_delta[75*d+25*k +: 25];
                end
            end
        end
    end

    wire [2:0] present = {count == 2'd3, count >= 2'd2, count != 2'd0};
    wire       dropped = stale | (outcome != OUTCOME_FLIPS);

    function automatic [63:0] lane_bit;
        input [5:0] position;
        begin
            lane_bit = 64'd1 << position;
        end
    endfunction

    function automatic same_word;
        input [7:0] row_a;
        input [6:0] lane_a;
        input [7:0] row_b;
        input [6:0] lane_b;
        begin
            same_word = (row_a == row_b) && (lane_a[6] == lane_b[6]);
        end
    endfunction

    // plane words in flight
    reg [63:0] bit_word [0:3];
    reg [63:0] anchor_word [0:3];
    reg [63:0] conflict_word;
    reg [1:0]  zero;

    reg [63:0] flip_mask [0:2];
    reg [63:0] set_mask [0:2];
    wire       crossing_zero;

    always @(*) begin : commit_masks
        integer k;
        integer m;

        for (k = 0; k < 3; k = k + 1) begin
            flip_mask[k] = 64'd0;
            set_mask[k] = 64'd0;
            for (m = 0; m < 3; m = m + 1) begin
                if (present[m] && same_word(row[k], lane[k], row[m], lane[m])) begin
                    flip_mask[k] = flip_mask[k] | lane_bit(lane[m][5:0]);
                    if ((m == 2) ? crossing_zero : zero[m])
                        set_mask[k] = set_mask[k] | lane_bit(lane[m][5:0]);
                end
            end
        end
    end

    // anchor check, with the third anchor word taken straight from the read port
    wire anchored_0 = present[0] & anchor_word[0][lane[0][5:0]];
    wire anchored_1 = present[1] & anchor_word[1][lane[1][5:0]];
    wire anchored_2 = present[2] & anchor_read_data[lane[2][5:0]];
    wire none_anchored = ~anchored_0 & ~anchored_1 & ~anchored_2;
    wire several_anchored = (anchored_0 & anchored_1) | (anchored_0 & anchored_2) | (anchored_1 & anchored_2);
    wire one_anchored = ~none_anchored & ~several_anchored;
    wire veto_now = several_anchored | (none_anchored & overflow);
    wire commit_now = none_anchored & ~overflow;

    reg       commit_mode;
    reg       backtrack_mode;
    reg [1:0] conflict;
    reg [7:0] other;

    wire [7:0] conflict_row = row[conflict];
    wire [6:0] conflict_lane = lane[conflict];
    wire       other_backtracked = bank_read_data[60];

    // backtrack of the other component
    reg [31:0] other_log;
    reg [2:0]  other_count;
    reg [24:0] other_syndrome;
    reg [7:0]  entry_row [0:3];
    reg [6:0]  entry_lane [0:3];
    reg [7:0]  entry_crossing [0:3];

    // The locator places one log entry a cycle in steps 5 to 8. In steps 11
    // to 14 it is given the position that the entry has in its crossing
    // component, so that its own delta is the crossing delta.
    wire       locate_crossing = (step >= 4'd11);
    wire [1:0] located_index = locate_crossing ? step_less_3 : step_less_1;
    wire [2:0] located_count = (step == 4'd5) ? bank_read_data[59:57] : other_count;
    wire       located_present = (located_count > {1'b0, located_index});
    wire [7:0] entry_position = (step == 4'd5) ? bank_read_data[32:25] : other_log[8*located_index +: 8];
    wire [7:0] crossing_position = (other == 8'd255) ? 8'd255 : ((entry_position == 8'd255) ? other : ~entry_position);
    wire [7:0] located_position = locate_crossing ? crossing_position : entry_position;
    wire [7:0]  locator_row;
    wire [6:0]  locator_lane;
    wire [7:0]  locator_crossing;
    wire [24:0] locator_own_delta;

    bit_locator u_locator (
        .component   (other),
        .position    (located_position),
        .row         (locator_row),
        .lane        (locator_lane),
        .half        (),
        .crossing    (locator_crossing),
        .own_delta   (locator_own_delta),
        .cross_delta (),
        .is_diagonal ()
    );

    wire [3:0] entry_present = {other_count > 3'd3, other_count > 3'd2, other_count > 3'd1, other_count > 3'd0};

    reg [63:0] entry_mask [0:3];
    reg [63:0] entry_clear [0:3];
    reg [63:0] conflict_mask;

    always @(*) begin : backtrack_masks
        integer k;
        integer m;

        conflict_mask = lane_bit(conflict_lane[5:0]);
        for (k = 0; k < 4; k = k + 1) begin
            entry_mask[k] = 64'd0;
            for (m = 0; m < 4; m = m + 1) begin
                if (entry_present[m] && same_word(entry_row[k], entry_lane[k], entry_row[m], entry_lane[m]))
                    entry_mask[k] = entry_mask[k] | lane_bit(entry_lane[m][5:0]);
            end
            entry_clear[k] = entry_mask[k];
            if (same_word(entry_row[k], entry_lane[k], conflict_row, conflict_lane))
                entry_clear[k] = entry_clear[k] | lane_bit(conflict_lane[5:0]);
            if (entry_present[k] && same_word(entry_row[k], entry_lane[k], conflict_row, conflict_lane))
                conflict_mask = conflict_mask | lane_bit(entry_lane[k][5:0]);
        end
    end

    // end of the current proposal
    wire last = running & (((step == 4'd0) & dropped)
                         | ((step == 4'd3) & veto_now)
                         | ((step == 4'd5) & backtrack_mode & other_backtracked)
                         | ((step == 4'd10) & commit_mode)
                         | ((step == 4'd14) & backtrack_mode));

    assign slot_end = active & (~running | (last & ~more));
    assign cut = active & last & more & late;
    assign retire = last;
    assign flip_bits = (running && step == 4'd3 && commit_now) ? count : 2'd0;
    assign backtrack = running & (step == 4'd5) & backtrack_mode & ~other_backtracked;

    always @(posedge clk) begin
        if (!rst_n || !active) begin
            running <= 1'b0;
            step <= 4'd0;
            served <= {DECODERS{1'b0}};
        end else if (advance) begin
            running <= |next_proposal_valid;
            step <= 4'd0;
            served <= {DECODERS{1'b0}};
        end else if (last) begin
            running <= more & ~late;
            step <= 4'd0;
            served <= served | pick;
        end else if (running) begin
            step <= step + 4'd1;
        end
    end

    // crossing read-modify-write, the new word formed from the read port
    reg  [24:0] rmw_delta;

    always @(*) begin
        rmw_delta = 25'd0;
        if (commit_mode && step >= 4'd5 && step <= 4'd7)
            rmw_delta = cross_delta[step_less_1];
        else if (backtrack_mode && step >= 4'd11)
            rmw_delta = locator_own_delta;
    end

    wire [63:0] crossing_word = bank_read_data ^ {39'd0, rmw_delta};

    assign crossing_zero = (crossing_word[24:0] == 25'd0);

    // commit and backtrack registers
    always @(posedge clk) begin : schedule_registers
        integer k;

        if (!rst_n) begin
            commit_mode <= 1'b0;
            backtrack_mode <= 1'b0;
            conflict <= 2'd0;
            other <= 8'd0;
            zero <= 2'd0;
            conflict_word <= 64'd0;
            other_log <= 32'd0;
            other_count <= 3'd0;
            other_syndrome <= 25'd0;
            for (k = 0; k < 4; k = k + 1) begin
                bit_word[k] <= 64'd0;
                anchor_word[k] <= 64'd0;
                entry_row[k] <= 8'd0;
                entry_lane[k] <= 7'd0;
                entry_crossing[k] <= 8'd0;
            end
        end else if (running) begin
            case (step)
                4'd1, 4'd2, 4'd3: begin
                    bit_word[step_less_1] <= bit_read_data ^ flip_mask[step_less_1];
                    anchor_word[step_less_1] <= anchor_read_data;
                end
                default: begin
                end
            endcase

            if (step == 4'd0) begin
                commit_mode <= 1'b0;
                backtrack_mode <= 1'b0;
            end

            if (step == 4'd3) begin
                commit_mode <= commit_now;
                backtrack_mode <= one_anchored;
                conflict <= anchored_0 ? 2'd0 : (anchored_1 ? 2'd1 : 2'd2);
                other <= anchored_0 ? crossing[0] : (anchored_1 ? crossing[1] : crossing[2]);
            end

            if (commit_mode) begin
                if (step == 4'd5)
                    zero[0] <= crossing_zero;
                if (step == 4'd6)
                    zero[1] <= crossing_zero;
                if (step == 4'd7) begin
                    for (k = 0; k < 3; k = k + 1)
                        anchor_word[k] <= anchor_word[k] | set_mask[k];
                end
            end

            if (backtrack_mode) begin
                if (step == 4'd4)
                    conflict_word <= anchor_word[conflict];

                if (step == 4'd5) begin
                    other_log <= bank_read_data[56:25];
                    other_count <= bank_read_data[59:57];
                    other_syndrome <= bank_read_data[24:0];
                end

                // one log entry located per cycle
                if (step >= 4'd5 && step <= 4'd8) begin
                    entry_row[located_index] <= locator_row;
                    entry_lane[located_index] <= locator_lane;
                    entry_crossing[located_index] <= locator_crossing;
                    if (located_present)
                        other_syndrome <= ((step == 4'd5) ? bank_read_data[24:0] : other_syndrome) ^ locator_own_delta;
                end

                if (step >= 4'd7 && step <= 4'd10) begin
                    bit_word[step_less_3] <= bit_read_data;
                    anchor_word[step_less_3] <= anchor_read_data;
                end

                // the masks need every entry, so each word is finished two cycles after its read returns
                if (step >= 4'd9 && step <= 4'd12) begin
                    bit_word[step_less_1] <= bit_word[step_less_1] ^ entry_mask[step_less_1];
                    anchor_word[step_less_1] <= anchor_word[step_less_1] & ~entry_clear[step_less_1];
                end

                if (step == 4'd13)
                    conflict_word <= conflict_word & ~conflict_mask;
            end
        end
    end

    // plane accesses
    reg [1:0] slot_bit;
    reg [1:0] slot_entry;

    always @(*) begin
        bit_enable = 1'b0;
        bit_write = 1'b0;
        bit_half = 1'b0;
        bit_row = 8'd0;
        bit_write_data = 64'd0;
        anchor_enable = 1'b0;
        anchor_write = 1'b0;
        anchor_half = 1'b0;
        anchor_row = 8'd0;
        anchor_write_data = 64'd0;
        slot_bit = 2'd0;
        slot_entry = 2'd0;

        if (running) begin
            // proposed bits
            if (step <= 4'd2) begin
                slot_bit = step[1:0];
                if (present[slot_bit] && !dropped) begin
                    bit_enable = 1'b1;
                    bit_row = row[slot_bit];
                    bit_half = lane[slot_bit][6];
                    anchor_enable = 1'b1;
                    anchor_row = row[slot_bit];
                    anchor_half = lane[slot_bit][6];
                end
            end

            if (commit_mode) begin
                if (step >= 4'd4 && step <= 4'd6) begin
                    slot_bit = step[1:0];
                    if (present[slot_bit]) begin
                        bit_enable = 1'b1;
                        bit_write = 1'b1;
                        bit_row = row[slot_bit];
                        bit_half = lane[slot_bit][6];
                        bit_write_data = bit_word[slot_bit];
                    end
                end
                if (step >= 4'd8 && step <= 4'd10) begin
                    slot_bit = step[1:0];
                    if (present[slot_bit]) begin
                        anchor_enable = 1'b1;
                        anchor_write = 1'b1;
                        anchor_row = row[slot_bit];
                        anchor_half = lane[slot_bit][6];
                        anchor_write_data = anchor_word[slot_bit];
                    end
                end
            end

            if (backtrack_mode) begin
                if (step >= 4'd6 && step <= 4'd9) begin
                    slot_entry = step_less_2;
                    if (entry_present[slot_entry]) begin
                        bit_enable = 1'b1;
                        bit_row = entry_row[slot_entry];
                        bit_half = entry_lane[slot_entry][6];
                        anchor_enable = 1'b1;
                        anchor_row = entry_row[slot_entry];
                        anchor_half = entry_lane[slot_entry][6];
                    end
                end
                if (step >= 4'd10 && step <= 4'd13) begin
                    slot_entry = step_less_2;
                    if (entry_present[slot_entry]) begin
                        bit_enable = 1'b1;
                        bit_write = 1'b1;
                        bit_row = entry_row[slot_entry];
                        bit_half = entry_lane[slot_entry][6];
                        bit_write_data = bit_word[slot_entry];
                        anchor_enable = 1'b1;
                        anchor_write = 1'b1;
                        anchor_row = entry_row[slot_entry];
                        anchor_half = entry_lane[slot_entry][6];
                        anchor_write_data = anchor_word[slot_entry];
                    end
                end
                if (step == 4'd14) begin
                    anchor_enable = 1'b1;
                    anchor_write = 1'b1;
                    anchor_row = conflict_row;
                    anchor_half = conflict_lane[6];
                    anchor_write_data = conflict_word;
                end
            end
        end
    end

    // bank accesses
    reg crossing_read;
    reg crossing_write;

    always @(*) begin
        bank_read_enable = 1'b0;
        bank_read_component = 8'd0;
        bank_write_enable = 1'b0;
        bank_write_component = 8'd0;
        bank_write_data = 64'd0;
        touch_enable = 1'b0;
        touch_component = 8'd0;
        crossing_read = 1'b0;
        crossing_write = 1'b0;

        if (running && commit_mode) begin
            if (step == 4'd4) begin
                bank_write_enable = 1'b1;
                bank_write_component = component;
                bank_write_data = {3'd0, own_backtracked, log_count, log_next, 25'd0};
            end
            if (step >= 4'd4 && step <= 4'd6 && present[step[1:0]]) begin
                bank_read_enable = 1'b1;
                bank_read_component = crossing[step[1:0]];
                crossing_read = 1'b1;
            end
            if (step >= 4'd5 && step <= 4'd7 && present[step_less_1]) begin
                bank_write_enable = 1'b1;
                bank_write_component = crossing[step_less_1];
                bank_write_data = crossing_word;
                crossing_write = 1'b1;
            end
        end

        if (running && backtrack_mode) begin
            if (step == 4'd4) begin
                bank_read_enable = 1'b1;
                bank_read_component = other;
            end
            if (step == 4'd10) begin
                bank_write_enable = 1'b1;
                bank_write_component = other;
                bank_write_data = {3'd0, 1'b1, 3'd0, 32'd0, other_syndrome};
            end
            if (step >= 4'd10 && step <= 4'd13 && entry_present[step_less_2]) begin
                bank_read_enable = 1'b1;
                bank_read_component = entry_crossing[step_less_2];
                crossing_read = 1'b1;
            end
            if (step >= 4'd11 && step <= 4'd14 && entry_present[step_less_3]) begin
                bank_write_enable = 1'b1;
                bank_write_component = entry_crossing[step_less_3];
                bank_write_data = crossing_word;
                crossing_write = 1'b1;
            end
        end

        if (bank_write_enable && (crossing_write || backtrack_mode)) begin
            touch_enable = 1'b1;
            touch_component = bank_write_component;
        end
    end

    // schedule checks
    reg       rmw_open;
    reg [7:0] rmw_component;

    always @(posedge clk) begin
        if (!rst_n) begin
            rmw_open <= 1'b0;
            rmw_component <= 8'd0;
        end else begin
            rmw_open <= crossing_read;
            rmw_component <= bank_read_component;

            if (running && commit_mode && step == 4'd4)
                assert (bit_enable && bit_write)
                    else $error("commit of component %0d makes no plane write by the fifth edge", component);

            assert (crossing_write == rmw_open)
                else $error("crossing update not written exactly one cycle after its read");

            if (crossing_write)
                assert (bank_write_component == rmw_component)
                    else $error("crossing update written to component %0d, read %0d", bank_write_component, rmw_component);
        end
    end

endmodule
