// Reset net unit testbench

`timescale 1ns/1ps

module resets_tb;

    localparam int LANES = 3;
    localparam logic [12:0] ADDR_CTRL = 13'h008;
    localparam logic [12:0] ADDR_INTEG_LEN = 13'h018;
    localparam realtime HCLK_PERIOD = 20.0;
    localparam realtime SHORTEST_PERIOD = 7.4;
    localparam int RESET_NETS = 10;

    // run settings, from plusargs
    int spec_resets = 400;
    int short_resets = 200;
    int test_entries = 20;
    int por_pulses = 20;
    int spec_hold = 4;

    // clocks
    logic clk_core = 1'b0;
    logic hclk = 1'b0;
    logic clk_smp_a = 1'b0;
    logic clk_smp_b = 1'b0;
    bit   smp_a_run = 1'b1;
    bit   smp_b_run = 1'b1;

    // resets and control
    logic por_n = 1'b0;
    logic test_mode = 1'b0;
    logic smp_a_alive = 1'b0;
    logic smp_b_alive = 1'b0;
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

    // AHB and the core side of the handshakes
    logic                   hsel = 1'b0;
    logic [12:0]            haddr = '0;
    logic [1:0]             htrans = '0;
    logic                   hwrite = 1'b0;
    logic [31:0]            hwdata = '0;
    logic                   hreadyout;
    logic                   hresp;
    logic [31:0]            hrdata;
    logic                   irq;
    logic [LANES-1:0]       lane_enable;
    logic [18:0]            integ_len;
    logic [3:0]             threshold_a;
    logic [6:0]             threshold_b;
    logic [LANES-1:0][31:0] model_delay;
    logic [LANES-1:0][31:0] model_delay_rate;
    logic [LANES-1:0][31:0] model_phase;
    logic [LANES-1:0][31:0] model_phase_rate;
    logic [LANES-1:0]       arm_toggle;
    logic [LANES-1:0]       applied_toggle = '0;
    logic [1:0]             handoff_toggle = '0;
    logic [1:0]             release_toggle;
    logic                   drop_toggle = 1'b0;
    logic                   short_toggle = 1'b0;
    logic [1:0]             dump_rd_en;
    logic [7:0]             dump_rd_addr;

    int errors = 0;

    task automatic fail(string text);
        errors++;
        $display("resets: ERROR at %0.3f ns: %s", $realtime, text);
    endtask

    // Jitter the core and sample clocks, so that their edges slide across hclk.
    initial begin
        #($urandom_range(7000) / 1000.0);
        forever begin
            #($urandom_range(3700, 3800) / 1000.0);
            clk_core = ~clk_core;
        end
    end

    initial begin
        forever begin
            #10;
            hclk = ~hclk;
        end
    end

    initial begin
        #($urandom_range(15000) / 1000.0);
        forever begin
            #($urandom_range(7750, 7870) / 1000.0);
            if (smp_a_run || clk_smp_a) begin
                clk_smp_a = ~clk_smp_a;
            end
        end
    end

    initial begin
        #($urandom_range(15000) / 1000.0);
        forever begin
            #($urandom_range(7750, 7870) / 1000.0);
            if (smp_b_run || clk_smp_b) begin
                clk_smp_b = ~clk_smp_b;
            end
        end
    end

    // alive toggles, as the capture units keep them
    always @(posedge clk_smp_a or negedge rst_smp_a_keep_n) begin
        if (!rst_smp_a_keep_n) smp_a_alive <= 1'b0;
        else smp_a_alive <= ~smp_a_alive;
    end

    always @(posedge clk_smp_b or negedge rst_smp_b_keep_n) begin
        if (!rst_smp_b_keep_n) smp_b_alive <= 1'b0;
        else smp_b_alive <= ~smp_b_alive;
    end

    // core ends of the handshakes, reset with the elbow region
    always @(posedge clk_core or negedge rst_core_elbow_n) begin
        if (!rst_core_elbow_n) begin
            applied_toggle <= '0;
            handoff_toggle <= '0;
            drop_toggle <= 1'b0;
            short_toggle <= 1'b0;
        end else if ($urandom_range(15) == 0) begin
            applied_toggle <= applied_toggle ^ LANES'($urandom);
            handoff_toggle <= handoff_toggle ^ 2'($urandom);
            drop_toggle <= drop_toggle ^ 1'($urandom);
            short_toggle <= short_toggle ^ 1'($urandom);
        end
    end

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
        .core_stop_req    (1'b0),
        .core_quiet       (1'b1),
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

    cor_ahb_slave #(.NUM_LANES(LANES)) u_ahb (
        .hclk             (hclk),
        .rst_n            (rst_hclk_n),
        .test_mode        (1'b0),
        .core_ready_h     (core_ready_h),
        .hsel             (hsel),
        .haddr            (haddr),
        .htrans           (htrans),
        .hwrite           (hwrite),
        .hsize            (3'd2),
        .hburst           (3'd0),
        .hprot            (4'd3),
        .hwdata           (hwdata),
        .hready           (hreadyout),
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
        .dump_rd_data     ('0)
    );

    // ------------------------------------------------------------------
    // Handshake-end reset: the AND of the hclk reset stage, the synchronized
    // core readiness and the inverted core soft-reset bit.

    logic handshake_rst_n;
    logic ready_stage;
    logic soft_core;
    logic hclk_stage;

    assign handshake_rst_n = u_ahb.handshake_rst_n;
    assign ready_stage = u_clock_reset.u_ready_sync.stage2;
    assign soft_core = u_ahb.soft_reset_q[0];
    assign hclk_stage = u_clock_reset.u_hclk_reset.stage2;

    bit short_phase = 1'b0;
    int both_rise[2] = '{0, 0};
    int both_fall[2] = '{0, 0};
    int early_release[2] = '{0, 0};
    int release_runts = 0;
    int handshake_changes = 0;
    realtime hclk_rise = -1.0;
    realtime por_change = -1.0;
    realtime mode_change = -1.0;
    realtime handshake_fall = 0.0;
    realtime handshake_rise = -1.0;

    always @(posedge hclk) hclk_rise = $realtime;
    always @(por_n) por_change = $realtime;
    always @(test_mode) mode_change = $realtime;

    // Sample the sources in the active region of the edge, ahead of the
    // registers' updates, and again one picosecond later.
    always @(posedge hclk) begin
        logic [2:0] early;
        logic [2:0] late;
        logic net_early;
        early = {hclk_stage, ready_stage, soft_core};
        net_early = handshake_rst_n;
        #0.001;
        late = {hclk_stage, ready_stage, soft_core};
        if (!test_mode && por_n && early[2] && late[2]) begin
            if (!early[1] && late[1] && !early[0] && late[0]) begin
                both_rise[short_phase]++;
            end
            if (early[1] && !late[1] && early[0] && !late[0]) begin
                both_fall[short_phase]++;
                if (!short_phase) begin
                    fail("core readiness and the soft-reset bit fell on one edge");
                end
            end
        end
        if (!test_mode && net_early && handshake_rst_n && early != late) begin
            fail($sformatf("handshake reset stayed released while its sources went %b to %b",
                           early, late));
        end
    end

    // The handshake ends must stay in reset while the core is in reset.
    always @(negedge hclk) begin
        if (!test_mode && handshake_rst_n && !rst_core_elbow_n) begin
            early_release[short_phase]++;
            if (!short_phase) begin
                fail("handshake ends released while the core is in reset");
            end
        end
    end

    // A false assertion shows as a low pulse shorter than an hclk period, a
    // release runt as a high pulse of no width.
    always @(handshake_rst_n) begin
        handshake_changes++;
        if ($realtime != hclk_rise && $realtime != por_change && $realtime != mode_change
                && $realtime > 0.0) begin
            fail("handshake reset changed away from an hclk edge and a por_n or test_mode change");
        end
        if (handshake_rst_n === 1'b1) begin
            if ($realtime - handshake_fall < HCLK_PERIOD - 0.01 && $realtime != mode_change) begin
                fail($sformatf("handshake reset low for %0.3f ns only", $realtime - handshake_fall));
            end
            handshake_rise = $realtime;
        end else if (handshake_rst_n === 1'b0) begin
            if ($realtime == handshake_rise) begin
                release_runts++;
            end
            handshake_fall = $realtime;
        end
    end

    // ------------------------------------------------------------------
    // Domain and region resets

    logic [RESET_NETS-1:0] reset_nets;
    realtime last_change[RESET_NETS];
    int mode_changes[RESET_NETS];
    int assertions[RESET_NETS];
    bit leaving_test = 1'b0;

    assign reset_nets = {u_clock_reset.u_core_reset.flop_rst_n, u_clock_reset.core_sync_rst_n,
                         rst_core_north_n, rst_core_east_n, rst_core_elbow_n, rst_hclk_n,
                         rst_smp_b_keep_n, rst_smp_a_keep_n, rst_smp_b_n, rst_smp_a_n};

    string net_names[RESET_NETS] = '{"rst_smp_a_n", "rst_smp_b_n", "rst_smp_a_keep_n",
                                      "rst_smp_b_keep_n", "rst_hclk_n", "rst_core_elbow_n",
                                      "rst_core_east_n", "rst_core_north_n", "core_sync_rst_n",
                                      "u_core_reset.flop_rst_n"};

    initial begin
        for (int net = 0; net < RESET_NETS; net++) begin
            last_change[net] = 0.0;
            mode_changes[net] = 0;
            assertions[net] = 0;
        end
    end

    // In functional mode each net is one register output (or por_n and a
    // register for a synchronizer's own reset), so an assertion lasts at
    // least the shortest clock period. A release may be short, because a
    // reset can assert again at once.
    for (genvar net = 0; net < RESET_NETS; net++) begin : g_net
        always @(reset_nets[net]) begin
            if (!test_mode && !leaving_test && $realtime != mode_change && $realtime > 0.0
                    && reset_nets[net] === 1'b1 && $realtime != por_change
                    && $realtime - last_change[net] < SHORTEST_PERIOD) begin
                fail($sformatf("%s asserted for %0.3f ns only", net_names[net],
                               $realtime - last_change[net]));
            end
            if (leaving_test) begin
                mode_changes[net]++;
            end
            if (reset_nets[net] === 1'b0 && !test_mode && !leaving_test) begin
                assertions[net]++;
            end
            last_change[net] = $realtime;
        end
    end

    // ------------------------------------------------------------------
    // AHB master, one transfer a cycle with the data a cycle behind

    logic [31:0] data_pipe = '0;

    task automatic bus_cycle(input bit write, input logic [12:0] addr, input logic [31:0] data);
        @(posedge hclk);
        #1;
        hwdata = data_pipe;
        hsel = write;
        htrans = write ? 2'b10 : 2'b00;
        hwrite = write;
        haddr = addr;
        data_pipe = data;
    endtask

    task automatic idle(int cycles);
        repeat (cycles) bus_cycle(1'b0, '0, '0);
    endtask

    // Set the soft-reset bits for exactly `hold` hclk cycles, and return
    // once they are clear.
    task automatic soft_reset(logic [2:0] bits, int hold);
        bus_cycle(1'b1, ADDR_CTRL, {21'd0, bits, 8'd0});
        idle(hold - 1);
        bus_cycle(1'b1, ADDR_CTRL, 32'd0);
        idle(2);
    endtask

    task automatic por_pulse(realtime width);
        por_n = 1'b0;
        #(width);
        por_n = 1'b1;
    endtask

    // gap before the next reset, often short so that it meets the core's readiness
    function automatic int gap();
        return $urandom_range(1) ? $urandom_range(8) : $urandom_range(40);
    endfunction

    // Watch an idle bus from power-up: hreadyout must be high from the second
    // hclk edge and hresp OKAY from the third, whatever the response flops,
    // which have no reset, held before.
    int power_up_edges = 0;
    bit power_up_watch = 1'b1;
    int power_up_checks = 0;

    always @(posedge hclk) begin
        if (power_up_watch) begin
            power_up_edges <= power_up_edges + 1;
        end
    end

    always @(negedge hclk) begin
        if (power_up_watch && power_up_edges >= 2) begin
            power_up_checks++;
            if (hreadyout !== 1'b1) begin
                fail($sformatf("idle bus at power-up: hreadyout %b after edge %0d", hreadyout, power_up_edges));
            end
            if (power_up_edges >= 3 && hresp !== 1'b0) begin
                fail($sformatf("idle bus at power-up: hresp %b after edge %0d", hresp, power_up_edges));
            end
        end
    end

    // An INTEG_LEN write out of range gets ERROR in its data phase, straight
    // from hwdata. With por_n falling in its first cycle the response must
    // still end as it began: hreadyout high and hresp ERROR in the second.
    task automatic range_error_cut(realtime fall);
        bus_cycle(1'b1, ADDR_INTEG_LEN, 32'd1);
        bus_cycle(1'b0, '0, '0);
        #5;
        if (hreadyout !== 1'b0 || hresp !== 1'b1) begin
            fail($sformatf("range ERROR, first cycle: hreadyout %b hresp %b", hreadyout, hresp));
        end
        #(fall);
        por_n = 1'b0;
        @(posedge hclk);
        #1;
        if (hreadyout !== 1'b1 || hresp !== 1'b1) begin
            fail($sformatf("range ERROR cut by por_n, second cycle: hreadyout %b hresp %b", hreadyout, hresp));
        end
        @(posedge hclk);
        #1;
        if (hresp !== 1'b0) begin
            fail($sformatf("range ERROR cut by por_n: hresp %b after the response", hresp));
        end
        #120;
        por_n = 1'b1;
        idle(6);
    endtask

    // ------------------------------------------------------------------
    // Test sequence

    initial begin
        void'($value$plusargs("spec_resets=%d", spec_resets));
        void'($value$plusargs("short_resets=%d", short_resets));
        void'($value$plusargs("test_entries=%d", test_entries));
        void'($value$plusargs("por_pulses=%d", por_pulses));
        void'($value$plusargs("spec_hold=%d", spec_hold));

        $display("resets: power-on, idle bus");
        #150;
        por_n = 1'b1;
        idle(40);
        power_up_watch = 1'b0;
        $display("resets: idle bus at power-up checked at %0d falling edges", power_up_checks);
        if (power_up_checks < 8) begin
            fail("the idle bus at power-up was not checked");
        end

        $display("resets: INTEG_LEN range ERROR cut by por_n, 10 falls");
        for (int count = 0; count < 10; count++) begin
            range_error_cut(1.0 + count * 1.3);
        end

        $display("resets: %0d core soft resets of %0d to 12 hclk cycles", spec_resets, spec_hold);
        for (int count = 0; count < spec_resets; count++) begin
            soft_reset({$urandom_range(3) == 0, $urandom_range(3) == 0, 1'b1},
                       $urandom_range(spec_hold, 12));
            idle(gap());
            if (count % 50 == 25) begin
                smp_a_run = count % 100 != 25;
                smp_b_run = count % 100 == 25;
                idle(8);
                smp_a_run = 1'b1;
                smp_b_run = 1'b1;
                idle(8);
            end
        end

        $display("resets: %0d core soft resets of 1 to 3 hclk cycles, below the interface's minimum",
                 short_resets);
        short_phase = 1'b1;
        for (int count = 0; count < short_resets; count++) begin
            soft_reset(3'b001, $urandom_range(1, 3));
            idle(gap());
        end
        idle(20);
        short_phase = 1'b0;

        $display("resets: %0d power-on pulses during soft resets", por_pulses);
        for (int count = 0; count < por_pulses; count++) begin
            fork
                soft_reset(3'b111, $urandom_range(4, 12));
                begin
                    #($urandom_range(0, 200));
                    por_pulse(100.0 + $urandom_range(200));
                end
            join
            idle(gap() + 10);
        end

        $display("resets: %0d test-mode entries and exits under por_n", test_entries);
        for (int count = 0; count < test_entries; count++) begin
            idle($urandom_range(10));
            #($urandom_range(0, 19));
            por_n = 1'b0;
            #($urandom_range(5, 30));
            test_mode = 1'b1;
            idle($urandom_range(5, 20));
            if (reset_nets !== '1 || handshake_rst_n !== 1'b1) begin
                fail($sformatf("reset nets in test mode %b, handshake %b", reset_nets, handshake_rst_n));
            end
            #($urandom_range(0, 19));
            for (int net = 0; net < RESET_NETS; net++) mode_changes[net] = 0;
            leaving_test = 1'b1;
            test_mode = 1'b0;
            idle($urandom_range(2, 10));
            for (int net = 0; net < RESET_NETS; net++) begin
                if (mode_changes[net] > 1 || reset_nets[net] !== 1'b0) begin
                    fail($sformatf("%s made %0d changes on leaving test mode and ended at %b",
                                   net_names[net], mode_changes[net], reset_nets[net]));
                end
            end
            leaving_test = 1'b0;
            por_n = 1'b1;
            idle(40);
        end

        // cases reached
        for (int net = 0; net < RESET_NETS; net++) begin
            $display("resets: %s asserted %0d times in functional mode", net_names[net], assertions[net]);
        end
        $display("resets: handshake reset changed %0d times", handshake_changes);
        $display("resets: sources rising together, within the interface: %0d", both_rise[0]);
        $display("resets: sources falling together, within the interface: %0d", both_fall[0]);
        $display("resets: sources rising together, short soft resets: %0d", both_rise[1]);
        $display("resets: sources falling together, short soft resets: %0d", both_fall[1]);
        $display("resets: cycles with the handshake ends released and the core in reset, within the interface: %0d",
                 early_release[0]);
        $display("resets: the same, short soft resets: %0d", early_release[1]);
        $display("resets: release runts the simulator showed: %0d", release_runts);
        if (both_rise[0] == 0) begin
            fail("the sources never rose together within the interface");
        end
        if (both_fall[1] == 0) begin
            fail("the sources never fell together");
        end

        if (errors == 0) begin
            $display("RESETS PASS");
        end else begin
            $display("resets: %0d errors", errors);
            $display("RESETS FAIL");
            $error("resets: %0d errors", errors);
        end
        $finish;
    end

    // watchdog
    initial begin
        #20ms;
        $display("resets: ERROR watchdog expired");
        $display("RESETS FAIL");
        $fatal(1, "watchdog");
    end

endmodule
