{
  "top": "kahayan_ctu",
  "files": [
    "build/kahayan_ctu_1200/src/rtl/ctu_ahb_slave.sv",
    "build/kahayan_ctu_1200/src/rtl/ctu_back.sv",
    "build/kahayan_ctu_1200/src/rtl/ctu_bank_arbiter.sv",
    "build/kahayan_ctu_1200/src/rtl/ctu_bank_crossbar.sv",
    "build/kahayan_ctu_1200/src/rtl/ctu_check.sv",
    "build/kahayan_ctu_1200/src/rtl/ctu_clock_gate.sv",
    "build/kahayan_ctu_1200/src/rtl/ctu_front.sv",
    "build/kahayan_ctu_1200/src/rtl/ctu_maint.sv",
    "build/kahayan_ctu_1200/src/rtl/ctu_page_bank.sv",
    "build/kahayan_ctu_1200/src/rtl/ctu_queue.sv",
    "build/kahayan_ctu_1200/src/rtl/ctu_reset_sync.sv",
    "build/kahayan_ctu_1200/src/rtl/ctu_return_crossbar.sv",
    "build/kahayan_ctu_1200/src/rtl/ctu_sram_desc.sv",
    "build/kahayan_ctu_1200/src/rtl/ctu_sram_page.sv",
    "build/kahayan_ctu_1200/src/rtl/ctu_stage2.sv",
    "build/kahayan_ctu_1200/src/rtl/ctu_sync2.sv",
    "build/kahayan_ctu_1200/src/rtl/kahayan_ctu.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.83,
      "target_ns": 0.83
    },
    {
      "port": "hclk",
      "period_ns": 2.5,
      "target_ns": 2.5
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "ahb_hresetn",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "ctu_tb",
    "files": [
      "build/kahayan_ctu_1200/src/tb/ctu_ref_model.sv",
      "build/kahayan_ctu_1200/src/tb/ctu_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=peak",
      "+test=faults",
      "+test=backpressure",
      "+test=ahb",
      "+test=resets",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=model",
      "+test=limits",
      "+test=reserved"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "build/kahayan_ctu_1200/src/tb/ctu_ref_model.sv",
  "macros": [
    "fakeram_256x128",
    "fakeram7_64x256"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/kahayan_ctu_1200.flow.sdc"
    ]
  },
  "goal": {
    "figure": "bench_throughput_tpc",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
