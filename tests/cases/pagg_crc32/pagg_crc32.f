rtl/pagg_crc32.sv
tests/cases/pagg_crc32/pagg_crc32_tb.sv
