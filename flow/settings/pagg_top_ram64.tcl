# =============================================================================
# pagg_top_ram64.tcl    Layout settings of the derivative on 64-bit SRAMs
# =============================================================================

# The 800 MHz grade's settings, with the derivative's changes by stage
source flow/settings/pagg_top.tcl

# -----------------------------------------------------------------------------
# Floorplan
# -----------------------------------------------------------------------------
# Two rows of four SRAMs, each bank's halves in one column. Abutted rows put
# the south SRAM's top VDD bar 0.048 um from the north SRAM's bottom VSS
# bar, under the 0.072 um M4 spacing, so the rows stand 1.08 um apart.
set floorplan(ram_master)    fakeram_256x64
set floorplan(ram_rows)      2
set floorplan(ram_row_gap)   1.08

# -----------------------------------------------------------------------------
# Clock tree
# -----------------------------------------------------------------------------
# Each SRAM is its own sink, with a buffer of its own
set cts(macro_masters)       fakeram_256x64

# -----------------------------------------------------------------------------
# Repair, every stage
# -----------------------------------------------------------------------------
# No crosstalk repair. The router buffers nets into or over hardened blocks
# against noise from their neighbours, which no limit of sign-off asks for.
# Around the two rows of SRAMs that took 12,572 nets at global route, which
# overflowed the spine, and 1,470 nets at the ECO stage, which left 1.4 ps
# of setup at sign-off. Without it global route buffers 2 nets.
set design(crosstalk_repair) 0
