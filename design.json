{
  "top": "afyon_cabac",
  "files": [
    "rtl/cabac_clock_gate.v",
    "rtl/cabac_sram.v",
    "rtl/cabac_store.v",
    "rtl/cabac_binarize.v",
    "rtl/cabac_init.v",
    "rtl/cabac_coder.v",
    "rtl/cabac_hold.v",
    "rtl/cabac_fork.v",
    "rtl/cabac_spine.v",
    "rtl/cabac_lane.v",
    "rtl/cabac_sync.v",
    "rtl/cabac_reset_sync.v",
    "rtl/cabac_dispatch.v",
    "rtl/cabac_collect.v",
    "rtl/cabac_commit.v",
    "rtl/cabac_regs.v",
    "rtl/cabac_reg_cdc.v",
    "rtl/afyon_cabac.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.833,
      "target_ns": 0.833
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
      "tb/afyon_cabac_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=traffic",
      "+test=backpressure",
      "+test=forward",
      "+test=commits",
      "+test=lanes",
      "+test=registers",
      "+test=core_reset +verilator+rand+reset+2 +verilator+seed+7",
      "+test=reg_reset +verilator+rand+reset+2 +verilator+seed+11",
      "+test=workload",
      "+test=contexts",
      "+test=conservation",
      "+test=reset_write"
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
