{
  "top": "smem",
  "files": [
    "build/g1200/src/rtl/smem_clock_gate.sv",
    "build/g1200/src/rtl/smem_sync.sv",
    "build/g1200/src/rtl/smem_sram.sv",
    "build/g1200/src/rtl/smem_swizzle.sv",
    "build/g1200/src/rtl/smem_intake.sv",
    "build/g1200/src/rtl/smem_queue.sv",
    "build/g1200/src/rtl/smem_issue.sv",
    "build/g1200/src/rtl/smem_write_xbar.sv",
    "build/g1200/src/rtl/smem_bank.sv",
    "build/g1200/src/rtl/smem_read_xbar.sv",
    "build/g1200/src/rtl/smem_transpose.sv",
    "build/g1200/src/rtl/smem_return.sv",
    "build/g1200/src/rtl/smem_regs.sv",
    "build/g1200/src/rtl/smem.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.833,
      "target_ns": 0.833
    },
    {
      "port": "pclk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "more_resets": [
    {
      "port": "presetn",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "smem_tb",
    "files": [
      "build/g1200/src/tb/fakeram_256x128.sv",
      "build/g1200/src/tb/smem_ref.sv",
      "build/g1200/src/tb/smem_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=conflicts",
      "+test=swizzle",
      "+test=transpose",
      "+test=order",
      "+test=backpressure",
      "+test=port_hold",
      "+test=apb",
      "+test=core_reset",
      "+test=apb_reset",
      "+test=read_starve",
      "+test=random +seed=1"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "build/g1200/src/tb/smem_ref.sv",
  "macros": [
    "fakeram_256x128"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/smem_1200_func.sdc"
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
