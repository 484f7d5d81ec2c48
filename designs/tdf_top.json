{
  "top": "tdf_top",
  "files": [
    "rtl/common/*.v",
    "rtl/slice/*.v",
    "rtl/top/*.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.941,
      "target_ns": 0.941
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "tdf_tb",
    "files": [
      "tb/tdf_ref_model.sv",
      "tests/cases/tdf_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload +seed=1",
      "+test=burst +seed=2",
      "+test=miss_storm +seed=3",
      "+test=config_race,locked_forward,locked_inject,locked_repair,unlock_write,locked_order,locked_states +seed=4",
      "+test=invalidate,install_priority +seed=5",
      "+test=errors +seed=6",
      "+test=backpressure +seed=7",
      "+test=reset +seed=8",
      "+test=random +seed=9",
      "+test=random +seed=10",
      "+test=random +seed=11",
      "+test=random +seed=12"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "tb/tdf_ref_model.sv",
  "macros": [
    "fakeram_256x64",
    "fakeram_256x128",
    "fakeregfile_64x64",
    "tdf_slice"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/tdf_top/config.mk",
    "sdc": [
      "constraints/tdf_top.func.sdc"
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
