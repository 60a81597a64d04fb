{
  "top": "cabac_lane",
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
    "rtl/cabac_lane.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.833,
      "target_ns": 0.833
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "afyon_cabac_tb",
    "files": [
      "rtl/cabac_sync.v",
      "rtl/cabac_reset_sync.v",
      "rtl/cabac_dispatch.v",
      "rtl/cabac_collect.v",
      "rtl/cabac_commit.v",
      "rtl/cabac_regs.v",
      "rtl/cabac_reg_cdc.v",
      "rtl/afyon_cabac.v",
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
    "timescale": "1ns/1ps",
    "instance": "dut.u_lane3"
  },
  "spec": "doc/spec.rst",
  "model": "model/cabac_model.py",
  "macros": [
    "fakeram_256x128"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/cabac_lane/settings.tcl",
    "sdc": [
      "constraints/cabac_lane.func.sdc"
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
