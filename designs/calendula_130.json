{
  "top": "calendula",
  "files": [
    "rtl/sync_2ff.sv",
    "rtl/reset_sync.sv",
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
    "rtl/tracker_lane.sv",
    "rtl/adc_receiver.sv",
    "rtl/sample_buffer.sv",
    "rtl/result_port.sv",
    "rtl/metal_revision.sv",
    "rtl/spi_regs.sv",
    "rtl/bist_ctrl.sv",
    "rtl/calendula.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_in",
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
    "top": "calendula_tb",
    "files": [
      "tb/adc_model.sv",
      "tb/spi_host.sv",
      "tb/result_receiver.sv",
      "tb/pad_checker.sv",
      "tb/calendula_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=bist",
      "+test=restart",
      "+test=decimation",
      "+test=rotation",
      "+test=reset",
      "+test=innovation",
      "+test=registers",
      "+test=schedule",
      "+test=passes",
      "+test=edges",
      "+test=lost"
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
    "RM_IHPSG13_1P_512x32_c2_bm_bist",
    "tracker_lane"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/calendula.sdc"
    ]
  },
  "goal": {
    "figure": "bench_mbins_per_s",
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
