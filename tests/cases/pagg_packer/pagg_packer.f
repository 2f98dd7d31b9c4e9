rtl/pagg_pkg.sv
rtl/pagg_packer_pkg.sv
rtl/pagg_clock_gate.sv
rtl/pagg_evict_buffer.sv
rtl/pagg_packer_queue.sv
rtl/pagg_stage_ram.sv
rtl/pagg_staging.sv
rtl/pagg_egress.sv
rtl/pagg_packer.sv
tb/macros/fakeram_256x128.sv
tb/ICGx1_ASAP7_75t_R.sv
tests/cases/pagg_packer/pagg_packer_tb.sv
