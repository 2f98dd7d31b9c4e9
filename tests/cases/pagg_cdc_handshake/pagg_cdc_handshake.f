rtl/pagg_sync.sv
rtl/pagg_cdc_handshake.sv
tests/cases/pagg_cdc_handshake/pagg_cdc_handshake_tb.sv
