{
  "top": "repack",
  "files": [
    "rtl/repack_pkg.sv",
    "rtl/common/*.sv",
    "rtl/partition/*.sv",
    "rtl/spine/*.sv",
    "rtl/repack.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.909,
      "target_ns": 0.909
    },
    {
      "port": "ring_clk",
      "period_ns": 5.0,
      "target_ns": 5.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "ring_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "repack_tb",
    "files": [
      "tb/repack_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload +seed=1",
      "+test=mixed +seed=2",
      "+test=conflict +seed=3",
      "+test=evict +seed=4",
      "+test=pages +seed=5",
      "+test=drain +seed=6",
      "+test=backpressure +seed=7",
      "+test=ring +seed=8",
      "+test=reset_main +seed=9",
      "+test=reset_ring +seed=10",
      "+test=reset_both +seed=11",
      "+test=reuse +seed=12"
    ]
  },
  "spec": "doc/interface.rst",
  "model": null,
  "macros": [
    "lane_partition",
    "fakeram_256x64",
    "fakeram7_256x32"
  ],
  "platform": "asap7",
  "flow": {
    "config": null,
    "sdc": [
      "flow/sdc/repack.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
