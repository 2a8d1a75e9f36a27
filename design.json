{
  "top": "rse",
  "files": [
    "rtl/rse_pkg.sv",
    "rtl/rse_sync.sv",
    "rtl/rse_reset_sync.sv",
    "rtl/rse_clock_gate.sv",
    "rtl/rse_sram_256x32.sv",
    "rtl/rse_sram_1024x8.sv",
    "rtl/rse_apb.sv",
    "rtl/rse_regs.sv",
    "rtl/rse_ingest.sv",
    "rtl/rse_seed.sv",
    "rtl/rse_issue.sv",
    "rtl/rse_isqrt.sv",
    "rtl/rse_lane.sv",
    "rtl/rse_decide.sv",
    "rtl/rse_engine.sv",
    "rtl/rse_result.sv",
    "rtl/rse.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 12.475,
      "target_ns": 12.475
    },
    {
      "port": "pclk",
      "period_ns": 40,
      "target_ns": 40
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
    "top": "rse_tb",
    "files": [
      "tb/rse_tb_pkg.sv",
      "tb/rse_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "timescale": "1ns/1ps",
    "seconds": 6,
    "plusargs": [
      "+test=sustained",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=framing",
      "+test=config",
      "+test=rings",
      "+test=tag_wrap",
      "+test=admission",
      "+test=backpressure",
      "+test=core_reset",
      "+test=apb_reset",
      "+test=both_resets"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/rse_model.py",
  "macros": [
    "sky130_sram_1kbyte_1rw1r_32x256_8",
    "sky130_sram_1kbyte_1rw1r_8x1024_8"
  ],
  "platform": "sky130hd",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "event_interval_cycles",
    "claimed": 360
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
