`timescale 1ns/1ps

module hpcd_tb;

    localparam int MAX_LINES = 131072;
    localparam int LATENCY = 1310;
    localparam int BEATS = 255;
    localparam int WORDS = 208;
    localparam int PAYLOAD_BITS = 26565;
    localparam int RESET_CYCLES = 8;
    localparam int RELEASE_EDGES = 4;
    localparam int GRACE = 3;
    localparam int FIRST_CHECKED = 8;
    localparam int MAX_REPORTS = 8;
    localparam int CONFIG_WAIT = 14;
    localparam int SETTLE_WAIT = 30;
    localparam int MAX_POLLS = 40;
    localparam int MAX_PASSES = 4;
    localparam int LONG_RING_RESET = 30;
    localparam int LONG_CORE_RESET = 200;
    localparam int TRANSFER_CYCLES = 12;
    localparam real RING_PHASE = 3.3;

    localparam logic [7:0] ID = 8'h00;
    localparam logic [7:0] CONFIG = 8'h01;
    localparam logic [7:0] SNAPSHOT = 8'h02;
    localparam logic [7:0] RING_STATUS = 8'h03;
    localparam logic [7:0] REVISION = 8'h04;
    localparam logic [7:0] COUNTERS = 8'h10;
    localparam logic [15:0] ID_VALUE = 16'h4843;
    localparam logic [15:0] CONFIG_RESET = 16'd4;

    localparam int ZERO = 0;
    localparam int SINGLE = 1;
    localparam int GRID = 2;
    localparam int GRID_AFTER_ONE = 3;
    localparam int PASS_LIMIT = 4;
    localparam int KINDS = 5;

    logic         clk = 1'b0;
    logic         rst_n = 1'b0;
    logic         in_valid = 1'b0;
    logic         in_sof = 1'b0;
    logic [127:0] in_data = '0;
    wire          out_valid;
    wire          out_sof;
    wire          out_eof;
    wire  [127:0] out_data;
    wire  [63:0]  out_status;
    logic         ring_clk = 1'b0;
    logic         ring_rst_n = 1'b0;
    logic         ring_in_valid = 1'b0;
    logic         ring_in_sop = 1'b0;
    logic [15:0]  ring_in_data = '0;
    wire          ring_out_valid;
    wire          ring_out_sop;
    wire  [15:0]  ring_out_data;
    logic         scan_en = 1'b0;
    logic [3:0]   scan_in = '0;
    wire  [3:0]   scan_out;

    hpcd dut (
        .clk            (clk),
        .rst_n          (rst_n),
        .in_valid       (in_valid),
        .in_sof         (in_sof),
        .in_data        (in_data),
        .out_valid      (out_valid),
        .out_sof        (out_sof),
        .out_eof        (out_eof),
        .out_data       (out_data),
        .out_status     (out_status),
        .ring_clk       (ring_clk),
        .ring_rst_n     (ring_rst_n),
        .ring_in_valid  (ring_in_valid),
        .ring_in_sop    (ring_in_sop),
        .ring_in_data   (ring_in_data),
        .ring_out_valid (ring_out_valid),
        .ring_out_sop   (ring_out_sop),
        .ring_out_data  (ring_out_data),
        .scan_en        (scan_en),
        .scan_in        (scan_in),
        .scan_out       (scan_out)
    );

    // run selection
    string test_name = "";
    string case_root = "";
    string case_folder = "";
    real period_ns = 0.941;
    real clk_high_ns;
    real clk_low_ns;
    int seed = 1;
    int revision = 0;
    bit running = 1'b0;
    int mismatches = 0;
    real deadline_ns = 0.0;

    // vectors
    logic [143:0] stim [MAX_LINES];
    logic [195:0] expected_lines [MAX_LINES];
    logic [16:0]  counter_lines [16];
    int line_count = 0;
    bit vector_mode = 1'b1;

    // frame that ends on the pass limit, with its status at each limit
    logic [127:0] limit_beats [BEATS];
    logic [63:0]  limit_status [MAX_PASSES + 1];

    // pseudo-random source of the bench's own traffic
    logic [31:0] random_state = 32'h2545f491;

    function automatic logic [31:0] random_word();
        random_state = random_state ^ (random_state << 13);
        random_state = random_state ^ (random_state >> 17);
        random_state = random_state ^ (random_state << 5);
        return random_state;
    endfunction

    function automatic logic [127:0] random_beat();
        return {random_word(), random_word(), random_word(), random_word()};
    endfunction

    // verdicts
    bit failed = 1'b0;

    task automatic fail_now(input string reason);
        if (!failed)
            $display("BENCH FAIL %s (test %s)", reason, test_name);
        failed = 1'b1;
        $finish;

        // the time step still completes after $finish, so this process stops
        // here and the flag keeps the others from printing a pass
        wait (!running);
    endtask

    function automatic void mismatch(input string domain, input longint cycle, input string field,
                                     input logic [127:0] want, input logic [127:0] seen);
        mismatches++;
        if (mismatches <= MAX_REPORTS)
            $display("mismatch: %s cycle %0d %s expected %0h seen %0h", domain, cycle, field, want, seen);
    endfunction

    function automatic void complain(input string text);
        mismatches++;
        if (mismatches <= MAX_REPORTS)
            $display("mismatch: %s", text);
    endfunction

    // clocks
    longint core_cycle = 0;
    longint ring_cycle = 0;

    initial begin : core_clock
        wait (running);
        forever begin
            #(clk_low_ns) clk = 1'b1;
            #(clk_high_ns) clk = 1'b0;
        end
    end

    // a stopped ring_clk stays low and keeps its phase
    bit ring_clock_stopped = 1'b0;

    initial begin : ring_clock
        wait (running);
        #(RING_PHASE);
        forever begin
            #5.0;
            if (!ring_clock_stopped)
                ring_clk = 1'b1;
            #5.0 ring_clk = 1'b0;
        end
    end

    always @(posedge clk) core_cycle <= core_cycle + 1;
    always @(posedge ring_clk) ring_cycle <= ring_cycle + 1;

    initial begin : watchdog
        wait (running);
        forever begin
            #1000.0;
            if ($realtime > deadline_ns)
                fail_now($sformatf("watchdog at %0.0f ns, core cycle %0d, ring cycle %0d", $realtime, core_cycle, ring_cycle));
        end
    end

    // frames of the bench's own traffic
    logic [127:0] frame_beats [KINDS][BEATS];
    logic [127:0] raw_words [KINDS][WORDS];

    function automatic void set_pair(input int kind, input int i, input int j);
        if (j - i <= 127)
            frame_beats[kind][i][j - i - 1] = 1'b1;
        else
            frame_beats[kind][j][i - j + 254] = 1'b1;
    endfunction

    function automatic void build_frames();
        int index;
        int column;
        for (int kind = 0; kind < KINDS; kind++) begin
            for (int b = 0; b < BEATS; b++)
                frame_beats[kind][b] = '0;
        end
        for (int b = 0; b < BEATS; b++)
            frame_beats[PASS_LIMIT][b] = limit_beats[b];

        // one error, fixed in one pass
        set_pair(SINGLE, 24, 35);

        // a 4x4 block less one corner, which needs two passes
        for (int i = 40; i < 44; i++) begin
            for (int j = 60; j < 64; j++) begin
                if (!(i == 43 && j == 63))
                    set_pair(GRID, i, j);
                if (i < 43 && j < 63)
                    set_pair(GRID_AFTER_ONE, i, j);
            end
        end

        // information bits of the undecoded frames
        for (int kind = 0; kind < KINDS; kind++) begin
            for (int w = 0; w < WORDS; w++)
                raw_words[kind][w] = '0;
            index = 0;
            for (int row = 24; row < BEATS; row++) begin
                for (int lane = 0; lane < 127; lane++) begin
                    column = (row + lane + 1) % 255;
                    if (column >= 24) begin
                        raw_words[kind][index / 128][index % 128] = frame_beats[kind][row][lane];
                        index++;
                    end
                end
            end
            if (index != PAYLOAD_BITS)
                complain($sformatf("payload map holds %0d bits", index));
        end
    endfunction

    // what the bench expects of its own frames
    typedef struct {
        logic [63:0] status;
        int          kind;
        int          flips;
    } frame_result_t;

    typedef struct {
        longint      first;
        int          kind;
        logic [63:0] status;
        int          limit;
        bit          either;
        int          other_kind;
        logic [63:0] other_status;
        int          other_limit;
    } frame_expect_t;

    frame_expect_t frames_due [$];
    bit core_checking = 1'b1;
    longint core_check_from = FIRST_CHECKED;
    int core_config = CONFIG_RESET;
    int frame_number = 0;
    longint unsigned counter_model [7];

    function automatic frame_result_t frame_result(input int kind, input int config_value);
        frame_result_t result;
        logic [63:0] status;
        int passes_limit;
        int retired;

        passes_limit = config_value > MAX_PASSES ? MAX_PASSES : config_value;
        status = '0;
        result.kind = ZERO;
        result.flips = 0;
        retired = 0;

        case (kind)
            SINGLE: begin
                if (passes_limit == 0) begin
                    status[16:8] = 9'd2;
                    result.kind = SINGLE;
                end else begin
                    status[0] = 1'b1;
                    status[7:4] = 4'd1;
                    result.flips = 1;
                    retired = 2;
                end
            end
            GRID: begin
                if (passes_limit == 0) begin
                    status[16:8] = 9'd8;
                    result.kind = GRID;
                end else if (passes_limit == 1) begin
                    status[7:4] = 4'd1;
                    status[16:8] = 9'd6;
                    result.flips = 6;
                    retired = 8;
                    result.kind = GRID_AFTER_ONE;
                end else begin
                    status[0] = 1'b1;
                    status[7:4] = 4'd2;
                    result.flips = 15;
                    retired = 14;
                end
            end
            PASS_LIMIT: begin
                status = limit_status[passes_limit];
                result.kind = PASS_LIMIT;
            end
        endcase
        if (kind != PASS_LIMIT) begin
            status[26:17] = result.flips[9:0];
            status[45:36] = retired[9:0];
        end
        status[63:48] = frame_number[15:0];
        result.status = status;
        return result;
    endfunction

    // the frame may use either value, and the one whose status it shows
    // decides its data; both must count alike
    function automatic void expect_frame_either(input longint sof_cycle, input int kind,
                                                input int config_value, input int other_value);
        frame_expect_t entry;
        frame_result_t result;
        frame_result_t other;

        result = frame_result(kind, config_value);
        other = frame_result(kind, other_value);
        if (result.flips != other.flips || result.status[0] != other.status[0])
            complain($sformatf("bench: frame kind %0d counts differently at limits %0d and %0d", kind, config_value, other_value));

        entry.first = sof_cycle + LATENCY;
        entry.kind = result.kind;
        entry.status = result.status;
        entry.limit = config_value > MAX_PASSES ? MAX_PASSES : config_value;
        entry.either = result.status != other.status;
        entry.other_kind = other.kind;
        entry.other_status = other.status;
        entry.other_limit = other_value > MAX_PASSES ? MAX_PASSES : other_value;
        frames_due.push_back(entry);

        frame_number++;
        counter_model[0]++;
        if (!result.status[0])
            counter_model[3]++;
        counter_model[4] += result.flips;
    endfunction

    function automatic void expect_frame(input longint sof_cycle, input int kind);
        expect_frame_either(sof_cycle, kind, core_config, core_config);
    endfunction

    // core side, once a cycle, away from the rising edge
    longint first_out_sof = -1;
    longint last_out_sof = -1;
    real first_out_sof_ns = 0.0;
    real last_out_sof_ns = 0.0;
    int out_sof_count = 0;
    logic [3:0] config_requests [$];
    bit ring_reset_requested = 1'b0;
    bit ring_reset_long = 1'b0;

    task automatic drive_vector_line(input longint n);
        logic [143:0] line;
        line = stim[n];
        in_valid = line[136];
        in_sof = line[137];
        rst_n = line[138];
        in_data = line[127:0];
        if (line[139])
            config_requests.push_back(line[131:128]);
        if (line[140])
            ring_reset_requested = 1'b1;
        if (line[141])
            ring_reset_long = 1'b1;
        ring_clock_stopped = line[142];
    endtask

    task automatic check_vector_outputs(input longint n);
        logic [195:0] line;
        line = expected_lines[n];
        if (out_valid !== line[194])
            mismatch("core", n, "out_valid", line[194], out_valid);
        if (out_sof !== line[193])
            mismatch("core", n, "out_sof", line[193], out_sof);
        if (out_eof !== line[192])
            mismatch("core", n, "out_eof", line[192], out_eof);
        if (out_status !== line[191:128])
            mismatch("core", n, "out_status", line[191:128], out_status);
        if (out_data !== line[127:0])
            mismatch("core", n, "out_data", line[127:0], out_data);
    endtask

    task automatic check_own_outputs(input longint n);
        logic want_valid;
        logic want_sof;
        logic want_eof;
        logic [63:0] want_status;
        logic [127:0] want_data;
        int beat;

        while (frames_due.size() > 0 && n >= frames_due[0].first + WORDS)
            void'(frames_due.pop_front());

        want_valid = 1'b0;
        want_sof = 1'b0;
        want_eof = 1'b0;
        want_status = '0;
        want_data = '0;
        if (frames_due.size() > 0 && n >= frames_due[0].first) begin
            beat = int'(n - frames_due[0].first);
            if (beat == 0 && frames_due[0].either && out_status === frames_due[0].other_status) begin
                frames_due[0].kind = frames_due[0].other_kind;
                frames_due[0].status = frames_due[0].other_status;
                frames_due[0].either = 1'b0;
            end
            if (beat == 0 && frames_due[0].kind == PASS_LIMIT && out_status !== frames_due[0].status)
                complain($sformatf("frame %0d out at cycle %0d used pass limit %0d, expected %0d%s", frames_due[0].status[63:48],
                                   n, out_status[7:4], frames_due[0].limit,
                                   frames_due[0].either ? $sformatf(" or %0d", frames_due[0].other_limit) : ""));
            want_valid = 1'b1;
            want_sof = beat == 0;
            want_eof = beat == WORDS - 1;
            if (beat == 0)
                want_status = frames_due[0].status;
            want_data = raw_words[frames_due[0].kind][beat];
        end

        if (out_valid !== want_valid)
            mismatch("core", n, "out_valid", want_valid, out_valid);
        if (out_sof !== want_sof)
            mismatch("core", n, "out_sof", want_sof, out_sof);
        if (out_eof !== want_eof)
            mismatch("core", n, "out_eof", want_eof, out_eof);
        if (out_status !== want_status)
            mismatch("core", n, "out_status", want_status, out_status);
        if (out_data !== want_data)
            mismatch("core", n, "out_data", want_data, out_data);
    endtask

    always @(negedge clk) begin
        if (vector_mode && core_cycle < line_count) begin
            if (core_cycle >= FIRST_CHECKED)
                check_vector_outputs(core_cycle);
            if (out_sof) begin
                if (out_sof_count == 0) begin
                    first_out_sof = core_cycle;
                    first_out_sof_ns = $realtime;
                end
                last_out_sof = core_cycle;
                last_out_sof_ns = $realtime;
                out_sof_count++;
            end
            drive_vector_line(core_cycle);
        end else begin
            if (vector_mode && core_cycle == line_count) begin
                in_valid = 1'b0;
                in_sof = 1'b0;
                in_data = '0;
                rst_n = 1'b1;
                ring_clock_stopped = 1'b0;
            end
            if (core_checking && core_cycle >= core_check_from)
                check_own_outputs(core_cycle);
        end
        if (mismatches >= MAX_REPORTS)
            fail_now("outputs differ from the expected values");
    end

    // ring side: the bench is the rest of the ring around the node
    typedef struct packed {
        logic        valid;
        logic        sop;
        logic [15:0] data;
    } ring_word_t;

    ring_word_t ring_queue [$];
    int ring_pushed = 0;
    int ring_checked = 0;
    int ring_step_count = 0;
    longint ring_reset_at = -1;
    longint ring_assert_cycle = 0;
    longint ring_release_at = RESET_CYCLES;
    longint ring_release_cycle = 0;
    int ring_reset_count = 0;

    // reference node
    bit ring_previous_command = 1'b0;
    bit ring_previous_target = 1'b0;
    bit ring_previous_write = 1'b0;
    logic [7:0] ring_previous_address = '0;
    logic [15:0] ring_config = CONFIG_RESET;

    // expectation for the next sample
    bit ring_want_queued = 1'b0;
    bit ring_want_valid = 1'b0;
    bit ring_want_sop = 1'b0;
    logic [15:0] ring_want_data = '0;
    bit ring_want_data_known = 1'b0;
    bit ring_want_capture = 1'b0;
    logic [15:0] ring_read_value = '0;

    typedef struct {
        longint      cycle;
        logic [15:0] value;
    } ring_capture_t;

    bit ring_logging = 1'b0;
    ring_capture_t ring_captures [$];

    function automatic logic [15:0] command(input bit done, input logic [2:0] hop, input bit write, input logic [7:0] address);
        return {done, hop, write, 3'b000, address};
    endfunction

    function automatic bit ring_accepting(input longint cycle);
        return ring_rst_n && ring_release_cycle > ring_assert_cycle && cycle >= ring_release_cycle + RELEASE_EDGES;
    endfunction

    function automatic void ring_predict(input ring_word_t word, input bit queued, input bit accepted);
        logic [15:0] data;
        ring_want_queued = queued;
        ring_want_valid = 1'b0;
        ring_want_sop = 1'b0;
        ring_want_data = '0;
        ring_want_data_known = 1'b0;
        ring_want_capture = 1'b0;

        if (!accepted) begin
            ring_previous_command = 1'b0;
            return;
        end

        if (word.valid && word.sop) begin
            data = word.data;
            ring_previous_command = 1'b1;
            ring_previous_target = !data[15] && data[14:12] == 3'd0;
            ring_previous_write = data[11];
            ring_previous_address = data[7:0];
            ring_want_valid = 1'b1;
            ring_want_sop = 1'b1;
            ring_want_data_known = 1'b1;
            if (data[15])
                ring_want_data = data;
            else if (data[14:12] != 3'd0)
                ring_want_data = {data[15], data[14:12] - 3'd1, data[11:0]};
            else
                ring_want_data = data | 16'h8000;
        end else if (word.valid) begin
            if (ring_previous_command) begin
                ring_want_valid = 1'b1;
                ring_want_data = word.data;
                ring_want_data_known = 1'b1;
                if (ring_previous_target && ring_previous_write) begin
                    if (ring_previous_address == CONFIG)
                        ring_config = word.data;
                end else if (ring_previous_target) begin
                    ring_want_capture = 1'b1;
                    if (ring_previous_address == ID)
                        ring_want_data = ID_VALUE;
                    else if (ring_previous_address == CONFIG)
                        ring_want_data = ring_config;
                    else if (ring_previous_address == REVISION)
                        ring_want_data = 16'(revision);
                    else if (ring_previous_address == SNAPSHOT || ring_previous_address == RING_STATUS
                             || (ring_previous_address >= COUNTERS && ring_previous_address <= COUNTERS + 8'd13))
                        ring_want_data_known = 1'b0;
                    else
                        ring_want_data = '0;
                end
            end
            ring_previous_command = 1'b0;
        end else begin
            ring_previous_command = 1'b0;
        end
    endfunction

    task automatic ring_check_output(input longint n);
        bit grace;
        bit in_reset;
        grace = n >= ring_assert_cycle + 1 && n <= ring_assert_cycle + GRACE;
        in_reset = n > ring_assert_cycle + GRACE && (!ring_rst_n || n <= ring_release_cycle + RELEASE_EDGES);

        if (ring_want_queued)
            ring_checked++;
        if (grace)
            return;

        if (in_reset) begin
            if (ring_out_valid !== 1'b0 || ring_out_sop !== 1'b0 || ring_out_data !== 16'h0000)
                mismatch("ring", n, "ring_out in reset", 0, {ring_out_valid, ring_out_sop, ring_out_data});
            return;
        end

        if (ring_out_valid !== ring_want_valid)
            mismatch("ring", n, "ring_out_valid", ring_want_valid, ring_out_valid);
        if (ring_out_sop !== ring_want_sop)
            mismatch("ring", n, "ring_out_sop", ring_want_sop, ring_out_sop);
        if (ring_want_data_known && ring_out_data !== ring_want_data)
            mismatch("ring", n, "ring_out_data", ring_want_data, ring_out_data);
        if (ring_want_capture) begin
            ring_read_value = ring_out_data;
            if (ring_logging)
                ring_captures.push_back('{n, ring_out_data});
        end
    endtask

    always @(negedge ring_clk) begin
        ring_word_t word;
        bit queued;

        ring_check_output(ring_cycle);

        // ring reset, held for the minimum length unless the vectors ask for more
        if (ring_reset_requested || ring_cycle == ring_reset_at) begin
            ring_reset_requested = 1'b0;
            ring_reset_at = -1;
            ring_reset_start(ring_reset_long ? LONG_RING_RESET : RESET_CYCLES);
            ring_reset_long = 1'b0;
        end else if (!ring_rst_n && ring_cycle == ring_release_at) begin
            ring_rst_n = 1'b1;
            ring_release_cycle = ring_cycle;
        end

        // config writes of the vectors
        if (ring_queue.size() == 0 && config_requests.size() > 0 && ring_accepting(ring_cycle)) begin
            ring_push(1'b1, 1'b1, command(1'b0, 3'd0, 1'b1, CONFIG));
            ring_push(1'b1, 1'b0, {12'h000, config_requests.pop_front()});
        end

        word = '0;
        queued = 1'b0;
        if (ring_queue.size() > 0) begin
            word = ring_queue.pop_front();
            queued = 1'b1;
        end
        ring_in_valid = word.valid;
        ring_in_sop = word.sop;
        ring_in_data = word.data;
        ring_predict(word, queued, ring_accepting(ring_cycle));
        ring_step_count++;

        if (mismatches >= MAX_REPORTS)
            fail_now("outputs differ from the expected values");
    end

    // ring helpers
    function automatic void ring_reset_start(input int cycles);
        ring_rst_n = 1'b0;
        ring_assert_cycle = ring_cycle;
        ring_release_at = ring_cycle + cycles;
        ring_config = CONFIG_RESET;
        ring_reset_count++;

        // a config write of the vectors that meets a ring reset is lost
        if (vector_mode) begin
            config_requests.delete();
            foreach (ring_queue[i])
                ring_queue[i] = '0;
        end
    endfunction

    function automatic void ring_push(input logic valid, input logic sop, input logic [15:0] data);
        ring_queue.push_back({valid, sop, data});
        ring_pushed++;
    endfunction

    task automatic ring_drain();
        wait (ring_checked == ring_pushed);
    endtask

    task automatic ring_sync();
        int count;
        count = ring_step_count;
        wait (ring_step_count != count);
    endtask

    task automatic ring_wait(input int cycles);
        repeat (cycles) ring_sync();
    endtask

    task automatic ring_wait_ready();
        wait (ring_rst_n && ring_release_cycle > ring_assert_cycle && ring_cycle >= ring_release_cycle + RELEASE_EDGES);
    endtask

    task automatic ring_write(input logic [7:0] address, input logic [15:0] value);
        ring_push(1'b1, 1'b1, command(1'b0, 3'd0, 1'b1, address));
        ring_push(1'b1, 1'b0, value);
        ring_drain();
    endtask

    task automatic ring_read(input logic [7:0] address, output logic [15:0] value);
        ring_push(1'b1, 1'b1, command(1'b0, 3'd0, 1'b0, address));
        ring_push(1'b1, 1'b0, 16'h0000);
        ring_drain();
        value = ring_read_value;
    endtask

    task automatic ring_read_expect(input logic [7:0] address, input logic [15:0] want);
        logic [15:0] value;
        ring_read(address, value);
        if (value !== want)
            complain($sformatf("register %02h reads %04h, expected %04h (ring cycle %0d)", address, value, want, ring_cycle));
    endtask

    task automatic wait_transfer_done();
        logic [15:0] value;
        int polls;
        polls = 0;
        do begin
            ring_read(RING_STATUS, value);
            polls++;
            if (polls > MAX_POLLS)
                fail_now($sformatf("config transfer still pending at ring cycle %0d", ring_cycle));
        end while (value[0]);
    endtask

    task automatic check_counters(input string when);
        logic [15:0] value;
        logic [15:0] want;
        int polls;

        ring_write(SNAPSHOT, 16'h0001);
        ring_read(RING_STATUS, value);
        if (!value[1])
            complain($sformatf("%s: snapshot not busy right after its write", when));
        polls = 0;
        while (value[1]) begin
            ring_read(RING_STATUS, value);
            polls++;
            if (polls > MAX_POLLS)
                fail_now($sformatf("snapshot still busy at ring cycle %0d", ring_cycle));
        end

        for (int i = 0; i < 14; i++) begin
            ring_read(COUNTERS + 8'(i), value);
            want = i[0] ? counter_model[i / 2][31:16] : counter_model[i / 2][15:0];
            if (value !== want)
                complain($sformatf("%s: counter register %02h reads %04h, expected %04h", when, COUNTERS + 8'(i), value, want));
        end
    endtask

    task automatic check_counters_cleared();
        for (int i = 0; i < 14; i++)
            ring_read_expect(COUNTERS + 8'(i), 16'h0000);
    endtask

    // core helpers, each called just after a falling edge
    task automatic core_idle();
        in_valid = 1'b0;
        in_sof = 1'b0;
        in_data = '0;
    endtask

    task automatic send_frame(input int kind);
        send_frame_either(kind, core_config, core_config);
    endtask

    task automatic send_frame_either(input int kind, input int config_value, input int other_value);
        expect_frame_either(core_cycle, kind, config_value, other_value);
        for (int b = 0; b < BEATS; b++) begin
            if (b > 0)
                @(negedge clk);
            in_valid = 1'b1;
            in_sof = b == 0;
            in_data = frame_beats[kind][b];
        end
        @(negedge clk);
        core_idle();
    endtask

    task automatic wait_core(input int cycles);
        repeat (cycles) @(negedge clk);
    endtask

    task automatic wait_outputs_done();
        longint last;
        last = core_cycle;
        foreach (frames_due[i])
            if (frames_due[i].first + WORDS > last)
                last = frames_due[i].first + WORDS;
        while (core_cycle <= last)
            @(negedge clk);
    endtask

    task automatic wait_first_beat();
        longint first;
        first = frames_due[frames_due.size() - 1].first;
        while (core_cycle <= first)
            @(negedge clk);
    endtask

    function automatic void clear_core_model();
        frames_due.delete();
        frame_number = 0;
        for (int i = 0; i < 7; i++)
            counter_model[i] = 0;
        core_config = CONFIG_RESET;
    endfunction

    task automatic core_reset_begin();
        rst_n = 1'b0;
        core_checking = 1'b1;
        core_check_from = core_cycle + GRACE + 1;
        clear_core_model();
    endtask

    // rst_n low for the minimum length, and with hostile set a frame start in
    // every cycle up to the first accepting one, which the port must ignore
    task automatic core_reset_pulse(input bit hostile);
        core_reset_begin();
        for (int i = 0; i < RESET_CYCLES; i++) begin
            if (hostile) begin
                in_valid = 1'b1;
                in_sof = 1'b1;
                in_data = random_beat();
            end
            @(negedge clk);
        end
        rst_n = 1'b1;
        for (int i = 0; i < RELEASE_EDGES; i++) begin
            if (hostile) begin
                in_valid = 1'b1;
                in_sof = 1'b1;
                in_data = random_beat();
            end
            @(negedge clk);
        end
        core_idle();
    endtask

    task automatic random_core_traffic(input int cycles);
        logic [31:0] choice;
        core_checking = 1'b0;
        for (int i = 0; i < cycles; i++) begin
            @(negedge clk);
            choice = random_word();
            in_valid = choice[3:0] != 4'd0;
            in_sof = choice[11:4] < 8'd3;
            in_data = random_beat();
        end
    endtask

    task automatic random_ring_traffic(input int packets, input bit config_writes);
        logic [31:0] choice;
        logic [7:0] address;
        logic [15:0] value;
        logic [2:0] hop;
        for (int i = 0; i < packets; i++) begin
            choice = random_word();
            case (choice[2:0])
                3'd0: address = ID;
                3'd1: address = CONFIG;
                3'd2: address = SNAPSHOT;
                3'd3: address = RING_STATUS;
                3'd4: address = COUNTERS + 8'(choice[15:12] % 14);
                default: address = choice[23:16];
            endcase
            hop = choice[26] ? choice[29:27] : 3'd0;
            if (address == CONFIG && !config_writes)
                choice[31] = 1'b0;
            value = random_word();
            if (address == CONFIG)
                value = 16'(value[3:0] % 9);
            case (choice[6:3])
                4'd0: ring_push(1'b0, 1'b0, 16'h0000);
                4'd1: ring_push(1'b1, 1'b0, value);
                4'd2: ring_push(1'b1, 1'b1, command(choice[30], hop, choice[31], address));
                default: begin
                    ring_push(1'b1, 1'b1, command(choice[25:24] == 2'd0, hop, choice[31], address));
                    ring_push(1'b1, 1'b0, value);
                end
            endcase
        end
        ring_drain();
    endtask

    // with both set, the ring reset starts at a falling edge of ring_clk and
    // rst_n at the next falling edge of clk, and each domain gets hostile words
    // up to its first accepting cycle and is then used in that cycle
    task automatic reset_and_use_first_cycle(input bit core, input bit ring);
        int base;
        fork
            begin
                if (ring) begin
                    ring_sync();
                    base = int'(ring_cycle);
                    ring_reset_at = base + 1;
                    for (int i = 0; i < RESET_CYCLES + RELEASE_EDGES; i++)
                        ring_push(1'b1, random_word() % 3 == 0, random_word());
                    ring_push(1'b1, 1'b1, command(1'b0, 3'd0, 1'b0, ID));
                    ring_push(1'b1, 1'b0, 16'h0000);
                    ring_push(1'b1, 1'b1, command(1'b0, 3'd0, 1'b1, CONFIG));
                    ring_push(1'b1, 1'b0, 16'd5);
                    ring_drain();
                    ring_read_expect(CONFIG, 16'd5);
                    check_counters_cleared();
                    ring_write(CONFIG, CONFIG_RESET);
                end
            end
            begin
                if (core) begin
                    if (ring)
                        wait (ring_rst_n == 1'b0);
                    @(negedge clk);
                    core_reset_pulse(1'b1);
                    send_frame(SINGLE);
                end
            end
        join
        if (core)
            wait_outputs_done();
    endtask

    // directed ring checks
    task automatic ring_register_checks();
        logic [7:0] unknown [12] = '{8'h05, 8'h06, 8'h07, 8'h0c, 8'h0f, 8'h1e, 8'h1f, 8'h20, 8'h7f, 8'h80, 8'hfe, 8'hff};

        ring_read_expect(ID, ID_VALUE);
        ring_read_expect(CONFIG, ring_config);
        ring_write(CONFIG, 16'd5);
        ring_read_expect(CONFIG, 16'd5);
        ring_write(CONFIG, 16'd0);
        ring_read_expect(CONFIG, 16'd0);

        foreach (unknown[i])
            ring_read_expect(unknown[i], 16'h0000);
        foreach (unknown[i])
            ring_write(unknown[i], 16'hffff);
        foreach (unknown[i])
            ring_read_expect(unknown[i], 16'h0000);
        ring_write(ID, 16'h1234);
        ring_read_expect(ID, ID_VALUE);
        ring_write(COUNTERS, 16'hffff);
        ring_write(COUNTERS + 8'd13, 16'hffff);
        ring_read_expect(CONFIG, 16'd0);

        revision_checks();
    endtask

    // revision register
    task automatic revision_checks();
        logic [15:0] patterns [3];

        // the inverted value is written too, so that a write reaching any
        // bit of the register would show in the read after it
        patterns = '{16'hffff, ~16'(revision), 16'h5aa5};
        ring_read_expect(REVISION, 16'(revision));
        foreach (patterns[i]) begin
            ring_write(REVISION, patterns[i]);
            ring_read_expect(REVISION, 16'(revision));
        end

        // the writes start no config transfer or snapshot
        ring_read_expect(RING_STATUS, 16'h0000);
        ring_read_expect(CONFIG, ring_config);
        ring_read_expect(REVISION + 8'd1, 16'h0000);
    endtask

    task automatic ring_framing_checks();
        // lone data words, also one that looks like a command
        ring_push(1'b1, 1'b0, command(1'b0, 3'd0, 1'b1, CONFIG));
        ring_push(1'b0, 1'b0, 16'h0000);
        ring_push(1'b1, 1'b0, 16'h0007);
        ring_push(1'b0, 1'b0, 16'h0000);
        ring_drain();
        ring_read_expect(CONFIG, 16'd0);

        // a second data word after a packet
        ring_push(1'b1, 1'b1, command(1'b0, 3'd0, 1'b1, CONFIG));
        ring_push(1'b1, 1'b0, 16'd3);
        ring_push(1'b1, 1'b0, 16'd6);
        ring_drain();
        ring_read_expect(CONFIG, 16'd3);

        // commands without data
        ring_push(1'b1, 1'b1, command(1'b0, 3'd0, 1'b1, CONFIG));
        ring_push(1'b0, 1'b0, 16'd7);
        ring_push(1'b1, 1'b1, command(1'b0, 3'd0, 1'b0, ID));
        ring_push(1'b0, 1'b0, 16'h0000);
        ring_push(1'b1, 1'b1, command(1'b0, 3'd0, 1'b1, CONFIG));
        ring_push(1'b1, 1'b1, command(1'b0, 3'd0, 1'b0, ID));
        ring_push(1'b1, 1'b0, 16'h0000);
        ring_drain();
        ring_read_expect(CONFIG, 16'd3);

        // packets for other nodes and packets already executed
        for (int hop = 1; hop < 8; hop++) begin
            ring_push(1'b1, 1'b1, command(1'b0, 3'(hop), 1'b1, CONFIG));
            ring_push(1'b1, 1'b0, 16'(hop));
            ring_push(1'b1, 1'b1, command(1'b0, 3'(hop), 1'b0, ID));
            ring_push(1'b1, 1'b0, 16'h5a5a);
        end
        for (int hop = 0; hop < 8; hop++) begin
            ring_push(1'b1, 1'b1, command(1'b1, 3'(hop), 1'b1, CONFIG));
            ring_push(1'b1, 1'b0, 16'd1);
            ring_push(1'b1, 1'b1, command(1'b1, 3'(hop), 1'b0, CONFIG));
            ring_push(1'b1, 1'b0, 16'ha5a5);
        end
        ring_drain();
        ring_read_expect(CONFIG, 16'd3);
    endtask

    // the command word lands in the last cycle before the node accepts and is
    // lost, so its data word in the first accepting cycle must be dropped
    task automatic ring_lost_command_check();
        int base;
        ring_sync();
        base = int'(ring_cycle);
        ring_reset_at = base + 1;
        for (int i = 0; i < RESET_CYCLES + RELEASE_EDGES - 1; i++)
            ring_push(1'b1, i % 2 == 0, command(1'b0, 3'd0, 1'b1, CONFIG));
        ring_push(1'b1, 1'b1, command(1'b0, 3'd0, 1'b1, CONFIG));
        ring_push(1'b1, 1'b0, command(1'b0, 3'd0, 1'b1, CONFIG));
        ring_push(1'b1, 1'b1, command(1'b0, 3'd0, 1'b1, CONFIG));
        ring_push(1'b1, 1'b0, 16'd6);
        ring_drain();
        ring_read_expect(CONFIG, 16'd6);
        check_counters_cleared();
    endtask

    // reset landing in the config transfer, where the values written make a
    // frame show which copy the core ended with (SINGLE stays wrong only at 0,
    // GRID converges only from 2)
    task automatic core_reset_sweep(input int iterations);
        int base;
        logic [15:0] value;
        for (int k = 0; k < iterations; k++) begin
            value = k % 2 == 0 ? 16'd0 : 16'd3;
            ring_wait_ready();
            ring_sync();
            base = int'(ring_cycle);
            ring_push(1'b1, 1'b1, command(1'b0, 3'd0, 1'b1, CONFIG));
            ring_push(1'b1, 1'b0, value);
            wait (ring_cycle >= base + 2);
            repeat (4 * k) @(negedge clk);
            @(negedge clk);
            core_reset_pulse(1'b0);
            ring_drain();
            ring_wait(SETTLE_WAIT);
            wait_transfer_done();
            ring_read_expect(CONFIG, value);
            core_config = value;
            @(negedge clk);
            send_frame(SINGLE);
            wait_first_beat();
        end
        wait_outputs_done();
    endtask

    task automatic ring_reset_sweep(input int iterations);
        int base;
        for (int k = 0; k < iterations; k++) begin
            ring_write(CONFIG, 16'd1);
            ring_wait(CONFIG_WAIT);
            core_config = 1;
            ring_sync();
            base = int'(ring_cycle);
            ring_push(1'b1, 1'b1, command(1'b0, 3'd0, 1'b1, CONFIG));
            ring_push(1'b1, 1'b0, 16'd0);
            ring_reset_at = base + 1 + k;
            wait (ring_reset_count > 0 && ring_assert_cycle == base + 1 + k);
            ring_drain();
            ring_wait_ready();
            ring_wait(SETTLE_WAIT);
            wait_transfer_done();
            ring_read_expect(CONFIG, CONFIG_RESET);
            core_config = CONFIG_RESET;
            @(negedge clk);
            send_frame(SINGLE);
            send_frame(GRID);
        end
        wait_outputs_done();
    endtask

    task automatic both_resets_sweep(input int iterations);
        int base;
        for (int k = 0; k < iterations; k++) begin
            ring_wait_ready();
            ring_sync();
            base = int'(ring_cycle);
            ring_push(1'b1, 1'b1, command(1'b0, 3'd0, 1'b1, CONFIG));
            ring_push(1'b1, 1'b0, 16'd0);
            ring_reset_at = base + 1 + k;
            wait (ring_rst_n == 1'b0);
            @(negedge clk);
            core_reset_pulse(1'b0);
            ring_drain();
            ring_wait_ready();
            ring_wait(SETTLE_WAIT);
            wait_transfer_done();
            ring_read_expect(CONFIG, CONFIG_RESET);
            core_config = CONFIG_RESET;
            @(negedge clk);
            send_frame(SINGLE);
            wait_first_beat();
        end
        wait_outputs_done();
    endtask

    // configuration crossing across resets
    longint core_left_ring = -1;

    // Called at a falling edge of clk just after one of ring_clk. The reset
    // reaches the core logic at the third clk edge and the ring's synchronizer
    // takes two ring_clk edges more, which gives the first ring cycle whose read
    // of ring_status must show it.
    task automatic core_reset_seen(output longint seen_from);
        core_left_ring = -1;
        core_reset_begin();
        repeat (3) @(posedge clk);
        seen_from = ring_cycle + 3;
    endtask

    task automatic push_status_reads(input int count);
        for (int i = 0; i < count; i++) begin
            ring_push(1'b1, 1'b1, command(1'b0, 3'd0, 1'b0, RING_STATUS));
            ring_push(1'b1, 1'b0, 16'h0000);
        end
    endtask

    // bit 0 must read set from seen_from until the transfer after the core reset
    // has completed, so it may clear only once the core has left reset
    task automatic config_pending_held(input longint seen_from);
        ring_capture_t capture;
        logic [15:0] value;
        int polls;
        bit cleared;

        polls = 0;
        cleared = 1'b0;
        while (!cleared) begin
            if (ring_captures.size() == 0) begin
                polls++;
                if (polls > MAX_POLLS)
                    fail_now($sformatf("config transfer still pending at ring cycle %0d", ring_cycle));
                ring_read(RING_STATUS, value);
            end else begin
                capture = ring_captures.pop_front();
                if (capture.cycle >= seen_from && !capture.value[0]) begin
                    cleared = 1'b1;
                    if (core_left_ring < 0 || capture.cycle <= core_left_ring)
                        complain($sformatf("ring_status bit 0 clear at ring cycle %0d, %0d cycles after the ring saw the core reset, before the core left reset",
                                           capture.cycle, capture.cycle - seen_from));
                end
            end
        end
        ring_logging = 1'b0;
        ring_captures.delete();
    endtask

    // The core is released from a long reset while the ring has a config write
    // waiting. The first frame may use the reset value or the written one, and
    // a frame 12 ring cycles after the core left reset must use the written one.
    task automatic core_release_and_send(input int written);
        repeat (LONG_CORE_RESET) @(negedge clk);
        rst_n = 1'b1;
        wait_core(RELEASE_EDGES);
        core_left_ring = ring_cycle;
        send_frame_either(PASS_LIMIT, CONFIG_RESET, written);
        while (ring_cycle < core_left_ring + TRANSFER_CYCLES)
            @(negedge clk);
        core_config = written;
        send_frame(PASS_LIMIT);
    endtask

    // config write of 2 during a long rst_n, its data word 2.8 ring cycles
    // after rst_n falls, once the ring has raised its request for the core
    task automatic config_write_in_core_reset();
        longint seen_from;

        ring_write(CONFIG, 16'd1);
        wait_transfer_done();
        ring_wait(SETTLE_WAIT);

        ring_logging = 1'b1;
        ring_captures.delete();
        ring_sync();
        wait_core(2);
        fork
            begin
                core_reset_seen(seen_from);
                ring_push(1'b0, 1'b0, 16'h0000);
                ring_push(1'b1, 1'b1, command(1'b0, 3'd0, 1'b1, CONFIG));
                ring_push(1'b1, 1'b0, 16'd2);
                push_status_reads(12);
                config_pending_held(seen_from);
            end
            core_release_and_send(2);
        join
        wait_outputs_done();
        check_counters("after a config write in a core reset");
    endtask

    // the write of 1 has raised the request as rst_n falls, so the core cannot
    // acknowledge it, and 2 is written during the reset
    task automatic outstanding_transfer_in_core_reset();
        longint seen_from;

        ring_logging = 1'b1;
        ring_captures.delete();
        ring_sync();
        ring_push(1'b1, 1'b1, command(1'b0, 3'd0, 1'b1, CONFIG));
        ring_push(1'b1, 1'b0, 16'd1);
        ring_wait(3);
        @(negedge clk);
        fork
            begin
                core_reset_seen(seen_from);
                ring_push(1'b0, 1'b0, 16'h0000);
                ring_push(1'b1, 1'b1, command(1'b0, 3'd0, 1'b1, CONFIG));
                ring_push(1'b1, 1'b0, 16'd2);
                push_status_reads(12);
                config_pending_held(seen_from);
            end
            core_release_and_send(2);
        join
        wait_outputs_done();
        check_counters("after a transfer outstanding at a core reset");
    endtask

    // The ring raises its request for the core in reset, and ring_clk stops
    // with ring_rst_n asserted before the next edge, so the ring reset cannot
    // reach the ring logic. The core then leaves reset facing that request.
    task automatic stopped_ring_clock_reset();
        longint seen_from;
        logic [15:0] value;

        ring_write(CONFIG, 16'd1);
        wait_transfer_done();
        ring_wait(SETTLE_WAIT);
        core_config = 1;
        @(negedge clk);
        send_frame(PASS_LIMIT);
        wait_outputs_done();

        // reads in the first cycle that can see the reset and two cycles later
        ring_logging = 1'b1;
        ring_captures.delete();
        ring_sync();
        wait_core(2);
        core_reset_seen(seen_from);
        push_status_reads(2);
        ring_drain();
        if (ring_captures.size() != 2 || ring_captures[0].cycle != seen_from)
            fail_now($sformatf("bench: ring_status reads at ring cycle %0d, not %0d", ring_captures[0].cycle, seen_from));
        foreach (ring_captures[i]) begin
            if (!ring_captures[i].value[0])
                complain($sformatf("ring_status bit 0 clear at ring cycle %0d, %0d cycles after the ring saw the core reset",
                                   ring_captures[i].cycle, ring_captures[i].cycle - seen_from));
        end
        ring_logging = 1'b0;
        ring_captures.delete();

        ring_clock_stopped = 1'b1;
        ring_reset_start(RESET_CYCLES);
        wait_core(RESET_CYCLES);
        rst_n = 1'b1;
        wait_core(RELEASE_EDGES);
        core_config = CONFIG_RESET;
        send_frame(PASS_LIMIT);

        // the ring reset is held for its minimum length of running ring_clk
        ring_clock_stopped = 1'b0;
        ring_wait_ready();
        ring_read(RING_STATUS, value);
        if (value[1:0] != 2'b01)
            complain($sformatf("ring_status reads %04h after the ring reset, expected bit 0 set and bit 1 clear", value));
        check_counters_cleared();
        wait_transfer_done();
        ring_read_expect(CONFIG, CONFIG_RESET);
        @(negedge clk);
        send_frame(PASS_LIMIT);
        wait_outputs_done();
        check_counters("after both resets with ring_clk stopped");
    endtask

    // runs
    task automatic ring_run();
        ring_register_checks();
        ring_framing_checks();
        random_ring_traffic(400, 1'b1);
        ring_lost_command_check();
        ring_read_expect(ID, ID_VALUE);
        ring_read_expect(REVISION, 16'(revision));
        check_counters("after the ring checks");
    endtask

    task automatic core_reset_run();
        ring_write(CONFIG, 16'd2);
        ring_wait(CONFIG_WAIT);
        random_core_traffic(600);
        reset_and_use_first_cycle(1'b1, 1'b0);
        check_counters("after a core reset");
        core_reset_sweep(32);
        check_counters("after the core reset sweep");
        config_write_in_core_reset();
        outstanding_transfer_in_core_reset();
    endtask

    task automatic ring_reset_run();
        random_ring_traffic(200, 1'b1);
        ring_write(CONFIG, 16'd1);
        ring_wait(CONFIG_WAIT);
        core_config = 1;

        // decoding goes on through a ring reset
        @(negedge clk);
        send_frame(SINGLE);
        fork
            send_frame(GRID);
            begin
                wait_core(40);
                reset_and_use_first_cycle(1'b0, 1'b1);
            end
        join
        ring_wait(SETTLE_WAIT);
        wait_transfer_done();
        core_config = CONFIG_RESET;
        @(negedge clk);
        send_frame(GRID);
        wait_outputs_done();
        check_counters("after a ring reset");

        ring_reset_sweep(12);
        check_counters("after the ring reset sweep");
    endtask

    task automatic both_resets_run();
        fork
            random_core_traffic(500);
            random_ring_traffic(60, 1'b1);
        join
        reset_and_use_first_cycle(1'b1, 1'b1);
        check_counters("after both resets");
        both_resets_sweep(12);
        check_counters("after the reset sweep");
        stopped_ring_clock_reset();
    endtask

    function automatic int own_cycles(input string name);
        case (name)
            "ring": return 25000;
            "core_reset": return 100000;
            "ring_reset": return 40000;
            "both_resets": return 55000;
            default: return 3000;
        endcase
    endfunction

    task automatic require_file(input string path);
        int file;
        file = $fopen(path, "r");
        if (file == 0)
            fail_now({"cannot read ", path});
        $fclose(file);
    endtask

    task automatic load_vectors();
        foreach (stim[n])
            stim[n] = '1;
        foreach (expected_lines[n])
            expected_lines[n] = '1;
        foreach (counter_lines[n])
            counter_lines[n] = 17'h10000;
        foreach (limit_status[i])
            limit_status[i] = '1;

        require_file({case_folder, "/stim.hex"});
        $readmemh({case_folder, "/stim.hex"}, stim);
        require_file({case_folder, "/expect.hex"});
        $readmemh({case_folder, "/expect.hex"}, expected_lines);
        require_file({case_folder, "/counters.hex"});
        $readmemh({case_folder, "/counters.hex"}, counter_lines);

        require_file({case_root, "/limit_frame/beats.hex"});
        $readmemh({case_root, "/limit_frame/beats.hex"}, limit_beats);
        require_file({case_root, "/limit_frame/status.hex"});
        $readmemh({case_root, "/limit_frame/status.hex"}, limit_status);
        for (int limit = 0; limit <= MAX_PASSES; limit++) begin
            if (limit_status[limit][7:4] != 4'(limit))
                fail_now($sformatf("limit_frame/status.hex gives %0d passes at limit %0d", limit_status[limit][7:4], limit));
        end

        // unwritten lines keep the all-ones fill, which no vector line can hold
        while (line_count < MAX_LINES && !stim[line_count][143])
            line_count++;
        if (line_count == 0 || line_count == MAX_LINES)
            fail_now($sformatf("stim.hex holds %0d lines", line_count));
        for (int n = 0; n <= line_count && n < MAX_LINES; n++) begin
            if (expected_lines[n][195] != (n == line_count))
                fail_now($sformatf("expect.hex does not hold %0d lines like stim.hex", line_count));
        end
        for (int n = 0; n < line_count; n++) begin
            if (stim[n][135:132] != 4'd0)
                fail_now($sformatf("stim.hex line %0d sets reserved bits", n));
            if (stim[n][141] && !stim[n][140])
                fail_now($sformatf("stim.hex line %0d asks for a long ring reset without a ring reset", n));
        end
        for (int i = 0; i < 15; i++) begin
            if (counter_lines[i][16] != (i == 14))
                fail_now("counters.hex does not hold 14 lines");
        end
        for (int i = 0; i < 7; i++)
            counter_model[i] = {counter_lines[2 * i + 1][15:0], counter_lines[2 * i][15:0]};
        frame_number = int'(counter_model[0] & 64'hffff);
    endtask

    initial begin : sequencer
        int picoseconds;

        if (!$value$plusargs("test=%s", test_name))
            fail_now("no +test=NAME");
        void'($value$plusargs("period_ns=%f", period_ns));
        void'($value$plusargs("seed=%d", seed));
        void'($value$plusargs("revision=%d", revision));
        if (revision < 0 || revision > 255)
            fail_now($sformatf("+revision=%0d is not an 8-bit value", revision));
        if (!$value$plusargs("cases=%s", case_root))
            case_root = "tests/cases";
        case_folder = {case_root, "/", test_name};
        if (period_ns <= 0.0)
            fail_now("bad +period_ns");
        picoseconds = int'(period_ns * 1000.0);
        clk_high_ns = (picoseconds / 2) / 1000.0;
        clk_low_ns = (picoseconds - picoseconds / 2) / 1000.0;
        random_state = random_state ^ 32'(seed * 32'h9e3779b9);
        if (random_state == 0)
            random_state = 32'h1;

        load_vectors();
        build_frames();
        if (mismatches > 0)
            fail_now("the bench's own frame tables are wrong");
        deadline_ns = 1.25 * (line_count + own_cycles(test_name)) * period_ns + 20000.0;

        // cycle 0 is driven here, every later cycle by the falling edge
        drive_vector_line(0);
        running = 1'b1;

        // replay, with register traffic alongside in the ring run
        if (test_name == "ring") begin
            ring_wait_ready();
            while (core_cycle + 1000 < line_count)
                random_ring_traffic(20, 1'b0);
        end
        wait (core_cycle >= line_count + 1);
        @(negedge clk);
        vector_mode = 1'b0;
        core_idle();
        core_config = int'(ring_config);
        ring_wait_ready();
        check_counters("at the end of the vectors");

        if (test_name == "workload") begin
            if (out_sof_count < 2)
                fail_now($sformatf("the workload gave %0d frames", out_sof_count));
            $display("FIGURE cycles_per_frame %0.2f", real'(last_out_sof - first_out_sof) / real'(out_sof_count - 1));
            $display("FIGURE sustained_from_ns %0.1f", first_out_sof_ns);
            $display("FIGURE sustained_to_ns %0.1f", last_out_sof_ns);
        end

        case (test_name)
            "ring": ring_run();
            "core_reset": core_reset_run();
            "ring_reset": ring_reset_run();
            "both_resets": both_resets_run();
            default: ;
        endcase

        wait_outputs_done();
        wait_core(4);
        if (mismatches > 0)
            fail_now($sformatf("%0d mismatches", mismatches));
        if (!failed) begin
            $display("run %s: %0d vector cycles, %0d cycles in all", test_name, line_count, core_cycle);
            $display("BENCH PASS");
        end
        $finish;
    end

endmodule
