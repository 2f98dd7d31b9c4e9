.. ===========================================================================
.. 2026-12-24-release-1.3.rst : derivative on outlines at 54% with spare cells
.. ===========================================================================

Release 1.3: outlines at 54%, bump array and spare cells
=========================================================

Release 1.3 is a derivative of release 1.2 with the same function. ECO 1's
patches are now part of the RTL, testbench, reference model and unit
testbenches, and both levels are laid out again on outlines derived at 54%,
with a bump array placed from the slices' current and spare cell islands
placed at the floorplan (design specification, sections 7.2, 7.6 and 9.1).
The change was reviewed before its layout (design review, section 8).

1. Derivation
-------------

The geometry script took the synthesis of release 1.2's RTL (17,157 slice
cells and 32,687 top cells with SRAMs, 8 threads). It gave the outlines that
run close-3a had derived from release 1.1's synthesis: a slice of 120.744 x
79.110 um at 53.9% and a top of 348.840 x 174.420 um at 54.0%, with a spine
of 103.032 um and a channel of 11.880 um (11.706 um as built). The top's
synthesis returned 90 cells fewer than release 1.1's for a larger RTL, and
its cell area fell by 5.5 um2, so the outline did not move. ``make
check-cells`` reads the start after the scan swap:

::

    PASS  starting utilization  53.91 % after the scan swap, spares aside, target 54.0 +- 0.19 (a row lower 54.10 %, a site narrower 53.94 %)
    PASS  starting utilization  53.97 % after the scan swap, spares aside, target 54.0 +- 0.25 (a row lower 54.22 %, a site narrower 54.00 %)
    PASS  slice channels        11.706, 11.706 um, limit 12 um

2. Bump array and drops
-----------------------

The first array (run ir-13a) was the 25 um lattice of both rails centred on
the die with the most columns that fit, 14. It put a VDD bump column 0.6 um
from the west slices' pin-centre column and a VSS column 0.6 um from the east
one, and the other rail's columns 24.4 um from each. Sign-off read:

::

    fail drop/VSS: 2.0911 % (at most 2), 14.6 mV at u_slice0 (62.532, 131.973)
    drop/VDD 1.7739 % (at most 2), 12.4 mV at u_slice2 (286.308, 131.973)

The worst node of each rail lies at the pin column of the slices that have
that rail's bumps far away. The lattice now has an odd number of columns and
rows (13 and 7), so that it is its own mirror image about both centre lines
of the die, as the slices are. Each pin column is then 11.9 um from a VDD
column and 13.1 um from a VSS column, as in release 1.2. With 28 VDD and 18
VSS bumps, all whole on the die, sign-off read (run ir-13b):

::

    drop/VDD 1.2926 % (at most 2), 9.05 mV at u_slice0 (62.532, 131.973)
    drop/VSS 1.7654 % (at most 2), 12.4 mV at u_slice2 (286.308, 131.973)

The M9 straps moved by 1.51 um, so that a VDD strap runs under every bump
column. The first top sign-off of ir-13a and ir-13b read 25.3 mW before the
slice's sign-off run stood in its usual folder, because the top counts each
slice's power from that run. The figures above are from runs with the
slice's run in place (247.0 mW).

3. Spare cells
--------------

Each level holds islands of 18 RVT cells and 3 tie cells (design
specification, section 7.6). The first top floorplan placed its 3 x 4 grid
over the whole spine, and 6 of the 12 points fell in the staging SRAMs'
keep-out. The grid now ends at that keep-out, and all 12 islands stand among
the top's cells. The flow's constraint check then stopped at global placement
on the spare flops' clock pins:

::

    fault: There are 12 unclocked register/latch pins.: spare_00_00/CLK

The check, and later the flat timing sessions (72 pins over the whole
design), now pass a spare flop's clock pin while a tie of its island drives
it. Sign-off's ``constrained``, ``structure``, ``equiv``, ``rtl`` and
``crossings`` checks passed with spare cells in a probe on release 1.2's
routed slice before the new layout, and on the new layouts. ``make
spare-report`` failed on release 1.2's top as it must:

::

    spare_report: FAIL, no spare cell (no instance named spare_<II>_...) in .../eco1/pnr/pagg_top/final.def

A slice hold margin of 10 ps in place of 6 ps was tried once, because
sign-off read the slice's hold at +6.7 ps. It took 347 more hold buffers a
slice and was not kept. Flat timing on the extracted layouts then read +5.9
ps at FF with the margin of 6 ps.

4. Hold buffers at the top
--------------------------

The top's hold buffers by class, from ``make hold-report`` of release 1.2's
top after ECO 1 and of release 1.3's top, are given in the following table.

=============  ============  ============  ==================================
Class          Release 1.2   Release 1.3   Padded endpoints, 1.2 and 1.3
=============  ============  ============  ==================================
scan_in        381           268           368, 257
port_register  664           674           489, 452
sram           3             12            3, 12
functional     559           707           406, 517
total          1,607         1,661
=============  ============  ============  ==================================

The functional class grows in the ingress, whose padded endpoints rose from
113 to 223 while the packer's stayed at 278 and 280. The timer's spread of
the ``core_clk`` register arrivals behind the tree rose from 127.7 to 148.0
ps (CTS-0928 of the clock tree stage), and the hold repair reported 74 fixes
in packed rows (RSZ-9481). The ingress fills the south of the spine, which
is 2.05 um narrower than in release 1.2 and holds six of the twelve islands.
No run isolated which of these moved the ingress's paths. The SRAM class
grows by 9 one-cell paddings on the staging SRAMs' inputs, and the port
register class by 10 buffers on 37 fewer endpoints. The slice pads fewer
ends than in release 1.2 (141 against 568), nearly all of it in its
functional class (0 against 238).

5. Results
----------

The record run (run record-1.3) was ``make signoff SIGNOFF_JOBS=12
SIGNOFF_FLAGS=--record`` from a clean checkout of commit baeab23. Both levels
gave SIGNOFF PASS and their figures were recorded (commit 57fcae9). Of its
12 steps, 11 passed: flat timing failed on the spare flops' clock pins, as in
section 3, and read +4.3 ps of hold at FF otherwise. The release run (run
release-1.3) was ``make signoff SIGNOFF_JOBS=12 SIGNOFF_FLAGS=--release`` from
a clean checkout of commit 57fcae9 beside the locked limits, in
2,148 s:

::

    PASS  bump-sources          8 s
    PASS  signoff-slice       398 s
    PASS  signoff-top        1296 s
    PASS  flat-timing          15 s
    PASS  check-cells           8 s
    PASS  check-floorplan      15 s
    PASS  xsim                  3 s
    PASS  scansim               5 s
    PASS  equiv-slice           5 s
    PASS  equiv-top             9 s
    PASS  hold-report          23 s
    PASS  spare-report          9 s
    SIGNOFF PASS pagg_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS pagg_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    signoff: 12 passed, 0 failed

The lock of the locked RTL, testbench and limits passed at both levels, and
each level's figures matched its record (19 of 19 items at the top). ``make
handoff`` in the same checkout then wrote the views of both levels, and the
hand-off check passed 14 of 14 items for the slice and 15 of 15 for the top
(run handoff-1.3).

Release 1.3 is set against release 1.2 in the following table (runs
release-1.2 and release-1.3; hold buffers from ``make hold-report``, release
1.2's on its ECO'd top).

==========================  ================  ================  =================  =================
Figure                      1.2 slice         1.3 slice         1.2 top            1.3 top
==========================  ================  ================  =================  =================
Die (um)                    120.798 x 79.650  120.744 x 79.110  351.000 x 175.500  348.840 x 174.420
Die area                    9,621.6 um2       9,552.1 um2       61,600.5 um2       60,844.7 um2
Starting utilization        53.5%             53.9%             52.8%              54.0%
Placed cells, spares aside  20,799            20,498            42,246             42,627
Spare cells                 0                 126               0                  252
Hold buffers                568               141               1,607              1,661
Worst setup, func SS        +147.2 ps         +120.5 ps         +131.4 ps          +131.7 ps
Worst hold, FF              +12.2 ps          +6.7 ps           +10.9 ps           +11.7 ps
Flat setup SS, hold FF                                          +131.3, +10.7 ps   +130.6, +4.3 ps
Wire length                 193,641 um        190,462 um        555,141 um         569,423 um
Power at TT, workload       55.5 mW           55.4 mW           247.2 mW           247.0 mW
==========================  ================  ================  =================  =================

The worst static drop of each rail and its place are given in the following
table. A slice's drop is taken over its own pins, the top's at its bumps.

=====  ====  ====================================  ====================================
Level  Rail  Release 1.2                           Release 1.3
=====  ====  ====================================  ====================================
Slice  VDD   0.27% at clkbuf_macro_4 (53.5, 38.6)  0.27% at clkbuf_macro_3 (53.3, 73.2)
Slice  VSS   0.72% at clkbuf_macro_1 (53.3, 72.4)  0.69% at clkbuf_macro_0 (53.3, 37.3)
Top    VDD   1.72% at u_slice0 (62.6, 132.4)       1.29% at u_slice0 (62.5, 132.0)
Top    VSS   1.67% at u_slice3 (288.4, 41.2)       1.77% at u_slice2 (286.3, 132.0)
=====  ====  ====================================  ====================================

6. Not checked
--------------

No metal-only change was made with the spare cells, so the rule that a
change renames a used spare and stitches a used flop is not tried. The
spares' ties reach 43 inputs each island through three ties of at most 16,
which no check other than the spare report holds.
