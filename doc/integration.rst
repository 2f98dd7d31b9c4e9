.. ===========================================================================
.. integration.rst : notes for chip integration of rukwa-pagg
.. ===========================================================================

==================================
rukwa-pagg integration notes
==================================

1. Deliverables
===============

The block is delivered as the hardened top ``pagg_top``, which contains four
placed copies of the hardened slice ``pagg_slice``. Chip integration places
the top. The slice's views are delivered as well, for flat timing and for
checks of the top's contents.

Release 1.5 delivers the block in two speed grades, built from one source
tree: the 800 MHz grade (configurations ``pagg_slice`` and ``pagg_top``) and
the 1 GHz grade (``pagg_slice_1g`` and ``pagg_top_1g``), whose modules are
the same ``pagg_slice`` and ``pagg_top``. What differs between the grades is
given in section 1.2. Release 1.5's function is release 1.4's: ECO 2's change
is now part of the RTL, so both grades are laid out anew from it, on release
1.3's outlines, pins, slice placements and spare islands. Release 1.4 (commit
d48ddd0), release 1.3 (commit 57fcae9) and release 1.2 (commit 04a6e5e) stay
buildable from their commits.

Release 1.6 adds a derivative of the 800 MHz top for a chip whose memory
list holds 64-bit SRAMs only: configuration ``pagg_top_ram64``, still the
module ``pagg_top``, with each staging bank built from two
``fakeram_256x64`` (section 1.3). It takes the 800 MHz slices. Release 1.6
builds release 1.5's four configurations from the same sources, with the
same layouts, and release 1.5 (commit a13b3df) stays buildable from its
commit.

Release 1.7 corrects the close of a query behind a full destination that
waits for a credit (interface specification, section 6.3). The transport
engine now sees that destination's message without the end-of-query flag,
followed by a header-only message with it, where release 1.6 put the flag
on the waiting message. All five configurations are laid out anew from the
corrected RTL on the same outlines, pins, slice placements, spare islands
and bumps, and release 1.6 (commit 544aab5) stays buildable from its
commit.

Release 1.4 was release 1.3's layout with ECO 2, a metal-only change of the
top that keeps an acknowledge of the clock handshakes up through a reset
(section 6.1). Release 1.3 had release 1.2's function on new outlines at both
levels, with a new bump array and spare cells for metal-only changes.

``make handoff`` writes the views of each configuration into
``build/handoff/<configuration>/`` from its routed database, the files named
after the module. The views of each level are listed in the following
table.

==========================  ================================================================
File                        Content
==========================  ================================================================
``<level>.gds``             layout with the kit's cells merged, the SRAM cells left empty
``<level>.lef``             abstract with size, signal pins, supply pins and obstructions
``<level>_<corner>.lib``    timing model at SS, TT and FF in ``func`` mode
``<level>_<corner>.spef``   parasitics at SS, TT and FF
``<level>.v``               routed netlist without fill cells
``<level>.<mode>.sdc``      constraints of ``func`` and ``shift``
``<level>.pins``            pin order, with the edge, direction, layer and centre of each pin
``make_library.py``         copy of the library restriction script
``manifest.txt``            SHA-256 of every file, with the commit and the source database
``check.txt``               result of the hand-off check (section 1.1)
==========================  ================================================================

The SRAM macros (``fakeregfile_128x64`` in the slice, ``fakeram_256x128`` at
the top, ``fakeram_256x64`` at the derivative's top) have no layout in the
kit. Their LEF and Liberty come from the
restricted library that the restriction script builds (design specification,
section 10). None of the views is committed, and every one is rebuilt from the
repository by make.

1.1 Hand-off check
------------------

After building, ``make handoff`` compares every view with the layout that
made it and fails on any difference. The comparisons are listed in the
following table.

==========================  ====================================================================
View                        Compared with
==========================  ====================================================================
LEF                         size, and the name, direction, use, layer and rectangles of every
                            pin, against the DEF of the same database, with obstructions
                            inside the outline
Liberty                     signal pins, directions and supply pins against the LEF, with
                            the clock to output of every clocked arc falling from SS to FF
Netlist and SPEF            ports and directions against the LEF, with no fill cell
SDC                         every port that the constraints name, against the LEF
Pin order                   every signal pin shape of the DEF, listed once
GDS                         top cell, outline and the instances of each master against the
                            DEF, and at the top the slice cell against the slice's own GDS
Stamps                      the database and constraints that the views were written under,
                            and at the top the slice views that every stage read
==========================  ====================================================================

``make handoff-selftest`` shows the check failing on spoiled copies of the
slice's views. The check was run by ``make handoff`` on the layouts of
release 1.1 (run release-1.1, commit 57cf99a), release 1.2 (run handoff-1.2,
commit 04a6e5e), release 1.3 (run handoff-1.3, ``make handoff`` in the
checkout of run release-1.3, commit 57fcae9), release 1.4 (run
handoff-1.4, ``make handoff`` in the checkout of run release-1.4, commit
d48ddd0), release 1.5 (run handoff-1.5, ``make handoff`` in the checkout
of run release-1.5, commit a13b3df, all four configurations) and release
1.6 (run handoff-1.6, ``make handoff`` in the checkout of run release-1.6,
commit 544aab5, all five configurations) and release 1.7 (run handoff-1.7,
``make handoff`` in the checkout of run release-1.7, commit bb0c686, all
five configurations). From release
1.5 the check also compares each view's clocks with its layout's
constraints and fails on views or stamps of the other grade. Its results are
given in the following table.

==============  =======  ======  ======  ======  ===================  =======
Level           Release  Checks  Passed  Pins    Clocked output arcs  Stamps
==============  =======  ======  ======  ======  ===================  =======
``pagg_slice``  1.1      14      14      653     276
``pagg_top``    1.1      15      15      1,170   1,160                11
``pagg_slice``  1.2      14      14      653     276
``pagg_top``    1.2      15      15      1,170   1,160                3
``pagg_slice``  1.3      14      14      653     276
``pagg_top``    1.3      15      15      1,170   1,160                11
``pagg_slice``  1.4      14      14      653     276
``pagg_top``    1.4      15      15      1,170   1,160                3
``pagg_slice``  1.5      16      16      653     276
``pagg_top``    1.5      17      17      1,170   1,160                11
1 GHz slice     1.5      16      16      653     276
1 GHz top       1.5      17      17      1,170   1,160                11
``pagg_slice``  1.6      16      16      653     276
``pagg_top``    1.6      17      17      1,170   1,160                11
1 GHz slice     1.6      16      16      653     276
1 GHz top       1.6      17      17      1,170   1,160                11
Derivative      1.6      17      17      1,170   1,160                11
``pagg_slice``  1.7      16      16      653     276
``pagg_top``    1.7      17      17      1,170   1,160                11
1 GHz slice     1.7      16      16      653     276
1 GHz top       1.7      17      17      1,170   1,160                11
Derivative      1.7      17      17      1,170   1,160                11
==============  =======  ======  ======  ======  ===================  =======

Pins counts the pins of the LEF, VDD and VSS among them. Stamps counts the
top's stamps that hold the sums of the slice views as handed off: in releases
1.1 and 1.3 its ten stages and its own views, in release 1.2 the ECO stage
(counted twice, under its own name and under the last stage's) and the
views. In release 1.3 the slice's views have the same pins and arcs as
before, and its LEF the new outline and pin places. In release 1.4 the top's
views come from the ECO'd top, whose stamps are its ECO stage (counted
twice) and its views, and the slice's views are release 1.3's. In release 1.5
each top's stamps are again its ten stages and its views, and those of the
1 GHz top name the 1 GHz slice's views. In release 1.6 the derivative's stamps name the
800 MHz slice's views, as those of ``pagg_top`` do.

1.2 Speed grades
----------------

The two grades are one design for chip integration: the same function, RTL,
outlines, signal pins and their order, slice placements, port budgets and
scan chains. They differ in the period, the timing views, the power and the
top's M9 straps, as given in the following table.

==============================  ==============================  ==============================
Item                            800 MHz grade                   1 GHz grade
==============================  ==============================  ==============================
Configurations                  ``pagg_slice``, ``pagg_top``    ``pagg_slice_1g``,
                                                                ``pagg_top_1g``
``core_clk`` in ``func``        1.25 ns                         1.000 ns
Constraints                     ``pagg_*.func.sdc``,            ``pagg_*_1g.func.sdc``,
                                ``pagg_*.shift.sdc``            ``pagg_*_1g.shift.sdc``
Port budgets of the engines     550, 625 and 500 ps             550, 625 and 500 ps
Slice port budgets              625 ps (half the period)        500 ps (half the period)
Timing views                    ``build/handoff/pagg_slice``,   ``build/handoff/pagg_slice_1g``,
                                ``pagg_top``                    ``pagg_top_1g``
Top M9 straps                   2.0 um, pairs at 6.25 um        1.99 um, pairs at 7.143 um
Bump sites                      28 VDD, 18 VSS                  28 VDD, 18 VSS, the same places
Feed points on M9               420 VDD, 180 VSS                420 VDD, 270 VSS
Power and leakage               section 4.2                     section 4.2
==============================  ==============================  ==============================

The slices of a top must be its own grade's: the 1 GHz top's timing, power
and drop count the 1 GHz slice's views and run. Mixing the grades' GDS or
views fails the hand-off check (section 1.1).

1.3 Derivative on 64-bit staging SRAMs
--------------------------------------

``pagg_top_ram64`` is the 800 MHz top for a memory list without a
256 x 128 SRAM. Each staging bank is two ``fakeram_256x64``, bits 127:64 in
``u_high`` and bits 63:0 in ``u_low``, with the same address, enable, write
enable and clock, so a bank keeps its organisation, one access a cycle and
its read latency (design specification, section 15). The RTL define
``PAGG_STAGING_RAM64`` selects the bank wrapper. What the derivative keeps
and what it changes are given in the following table.

==============================  ==============================  ==============================
Item                            ``pagg_top``                    ``pagg_top_ram64``
==============================  ==============================  ==============================
Staging SRAMs                   4 ``fakeram_256x128``           8 ``fakeram_256x64``, two rows
                                                                of four, a bank a column
SRAM macros, whole design       36                              40
SRAM block                      87.972 x 84.000 um              87.972 x 85.104 um, rows
                                                                1.104 um apart
Power at TT, workload           247.1 mW with the slices        264.6 mW with the slices
Leakage at TT, slices apart     0.52 mW                         1.04 mW
Drop at the SRAM block          0.33% VDD, 0.49% VSS            0.69% VDD, 1.08% VSS
Outline, pins and pin order     sections 2 and 3                the same
Slices and their placements     800 MHz slice, section 2        the same views and places
Port budgets, clocks, modes     section 5                       the same
Function and interface          interface specification         the same
Scan chains                     section 9                       the same
Bumps, M9 straps, feed points   section 4                       the same
==============================  ==============================  ==============================

The SRAM block stands 1.104 um further south than the 800 MHz top's, inside
the same keep-out, and nothing of the block shows at the top's boundary.
The derivative's views stand in ``build/handoff/pagg_top_ram64/``, and its
sign-off configuration takes the 800 MHz slice's views and run.

2. Outline and placement
========================

The outlines and the slices' places are given in the following table, in um
from the lower left corner of each level's die. The figures are those of
release 1.3's layouts.

=============  =====================  ==========================  ===========
Level or copy  Outline                Lower left corner in top    Orientation
=============  =====================  ==========================  ===========
``pagg_top``   348.840 x 174.420
``u_slice0``   120.744 x 79.110       (2.160, 93.120)             R0
``u_slice1``   120.744 x 79.110       (2.160, 2.304)              R0
``u_slice2``   120.744 x 79.110       (225.936, 93.120)           MY
``u_slice3``   120.744 x 79.110       (225.936, 2.304)            MY
=============  =====================  ==========================  ===========

The top is delivered with its long side south. The slices stand in two
columns with the spine of the top's logic between them, and the channel
between the two slices of a column is 11.706 um. Release 1.2's outlines were
351.000 x 175.500 um for the top and 120.798 x 79.650 um for the slice, so
the top's die area falls from 61,600.5 to 60,844.7 um2.

3. Pins and layers
==================

Each slice has its pins on its east edge, which faces the spine in both
orientations. The top's row, credit and message ports sit on the south edge
under the spine, in the bit order of the query and transport engines. Its
ring, clock, reset and scan ports sit on the west edge, in the channel
between the west slices. ``flow/pagg_top.pins`` gives the order that the
floorplan follows, and ``pagg_top.pins`` in the hand-off lists every pin as
placed. The pin edges are given in the following table, from the pin lists
of release 1.3.

==============  =====  ======  ====  ====  ======================
Level           Edge   Pins    M4    M6    Span along the edge
==============  =====  ======  ====  ====  ======================
``pagg_slice``  east   651     494   157   2.028 to 77.004 um
``pagg_top``    west   133     77    56    81.936 to 92.560 um
==============  =====  ======  ====  ====  ======================

The top's south edge carries 1,035 pins, 590 on M5 and 445 on M7, from
123.408 to 225.372 um (release 1.2: 123.468 to 227.532 um). Every pin keeps
its edge and its place in the order. Spans are given between pin centres.
The slice routes on M1 to M6 and the top's signals reach M7. M8 and M9 carry
the top's supplies.

3.1 Masks
---------

Release 1.7 lays out every top anew from a netlist with one more register,
so every mask of the three tops differs from release 1.6's. The slices'
RTL is unchanged, and the 800 MHz slice's final DEF in run record-1.7
equals the one that release 1.6's commit builds, so the slices' masks are
release 1.6's.

Release 1.6 builds release 1.5's four configurations again from the same
sources, and their final DEFs in run record-1.6 equal those of run
release-1.5, so their masks are release 1.5's. The derivative's top is a
layout of its own, so every mask of it differs from ``pagg_top``'s, while
its slices are the 800 MHz slice's.

Release 1.5 lays out both levels of both grades anew, from RTL that holds
ECO 2's change and a top synthesized with area first, so every mask of the
800 MHz grade's top differs from release 1.4's. The 800 MHz slice is
release 1.4's netlist laid out again. Release 1.4 itself changed only the
top's M1 to M4 and V1 to V3 against release 1.3 (ECO 2).

4. Power
========

4.1 Supply pins
---------------

The supply pins are straps across each level. Those of release 1.6 are
given in the following table, from its layouts (design specification,
sections 9.1 and 14.5).

==================  =====  ==============  =========  ==========  ==============
Configuration       Layer  Direction       Width      Pitch       Straps a rail
==================  =====  ==============  =========  ==========  ==============
``pagg_slice``      M6     horizontal      0.288 um   5.4 um      15 VSS, 14 VDD
``pagg_slice_1g``   M6     horizontal      0.288 um   5.4 um      15 VSS, 14 VDD
``pagg_top``        M9     vertical        2.0 um     6.25 um     54 VDD, 55 VSS
``pagg_top_1g``     M9     vertical        1.99 um    7.143 um    48 VDD, 48 VSS
``pagg_top_ram64``  M9     vertical        2.0 um     6.25 um     54 VDD, 55 VSS
==================  =====  ==============  =========  ==========  ==============

Each rail's M6 pins of the slice lie half the 5.4 um pitch from the other
rail's. The top lays a 1.6 um M8 strap over every slice pin and joins it
with a V6 and a V7 cut every 0.128 um. The package must feed VDD and VSS on
the top's M9 straps.

4.2 Drop budget and bumps
-------------------------

The static drop is limited to 3% of the supply on each rail, shared between
the levels as given in the following table. The millivolts are taken at the
typical corner's 0.70 V, where sign-off takes the power. The figures come
from run release-1.7.

==================  =====  ======  ===========================  ===========================
Configuration       Limit  At TT   VDD                          VSS
==================  =====  ======  ===========================  ===========================
``pagg_slice``      1.0%   7 mV    0.27% (1.9 mV)               0.69% (4.8 mV)
``pagg_slice_1g``   1.0%   7 mV    0.32% (2.3 mV)               0.71% (5.0 mV)
``pagg_top``        2.0%   14 mV   1.29% (9.0 mV)               1.77% (12.4 mV)
``pagg_top_1g``     2.0%   14 mV   1.49% (10.4 mV)              1.87% (13.1 mV)
``pagg_top_ram64``  2.0%   14 mV   1.29% (9.0 mV)               1.77% (12.4 mV)
==================  =====  ======  ===========================  ===========================

Both grades are fed at bumps of 16 um on a 50 um array for each rail, the
VSS array offset by 25 um in both directions, placed on the die (design
specification, section 9.1). The VDD bumps are centred at (24.42 + 50i,
12.21 + 50j) um for i = 0 to 6 and j = 0 to 3, and the VSS bumps at
(49.42 + 50i, 37.21 + 50j) um for i = 0 to 5 and j = 0 to 2, from the die's
lower left corner: 28 VDD and 18 VSS bumps, each whole on the die, in both
grades. Chip integration must place the block so that the package's bumps
of each rail meet these points, on the package's own 50 um lattice.

The grades differ in the M9 straps under the bumps (section 4.1). In the
1 GHz grade every bump column is centred on a strap of its own rail, so each
bump of either rail covers three straps of its rail, where a VSS bump of the
800 MHz grade covers two. Sign-off feeds each rail at points 4 um apart on
the straps under its bumps: 420 points on VDD and 180 on VSS in the 800 MHz
grade, 420 and 270 in the 1 GHz grade. The points of each grade stand in its
sign-off configuration, written from its routed top by ``make
bump-sources`` (with ``GRADE=1g`` for the 1 GHz grade). This bump array is
the power boundary of the block: the package's bump map must be at least as
dense, and the drop figures hold for this arrangement only. The top's
figure counts each slice's current as the sign-off command takes it, at the
centres of the slice's pins, and the slice's own figure comes on top of it
within the 3% of each rail.

The grids were sized for about 6.3 mW a way SRAM at 800 MHz (design
specification, section 9); at 1 GHz a way SRAM takes about 7.9 mW. The
power of the workload at TT is given in the following table.

==================  ==========================  ==========================
Configuration       Power, workload at TT       Leakage at TT
==================  ==========================  ==========================
``pagg_slice``      55.4 mW                     1.03 mW
``pagg_slice_1g``   69.6 mW                     1.04 mW
``pagg_top``        247.2 mW with the slices    0.53 mW, slices apart
``pagg_top_1g``     310.1 mW with the slices    0.53 mW, slices apart
``pagg_top_ram64``  263.9 mW with the slices    1.04 mW, slices apart
==================  ==========================  ==========================

The derivative's eight staging SRAMs take 34.3 mW against the 800 MHz top's
17.2 mW (sign-off's macro power, leakage included), because the SRAMs' views
charge each macro its clock-pin energy whatever its width and sign-off adds
2 mW a macro. Its worst drop nodes are those of the 800 MHz top, at the
slices' pins, and its SRAM block reads at most 1.08% on VSS (design
specification, section 15.6). It uses the 800 MHz grade's bumps, straps and
feed points.

4.3 Spare cells
---------------

Both levels hold spare cells for metal-only changes: 6 islands of 21 cells
in the slice and 12 at the top, 756 cells in the whole design (design
specification, section 7.6). Every spare input is tied low through the
island's own tie cells and every output is open, so the spares draw only
leakage and add nothing to the timing views. They are fixed in the layout
and named ``spare_II_NN`` and ``spare_II_tieK``. ``make spare-report`` lists
each one by island, master and place. A change that uses a spare cell keeps
its name and place, and leaves the block's outline, pins and base layers as
they are.

Release 1.5 lays out ECO 2's change from the RTL, so every spare cell of
both grades is free again: 216 logic spares and 36 ties at each top, and 108
logic spares and 18 ties in each slice.

5. Clocks and test
==================

The clocks in each mode are given in the following table.

=========  ======================  ======================  ===================================
Mode       ``core_clk``            ``ring_clk``            ``scan_en``
=========  ======================  ======================  ===================================
``func``   800 MHz                 100 MHz, asynchronous   held at 0
``shift``  100 MHz                 100 MHz                 set up to the tester's clock source
=========  ======================  ======================  ===================================

In shift mode the tester drives ``core_clk`` and ``ring_clk`` in phase from
one source at 100 MHz, and ``scan_en`` is set up to that source. Every port
then has 40% of the 10 ns period outside the block. The paths from
``scan_en`` into ``ring_clk`` registers are timed for setup and hold on that
condition only. The ``func`` port budgets are those of the design
specification, section 8.3. Both clocks enter on the west edge.

6. Resets
=========

Both clocks must run during every reset. ``core_rst_n`` and ``ring_rst_n``
are asynchronous at the pins and are synchronized inside each level. They may
be asserted and released in either order and at any time. The minimum low
times are 8 ``core_clk`` cycles for ``core_rst_n``, and 4 ``ring_clk`` cycles
and 8 ``core_clk`` cycles for ``ring_rst_n`` (interface specification,
section 8.4). ``row_ready`` rises once the core has reloaded its
configuration after either reset.

6.1 A pending request at a core reset
-------------------------------------

From release 1.4, a ring flush or snapshot that the core has answered before
a core reset completes once, with the values that the core took before the
reset, and is not served again. A snapshot read after such a reset can
therefore show the counters from before it. A request that the core had not
answered is served after the reset and the reload, and a flush that was under
way at the reset is run again from its start. Release 1.3 and earlier served
an answered request again after the reset (interface specification, section
8.1).

7. Message credits after a core reset
=====================================

A core reset sets the egress credit count to zero, and credits returned while
``core_rst_n`` is low are ignored. Credits that the block held at the reset
are therefore lost. The transport engine must grant its credits again after
every core reset of the block, once ``row_ready`` has risen or at any later
time. A ring reset alone leaves the credits as they are.

A core reset ends a message under way on ``msg_`` without its remaining beats
or ``msg_last``, and the transport engine drops a message that a core reset
has cut. A ring flush acknowledged before the reset may have lost its last
messages.

8. Control ring
===============

The ring is daisy-chained, ``ring_out_`` of one block to ``ring_in_`` of the
next. Every block passes on a frame with a non-zero hop count after
decrementing it, so a frame reaches the block at place n of the chain,
counting from 0, with hop count n (``ring_in_addr[7:6]``). A chain can hold
up to four blocks. A frame spends two ``ring_clk`` cycles in each block.

8.1 Register map of release 1.2
-------------------------------

Release 1.2 adds the read-only register ``STATUS`` at index 0x0E, in the
snapshot group (interface specification, sections 7.2 and 7.3). Its bit 0,
``CREDIT_OVERFLOW``, is set in the core in the cycle in which a credit return
takes the held message credits above 255, so that at least one credit is
lost, and stays set until a core reset. ``CONTROL.SNAPSHOT`` loads it
together with the six counters, from the same ``core_clk`` cycle, and it
reads 0 after a ring reset until the next snapshot. Its other bits read 0,
and a write to it passes unchanged, as for the other read-only registers.

In release 1.1 the index is not mapped, so a read of 0x0E there comes back
as the frame went in, without ``done``. Driver software can tell the releases
apart by that. The held credit count behaves as in release 1.1: it stays at
255 when a return would take it higher (section 7), and ``STATUS`` only
makes that loss visible. The transport engine should still grant no more
credits than the block can hold.

9. Scan
=======

The top brings 21 chains to its ports, each from ``scan_in[n]`` to
``scan_out[n]`` and each on one clock. The chains of release 1.3 are given in
the following table, from the chain reports of the clock tree stage
(``6_cts.chains.rpt``) of each level.

==============  ==============================  ============  ==========  ==========
Chains          Registers                       Clock         Flops each  Output
==============  ==============================  ============  ==========  ==========
4s, 4s + 2      slice ``s``, chains 0 and 2     ``core_clk``  1,214       true
4s + 1, 4s + 3  slice ``s``, chains 1 and 3     ``core_clk``  1,215       inverted
16, 18          top ``core_clk`` registers      ``core_clk``  2,274       true
17, 19          top ``core_clk`` registers      ``core_clk``  2,275       inverted
20              top ``ring_clk`` registers      ``ring_clk``  418         true
==============  ==============================  ============  ==========  ==========

Here ``s`` is 0 to 3. Each scan flop passes its inverted output on, so a
chain with an odd number of flops inverts the pattern. The top's chains are
stitched again by place, so chains 16 to 19 hold other flops than in release
1.2 (where 16 and 19 held 2,275 and 17 and 18 held 2,274), and chains 16 and
17 turn over against release 1.2. The spare flops are in no chain. The
longest chain loads in 22.75 us at 100 MHz, and every chain shifts at once.

10. Timing views
================

The timing views and the modes they belong to are given in the following
table.

=======================  ==============  =================================================
View                     Mode            Use
=======================  ==============  =================================================
Liberty, SS, TT and FF   ``func``        the level as one cell, each corner written in a
                                         timer run of its own from constraints without
                                         the port drivers, on the extracted wires
SDC                      ``func``,       each mode's clocks, port budgets, case analysis
                         ``shift``       and exceptions, with ``BUFx4`` drivers and 5 fF
                                         loads
Netlist and SPEF         both            flat timing of a mode that has no Liberty
=======================  ==============  =================================================

There is no Liberty of ``shift`` mode. The chip's shift timing needs the
netlists, the SPEF and the shift SDC of both levels. The SPEF is the
router's extraction, which the Liberty was written from. Sign-off extracts
each layout again, so its figures come from its own parasitics. They are
given in the following table, from run release-1.7 and the flat timing of
that run.

==========================  ============  ============  ============  ============  ============
Figure                      Slice         Slice         Top           Top           Derivative
                            800 MHz       1 GHz         800 MHz       1 GHz         800 MHz
==========================  ============  ============  ============  ============  ============
Setup slack, ``func``, SS   +120.5 ps     +60.3 ps      +78.5 ps      +11.6 ps      +97.0 ps
Hold slack, FF              +6.7 ps       +11.5 ps      +13.3 ps      +11.5 ps      +12.6 ps
Setup slack, ``shift``, SS  +1,131.6 ps   +892.0 ps     +874.2 ps     +634.8 ps     +915.8 ps
Flat setup, ``func``, SS                                +78.5 ps      +10.8 ps      +96.4 ps
Flat hold, FF                                           +6.7 ps       +3.1 ps       +6.7 ps
==========================  ============  ============  ============  ============  ============

Each grade's views describe its own layout, with its own clock tree and
repair, and are written from its own constraints. A top and its slices must
be taken from the same grade.

The top's Liberty leaves out the paths inside the slices, which only flat
timing covers. The slice's views assume that its inputs change no earlier
than 20 ps after the mean clock arrival at its registers, which the top's
launching registers give (design specification, section 8.3).

11. Open items
==============

The following items are not signed off or not checked.

- All five configurations gave SIGNOFF PASS with the release bars in run
  release-1.7, and the pending list is empty. Nothing of the sign-off is
  open.
- The 1 GHz top meets 1.000 ns with 11.6 ps of setup slack at SS, and flat
  timing across both levels with 10.8 ps, against 78.5 and 78.5 ps in the
  800 MHz grade, so the 1 GHz grade has little margin for engines whose
  delays exceed the port budgets.
- The sign-off command runs at most twelve bench runs, so it does not run
  the testbench's second random seed; ``make sim`` runs all thirteen.
- The derivative's staging SRAM clocks arrived over 54 ps on release 1.6's
  routed wires (the north row first), where the 800 MHz top's span 6 ps,
  and every SRAM path kept over 100 ps of setup and 33 ps of hold slack
  (design specification, section 15.4). They were not measured again on
  release 1.7's layout.
- Electromigration is not checked, because the kit gives no current density
  limit (design specification, section 9.1).
- The hand-off check compares pins, directions, ports and contents. It does
  not compare the Liberty's delays with flat timing, nor the LEF's
  obstructions with the wires beneath them.
- Sign-off ran DRC on the windows that it drew, 36 of 104 in each slice and
  126 of 630 at each top (run release-1.7). No run covered every window of
  either die.
- The SRAM cells are empty in every GDS file, so DRC and LVS of the chip do
  not see inside them.
