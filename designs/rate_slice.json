{
  "top": "rate_slice",
  "files": [
    "rtl/sram_256x128.sv",
    "rtl/regfile_128x64.sv",
    "rtl/regfile_32x46.sv",
    "rtl/lane_level_buffer.sv",
    "rtl/lane_scan.sv",
    "rtl/lane_token.sv",
    "rtl/lane_energy_map.sv",
    "rtl/lane_extra_cost.sv",
    "rtl/rate_lane.sv",
    "rtl/rate_slice.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.84175,
      "target_ns": 0.84175
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "rate_est_tb",
    "files": [
      "rtl/sync_2ff.sv",
      "rtl/reset_sync.sv",
      "rtl/reset_tree.sv",
      "rtl/clock_gate.sv",
      "rtl/sram_256x64.sv",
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
      "rtl/rate_est.sv",
      "tb/rate_est_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 60,
    "instance": "dut.u_slice_nw",
    "plusargs": [
      "+test=workload",
      "+test=isolated",
      "+test=backpressure",
      "+test=neighbours",
      "+test=source_gaps",
      "+test=maxlevels",
      "+test=expansion",
      "+test=core_reset",
      "+test=apb_reset",
      "+test=apb_errors",
      "+test=eob_one",
      "+test=fields"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/rate_model.py",
  "macros": [
    "fakeram_256x128",
    "fakeregfile_128x64",
    "fakeregfile_32x46"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/slice/settings.tcl",
    "sdc": [
      "flow/constraints/rate_slice.sdc"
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
