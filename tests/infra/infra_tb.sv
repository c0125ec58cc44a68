// Infrastructure unit testbench

`timescale 1ns/1ps

module infra_tb #(
    parameter int LANES = 4
);

    // clocks
    logic clk_core = 1'b0;
    logic hclk = 1'b0;
    logic clk_smp_a = 1'b0;
    logic clk_smp_b = 1'b0;
    logic clk_fill = 1'b0;
    bit   core_run = 1'b1;
    bit   smp_a_run = 1'b1;
    bit   smp_b_run = 1'b1;
    realtime last_rise_a;
    realtime last_rise_b;

    // resets and control
    logic por_n = 1'b0;
    logic test_mode = 1'b0;
    logic core_stop_req = 1'b0;
    logic core_quiet = 1'b0;
    logic smp_a_alive;
    logic smp_b_alive;
    logic rst_core_elbow_n;
    logic rst_core_east_n;
    logic rst_core_north_n;
    logic rst_hclk_n;
    logic rst_smp_a_n;
    logic rst_smp_a_keep_n;
    logic rst_smp_b_n;
    logic rst_smp_b_keep_n;
    logic smp_a_lost;
    logic smp_b_lost;
    logic smp_a_loss_event;
    logic smp_b_loss_event;
    logic smp_a_held;
    logic smp_b_held;
    logic core_ready_h;
    logic core_stop;
    logic core_stop_ack;
    logic soft_reset_core;
    logic soft_reset_smp_a;
    logic soft_reset_smp_b;

    // ring banks and arbiter
    logic [3:0]                  fill_en = '0;
    logic [7:0]                  fill_row = '0;
    logic [31:0]                 fill_data = '0;
    logic [LANES-1:0]            req_valid = '0;
    logic [LANES-1:0][15:0]      req_word = '0;
    logic [LANES-1:0]            grant;
    logic [3:0]                  bank_en;
    logic [3:0][7:0]             bank_row;
    logic [3:0][31:0]            bank_rdata;
    logic [3:0]                  bank_valid;
    logic [3:0][2:0]             bank_lane;
    logic [3:0][31:0]            bank_data;
    logic [LANES-1:0]            word_valid;
    logic [LANES-1:0][31:0]      word_data;

    // AHB
    logic        hsel = 1'b0;
    logic [12:0] haddr = '0;
    logic [1:0]  htrans = '0;
    logic        hwrite = 1'b0;
    logic [2:0]  hsize = 3'd2;
    logic [31:0] hwdata = '0;
    logic        hready;
    logic        hreadyout;
    logic        hresp;
    logic [31:0] hrdata;
    logic        irq;
    logic [LANES-1:0]       lane_enable;
    logic [18:0]            integ_len;
    logic [3:0]             threshold_a;
    logic [6:0]             threshold_b;
    logic [LANES-1:0][31:0] model_delay;
    logic [LANES-1:0][31:0] model_delay_rate;
    logic [LANES-1:0][31:0] model_phase;
    logic [LANES-1:0][31:0] model_phase_rate;
    logic [LANES-1:0]       arm_toggle;
    logic [LANES-1:0]       applied_toggle;
    logic [1:0]             handoff_toggle;
    logic [1:0]             release_toggle;
    logic                   drop_toggle;
    logic                   short_toggle;
    logic [1:0]             dump_rd_en;
    logic [7:0]             dump_rd_addr;
    logic [1:0][31:0]       dump_rd_data;
    logic [1:0]             dump_wr_en = '0;
    logic [7:0]             dump_wr_addr = '0;
    logic [31:0]            dump_wr_data = '0;

    // clock gate
    logic gate_enable = 1'b0;
    logic gated_clk;

    int errors = 0;
    int core_cycle = 0;

    // register addresses
    localparam logic [12:0] ADDR_ID = 13'h000;
    localparam logic [12:0] ADDR_CONFIG = 13'h004;
    localparam logic [12:0] ADDR_CTRL = 13'h008;
    localparam logic [12:0] ADDR_STATUS = 13'h00C;
    localparam logic [12:0] ADDR_IRQ_STATUS = 13'h010;
    localparam logic [12:0] ADDR_IRQ_ENABLE = 13'h014;
    localparam logic [12:0] ADDR_INTEG_LEN = 13'h018;
    localparam logic [12:0] ADDR_THRESHOLD = 13'h01C;
    localparam logic [12:0] ADDR_RELEASE = 13'h020;
    localparam logic [12:0] ADDR_DROP_COUNT = 13'h024;
    localparam logic [12:0] ADDR_SHORT_COUNT = 13'h028;
    localparam logic [12:0] ADDR_BUFFER0 = 13'h1000;
    localparam logic [12:0] ADDR_BUFFER1 = 13'h1400;

    function automatic logic [12:0] lane_addr(int lane, int offset);
        return 13'(32'h100 + 32'h20 * lane + offset);
    endfunction

    function automatic logic [31:0] ring_value(logic [9:0] word);
        return {6'h2A, word, 6'h15, ~word};
    endfunction

    function automatic logic [31:0] dump_value(int buffer, int row, int pass);
        return 32'(buffer) << 28 ^ 32'(pass) << 16 ^ 32'(row) * 32'h0000_0101;
    endfunction

    task automatic fail(string text);
        errors++;
        $display("infra: ERROR at %0.1f ns: %s", $realtime, text);
    endtask

    // clk_core period, set by +period_ns before the first edge
    realtime core_period = 6.25;
    int      core_period_ps;

    // Split an odd period in picoseconds into two unequal halves to keep it exact.
    initial begin
        void'($value$plusargs("period_ns=%f", core_period));
        core_period_ps = int'(core_period * 1000.0);
        $display("infra: clk_core period %0.3f ns", core_period_ps / 1000.0);
        if (core_period_ps < 1000 || core_period_ps > 20000) begin
            $display("infra: ERROR clk_core period %0.3f ns, expected 1 to 20 ns", core_period);
            $display("INFRA UNIT FAIL");
            $fatal(1, "clk_core period");
        end
        core_period = core_period_ps / 1000.0;
        forever begin
            #(real'(core_period_ps / 2) / 1000.0);
            if (core_run || clk_core) begin
                clk_core = ~clk_core;
            end
            #(real'(core_period_ps - core_period_ps / 2) / 1000.0);
            if (core_run || clk_core) begin
                clk_core = ~clk_core;
            end
        end
    end

    // other clocks
    initial begin
        forever begin
            #10;
            hclk = ~hclk;
        end
    end

    initial begin
        forever begin
            #5;
            clk_fill = ~clk_fill;
        end
    end

    initial begin
        #2.3;
        forever begin
            #7.812;
            if (smp_a_run || clk_smp_a) begin
                clk_smp_a = ~clk_smp_a;
                if (clk_smp_a) begin
                    last_rise_a = $realtime;
                end
            end
        end
    end

    initial begin
        #5.1;
        forever begin
            #7.812;
            if (smp_b_run || clk_smp_b) begin
                clk_smp_b = ~clk_smp_b;
                if (clk_smp_b) begin
                    last_rise_b = $realtime;
                end
            end
        end
    end

    // watchdog
    initial begin
        #2ms;
        $display("infra: ERROR watchdog expired");
        $display("INFRA UNIT FAIL");
        $fatal(1, "watchdog");
    end

    always @(posedge clk_core) begin
        core_cycle <= core_cycle + 1;
    end

    // alive toggles, as the capture units keep them
    always @(posedge clk_smp_a or negedge rst_smp_a_keep_n) begin
        if (!rst_smp_a_keep_n) begin
            smp_a_alive <= 1'b0;
        end else begin
            smp_a_alive <= ~smp_a_alive;
        end
    end

    always @(posedge clk_smp_b or negedge rst_smp_b_keep_n) begin
        if (!rst_smp_b_keep_n) begin
            smp_b_alive <= 1'b0;
        end else begin
            smp_b_alive <= ~smp_b_alive;
        end
    end

    // units under test
    cor_clock_reset u_clock_reset (
        .clk_core         (clk_core),
        .hclk             (hclk),
        .clk_smp_a        (clk_smp_a),
        .clk_smp_b        (clk_smp_b),
        .por_n            (por_n),
        .test_mode        (test_mode),
        .soft_reset_core  (soft_reset_core),
        .soft_reset_smp_a (soft_reset_smp_a),
        .soft_reset_smp_b (soft_reset_smp_b),
        .smp_a_alive      (smp_a_alive),
        .smp_b_alive      (smp_b_alive),
        .core_stop_req    (core_stop_req),
        .core_quiet       (core_quiet),
        .rst_core_elbow_n (rst_core_elbow_n),
        .rst_core_east_n  (rst_core_east_n),
        .rst_core_north_n (rst_core_north_n),
        .rst_hclk_n       (rst_hclk_n),
        .rst_smp_a_n      (rst_smp_a_n),
        .rst_smp_a_keep_n (rst_smp_a_keep_n),
        .rst_smp_b_n      (rst_smp_b_n),
        .rst_smp_b_keep_n (rst_smp_b_keep_n),
        .smp_a_lost       (smp_a_lost),
        .smp_b_lost       (smp_b_lost),
        .smp_a_loss_event (smp_a_loss_event),
        .smp_b_loss_event (smp_b_loss_event),
        .smp_a_held       (smp_a_held),
        .smp_b_held       (smp_b_held),
        .core_ready_h     (core_ready_h),
        .core_stop        (core_stop),
        .core_stop_ack    (core_stop_ack)
    );

    for (genvar bank = 0; bank < 4; bank++) begin : g_bank
        cor_sram_2p u_bank (
            .a_clk     (clk_fill),
            .a_en      (fill_en[bank]),
            .a_addr    (fill_row),
            .a_wdata   (fill_data),
            .b_clk     (clk_core),
            .b_en      (bank_en[bank]),
            .b_addr    (bank_row[bank]),
            .b_rdata   (bank_rdata[bank]),
            .test_mode (test_mode)
        );
    end

    cor_bank_arbiter #(.NUM_LANES(LANES)) u_arbiter (
        .clk        (clk_core),
        .rst_n      (rst_core_east_n),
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

    cor_read_xbar #(.NUM_LANES(LANES)) u_xbar (
        .clk        (clk_core),
        .rst_n      (rst_core_east_n),
        .test_mode  (1'b0),
        .bank_valid (bank_valid),
        .bank_lane  (bank_lane),
        .bank_data  (bank_data),
        .word_valid (word_valid),
        .word_data  (word_data)
    );

    for (genvar buffer = 0; buffer < 2; buffer++) begin : g_dump
        cor_sram_2p u_buffer (
            .a_clk     (clk_core),
            .a_en      (dump_wr_en[buffer]),
            .a_addr    (dump_wr_addr),
            .a_wdata   (dump_wr_data),
            .b_clk     (hclk),
            .b_en      (dump_rd_en[buffer]),
            .b_addr    (dump_rd_addr),
            .b_rdata   (dump_rd_data[buffer]),
            .test_mode (test_mode)
        );
    end

    assign hready = hreadyout;

    cor_ahb_slave #(.NUM_LANES(LANES)) u_ahb (
        .hclk             (hclk),
        .rst_n            (rst_hclk_n),
        .test_mode        (1'b0),
        .core_ready_h     (core_ready_h),
        .hsel             (hsel),
        .haddr            (haddr),
        .htrans           (htrans),
        .hwrite           (hwrite),
        .hsize            (hsize),
        .hburst           (3'd0),
        .hprot            (4'd3),
        .hwdata           (hwdata),
        .hready           (hready),
        .hreadyout        (hreadyout),
        .hresp            (hresp),
        .hrdata           (hrdata),
        .irq              (irq),
        .smp_a_lost       (smp_a_lost),
        .smp_b_lost       (smp_b_lost),
        .smp_a_loss_event (smp_a_loss_event),
        .smp_b_loss_event (smp_b_loss_event),
        .soft_reset_core  (soft_reset_core),
        .soft_reset_smp_a (soft_reset_smp_a),
        .soft_reset_smp_b (soft_reset_smp_b),
        .lane_enable      (lane_enable),
        .integ_len        (integ_len),
        .threshold_a      (threshold_a),
        .threshold_b      (threshold_b),
        .model_delay      (model_delay),
        .model_delay_rate (model_delay_rate),
        .model_phase      (model_phase),
        .model_phase_rate (model_phase_rate),
        .arm_toggle       (arm_toggle),
        .applied_toggle   (applied_toggle),
        .handoff_toggle   (handoff_toggle),
        .release_toggle   (release_toggle),
        .drop_toggle      (drop_toggle),
        .short_toggle     (short_toggle),
        .dump_rd_en       (dump_rd_en),
        .dump_rd_addr     (dump_rd_addr),
        .dump_rd_data     (dump_rd_data)
    );

    cor_clock_gate u_clock_gate (
        .clk       (clk_core),
        .enable    (gate_enable),
        .test_mode (test_mode),
        .gclk      (gated_clk)
    );

    // ------------------------------------------------------------------
    // lanes as seen by the arbiter

    // planned requests per lane, and the one word each lane can have in flight
    localparam int PLAN_DEPTH = 8;

    int          plan_cycle[LANES][PLAN_DEPTH];
    logic [15:0] plan_word[LANES][PLAN_DEPTH];
    int          plan_head[LANES];
    int          plan_tail[LANES];
    bit          expect_valid[LANES];
    int          expect_cycle[LANES];
    logic [31:0] expect_data[LANES];
    bit          random_traffic = 1'b0;
    bit [LANES-1:0] lane_waiting = '0;
    int          lane_gap[LANES];
    int          lane_issue_cycle[LANES];
    int          lane_grant_cycle[LANES];
    int          grant_count[LANES];
    int          word_count[LANES];
    int          max_wait = 0;

    // issue requests, one at a time per lane, as a registered pulse
    always @(posedge clk_core or negedge rst_core_east_n) begin
        if (!rst_core_east_n) begin
            req_valid <= '0;
            lane_waiting <= '0;
        end else begin
            for (int lane = 0; lane < LANES; lane++) begin
                logic send;
                logic waiting;
                logic [15:0] word;
                send = 1'b0;
                word = '0;
                waiting = lane_waiting[lane];
                req_valid[lane] <= 1'b0;
                if (waiting && grant[lane]) begin
                    waiting = 1'b0;
                    lane_waiting[lane] <= 1'b0;
                    lane_grant_cycle[lane] = core_cycle;
                    lane_gap[lane] = $urandom_range(0, 2);
                    grant_count[lane]++;
                    if (core_cycle - lane_issue_cycle[lane] > max_wait) begin
                        max_wait = core_cycle - lane_issue_cycle[lane];
                    end
                end
                if (!waiting) begin
                    if (plan_head[lane] != plan_tail[lane]) begin
                        if (plan_cycle[lane][plan_head[lane] % PLAN_DEPTH] <= core_cycle) begin
                            send = 1'b1;
                            word = plan_word[lane][plan_head[lane] % PLAN_DEPTH];
                            plan_head[lane]++;
                        end
                    end else if (random_traffic) begin
                        if (lane_gap[lane] > 0) begin
                            lane_gap[lane]--;
                        end else begin
                            send = 1'b1;
                            word = 16'($urandom);
                            if ($urandom_range(0, 3) != 0) begin
                                word[1:0] = 2'(lane);
                            end
                        end
                    end
                end
                if (send) begin
                    req_valid[lane] <= 1'b1;
                    req_word[lane] <= word;
                    lane_waiting[lane] <= 1'b1;
                    lane_issue_cycle[lane] = core_cycle + 1;
                end
            end
        end
    end

    // reference arbiter: pending set, round-robin per bank, expected grants
    bit [LANES-1:0]    ref_pending;
    logic [LANES-1:0][15:0] ref_word;
    int                ref_last[4];
    logic [LANES-1:0]  ref_grant;

    always @(posedge clk_core or negedge rst_core_east_n) begin
        if (!rst_core_east_n) begin
            ref_pending = '0;
            ref_grant = '0;
            for (int bank = 0; bank < 4; bank++) begin
                ref_last[bank] = LANES - 1;
            end
        end else begin
            logic [LANES-1:0] chosen;

            // words must reach each lane exactly two cycles after its grant
            for (int lane = 0; lane < LANES; lane++) begin
                if (word_valid[lane]) begin
                    word_count[lane]++;
                    if (!expect_valid[lane]) begin
                        fail($sformatf("lane %0d: word without a grant", lane));
                    end else begin
                        if (expect_cycle[lane] != core_cycle) begin
                            fail($sformatf("lane %0d: word in cycle %0d, expected %0d",
                                           lane, core_cycle, expect_cycle[lane]));
                        end
                        if (word_data[lane] !== expect_data[lane]) begin
                            fail($sformatf("lane %0d: word %h, expected %h",
                                           lane, word_data[lane], expect_data[lane]));
                        end
                        expect_valid[lane] = 1'b0;
                    end
                end else if (expect_valid[lane] && expect_cycle[lane] <= core_cycle) begin
                    fail($sformatf("lane %0d: word missing in cycle %0d", lane, core_cycle));
                    expect_valid[lane] = 1'b0;
                end
            end

            // grants must follow the reference choice of the cycle before
            if (grant !== ref_grant) begin
                fail($sformatf("grant %b, expected %b", grant, ref_grant));
            end
            chosen = '0;
            for (int bank = 0; bank < 4; bank++) begin
                for (int step = 1; step <= LANES; step++) begin
                    int lane;
                    lane = (ref_last[bank] + step) % LANES;
                    if (ref_pending[lane] && ref_word[lane][1:0] == 2'(bank)) begin
                        chosen[lane] = 1'b1;
                        ref_last[bank] = lane;
                        if (expect_valid[lane]) begin
                            fail($sformatf("lane %0d granted with a word still in flight", lane));
                        end
                        expect_valid[lane] = 1'b1;
                        expect_cycle[lane] = core_cycle + 3;
                        expect_data[lane] = ring_value(ref_word[lane][9:0]);
                        break;
                    end
                end
            end
            ref_grant = chosen;
            ref_pending = ref_pending & ~chosen;
            for (int lane = 0; lane < LANES; lane++) begin
                if (req_valid[lane]) begin
                    ref_pending[lane] = 1'b1;
                    ref_word[lane] = req_word[lane];
                end
            end
        end
    end

    task automatic wait_core(int cycles);
        repeat (cycles) @(posedge clk_core);
    endtask

    function automatic bit lanes_busy();
        bit busy;
        busy = lane_waiting != '0 || random_traffic;
        for (int lane = 0; lane < LANES; lane++) begin
            busy = busy || plan_head[lane] != plan_tail[lane] || expect_valid[lane];
        end
        return busy;
    endfunction

    task automatic wait_lanes_idle();
        int guard;
        guard = 0;
        wait_core(2);
        while (lanes_busy() && guard < 100000) begin
            @(posedge clk_core);
            guard++;
        end
        wait_core(4);
    endtask

    // fill every bank through its write port
    task automatic fill_ring();
        for (int word = 0; word < 1024; word++) begin
            @(posedge clk_fill);
            #1;
            fill_en = 4'b0001 << word[1:0];
            fill_row = 8'(word >> 2);
            fill_data = ring_value(10'(word));
        end
        @(posedge clk_fill);
        #1;
        fill_en = '0;
    endtask

    task automatic plan(int lane, int cycle, int word);
        plan_cycle[lane][plan_tail[lane] % PLAN_DEPTH] = cycle;
        plan_word[lane][plan_tail[lane] % PLAN_DEPTH] = 16'(word);
        plan_tail[lane]++;
    endtask

    task automatic test_arbiter();
        int start;
        $display("infra: arbiter, filling the ring banks");
        fill_ring();

        // one request alone
        @(posedge clk_core);
        start = core_cycle + 2;
        plan(1, start, 16'h0123);
        wait_lanes_idle();
        if (lane_grant_cycle[1] - lane_issue_cycle[1] != 2) begin
            fail($sformatf("uncontended grant %0d cycles after the request, expected 2",
                           lane_grant_cycle[1] - lane_issue_cycle[1]));
        end
        $display("infra: arbiter, request to grant %0d cycles, grant to word 2 cycles, request to word %0d",
                 lane_grant_cycle[1] - lane_issue_cycle[1], lane_grant_cycle[1] - lane_issue_cycle[1] + 2);

        // every lane on one bank in one cycle: granted in turn
        @(posedge clk_core);
        start = core_cycle + 2;
        for (int lane = 0; lane < LANES; lane++) begin
            plan(lane, start, 16'h0040 + 16'(lane) * 4);
        end
        wait_lanes_idle();
        for (int lane = 1; lane < LANES; lane++) begin
            if (lane_grant_cycle[lane] != lane_grant_cycle[lane - 1] + 1) begin
                fail($sformatf("bank 0 granted lane %0d in cycle %0d, lane %0d in cycle %0d",
                               lane - 1, lane_grant_cycle[lane - 1], lane, lane_grant_cycle[lane]));
            end
        end
        $display("infra: arbiter, %0d lanes on bank 0 granted in lane order", LANES);

        // two lanes meet on bank 2, then on bank 3 with other lanes
        @(posedge clk_core);
        start = core_cycle + 2;
        plan(0, start, 16'h0102);
        plan(2, start, 16'h0206);
        plan(1, start + 4, 16'h0303);
        plan(3, start + 4, 16'h0407);
        plan(2, start + 4, 16'h050B);
        wait_lanes_idle();
        $display("infra: arbiter, meeting requests granted round-robin");

        // random traffic with contention
        $display("infra: arbiter, random traffic");
        random_traffic = 1'b1;
        wait_core(4000);
        random_traffic = 1'b0;
        wait_lanes_idle();
        for (int lane = 0; lane < LANES; lane++) begin
            if (grant_count[lane] != word_count[lane]) begin
                fail($sformatf("lane %0d: %0d grants, %0d words", lane, grant_count[lane], word_count[lane]));
            end
        end
        $display("infra: arbiter, %0d words to lane 0, longest wait for a grant %0d cycles",
                 word_count[0], max_wait);
    endtask

    // ------------------------------------------------------------------
    // AHB master

    bit check_protocol = 1'b1;

    task automatic ahb_transfer(input logic write, input logic [12:0] addr, input logic [31:0] data,
                                input logic [2:0] size, output logic error, output logic [31:0] rdata);
        logic ready;
        @(posedge hclk);
        #1;
        hsel = 1'b1;
        htrans = 2'b10;
        hwrite = write;
        haddr = addr;
        hsize = size;
        do begin
            @(negedge hclk);
            ready = hreadyout;
            @(posedge hclk);
        end while (!ready);
        #1;
        hsel = 1'b0;
        htrans = 2'b00;
        hwrite = 1'b0;
        hwdata = write ? data : 32'hxxxx_xxxx;
        @(negedge hclk);
        if (hreadyout) begin
            error = 1'b0;
            rdata = hrdata;
            if (hresp) begin
                fail($sformatf("address %h: hresp with hreadyout in the first cycle", addr));
            end
            @(posedge hclk);
            #1;
        end else begin
            error = 1'b1;
            rdata = 'x;
            if (!hresp) begin
                fail($sformatf("address %h: wait state without ERROR", addr));
            end
            @(posedge hclk);
            @(negedge hclk);
            if (!(hreadyout && hresp)) begin
                fail($sformatf("address %h: ERROR second cycle wrong", addr));
            end
            @(posedge hclk);
            #1;
        end
    endtask

    task automatic write_reg(logic [12:0] addr, logic [31:0] data, logic expect_error = 1'b0);
        logic error;
        logic [31:0] rdata;
        ahb_transfer(1'b1, addr, data, 3'd2, error, rdata);
        if (error !== expect_error) begin
            fail($sformatf("write %h to %h: %s, expected %s", data, addr,
                           error ? "ERROR" : "OKAY", expect_error ? "ERROR" : "OKAY"));
        end
    endtask

    task automatic read_reg(logic [12:0] addr, output logic [31:0] data, input logic expect_error = 1'b0);
        logic error;
        ahb_transfer(1'b0, addr, '0, 3'd2, error, data);
        if (error !== expect_error) begin
            fail($sformatf("read of %h: %s, expected %s", addr,
                           error ? "ERROR" : "OKAY", expect_error ? "ERROR" : "OKAY"));
        end
    endtask

    task automatic expect_reg(logic [12:0] addr, logic [31:0] expected);
        logic [31:0] data;
        read_reg(addr, data);
        if (data !== expected) begin
            fail($sformatf("read of %h gave %h, expected %h", addr, data, expected));
        end
    endtask

    // two transfers back to back, the second in the first one's data phase
    task automatic ahb_pair(input logic write1, input logic [12:0] addr1, input logic [31:0] data1,
                            input logic write2, input logic [12:0] addr2, input logic [31:0] data2,
                            output logic error1, output logic error2, output logic [31:0] rdata2);
        logic ready;
        @(posedge hclk);
        #1;
        hsel = 1'b1;
        htrans = 2'b10;
        hwrite = write1;
        haddr = addr1;
        hsize = 3'd2;
        do begin
            @(negedge hclk);
            ready = hreadyout;
            @(posedge hclk);
        end while (!ready);
        #1;
        hwrite = write2;
        haddr = addr2;
        hwdata = data1;
        @(negedge hclk);
        error1 = !hreadyout;
        @(posedge hclk);
        if (error1) begin
            @(negedge hclk);
            @(posedge hclk);
        end
        #1;
        hsel = 1'b0;
        htrans = 2'b00;
        hwrite = 1'b0;
        hwdata = data2;
        @(negedge hclk);
        error2 = !hreadyout;
        rdata2 = hrdata;
        @(posedge hclk);
        if (error2) begin
            @(negedge hclk);
            @(posedge hclk);
        end
    endtask

    // ------------------------------------------------------------------
    // core ends of the handshakes

    logic [LANES-1:0][1:0] arm_meta;
    int   applied_delay = 6;
    bit   applied_hold = 1'b0;
    int   applied_wait[LANES];

    always @(posedge clk_core or negedge rst_core_elbow_n) begin
        if (!rst_core_elbow_n) begin
            arm_meta <= '0;
            applied_toggle <= '0;
            for (int lane = 0; lane < LANES; lane++) begin
                applied_wait[lane] = 0;
            end
        end else begin
            for (int lane = 0; lane < LANES; lane++) begin
                arm_meta[lane] <= {arm_meta[lane][0], arm_toggle[lane]};
                if (arm_meta[lane][1] != applied_toggle[lane] && !applied_hold) begin
                    applied_wait[lane]++;
                    if (applied_wait[lane] >= applied_delay) begin
                        applied_toggle[lane] <= arm_meta[lane][1];
                        applied_wait[lane] = 0;
                    end
                end
            end
        end
    end

    always @(negedge rst_core_elbow_n) begin
        handoff_toggle = '0;
        drop_toggle = 1'b0;
        short_toggle = 1'b0;
    end

    initial begin
        handoff_toggle = '0;
        drop_toggle = 1'b0;
        short_toggle = 1'b0;
    end

    task automatic write_dump(int buffer, int pass);
        for (int row = 0; row < 32; row++) begin
            @(posedge clk_core);
            #1;
            dump_wr_en = 2'(1 << buffer);
            dump_wr_addr = 8'(row);
            dump_wr_data = dump_value(buffer, row, pass);
        end
        @(posedge clk_core);
        #1;
        dump_wr_en = '0;
    endtask

    task automatic wait_core_ready();
        logic [31:0] data;
        int guard;
        guard = 0;
        do begin
            read_reg(ADDR_STATUS, data);
            guard++;
        end while (!data[2] && guard < 100);
        if (!data[2]) begin
            fail("CORE_READY never rose");
        end
    endtask

    // ------------------------------------------------------------------
    // register tests

    task automatic test_registers();
        logic [31:0] data;
        logic error1;
        logic error2;
        $display("infra: ahb, identity and reset values");
        expect_reg(ADDR_ID, 32'h5443_4F52);
        expect_reg(ADDR_CONFIG, 32'(LANES));
        expect_reg(ADDR_INTEG_LEN, 32'd4096);
        expect_reg(ADDR_THRESHOLD, 32'h0000_0E02);
        expect_reg(ADDR_CTRL, 32'h0);
        expect_reg(ADDR_IRQ_ENABLE, 32'h0);
        expect_reg(ADDR_DROP_COUNT, 32'h0);
        expect_reg(ADDR_SHORT_COUNT, 32'h0);

        $display("infra: ahb, read-only, unmapped and malformed accesses");
        write_reg(ADDR_ID, 32'h1, 1'b1);
        write_reg(ADDR_CONFIG, 32'h1, 1'b1);
        write_reg(ADDR_STATUS, 32'h1, 1'b1);
        write_reg(ADDR_DROP_COUNT, 32'h1, 1'b1);
        write_reg(ADDR_SHORT_COUNT, 32'h1, 1'b1);
        write_reg(ADDR_BUFFER0, 32'h1, 1'b1);
        write_reg(ADDR_BUFFER1 + 13'h3FC, 32'h1, 1'b1);
        read_reg(13'h02C, data, 1'b1);
        read_reg(13'h0FC, data, 1'b1);
        read_reg(lane_addr(0, 'h14), data, 1'b1);
        read_reg(lane_addr(0, 'h1C), data, 1'b1);
        read_reg(lane_addr(LANES, 0), data, 1'b1);
        read_reg(13'h200, data, 1'b1);
        read_reg(13'h0FFC, data, 1'b1);
        read_reg(13'h1800, data, 1'b1);
        read_reg(13'h1FFC, data, 1'b1);
        read_reg(13'h002, data, 1'b1);
        ahb_transfer(1'b0, ADDR_ID, '0, 3'd1, error1, data);
        if (!error1) begin
            fail("halfword read not refused");
        end
        ahb_transfer(1'b1, ADDR_IRQ_ENABLE, 32'h1F, 3'd0, error1, data);
        if (!error1) begin
            fail("byte write not refused");
        end
        expect_reg(ADDR_IRQ_ENABLE, 32'h0);
        expect_reg(ADDR_RELEASE, 32'h0);

        $display("infra: ahb, control and configuration");
        write_reg(ADDR_IRQ_ENABLE, 32'hFFFF_FFFF);
        expect_reg(ADDR_IRQ_ENABLE, 32'h1F);
        write_reg(ADDR_IRQ_ENABLE, 32'h0);
        write_reg(ADDR_THRESHOLD, 32'hFFFF_FFFF);
        expect_reg(ADDR_THRESHOLD, 32'h0000_7F0F);
        if (threshold_a !== 4'hF || threshold_b !== 7'h7F) begin
            fail("threshold outputs do not follow the register");
        end
        write_reg(ADDR_INTEG_LEN, 32'd4095, 1'b1);
        write_reg(ADDR_INTEG_LEN, 32'd262145, 1'b1);
        write_reg(ADDR_INTEG_LEN, 32'h8000_1000, 1'b1);
        write_reg(ADDR_INTEG_LEN, 32'h0007_FFFF, 1'b1);
        expect_reg(ADDR_INTEG_LEN, 32'd4096);
        write_reg(ADDR_INTEG_LEN, 32'd262144);
        expect_reg(ADDR_INTEG_LEN, 32'd262144);
        write_reg(ADDR_INTEG_LEN, 32'd100000);
        expect_reg(ADDR_INTEG_LEN, 32'd100000);
        if (integ_len !== 19'd100000) begin
            fail("integ_len output does not follow the register");
        end
        write_reg(ADDR_CTRL, 32'h0000_00FF);
        expect_reg(ADDR_CTRL, 32'((1 << LANES) - 1));
        if (lane_enable !== '1) begin
            fail("lane_enable does not follow CTRL");
        end
        write_reg(ADDR_INTEG_LEN, 32'd8192, 1'b1);
        write_reg(ADDR_THRESHOLD, 32'h0000_0101, 1'b1);
        expect_reg(ADDR_INTEG_LEN, 32'd100000);
        expect_reg(ADDR_THRESHOLD, 32'h0000_7F0F);

        // a CTRL write in the data phase locks the next access at once
        ahb_pair(1'b1, ADDR_CTRL, 32'h0, 1'b1, ADDR_INTEG_LEN, 32'd8192, error1, error2, data);
        if (error1 || error2) begin
            fail("INTEG_LEN write right after disabling the lanes refused");
        end
        ahb_pair(1'b1, ADDR_CTRL, 32'h1, 1'b1, ADDR_THRESHOLD, 32'h0000_0E02, error1, error2, data);
        if (error1 || !error2) begin
            fail("THRESHOLD write right after enabling a lane accepted");
        end
        ahb_pair(1'b1, ADDR_CTRL, 32'h0, 1'b0, ADDR_CTRL, 32'h0, error1, error2, data);
        if (error1 || error2 || data !== 32'h0) begin
            fail($sformatf("read right after a CTRL write gave %h", data));
        end
        expect_reg(ADDR_INTEG_LEN, 32'd8192);
        write_reg(ADDR_THRESHOLD, 32'h0000_0E02);
    endtask

    task automatic test_models();
        logic [31:0] data;
        logic error1;
        logic error2;
        $display("infra: ahb, lane models and arming");
        wait_core_ready();
        for (int lane = 0; lane < LANES; lane++) begin
            for (int offset = 0; offset < 4; offset++) begin
                write_reg(lane_addr(lane, 4 * offset), 32'hC000_0000 | 32'(lane << 8) | 32'(offset));
            end
        end
        for (int lane = 0; lane < LANES; lane++) begin
            for (int offset = 0; offset < 4; offset++) begin
                expect_reg(lane_addr(lane, 4 * offset), 32'hC000_0000 | 32'(lane << 8) | 32'(offset));
            end
            if (model_delay[lane] !== (32'hC000_0000 | 32'(lane << 8))
                || model_phase_rate[lane] !== (32'hC000_0003 | 32'(lane << 8))) begin
                fail($sformatf("lane %0d model outputs do not follow the registers", lane));
            end
        end

        // hold the core's copy so that ARMED stays up
        applied_hold = 1'b1;
        write_reg(lane_addr(1, 'h10), 32'h0);
        expect_reg(lane_addr(1, 'h10), 32'h0);
        write_reg(lane_addr(1, 'h10), 32'h1);
        expect_reg(lane_addr(1, 'h10), 32'h1);
        expect_reg(ADDR_STATUS, 32'h0000_0204);
        write_reg(lane_addr(1, 'h00), 32'h1234_5678, 1'b1);
        write_reg(lane_addr(1, 'h0C), 32'h1234_5678, 1'b1);
        write_reg(lane_addr(1, 'h10), 32'h1, 1'b1);
        expect_reg(lane_addr(1, 'h00), 32'hC000_0100);
        write_reg(lane_addr(0, 'h00), 32'hC000_0000);
        applied_hold = 1'b0;
        wait_core(20);
        expect_reg(lane_addr(1, 'h10), 32'h0);
        expect_reg(ADDR_STATUS, 32'h0000_0004);
        write_reg(lane_addr(1, 'h00), 32'hC000_0100);

        // an ARM write in the data phase locks the model at once
        applied_hold = 1'b1;
        ahb_pair(1'b1, lane_addr(LANES - 2, 'h10), 32'h1, 1'b1, lane_addr(LANES - 2, 'h08), 32'hDEAD_BEEF,
                 error1, error2, data);
        if (error1 || !error2) begin
            fail("model write right after ARM accepted");
        end
        ahb_pair(1'b1, lane_addr(LANES - 1, 'h10), 32'h1, 1'b0, ADDR_STATUS, 32'h0, error1, error2, data);
        if (error1 || error2 || data[12:8] !== 5'(3 << (LANES - 2))) begin
            fail($sformatf("STATUS right after ARM gave %h", data));
        end
        applied_hold = 1'b0;
        wait_core(20);
        expect_reg(ADDR_STATUS, 32'h0000_0004);
        expect_reg(lane_addr(LANES - 2, 'h08), 32'hC000_0002 | 32'((LANES - 2) << 8));
    endtask

    task automatic test_handoff();
        logic [31:0] data;
        int releases;
        $display("infra: ahb, dump buffer hand-off");
        read_reg(ADDR_BUFFER0, data, 1'b1);
        read_reg(ADDR_BUFFER1, data, 1'b1);
        write_reg(ADDR_IRQ_STATUS, 32'h1F);
        write_reg(ADDR_IRQ_ENABLE, 32'h04);
        write_dump(0, 1);
        @(posedge clk_core);
        handoff_toggle[0] = ~handoff_toggle[0];
        repeat (4) @(posedge hclk);
        if (!irq) begin
            fail("irq did not rise on READY[0]");
        end
        expect_reg(ADDR_STATUS, 32'h0000_0014);
        expect_reg(ADDR_IRQ_STATUS, 32'h0000_0004);
        for (int row = 0; row < 32; row++) begin
            expect_reg(ADDR_BUFFER0 + 13'(4 * row), dump_value(0, row, 1));
        end
        read_reg(ADDR_BUFFER1, data, 1'b1);
        releases = release_toggle;
        write_reg(ADDR_RELEASE, 32'h2);
        if (release_toggle !== 2'(releases)) begin
            fail("release of a buffer the host does not own was not ignored");
        end
        write_reg(ADDR_IRQ_STATUS, 32'h04);
        if (irq) begin
            fail("irq stayed up after READY[0] was cleared");
        end
        write_reg(ADDR_RELEASE, 32'h1);
        if (release_toggle !== 2'(releases ^ 1)) begin
            fail("release of buffer 0 did not toggle");
        end
        read_reg(ADDR_BUFFER0, data, 1'b1);
        expect_reg(ADDR_STATUS, 32'h0000_0004);

        // back-to-back buffer reads, no wait state
        write_dump(1, 2);
        handoff_toggle[1] = ~handoff_toggle[1];
        repeat (4) @(posedge hclk);
        begin
            logic error1;
            logic error2;
            ahb_pair(1'b0, ADDR_BUFFER1 + 13'h8, '0, 1'b0, ADDR_BUFFER1 + 13'hC, '0, error1, error2, data);
            if (error1 || error2 || data !== dump_value(1, 3, 2)) begin
                fail($sformatf("pipelined buffer read gave %h", data));
            end
        end

        // release in the same cycle as the hand-off of that buffer: ignored
        write_dump(0, 3);
        @(posedge hclk);
        #1;
        handoff_toggle[0] = ~handoff_toggle[0];
        releases = release_toggle;
        write_reg(ADDR_RELEASE, 32'h3);
        expect_reg(ADDR_STATUS, 32'h0000_0014);
        if (release_toggle !== 2'(releases ^ 2)) begin
            fail("release during the hand-off of the other buffer: wrong toggles");
        end
        expect_reg(ADDR_BUFFER0 + 13'h10, dump_value(0, 4, 3));
        write_reg(ADDR_RELEASE, 32'h1);
        expect_reg(ADDR_STATUS, 32'h0000_0004);

        // drop and short counts, and a DROP event meeting its clear
        write_reg(ADDR_IRQ_STATUS, 32'h1F);
        drop_toggle = ~drop_toggle;
        repeat (4) @(posedge hclk);
        short_toggle = ~short_toggle;
        repeat (4) @(posedge hclk);
        short_toggle = ~short_toggle;
        repeat (4) @(posedge hclk);
        expect_reg(ADDR_DROP_COUNT, 32'd1);
        expect_reg(ADDR_SHORT_COUNT, 32'd2);
        expect_reg(ADDR_IRQ_STATUS, 32'h10);
        @(posedge hclk);
        #1;
        drop_toggle = ~drop_toggle;
        write_reg(ADDR_IRQ_STATUS, 32'h10);
        expect_reg(ADDR_IRQ_STATUS, 32'h10);
        expect_reg(ADDR_DROP_COUNT, 32'd2);
        write_reg(ADDR_IRQ_STATUS, 32'h10);
        expect_reg(ADDR_IRQ_STATUS, 32'h00);
        write_reg(ADDR_IRQ_ENABLE, 32'h0);
    endtask

    task automatic soft_reset_core_pulse(int hclk_cycles);
        write_reg(ADDR_CTRL, 32'h0000_0100);
        repeat (hclk_cycles - 3) @(posedge hclk);
        write_reg(ADDR_CTRL, 32'h0000_0000);
    endtask

    task automatic test_core_reset();
        logic [31:0] data;
        realtime start;
        $display("infra: core soft reset during a hand-off, minimum length, clk_core stopped");
        write_reg(ADDR_IRQ_STATUS, 32'h1F);
        applied_hold = 1'b1;
        write_reg(lane_addr(0, 'h10), 32'h1);
        write_dump(1, 4);
        handoff_toggle[1] = ~handoff_toggle[1];
        repeat (4) @(posedge hclk);
        expect_reg(ADDR_STATUS, 32'h0000_0124);
        core_run = 1'b0;
        soft_reset_core_pulse(4);
        if (rst_core_elbow_n || rst_core_east_n || rst_core_north_n) begin
            fail("a regional core reset did not assert with clk_core stopped");
        end
        applied_hold = 1'b0;

        // first access after the bit clears, with the core still in reset
        read_reg(ADDR_STATUS, data);
        if (data !== 32'h0) begin
            fail($sformatf("STATUS right after the core reset gave %h", data));
        end
        expect_reg(ADDR_IRQ_STATUS, 32'h08);
        write_reg(lane_addr(0, 'h10), 32'h1, 1'b1);
        write_reg(lane_addr(0, 'h00), 32'h1, 1'b1);
        write_reg(ADDR_RELEASE, 32'h2, 1'b1);
        read_reg(ADDR_BUFFER1, data, 1'b1);
        expect_reg(lane_addr(0, 'h00), 32'hC000_0000);

        // the core leaves reset once its clock runs
        core_run = 1'b1;
        start = $realtime;
        wait_core_ready();
        $display("infra: core ready within %0.1f ns of clk_core running again", $realtime - start);
        write_reg(lane_addr(0, 'h10), 32'h1);
        wait_core(20);
        expect_reg(ADDR_STATUS, 32'h0000_0004);

        $display("infra: core soft reset at the minimum length, clk_core running");
        fork
            begin
                @(negedge rst_core_east_n);
            end
            begin
                soft_reset_core_pulse(4);
            end
        join
        read_reg(ADDR_STATUS, data);
        start = $realtime;
        wait_core_ready();
        $display("infra: core ready within %0.1f ns of the soft reset bit clearing", $realtime - start);
    endtask

    // ------------------------------------------------------------------
    // loss monitors

    localparam int LOSS_CYCLES = 24;

    realtime worst_loss = 0;
    int      worst_restart = 0;

    task automatic lose_clock(int antenna, int wait_hclk, bit core_running);
        realtime lost_at;
        realtime irq_at;
        realtime last_edge;
        realtime flag_time;
        int restart_cycles;
        string name;
        name = antenna == 0 ? "A" : "B";

        // stop the clock at a random phase
        #($urandom_range(0, 15625) * 1ps);
        if (antenna == 0) begin
            smp_a_run = 1'b0;
        end else begin
            smp_b_run = 1'b0;
        end
        fork
            begin
                if (antenna == 0) begin
                    @(posedge smp_a_lost);
                end else begin
                    @(posedge smp_b_lost);
                end
                lost_at = $realtime;
            end
            begin
                @(posedge irq);
                irq_at = $realtime;
            end
        join_any
        #1;
        disable fork;
        last_edge = antenna == 0 ? last_rise_a : last_rise_b;
        flag_time = lost_at - last_edge;
        if (flag_time > worst_loss) begin
            worst_loss = flag_time;
        end
        if (flag_time > LOSS_CYCLES * core_period) begin
            fail($sformatf("loss of %s flagged %0.1f ns (%0.2f core cycles) after the last edge, limit %0d (%0.1f ns)",
                           name, flag_time, flag_time / core_period, LOSS_CYCLES, LOSS_CYCLES * core_period));
        end
        if (!irq || irq_at != lost_at) begin
            fail($sformatf("irq not raised on the edge that sets LOST_%s", name));
        end
        if ((antenna == 0 ? rst_smp_a_n : rst_smp_b_n) !== 1'b0) begin
            fail($sformatf("capture reset of %s not asserted on the loss", name));
        end
        if (core_running) begin
            wait_core(4);
            if ((antenna == 0 ? smp_a_held : smp_b_held) !== 1'b1) begin
                fail($sformatf("core does not see capture %s held", name));
            end
        end

        // restart after a while and count sample cycles to the release
        repeat (wait_hclk) @(posedge hclk);
        if (antenna == 0) begin
            smp_a_run = 1'b1;
        end else begin
            smp_b_run = 1'b1;
        end
        restart_cycles = 0;
        while ((antenna == 0 ? rst_smp_a_n : rst_smp_b_n) !== 1'b1 && restart_cycles < 200) begin
            if (antenna == 0) begin
                @(posedge clk_smp_a);
            end else begin
                @(posedge clk_smp_b);
            end
            restart_cycles++;
        end
        if (restart_cycles > worst_restart) begin
            worst_restart = restart_cycles;
        end
        if (restart_cycles > 64) begin
            fail($sformatf("capture %s released %0d sample cycles after the restart", name, restart_cycles));
        end
        if ((antenna == 0 ? smp_a_lost : smp_b_lost) !== 1'b0) begin
            fail($sformatf("LOST_%s still set after the restart", name));
        end
        if (core_running) begin
            wait_core(4);
            if ((antenna == 0 ? smp_a_held : smp_b_held) !== 1'b0) begin
                fail($sformatf("core still sees capture %s held", name));
            end
        end
    endtask

    task automatic test_loss();
        logic [31:0] data;
        $display("infra: loss monitor, running clocks stay clear");
        write_reg(ADDR_IRQ_STATUS, 32'h1F);
        repeat (2000) @(posedge hclk);
        if (smp_a_lost || smp_b_lost) begin
            fail("a running sample clock was declared lost");
        end
        expect_reg(ADDR_IRQ_STATUS, 32'h0);

        $display("infra: loss monitor, stopping and restarting each sample clock");
        write_reg(ADDR_IRQ_ENABLE, 32'h03);
        for (int round = 0; round < 24; round++) begin
            lose_clock(round % 2, $urandom_range(1, 20), 1'b1);
            expect_reg(ADDR_IRQ_STATUS, round % 2 == 0 ? 32'h1 : 32'h2);
            write_reg(ADDR_IRQ_STATUS, 32'h3);
            if (irq) begin
                fail("irq stayed up after LOSS was cleared");
            end
        end
        $display("infra: loss monitor, worst flag %0.1f ns (%0.2f core cycles of %0.3f ns) after the last edge",
                 worst_loss, worst_loss / core_period, core_period);
        $display("infra: loss monitor, limit %0d core cycles (%0.1f ns)", LOSS_CYCLES, LOSS_CYCLES * core_period);
        $display("infra: loss monitor, worst release %0d sample cycles after the restart", worst_restart);

        // loss with the core clock stopped
        core_run = 1'b0;
        lose_clock(0, 5, 1'b0);
        core_run = 1'b1;
        expect_reg(ADDR_STATUS, 32'h0000_0004);
        write_reg(ADDR_IRQ_STATUS, 32'h3);
        write_reg(ADDR_IRQ_ENABLE, 32'h0);

        $display("infra: capture soft reset A at the minimum length");
        write_reg(ADDR_CTRL, 32'h0000_0200);
        @(posedge hclk);
        #1;
        if (rst_smp_a_n !== 1'b0 || rst_smp_b_n !== 1'b1) begin
            fail("SOFT_RESET_A did not reset capture A alone");
        end
        write_reg(ADDR_CTRL, 32'h0000_0000);
        if (smp_a_held !== 1'b1) begin
            fail("core does not see capture A held during its soft reset");
        end
        repeat (4) @(posedge hclk);
        if (rst_smp_a_n !== 1'b1 || smp_a_lost) begin
            fail("capture A not released after its soft reset");
        end
        read_reg(ADDR_STATUS, data);
        if (data[1:0] !== 2'b00) begin
            fail("soft reset A raised a loss");
        end
    endtask

    // ------------------------------------------------------------------
    // clock stop and accesses with the core stopped

    task automatic test_clock_stop();
        int cycles;
        logic [31:0] data;
        $display("infra: clock-stop handshake");
        @(posedge clk_core);
        #1;
        core_stop_req = 1'b1;
        core_quiet = 1'b0;
        wait_core(5);
        if (!core_stop || core_stop_ack) begin
            fail("core_stop or core_stop_ack wrong before core_quiet");
        end
        #1;
        core_quiet = 1'b1;
        cycles = 0;
        while (!core_stop_ack && cycles < 20) begin
            @(posedge clk_core);
            #1;
            cycles++;
        end
        if (cycles != 1) begin
            fail($sformatf("core_stop_ack %0d cycles after core_quiet, expected 1", cycles));
        end
        core_run = 1'b0;

        // every access completes with clk_core stopped
        $display("infra: accesses with clk_core stopped");
        expect_reg(ADDR_ID, 32'h5443_4F52);
        write_reg(lane_addr(LANES - 1, 'h04), 32'h0BAD_CAFE);
        expect_reg(lane_addr(LANES - 1, 'h04), 32'h0BAD_CAFE);
        write_reg(lane_addr(LANES - 1, 'h10), 32'h1);
        expect_reg(ADDR_STATUS, 32'h0000_0004 | 32'(1 << (8 + LANES - 1)));
        write_reg(lane_addr(LANES - 1, 'h04), 32'h0, 1'b1);
        read_reg(ADDR_BUFFER0, data, 1'b1);
        core_run = 1'b1;
        wait_core(3);
        #1;
        core_stop_req = 1'b0;
        core_quiet = 1'b0;
        wait_core(2);
        #1;
        if (core_stop || core_stop_ack) begin
            fail("core_stop_ack did not fall two cycles after the request");
        end
        wait_core(20);
        expect_reg(ADDR_STATUS, 32'h0000_0004);
    endtask

    // ------------------------------------------------------------------
    // test mode and clock gate

    task automatic test_gate_and_test_mode();
        int pulses;
        $display("infra: clock gate");
        pulses = 0;
        @(negedge clk_core);
        gate_enable = 1'b0;
        fork
            begin
                repeat (10) @(posedge clk_core);
            end
            begin
                forever begin
                    @(posedge gated_clk);
                    pulses++;
                end
            end
        join_any
        disable fork;
        if (pulses != 0) begin
            fail("gated clock ran while disabled");
        end
        @(negedge clk_core);
        gate_enable = 1'b1;
        fork
            begin
                repeat (10) @(posedge clk_core);
            end
            begin
                forever begin
                    @(posedge gated_clk);
                    pulses++;
                end
            end
        join_any
        disable fork;
        if (pulses < 9) begin
            fail($sformatf("gated clock gave %0d pulses in 10 cycles", pulses));
        end

        $display("infra: test mode holds every reset inactive");
        @(negedge clk_core);
        gate_enable = 1'b0;
        test_mode = 1'b1;
        por_n = 1'b0;
        #50;
        if ({rst_core_elbow_n, rst_core_east_n, rst_core_north_n, rst_hclk_n,
             rst_smp_a_n, rst_smp_a_keep_n, rst_smp_b_n, rst_smp_b_keep_n, core_ready_h} !== '1) begin
            fail("a reset is active in test mode");
        end
        pulses = 0;
        fork
            begin
                repeat (5) @(posedge clk_core);
            end
            begin
                forever begin
                    @(posedge gated_clk);
                    pulses++;
                end
            end
        join_any
        disable fork;
        if (pulses < 4) begin
            fail("test mode did not enable the clock gate");
        end
        test_mode = 1'b0;
        #50;
        if ({rst_core_elbow_n, rst_core_east_n, rst_core_north_n, rst_hclk_n,
             rst_smp_a_n, rst_smp_a_keep_n, rst_smp_b_n, rst_smp_b_keep_n} !== '0) begin
            fail("por_n did not assert every reset at once");
        end
        por_n = 1'b1;
    endtask

    // ------------------------------------------------------------------
    // sequence

    initial begin
        logic [31:0] data;
        int seed;
        if ($value$plusargs("seed=%d", seed)) begin
            void'($urandom(seed));
        end
        $display("infra: power-on reset, %0d lanes", LANES);
        #($urandom_range(100000, 120000) * 1ps);
        por_n = 1'b1;

        // Start after the slave's reset synchronizer releases, because an
        // access sampled on the first two hclk edges after por_n gets ERROR.
        repeat (2) @(posedge hclk);
        read_reg(ADDR_ID, data);
        if (data !== 32'h5443_4F52) begin
            fail($sformatf("first access after por_n read %h", data));
        end
        if (rst_core_east_n !== 1'b1) begin
            wait (rst_core_east_n === 1'b1);
        end

        test_arbiter();
        test_registers();
        test_models();
        test_handoff();
        test_core_reset();
        test_loss();
        test_clock_stop();
        test_gate_and_test_mode();

        wait_core(10);
        if (errors == 0) begin
            $display("infra: all checks passed");
            $display("INFRA UNIT PASS");
        end else begin
            $display("infra: %0d errors", errors);
            $display("INFRA UNIT FAIL");
            $fatal(1, "infra unit bench failed");
        end
        $finish;
    end

endmodule
