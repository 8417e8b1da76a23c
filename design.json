{
  "top": "sce",
  "files": [
    "rtl/sce_clock_gate.sv",
    "rtl/sce_sram_feature.sv",
    "rtl/sce_sram_weight.sv",
    "rtl/sce_sync.sv",
    "rtl/sce_reset_sync.sv",
    "rtl/sce_cdc_handshake.sv",
    "rtl/sce_fill.sv",
    "rtl/sce_ring_counters.sv",
    "rtl/sce_ring_node.sv",
    "rtl/sce_index_port.sv",
    "rtl/sce_index_fifo.sv",
    "rtl/sce_sequencer.sv",
    "rtl/sce_bank_arbiter.sv",
    "rtl/sce_feature_bank.sv",
    "rtl/sce_gather_xbar.sv",
    "rtl/sce_lane_buffer.sv",
    "rtl/sce_weight_buffer.sv",
    "rtl/sce_mac_lane.sv",
    "rtl/sce_requant.sv",
    "rtl/sce_writeback.sv",
    "rtl/sce_core.sv",
    "rtl/sce.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.938,
      "target_ns": 0.938
    },
    {
      "port": "ring_clk",
      "period_ns": 5.0,
      "target_ns": 5.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "ring_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "sce_tb",
    "files": [
      "tb/sce_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": null,
    "plusargs": [
      "+test=workload",
      "+test=conflicts:1,conflicts:2",
      "+test=flags",
      "+test=swaps,fill_ahead",
      "+test=ring",
      "+test=core_reset:1,core_reset:2",
      "+test=ring_reset +seed=1",
      "+test=both_resets:1,both_resets:2",
      "+test=wb_backpressure",
      "+test=feature_order",
      "+test=handshake_reset",
      "+test=fill_abort,reset_after_fill"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/sce_model.py",
  "macros": [
    "fakeram_256x64",
    "fakeram7_2048x39"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_tile_group_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
