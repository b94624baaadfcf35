{
  "top": "impulse_detector",
  "files": [
    "rtl/clock_gate.v",
    "rtl/reset_sync.v",
    "rtl/sram_2048x64.v",
    "rtl/sram_1024x64.v",
    "rtl/bist_port.v",
    "rtl/sample_in.v",
    "rtl/delay_line.v",
    "rtl/replica_in.v",
    "rtl/error_unit.v",
    "rtl/energy_unit.v",
    "rtl/detector.v",
    "rtl/marker.v",
    "rtl/revision_tie.v",
    "rtl/registers.v",
    "rtl/axi_slave.v",
    "rtl/impulse_detector.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 11.322,
      "target_ns": 11.322
    },
    {
      "port": "aclk",
      "period_ns": 22.644,
      "target_ns": 22.644
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "aresetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "impulse_detector_tb",
    "files": [
      "tb/impulse_detector_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 10,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=one_line",
      "+test=idle",
      "+test=settings",
      "+test=lag_limit",
      "+test=prefetch",
      "+test=misplaced",
      "+test=classtable",
      "+test=stall_order",
      "+test=core_reset",
      "+test=axi_reset",
      "+test=bist"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/impulse_model.py",
  "macros": [
    "RM_IHPSG13_1P_2048x64_c2_bm_bist",
    "RM_IHPSG13_1P_1024x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/settings.tcl",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
