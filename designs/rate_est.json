{
  "top": "rate_est",
  "files": [
    "rtl/sync_2ff.sv",
    "rtl/reset_sync.sv",
    "rtl/reset_tree.sv",
    "rtl/clock_gate.sv",
    "rtl/sram_256x128.sv",
    "rtl/sram_256x64.sv",
    "rtl/regfile_128x64.sv",
    "rtl/regfile_32x46.sv",
    "rtl/lane_level_buffer.sv",
    "rtl/lane_scan.sv",
    "rtl/lane_token.sv",
    "rtl/lane_energy_map.sv",
    "rtl/lane_extra_cost.sv",
    "rtl/lane_trim.sv",
    "rtl/rate_lane.sv",
    "rtl/rate_slice.sv",
    "rtl/ingress_stage.sv",
    "rtl/ingress.sv",
    "rtl/rate_sum_slice.sv",
    "rtl/rate_sum.sv",
    "rtl/egress.sv",
    "rtl/apb_regs.sv",
    "rtl/table_ctrl.sv",
    "rtl/table_store.sv",
    "rtl/cost_log.sv",
    "rtl/cost_expand.sv",
    "rtl/table_unit.sv",
    "rtl/rate_est.sv"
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
      "tb/rate_est_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 60,
    "plusargs": [
      "+test=workload",
      "+test=isolated +verilator+rand+reset+2 +verilator+seed+3",
      "+test=backpressure +verilator+rand+reset+2 +verilator+seed+4",
      "+test=neighbours +verilator+rand+reset+2 +verilator+seed+5",
      "+test=source_gaps +verilator+rand+reset+2 +verilator+seed+6",
      "+test=maxlevels +verilator+rand+reset+2 +verilator+seed+7",
      "+test=expansion +verilator+rand+reset+2 +verilator+seed+8",
      "+test=core_reset +verilator+rand+reset+2 +verilator+seed+1",
      "+test=apb_reset +verilator+rand+reset+2 +verilator+seed+2",
      "+test=apb_errors +verilator+rand+reset+2 +verilator+seed+9",
      "+test=eob_one +verilator+rand+reset+2 +verilator+seed+10",
      "+test=fields +verilator+rand+reset+2 +verilator+seed+11"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/rate_model.py",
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
