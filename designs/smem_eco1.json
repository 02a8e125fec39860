{
  "top": "smem",
  "files": [
    "build/eco2/smem_eco1/src/rtl/smem_clock_gate.sv",
    "build/eco2/smem_eco1/src/rtl/smem_sync.sv",
    "build/eco2/smem_eco1/src/rtl/smem_sram.sv",
    "build/eco2/smem_eco1/src/rtl/smem_swizzle.sv",
    "build/eco2/smem_eco1/src/rtl/smem_intake.sv",
    "build/eco2/smem_eco1/src/rtl/smem_queue.sv",
    "build/eco2/smem_eco1/src/rtl/smem_issue.sv",
    "build/eco2/smem_eco1/src/rtl/smem_write_xbar.sv",
    "build/eco2/smem_eco1/src/rtl/smem_bank.sv",
    "build/eco2/smem_eco1/src/rtl/smem_read_xbar.sv",
    "build/eco2/smem_eco1/src/rtl/smem_transpose.sv",
    "build/eco2/smem_eco1/src/rtl/smem_return.sv",
    "build/eco2/smem_eco1/src/rtl/smem_regs.sv",
    "build/eco2/smem_eco1/src/rtl/smem.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.937,
      "target_ns": 0.937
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
      "build/eco2/smem_eco1/src/tb/fakeram_256x128.sv",
      "build/eco2/smem_eco1/src/tb/smem_ref.sv",
      "build/eco2/smem_eco1/src/tb/smem_tb.sv"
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
  "model": "build/eco2/smem_eco1/src/tb/smem_ref.sv",
  "macros": [
    "fakeram_256x128"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/smem_func.sdc"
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
