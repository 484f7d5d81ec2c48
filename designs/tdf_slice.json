{
  "top": "tdf_slice",
  "files": [
    "rtl/common/tdf_clock_gate.v",
    "rtl/common/tdf_secded_enc.v",
    "rtl/common/tdf_secded_dec.v",
    "rtl/common/tdf_sram_256x64.v",
    "rtl/common/tdf_sram_256x128.v",
    "rtl/slice/*.v"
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
      "rtl/common/tdf_regfile_64x64.v",
      "rtl/top/*.v",
      "tb/tdf_ref_model.sv",
      "tests/cases/tdf_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "instance": "dut.u_slice0",
    "plusargs": [
      "+test=workload +seed=1",
      "+test=burst +seed=2",
      "+test=miss_storm +seed=3",
      "+test=config_race +seed=4",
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
    "fakeram_256x128",
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/tdf_slice/config.mk",
    "sdc": [
      "constraints/tdf_slice.func.sdc"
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
