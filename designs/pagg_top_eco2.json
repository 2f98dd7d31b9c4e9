{
  "top": "pagg_top",
  "files": [
    "build/eco2/src/rtl/pagg_pkg.sv",
    "build/eco2/src/rtl/pagg_packer_pkg.sv",
    "build/eco2/src/rtl/pagg_top_pkg.sv",
    "build/eco2/src/rtl/pagg_cdc_config.sv",
    "build/eco2/src/rtl/pagg_cdc_handshake.sv",
    "build/eco2/src/rtl/pagg_cdc_snapshot.sv",
    "build/eco2/src/rtl/pagg_clock_gate.sv",
    "build/eco2/src/rtl/pagg_counters.sv",
    "build/eco2/src/rtl/pagg_crc32.sv",
    "build/eco2/src/rtl/pagg_dispatch.sv",
    "build/eco2/src/rtl/pagg_egress.sv",
    "build/eco2/src/rtl/pagg_evict_buffer.sv",
    "build/eco2/src/rtl/pagg_ingress.sv",
    "build/eco2/src/rtl/pagg_lane_select.sv",
    "build/eco2/src/rtl/pagg_packer.sv",
    "build/eco2/src/rtl/pagg_packer_queue.sv",
    "build/eco2/src/rtl/pagg_reset_sync.sv",
    "build/eco2/src/rtl/pagg_ring_node_config.sv",
    "build/eco2/src/rtl/pagg_ring_node_stats.sv",
    "build/eco2/src/rtl/pagg_skid.sv",
    "build/eco2/src/rtl/pagg_slice.sv",
    "build/eco2/src/rtl/pagg_slice_evq.sv",
    "build/eco2/src/rtl/pagg_slice_iq.sv",
    "build/eco2/src/rtl/pagg_slice_pipe.sv",
    "build/eco2/src/rtl/pagg_slice_update.sv",
    "build/eco2/src/rtl/pagg_stage_ram.sv",
    "build/eco2/src/rtl/pagg_staging.sv",
    "build/eco2/src/rtl/pagg_sync.sv",
    "build/eco2/src/rtl/pagg_top.sv",
    "build/eco2/src/rtl/pagg_way_ram.sv"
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
      "build/eco2/src/tb/pagg_hash_pkg.sv",
      "build/eco2/src/tb/pagg_tb_pkg.sv",
      "build/eco2/src/tb/pagg_cache_pkg.sv",
      "build/eco2/src/tb/pagg_scoreboard_pkg.sv",
      "build/eco2/src/tb/pagg_tb.sv"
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
  "model": "build/eco2/src/model/pagg_model.py",
  "macros": [
    "fakeram_256x128",
    "fakeregfile_128x64",
    "pagg_slice"
  ],
  "platform": "asap7",
  "flow": {
    "config": "eco/eco2/eco2.mk",
    "sdc": [
      "constraints/pagg_top.func.sdc"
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
