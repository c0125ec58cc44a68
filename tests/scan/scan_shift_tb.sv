// Scan shift testbench
`timescale 1ns / 1ps

module scan_shift_tb;

    localparam int CHAINS = 8;
    localparam int MAX_LENGTH = 4096;
    localparam int EXTRA_BITS = 256;
    localparam realtime PERIOD = 40.0;

    // chain clocks: five on clk_core, then hclk, clk_smp_a, clk_smp_b
    localparam int CHAIN_CLOCK[CHAINS] = '{0, 0, 0, 0, 0, 1, 2, 3};

    logic [3:0]  clocks = '0;
    logic        por_n = 1'b1;
    logic        test_mode = 1'b1;
    logic        scan_en = 1'b1;
    logic [7:0]  scan_in = '0;
    wire  [7:0]  scan_out;
    wire         core_stop_ack;
    wire         hreadyout;
    wire         hresp;
    wire  [31:0] hrdata;
    wire         irq;

    traunsee_cor dut (
        .clk_core      (clocks[0]),
        .por_n         (por_n),
        .core_epoch    (1'b0),
        .core_stop_req (1'b0),
        .core_stop_ack (core_stop_ack),
        .test_mode     (test_mode),
        .scan_en       (scan_en),
        .scan_in       (scan_in),
        .scan_out      (scan_out),
        .clk_smp_a     (clocks[2]),
        .smp_a_data    (16'h0000),
        .smp_a_valid   (1'b0),
        .clk_smp_b     (clocks[3]),
        .smp_b_data    (16'h0000),
        .smp_b_valid   (1'b0),
        .hclk          (clocks[1]),
        .hsel          (1'b0),
        .haddr         (13'h0000),
        .htrans        (2'b00),
        .hwrite        (1'b0),
        .hsize         (3'b010),
        .hburst        (3'b000),
        .hprot         (4'b0000),
        .hwdata        (32'h0000_0000),
        .hready        (1'b1),
        .hreadyout     (hreadyout),
        .hresp         (hresp),
        .hrdata        (hrdata),
        .irq           (irq)
    );

    // Offset the four clocks by a quarter period each, so that no two chains shift on one edge.
    for (genvar clock = 0; clock < 4; clock++) begin : g_clock
        initial begin
            #(PERIOD / 4 * clock);
            forever #(PERIOD / 2) clocks[clock] = ~clocks[clock];
        end
    end

    int length[CHAINS];
    bit inverted[CHAINS];
    int cycles;
    int errors[CHAINS];
    int checked[CHAINS];

    // read the chain lengths that the script found
    initial begin
        for (int chain = 0; chain < CHAINS; chain++) begin
            if (!$value$plusargs($sformatf("length%0d=%%d", chain), length[chain])) begin
                $display("scan: FAIL no +length%0d", chain);
                $display("SCAN FAIL");
                $finish;
            end
            if (length[chain] < 1 || length[chain] > MAX_LENGTH - EXTRA_BITS) begin
                $display("scan: FAIL chain %0d length %0d out of range", chain, length[chain]);
                $display("SCAN FAIL");
                $finish;
            end
            inverted[chain] = $test$plusargs($sformatf("invert%0d", chain));
        end
        cycles = 0;
        for (int chain = 0; chain < CHAINS; chain++) begin
            cycles = (length[chain] > cycles) ? length[chain] : cycles;
        end
        cycles += EXTRA_BITS;
        $display("scan: %0d shift cycles at %0.0f ns on every clock", cycles, PERIOD);
    end

    // Drive and sample each chain on the falling edge of its clock. The bit driven at falling
    // edge f reaches scan_out at falling edge f + length.
    for (genvar chain = 0; chain < CHAINS; chain++) begin : g_chain
        logic [15:0] lfsr = 16'hACE1 ^ (16'h1357 * (chain + 1));
        bit sent[MAX_LENGTH];
        int edge_count = 0;

        initial begin
            #1;
            while (edge_count < cycles) begin
                @(negedge clocks[CHAIN_CLOCK[chain]]);
                if (edge_count >= length[chain]) begin
                    logic expected;
                    expected = sent[edge_count - length[chain]] ^ inverted[chain];
                    checked[chain]++;
                    if (scan_out[chain] !== expected) begin
                        if (errors[chain] < 5) begin
                            $display("scan: FAIL chain %0d bit %0d: scan_out %b, expected %b",
                                     chain, edge_count - length[chain], scan_out[chain], expected);
                        end
                        errors[chain]++;
                    end
                end
                sent[edge_count] = lfsr[0];
                scan_in[chain] = lfsr[0];
                lfsr = {lfsr[0] ^ lfsr[2] ^ lfsr[3] ^ lfsr[5], lfsr[15:1]};
                edge_count++;
            end
        end
    end

    // report progress, then each chain
    initial begin
        #1;
        for (int step = 1; step <= 4; step++) begin
            #(PERIOD * cycles / 4);
            $display("scan: %0d of %0d cycles shifted", step * cycles / 4, cycles);
        end
        #(PERIOD);
        begin
            int failed_chains;
            failed_chains = 0;
            for (int chain = 0; chain < CHAINS; chain++) begin
                if (checked[chain] != cycles - length[chain]) begin
                    $display("scan: FAIL chain %0d checked %0d bits, expected %0d",
                             chain, checked[chain], cycles - length[chain]);
                    failed_chains++;
                end else if (errors[chain] != 0) begin
                    $display("scan: FAIL chain %0d, %0d flops, %0d of %0d bits wrong",
                             chain, length[chain], errors[chain], checked[chain]);
                    failed_chains++;
                end else begin
                    $display("scan: chain %0d, %0d flops, %0d bits back after %0d cycles",
                             chain, length[chain], checked[chain], length[chain]);
                end
            end
            if (failed_chains == 0) begin
                $display("SCAN PASS");
            end else begin
                $display("SCAN FAIL");
            end
        end
        $finish;
    end

endmodule
