{
  "top": "kahayan_ctu",
  "files": [
    "rtl/ctu_ahb_slave.sv",
    "rtl/ctu_back.sv",
    "rtl/ctu_bank_arbiter.sv",
    "rtl/ctu_bank_crossbar.sv",
    "rtl/ctu_check.sv",
    "rtl/ctu_clock_gate.sv",
    "rtl/ctu_front.sv",
    "rtl/ctu_maint.sv",
    "rtl/ctu_page_bank.sv",
    "rtl/ctu_queue.sv",
    "rtl/ctu_reset_sync.sv",
    "rtl/ctu_return_crossbar.sv",
    "rtl/ctu_sram_desc.sv",
    "rtl/ctu_sram_page.sv",
    "rtl/ctu_stage2.sv",
    "rtl/ctu_sync2.sv",
    "rtl/kahayan_ctu.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.943,
      "target_ns": 0.943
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
      "tb/ctu_ref_model.sv",
      "tb/ctu_tb.sv"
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
      "+test=model"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "tb/ctu_ref_model.sv",
  "macros": [
    "fakeram_256x128",
    "fakeram7_64x256"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/kahayan_ctu.flow.sdc"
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
