{
  "top": "rxdsp_top",
  "files": [
    "build/lp2/source/rtl/common/*.v",
    "build/lp2/source/rtl/tile/*.v",
    "build/lp2/source/rtl/top/*.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "axi_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "rxdsp_tb",
    "files": [
      "tb/models/fakeregfile_128x64.v",
      "build/lp2/source/tb/rxdsp_tb.sv"
    ],
    "inc": [
      "build/lp2/source/tb"
    ],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=late_start",
      "+test=gaps",
      "+test=apply",
      "+test=apply_busy",
      "+test=axi_reset_apply",
      "+test=axi_phase",
      "+test=resets",
      "+test=overflow",
      "+test=regmap",
      "+test=passthrough",
      "+test=status_event"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "build/lp2/source/doc/specification.rst",
  "model": "model/rxdsp_model.py",
  "macros": [
    "fakeregfile_128x64",
    "rxdsp_tile"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/top_lp.cfg",
    "sdc": [
      "constraints/rxdsp_top_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_symbols_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
