rtl/pagg_pkg.sv
rtl/pagg_top_pkg.sv
rtl/pagg_clock_gate.sv
rtl/pagg_crc32.sv
rtl/pagg_skid.sv
rtl/pagg_lane_select.sv
rtl/pagg_dispatch.sv
rtl/pagg_ingress.sv
tb/ICGx1_ASAP7_75t_R.sv
tests/cases/pagg_ingress/pagg_ingress_model_tb.sv
