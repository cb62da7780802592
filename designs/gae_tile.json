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
      "period_ns": 0.769,
      "target_ns": 0.769
    }
  ],
  "reset": {
    "port": "w_rst_n",
    "active": "low",
    "sync": true
  },
  "more_resets": [],
  "bench": {
    "top": "mamey_gae_tb",
    "files": [
      "rtl/acc_ram.sv",
      "rtl/acc_bank.sv",
      "rtl/acc_control.sv",
      "rtl/agg_engine.sv",
      "rtl/agg_xbar.sv",
      "rtl/read_port.sv",
      "rtl/edge_fetch.sv",
      "rtl/agg_unit.sv",
      "rtl/weight_ram.sv",
      "rtl/weight_store.sv",
      "rtl/feeder.sv",
      "rtl/write_port.sv",
      "rtl/result_collect.sv",
      "rtl/layer_ctrl.sv",
      "rtl/cfg_regs.sv",
      "rtl/gae_end_strip.sv",
      "rtl/mamey_gae.sv",
      "tb/axi_memory.sv",
      "tb/axi_protocol_checker.sv",
      "tb/read_checker.sv",
      "tb/embedding_checker.sv",
      "tb/axil_manager.sv",
      "tb/axil_protocol_checker.sv",
      "tb/mamey_gae_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "timescale": "1ns/1ps",
    "seconds": 4,
    "plusargs": [
      "+test=workload +case=workload",
      "+test=regs +case=mixed",
      "+test=layers +case=extremes",
      "+test=chain +case=chain",
      "+test=stall +case=mixed",
      "+test=reorder +case=mixed",
      "+test=reset_core +case=mixed",
      "+test=reset_cfg +case=mixed",
      "+test=reset_both +case=mixed",
      "+test=layers +case=mixed +seed=7 +busy=45",
      "+test=layers +case=chain +seed=3",
      "+test=interleave +case=sustained"
    ],
    "instance": "dut.u_tile_0"
  },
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
