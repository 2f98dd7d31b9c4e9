rtl/pagg_pkg.sv
rtl/pagg_reset_sync.sv
rtl/pagg_clock_gate.sv
rtl/pagg_way_ram.sv
rtl/pagg_slice_iq.sv
rtl/pagg_slice_evq.sv
rtl/pagg_slice_update.sv
rtl/pagg_slice_pipe.sv
rtl/pagg_slice.sv
tb/macros/fakeregfile_128x64.sv
tb/ICGx1_ASAP7_75t_R.sv
tests/cases/pagg_slice/pagg_slice_tb.sv
