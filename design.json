{
  "top": "dfr_top",
  "files": [
    "rtl/dfr_pkg.sv",
    "rtl/dfr_ahb_slave.sv",
    "rtl/dfr_bist_collar.sv",
    "rtl/dfr_buf_ctrl.sv",
    "rtl/dfr_carrier.sv",
    "rtl/dfr_carrier_regs.sv",
    "rtl/dfr_clock_gate.sv",
    "rtl/dfr_desc_queue.sv",
    "rtl/dfr_descramble.sv",
    "rtl/dfr_dispatch.sv",
    "rtl/dfr_frame_ctrl.sv",
    "rtl/dfr_mbist.sv",
    "rtl/dfr_pack.sv",
    "rtl/dfr_plsc_decode.sv",
    "rtl/dfr_port_fifo.sv",
    "rtl/dfr_reg_bridge.sv",
    "rtl/dfr_regs.sv",
    "rtl/dfr_reset_sync.sv",
    "rtl/dfr_snr_est.sv",
    "rtl/dfr_sof_detect.sv",
    "rtl/dfr_sram.sv",
    "rtl/dfr_sync.sv",
    "rtl/dfr_tap.sv",
    "rtl/dfr_top.sv",
    "rtl/dfr_xbar.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 11.764,
      "target_ns": 11.764
    },
    {
      "port": "hclk",
      "period_ns": 20.0,
      "target_ns": 20.0
    },
    {
      "port": "tck",
      "period_ns": 50.0,
      "target_ns": 50.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "hresetn",
      "active": "low",
      "sync": false
    },
    {
      "port": "trst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "dfr_tb",
    "files": [
      "tb/dfr_model_pkg.sv",
      "tb/dfr_tb_pkg.sv",
      "tb/dfr_tb_ahb.sv",
      "tb/dfr_tb_tap.sv",
      "tb/dfr_tb_source.sv",
      "tb/dfr_tb_sink.sv",
      "tb/dfr_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=mbist",
      "+test=pilots +seed=3",
      "+test=codes +seed=4",
      "+test=ports +seed=5",
      "+test=stall +seed=6",
      "+test=regs +seed=7",
      "+test=resets +seed=8",
      "+test=reset_sweep +seed=9",
      "+test=bist_traffic +seed=10",
      "+test=tap +seed=11",
      "+test=mix +seed=12"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/plan.rst",
  "model": "tb/dfr_model_pkg.sv",
  "macros": [
    "RM_IHPSG13_1P_2048x64_c2_bm_bist",
    "dfr_carrier"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/dfr_top/func.sdc"
    ]
  },
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
