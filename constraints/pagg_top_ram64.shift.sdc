# =============================================================================
# pagg_top_ram64.shift.sdc    Derivative on 64-bit SRAMs, scan shift mode
# =============================================================================
# The 800 MHz grade's shift constraints. Only the staging SRAM's name
# differs.

set staging_ram fakeram_256x64
source [file join [file dirname [info script]] pagg_top.shift.sdc]
