// Bank arbiter unit testbench

`timescale 1ns/1ps

module arbiter_bench #(
    parameter int LANES = 3
) (
    input  logic clk,
    output bit   done,
    output int   errors
);

    localparam int BANKS = 4;
    localparam int ROUNDS = 6;

    typedef enum int {
        TRAFFIC_IDLE,
        TRAFFIC_ONE_BANK,
        TRAFFIC_RANDOM
    } traffic_t;

    function automatic logic [31:0] bank_word(int bank, logic [7:0] row);
        return {row ^ 8'h3C, 6'(0), 2'(bank), ~row, row};
    endfunction

    int cycle = 0;

    function automatic string name();
        return $sformatf("arbiter %0d lanes", LANES);
    endfunction

    task automatic fail(string message);
        errors++;
        if (errors <= 20) begin
            $display("%s: FAIL %s (cycle %0d)", name(), message, cycle);
        end
    endtask

    // arbiter and its four banks
    logic                    rst_n = 1'b0;
    logic [LANES-1:0]        req_valid = '0;
    logic [LANES-1:0][15:0]  req_word = '0;
    logic [LANES-1:0]        grant;
    logic [3:0]              bank_en;
    logic [3:0][7:0]         bank_row;
    logic [3:0][31:0]        bank_rdata;
    logic [3:0]              bank_valid;
    logic [3:0][2:0]         bank_lane;
    logic [3:0][31:0]        bank_data;
    logic [3:0]              fill_en = '0;
    logic [7:0]              fill_row = '0;
    logic [3:0][31:0]        fill_data = '0;

    cor_bank_arbiter #(.NUM_LANES(LANES)) u_arbiter (
        .clk        (clk),
        .rst_n      (rst_n),
        .req_valid  (req_valid),
        .req_word   (req_word),
        .grant      (grant),
        .bank_en    (bank_en),
        .bank_row   (bank_row),
        .bank_rdata (bank_rdata),
        .bank_valid (bank_valid),
        .bank_lane  (bank_lane),
        .bank_data  (bank_data)
    );

    for (genvar bank = 0; bank < BANKS; bank++) begin : g_bank
        cor_sram_2p u_bank (
            .a_clk     (clk),
            .a_en      (fill_en[bank]),
            .a_addr    (fill_row),
            .a_wdata   (fill_data[bank]),
            .b_clk     (clk),
            .b_en      (bank_en[bank]),
            .b_addr    (bank_row[bank]),
            .b_rdata   (bank_rdata[bank]),
            .test_mode (1'b0)
        );
    end

    // reference state
    bit          running = 1'b0;
    traffic_t    traffic = TRAFFIC_IDLE;
    int          traffic_bank = 0;
    int          request_percent = 100;
    bit          pending[LANES];
    int          pending_bank[LANES];
    logic [7:0]  pending_row[LANES];
    int          wait_grants[LANES];
    int          last_lane[BANKS];
    bit          chosen_before[LANES];
    bit          read_valid[2][BANKS];
    int          read_lane[2][BANKS];
    logic [7:0]  read_row[2][BANKS];
    bit          script[LANES];
    int          script_bank[LANES];
    int          requests[LANES];
    int          grants[LANES];
    int          reads[LANES];
    int          longest_wait[LANES];
    int          contended_grants = 0;

    initial begin
        for (int lane = 0; lane < LANES; lane++) begin
            pending[lane] = 1'b0;
            wait_grants[lane] = 0;
            chosen_before[lane] = 1'b0;
            script[lane] = 1'b0;
            requests[lane] = 0;
            grants[lane] = 0;
            reads[lane] = 0;
            longest_wait[lane] = 0;
        end
        for (int bank = 0; bank < BANKS; bank++) begin
            last_lane[bank] = -1;
            read_valid[0][bank] = 1'b0;
            read_valid[1][bank] = 1'b0;
        end
    end

    // Check the outputs of each cycle at the falling edge, then drive the
    // requests for the next rising edge. The pointer of a bank is unknown
    // until its first grant, because the specification gives no reset value.
    always @(negedge clk) begin
        if (running) begin
            int  expected[BANKS];
            int  winner[BANKS];
            bit  identified;
            bit  chosen[LANES];
            int  banks_of_lane[LANES];
            bit  eligible[LANES];

            cycle++;

            // check the read data of the grants two cycles back
            for (int bank = 0; bank < BANKS; bank++) begin
                if (bank_valid[bank] !== read_valid[1][bank]) begin
                    fail($sformatf("bank %0d: bank_valid %b, expected %b", bank, bank_valid[bank], read_valid[1][bank]));
                end else if (read_valid[1][bank]) begin
                    reads[read_lane[1][bank]]++;
                    if (bank_lane[bank] !== 3'(read_lane[1][bank])) begin
                        fail($sformatf("bank %0d: bank_lane %0d, expected %0d", bank, bank_lane[bank], read_lane[1][bank]));
                    end
                    if (bank_data[bank] !== bank_word(bank, read_row[1][bank])) begin
                        fail($sformatf("bank %0d: bank_data %h, expected %h for row %0d",
                                       bank, bank_data[bank], bank_word(bank, read_row[1][bank]), read_row[1][bank]));
                    end
                end
            end

            // check the registered grants of the choices one cycle back
            for (int lane = 0; lane < LANES; lane++) begin
                if (grant[lane] !== chosen_before[lane]) begin
                    fail($sformatf("lane %0d: grant %b, expected %b", lane, grant[lane], chosen_before[lane]));
                end
            end

            // choose by round-robin from the lane after the last granted
            for (int lane = 0; lane < LANES; lane++) begin
                chosen[lane] = 1'b0;
                banks_of_lane[lane] = 0;
                eligible[lane] = !pending[lane];
            end
            for (int bank = 0; bank < BANKS; bank++) begin
                int start;
                int candidates;
                expected[bank] = -1;
                candidates = 0;
                start = last_lane[bank] < 0 ? LANES - 1 : last_lane[bank];
                for (int step = 1; step <= LANES; step++) begin
                    int lane;
                    lane = (start + step) % LANES;
                    if (pending[lane] && pending_bank[lane] == bank) begin
                        candidates++;
                        if (expected[bank] < 0) begin
                            expected[bank] = lane;
                        end
                    end
                end

                // Follow the lane that the read port shows, so that a wrong
                // choice is reported once and the waits of the others stay true.
                winner[bank] = -1;
                identified = 1'b0;
                if (bank_en[bank] === 1'b1) begin
                    int shown;
                    shown = int'(bank_row[bank][2:0]);
                    identified = shown < LANES && pending[shown] && pending_bank[shown] == bank
                                 && bank_row[bank] === pending_row[shown];
                    winner[bank] = identified ? shown : expected[bank];
                end

                if (candidates > 1) begin
                    contended_grants++;
                end

                // check the choice where the read port shows it
                if (bank_en[bank] !== (expected[bank] >= 0)) begin
                    fail($sformatf("bank %0d: bank_en %b with %0d requests", bank, bank_en[bank], candidates));
                end else if (expected[bank] >= 0 && !identified) begin
                    fail($sformatf("bank %0d: read row %0d, expected row %0d of lane %0d",
                                   bank, bank_row[bank], pending_row[expected[bank]], expected[bank]));
                end else if (expected[bank] >= 0 && last_lane[bank] >= 0 && winner[bank] != expected[bank]) begin
                    fail($sformatf("bank %0d: granted lane %0d after lane %0d, expected lane %0d",
                                   bank, winner[bank], last_lane[bank], expected[bank]));
                end
                if (bank_en[bank] === 1'b1 && int'(bank_row[bank][2:0]) < LANES) begin
                    banks_of_lane[bank_row[bank][2:0]]++;
                end

                // move the pointer and count the wait of the others
                if (winner[bank] >= 0) begin
                    chosen[winner[bank]] = 1'b1;
                    last_lane[bank] = winner[bank];
                    for (int lane = 0; lane < LANES; lane++) begin
                        if (lane != winner[bank] && pending[lane] && pending_bank[lane] == bank) begin
                            wait_grants[lane]++;
                            if (wait_grants[lane] > longest_wait[lane]) begin
                                longest_wait[lane] = wait_grants[lane];
                            end
                            if (wait_grants[lane] == LANES) begin
                                fail($sformatf("lane %0d: waited %0d grants of bank %0d, limit %0d",
                                               lane, wait_grants[lane], bank, LANES - 1));
                            end
                        end
                    end
                end
            end

            // check one grant per lane and cycle
            for (int lane = 0; lane < LANES; lane++) begin
                if (banks_of_lane[lane] > 1) begin
                    fail($sformatf("lane %0d: read by %0d banks in one cycle", lane, banks_of_lane[lane]));
                end
            end

            // retire the chosen requests
            for (int lane = 0; lane < LANES; lane++) begin
                chosen_before[lane] = chosen[lane];
                if (chosen[lane]) begin
                    pending[lane] = 1'b0;
                    wait_grants[lane] = 0;
                    grants[lane]++;
                end
            end
            for (int bank = 0; bank < BANKS; bank++) begin
                read_valid[1][bank] = read_valid[0][bank];
                read_lane[1][bank] = read_lane[0][bank];
                read_row[1][bank] = read_row[0][bank];
                read_valid[0][bank] = winner[bank] >= 0;
                read_lane[0][bank] = winner[bank];
                read_row[0][bank] = winner[bank] >= 0 ? pending_row[winner[bank]] : '0;
            end

            // drive the requests of free lanes
            for (int lane = 0; lane < LANES; lane++) begin
                bit send;
                int bank;
                send = 1'b0;
                bank = 0;
                if (script[lane]) begin
                    if (eligible[lane]) begin
                        send = 1'b1;
                        bank = script_bank[lane];
                    end else begin
                        fail($sformatf("bench: lane %0d scripted while its request is pending", lane));
                    end
                    script[lane] = 1'b0;
                end else if (eligible[lane] && traffic == TRAFFIC_ONE_BANK) begin
                    send = $urandom_range(99) < request_percent;
                    bank = traffic_bank;
                end else if (eligible[lane] && traffic == TRAFFIC_RANDOM) begin
                    send = $urandom_range(99) < request_percent;
                    bank = $urandom_range(BANKS - 1);
                end
                req_valid[lane] <= send;
                if (send) begin
                    logic [7:0] row;
                    row = {5'($urandom), 3'(lane)};
                    req_word[lane] <= {6'($urandom), row, 2'(bank)};
                    pending[lane] = 1'b1;
                    pending_bank[lane] = bank;
                    pending_row[lane] = row;
                    wait_grants[lane] = 0;
                    requests[lane]++;
                end else begin
                    req_word[lane] <= 16'($urandom);
                end
            end
        end
    end

    task automatic wait_cycles(int cycles);
        repeat (cycles) @(posedge clk);
    endtask

    // let every pending request drain, or report the lost ones
    task automatic drain();
        int guard;
        bit busy;
        traffic = TRAFFIC_IDLE;
        guard = 0;
        do begin
            @(posedge clk);
            busy = 1'b0;
            for (int lane = 0; lane < LANES; lane++) begin
                busy = busy || pending[lane] || script[lane];
            end
            guard++;
        end while (busy && guard < 200);
        if (busy) begin
            for (int lane = 0; lane < LANES; lane++) begin
                if (pending[lane]) begin
                    fail($sformatf("lane %0d: request to bank %0d never granted", lane, pending_bank[lane]));
                    pending[lane] = 1'b0;
                end
            end
        end
        wait_cycles(4);
    endtask

    // request from a set of lanes in one cycle
    task automatic request_together(bit lanes[LANES], int bank);
        @(posedge clk);
        for (int lane = 0; lane < LANES; lane++) begin
            if (lanes[lane]) begin
                script_bank[lane] = bank;
                script[lane] = 1'b1;
            end
        end
    endtask

    task automatic fill_banks();
        for (int row = 0; row < 256; row++) begin
            @(negedge clk);
            fill_en = '1;
            fill_row = 8'(row);
            for (int bank = 0; bank < BANKS; bank++) begin
                fill_data[bank] = bank_word(bank, 8'(row));
            end
        end
        @(negedge clk);
        fill_en = '0;
    endtask

    // every pointer value, then all lanes on that bank at once
    task automatic test_pointer();
        bit alone[LANES];
        bit everyone[LANES];
        int checked;
        checked = 0;
        for (int bank = 0; bank < BANKS; bank++) begin
            for (int first = 0; first < LANES; first++) begin
                for (int lane = 0; lane < LANES; lane++) begin
                    alone[lane] = lane == first;
                    everyone[lane] = 1'b1;
                end
                request_together(alone, bank);
                drain();
                request_together(everyone, bank);
                drain();
                checked++;
            end
        end
        $display("%s: %0d contentions started after each lane alone on each bank", name(), checked);
    endtask

    // every lane back on one bank as soon as it is granted
    task automatic test_one_bank();
        for (int round = 0; round < ROUNDS; round++) begin
            traffic_bank = round % BANKS;
            request_percent = round < BANKS ? 100 : 70;
            traffic = TRAFFIC_ONE_BANK;
            wait_cycles(300);
            drain();
        end
        $display("%s: full contention on every bank, %0d requests so far", name(), total(requests));
    endtask

    task automatic test_random();
        int percents[3] = '{100, 60, 25};
        foreach (percents[index]) begin
            request_percent = percents[index];
            traffic = TRAFFIC_RANDOM;
            wait_cycles(1500);
            drain();
        end
        $display("%s: random banks, %0d requests so far", name(), total(requests));
    endtask

    function automatic int total(int counts[LANES]);
        int sum;
        sum = 0;
        foreach (counts[lane]) begin
            sum += counts[lane];
        end
        return sum;
    endfunction

    initial begin
        done = 1'b0;
        errors = 0;
        wait_cycles(3);
        rst_n = 1'b1;
        $display("%s: filling the banks", name());
        fill_banks();
        running = 1'b1;
        wait_cycles(2);

        test_pointer();
        test_one_bank();
        test_random();

        // compare the counts of requests, grants and reads
        for (int lane = 0; lane < LANES; lane++) begin
            if (grants[lane] != requests[lane] || reads[lane] != requests[lane]) begin
                fail($sformatf("lane %0d: %0d requests, %0d grants, %0d reads",
                               lane, requests[lane], grants[lane], reads[lane]));
            end
        end
        if (contended_grants < 1000) begin
            fail($sformatf("bench: only %0d grants met another request", contended_grants));
        end
        $display("%s: %0d requests, %0d granted against another request", name(), total(requests), contended_grants);
        for (int lane = 0; lane < LANES; lane++) begin
            $display("FIGURE lanes%0d_lane%0d_longest_wait %0d grants (limit %0d)",
                     LANES, lane, longest_wait[lane], LANES - 1);
        end
        running = 1'b0;
        done = 1'b1;
    end

endmodule

module arbiter_tb;

    logic clk = 1'b0;
    bit   done[3];
    int   errors[3];

    // clk_core period, set by +period_ns before the first edge
    realtime core_period = 6.25;
    int      core_period_ps;

    // Split an odd period in picoseconds into two unequal halves to keep it exact.
    initial begin
        void'($value$plusargs("period_ns=%f", core_period));
        core_period_ps = int'(core_period * 1000.0);
        $display("arbiter: clk_core period %0.3f ns", core_period_ps / 1000.0);
        if (core_period_ps < 1000 || core_period_ps > 20000) begin
            $display("arbiter: FAIL clk_core period %0.3f ns, expected 1 to 20 ns", core_period);
            $display("ARBITER FAIL");
            $fatal(1);
        end
        forever begin
            #(real'(core_period_ps / 2) / 1000.0);
            clk = !clk;
            #(real'(core_period_ps - core_period_ps / 2) / 1000.0);
            clk = !clk;
        end
    end

    arbiter_bench #(.LANES(3)) u_three (.clk(clk), .done(done[0]), .errors(errors[0]));
    arbiter_bench #(.LANES(4)) u_four  (.clk(clk), .done(done[1]), .errors(errors[1]));
    arbiter_bench #(.LANES(5)) u_five  (.clk(clk), .done(done[2]), .errors(errors[2]));

    // stop a hung run
    initial begin
        #2ms;
        $display("arbiter: watchdog, the test did not finish");
        $display("ARBITER FAIL");
        $fatal(1);
    end

    initial begin
        int sum;
        wait (done[0] && done[1] && done[2]);
        sum = errors[0] + errors[1] + errors[2];
        $display("arbiter: %0d, %0d and %0d errors with 3, 4 and 5 lanes", errors[0], errors[1], errors[2]);
        if (sum != 0) begin
            $display("ARBITER FAIL");
            $fatal(1);
        end
        $display("ARBITER PASS");
        $finish;
    end

endmodule
