.. ===========================================================================
.. integration.rst : notes for chip integration of rukwa-pagg
.. ===========================================================================

==================================
rukwa-pagg integration notes
==================================

1. Deliverables
===============

The block is delivered as two hardened levels, ``pagg_slice`` (placed four
times inside the top) and ``pagg_top``. ``make handoff`` writes the views of
each level into ``build/handoff/<level>/`` from the routed databases. The
views are listed in the following table.

=========================  =====================================================
View                       Content
=========================  =====================================================
GDS                        merged layout with the kit's cells as instances
LEF                        abstract with pins and obstructions
Liberty                    one file for each of SS, TT and FF, each written in
                           a session of its own, from constraints without a
                           driving cell
Netlist                    final Verilog netlist
SPEF                       extracted parasitics
SDC                        the constraints of each mode
Pin order                  ``flow/pagg_top.pins``
Library restriction        ``scripts/make_library.py``
=========================  =====================================================

None of these is committed. Every one is rebuilt from the repository by make.

2. Clocks and resets
====================

``core_clk`` (800 MHz) and ``ring_clk`` (100 MHz) are asynchronous to each
other and enter on the west edge. Both must run during every reset. The
resets ``core_rst_n`` and ``ring_rst_n`` are asynchronous at the pins and are
synchronized inside each level. Their minimum lengths are given in the
interface specification, section 8.4.

3. Ports and pin order
======================

Row ingress, credit return and message egress sit on the south edge under the
spine, in the bit order of the query and transport engines. Ring, clock,
reset and scan ports sit on the west edge, in the channel between the two
west slices. ``flow/pagg_top.pins`` gives the order and the layers, and the
floorplan reads it.

4. Message credits after a core reset
=====================================

A core reset sets the egress credit count to zero, and credits returned while
``core_rst_n`` is low are ignored. Credits that the block held at the reset
are therefore lost. The transport engine must grant its credits again after
every core reset of the block, once ``row_ready`` has risen or at any later
time. A ring reset alone leaves the credits as they are.

5. Control ring
===============

The ring is daisy-chained through both instances of a NIC. A frame reaches
the n-th block of the chain with hop count n (``ring_in_addr[7:6]``), since
every block passes on a frame with a non-zero hop count after decrementing
it. A frame spends two ``ring_clk`` cycles in each block.

6. Power
========

The top carries its supplies on M9 and M8, with M8 straps laid on the slices'
M6 supply pins. The static drop is shared as 1.0% inside each slice and 2.0%
at the top. The grid was sized for bump points every 50 um on each rail, with
bumps of 16 um, and for about 6.3 mW a way SRAM (its clock-pin power plus the
2 mW that sign-off adds). The sign-off runs feed each rail at 16 um bumps on
a 50 um array of its own, the VSS array offset by 25 um in both directions,
at points 4 um apart on the M9 straps under each bump. The package's bump
map is not yet fixed, and the drop figures hold for this arrangement only.

7. Scan
=======

The top has 21 chains (interface specification, section 9). Chains 0 to 15
run through the slices, four in each. ``scan_en`` is 1 for a whole shift, at
10 ns on both clocks. A chain's output is inverted where scan cells with only
an inverted output link it, and the specification lists which chains invert.
