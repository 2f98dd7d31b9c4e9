# =============================================================================
# pagg_top_ram64.func.sdc    Derivative on 64-bit SRAMs, functional mode
# =============================================================================
# The 800 MHz grade's constraints. Only the staging SRAM's name differs.

set staging_ram fakeram_256x64
source [file join [file dirname [info script]] pagg_top.func.sdc]
