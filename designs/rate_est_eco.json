{
  "top": "rate_est",
  "files": [
    "build/eco/rtl/sync_2ff.sv",
    "build/eco/rtl/reset_sync.sv",
    "build/eco/rtl/reset_tree.sv",
    "build/eco/rtl/clock_gate.sv",
    "build/eco/rtl/sram_256x128.sv",
    "build/eco/rtl/sram_256x64.sv",
    "build/eco/rtl/regfile_128x64.sv",
    "build/eco/rtl/regfile_32x46.sv",
    "build/eco/rtl/lane_level_buffer.sv",
    "build/eco/rtl/lane_scan.sv",
    "build/eco/rtl/lane_token.sv",
    "build/eco/rtl/lane_energy_map.sv",
    "build/eco/rtl/lane_extra_cost.sv",
    "build/eco/rtl/lane_trim.sv",
    "build/eco/rtl/rate_lane.sv",
    "build/eco/rtl/rate_slice.sv",
    "build/eco/rtl/ingress_stage.sv",
    "build/eco/rtl/ingress.sv",
    "build/eco/rtl/rate_sum_slice.sv",
    "build/eco/rtl/rate_sum.sv",
    "build/eco/rtl/egress.sv",
    "build/eco/rtl/apb_regs.sv",
    "build/eco/rtl/table_ctrl.sv",
    "build/eco/rtl/table_store.sv",
    "build/eco/rtl/cost_log.sv",
    "build/eco/rtl/cost_expand.sv",
    "build/eco/rtl/table_unit.sv",
    "build/eco/rtl/rate_est.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.84175,
      "target_ns": 0.8
    },
    {
      "port": "pclk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "presetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "rate_est_tb",
    "files": [
      "build/eco/tb/rate_est_tb.sv"
    ],
    "inc": [],
    "data": [
      "build/eco/tests/cases"
    ],
    "seconds": 60,
    "plusargs": [
      "+test=workload",
      "+test=isolated",
      "+test=backpressure",
      "+test=neighbours",
      "+test=source_gaps",
      "+test=maxlevels",
      "+test=expansion",
      "+test=core_reset +verilator+rand+reset+2 +verilator+seed+1",
      "+test=apb_reset +verilator+rand+reset+2 +verilator+seed+2",
      "+test=apb_errors",
      "+test=eob_one",
      "+test=fields"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "build/eco/model/rate_model.py",
  "macros": [
    "fakeram_256x128",
    "fakeram_256x64",
    "fakeregfile_128x64",
    "fakeregfile_32x46",
    "rate_slice"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/top/settings.tcl",
    "sdc": [
      "flow/constraints/rate_est.sdc"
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
