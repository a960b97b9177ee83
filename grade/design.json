{
  "top": "haast_lsu",
  "files": [
    "build/grade900/source/rtl/lsu_pkg.sv",
    "build/grade900/source/rtl/lsu_sync.sv",
    "build/grade900/source/rtl/lsu_clock_gate.sv",
    "build/grade900/source/rtl/lsu_sram_data.sv",
    "build/grade900/source/rtl/lsu_sram_tag.sv",
    "build/grade900/source/rtl/lsu_apb.sv",
    "build/grade900/source/rtl/lsu_unit.sv",
    "build/grade900/source/rtl/lsu_issue.sv",
    "build/grade900/source/rtl/lsu_order.sv",
    "build/grade900/source/rtl/lsu_port_arb.sv",
    "build/grade900/source/rtl/lsu_pipe.sv",
    "build/grade900/source/rtl/lsu_l0.sv",
    "build/grade900/source/rtl/lsu_xbar.sv",
    "build/grade900/source/rtl/lsu_align.sv",
    "build/grade900/source/rtl/lsu_fill.sv",
    "build/grade900/source/rtl/haast_lsu.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.111,
      "target_ns": 1.111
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
    "sync": false
  },
  "more_resets": [
    {
      "port": "presetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "haast_lsu_tb",
    "files": [
      "build/grade900/source/tb/lsu_tb_pkg.sv",
      "build/grade900/source/tb/haast_lsu_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=workload_mixed",
      "+test=latency",
      "+test=split",
      "+test=cancel",
      "+test=order",
      "+test=fill_evict",
      "+test=errors",
      "+test=reset_core",
      "+test=reset_apb",
      "+test=random +seed=1",
      "+test=random +seed=2"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/specification.rst",
  "model": "model/lsu_ref.py",
  "macros": [
    "fakeram_256x64",
    "fakeram7_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "sdc/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_ops_per_kcycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "LD/ST computation unit request/go discussion"
    ]
  }
}
