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
    "rtl/lane_trim.sv",
    "rtl/rate_lane.sv",
    "rtl/rate_slice.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.84175,
      "target_ns": 0.8
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "rate_slice_tb",
    "files": [
      "tb/rate_slice_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 20,
    "plusargs": [
      "+test=workload",
      "+test=holds",
      "+test=catches",
      "+test=idle",
      "+test=scans",
      "+test=maxlevels",
      "+test=tables",
      "+test=source_gaps",
      "+test=core_reset",
      "+test=hold_pulses",
      "+test=backlog"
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
