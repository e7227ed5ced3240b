{
  "top": "lane_partition",
  "files": [
    "rtl/repack_pkg.sv",
    "rtl/common/*.sv",
    "rtl/partition/*.sv"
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
    "top": "repack_tb",
    "files": [
      "rtl/spine/*.sv",
      "rtl/repack.sv",
      "tb/repack_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "instance": "dut.u_part0",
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
