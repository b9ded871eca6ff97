{
  "top": "bfs_tile",
  "files": [
    "build/eco1/src/rtl/bfs_pkg.sv",
    "build/eco1/src/rtl/axi_regs.sv",
    "build/eco1/src/rtl/axi_regs_file.sv",
    "build/eco1/src/rtl/bank_bitmaps.sv",
    "build/eco1/src/rtl/bank_claim_queue.sv",
    "build/eco1/src/rtl/bank_input.sv",
    "build/eco1/src/rtl/bank_issue.sv",
    "build/eco1/src/rtl/bank_pending_table.sv",
    "build/eco1/src/rtl/bank_pipeline.sv",
    "build/eco1/src/rtl/bank_probe_queue.sv",
    "build/eco1/src/rtl/bank_record_fifo.sv",
    "build/eco1/src/rtl/bank_scanner.sv",
    "build/eco1/src/rtl/bank_sequencer.sv",
    "build/eco1/src/rtl/bfs_bank.sv",
    "build/eco1/src/rtl/bfs_pkg.sv",
    "build/eco1/src/rtl/bfs_tile.sv",
    "build/eco1/src/rtl/clock_gate.sv",
    "build/eco1/src/rtl/density_est.sv",
    "build/eco1/src/rtl/edge_stream.sv",
    "build/eco1/src/rtl/edge_stream_claims.sv",
    "build/eco1/src/rtl/edge_stream_remote.sv",
    "build/eco1/src/rtl/fifo_flops.sv",
    "build/eco1/src/rtl/offset_fetch.sv",
    "build/eco1/src/rtl/offset_fetch_beats.sv",
    "build/eco1/src/rtl/offset_fetch_ranges.sv",
    "build/eco1/src/rtl/offset_fetch_tails.sv",
    "build/eco1/src/rtl/offset_fetch_walk.sv",
    "build/eco1/src/rtl/page_req.sv",
    "build/eco1/src/rtl/probe_feeder.sv",
    "build/eco1/src/rtl/probe_xbar.sv",
    "build/eco1/src/rtl/probe_xbar_claim.sv",
    "build/eco1/src/rtl/probe_xbar_queue.sv",
    "build/eco1/src/rtl/record_pack.sv",
    "build/eco1/src/rtl/remote_in.sv",
    "build/eco1/src/rtl/remote_out.sv",
    "build/eco1/src/rtl/sram_bitmap.sv",
    "build/eco1/src/rtl/sram_frontier.sv",
    "build/eco1/src/rtl/sram_page.sv",
    "build/eco1/src/rtl/sram_record.sv",
    "build/eco1/src/rtl/tile_ctrl.sv",
    "build/eco1/src/rtl/work_queue.sv",
    "build/eco1/src/rtl/work_queue_extract.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.943,
      "target_ns": 0.943
    },
    {
      "port": "axi_clk",
      "period_ns": 1.886,
      "target_ns": 1.886
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "more_resets": [
    {
      "port": "axi_rst_n",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "bfs_tile_tb",
    "files": [
      "build/eco1/src/tb/tile_model.sv",
      "build/eco1/src/tb/tile_router.sv",
      "build/eco1/src/tb/bfs_tile_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=smoke",
      "+test=directed",
      "+test=random +seed=1",
      "+test=remote +seed=1",
      "+test=drain +seed=1",
      "+test=reset +seed=1",
      "+test=axi +seed=1",
      "+test=corner +seed=1",
      "+test=workload",
      "+test=workload_remote",
      "+test=map +seed=1",
      "+test=workload_map"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "build/eco1/src/tb/tile_model.sv",
  "macros": [
    "fakeram7_64x256",
    "fakeregfile_128x64",
    "fakeram_256x64",
    "fakeregfile_64x64",
    "bfs_bank"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/bfs_tile.func.sdc",
      "constraints/bfs_tile.clock_offset.sdc"
    ]
  },
  "goal": {
    "figure": "bench_probes_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
