{
  "top": "tracker_lane",
  "files": [
    "rtl/clock_gate.sv",
    "rtl/mult_25x20.sv",
    "rtl/lane_hold.sv",
    "rtl/sram_512x32.sv",
    "rtl/sram_512x64.sv",
    "rtl/lane_bist.sv",
    "rtl/lane_control.sv",
    "rtl/lane_datapath.sv",
    "rtl/lane_divider.sv",
    "rtl/lane_host.sv",
    "rtl/lane_memory_port.sv",
    "rtl/tracker_lane.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 7.6923,
      "target_ns": 7.6923
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "lane_tb",
    "files": [
      "tb/lane_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 10,
    "plusargs": [
      "+test=workload",
      "+test=clear",
      "+test=window",
      "+test=priming",
      "+test=rotation",
      "+test=bist",
      "+test=reset",
      "+test=start_stop",
      "+test=edges"
    ],
    "timescale": "1ns/1ps",
    "defines": [
      "FUNCTIONAL"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/tracker_model.py",
  "macros": [
    "RM_IHPSG13_1P_512x64_c2_bm_bist",
    "RM_IHPSG13_1P_512x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/tracker_lane.sdc"
    ]
  },
  "goal": {
    "figure": "bench_mphasors_per_s",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  },
  "defines": [
    "FUNCTIONAL"
  ]
}
