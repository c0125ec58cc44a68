{
  "top": "traunsee_cor",
  "files": [
    "rtl/cor_sync.sv",
    "rtl/cor_reset_sync.sv",
    "rtl/cor_clock_gate.sv",
    "rtl/cor_sram_2p.sv",
    "rtl/cor_clock_reset.sv",
    "rtl/cor_capture.sv",
    "rtl/cor_timebase.sv",
    "rtl/cor_bank_arbiter.sv",
    "rtl/cor_read_xbar.sv",
    "rtl/cor_lane_fetch.sv",
    "rtl/cor_lane_correlator.sv",
    "rtl/cor_lane.sv",
    "rtl/cor_dump.sv",
    "rtl/cor_ahb_slave.sv",
    "rtl/traunsee_cor.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 6.25,
      "target_ns": 6.25
    },
    {
      "port": "hclk",
      "period_ns": 20.0,
      "target_ns": 20.0
    },
    {
      "port": "clk_smp_a",
      "period_ns": 15.625,
      "target_ns": 15.625
    },
    {
      "port": "clk_smp_b",
      "period_ns": 15.625,
      "target_ns": 15.625
    }
  ],
  "reset": {
    "port": "por_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "traunsee_cor_tb",
    "files": [
      "model/cor_model_pkg.sv",
      "tb/traunsee_cor_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=epochs +seed=1",
      "+test=handoff",
      "+test=limits",
      "+test=loss +seed=1",
      "+test=stops",
      "+test=core_reset",
      "+test=model_writes",
      "+test=resets +seed=3",
      "+test=ticks",
      "+test=registers",
      "+test=loss +seed=2"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/cor_model_pkg.sv",
  "macros": [
    "RM_IHPSG13_2P_256x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "An FPGA-DSP Digital Tomograph with USB Connectivity"
    ]
  }
}
