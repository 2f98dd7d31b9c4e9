rtl/pagg_pkg.sv
rtl/pagg_packer_pkg.sv
rtl/pagg_top_pkg.sv
rtl/pagg_cdc_config.sv
rtl/pagg_cdc_handshake.sv
rtl/pagg_cdc_snapshot.sv
rtl/pagg_clock_gate.sv
rtl/pagg_counters.sv
rtl/pagg_crc32.sv
rtl/pagg_dispatch.sv
rtl/pagg_egress.sv
rtl/pagg_evict_buffer.sv
rtl/pagg_ingress.sv
rtl/pagg_lane_select.sv
rtl/pagg_packer.sv
rtl/pagg_packer_queue.sv
rtl/pagg_reset_sync.sv
rtl/pagg_ring_node_config.sv
rtl/pagg_ring_node_stats.sv
rtl/pagg_skid.sv
rtl/pagg_slice.sv
rtl/pagg_slice_evq.sv
rtl/pagg_slice_iq.sv
rtl/pagg_slice_pipe.sv
rtl/pagg_slice_update.sv
rtl/pagg_stage_ram.sv
rtl/pagg_stage_ram64.sv
rtl/pagg_staging.sv
rtl/pagg_sync.sv
rtl/pagg_top.sv
rtl/pagg_way_ram.sv
tb/macros/fakeram_256x128.sv
tb/macros/fakeram_256x64.sv
tb/macros/fakeregfile_128x64.sv
tb/ICGx1_ASAP7_75t_R.sv
tests/cases/pagg_top_eoq/pagg_top_eoq_tb.sv
