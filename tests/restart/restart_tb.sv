// Clock restart simulation

module restart_tb;

    localparam int NUM_LANES = 4;
    localparam int SMP_A = 0;
    localparam int SMP_B = 1;
    localparam int CORE = 2;
    localparam int DUMP = 3;
    localparam int GUARD = 8;
    localparam int RING_WORDS = 1024;
    localparam int HISTORY = 4096;
    localparam int RECORD_WORDS = 22;
    localparam int INTEG_LEN = 4096;
    localparam int SHORT_STEPS = 1024;
    localparam int RESUME_LIMIT = 64;
    localparam int ACK_LIMIT = 16;
    localparam int GAP_PERCENT = 2;
    localparam int MAX_MODELS = 1024;
    localparam int READ_DEPTH = 8;
    localparam int RELEASE_LIMIT = 32;
    localparam int CROSSING_LIMIT = 5;
    localparam int HCLK_PERIOD_PS = 20_000;
    localparam realtime HANDOFF_LIMIT = 20_000.0;

    // register map
    localparam logic [12:0] REG_ID = 13'h000;
    localparam logic [12:0] REG_CTRL = 13'h008;
    localparam logic [12:0] REG_STATUS = 13'h00C;
    localparam logic [12:0] REG_IRQ_STATUS = 13'h010;
    localparam logic [12:0] REG_IRQ_ENABLE = 13'h014;
    localparam logic [12:0] REG_INTEG_LEN = 13'h018;
    localparam logic [12:0] REG_RELEASE = 13'h020;
    localparam logic [12:0] REG_DROP_COUNT = 13'h024;
    localparam logic [12:0] REG_SHORT_COUNT = 13'h028;
    localparam logic [12:0] LANE_BASE = 13'h100;
    localparam logic [12:0] BUFFER_BASE = 13'h1000;

    // record flags, counted from bit 16 of the header
    localparam int FLAG_DATA = 0;
    localparam int FLAG_OVERRUN = 1;
    localparam int FLAG_CLOCK = 2;
    localparam int FLAG_STOP = 3;
    localparam int FLAG_TICK = 6;
    localparam int FLAG_SWITCH = 7;
    localparam int FLAG_DISABLED = 9;

    string clock_name [4] = '{"clk_smp_a", "clk_smp_b", "clk_core", "hclk (dump)"};

    // random numbers, the same sequence in every simulator
    int unsigned random_state = 32'h2545_f491;

    function automatic int unsigned random32();
        random_state ^= random_state << 13;
        random_state ^= random_state >> 17;
        random_state ^= random_state << 5;
        return random_state;
    endfunction

    function automatic int random_range(int low, int high);
        return low + int'(random32() % $unsigned(high - low + 1));
    endfunction

    task automatic delay_ps(int picoseconds);
        #(real'(picoseconds) / 1000.0);
    endtask

    // failure log
    int failure_count = 0;
    int failures_by_check [string];

    function automatic void failure(string check, string expected, string seen);
        failure_count++;
        if (!failures_by_check.exists(check)) begin
            failures_by_check[check] = 0;
        end
        failures_by_check[check]++;
        if (failures_by_check[check] <= 10) begin
            $display("FAIL %0.3f us  %s: expected %s, seen %s", $realtime / 1000.0, check, expected, seen);
        end else if (failures_by_check[check] == 11) begin
            $display("FAIL %0.3f us  %s: further failures of this check are only counted", $realtime / 1000.0, check);
        end
    endfunction

    // word tallies per clock domain
    longint words_checked [4];
    longint words_lost [4];
    longint words_duplicated [4];
    longint words_corrupted [4];
    int     restarts_done [3];
    int     longest_resume [3];
    int     restarts_per_clock = 50;

    // clocks
    logic clk_core = 1'b0;
    logic hclk = 1'b0;
    logic clk_smp_a = 1'b0;
    logic clk_smp_b = 1'b0;
    bit   clock_run [3] = '{1'b1, 1'b1, 1'b1};

    // clk_core period, set by +period_ns before the first edge
    realtime core_period = 6.25;
    int      core_period_ps = 6250;

    initial begin
        #(3.1);
        forever begin
            #(10.0) hclk = ~hclk;
        end
    end

    // Split an odd period in picoseconds into two unequal halves to keep it exact.
    initial begin
        #(1.7);
        forever begin
            if (!clock_run[CORE]) begin
                wait (clock_run[CORE]);
            end
            delay_ps(core_period_ps / 2);
            clk_core = ~clk_core;
            if (!clock_run[CORE]) begin
                wait (clock_run[CORE]);
            end
            delay_ps(core_period_ps - core_period_ps / 2);
            clk_core = ~clk_core;
        end
    end

    // Alternate the half periods of the sample clocks to make 15.625 ns on a 1 ps grid.
    initial begin
        #(0.4);
        forever begin
            if (!clock_run[SMP_A]) begin
                wait (clock_run[SMP_A]);
            end
            #(7.812) clk_smp_a = ~clk_smp_a;
            if (!clock_run[SMP_A]) begin
                wait (clock_run[SMP_A]);
            end
            #(7.813) clk_smp_a = ~clk_smp_a;
        end
    end

    initial begin
        #(5.377);
        forever begin
            if (!clock_run[SMP_B]) begin
                wait (clock_run[SMP_B]);
            end
            #(7.813) clk_smp_b = ~clk_smp_b;
            if (!clock_run[SMP_B]) begin
                wait (clock_run[SMP_B]);
            end
            #(7.812) clk_smp_b = ~clk_smp_b;
        end
    end

    // design under test
    logic        por_n = 1'b1;
    logic        core_epoch = 1'b0;
    logic        core_stop_req = 1'b0;
    logic        core_stop_ack;
    logic [7:0]  scan_out;
    logic [15:0] smp_a_data = '0;
    logic        smp_a_valid = 1'b0;
    logic [15:0] smp_b_data = '0;
    logic        smp_b_valid = 1'b0;
    logic        hsel = 1'b0;
    logic [12:0] haddr = '0;
    logic [1:0]  htrans = 2'b00;
    logic        hwrite = 1'b0;
    logic [2:0]  hsize = 3'd2;
    logic [31:0] hwdata = '0;
    logic        hreadyout;
    logic        hresp;
    logic [31:0] hrdata;
    logic        irq;

    traunsee_cor #(.NUM_LANES(NUM_LANES)) u_dut (
        .clk_core      (clk_core),
        .por_n         (por_n),
        .core_epoch    (core_epoch),
        .core_stop_req (core_stop_req),
        .core_stop_ack (core_stop_ack),
        .test_mode     (1'b0),
        .scan_en       (1'b0),
        .scan_in       (8'h00),
        .scan_out      (scan_out),
        .clk_smp_a     (clk_smp_a),
        .smp_a_data    (smp_a_data),
        .smp_a_valid   (smp_a_valid),
        .clk_smp_b     (clk_smp_b),
        .smp_b_data    (smp_b_data),
        .smp_b_valid   (smp_b_valid),
        .hclk          (hclk),
        .hsel          (hsel),
        .haddr         (haddr),
        .htrans        (htrans),
        .hwrite        (hwrite),
        .hsize         (hsize),
        .hburst        (3'b000),
        .hprot         (4'b0011),
        .hwdata        (hwdata),
        .hready        (hreadyout),
        .hreadyout     (hreadyout),
        .hresp         (hresp),
        .hrdata        (hrdata),
        .irq           (irq)
    );

    // digitizers
    always @(negedge clk_smp_a) begin
        smp_a_data <= 16'(random32());
        smp_a_valid <= random_range(0, 99) >= GAP_PERCENT;
    end

    always @(negedge clk_smp_b) begin
        smp_b_data <= 16'(random32());
        smp_b_valid <= random_range(0, 99) >= GAP_PERCENT;
    end

    // writer scoreboard state, per antenna
    logic [15:0] history [2][HISTORY];
    bit          history_valid [2][HISTORY];
    int          cycle [2];
    bit          in_reset [2] = '{1'b1, 1'b1};
    bit          awaiting_start [2];
    int          release_cycle [2];
    int          pointer [2];
    int          latency [2];
    int          last_write_cycle [2];
    bit          stall_reported [2];
    bit          reset_reported [2];
    int          expected_index [2];
    int          words_written [2];
    logic [31:0] slot_data [2][RING_WORDS];
    int          slot_index [2][RING_WORDS];
    bit          restarting [3] = '{1'b1, 1'b1, 1'b0};
    bit          resume_pending [2];
    int          resume_edges [2];
    int          capture_starts [2];
    bit          por_done = 1'b0;

    initial begin
        for (int antenna = 0; antenna < 2; antenna++) begin
            for (int slot = 0; slot < RING_WORDS; slot++) begin
                slot_index[antenna][slot] = -1;
            end
        end
    end

    function automatic logic [31:0] word_at(int antenna, int first);
        int slot = (first % HISTORY + HISTORY) % HISTORY;
        return {history[antenna][(slot + 1) % HISTORY], history[antenna][slot]};
    endfunction

    function automatic int first_valid(int antenna, int from, int last);
        for (int index = from; index <= last; index++) begin
            if (index >= 0 && history_valid[antenna][index % HISTORY]) begin
                return index;
            end
        end
        return -1;
    endfunction

    // Match the word to the samples. After a capture reset the first word must start at the first
    // cycle with valid high that is sampled with the reset released.
    function automatic void check_word_data(int antenna, int now, logic [31:0] data);
        int expected_first;
        int found;

        if (awaiting_start[antenna]) begin
            awaiting_start[antenna] = 1'b0;
            expected_first = first_valid(antenna, release_cycle[antenna], now - 1);
            if (expected_first < 0) begin
                expected_first = release_cycle[antenna];
            end
            found = -1;
            if (word_at(antenna, expected_first) == data) begin
                found = expected_first;
            end
            for (int candidate = release_cycle[antenna] - 2; candidate + 1 <= now && found < 0; candidate++) begin
                if (word_at(antenna, candidate) == data) begin
                    found = candidate;
                    failure($sformatf("capture start %s", clock_name[antenna]),
                            $sformatf("first word from cycle %0d (release at %0d)", expected_first, release_cycle[antenna]),
                            $sformatf("cycle %0d", candidate));
                end
            end
            if (found < 0) begin
                words_corrupted[antenna]++;
                failure($sformatf("word data %s", clock_name[antenna]),
                        $sformatf("first word after reset %08h", word_at(antenna, expected_first)),
                        $sformatf("%08h", data));
                found = expected_first;
            end
            capture_starts[antenna]++;
            pointer[antenna] = found;
            latency[antenna] = now - (found + 1);
            if (!resume_pending[antenna]) begin
                restarting[antenna] = 1'b0;
            end
        end else if (word_at(antenna, pointer[antenna]) == data) begin
            if (now - (pointer[antenna] + 1) != latency[antenna]) begin
                failure($sformatf("write latency %s", clock_name[antenna]),
                        $sformatf("%0d cycles", latency[antenna]),
                        $sformatf("%0d cycles", now - (pointer[antenna] + 1)));
                latency[antenna] = now - (pointer[antenna] + 1);
            end
        end else begin
            found = 0;
            for (int shift = 1; shift <= 16 && found == 0; shift++) begin
                if (pointer[antenna] + shift + 1 <= now && word_at(antenna, pointer[antenna] + shift) == data) begin
                    found = shift;
                end else if (pointer[antenna] >= shift && word_at(antenna, pointer[antenna] - shift) == data) begin
                    found = -shift;
                end
            end
            if (found > 0) begin
                words_lost[antenna] += (found + 1) / 2;
                failure($sformatf("samples skipped %s", clock_name[antenna]), "next cycle pair",
                        $sformatf("%0d cycles skipped", found));
            end else if (found < 0) begin
                words_duplicated[antenna] += (1 - found) / 2;
                failure($sformatf("samples repeated %s", clock_name[antenna]), "next cycle pair",
                        $sformatf("%0d cycles repeated", -found));
            end else begin
                words_corrupted[antenna]++;
                failure($sformatf("word data %s", clock_name[antenna]),
                        $sformatf("%08h (word %0d)", word_at(antenna, pointer[antenna]), expected_index[antenna]),
                        $sformatf("%08h", data));
            end
            pointer[antenna] += found;
        end
        pointer[antenna] += 2;
    endfunction

    function automatic void check_write(int antenna, int now, logic [3:0] enable, logic [7:0] row, logic [31:0] data);
        int bank;
        int slot;
        int delta;

        if (!$onehot(enable)) begin
            words_corrupted[antenna]++;
            failure($sformatf("ring write enable %s", clock_name[antenna]), "one bank", $sformatf("%04b", enable));
            return;
        end
        bank = enable[0] ? 0 : enable[1] ? 1 : enable[2] ? 2 : 3;
        slot = int'(row) * 4 + bank;

        // word index, from bank and row against the running count
        delta = (slot - expected_index[antenna]) & (RING_WORDS - 1);
        if (delta != 0) begin
            if (delta < RING_WORDS / 2) begin
                words_lost[antenna] += delta;
                failure($sformatf("word index %s", clock_name[antenna]), $sformatf("word %0d", expected_index[antenna]),
                        $sformatf("%0d words skipped", delta));
                expected_index[antenna] = (expected_index[antenna] + delta) & 16'hffff;
                pointer[antenna] += 2 * delta;
            end else begin
                words_duplicated[antenna] += RING_WORDS - delta;
                failure($sformatf("word index %s", clock_name[antenna]), $sformatf("word %0d", expected_index[antenna]),
                        $sformatf("%0d words repeated", RING_WORDS - delta));
                expected_index[antenna] = (expected_index[antenna] - (RING_WORDS - delta)) & 16'hffff;
                pointer[antenna] -= 2 * (RING_WORDS - delta);
            end
        end

        check_word_data(antenna, now, data);
        words_checked[antenna]++;
        slot_data[antenna][slot] = data;
        slot_index[antenna][slot] = expected_index[antenna];
        expected_index[antenna] = (expected_index[antenna] + 1) & 16'hffff;
        words_written[antenna] = expected_index[antenna];
        last_write_cycle[antenna] = now;
        stall_reported[antenna] = 1'b0;

        if (resume_pending[antenna]) begin
            resume_pending[antenna] = 1'b0;
            restarting[antenna] = 1'b0;
            if (resume_edges[antenna] > longest_resume[antenna]) begin
                longest_resume[antenna] = resume_edges[antenna];
            end
            if (resume_edges[antenna] > RESUME_LIMIT) begin
                failure($sformatf("resume %s", clock_name[antenna]), $sformatf("first write within %0d cycles", RESUME_LIMIT),
                        $sformatf("%0d cycles", resume_edges[antenna]));
            end
        end
    endfunction

    function automatic void writer_edge(int antenna, logic [15:0] data, logic valid, logic rst_n,
                                        logic [3:0] enable, logic [7:0] row, logic [31:0] wdata);
        int now = cycle[antenna];

        history[antenna][now % HISTORY] = valid ? data : 16'h0000;
        history_valid[antenna][now % HISTORY] = valid;
        if (resume_pending[antenna]) begin
            resume_edges[antenna]++;
        end

        // capture reset, which only a restart of this clock may cause
        if (!rst_n) begin
            if (por_done && !restarting[antenna] && !reset_reported[antenna]) begin
                failure($sformatf("capture reset %s", clock_name[antenna]), "no reset while the clock runs", "reset asserted");
                reset_reported[antenna] = 1'b1;
            end
            in_reset[antenna] = 1'b1;
        end else if (in_reset[antenna]) begin
            in_reset[antenna] = 1'b0;
            reset_reported[antenna] = 1'b0;
            release_cycle[antenna] = now;
            awaiting_start[antenna] = 1'b1;
        end

        if (enable != 4'b0000) begin
            if (!rst_n) begin
                failure($sformatf("ring write %s", clock_name[antenna]), "no write in capture reset", "a write");
            end
            check_write(antenna, now, enable, row, wdata);
        end else if (!in_reset[antenna] && !awaiting_start[antenna] && now - last_write_cycle[antenna] > 3
                     && !stall_reported[antenna]) begin
            failure($sformatf("writer stalled %s", clock_name[antenna]), "a word every 2 cycles",
                    $sformatf("none for %0d cycles", now - last_write_cycle[antenna]));
            stall_reported[antenna] = 1'b1;
        end
        cycle[antenna]++;
    endfunction

    always @(posedge clk_smp_a) begin
        writer_edge(SMP_A, smp_a_data, smp_a_valid, u_dut.rst_smp_a_n,
                    u_dut.ring_wr_en_a, u_dut.ring_wr_row_a, u_dut.ring_wr_data_a);
    end

    always @(posedge clk_smp_b) begin
        writer_edge(SMP_B, smp_b_data, smp_b_valid, u_dut.rst_smp_b_n,
                    u_dut.ring_wr_en_b, u_dut.ring_wr_row_b, u_dut.ring_wr_data_b);
    end

    // reader scoreboard, per antenna and lane
    int          core_cycle = 0;
    bit          request_waiting [2][NUM_LANES];
    int          request_word [2][NUM_LANES];
    int          request_cycle [2][NUM_LANES];
    bit          request_reported [2][NUM_LANES];
    int          pending_count [2][NUM_LANES];
    int          pending_head [2][NUM_LANES];
    int          pending_word [2][NUM_LANES][READ_DEPTH];
    int          pending_cycle [2][NUM_LANES][READ_DEPTH];
    logic [31:0] pending_data [2][NUM_LANES][READ_DEPTH];
    bit          pending_held [2][NUM_LANES][READ_DEPTH];
    int          next_request [2][NUM_LANES];
    longint      requests_ordered = 0;

    initial begin
        for (int antenna = 0; antenna < 2; antenna++) begin
            for (int lane = 0; lane < NUM_LANES; lane++) begin
                next_request[antenna][lane] = -1;
            end
        end
    end

    // Watch each fetch unit's restart, which sets the word that its lane requests next. The
    // scoreboard cannot tell a repeated or skipped word from the ring ports alone.
    logic [NUM_LANES-1:0]       fetch_restart_a;
    logic [NUM_LANES-1:0]       fetch_restart_b;
    logic [NUM_LANES-1:0][15:0] fetch_restart_word_a;
    logic [NUM_LANES-1:0][15:0] fetch_restart_word_b;

    for (genvar lane = 0; lane < NUM_LANES; lane++) begin : g_fetch
        assign fetch_restart_a[lane] = u_dut.g_lane[lane].u_lane.u_fetch_a.restart;
        assign fetch_restart_b[lane] = u_dut.g_lane[lane].u_lane.u_fetch_b.restart;
        assign fetch_restart_word_a[lane] = u_dut.g_lane[lane].u_lane.u_fetch_a.restart_word;
        assign fetch_restart_word_b[lane] = u_dut.g_lane[lane].u_lane.u_fetch_b.restart_word;
    end

    function automatic void reader_edge(int antenna, int lane, logic request, logic [15:0] request_word_in, logic grant,
                                        logic word_valid, logic [31:0] data, logic restart, logic [15:0] restart_word);
        logic [15:0] word;
        int head;
        int slot;
        int distance;
        string name = antenna == SMP_A ? "A" : "B";

        // words not returned two cycles after their grant
        while (pending_count[antenna][lane] > 0
               && pending_cycle[antenna][lane][pending_head[antenna][lane]] < core_cycle - 2) begin
            words_lost[CORE]++;
            failure($sformatf("read return lane %0d %s", lane, name), "word two cycles after the grant",
                    $sformatf("word %0d never returned", pending_word[antenna][lane][pending_head[antenna][lane]]));
            pending_head[antenna][lane] = (pending_head[antenna][lane] + 1) % READ_DEPTH;
            pending_count[antenna][lane]--;
        end

        // returned word against the ring at the read
        if (word_valid) begin
            if (pending_count[antenna][lane] == 0) begin
                words_duplicated[CORE]++;
                failure($sformatf("read return lane %0d %s", lane, name), "no word without a grant", $sformatf("%08h", data));
            end else begin
                head = pending_head[antenna][lane];
                words_checked[CORE]++;
                if (!pending_held[antenna][lane][head]) begin
                    words_corrupted[CORE]++;
                    failure($sformatf("read outside ring lane %0d %s", lane, name),
                            $sformatf("word %0d in the ring", pending_word[antenna][lane][head]),
                            $sformatf("slot holds word %0d", slot_index[antenna][pending_word[antenna][lane][head] % RING_WORDS]));
                end else if (data != pending_data[antenna][lane][head]) begin
                    words_corrupted[CORE]++;
                    failure($sformatf("read data lane %0d %s", lane, name),
                            $sformatf("%08h (word %0d)", pending_data[antenna][lane][head], pending_word[antenna][lane][head]),
                            $sformatf("%08h", data));
                end
                pending_head[antenna][lane] = (head + 1) % READ_DEPTH;
                pending_count[antenna][lane]--;
            end
        end

        // grant of the waiting request, in the cycle in which the bank reads
        if (grant) begin
            if (!request_waiting[antenna][lane]) begin
                words_duplicated[CORE]++;
                failure($sformatf("grant lane %0d %s", lane, name), "a grant for a waiting request", "grant with none waiting");
            end else if (pending_count[antenna][lane] == READ_DEPTH) begin
                failure($sformatf("grant lane %0d %s", lane, name), "reads returning", "reads piling up");
            end else begin
                word = 16'(request_word[antenna][lane]);
                request_waiting[antenna][lane] = 1'b0;
                if (core_stop_ack && core_stop_req) begin
                    failure($sformatf("read in stop lane %0d %s", lane, name), "no read while the stop is acknowledged", "a grant");
                end
                slot = int'(word) % RING_WORDS;
                distance = (words_written[antenna] - int'(word)) & 16'hffff;
                if (distance <= GUARD) begin
                    failure($sformatf("read window lane %0d %s", lane, name),
                            $sformatf("word more than %0d behind writer word %0d", GUARD, words_written[antenna]),
                            $sformatf("word %0d", word));
                end
                head = (pending_head[antenna][lane] + pending_count[antenna][lane]) % READ_DEPTH;
                pending_word[antenna][lane][head] = int'(word);
                pending_cycle[antenna][lane][head] = core_cycle;
                pending_data[antenna][lane][head] = slot_data[antenna][slot];
                pending_held[antenna][lane][head] = slot_index[antenna][slot] == int'(word);
                pending_count[antenna][lane]++;
            end
        end

        // Request the words in order. A request seen with the restart comes from before it.
        if (request && next_request[antenna][lane] >= 0 && int'(request_word_in) != next_request[antenna][lane]) begin
            distance = (int'(request_word_in) - next_request[antenna][lane]) & 16'hffff;
            if (distance < 32768) begin
                words_lost[CORE] += distance;
                failure($sformatf("request order lane %0d %s", lane, name), $sformatf("word %0d", next_request[antenna][lane]),
                        $sformatf("word %0d, %0d words skipped", request_word_in, distance));
            end else begin
                words_duplicated[CORE] += 65536 - distance;
                failure($sformatf("request order lane %0d %s", lane, name), $sformatf("word %0d", next_request[antenna][lane]),
                        $sformatf("word %0d, %0d words repeated", request_word_in, 65536 - distance));
            end
        end
        if (request) begin
            if (next_request[antenna][lane] >= 0) begin
                requests_ordered++;
            end
            next_request[antenna][lane] = (int'(request_word_in) + 1) & 16'hffff;
        end
        if (restart) begin
            next_request[antenna][lane] = int'(restart_word);
        end

        // new request, at most one waiting per lane and antenna
        if (request) begin
            if (request_waiting[antenna][lane]) begin
                words_lost[CORE]++;
                failure($sformatf("request lane %0d %s", lane, name), $sformatf("word %0d granted first", request_word[antenna][lane]),
                        $sformatf("request for word %0d", request_word_in));
            end
            request_waiting[antenna][lane] = 1'b1;
            request_word[antenna][lane] = int'(request_word_in);
            request_cycle[antenna][lane] = core_cycle;
            request_reported[antenna][lane] = 1'b0;
        end else if (request_waiting[antenna][lane] && core_cycle - request_cycle[antenna][lane] > 256
                     && !request_reported[antenna][lane]) begin
            failure($sformatf("request lane %0d %s", lane, name), "a grant within 256 cycles",
                    $sformatf("word %0d waiting", request_word[antenna][lane]));
            request_reported[antenna][lane] = 1'b1;
        end
    endfunction

    function automatic int reads_in_flight();
        int total = 0;
        for (int antenna = 0; antenna < 2; antenna++) begin
            for (int lane = 0; lane < NUM_LANES; lane++) begin
                total += pending_count[antenna][lane] + int'(request_waiting[antenna][lane]);
            end
        end
        return total;
    endfunction

    // dump buffer shadow
    logic [31:0] dump_shadow [2][256];
    int          dump_writes [2][256];
    realtime     dump_write_time [2][256];
    bit          host_owns [2];

    // hand-off watch, from the core's toggle to the host's read and from the release back to the core
    logic [1:0]  handoff_seen = 2'b00;
    bit          handoff_pending [2];
    bit          handoff_reported [2];
    realtime     handoff_time [2];
    bit          release_pending [2];
    int          release_cycles [2];
    int          handoffs = 0;
    int          releases = 0;
    int          stops_in_dump = 0;

    always @(posedge clk_core) begin
        core_cycle++;
        for (int lane = 0; lane < NUM_LANES; lane++) begin
            reader_edge(SMP_A, lane, u_dut.req_valid_a[lane], u_dut.req_word_a[lane], u_dut.grant_a[lane],
                        u_dut.word_valid_a[lane], u_dut.word_data_a[lane], fetch_restart_a[lane], fetch_restart_word_a[lane]);
            reader_edge(SMP_B, lane, u_dut.req_valid_b[lane], u_dut.req_word_b[lane], u_dut.grant_b[lane],
                        u_dut.word_valid_b[lane], u_dut.word_data_b[lane], fetch_restart_b[lane], fetch_restart_word_b[lane]);
        end
        for (int buffer = 0; buffer < 2; buffer++) begin
            if (u_dut.dump_wr_en[buffer]) begin
                if (host_owns[buffer]) begin
                    failure($sformatf("dump write buffer %0d", buffer), "no write to a buffer the host holds",
                            $sformatf("word %0d written", u_dut.dump_wr_addr));
                end
                dump_shadow[buffer][u_dut.dump_wr_addr] = u_dut.dump_wr_data;
                dump_writes[buffer][u_dut.dump_wr_addr]++;
                dump_write_time[buffer][u_dut.dump_wr_addr] = $realtime;
            end

            // hand-off to the host
            if (u_dut.handoff_toggle[buffer] != handoff_seen[buffer]) begin
                if (handoff_pending[buffer]) begin
                    failure("dump hand-off", $sformatf("buffer %0d read before its next hand-off", buffer),
                            "a second hand-off");
                end
                handoff_pending[buffer] = 1'b1;
                handoff_reported[buffer] = 1'b0;
                handoff_time[buffer] = $realtime;
                handoffs++;
            end

            // release back to the core
            if (release_pending[buffer]) begin
                if (u_dut.u_dump.core_owns[buffer]) begin
                    release_pending[buffer] = 1'b0;
                end else begin
                    release_cycles[buffer]++;
                    if (release_cycles[buffer] == RELEASE_LIMIT) begin
                        failure("dump release", $sformatf("buffer %0d back with the core within %0d cycles", buffer,
                                                          RELEASE_LIMIT), "still with the host");
                    end
                end
            end
        end
        handoff_seen = u_dut.handoff_toggle;

        // The dump writer must be idle while the stop is acknowledged.
        if (core_stop_ack && (u_dut.u_dump.request || u_dut.u_dump.capture || u_dut.dump_wr_en != 2'b00)) begin
            failure("dump at acknowledge", "no dump word in flight",
                    $sformatf("request %0d, capture %0d, write %02b", u_dut.u_dump.request, u_dut.u_dump.capture,
                              u_dut.dump_wr_en));
        end
    end

    // AHB-Lite master, single transfers
    bit          ahb_busy = 1'b0;
    bit          bus_request = 1'b0;
    bit          bus_write;
    logic [12:0] bus_address;
    logic [31:0] bus_wdata;
    logic [31:0] bus_rdata;
    bit          bus_error;

    // One process drives the bus. Drive on the falling edge and sample 1 ns later, which gives
    // the value at the next rising edge.
    initial begin
        bit wait_state_seen;
        forever begin
            wait (bus_request);

            // address phase
            @(negedge hclk);
            hsel = 1'b1;
            haddr = bus_address;
            htrans = 2'b10;
            hwrite = bus_write;
            hsize = 3'd2;
            #1;
            while (!hreadyout) begin
                @(negedge hclk);
                #1;
            end

            // data phase
            @(negedge hclk);
            hsel = 1'b0;
            htrans = 2'b00;
            hwrite = 1'b0;
            hwdata = bus_wdata;
            wait_state_seen = 1'b0;
            #1;
            while (!hreadyout) begin
                wait_state_seen = wait_state_seen || hresp;
                @(negedge hclk);
                #1;
            end
            bus_rdata = hrdata;
            bus_error = hresp;
            if (bus_error && !wait_state_seen) begin
                failure("AHB error response", "two cycles", "one cycle");
            end
            bus_request = 1'b0;
        end
    end

    task automatic ahb_access(input bit write, input logic [12:0] address, input logic [31:0] wdata,
                              output logic [31:0] rdata, output bit error);
        while (ahb_busy) begin
            @(negedge hclk);
        end
        ahb_busy = 1'b1;
        bus_write = write;
        bus_address = address;
        bus_wdata = wdata;
        bus_request = 1'b1;
        wait (!bus_request);
        rdata = bus_rdata;
        error = bus_error;
        ahb_busy = 1'b0;
    endtask

    task automatic ahb_write(input logic [12:0] address, input logic [31:0] data, input string what);
        logic [31:0] unused;
        bit error;
        ahb_access(1'b1, address, data, unused, error);
        if (error) begin
            failure($sformatf("AHB write %s", what), "OKAY", $sformatf("ERROR at %03h", address));
        end
    endtask

    task automatic ahb_read(input logic [12:0] address, output logic [31:0] data, input string what);
        bit error;
        ahb_access(1'b0, address, 32'h0, data, error);
        if (error) begin
            failure($sformatf("AHB read %s", what), "OKAY", $sformatf("ERROR at %03h", address));
        end
    endtask

    // Space the epoch ticks 66 to 73.5 us apart, a little over one integration, at any core
    // period. They stay at least 8,800 core cycles apart, above the 8,192 that the core ignores.
    int     ticks_issued = 0;
    bit     ticks_on = 1'b0;

    initial begin
        int tick_shortest;
        int tick_longest;
        wait (ticks_on);
        tick_shortest = (66_000_000 + core_period_ps - 1) / core_period_ps;
        tick_longest = 73_500_000 / core_period_ps;
        if (tick_shortest < 8800) begin
            tick_shortest = 8800;
            tick_longest = 9800;
        end
        $display("epoch ticks %0d to %0d core cycles apart", tick_shortest, tick_longest);
        forever begin
            repeat (random_range(tick_shortest, tick_longest)) @(posedge clk_core);
            @(negedge clk_core);
            core_epoch = 1'b1;
            ticks_issued++;
            repeat (2) @(negedge clk_core);
            core_epoch = 1'b0;
        end
    end

    // lane models, one generation per restart
    logic [31:0] model_delay [NUM_LANES][MAX_MODELS];
    logic [31:0] model_delay_rate [NUM_LANES][MAX_MODELS];
    logic [31:0] model_phase [NUM_LANES][MAX_MODELS];
    logic [31:0] model_phase_rate [NUM_LANES][MAX_MODELS];
    int          generation = 0;

    // The phase rate carries the generation and the lane in its top bits, so that each data
    // record names the model that it ran.
    task automatic arm_lanes(int model);
        for (int lane = 0; lane < NUM_LANES; lane++) begin
            logic [12:0] base = LANE_BASE + 13'(32 * lane);
            model_delay[lane][model] = 32'(random_range(-100, 100)) << 19 | 32'(random32() & 32'h7ffff);
            model_delay_rate[lane][model] = 32'(random_range(-(1 << 22), 1 << 22));
            model_phase[lane][model] = random32();
            model_phase_rate[lane][model] = {10'(model), 2'(lane), 20'(random32())};
            ahb_write(base + 13'h00, model_delay[lane][model], "model");
            ahb_write(base + 13'h04, model_delay_rate[lane][model], "model");
            ahb_write(base + 13'h08, model_phase[lane][model], "model");
            ahb_write(base + 13'h0C, model_phase_rate[lane][model], "model");
            ahb_write(base + 13'h10, 32'h1, "arm");
        end
    endtask

    task automatic wait_armed_clear();
        logic [31:0] status;
        realtime deadline = $realtime + 20000.0;
        do begin
            ahb_read(REG_STATUS, status, "status");
            if (status[12:8] != 5'b0 && $realtime > deadline) begin
                failure("arm copy", "ARMED clear within 20 us", $sformatf("ARMED %05b", status[12:8]));
                return;
            end
        end while (status[12:8] != 5'b0);
    endtask

    task automatic wait_next_tick();
        int issued = ticks_issued;
        wait (ticks_issued > issued);
    endtask

    // host side of the dump hand-off
    typedef struct {
        int                               integration;
        int                               lane;
        logic [RECORD_WORDS-1:0][31:0]    words;
        realtime                          write_time;
    } record_t;

    record_t records [$];
    int      integrations_read = 0;
    int      sequence_unwrapped = -1;
    int      drop_count = 0;
    int      short_count = 0;
    int      records_status_only = 0;
    int      records_with_data = 0;
    bit      host_on = 1'b0;
    bit      host_idle = 1'b1;

    // port view of hand-offs, releases and drops, in clk_core edges counted by the bench
    int      integration_buffer [int];
    int      integration_handoff_floor [int];
    int      integration_release_cycle [int];
    int      handoff_floor [2];
    int      irq_low_floor = 0;
    int      drop_read_count [$];
    int      drop_read_floor [$];
    int      drops_expected = 0;
    int      drops_unexpected = 0;
    bit      drops_checked = 1'b0;

    // An event in the core reaches the hclk registers and irq within CROSSING_LIMIT hclk
    // cycles. An event not yet seen there therefore lies at or after the core edge returned here.
    function automatic int crossing_floor();
        return core_cycle - (CROSSING_LIMIT * HCLK_PERIOD_PS + core_period_ps - 1) / core_period_ps - 1;
    endfunction

    // With only READY enabled, irq low means that no hand-off is waiting.
    always @(negedge hclk) begin
        if (!irq) begin
            irq_low_floor = crossing_floor();
        end
    end

    task automatic read_drop_count();
        logic [31:0] data;
        ahb_read(REG_DROP_COUNT, data, "drop count");
        drop_count = int'(data[15:0]);
        drop_read_count.push_back(drop_count);
        drop_read_floor.push_back(crossing_floor());
    endtask

    task automatic read_buffer(int buffer);
        logic [31:0] words [NUM_LANES * RECORD_WORDS];
        logic [31:0] data;
        logic [15:0] sequence_number;
        int          jump;
        int          release_cycle;

        host_owns[buffer] = 1'b1;
        if (!handoff_pending[buffer]) begin
            failure("dump hand-off", $sformatf("a hand-off of buffer %0d before READY", buffer), "READY without one");
        end
        handoff_pending[buffer] = 1'b0;
        ahb_write(REG_IRQ_STATUS, 32'(1) << (2 + buffer), "ready clear");

        // words against what the core wrote since the last release
        for (int address = 0; address < NUM_LANES * RECORD_WORDS; address++) begin
            ahb_read(BUFFER_BASE + 13'(buffer * 'h400 + 4 * address), words[address], "buffer");
            words_checked[DUMP]++;
            if (dump_writes[buffer][address] == 0) begin
                words_lost[DUMP]++;
                failure($sformatf("dump word buffer %0d", buffer), "written once since the release",
                        $sformatf("word %0d not written", address));
            end else if (dump_writes[buffer][address] > 1) begin
                words_duplicated[DUMP]++;
                failure($sformatf("dump word buffer %0d", buffer), "written once since the release",
                        $sformatf("word %0d written %0d times", address, dump_writes[buffer][address]));
            end else if (words[address] != dump_shadow[buffer][address]) begin
                words_corrupted[DUMP]++;
                failure($sformatf("dump word buffer %0d", buffer), $sformatf("%08h", dump_shadow[buffer][address]),
                        $sformatf("%08h at word %0d", words[address], address));
            end
        end
        read_drop_count();
        ahb_read(REG_SHORT_COUNT, data, "short count");
        short_count = int'(data[15:0]);

        // release, clearing the shadow first because the core may write at once
        for (int address = 0; address < 256; address++) begin
            dump_writes[buffer][address] = 0;
        end
        host_owns[buffer] = 1'b0;
        ahb_write(REG_RELEASE, 32'(1) << buffer, "release");
        release_cycle = core_cycle;
        release_pending[buffer] = 1'b1;
        release_cycles[buffer] = 0;
        releases++;

        // sequence number of the integration
        sequence_number = words[0][15:0];
        jump = 1;
        if (sequence_unwrapped < 0) begin
            sequence_unwrapped = int'(sequence_number);
        end else begin
            jump = (int'(sequence_number) - sequence_unwrapped) & 16'hffff;
            if (jump == 0 || jump >= 32768) begin
                failure("record sequence", $sformatf("after %0d", sequence_unwrapped & 16'hffff),
                        $sformatf("%0d", sequence_number));
            end else begin
                sequence_unwrapped += jump;
            end
        end
        if (jump != 0 && jump < 32768) begin
            integration_buffer[sequence_unwrapped] = buffer;
            integration_handoff_floor[sequence_unwrapped] = handoff_floor[buffer];
            integration_release_cycle[sequence_unwrapped] = release_cycle;
        end
        if (sequence_unwrapped > integrations_read + drop_count + short_count) begin
            failure("record sequence", $sformatf("at most %0d with %0d read, %0d dropped, %0d short",
                                                 integrations_read + drop_count + short_count, integrations_read,
                                                 drop_count, short_count),
                    $sformatf("%0d", sequence_unwrapped));
        end

        // headers and lag words
        for (int lane = 0; lane < NUM_LANES; lane++) begin
            record_t record;
            logic [11:0] flags;
            record.integration = integrations_read;
            record.lane = lane;
            record.write_time = dump_write_time[buffer][lane * RECORD_WORDS];
            for (int index = 0; index < RECORD_WORDS; index++) begin
                record.words[index] = words[lane * RECORD_WORDS + index];
            end
            flags = record.words[0][27:16];
            if (record.words[0][31:28] != 4'(lane)) begin
                failure("record lane", $sformatf("%0d", lane), $sformatf("%0d", record.words[0][31:28]));
            end
            if (record.words[0][15:0] != sequence_number) begin
                failure("record sequence", $sformatf("%0d in every record", sequence_number),
                        $sformatf("%0d in lane %0d", record.words[0][15:0], lane));
            end
            if (flags[11:10] != 2'b00) begin
                failure("record flags", "no undefined flag", $sformatf("%03h in lane %0d", flags, lane));
            end
            if (flags[FLAG_OVERRUN]) begin
                failure("record overrun", "no overrun under this load", $sformatf("OVERRUN in lane %0d", lane));
            end
            if (flags[FLAG_DISABLED]) begin
                failure("record disabled", "every lane enabled", $sformatf("DISABLED in lane %0d", lane));
            end
            if (flags[FLAG_DATA]) begin
                records_with_data++;
                if (flags & 12'h30e) begin
                    failure("record flags", "no event or idle flag with DATA", $sformatf("%03h in lane %0d", flags, lane));
                end
                if (flags[FLAG_TICK] ? (record.words[1] < SHORT_STEPS || record.words[1] >= INTEG_LEN)
                                     : record.words[1] != INTEG_LEN) begin
                    failure("record steps", flags[FLAG_TICK] ? "1024 to 4095 with TICK" : "4096",
                            $sformatf("%0d in lane %0d", record.words[1], lane));
                end
                for (int index = 6; index < RECORD_WORDS; index++) begin
                    if (record.words[index][31:23] != {9{record.words[index][23]}}) begin
                        failure("record lag word", "sign-extended from 24 bits",
                                $sformatf("%08h in lane %0d word %0d", record.words[index], lane, index));
                    end
                end
            end else begin
                records_status_only++;
                for (int index = 1; index < RECORD_WORDS; index++) begin
                    if (record.words[index] != 32'h0) begin
                        failure("status-only record", "words 1 to 21 zero",
                                $sformatf("%08h in lane %0d word %0d", record.words[index], lane, index));
                    end
                end
            end
            records.push_back(record);
        end
        integrations_read++;
    endtask

    initial begin
        logic [31:0] irq_status;
        logic [31:0] first_word [2];
        int          floor_seen;
        wait (host_on);
        forever begin
            host_idle = 1'b1;
            @(negedge hclk);
            if (irq && host_on) begin
                host_idle = 1'b0;
                floor_seen = irq_low_floor;
                ahb_read(REG_IRQ_STATUS, irq_status, "irq status");
                for (int buffer = 0; buffer < 2; buffer++) begin
                    if (irq_status[2 + buffer]) begin
                        handoff_floor[buffer] = floor_seen;
                    end
                end
                if (irq_status[3:2] == 2'b11) begin
                    // both ready: the older integration first
                    host_owns[0] = 1'b1;
                    host_owns[1] = 1'b1;
                    ahb_read(BUFFER_BASE, first_word[0], "buffer");
                    ahb_read(BUFFER_BASE + 13'h400, first_word[1], "buffer");
                    if (((first_word[1][15:0] - first_word[0][15:0]) & 16'hffff) < 16'h8000) begin
                        read_buffer(0);
                        read_buffer(1);
                    end else begin
                        read_buffer(1);
                        read_buffer(0);
                    end
                end else if (irq_status[2]) begin
                    read_buffer(0);
                end else if (irq_status[3]) begin
                    read_buffer(1);
                end
            end
        end
    end

    // hand-offs that the host has not read in time
    initial begin
        forever begin
            @(negedge hclk);
            for (int buffer = 0; buffer < 2; buffer++) begin
                if (host_on && handoff_pending[buffer] && !handoff_reported[buffer]
                    && $realtime - handoff_time[buffer] > HANDOFF_LIMIT) begin
                    failure("dump hand-off", $sformatf("READY and a read of buffer %0d within %0.0f us", buffer,
                                                       HANDOFF_LIMIT / 1000.0),
                            $sformatf("none since the hand-off at %0.3f us", handoff_time[buffer] / 1000.0));
                    handoff_reported[buffer] = 1'b1;
                end
            end
        end
    end

    // event list: the generation armed after event k is k + 1
    int      event_clock [$];
    realtime event_stop [$];
    realtime event_time [$];

    task automatic stop_sample_clock(int antenna);
        logic [31:0] status;
        logic [31:0] irq_status;
        int          stopped_ps = random_range(200_000, 5_000_000);
        realtime     deadline;

        restarting[antenna] = 1'b1;
        clock_run[antenna] = 1'b0;
        event_stop.push_back($realtime);
        delay_ps(stopped_ps);
        resume_edges[antenna] = 0;
        resume_pending[antenna] = 1'b1;
        clock_run[antenna] = 1'b1;
        event_clock.push_back(antenna);
        event_time.push_back($realtime);

        // first write after the restart
        deadline = $realtime + 20000.0;
        while (resume_pending[antenna] && $realtime < deadline) begin
            #(100.0);
        end
        if (resume_pending[antenna]) begin
            failure($sformatf("resume %s", clock_name[antenna]), "a ring write after the restart", "none within 20 us");
            resume_pending[antenna] = 1'b0;
            restarting[antenna] = 1'b0;
        end

        // loss flagged, then cleared
        deadline = $realtime + 10000.0;
        do begin
            ahb_read(REG_STATUS, status, "status");
        end while (status[antenna] && $realtime < deadline);
        if (status[antenna]) begin
            failure($sformatf("loss clear %s", clock_name[antenna]), "LOST clear after the restart", "still set after 10 us");
        end
        ahb_read(REG_IRQ_STATUS, irq_status, "irq status");
        if (!irq_status[antenna]) begin
            failure($sformatf("loss flag %s", clock_name[antenna]), "LOSS set by the stop", $sformatf("IRQ_STATUS %02h", irq_status[4:0]));
        end
        ahb_write(REG_IRQ_STATUS, 32'(1) << antenna, "loss clear");
        restarts_done[antenna]++;
        $display("restart %3d  %0.3f us  %s stopped %0.3f us, resumed in %0d cycles",
                 event_clock.size(), $realtime / 1000.0, clock_name[antenna], stopped_ps / 1.0e6, resume_edges[antenna]);
        #(2000.0);
    endtask

    // Request a clock stop and check the acknowledge.
    task automatic request_stop();
        int cycles = 0;

        core_stop_req = 1'b1;
        while (!core_stop_ack && cycles < 200) begin
            @(negedge clk_core);
            cycles++;
        end
        if (!core_stop_ack) begin
            failure("stop acknowledge", $sformatf("within %0d cycles", ACK_LIMIT), "none after 200 cycles");
        end else if (cycles > ACK_LIMIT) begin
            failure("stop acknowledge", $sformatf("within %0d cycles", ACK_LIMIT), $sformatf("%0d cycles", cycles));
        end
        if (reads_in_flight() != 0) begin
            failure("reads at acknowledge", "every read landed", $sformatf("%0d in flight", reads_in_flight()));
        end
    endtask

    // Stop the clock at a random phase, restart it, then drop the request.
    task automatic pause_core_clock(int stopped_ps, output realtime stop_time);
        repeat (random_range(0, 6)) @(negedge clk_core);
        delay_ps(random_range(0, core_period_ps - 1));
        clock_run[CORE] = 1'b0;
        stop_time = $realtime;
        delay_ps(stopped_ps);
        clock_run[CORE] = 1'b1;
        repeat (random_range(4, 20)) @(negedge clk_core);
        core_stop_req = 1'b0;
    endtask

    // The core counts as running once the acknowledge has fallen and its views of both word
    // counts move again.
    task automatic wait_core_running(output int cycles);
        logic [15:0] view_a = u_dut.words_a;
        logic [15:0] view_b = u_dut.words_b;
        bit          ack_fell = 1'b0;
        bit          moved_a = 1'b0;
        bit          moved_b = 1'b0;

        cycles = 0;
        while (!(ack_fell && moved_a && moved_b) && cycles < 500) begin
            @(negedge clk_core);
            cycles++;
            ack_fell = ack_fell || !core_stop_ack;
            moved_a = moved_a || u_dut.words_a != view_a;
            moved_b = moved_b || u_dut.words_b != view_b;
        end
        if (!(ack_fell && moved_a && moved_b)) begin
            failure("resume clk_core", "acknowledge low and word counts moving",
                    $sformatf("ack %0d, counts moving %0d %0d after 500 cycles", core_stop_ack, moved_a, moved_b));
        end else if (cycles > RESUME_LIMIT) begin
            failure("resume clk_core", $sformatf("within %0d cycles", RESUME_LIMIT), $sformatf("%0d cycles", cycles));
        end
        if (cycles > longest_resume[CORE]) begin
            longest_resume[CORE] = cycles;
        end
    endtask

    task automatic stop_core_clock(bit stop_again);
        int      cycles;
        int      stopped_ps = random_range(200_000, 5_000_000);
        realtime stop_time;
        string   again = "";

        // stop, restart and resume
        @(negedge clk_core);
        restarting[CORE] = 1'b1;
        request_stop();
        pause_core_clock(stopped_ps, stop_time);
        event_stop.push_back(stop_time);
        event_clock.push_back(CORE);
        event_time.push_back($realtime);
        wait_core_running(cycles);

        // Stop again while the dump writes the lanes' STOP records. The lanes are idle then, so the
        // dump writer alone holds off the acknowledge. While the lanes step, their reads hold it off
        // for longer and would hide a dump word in flight.
        if (stop_again) begin
            int wait_cycles = 0;
            int resume_cycles;
            while (!(u_dut.u_dump.request && &u_dut.lane_quiet) && wait_cycles < 2000) begin
                @(negedge clk_core);
                wait_cycles++;
            end
            repeat (random_range(0, 80)) @(negedge clk_core);
            if (u_dut.u_dump.request && &u_dut.lane_quiet) begin
                stops_in_dump++;
                again = ", stopped again in a record";
            end else begin
                again = ", stopped again between records";
            end
            request_stop();
            pause_core_clock(random_range(200_000, 1_000_000), stop_time);
            wait_core_running(resume_cycles);
        end
        restarting[CORE] = 1'b0;
        restarts_done[CORE]++;
        $display("restart %3d  %0.3f us  clk_core stopped %0.3f us, resumed in %0d cycles%s",
                 event_clock.size(), $realtime / 1000.0, stopped_ps / 1.0e6, cycles, again);
        #(1000.0);
    endtask

    // Walk each lane's records in order. A model runs in data records until the next event,
    // whose flag must be on the first record after them. The lane then stays idle until the
    // data of the model armed after that event.
    function automatic void check_lane_records(int lane);
        int model = -1;
        bit in_gap = 1'b0;

        foreach (records[index]) begin
            logic [11:0] flags;
            int          found;
            if (records[index].lane != lane) begin
                continue;
            end
            flags = records[index].words[0][27:16];
            if (flags[FLAG_DATA]) begin
                found = int'(records[index].words[5][31:22]);
                if (records[index].words[5][21:20] != 2'(lane) || found > generation
                    || records[index].words[5] != model_phase_rate[lane][found]
                    || records[index].words[3] != model_delay_rate[lane][found]) begin
                    failure("record model", $sformatf("a model armed on lane %0d", lane),
                            $sformatf("rates %08h %08h in integration %0d", records[index].words[3],
                                      records[index].words[5], records[index].integration));
                    continue;
                end
                if (found < model) begin
                    failure("record model", $sformatf("model %0d or later on lane %0d", model, lane),
                            $sformatf("model %0d in integration %0d", found, records[index].integration));
                end else if (found == model) begin
                    if (in_gap) begin
                        failure("data after event", $sformatf("lane %0d idle until model %0d", lane, model + 1),
                                $sformatf("model %0d data in integration %0d", found, records[index].integration));
                    end
                    if (flags[FLAG_SWITCH]) begin
                        failure("record switch", $sformatf("no SWITCH after the first record of model %0d", found),
                                $sformatf("SWITCH in integration %0d lane %0d", records[index].integration, lane));
                    end
                end else begin
                    if (model >= 0 && !in_gap) begin
                        failure("event flag", $sformatf("a %s record on lane %0d before model %0d",
                                                        event_clock[model] == CORE ? "STOP" : "CLOCK", lane, found),
                                $sformatf("data in integration %0d", records[index].integration));
                    end
                    for (int skipped = model + 1; skipped < found; skipped++) begin
                        failure("model never ran", $sformatf("data of model %0d on lane %0d", skipped, lane), "none");
                    end
                    if (!flags[FLAG_SWITCH] || records[index].words[2] != model_delay[lane][found]
                        || records[index].words[4] != model_phase[lane][found]) begin
                        failure("record switch", $sformatf("SWITCH, delay %08h, phase %08h", model_delay[lane][found],
                                                           model_phase[lane][found]),
                                $sformatf("flags %03h, delay %08h, phase %08h in integration %0d lane %0d", flags,
                                          records[index].words[2], records[index].words[4],
                                          records[index].integration, lane));
                    end
                    model = found;
                    in_gap = 1'b0;
                end
            end else if (model >= 0 && !in_gap) begin
                in_gap = 1'b1;
                if (model >= event_clock.size()) begin
                    failure("event flag", $sformatf("data of model %0d on lane %0d", model, lane),
                            $sformatf("status %03h in integration %0d with no event", flags, records[index].integration));
                end else if (records[index].write_time < (event_clock[model] == CORE ? event_time[model] : event_stop[model])) begin
                    // A sample clock loss ends the lanes as soon as the capture is held, a clock stop once the core runs again
                    failure("event record timing", $sformatf("lane %0d ended before the %s event at %0.3f us",
                                                             lane, clock_name[event_clock[model]], event_time[model] / 1000.0),
                            $sformatf("status %03h written at %0.3f us, %0.3f us after the stop", flags,
                                      records[index].write_time / 1000.0,
                                      (records[index].write_time - event_stop[model]) / 1000.0));
                end else if (!flags[event_clock[model] == CORE ? FLAG_STOP : FLAG_CLOCK]) begin
                    failure("event flag", $sformatf("%s on lane %0d after %s restart %0d",
                                                    event_clock[model] == CORE ? "STOP" : "CLOCK", lane,
                                                    clock_name[event_clock[model]], model + 1),
                            $sformatf("flags %03h in integration %0d", flags, records[index].integration));
                end
            end
        end
        for (int skipped = model + 1; skipped <= generation; skipped++) begin
            failure("model never ran", $sformatf("data of model %0d on lane %0d", skipped, lane), "none");
        end
    endfunction

    // Judge each drop by the integrations that the two buffers held before it. The drop is
    // expected only if the core cannot have had either buffer back when it opened the dropped
    // integration, which happens after the hand-off of the one before it and after the last
    // DROP_COUNT read that did not count it yet. Sequence numbers are unwrapped.
    function automatic void check_drops();
        int dropped [$];
        int last_written = -1;

        if (drops_checked) begin
            return;
        end
        drops_checked = 1'b1;

        // missing sequence numbers, then drops after the last integration read
        foreach (integration_buffer[number]) begin
            last_written = number;
        end
        for (int number = 0; number <= last_written; number++) begin
            if (!integration_buffer.exists(number)) begin
                dropped.push_back(number);
            end
        end
        if (dropped.size() > drop_count) begin
            failure("drop accounting", $sformatf("%0d missing sequence numbers, as DROP_COUNT", drop_count),
                    $sformatf("%0d", dropped.size()));
        end
        for (int number = last_written + 1; dropped.size() < drop_count; number++) begin
            dropped.push_back(number);
        end

        foreach (dropped[rank]) begin
            int    number = dropped[rank];
            int    held [2] = '{-1, -1};
            int    previous = -1;
            int    open_floor = 0;
            bit    buffer_free = 1'b0;
            string buffers = "";

            // latest integration in each buffer before the drop
            for (int earlier = number - 1; earlier >= 0 && (held[0] < 0 || held[1] < 0); earlier--) begin
                if (integration_buffer.exists(earlier)) begin
                    if (previous < 0) begin
                        previous = earlier;
                    end
                    if (held[integration_buffer[earlier]] < 0) begin
                        held[integration_buffer[earlier]] = earlier;
                    end
                end
            end

            // earliest core edge of the open
            if (previous >= 0) begin
                open_floor = integration_handoff_floor[previous] + 1;
            end
            foreach (drop_read_count[read]) begin
                if (drop_read_count[read] <= rank && drop_read_floor[read] > open_floor) begin
                    open_floor = drop_read_floor[read];
                end
            end

            // A released buffer is back with the core RELEASE_LIMIT core cycles after the write.
            for (int buffer = 0; buffer < 2; buffer++) begin
                if (held[buffer] < 0) begin
                    buffer_free = 1'b1;
                    buffers = {buffers, $sformatf(", buffer %0d with the core since reset", buffer)};
                end else begin
                    int back = integration_release_cycle[held[buffer]] + RELEASE_LIMIT;
                    buffer_free |= open_floor >= back;
                    buffers = {buffers, $sformatf(", buffer %0d held integration %0d until core cycle %0d at the latest",
                                                  buffer, held[buffer], back)};
                end
            end
            if (buffer_free) begin
                drops_unexpected++;
                failure("dropped integrations", "both buffers held by the host at the open",
                        $sformatf("integration %0d opened at core cycle %0d or later%s", number, open_floor, buffers));
            end else begin
                drops_expected++;
                $display("drop of integration %0d expected: opened at core cycle %0d or later%s", number, open_floor,
                         buffers);
            end
        end
    endfunction

    // results
    function automatic string pad(string text, int width);
        string spaces = "";
        for (int count = text.len(); count < (width < 0 ? -width : width); count++) begin
            spaces = {spaces, " "};
        end
        return width < 0 ? {text, spaces} : {spaces, text};
    endfunction

    task automatic report();
        int clocks_short = 0;
        $display("");
        $display("clock          restarts  longest resume  words checked      lost  duplicated  corrupted");
        for (int row = 0; row < 4; row++) begin
            $display("%s%s%s%s%s%s%s", pad(clock_name[row], -13),
                     pad(row < 3 ? $sformatf("%0d", restarts_done[row]) : "-", 10),
                     pad(row < 3 ? $sformatf("%0d cycles", longest_resume[row]) : "-", 16),
                     pad($sformatf("%0d", words_checked[row]), 15), pad($sformatf("%0d", words_lost[row]), 10),
                     pad($sformatf("%0d", words_duplicated[row]), 12), pad($sformatf("%0d", words_corrupted[row]), 11));
        end
        $display("");
        $display("dump: %0d integrations read, %0d data and %0d status-only records, %0d dropped, %0d short",
                 integrations_read, records_with_data, records_status_only, drop_count, short_count);
        $display("dump hand-offs %0d, releases %0d, clock stops in a record with every lane quiet %0d",
                 handoffs, releases, stops_in_dump);
        check_drops();
        $display("dropped integrations: %0d counted, %0d expected with both buffers held by the host, %0d unexpected",
                 drop_count, drops_expected, drops_unexpected);
        if (stops_in_dump == 0) begin
            failure("stop in dump", "a clock stop in a record with every lane quiet", "none");
        end
        $display("capture starts checked: A %0d, B %0d", capture_starts[0], capture_starts[1]);
        $display("lane requests checked in order: %0d", requests_ordered);
        foreach (failures_by_check[check]) begin
            $display("failed check %s %0d", pad(check, -40), failures_by_check[check]);
        end
        for (int row = 0; row < 3; row++) begin
            if (restarts_done[row] < restarts_per_clock) begin
                clocks_short++;
            end
        end
        if (failure_count == 0 && clocks_short == 0 && integrations_read > 0 && requests_ordered > 0) begin
            $display("RESTART PASS");
        end else begin
            $display("%0d failures", failure_count);
            $display("RESTART FAIL");
        end
    endtask

    // stop a hung run
    initial begin
        #(60_000_000.0);
        failure("watchdog", "the run to finish within 60 ms", "still running");
        report();
        $finish;
    end

    // sequence of restarts
    initial begin
        int seed = 1;
        int order [$];
        logic [31:0] data;
        realtime deadline;

        if ($value$plusargs("seed=%d", seed)) begin
            random_state = 32'h2545_f491 ^ (32'(seed) * 32'h9e37_79b9);
        end
        void'($value$plusargs("restarts=%d", restarts_per_clock));
        if (restarts_per_clock < 1 || 3 * restarts_per_clock >= MAX_MODELS) begin
            failure("restart count", $sformatf("1 to %0d restarts of each clock", (MAX_MODELS - 1) / 3),
                    $sformatf("%0d", restarts_per_clock));
            report();
            $finish;
        end

        void'($value$plusargs("period_ns=%f", core_period));
        core_period_ps = int'(core_period * 1000.0);
        $display("restart simulation, seed %0d, %0d restarts of each clock, clk_core period %0.3f ns",
                 seed, restarts_per_clock, core_period_ps / 1000.0);

        // Refuse a core period at which the lanes cannot keep up with 64 Msample/s on each antenna.
        if (core_period_ps < 1000 || core_period_ps >= 7813) begin
            failure("core period", "+period_ns from 1 to 7.812 ns", $sformatf("%0.3f ns", core_period));
            report();
            $finish;
        end

        // power-on reset
        #1;
        por_n = 1'b0;
        #(200.0);
        por_n = 1'b1;
        por_done = 1'b1;
        ticks_on = 1'b1;

        // wait until the AHB slave has left its reset
        repeat (3) @(posedge hclk);

        // configure and start the lanes
        deadline = $realtime + 10000.0;
        do begin
            ahb_read(REG_STATUS, data, "status");
        end while (!data[2] && $realtime < deadline);
        if (!data[2]) begin
            failure("core ready", "CORE_READY within 10 us", "0");
        end
        ahb_read(REG_ID, data, "id");
        if (data != 32'h5443_4f52) begin
            failure("ID", "54434f52", $sformatf("%08h", data));
        end
        ahb_write(REG_INTEG_LEN, INTEG_LEN, "integration length");
        ahb_write(REG_IRQ_ENABLE, 32'h0c, "irq enable");
        ahb_write(REG_CTRL, (1 << NUM_LANES) - 1, "lane enable");
        host_on = 1'b1;
        arm_lanes(0);
        wait_armed_clear();
        wait_next_tick();
        $display("lanes armed, first tick at %0.3f us", $realtime / 1000.0);

        // shuffled restarts, each under load
        for (int clock = 0; clock < 3; clock++) begin
            for (int count = 0; count < restarts_per_clock; count++) begin
                order.push_back(clock);
            end
        end
        for (int index = order.size() - 1; index > 0; index--) begin
            int other;
            int kept;
            other = random_range(0, index);
            kept = order[index];
            order[index] = order[other];
            order[other] = kept;
        end

        foreach (order[index]) begin
            delay_ps(random_range(45_000_000, 110_000_000));
            if (order[index] == CORE) begin
                stop_core_clock(restarts_done[CORE] % 2 == 0);
            end else begin
                stop_sample_clock(order[index]);
            end
            generation++;
            arm_lanes(generation);
            wait_armed_clear();
            wait_next_tick();
        end

        // let the last models run into the dump, then drain the host
        #(80_000.0);
        host_on = 1'b0;
        wait (host_idle);

        // Read the counts again, because an integration dropped after the last read shows only here.
        read_drop_count();
        ahb_read(REG_SHORT_COUNT, data, "short count");
        short_count = int'(data[15:0]);
        for (int buffer = 0; buffer < 2; buffer++) begin
            if (handoff_pending[buffer] && !handoff_reported[buffer]
                && $realtime - handoff_time[buffer] > HANDOFF_LIMIT) begin
                failure("dump hand-off", $sformatf("READY and a read of buffer %0d within %0.0f us", buffer,
                                                   HANDOFF_LIMIT / 1000.0),
                        $sformatf("none since the hand-off at %0.3f us", handoff_time[buffer] / 1000.0));
            end
        end
        for (int lane = 0; lane < NUM_LANES; lane++) begin
            check_lane_records(lane);
        end
        report();
        $finish;
    end

endmodule
