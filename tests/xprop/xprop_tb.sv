// Reset X-propagation testbench
`timescale 1ns / 1ps

module xprop_tb;

    localparam realtime HCLK_PERIOD = 20.0;
    localparam realtime SMP_A_PERIOD = 15.625;
    localparam realtime SMP_B_PERIOD = 15.5;
    localparam realtime RESET_LENGTH = 300.0;
    localparam realtime SETTLE = 8 * HCLK_PERIOD;
    localparam realtime TRAFFIC = 5000.0;

    localparam logic [12:0] ADDR_ID = 13'h000;
    localparam logic [12:0] ADDR_CONFIG = 13'h004;
    localparam logic [12:0] ADDR_CTRL = 13'h008;
    localparam logic [12:0] ADDR_STATUS = 13'h00C;
    localparam logic [12:0] ADDR_IRQ_STATUS = 13'h010;
    localparam logic [12:0] ADDR_IRQ_ENABLE = 13'h014;
    localparam logic [12:0] ADDR_INTEG_LEN = 13'h018;
    localparam logic [12:0] ADDR_THRESHOLD = 13'h01C;
    localparam logic [12:0] ADDR_LANE0_ARM = 13'h110;
    localparam logic [12:0] ADDR_UNMAPPED = 13'h030;
    localparam logic [12:0] ADDR_BUFFER0 = 13'h1000;

    // every input starts at X
    logic        clk_core;
    logic        hclk;
    logic        clk_smp_a;
    logic        clk_smp_b;
    logic        por_n;
    logic        core_epoch;
    logic        core_stop_req;
    logic        test_mode;
    logic        scan_en;
    logic [7:0]  scan_in;
    logic [15:0] smp_a_data;
    logic        smp_a_valid;
    logic [15:0] smp_b_data;
    logic        smp_b_valid;
    logic        hsel;
    logic [12:0] haddr;
    logic [1:0]  htrans;
    logic        hwrite;
    logic [2:0]  hsize;
    logic [2:0]  hburst;
    logic [3:0]  hprot;
    logic [31:0] hwdata;
    wire         hready;
    wire         hreadyout;
    wire         hresp;
    wire  [31:0] hrdata;
    wire         irq;
    wire         core_stop_ack;
    wire  [7:0]  scan_out;

    // single slave on the bus
    assign hready = hreadyout;

    traunsee_cor dut (
        .clk_core      (clk_core),
        .por_n         (por_n),
        .core_epoch    (core_epoch),
        .core_stop_req (core_stop_req),
        .core_stop_ack (core_stop_ack),
        .test_mode     (test_mode),
        .scan_en       (scan_en),
        .scan_in       (scan_in),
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
        .hburst        (hburst),
        .hprot         (hprot),
        .hwdata        (hwdata),
        .hready        (hready),
        .hreadyout     (hreadyout),
        .hresp         (hresp),
        .hrdata        (hrdata),
        .irq           (irq)
    );

    // start the clocks and drive the inputs
    initial begin
        #5;
        {clk_core, hclk, clk_smp_a, clk_smp_b} = '0;
        por_n = 1'b0;
        core_epoch = 1'b0;
        core_stop_req = 1'b0;
        test_mode = 1'b0;
        scan_en = 1'b0;
        scan_in = '0;
        smp_a_data = '0;
        smp_a_valid = 1'b0;
        smp_b_data = '0;
        smp_b_valid = 1'b0;
        hsel = 1'b0;
        haddr = '0;
        htrans = 2'b00;
        hwrite = 1'b0;
        hsize = 3'b010;
        hburst = 3'b000;
        hprot = 4'b0011;
        hwdata = '0;
        $display("xprop: inputs driven, por_n low at %0.1f ns", $realtime);
    end

    // Take the core period from +period_ns before the first edge. A period that can put an
    // edge 0.3 ns after a whole nanosecond is refused, because the outputs are sampled there.
    realtime core_period = 6.25;
    int      core_half_ps;

    initial begin
        bit clash;
        void'($value$plusargs("period_ns=%f", core_period));
        core_half_ps = int'(core_period * 500.0);
        clash = 1'b0;
        for (int step = 0; step < 1000; step++) begin
            if ((step * core_half_ps) % 1000 == 300) begin
                clash = 1'b1;
            end
        end
        $display("xprop: clk_core period %0.3f ns", core_half_ps / 500.0);
        if (core_half_ps < 500 || core_half_ps > 10000 || clash) begin
            $display("xprop: FAIL clk_core period %0.3f ns, expected 1 to 20 ns with no edge on a sample",
                     core_period);
            $display("XPROP FAIL");
            $finish;
        end
        forever #(core_half_ps / 1000.0) if (por_n !== 1'bx) clk_core = ~clk_core;
    end

    always #(HCLK_PERIOD / 2) if (por_n !== 1'bx) hclk = ~hclk;
    always #(SMP_A_PERIOD / 2) if (por_n !== 1'bx) clk_smp_a = ~clk_smp_a;
    always #(SMP_B_PERIOD / 2) if (por_n !== 1'bx) clk_smp_b = ~clk_smp_b;

    // sample streams, both valid after reset
    logic [15:0] lfsr_a = 16'h1D2B;
    logic [15:0] lfsr_b = 16'h6E45;
    always @(posedge clk_smp_a) begin
        if (por_n === 1'b1) begin
            #1;
            lfsr_a = {lfsr_a[0] ^ lfsr_a[2] ^ lfsr_a[3] ^ lfsr_a[5], lfsr_a[15:1]};
            smp_a_data = lfsr_a;
            smp_a_valid = 1'b1;
        end
    end
    always @(posedge clk_smp_b) begin
        if (por_n === 1'b1) begin
            #1;
            lfsr_b = {lfsr_b[0] ^ lfsr_b[2] ^ lfsr_b[3] ^ lfsr_b[5], lfsr_b[15:1]};
            smp_b_data = lfsr_b;
            smp_b_valid = 1'b1;
        end
    end

    // Sample the control outputs 0.3 ns after each whole nanosecond, which falls on no clock
    // edge of the four periods, so that a value in flight within a time step is never read.
    localparam int OUTPUTS = 12;
    localparam string OUTPUT_NAME[OUTPUTS] = '{
        "core_stop_ack", "hreadyout", "hresp", "irq",
        "scan_out[0]", "scan_out[1]", "scan_out[2]", "scan_out[3]",
        "scan_out[4]", "scan_out[5]", "scan_out[6]", "scan_out[7]"};
    wire [OUTPUTS-1:0] watched = {scan_out, irq, hresp, hreadyout, core_stop_ack};
    bit checking = 1'b0;
    int samples = 0;
    int unknown = 0;
    int unknown_of[OUTPUTS];
    initial begin
        #0.3;
        forever begin
            #1;
            if (checking) begin
                samples++;
                if ($isunknown(watched)) begin
                    if (unknown < 5) begin
                        $display("xprop: FAIL at %0.1f ns: core_stop_ack %b hreadyout %b hresp %b irq %b scan_out %b",
                                 $realtime, core_stop_ack, hreadyout, hresp, irq, scan_out);
                    end
                    unknown++;
                    for (int index = 0; index < OUTPUTS; index++) begin
                        if ($isunknown(watched[index])) begin
                            unknown_of[index]++;
                        end
                    end
                end
            end
        end
    end

    // one AHB transfer, driven after the rising edge and sampled at the falling edge
    int errors = 0;
    int transfers = 0;

    task automatic transfer(input logic [12:0] address, input bit write, input logic [31:0] data,
                            output logic [31:0] read_data, output bit error);
        @(posedge hclk);
        #1;
        hsel = 1'b1;
        htrans = 2'b10;
        haddr = address;
        hwrite = write;
        do @(negedge hclk); while (hreadyout !== 1'b1);
        @(posedge hclk);
        #1;
        hsel = 1'b0;
        htrans = 2'b00;
        hwrite = 1'b0;
        hwdata = write ? data : '0;
        do @(negedge hclk); while (hreadyout !== 1'b1 && hresp !== 1'b1);
        if (hresp === 1'b1) begin
            do @(negedge hclk); while (hreadyout !== 1'b1);
        end
        read_data = hrdata;
        error = (hresp === 1'b1);
        transfers++;
    endtask

    task automatic expect_read(input logic [12:0] address, input logic [31:0] mask,
                               input logic [31:0] value);
        logic [31:0] data;
        bit error;
        transfer(address, 1'b0, '0, data, error);
        if (error || (data & mask) !== value) begin
            $display("xprop: FAIL read of 0x%03h gave %h (error %0b), expected %h under mask %h",
                     address, data, error, value, mask);
            errors++;
        end
    endtask

    task automatic expect_error(input logic [12:0] address);
        logic [31:0] data;
        bit error;
        transfer(address, 1'b0, '0, data, error);
        if (!error) begin
            $display("xprop: FAIL read of 0x%03h gave OKAY, expected ERROR", address);
            errors++;
        end
    endtask

    task automatic write(input logic [12:0] address, input logic [31:0] value);
        logic [31:0] data;
        bit error;
        transfer(address, 1'b1, value, data, error);
        if (error) begin
            $display("xprop: FAIL write of 0x%03h got ERROR", address);
            errors++;
        end
    endtask

    // reset, then register traffic until the end
    initial begin
        realtime finish_time;
        int rounds;
        #(RESET_LENGTH);
        por_n = 1'b1;
        $display("xprop: por_n high at %0.1f ns", $realtime);
        #(SETTLE);
        checking = 1'b1;
        $display("xprop: checking the control outputs from %0.1f ns", $realtime);
        finish_time = $realtime + TRAFFIC;

        write(ADDR_IRQ_ENABLE, 32'h0000_001F);
        rounds = 0;
        while ($realtime < finish_time) begin
            expect_read(ADDR_ID, 32'hFFFF_FFFF, 32'h5443_4F52);
            expect_read(ADDR_CONFIG, 32'h0000_000F, 32'd3);
            expect_read(ADDR_CTRL, 32'hFFFF_FFFF, 32'h0000_0000);
            expect_read(ADDR_STATUS, 32'h0000_0030, 32'h0000_0000);
            expect_read(ADDR_IRQ_ENABLE, 32'hFFFF_FFFF, 32'h0000_001F);
            expect_read(ADDR_IRQ_STATUS, 32'h0000_0000, 32'h0000_0000);
            expect_read(ADDR_INTEG_LEN, 32'hFFFF_FFFF, 32'd4096);
            expect_read(ADDR_THRESHOLD, 32'hFFFF_FFFF, 32'h0000_0E02);
            expect_read(ADDR_LANE0_ARM, 32'h0000_0001, 32'h0000_0000);
            expect_error(ADDR_UNMAPPED);
            expect_error(ADDR_BUFFER0);
            write(ADDR_IRQ_STATUS, 32'h0000_001F);
            rounds++;
            if (rounds % 5 == 0) begin
                $display("xprop: %0d transfers by %0.1f ns", transfers, $realtime);
            end
        end
        checking = 1'b0;

        for (int index = 0; index < OUTPUTS; index++) begin
            if (unknown_of[index] != 0) begin
                $display("xprop: FAIL %s unknown in %0d of %0d samples", OUTPUT_NAME[index],
                         unknown_of[index], samples);
            end
        end
        $display("xprop: %0d transfers, %0d samples of the control outputs, %0d unknown, %0d register faults",
                 transfers, samples, unknown, errors);
        if (unknown == 0 && errors == 0 && samples > 0) begin
            $display("XPROP PASS");
        end else begin
            $display("XPROP FAIL");
        end
        $finish;
    end

endmodule
