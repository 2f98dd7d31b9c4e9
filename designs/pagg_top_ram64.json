{
  "top": "pagg_top",
  "files": [
    "rtl/pagg_pkg.sv",
    "rtl/pagg_packer_pkg.sv",
    "rtl/pagg_top_pkg.sv",
    "rtl/pagg_cdc_config.sv",
    "rtl/pagg_cdc_handshake.sv",
    "rtl/pagg_cdc_snapshot.sv",
    "rtl/pagg_clock_gate.sv",
    "rtl/pagg_counters.sv",
    "rtl/pagg_crc32.sv",
    "rtl/pagg_dispatch.sv",
    "rtl/pagg_egress.sv",
    "rtl/pagg_evict_buffer.sv",
    "rtl/pagg_ingress.sv",
    "rtl/pagg_lane_select.sv",
    "rtl/pagg_packer.sv",
    "rtl/pagg_packer_queue.sv",
    "rtl/pagg_reset_sync.sv",
    "rtl/pagg_ring_node_config.sv",
    "rtl/pagg_ring_node_stats.sv",
    "rtl/pagg_skid.sv",
    "rtl/pagg_slice.sv",
    "rtl/pagg_slice_evq.sv",
    "rtl/pagg_slice_iq.sv",
    "rtl/pagg_slice_pipe.sv",
    "rtl/pagg_slice_update.sv",
    "rtl/pagg_stage_ram64.sv",
    "rtl/pagg_staging.sv",
    "rtl/pagg_sync.sv",
    "rtl/pagg_top.sv",
    "rtl/pagg_way_ram.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1.25,
      "target_ns": 1.25
    },
    {
      "port": "ring_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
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
    "top": "pagg_tb",
    "files": [
      "tb/pagg_hash_pkg.sv",
      "tb/pagg_tb_pkg.sv",
      "tb/pagg_cache_pkg.sv",
      "tb/pagg_scoreboard_pkg.sv",
      "tb/pagg_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=same_key",
      "+test=set_conflict",
      "+test=seal",
      "+test=query_end",
      "+test=credit",
      "+test=ring",
      "+test=reset_core",
      "+test=reset_ring",
      "+test=reset_both",
      "+test=random +seed=1",
      "+test=credit_overflow"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/pagg_model.py",
  "macros": [
    "fakeram_256x64",
    "fakeregfile_128x64",
    "pagg_slice"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/layout.mk",
    "sdc": [
      "constraints/pagg_top_ram64.func.sdc"
    ]
  },
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  },
  "defines": [
    "PAGG_STAGING_RAM64"
  ]
}
