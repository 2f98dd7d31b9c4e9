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
# Routing
# -----------------------------------------------------------------------------
# The global route's slews and loads are met with margin (worst slew 248 of
# 320 ps), yet the repair of limits on these wires buffered 12,572 nets with
# 15,930 cells, which overflowed the spine, where the 800 MHz top took 109.
# The limits are held again by the ECO stage on extracted wires.
set route(repair_design)     0
