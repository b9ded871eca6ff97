{
  "top": "bfs_bank",
  "files": [
    "rtl/bfs_pkg.sv",
    "rtl/clock_gate.sv",
    "rtl/sram_bitmap.sv",
    "rtl/sram_frontier.sv",
    "rtl/sram_record.sv",
    "rtl/bank_*.sv",
    "rtl/bfs_bank.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.943,
      "target_ns": 0.943
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "bfs_bank_tb",
    "files": [
      "tb/bank_model.sv",
      "tb/bfs_bank_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 20,
    "plusargs": [
      "+test=directed",
      "+test=evict",
      "+test=backpressure",
      "+test=backpressure_mixed",
      "+test=reset",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=random +seed=3",
      "+test=random +seed=4"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "tb/bank_model.sv",
  "macros": [
    "fakeregfile_128x64",
    "fakeram_256x64",
    "fakeregfile_64x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/bfs_bank.func.sdc"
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