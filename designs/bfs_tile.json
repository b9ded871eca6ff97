{
  "top": "bfs_tile",
  "files": [
    "rtl/bfs_pkg.sv",
    "rtl/axi_regs.sv",
    "rtl/axi_regs_file.sv",
    "rtl/bank_bitmaps.sv",
    "rtl/bank_claim_queue.sv",
    "rtl/bank_input.sv",
    "rtl/bank_issue.sv",
    "rtl/bank_pending_table.sv",
    "rtl/bank_pipeline.sv",
    "rtl/bank_probe_queue.sv",
    "rtl/bank_record_fifo.sv",
    "rtl/bank_scanner.sv",
    "rtl/bank_sequencer.sv",
    "rtl/bfs_bank.sv",
    "rtl/bfs_pkg.sv",
    "rtl/bfs_tile.sv",
    "rtl/clock_gate.sv",
    "rtl/density_est.sv",
    "rtl/edge_stream.sv",
    "rtl/edge_stream_claims.sv",
    "rtl/edge_stream_remote.sv",
    "rtl/fifo_flops.sv",
    "rtl/offset_fetch.sv",
    "rtl/offset_fetch_beats.sv",
    "rtl/offset_fetch_ranges.sv",
    "rtl/offset_fetch_tails.sv",
    "rtl/offset_fetch_walk.sv",
    "rtl/page_req.sv",
    "rtl/probe_feeder.sv",
    "rtl/probe_xbar.sv",
    "rtl/probe_xbar_claim.sv",
    "rtl/probe_xbar_queue.sv",
    "rtl/record_pack.sv",
    "rtl/remote_in.sv",
    "rtl/remote_out.sv",
    "rtl/sram_bitmap.sv",
    "rtl/sram_frontier.sv",
    "rtl/sram_page.sv",
    "rtl/sram_record.sv",
    "rtl/tile_ctrl.sv",
    "rtl/work_queue.sv",
    "rtl/work_queue_extract.sv"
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
      "tb/tile_model.sv",
      "tb/tile_router.sv",
      "tb/bfs_tile_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=smoke",
      "+test=directed",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=remote +seed=1",
      "+test=remote +seed=2",
      "+test=drain +seed=1",
      "+test=reset +seed=1",
      "+test=axi +seed=1",
      "+test=corner +seed=1",
      "+test=workload",
      "+test=workload_remote"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "tb/tile_model.sv",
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
      "constraints/bfs_tile.func.sdc"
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