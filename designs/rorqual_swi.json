{
  "top": "rorqual_swi",
  "files": [
    "rtl/swi_pkg.sv",
    "rtl/swi_clock_gate.sv",
    "rtl/swi_clock_mux.sv",
    "rtl/swi_sync.sv",
    "rtl/swi_reset_sync.sv",
    "rtl/swi_sram_256x128.sv",
    "rtl/swi_srx_capture.sv",
    "rtl/swi_row_fifo.sv",
    "rtl/swi_lane_ctrl.sv",
    "rtl/swi_lane_step.sv",
    "rtl/swi_out_chain.sv",
    "rtl/swi_lane.sv",
    "rtl/swi_sram_256x256.sv",
    "rtl/swi_sram_64x256.sv",
    "rtl/swi_clock_root.sv",
    "rtl/swi_step_seq.sv",
    "rtl/swi_ring_half.sv",
    "rtl/swi_lane_link.sv",
    "rtl/swi_out_gather.sv",
    "rtl/swi_cfg_regs.sv",
    "rtl/swi_stall_count.sv",
    "rtl/rorqual_swi.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.7407,
      "target_ns": 0.7407
    },
    {
      "port": "srx0_clk",
      "period_ns": 1.953125,
      "target_ns": 1.953125
    },
    {
      "port": "srx1_clk",
      "period_ns": 1.953125,
      "target_ns": 1.953125
    },
    {
      "port": "srx2_clk",
      "period_ns": 1.953125,
      "target_ns": 1.953125
    },
    {
      "port": "srx3_clk",
      "period_ns": 1.953125,
      "target_ns": 1.953125
    },
    {
      "port": "srx4_clk",
      "period_ns": 1.953125,
      "target_ns": 1.953125
    },
    {
      "port": "srx5_clk",
      "period_ns": 1.953125,
      "target_ns": 1.953125
    },
    {
      "port": "srx6_clk",
      "period_ns": 1.953125,
      "target_ns": 1.953125
    },
    {
      "port": "srx7_clk",
      "period_ns": 1.953125,
      "target_ns": 1.953125
    },
    {
      "port": "scan_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "cfg_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "srx_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "rorqual_swi_tb",
    "files": [
      "tb/models/fakeram_256x128.sv",
      "tb/models/fakeram7_256x256.sv",
      "tb/models/fakeram7_64x256.sv",
      "tb/rorqual_swi_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=regs,stall_regs",
      "+test=roi",
      "+test=silent,stall_clear",
      "+test=stall,stall_count",
      "+test=skew",
      "+test=length,lost_lookahead",
      "+test=rst_core,stall_rst_core,rst_core_stopped,rst_core_events",
      "+test=rst_cfg,stall_rst_cfg",
      "+test=rst_srx,stall_rst_srx,stop_row,stop_row_srx,rst_srx_no_edge",
      "+test=rst_all",
      "+test=test_mode"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/swi_model.py",
  "macros": [
    "fakeram7_256x256",
    "fakeram7_64x256",
    "fakeram_256x128",
    "swi_lane"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/rorqual_swi.func.sdc"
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
