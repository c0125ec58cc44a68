// Lockstep testbench of the RTL against release 2.1

`timescale 1ns/1ps

module lockstep_tb;

    localparam int LANES = 3;
    localparam realtime HCLK_PERIOD = 20.0;
    localparam realtime SMP_A_PERIOD = 15.625;
    localparam realtime SMP_B_PERIOD = 15.619;

    // register map
    localparam logic [12:0] ADDR_CTRL = 13'h0008;
    localparam logic [12:0] ADDR_STATUS = 13'h000C;
    localparam logic [12:0] ADDR_IRQ_STATUS = 13'h0010;
    localparam logic [12:0] ADDR_IRQ_ENABLE = 13'h0014;
    localparam logic [12:0] ADDR_INTEG_LEN = 13'h0018;
    localparam logic [12:0] ADDR_THRESHOLD = 13'h001C;
    localparam logic [12:0] ADDR_RELEASE = 13'h0020;
    localparam logic [12:0] ADDR_LANES = 13'h0100;
    localparam logic [12:0] ADDR_BUFFERS = 13'h1000;

    // shared inputs
    logic        clk_core = 1'b0;
    logic        hclk = 1'b0;
    logic        clk_smp_a = 1'b0;
    logic        clk_smp_b = 1'b0;
    logic        core_run = 1'b1;
    logic        smp_a_run = 1'b1;
    logic        smp_b_run = 1'b1;
    logic        por_n = 1'b0;
    logic        core_epoch = 1'b0;
    logic        core_stop_req = 1'b0;
    logic [15:0] smp_a_data = '0;
    logic        smp_a_valid = 1'b0;
    logic [15:0] smp_b_data = '0;
    logic        smp_b_valid = 1'b0;
    logic        hsel = 1'b0;
    logic [12:0] haddr = '0;
    logic [1:0]  htrans = 2'b00;
    logic        hwrite = 1'b0;
    logic [31:0] hwdata = '0;
    logic        hready;

    // outputs of each release
    logic        ack_new, ack_old;
    logic [7:0]  scan_new, scan_old;
    logic        readyout_new, readyout_old;
    logic        resp_new, resp_old;
    logic [31:0] rdata_new, rdata_old;
    logic        irq_new, irq_old;

    int errors = 0;
    int compares = 0;
    int record_words = 0;
    int irq_rises = 0;
    int ack_rises = 0;

    // core period in ns, set by +period_ns
    realtime core_period = 6.25;

    // Stop the core clock low, after a falling edge.
    task automatic drive_core_clock();
        forever begin
            #(core_period / 2);
            if (core_run || clk_core) clk_core = ~clk_core;
        end
    endtask

    // other clocks
    always #(HCLK_PERIOD / 2) hclk = ~hclk;
    always #(SMP_A_PERIOD / 2) if (smp_a_run) clk_smp_a = ~clk_smp_a;
    always #(SMP_B_PERIOD / 2) if (smp_b_run) clk_smp_b = ~clk_smp_b;

    assign hready = readyout_new;

    traunsee_cor dut (
        .clk_core      (clk_core),
        .por_n         (por_n),
        .core_epoch    (core_epoch),
        .core_stop_req (core_stop_req),
        .core_stop_ack (ack_new),
        .test_mode     (1'b0),
        .scan_en       (1'b0),
        .scan_in       (8'h00),
        .scan_out      (scan_new),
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
        .hsize         (3'd2),
        .hburst        (3'd0),
        .hprot         (4'd3),
        .hwdata        (hwdata),
        .hready        (hready),
        .hreadyout     (readyout_new),
        .hresp         (resp_new),
        .hrdata        (rdata_new),
        .irq           (irq_new)
    );

    r21_traunsee_cor #(.NUM_LANES(LANES)) release_2_1 (
        .clk_core      (clk_core),
        .por_n         (por_n),
        .core_epoch    (core_epoch),
        .core_stop_req (core_stop_req),
        .core_stop_ack (ack_old),
        .test_mode     (1'b0),
        .scan_en       (1'b0),
        .scan_in       (8'h00),
        .scan_out      (scan_old),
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
        .hsize         (3'd2),
        .hburst        (3'd0),
        .hprot         (4'd3),
        .hwdata        (hwdata),
        .hready        (hready),
        .hreadyout     (readyout_old),
        .hresp         (resp_old),
        .hrdata        (rdata_old),
        .irq           (irq_old)
    );

    // Compare every output on the falling edge of its clock, after reset has acted.
    logic compare_on = 1'b0;

    task automatic mismatch(string what);
        errors++;
        if (errors <= 10) begin
            $display("lockstep: ERROR at %0.1f ns: %s", $realtime, what);
        end
    endtask

    logic read_buffer = 1'b0;

    always @(negedge hclk) begin
        if (compare_on) begin
            compares++;
            if (readyout_new !== readyout_old || resp_new !== resp_old) begin
                mismatch($sformatf("hreadyout %b/%b hresp %b/%b", readyout_new, readyout_old, resp_new, resp_old));
            end
            if (rdata_new !== rdata_old) begin
                mismatch($sformatf("hrdata %h, release 2.1 %h", rdata_new, rdata_old));
            end
            if (irq_new !== irq_old) begin
                mismatch($sformatf("irq %b, release 2.1 %b", irq_new, irq_old));
            end
        end
    end

    // Count the dump words read back, the interrupts and the stop acknowledges, to show that the
    // lanes ran and the core clock stopped.
    logic irq_last = 1'b0;
    logic ack_last = 1'b0;

    always @(negedge hclk) begin
        if (read_buffer && readyout_new && !resp_new && rdata_new != '0) begin
            record_words++;
        end
    end

    always @(posedge hclk) begin
        if (readyout_new) begin
            read_buffer <= hsel && htrans[1] && !hwrite && haddr[12];
        end
        irq_last <= irq_new;
        if (irq_new && !irq_last) begin
            irq_rises++;
        end
    end

    always @(posedge clk_core) begin
        ack_last <= ack_new;
        if (ack_new && !ack_last) begin
            ack_rises++;
        end
    end

    always @(negedge clk_core) begin
        if (compare_on && (ack_new !== ack_old || scan_new !== scan_old)) begin
            mismatch($sformatf("core_stop_ack %b/%b scan_out %h/%h", ack_new, ack_old, scan_new, scan_old));
        end
    end

    // samples, mostly valid
    always @(posedge clk_smp_a) begin
        smp_a_data <= #1 16'($urandom);
        smp_a_valid <= #1 ($urandom_range(0, 99) != 0);
    end

    always @(posedge clk_smp_b) begin
        smp_b_data <= #1 16'($urandom);
        smp_b_valid <= #1 ($urandom_range(0, 99) != 0);
    end

    // One AHB transfer, errors accepted. The response and read data are taken at the falling
    // edge of the cycle in which hreadyout is high.
    logic [31:0] read_word;

    task automatic transfer(input logic write, input logic [12:0] addr, input logic [31:0] data);
        @(posedge hclk);
        #1;
        hsel = 1'b1;
        htrans = 2'b10;
        hwrite = write;
        haddr = addr;
        do @(negedge hclk); while (!readyout_new);
        @(posedge hclk);
        #1;
        hsel = 1'b0;
        htrans = 2'b00;
        hwdata = data;
        do @(negedge hclk); while (!readyout_new);
        read_word = rdata_new;
    endtask

    // a lane's model, small rates, then the arm
    task automatic load_model(int lane);
        logic [12:0] base;
        int delay;
        base = ADDR_LANES + 13'(lane * 32);
        delay = $urandom_range(0, 400) - 200;
        transfer(1'b1, base + 13'h00, 32'(delay) << 19);
        transfer(1'b1, base + 13'h04, 32'($signed(16'($urandom))) <<< 2);
        transfer(1'b1, base + 13'h08, $urandom);
        transfer(1'b1, base + 13'h0C, $urandom >> $urandom_range(4, 12));
        transfer(1'b1, base + 13'h10, 32'd1);
    endtask

    // one epoch tick on the core clock
    task automatic tick();
        @(posedge clk_core);
        #(core_period / 4);
        core_epoch = 1'b1;
        @(posedge clk_core);
        #(core_period / 4);
        core_epoch = 1'b0;
    endtask

    // clock stop handshake with the core clock held low for a while
    task automatic stop_core();
        core_stop_req = 1'b1;
        repeat (40) @(posedge hclk);
        core_run = 1'b0;
        #($urandom_range(200, 3000) * 1ns);
        core_run = 1'b1;
        repeat (4) @(posedge hclk);
        core_stop_req = 1'b0;
    endtask

    // one AHB read that returns its data
    task automatic read(input logic [12:0] addr, output logic [31:0] data);
        transfer(1'b0, addr, '0);
        data = read_word;
    endtask

    // Poll STATUS.CORE_READY before arming, because model and arm writes get ERROR until the core
    // has left reset.
    task automatic wait_core_ready();
        logic [31:0] status;
        for (int attempt = 0; attempt < 200; attempt++) begin
            read(ADDR_STATUS, status);
            if (status[2]) begin
                return;
            end
        end
        mismatch("STATUS.CORE_READY still 0 after 200 reads");
    endtask

    // read the records of every buffer that the host owns, then release it
    task automatic drain();
        logic [31:0] status;
        logic [31:0] word;
        read(ADDR_STATUS, status);
        for (int buffer = 0; buffer < 2; buffer++) begin
            if (status[4 + buffer]) begin
                for (int index = 0; index < LANES * 22; index++) begin
                    read(ADDR_BUFFERS + 13'(buffer * 13'h400 + index * 4), word);
                end
                transfer(1'b1, ADDR_RELEASE, 32'(1 << buffer));
            end
        end
    endtask

    // a rare event, then the models armed again
    task automatic rare_event(int kind);
        case (kind)
            0: stop_core();
            1: begin
                smp_a_run = 1'b0;
                #($urandom_range(300, 2000) * 1ns);
                smp_a_run = 1'b1;
            end
            2: begin
                smp_b_run = 1'b0;
                #($urandom_range(300, 2000) * 1ns);
                smp_b_run = 1'b1;
            end
            3: begin
                transfer(1'b1, ADDR_CTRL, 32'((1 << LANES) - 1) | 32'h100);
                repeat (6) @(posedge hclk);
                transfer(1'b1, ADDR_CTRL, 32'((1 << LANES) - 1));
            end
            4: begin
                transfer(1'b1, ADDR_CTRL, 32'($urandom_range(0, (1 << LANES) - 1)));
                transfer(1'b1, ADDR_CTRL, 32'((1 << LANES) - 1));
            end
            default: return;
        endcase

        // A lost sample clock ends the lanes a second time at its capture restart, about 1 us
        // after the clock runs again, so the models are armed only after that.
        if (kind == 1 || kind == 2) begin
            #2us;
        end
        wait_core_ready();
        for (int lane = 0; lane < LANES; lane++) begin
            load_model(lane);
        end
    endtask

    // host activity between ticks: reads, releases, rewrites of models and their arms
    logic round_ticked = 1'b0;

    // Take the round's event between two host steps once its time has come, and go on at a slower
    // pace after the burst until the round's tick, so that the records of the round's later
    // integrations are read too.
    task automatic host_round(int words, int kind, realtime event_time);
        bit event_done = 1'b0;
        for (int step = 0; step < words || !round_ticked || !event_done; step++) begin
            if (!event_done && $realtime >= event_time) begin
                rare_event(kind);
                event_done = 1'b1;
            end
            if (step >= words) begin
                repeat ($urandom_range(0, 40)) @(posedge hclk);
            end
            case ($urandom_range(0, 9))
                0, 1: drain();
                2: transfer(1'b0, ADDR_BUFFERS + 13'($urandom_range(0, 511) * 4), '0);
                3: transfer(1'b0, ADDR_STATUS, '0);
                4: transfer(1'b0, ADDR_IRQ_STATUS, '0);
                5: transfer(1'b1, ADDR_RELEASE, 32'($urandom_range(0, 3)));
                6: transfer(1'b1, ADDR_IRQ_STATUS, 32'h1F);
                7: load_model($urandom_range(0, LANES - 1));
                8: transfer(1'b0, ADDR_LANES + 13'($urandom_range(0, LANES - 1) * 32 + $urandom_range(0, 4) * 4), '0);
                default: transfer(1'b1, ADDR_RELEASE, 32'h3);
            endcase
        end
    endtask

    // Accept a period in ns of digits and at most one point, between 1 and 100 ns.
    function automatic bit period_valid(string text);
        int points = 0;
        int digits = 0;
        for (int index = 0; index < text.len(); index++) begin
            if (text[index] == ".") begin
                points++;
            end else if (text[index] >= "0" && text[index] <= "9") begin
                digits++;
            end else begin
                return 1'b0;
            end
        end
        return points <= 1 && digits > 0 && text.atoreal() >= 1.0 && text.atoreal() <= 100.0;
    endfunction

    string event_names[6] = '{"clock stop", "sample clock A lost", "sample clock B lost", "soft reset",
                              "lanes off and on", "no event"};

    initial begin : stimulus
        int seed;
        int rounds;
        int kind;
        int tick_cycles;
        realtime event_time;
        string period_text;

        // Take the core period. A bad one ends the run with its closing line before the core clock
        // starts.
        if ($value$plusargs("period_ns=%s", period_text)) begin
            if (!period_valid(period_text)) begin
                $display("lockstep: ERROR: +period_ns=%s is not a period between 1 and 100 ns", period_text);
                $display("BENCH FAIL");
                $finish;
                disable stimulus;
            end
            core_period = period_text.atoreal();
        end
        fork
            drive_core_clock();
        join_none

        if ($value$plusargs("seed=%d", seed)) begin
            void'($urandom(seed));
        end
        rounds = 24;
        void'($value$plusargs("rounds=%d", rounds));
        $display("lockstep: %0d lanes, %0d rounds, clk_core period %0.3f ns", LANES, rounds, core_period);

        // power-on reset
        #($urandom_range(100, 140) * 1ns);
        por_n = 1'b1;
        repeat (4) @(posedge hclk);
        compare_on = 1'b1;

        // configuration, models, lanes on
        transfer(1'b1, ADDR_INTEG_LEN, 32'd4096 + 32'($urandom_range(0, 3) * 1024));
        transfer(1'b1, ADDR_THRESHOLD, 32'h0000_0E02);
        transfer(1'b1, ADDR_IRQ_ENABLE, 32'h1F);
        wait_core_ready();
        for (int lane = 0; lane < LANES; lane++) begin
            load_model(lane);
        end
        transfer(1'b1, ADDR_CTRL, 32'((1 << LANES) - 1));

        // Space the ticks by 62.25 us, so that integrations of up to 7,168 samples end by their
        // length at any core period, and by no fewer than 8,300 core cycles, because a tick closer
        // than 8,192 cycles to the last one is ignored.
        tick_cycles = int'($ceil(62250.0 / core_period));
        if (tick_cycles < 8300) begin
            tick_cycles = 8300;
        end

        // Take a rare event in every second round, each kind once in the first ten rounds and then
        // at random: a clock stop, a lost sample clock, a soft reset, a lane off and on. The round
        // between lets an integration of up to 7,168 samples end by its length. An event falls
        // between 10% and 65% of its round, so that a soft reset mostly leaves the 16 us before the
        // next tick that avoid an OVERRUN.
        for (int round = 0; round < rounds; round++) begin
            kind = round % 2 == 0 ? 5 : round < 10 ? round / 2 : $urandom_range(0, 7);
            event_time = $realtime + tick_cycles * core_period * $urandom_range(10, 65) / 100.0;
            round_ticked = 1'b0;
            fork
                begin
                    repeat (tick_cycles) @(posedge clk_core);
                    tick();
                    round_ticked = 1'b1;
                end
                host_round($urandom_range(20, 60), kind, event_time);
            join
            $display("lockstep: round %0d at %0.1f us, %0d compares, %0d errors, %s", round, $realtime / 1000.0,
                     compares, errors, event_names[kind < 5 ? kind : 5]);
        end

        repeat (20) @(posedge hclk);
        $display("lockstep: %0d compares, %0d errors, %0d nonzero dump words read, %0d interrupts, %0d stop acknowledges",
                 compares, errors, record_words, irq_rises, ack_rises);
        if (errors == 0 && compares > 1000 && record_words > 100 && ack_rises > 0) begin
            $display("BENCH PASS");
        end else begin
            $display("BENCH FAIL");
        end
        $finish;
    end

    // watchdog
    initial begin
        #50ms;
        $display("lockstep: watchdog");
        $display("BENCH FAIL");
        $finish;
    end

endmodule
