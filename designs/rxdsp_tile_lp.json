{
  "top": "rxdsp_tile",
  "files": [
    "build/lp2/source/rtl/common/clock_gate.v",
    "build/lp2/source/rtl/tile/*.v"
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
    "sync": true
  },
  "bench": {
    "top": "rxdsp_tb",
    "files": [
      "build/lp2/source/rtl/common/clock_mux.v",
      "build/lp2/source/rtl/common/sync_2ff.v",
      "build/lp2/source/rtl/common/sram_2p_128x64.v",
      "build/lp2/source/rtl/top/*.v",
      "tb/models/fakeregfile_128x64.v",
      "build/lp2/source/tb/rxdsp_tb.sv"
    ],
    "inc": [
      "build/lp2/source/tb"
    ],
    "data": [
      "tests/cases"
    ],
    "instance": "dut.u_tile_0",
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
      "+test=passthrough"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "build/lp2/source/doc/specification.rst",
  "model": "model/rxdsp_model.py",
  "macros": [],
  "platform": "asap7",
  "flow": {
    "config": "flow/tile_lp.cfg",
    "sdc": [
      "constraints/rxdsp_tile_func.sdc"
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
