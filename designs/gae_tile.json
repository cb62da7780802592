{
  "top": "gae_tile",
  "files": [
    "rtl/gae_pkg.sv",
    "rtl/clock_gate.sv",
    "rtl/clock_repeater.sv",
    "rtl/reset_sync.sv",
    "rtl/tile_weights.sv",
    "rtl/tile_pe_column.sv",
    "rtl/tile_ring.sv",
    "rtl/tile_result_pack.sv",
    "rtl/tile_result_fifo.sv",
    "rtl/tile_result_merge.sv",
    "rtl/gae_tile.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.833,
      "target_ns": 0.833
    }
  ],
  "reset": {
    "port": "w_rst_n",
    "active": "low",
    "sync": true
  },
  "more_resets": [],
  "bench": null,
  "spec": "doc/specification.rst",
  "model": "model/gae_model.py",
  "macros": [],
  "platform": "asap7",
  "flow": {
    "config": "flow/tile.mk",
    "sdc": [
      "constraints/gae_tile.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_cycles_per_node",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
