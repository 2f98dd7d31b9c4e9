.. ===========================================================================
.. 2026-12-23-pagg_slice-clock-tree.rst : slice clock tree and SRAM clocks
.. ===========================================================================

Slice clock tree and SRAM clocks
================================

The slice's tree is built from RVT buffers (``BUFx4`` to ``BUFx12f``) with a
skew bound of 30 ps and clock wires estimated on M5. The eight way SRAMs are
taken off ``core_clk`` before the tree is built, since the tree builder would
give them a tree of their own. Each SRAM then gets a ``BUFx12f`` in the
nearest row, whose input is tried on the nearest ungated tree net of every
level. The level whose estimated arrival at the SRAM's clock pins lies
closest to the mean register arrival is kept.

In the first run the SRAMs were hung before the constraints were read again
with ``clock_tree_built`` set. The mean register arrival then read 0 ps, every
SRAM went onto the root net and reached its clock pins about 100 ps before
the registers, and hold repair added 5,080 buffers. Reading the constraints
again right behind the tree fixed it. The SRAM report of run s02 reads::

    target arrival 279.4 ps at SS, 0.0 ps ahead of the mean register arrival
    u_pipe.g_way\[0\].u_ram.u_entry      4 clknet_leaf_3_core_clk   277.7
    u_pipe.g_way\[2\].u_ram.u_key        5 clknet_6_1__f_core_clk   279.1

A lead of 15 ps (SRAM clocks ahead of the registers, to ease hold at their
inputs) was tried in run s08 and dropped: it left the hold buffers at 3,580
against 3,571, because SRAM inputs are a small share of the ends that miss
hold. Most of them are scan inputs and registered slice inputs, whose input
delay is 0 ps from the mean clock arrival.

Runs are named as in the run table, less its prefix ``route-``. The
following table compares the runs at the clock tree stage, on placement
estimates.

=============================  ===========  ===========  ===========
Figure                         s01          s02          s10
=============================  ===========  ===========  ===========
SRAM clock arrival (SS)        157-186 ps   271-298 ps   as s02
Mean register arrival (SS)     280 ps       280 ps       233 ps
Hold buffers                   5,080        4,680        2,983
Worst setup slack, func        +71.0 ps     +92.1 ps     +112.7 ps
Worst hold slack at FF         +7.0 ps      +7.0 ps      +6.9 ps
Utilization                    61.1%        60.8%        59.5%
=============================  ===========  ===========  ===========

Run s10 has a buffer on every port (run record "Port buffers of the routed
slice"), which delays the registered inputs and took about 1,700 hold
buffers off.

The hold margin of 6 ps at this stage and at global route covers the 4 to
6 ps by which flat timing read hold inside a block worse than the block's
own timing. It was not varied, and the flat timing of the routed levels was
not yet run when this record was written.
