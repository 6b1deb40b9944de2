{
  "top": "rate_slice",
  "files": [
    "build/eco/rtl/sram_256x128.sv",
    "build/eco/rtl/regfile_128x64.sv",
    "build/eco/rtl/regfile_32x46.sv",
    "build/eco/rtl/lane_level_buffer.sv",
    "build/eco/rtl/lane_scan.sv",
    "build/eco/rtl/lane_token.sv",
    "build/eco/rtl/lane_energy_map.sv",
    "build/eco/rtl/lane_extra_cost.sv",
    "build/eco/rtl/lane_trim.sv",
    "build/eco/rtl/rate_lane.sv",
    "build/eco/rtl/rate_slice.sv"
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
      "build/eco/tb/rate_slice_tb.sv"
    ],
    "inc": [],
    "data": [
      "build/eco/tests/cases"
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
      "+test=hold_pulses"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "build/eco/model/rate_model.py",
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
