{
  "top": "afyon_cabac",
  "files": [
    "build/eco/src/rtl/cabac_clock_gate.v",
    "build/eco/src/rtl/cabac_sram.v",
    "build/eco/src/rtl/cabac_store.v",
    "build/eco/src/rtl/cabac_binarize.v",
    "build/eco/src/rtl/cabac_init.v",
    "build/eco/src/rtl/cabac_coder.v",
    "build/eco/src/rtl/cabac_hold.v",
    "build/eco/src/rtl/cabac_fork.v",
    "build/eco/src/rtl/cabac_spine.v",
    "build/eco/src/rtl/cabac_lane.v",
    "build/eco/src/rtl/cabac_sync.v",
    "build/eco/src/rtl/cabac_reset_sync.v",
    "build/eco/src/rtl/cabac_dispatch.v",
    "build/eco/src/rtl/cabac_collect.v",
    "build/eco/src/rtl/cabac_commit.v",
    "build/eco/src/rtl/cabac_regs.v",
    "build/eco/src/rtl/cabac_reg_cdc.v",
    "build/eco/src/rtl/afyon_cabac.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.952,
      "target_ns": 0.952
    },
    {
      "port": "clk_reg",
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
      "port": "rst_reg_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "afyon_cabac_tb",
    "files": [
      "build/eco/src/tb/afyon_cabac_tb.sv"
    ],
    "inc": [],
    "data": [
      "build/eco/src/tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=traffic +cases=build/eco/src/tests/cases/",
      "+test=backpressure +cases=build/eco/src/tests/cases/",
      "+test=forward +cases=build/eco/src/tests/cases/",
      "+test=commits +cases=build/eco/src/tests/cases/",
      "+test=lanes +cases=build/eco/src/tests/cases/",
      "+test=registers +cases=build/eco/src/tests/cases/",
      "+test=core_reset +verilator+rand+reset+2 +verilator+seed+7 +cases=build/eco/src/tests/cases/",
      "+test=reg_reset +verilator+rand+reset+2 +verilator+seed+11 +cases=build/eco/src/tests/cases/",
      "+test=workload +cases=build/eco/src/tests/cases/",
      "+test=contexts +cases=build/eco/src/tests/cases/",
      "+test=conservation +cases=build/eco/src/tests/cases/"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/spec.rst",
  "model": "model/cabac_model.py",
  "macros": [
    "fakeram_256x128",
    "cabac_lane"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/afyon_cabac/settings.tcl",
    "sdc": [
      "constraints/afyon_cabac.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_batch_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
