rtl/pagg_pkg.sv
rtl/pagg_top_pkg.sv
rtl/pagg_packer_pkg.sv
rtl/pagg_sync.sv
rtl/pagg_reset_sync.sv
rtl/pagg_clock_gate.sv
rtl/pagg_crc32.sv
rtl/pagg_skid.sv
rtl/pagg_lane_select.sv
rtl/pagg_dispatch.sv
rtl/pagg_ingress.sv
rtl/pagg_ring_node_config.sv
rtl/pagg_ring_node_stats.sv
rtl/pagg_cdc_handshake.sv
rtl/pagg_cdc_config.sv
rtl/pagg_cdc_snapshot.sv
rtl/pagg_counters.sv
rtl/pagg_top.sv
tb/ICGx1_ASAP7_75t_R.sv
tests/cases/pagg_top_control/pagg_slice_model.sv
tests/cases/pagg_top_control/pagg_packer_model.sv
tests/cases/pagg_top_control/pagg_top_control_tb.sv
