.. ===========================================================================
.. 2026-12-25-speed-grade.rst : the 1 GHz grade of release 1.5
.. ===========================================================================

Speed grade at 1 GHz
====================

Release 1.5 builds the block in two speed grades from one source tree: the
800 MHz grade (``pagg_slice``, ``pagg_top``) and the 1 GHz grade
(``pagg_slice_1g``, ``pagg_top_1g``), with the same RTL, testbench,
netlists, outlines, pins and slice placements (design specification,
section 14). Its base is release 1.4's function, with ECO 2's change in the
sources.

1. Base and synthesis
---------------------

With ECO 2's patches applied to the sources, the balanced synthesis of the
top drew 33,480 cells and 5,440.1 um2 of cells, 54.2% in release 1.3's kept
outline, against 32,683 cells and 5,389.5 um2 (54.0%) for release 1.3's RTL.
ECO 2's change is a few cells in the four handshakes. The rest came from a
new draw of the packer (12,808 to 13,411 cells) and the ingress (16,926 to
17,096), whose worst estimated path went from +3.8 to +1.2 ps. The top is
now synthesized with area first, which keeps the balanced build only where
that is smaller or faster:

::

    top cells                                 32626
    top cell area um2                        5375.5
    top utilization                          53.9 %

and the estimate meets 1,250 ps with 4 ps to spare. The slice keeps the
balanced build and its 17,149 cells. ``make check-cells`` read the rebuilt
800 MHz top at a starting utilization of 53.90% (54.0 +- 0.25).

2. First layouts at 1 GHz
-------------------------

Both levels of the 1 GHz grade were laid out from the shared netlists with
the 800 MHz grade's settings, only the constraints' period changed (run
layout-1g-a, commit 9824b5f). The worst ``func`` setup slack at SS after
each stage, from the flow's own timer, is given in the following table.

==============  ==============  ==============  ==============  ==============
Stage           ``pagg_slice``  ``pagg_slice``  ``pagg_top``    ``pagg_top``
                800 MHz         1 GHz           800 MHz         1 GHz
==============  ==============  ==============  ==============  ==============
Placed (ideal)  +123.9 ps       +76.8 ps        +184.7 ps       +65.6 ps
After the tree  +48.0 ps        +17.5 ps        +13.5 ps        -8.2 ps
Global route    +101.4 ps       +42.8 ps        +100.9 ps       -1.6 ps
Routed, ECO     +123.1 ps       +59.8 ps        +121.8 ps       +1.1 ps
RVT share       98.9%           97.1%           97.5%           90.7%
==============  ==============  ==============  ==============  ==============

The slice met 1.000 ns at every stage, so the same-key loop closed without a
change: its worst placed paths were the P3 update into the P4 sum (+81.1 ps)
and the sum threshold into ``sum_limit_less`` (+76.8 ps). The top missed by
8.2 ps after the tree, in the ingress (``row_valid`` into the skid buffer,
the skid's read pointer into the hash register) and the packer's stream head
into a fill register, and the timing repair after global route and the ECO
stage closed it with LVT cells and sizing:

::

    Startpoint: row_valid (input port clocked by core_clk)
    Endpoint: u_ingress.u_skid.count_q[1]$_SDFF_PP0_ (rising edge-triggered flip-flop clocked by core_clk)
                                   1.9   slack (MET)

No path needed an RTL change, so none was made, and both grades keep one
netlist a level.

3. Power feed
-------------

The drop was analysed with sign-off's static solver at 1 GHz currents: the
1 GHz grade's limits (2.5 mW a staging SRAM), the workload run at 1.000 ns
and each slice at the 69.6 mW that the 1 GHz slice's own sign-off run gave
(scratch configurations, not committed). The solver needs a routed netlist
for its power, so the first candidates ran on the rebuilt 800 MHz top, whose
grid both grades had then, and the new grid on a routed trial of the 1 GHz
top (scratch folder trial_m9, settings equal to those committed). On the
800 MHz grid the top's VSS missed its share (run ir-1g-a):

::

    FAIL  ir           1 of 2 items passed, 318 s
            fail drop/VSS: 2.2183 % (at most 2), 15.5 mV at u_slice2 (286.308, 131.973)

The slice's own drop at 1 GHz was 0.71% (5.0 mV), within its 1.0%. The
candidates are given in the design specification, section 14.5. Four of
VDD's sites near the pin columns given to VSS moved the miss to VDD
(ir-1g-b, 2.12%, and ir-1g-c, 2.50%), and four corner sites moved 0.05%
(ir-1g-d): the two rails' drops add to about 27 mV, and moving a site only
trades between them, as design review finding 10.10 had worked out. The
cause on the VSS side is the strap under the bump: with M9 pairs at
6.25 um the 25 um lattice is eight half pitches, so every bump column is
centred on a VDD strap, and a 16 um VSS bump covers two VSS straps against
three for a VDD bump. With the pairs at 7.143 um (50/7 um) the lattice is
seven half pitches and each bump lies over three straps of its own rail
(run ir-1g-e):

::

    PASS  ir           2 of 2 items passed, 309 s
    ir_T1A VDD 10.43 mV
    ir_T1A VSS 13.07 mV

Sites moved on top of the new grid gained at most 0.03% on VSS (ir-1g-f and
ir-1g-g), so the grade keeps release 1.3's 46 sites. The 1 GHz top was then
laid out again from its grid stage (run layout-1g-b, commit 3d74119). Its
final DEF equalled the trial's, and its flow slack was +0.9 ps with hold at
FF +12.2 ps and 90.7% RVT.

4. Sign-off
-----------

Before the record, the 1 GHz slice's first whole sign-off run (scratch
configuration) failed four checks, each a setting of the configuration
rather than of the layout:

::

    fail period/core_clk: the workload test=workload runs core_clk at 1.25 ns, and the mode func signs it off at 1 ns; pass the bench that period in power.workload

The design files of the 1 GHz grade (``designs/pagg_slice_1g.json``,
``pagg_top_1g.json``) give ``core_clk`` 1.0 ns, so that the testbench runs
every run at the grade's period, and the slice's input budget starts at
2.0% of the period, the 20 ps that the constraints give, in place of the
800 MHz grade's 1.6%. The record with these (run record-1.5, ``make signoff
SIGNOFF_FLAGS=--record`` on commit 3d74119) passed 24 of 24 steps in
4,228 s, with SIGNOFF PASS for each configuration:

::

    PASS  signoff-slice           517 s
    PASS  signoff-top            1462 s
    PASS  signoff-slice-1g        428 s
    PASS  signoff-top-1g         1647 s
    flat func  SS  setup     21.9 ps  hold     15.5 ps  pass  12.74 s
    flat func  FF  setup    194.8 ps  hold      2.0 ps  pass  13.03 s
    equiv: pagg_top: EQUIVALENT (exit 0) in 5.3 s

The equivalence checker proved the routed tops and slices of both grades
against the RTL, release 1.4's function included, where it had ended without
an answer on release 1.4's ECO'd top. The release run (run release-1.5,
``make signoff SIGNOFF_JOBS=12 SIGNOFF_FLAGS=--release`` from a clean checkout
of a13b3df beside the locked limits) passed 24 of 24 steps in 3,568 s, and
every figure of its four reports equalled the record's:

::

    SIGNOFF PASS pagg_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS pagg_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    SIGNOFF PASS pagg_slice_1g: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS pagg_top_1g: 30 passed; not applicable: frozen, antenna, rebuilt, faults

``make handoff`` in that checkout (run handoff-1.5) wrote and checked the
views of all four configurations: 16 of 16 checks for each slice and 17 of
17 for each top, the 1 GHz top's SDC with ``core_clk 1000.0000``.

5. The grades side by side
--------------------------

The two grades are compared in the following table, from the sign-off runs
and the project's checks of run release-1.5.

====================================  ============  ============  ============  ============
Figure                                Slice         Slice         Top           Top
                                      800 MHz       1 GHz         800 MHz       1 GHz
====================================  ============  ============  ============  ============
Functional cells, spares aside        20,498        21,111        42,455        43,215
LVT share                             1.1%          3.0%          2.6%          9.6%
Starting utilization                  53.91%        53.91%        53.90%        53.90%
Setup slack, ``func``, SS             +120.5 ps     +60.3 ps      +130.8 ps     +5.2 ps
Hold slack, FF                        +6.7 ps       +11.5 ps      +12.7 ps      +11.6 ps
Flat setup SS, hold FF                                            +152.5,       +21.9,
                                                                  +6.7 ps       +2.0 ps
Skew at port registers                25.6 ps       33.6 ps       19.8 ps       20.4 ps
Hold buffers                          141           630           1,837         1,905
Static drop, VDD                      0.27%         0.32%         1.29%         1.49%
Static drop, VSS                      0.69%         0.71%         1.77%         1.87%
Wire length                           190,462 um    195,556 um    559,525 um    554,862 um
Power at TT, workload                 55.4 mW       69.6 mW       247.1 mW      309.8 mW
Leakage at TT                         1.03 mW       1.04 mW       0.52 mW       0.53 mW
====================================  ============  ============  ============  ============

The hold buffers by class are given in the following table (``make
hold-report`` in both grades).

==============  ============  ============  ============  ============
Class           Slice         Slice         Top           Top
                800 MHz       1 GHz         800 MHz       1 GHz
==============  ============  ============  ============  ============
scan_in         8             45            355           328
port_register   27            106           837           767
sram            106           208           0             9
functional      0             271           645           801
Total           141           630           1,837         1,905
==============  ============  ============  ============  ============

The slice's growth does not come from the LVT swap. A later analysis of
these databases (``flow/hold_cause.tcl`` and ``flow/hold_eco_replay.tcl``,
section 6) found no LVT launch register and at most one LVT cell among the
320 data cells of the functional ends in either grade. It found two causes.
The ECO stage's hold repair, which runs only when the worst hold slack lies
under its 6 ps margin, ran in the 1 GHz slice alone (+2.7 ps, one SRAM
write-data input at 2.66 ps) and added 338 of the 489 extra buffers. The
rest follow a later capture clock on the same ends after the tree. The
source of that skew was not isolated. The top's port registers take most
of its buffers in both grades, because its input budgets count from the
mean clock arrival, which flat timing takes over the slices' registers as
well. The 800 MHz top now takes 1,837 buffers, against 1,661 in release 1.4
and 1,607 in release 1.2, 176 more with the area-first netlist; the growth
in the ingress was not isolated, and stays listed.

6. Hold buffers of the 1 GHz slice
----------------------------------

The 1 GHz slice's 489 extra hold buffers were traced on the routed, filled
and pre-ECO databases of run release-1.5, which were read and not written
(``make hold-cause-slice hold-cause-slice-1g`` with ``HOLD_ENDPOINTS`` set to
the other grade's table, then ``scripts/hold_compare.py``). The buffers by
class and by the repair that inserted them are given in the following table.

==============  ==============  ==============  ==============  ==============
Class           800 MHz, tree   1 GHz, tree     1 GHz, global   1 GHz, ECO
                                                route
==============  ==============  ==============  ==============  ==============
scan_in         8               10              0               35
port_register   27              16              0               90
sram            106             167             3               38
functional      0               96              0               175
Total           141             289             3               338
==============  ==============  ==============  ==============  ==============

The ECO's hold repair runs only where the worst hold slack lies under
``eco(hold_margin)``, 6 ps. The 800 MHz slice reached the ECO at +6.5 ps and
the 1 GHz slice at +2.7 ps, with one endpoint under the margin
(``u_pipe.g_way[3].u_ram.u_entry/wdata_in[62]``, 2.66 ps on extracted
wires). From that endpoint the repair padded 309 ends, 308 of which already
met the margin (median +18.8 ps). Replayed in memory on each grade's filled
database, the same repair adds 338 buffers to the 1 GHz slice, which gives
its 630 and 12.53 ps exactly, and would add 285 to the 800 MHz slice.

The tree's repair padded 96 functional ends in the 1 GHz slice and none at
800 MHz, 95 of them in the P4 victim registers. On the same ends at FF the
capture clock arrives 9 to 10 ps later at 1 GHz and the launch clock 2 to
4 ps later, so the skew grows by about 6 ps extracted, and the capture
flops' hold time by 2 ps. Clock to Q and data delay move by less than
0.5 ps. The medians of the change (1 GHz less 800 MHz) are given in the
following table.

=========================  =======  ==========  ==========  =======  =========
Ends                       Slack    Clock to Q  Data delay  Skew     Hold time
=========================  =======  ==========  ==========  =======  =========
Functional, tree           -8.00    -0.30       -0.10       +7.03    +2.02
Functional, ECO            -5.65    +0.30       +0.20       +6.48    +2.01
SRAM inputs, tree          -11.61   0.00        -1.00       +12.13   0.00
Scan inputs, tree          -17.36   -0.60       0.00        +14.96   +1.73
=========================  =======  ==========  ==========  =======  =========

The slack without padding was timed on placement estimates after removing
the hold buffers, so only the difference between the grades is used. The
tree settings are the same in both grades. The 1 GHz setup repair behind the
tree resized 1,241 cells, 577 of them to another threshold, against 516 and
36, and whether the tree builder spent skew on setup or the tree came out
otherwise was not isolated. The clock paths of the P4 victim registers were
not compared cell by cell.

7. What failed or went unchecked
--------------------------------

- The placement's estimate of section 14.2 of the design specification
  foresaw misses of up to 118 ps at the top. Repaired at 1.000 ns the top
  closed with 5.2 ps to spare, so the estimate, which held release 1.4's
  cells, said little about the repaired top.
- The drop analysis ran on routed databases (the 800 MHz top and a routed
  trial of the 1 GHz top), because sign-off's solver needs extracted nets for
  its power. No analysis ran on an unrouted database.
- Electromigration is not checked. At 1 GHz the slices' M6 pins and their
  via stacks carry about 25% more current than at 800 MHz, and the kit gives
  no limit.
- DRC ran on 36 of 104 windows in each slice and 126 of 630 at each top.
