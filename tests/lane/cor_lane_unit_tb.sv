// Lane unit testbench

module cor_lane_unit_tb;

    timeunit 1ns;
    timeprecision 1ps;

    localparam int INTEG_LEN = 4096;
    localparam int BASE = 400;
    localparam int GUARD = 8;
    localparam int RING_WORDS = 1024;
    localparam real MIN_STEPS_PER_CYCLE = 0.97;
    localparam int WORD_PERIOD_PS = 31250;

    localparam int FLAG_DATA     = 1 << 0;
    localparam int FLAG_OVERRUN  = 1 << 1;
    localparam int FLAG_STOP     = 1 << 3;
    localparam int FLAG_CLAMPED  = 1 << 4;
    localparam int FLAG_GAP      = 1 << 5;
    localparam int FLAG_TICK     = 1 << 6;
    localparam int FLAG_SWITCH   = 1 << 7;
    localparam int FLAG_IDLE     = 1 << 8;
    localparam int FLAG_DISABLED = 1 << 9;

    typedef struct {
        logic [31:0] delay;
        logic [31:0] delay_rate;
        logic [31:0] phase;
        logic [31:0] phase_rate;
    } model_t;

    typedef enum int {
        EXPECT_DATA,
        EXPECT_SHORT,
        EXPECT_STATUS
    } expect_kind_t;

    typedef struct {
        expect_kind_t kind;
        int           steps;
        int           flags;
        bit           activate;
        logic [17:0]  start;
        bit           load;
        model_t       model;
    } expectation_t;

    // clocks and the clock gate
    logic clk_core = 1'b0;
    logic rst_n = 1'b0;
    logic clock_en;
    logic gate_open;
    logic lane_clk;

    // clk_core period, set by +period_ns before the first edge
    realtime core_period = 6.25;
    int      core_period_ps;

    // Refuse a period at which the lane cannot keep up with the writers. An odd period in
    // picoseconds is split into two unequal halves to keep it exact.
    initial begin
        void'($value$plusargs("period_ns=%f", core_period));
        core_period_ps = int'(core_period * 1000.0);
        $display("clk_core period %0.3f ns", core_period_ps / 1000.0);
        if (core_period_ps < 1000 || core_period_ps >= 7813) begin
            $display("LANE UNIT FAIL: clk_core period %0.3f ns, expected 1 to 7.812 ns", core_period);
            $finish;
        end
        forever begin
            #(real'(core_period_ps / 2) / 1000.0);
            clk_core = !clk_core;
            #(real'(core_period_ps - core_period_ps / 2) / 1000.0);
            clk_core = !clk_core;
        end
    end

    always_latch begin
        if (!clk_core) begin
            gate_open = clock_en;
        end
    end

    assign lane_clk = clk_core && gate_open;

    // lane ports
    logic        enable_h = 1'b0;
    logic        enabled;
    logic [31:0] model_delay = '0;
    logic [31:0] model_delay_rate = '0;
    logic [31:0] model_phase = '0;
    logic [31:0] model_phase_rate = '0;
    logic        arm_toggle = 1'b0;
    logic        applied_toggle;
    logic [15:0] words_a = '0;
    logic [15:0] words_b = '0;
    logic [7:0]  gaps_a = '0;
    logic [7:0]  gaps_b = '0;
    logic        tick_accept = 1'b0;
    logic        tick_hold = 1'b0;
    logic        epoch_valid = 1'b0;
    logic [17:0] epoch_stamp = '0;
    logic        ref_valid = 1'b0;
    logic [17:0] ref_base = '0;
    logic        clock_event = 1'b0;
    logic        core_stop = 1'b0;
    logic        req_valid_a;
    logic [15:0] req_word_a;
    logic        grant_a = 1'b0;
    logic        word_valid_a = 1'b0;
    logic [31:0] word_data_a = '0;
    logic        req_valid_b;
    logic [15:0] req_word_b;
    logic        grant_b = 1'b0;
    logic        word_valid_b = 1'b0;
    logic [31:0] word_data_b = '0;
    logic        record_ready;
    logic        record_active;
    logic [17:0] record_start;
    logic        record_done = 1'b0;
    logic [4:0]  record_word = '0;
    logic [31:0] record_data;
    logic        quiet;
    logic        short_discard;

    cor_lane #(.LANE(0)) dut (
        .clk_core         (clk_core),
        .clk              (lane_clk),
        .rst_n            (rst_n),
        .test_mode        (1'b0),
        .enable_h         (enable_h),
        .clock_en         (clock_en),
        .enabled          (enabled),
        .integ_len        (19'(INTEG_LEN)),
        .threshold_a      (4'd2),
        .threshold_b      (7'd14),
        .model_delay      (model_delay),
        .model_delay_rate (model_delay_rate),
        .model_phase      (model_phase),
        .model_phase_rate (model_phase_rate),
        .arm_toggle       (arm_toggle),
        .applied_toggle   (applied_toggle),
        .words_a          (words_a),
        .words_b          (words_b),
        .start_a          (words_a - 16'd1024),
        .start_b          (words_b - 16'd1024),
        .gaps_a           (gaps_a),
        .gaps_b           (gaps_b),
        .tick_accept      (tick_accept),
        .tick_hold        (tick_hold),
        .epoch_valid      (epoch_valid),
        .epoch_stamp      (epoch_stamp),
        .ref_valid        (ref_valid),
        .ref_base         (ref_base),
        .clock_event      (clock_event),
        .core_stop        (core_stop),
        .req_valid_a      (req_valid_a),
        .req_word_a       (req_word_a),
        .grant_a          (grant_a),
        .word_valid_a     (word_valid_a),
        .word_data_a      (word_data_a),
        .req_valid_b      (req_valid_b),
        .req_word_b       (req_word_b),
        .grant_b          (grant_b),
        .word_valid_b     (word_valid_b),
        .word_data_b      (word_data_b),
        .record_ready     (record_ready),
        .record_active    (record_active),
        .record_start     (record_start),
        .record_done      (record_done),
        .record_word      (record_word),
        .record_data      (record_data),
        .quiet            (quiet),
        .short_discard    (short_discard)
    );

    // ring contents, a fixed hash of antenna and word index
    function automatic logic [31:0] ring_word(input int antenna, input logic [15:0] index);
        logic [31:0] value;
        value = {16'(antenna * 16'h5a5b), index} * 32'h9e3779b1;
        value = value ^ (value >> 15);
        value = value * 32'h85ebca6b;
        value = value ^ (value >> 13);
        return value;
    endfunction

    function automatic logic [7:0] ring_sample(input int antenna, input logic [17:0] index);
        logic [31:0] word;
        word = ring_word(antenna, index[17:2]);
        return word[8 * index[1:0] +: 8];
    endfunction

    // writers, one word every 31.25 ns (128 Msample/s)
    int unsigned written_a = 3000;
    int unsigned written_b = 3200;
    int          writer_phase = 0;
    logic [15:0] words_seen_a = '0;
    logic [15:0] words_seen_b = '0;
    int unsigned writer_jump = 0;

    always @(posedge clk_core) begin
        writer_phase += core_period_ps;
        if (writer_phase >= WORD_PERIOD_PS) begin
            writer_phase -= WORD_PERIOD_PS;
            written_a++;
            written_b++;
        end
        if (writer_jump != 0) begin
            written_a += writer_jump;
            written_b += writer_jump;
            writer_jump = 0;
        end
        words_seen_a <= words_a;
        words_seen_b <= words_b;
        words_a <= 16'(written_a);
        words_b <= 16'(written_b);
    end

    // arbiter and ring, grant two or three cycles after the request
    logic [15:0] lfsr = 16'hace1;
    longint      now = 0;
    int          errors = 0;

    typedef struct {
        longint      due;
        logic [15:0] word;
    } read_t;

    read_t grants_a[$];
    read_t grants_b[$];
    read_t words_due_a[$];
    read_t words_due_b[$];

    function automatic void check_window(input string name, input logic [15:0] words, input logic [15:0] word);
        logic [15:0] distance;
        distance = words - word;
        if (!(distance > 16'(GUARD) && distance < 16'(RING_WORDS - GUARD))) begin
            $error("%s requested word %0d outside the window (distance %0d)", name, word, distance);
            errors++;
        end
    endfunction

    always @(posedge clk_core) begin
        read_t read;
        now++;
        lfsr <= {lfsr[14:0], lfsr[15] ^ lfsr[13] ^ lfsr[12] ^ lfsr[10]};
        grant_a <= 1'b0;
        grant_b <= 1'b0;
        word_valid_a <= 1'b0;
        word_valid_b <= 1'b0;

        if (req_valid_a) begin
            check_window("A", words_seen_a, req_word_a);
            read.due  = now + 1 + longint'(lfsr[1:0] == 2'd0);
            read.word = req_word_a;
            grants_a.push_back(read);
        end
        if (req_valid_b) begin
            check_window("B", words_seen_b, req_word_b);
            read.due  = now + 1 + longint'(lfsr[3:2] == 2'd0);
            read.word = req_word_b;
            grants_b.push_back(read);
        end

        if (grants_a.size() != 0 && grants_a[0].due == now) begin
            read = grants_a.pop_front();
            grant_a <= 1'b1;
            read.due = now + 2;
            words_due_a.push_back(read);
        end
        if (grants_b.size() != 0 && grants_b[0].due == now) begin
            read = grants_b.pop_front();
            grant_b <= 1'b1;
            read.due = now + 2;
            words_due_b.push_back(read);
        end

        if (words_due_a.size() != 0 && words_due_a[0].due == now) begin
            read = words_due_a.pop_front();
            word_valid_a <= 1'b1;
            word_data_a  <= ring_word(0, read.word);
        end
        if (words_due_b.size() != 0 && words_due_b[0].due == now) begin
            read = words_due_b.pop_front();
            word_valid_b <= 1'b1;
            word_data_b  <= ring_word(1, read.word);
        end
    end

    // Allow one waiting request per antenna. A request waits from its cycle up to and including
    // the cycle of its grant, so the next one may come in the cycle after the grant at the soonest.
    // The arbiter above also relies on this, because it can lose a second queued request.
    int waiting_requests[2] = '{0, 0};
    int requests_checked[2] = '{0, 0};

    task automatic check_request(input int antenna, input logic valid, input logic [15:0] word,
                                 input logic granted);
        if (valid && waiting_requests[antenna] != 0) begin
            $error("%s requested word %0d while its last request waits for a grant", antenna == 0 ? "A" : "B",
                   word);
            errors++;
        end
        if (granted) begin
            waiting_requests[antenna]--;
        end
        if (valid) begin
            waiting_requests[antenna]++;
            requests_checked[antenna]++;
        end
    endtask

    always @(posedge clk_core) begin
        check_request(0, req_valid_a, req_word_a, grant_a);
        check_request(1, req_valid_b, req_word_b, grant_b);
    end

    // reference arithmetic of the lane
    logic [44:0] ref_delay;
    logic [31:0] ref_delay_rate;
    logic [31:0] ref_phase;
    logic [31:0] ref_phase_rate;
    logic [17:0] ref_position;
    int          ref_history_re[8];
    int          ref_history_im[8];
    bit          ref_history_valid[8];
    int          ref_re[8];
    int          ref_im[8];
    bit          ref_clamped;
    logic [31:0] ref_first_delay;
    logic [31:0] ref_first_phase;

    int cosine_table[16] = '{7, 7, 6, 6, 5, 4, 3, 1, 0, -1, -3, -4, -5, -6, -6, -7};
    int sine_table[16]   = '{0, 1, 3, 4, 5, 6, 6, 7, 7, 7, 6, 6, 5, 4, 3, 1};

    function automatic int requantize(input int value, input int threshold);
        int magnitude;
        magnitude = (value < 0) ? -value : value;
        if (value < 0) begin
            return (magnitude >= threshold) ? -3 : -1;
        end
        return (magnitude >= threshold) ? 3 : 1;
    endfunction

    function automatic int nibble(input logic [3:0] value);
        return int'($signed(value));
    endfunction

    task automatic ref_load(input model_t model);
        ref_delay      = {model.delay, 13'd0};
        ref_delay_rate = model.delay_rate;
        ref_phase      = model.phase;
        ref_phase_rate = model.phase_rate;
    endtask

    task automatic ref_clear();
        for (int lag = 0; lag < 8; lag++) begin
            ref_re[lag] = 0;
            ref_im[lag] = 0;
        end
        ref_clamped = 1'b0;
    endtask

    task automatic ref_step(input int step);
        int          whole;
        int          delay_steps;
        logic [17:0] position_b;
        logic [7:0]  a;
        logic [7:0]  b;
        int          turn;
        int          cosine;
        int          sine;
        int          rotated_re;
        int          rotated_im;
        int          a_re;
        int          a_im;

        if (step == 0) begin
            ref_first_delay = ref_delay[44:13];
            ref_first_phase = ref_phase;
        end
        whole = int'($signed(ref_delay[44:32]));
        delay_steps = whole;
        if (whole > 1920) begin
            delay_steps = 1920;
        end else if (whole < -1920) begin
            delay_steps = -1920;
        end
        if (delay_steps != whole) begin
            ref_clamped = 1'b1;
        end

        position_b = ref_position + 18'(BASE) + 18'(delay_steps);
        a = ring_sample(0, ref_position);
        b = ring_sample(1, position_b);

        turn   = int'(ref_phase[31:27]);
        cosine = (turn < 16) ? cosine_table[turn] : -cosine_table[turn - 16];
        sine   = (turn < 16) ? sine_table[turn] : -sine_table[turn - 16];
        rotated_re = nibble(b[3:0]) * cosine + nibble(b[7:4]) * sine;
        rotated_im = nibble(b[7:4]) * cosine - nibble(b[3:0]) * sine;

        for (int lag = 7; lag > 0; lag--) begin
            ref_history_re[lag]    = ref_history_re[lag - 1];
            ref_history_im[lag]    = ref_history_im[lag - 1];
            ref_history_valid[lag] = ref_history_valid[lag - 1];
        end
        ref_history_re[0]    = requantize(rotated_re, 14);
        ref_history_im[0]    = requantize(rotated_im, 14);
        ref_history_valid[0] = 1'b1;

        a_re = requantize(nibble(a[3:0]), 2);
        a_im = requantize(nibble(a[7:4]), 2);
        for (int lag = 0; lag < 8; lag++) begin
            if (ref_history_valid[lag]) begin
                ref_re[lag] += a_re * ref_history_re[lag] + a_im * ref_history_im[lag];
                ref_im[lag] += a_im * ref_history_re[lag] - a_re * ref_history_im[lag];
            end
        end

        ref_delay    = ref_delay + {{13{ref_delay_rate[31]}}, ref_delay_rate};
        ref_phase    = ref_phase + ref_phase_rate;
        ref_position = ref_position + 18'd1;
    endtask

    // Apply an expected integration to the reference and return its record.
    task automatic ref_integrate(input expectation_t expectation, output logic [31:0] record[22]);
        if (expectation.activate) begin
            ref_position = expectation.start;
            for (int lag = 0; lag < 8; lag++) begin
                ref_history_valid[lag] = 1'b0;
            end
        end
        if (expectation.load) begin
            ref_load(expectation.model);
        end
        ref_clear();
        for (int word = 0; word < 22; word++) begin
            record[word] = '0;
        end
        if (expectation.kind == EXPECT_STATUS) begin
            record[0] = 32'(expectation.flags) << 16;
            return;
        end
        for (int step = 0; step < expectation.steps; step++) begin
            ref_step(step);
        end
        record[0] = 32'(expectation.flags | (ref_clamped ? FLAG_CLAMPED : 0)) << 16;
        record[1] = 32'(expectation.steps);
        record[2] = ref_first_delay;
        record[3] = ref_delay_rate;
        record[4] = ref_first_phase;
        record[5] = ref_phase_rate;
        for (int lag = 0; lag < 8; lag++) begin
            record[6 + 2 * lag] = 32'(ref_re[lag]);
            record[7 + 2 * lag] = 32'(ref_im[lag]);
        end
    endtask

    // dump model: read each record, compare it and release it
    expectation_t expected[$];
    int           records_checked = 0;
    int           shorts_expected = 0;
    int           shorts_seen = 0;

    always @(negedge clk_core) begin
        if (short_discard) begin
            shorts_seen++;
        end
    end

    initial begin
        expectation_t expectation;
        logic [31:0]  want[22];
        logic [31:0]  got[22];
        logic [17:0]  start;
        forever begin
            @(negedge clk_core);
            if (record_ready) begin
                cycles(20);
                while (expected.size() != 0 && expected[0].kind == EXPECT_SHORT) begin
                    expectation = expected.pop_front();
                    ref_integrate(expectation, want);
                end
                if (expected.size() == 0) begin
                    $error("record at %0d was not expected", record_start);
                    errors++;
                    $finish;
                end
                expectation = expected.pop_front();
                start = ref_position;
                ref_integrate(expectation, want);
                if (expectation.kind == EXPECT_STATUS || expectation.activate) begin
                    start = expectation.start;
                end
                for (int word = 0; word < 22; word++) begin
                    record_word = 5'(word);
                    #0.1;
                    got[word] = record_data;
                end
                record_word = '0;
                if (record_start != start) begin
                    $error("record starts at %0d, expected %0d", record_start, start);
                    errors++;
                end
                for (int word = 0; word < 22; word++) begin
                    if (got[word] !== want[word]) begin
                        $error("record %0d word %0d is %h, expected %h", records_checked, word, got[word], want[word]);
                        errors++;
                    end
                end
                $display("record %0d: start %0d, flags %h, steps %0d, lag 0 %0d %0d", records_checked,
                         record_start, got[0][27:16], got[1], $signed(got[6]), $signed(got[7]));
                records_checked++;
                record_done = 1'b1;
                cycles(1);
                record_done = 1'b0;
            end
        end
    end

    // Drive the scenario on the falling edge, clear of the lane's clock edge.
    task automatic cycles(input int count);
        repeat (count) @(negedge clk_core);
    endtask

    task automatic tick(input logic [17:0] stamp);
        tick_accept = 1'b1;
        cycles(1);
        tick_accept = 1'b0;
        tick_hold = 1'b1;
        cycles(5);
        epoch_valid = 1'b1;
        epoch_stamp = stamp;
        ref_valid   = 1'b1;
        ref_base    = 18'(BASE);
        cycles(1);
        epoch_valid = 1'b0;
        tick_hold   = 1'b0;
        cycles(1);
    endtask

    task automatic arm(input model_t model, input bit wait_applied);
        @(negedge clk_core);
        model_delay      = model.delay;
        model_delay_rate = model.delay_rate;
        model_phase      = model.phase;
        model_phase_rate = model.phase_rate;
        arm_toggle       = !arm_toggle;
        if (wait_applied) begin
            wait_applied_toggle();
        end
    endtask

    task automatic wait_applied_toggle();
        int waited;
        waited = 0;
        while (applied_toggle != arm_toggle) begin
            cycles(1);
            waited++;
            if (waited > 100) begin
                $error("model copy did not return");
                errors++;
                $finish;
            end
        end
    endtask

    task automatic wait_position(input logic [17:0] position);
        while (18'(dut.position_a - position) >= 18'h20000) begin
            cycles(1);
        end
    endtask

    function automatic logic [17:0] writer_index(input int behind);
        return 18'((written_a - behind) * 4);
    endfunction

    function automatic expectation_t make(input expect_kind_t kind, input int steps, input int flags,
                                          input logic [17:0] start, input bit activate, input bit load,
                                          input model_t model);
        expectation_t expectation;
        expectation.kind     = kind;
        expectation.steps    = steps;
        expectation.flags    = flags;
        expectation.start    = start;
        expectation.activate = activate;
        expectation.load     = load;
        expectation.model    = model;
        return expectation;
    endfunction

    // delay 40.3 samples, rate +0.0015, fast fringe
    localparam model_t MODEL_1 = '{32'd21128806, 32'd6442451, 32'h12345678, 32'h01234567};
    // delay 1918.75 samples, rate +0.0012, clips after about 1,900 steps
    localparam model_t MODEL_2 = '{32'd1005977600, 32'd5153960, 32'h80000000, 32'hff800000};
    // delay -12.5 samples, rate -0.002
    localparam model_t MODEL_3 = '{32'hff9c0000, 32'hff7ced92, 32'h00000000, 32'h00400000};
    localparam model_t MODEL_4 = '{32'd0, 32'd0, 32'd0, 32'd0};
    localparam model_t MODEL_5 = '{32'd524288, 32'd0, 32'h40000000, 32'h00100000};
    localparam model_t MODEL_6 = '{32'd2097152, 32'd1000, 32'h20000000, 32'h00000000};
    // delay -4095.5 samples, rate -0.001: K wraps from -1920 to +1920
    localparam model_t MODEL_7 = '{32'h80040000, 32'hffbe76c9, 32'h0, 32'h02000000};
    localparam model_t NO_MODEL = '{32'd0, 32'd0, 32'd0, 32'd0};

    // throughput over the first integration
    longint steps_counted = 0;
    longint cycles_counted = 0;
    bit     counting = 1'b0;

    always @(negedge clk_core) begin
        if (counting) begin
            cycles_counted++;
            if (dut.step_go) begin
                steps_counted++;
            end
        end
    end

    // scenario
    initial begin
        logic [17:0] start_1;
        logic [17:0] start_2;
        logic [17:0] start_3;
        logic [17:0] start_5;
        logic [17:0] start_6;
        logic [17:0] start_7;
        logic [17:0] start_8;
        logic [17:0] start_9;
        real         rate;

        cycles(3);
        rst_n = 1'b1;
        cycles(3);

        $display("enable the lane");
        enable_h = 1'b1;
        cycles(6);
        if (!clock_en || !enabled || record_data[27:16] != 12'(FLAG_IDLE)) begin
            $error("lane did not come up idle");
            errors++;
        end

        $display("arm model 1 and activate 500 words behind the writer");
        arm(MODEL_1, 1'b1);
        start_1 = writer_index(500);
        expected.push_back(make(EXPECT_DATA, INTEG_LEN, FLAG_DATA | FLAG_SWITCH, start_1, 1'b1, 1'b1, MODEL_1));
        counting = 1'b1;
        tick(start_1);
        wait (record_ready);
        counting = 1'b0;
        rate = real'(steps_counted) / real'(cycles_counted);
        $display("catch-up rate %0.3f steps per core cycle (%0d steps in %0d cycles)", rate, steps_counted,
                 cycles_counted);
        if (rate < MIN_STEPS_PER_CYCLE) begin
            $error("lane steps too slowly");
            errors++;
        end

        $display("integration 2: gap, model 2 armed, ended by a tick after 2000 steps");
        start_2 = start_1 + 18'(INTEG_LEN);
        arm(MODEL_2, 1'b1);
        wait_position(start_2 + 18'd500);
        gaps_a = gaps_a + 8'd1;
        wait_position(start_2 + 18'd1000);
        expected.push_back(make(EXPECT_DATA, 2000, FLAG_DATA | FLAG_GAP | FLAG_TICK, start_2, 1'b0, 1'b0, NO_MODEL));
        start_3 = start_2 + 18'd2000;
        tick(start_3);

        $display("arm model 3 after the tick: the copy waits until the lane reaches the tick");
        arm(MODEL_3, 1'b0);
        wait (record_ready);
        if (applied_toggle == arm_toggle) begin
            $error("model copied before the lane reached the tick");
            errors++;
        end
        expected.push_back(make(EXPECT_DATA, INTEG_LEN, FLAG_DATA | FLAG_SWITCH | FLAG_GAP, start_3, 1'b0, 1'b1,
                                MODEL_2));
        wait_applied_toggle();
        wait_position(start_3 + 18'd1000);
        gaps_b = gaps_b + 8'd1;
        wait (record_ready);

        $display("integration 4: a tick after 600 steps discards it and loads model 3");
        wait_position(start_3 + 18'(INTEG_LEN) + 18'd100);
        expected.push_back(make(EXPECT_SHORT, 600, 0, start_3 + 18'(INTEG_LEN), 1'b0, 1'b0, NO_MODEL));
        shorts_expected++;
        start_5 = start_3 + 18'(INTEG_LEN) + 18'd600;
        tick(start_5);

        $display("integration 5: model 3, gap flag from integration 3 across the discarded one");
        expected.push_back(make(EXPECT_DATA, INTEG_LEN, FLAG_DATA | FLAG_SWITCH | FLAG_GAP, start_5, 1'b0, 1'b1,
                                MODEL_3));
        wait (record_ready);

        $display("integration 6: model 4 armed, then a clock stop, ended by the clock event");
        start_6 = start_5 + 18'(INTEG_LEN);
        wait_position(start_6 + 18'd1500);
        arm(MODEL_4, 1'b1);
        expected.push_back(make(EXPECT_STATUS, 0, FLAG_STOP, start_6, 1'b0, 1'b0, NO_MODEL));
        core_stop = 1'b1;
        cycles(8);
        if (!quiet) begin
            $error("lane not quiet 8 cycles into a clock stop");
            errors++;
        end

        $display("arm model 5 during the stop: the copy waits for the clock event");
        arm(MODEL_5, 1'b0);
        for (int count = 0; count < 30; count++) begin
            if (req_valid_a || req_valid_b) begin
                $error("read request during a clock stop");
                errors++;
            end
            cycles(1);
        end
        core_stop = 1'b0;
        cycles(4);
        if (applied_toggle == arm_toggle) begin
            $error("model copied before the clock event");
            errors++;
        end
        clock_event = 1'b1;
        cycles(1);
        clock_event = 1'b0;
        wait_applied_toggle();
        wait (!record_active);
        cycles(2);
        if (!dut.pending_valid || dut.pending_delay != MODEL_5.delay) begin
            $error("model armed during the stop was not kept, or model 4 was");
            errors++;
        end

        $display("integration 7: model 5, ended by disabling the lane");
        start_7 = writer_index(40);
        tick(start_7);
        wait_position(start_7 + 18'd1500);
        expected.push_back(make(EXPECT_STATUS, 0, FLAG_DISABLED, start_7, 1'b1, 1'b1, MODEL_5));
        enable_h = 1'b0;
        wait (!record_active);
        cycles(20);
        if (clock_en || enabled || record_data[27:16] != 12'(FLAG_DISABLED)) begin
            $error("lane did not stop its clock after disable");
            errors++;
        end

        $display("a tick without a pending model leaves the lane idle");
        enable_h = 1'b1;
        cycles(8);
        tick(writer_index(20));
        cycles(10);
        if (record_active || record_data[27:16] != 12'(FLAG_IDLE)) begin
            $error("lane became active without a model");
            errors++;
        end

        $display("integration 8: model 6, ended by an overrun after a writer jump");
        arm(MODEL_6, 1'b1);
        start_8 = writer_index(40);
        tick(start_8);
        wait_position(start_8 + 18'd500);
        expected.push_back(make(EXPECT_STATUS, 0, FLAG_OVERRUN, start_8, 1'b1, 1'b1, MODEL_6));
        writer_jump = RING_WORDS + 100;
        wait (record_ready);

        $display("integration 9: a tick during the overrun record, delay wraps at -4096 samples");
        cycles(1);
        arm(MODEL_7, 1'b1);
        start_9 = writer_index(40);
        expected.push_back(make(EXPECT_DATA, INTEG_LEN, FLAG_DATA | FLAG_SWITCH, start_9, 1'b1, 1'b1, MODEL_7));
        tick(start_9);
        wait (!record_ready);
        wait (record_ready);

        $display("disable while the record waits: a status record follows it");
        expected.push_back(make(EXPECT_STATUS, 0, FLAG_DISABLED, start_9 + 18'(INTEG_LEN), 1'b0, 1'b0, NO_MODEL));
        enable_h = 1'b0;
        wait (!record_active);
        cycles(20);
        if (clock_en || record_data[27:16] != 12'(FLAG_DISABLED)) begin
            $error("lane did not stop its clock after disable");
            errors++;
        end

        if (expected.size() != 0) begin
            $error("%0d expected records did not come", expected.size());
            errors++;
        end
        if (shorts_seen != shorts_expected) begin
            $error("%0d short discards, expected %0d", shorts_seen, shorts_expected);
            errors++;
        end
        $display("%0d requests on A and %0d on B checked against their grants", requests_checked[0],
                 requests_checked[1]);
        if (errors == 0) begin
            $display("%0d records checked", records_checked);
            $display("LANE UNIT PASS");
        end else begin
            $display("LANE UNIT FAIL: %0d errors", errors);
        end
        $finish;
    end

    // watchdog
    initial begin
        #2ms;
        $error("watchdog expired");
        $display("LANE UNIT FAIL: watchdog");
        $finish;
    end

endmodule
