{
  "top": "lane_partition",
  "files": [
    "build/eco/rtl/repack_pkg.sv",
    "build/eco/rtl/common/*.sv",
    "build/eco/rtl/partition/*.sv"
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
    "port": "rst",
    "active": "high",
    "sync": true
  },
  "bench": {
    "top": "lane_partition_tb",
    "files": [
      "build/eco/tb/lane_partition_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload +seed=1",
      "+test=mixed +seed=2",
      "+test=mixed +seed=3",
      "+test=freeze +seed=4",
      "+test=hazard +seed=5",
      "+test=queue +seed=6",
      "+test=reset +seed=7",
      "+test=reset +seed=8",
      "+test=sweep +seed=9",
      "+test=late_forward +seed=10"
    ]
  },
  "spec": "doc/interface.rst",
  "model": null,
  "macros": [
    "fakeram_256x64",
    "fakeram7_256x32"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/lane_partition/config.mk",
    "sdc": [
      "flow/sdc/lane_partition.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
