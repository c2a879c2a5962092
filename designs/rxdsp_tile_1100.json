{
  "top": "rxdsp_tile",
  "files": [
    "rtl/common/clock_gate.v",
    "rtl/tile/*.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.909,
      "target_ns": 0.909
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
      "rtl/common/clock_mux.v",
      "rtl/common/sync_2ff.v",
      "rtl/common/sram_2p_128x64.v",
      "rtl/top/*.v",
      "tb/models/fakeregfile_128x64.v",
      "tb/rxdsp_tb.sv"
    ],
    "inc": [
      "tb"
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
  "spec": "doc/specification.rst",
  "model": "model/rxdsp_model.py",
  "macros": [],
  "platform": "asap7",
  "flow": {
    "config": "flow/tile_1100.cfg",
    "sdc": [
      "constraints/rxdsp_tile_1100_func.sdc"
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
