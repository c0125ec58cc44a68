// Reset net structure proof

module resets_formal #(
    parameter int LANES = 3
) (
    input logic                   clk_core,
    input logic                   hclk,
    input logic                   clk_smp_a,
    input logic                   clk_smp_b,
    input logic                   por_n,
    input logic                   test_mode,
    input logic                   smp_a_alive,
    input logic                   smp_b_alive,
    input logic                   core_stop_req,
    input logic                   core_quiet,
    input logic                   hsel,
    input logic [12:0]            haddr,
    input logic [1:0]             htrans,
    input logic                   hwrite,
    input logic [2:0]             hsize,
    input logic [31:0]            hwdata,
    input logic                   hready,
    input logic [LANES-1:0]       applied_toggle,
    input logic [1:0]             handoff_toggle,
    input logic                   drop_toggle,
    input logic                   short_toggle,
    input logic [1:0][31:0]       dump_rd_data,
    output logic [12:0]           holds,
    output logic [2:0]            handshake_sources
);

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
    logic [1:0]             release_toggle;
    logic [1:0]             dump_rd_en;
    logic [7:0]             dump_rd_addr;

    // units as the top connects them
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

    // register outputs that the reset nets are made of
    logic hclk_stage;
    logic ready_stage;
    logic soft_core;
    logic core_stage;
    logic [2:0] region;
    logic [1:0] capture_stage;
    logic [1:0] keep_stage;
    logic [1:0] capture_hold;

    assign hclk_stage = u_clock_reset.u_hclk_reset.stage2;
    assign ready_stage = u_clock_reset.u_ready_sync.stage2;
    assign soft_core = u_ahb.soft_reset_q[0];
    assign core_stage = u_clock_reset.u_core_reset.stage2;
    assign region = u_clock_reset.region_ready;
    assign capture_stage = {u_clock_reset.g_antenna[1].u_capture_reset.stage2,
                            u_clock_reset.g_antenna[0].u_capture_reset.stage2};
    assign keep_stage = {u_clock_reset.g_antenna[1].u_keep_reset.stage2,
                         u_clock_reset.g_antenna[0].u_keep_reset.stage2};
    assign capture_hold = {u_clock_reset.g_antenna[1].capture_hold,
                           u_clock_reset.g_antenna[0].capture_hold};

    assign handshake_sources = {hclk_stage, ready_stage, soft_core};

    // Each reset net in functional mode is one register output, or for the
    // handshake ends an AND of three register literals. In test mode every
    // reset is inactive.
    assign holds[0] = test_mode || (u_ahb.handshake_rst_n == (hclk_stage & ready_stage & !soft_core));
    assign holds[1] = test_mode || (rst_hclk_n == hclk_stage);
    assign holds[2] = test_mode || (u_clock_reset.core_sync_rst_n == core_stage);
    assign holds[3] = test_mode || ({rst_core_north_n, rst_core_east_n, rst_core_elbow_n} == region);
    assign holds[4] = test_mode || ({rst_smp_b_n, rst_smp_a_n} == capture_stage);
    assign holds[5] = test_mode || ({rst_smp_b_keep_n, rst_smp_a_keep_n} == keep_stage);
    assign holds[6] = test_mode || (u_clock_reset.u_core_reset.flop_rst_n == (por_n & !soft_core));
    assign holds[7] = test_mode || (u_clock_reset.u_hclk_reset.flop_rst_n == por_n);
    assign holds[8] = test_mode
        || ({u_clock_reset.g_antenna[1].u_capture_reset.flop_rst_n,
             u_clock_reset.g_antenna[0].u_capture_reset.flop_rst_n}
            == {por_n & !capture_hold[1], por_n & !capture_hold[0]});
    assign holds[9] = test_mode
        || ({u_clock_reset.g_antenna[1].u_keep_reset.flop_rst_n,
             u_clock_reset.g_antenna[0].u_keep_reset.flop_rst_n} == {por_n, por_n});
    assign holds[10] = !test_mode || u_ahb.handshake_rst_n;
    assign holds[11] = !test_mode
        || (&{rst_hclk_n, u_clock_reset.core_sync_rst_n, rst_core_elbow_n, rst_core_east_n,
              rst_core_north_n, rst_smp_a_n, rst_smp_b_n, rst_smp_a_keep_n, rst_smp_b_keep_n});
    assign holds[12] = !test_mode
        || (&{u_clock_reset.u_core_reset.flop_rst_n, u_clock_reset.u_hclk_reset.flop_rst_n,
              u_clock_reset.g_antenna[0].u_capture_reset.flop_rst_n,
              u_clock_reset.g_antenna[1].u_capture_reset.flop_rst_n,
              u_clock_reset.g_antenna[0].u_keep_reset.flop_rst_n,
              u_clock_reset.g_antenna[1].u_keep_reset.flop_rst_n});

endmodule
