.. ===========================================================================
.. 2026-12-24-release-1.1.rst : power and area recovery, release 1.1
.. ===========================================================================

Release 1.1: power and area recovery
====================================

Release 1.1 keeps the function and the targets of release 1.0 (commit
e0f9f5d) and takes out cells that the function does not need: hold buffers
that a pessimistic port budget put into every slice, and logic that synthesis
built for a lane gather written the long way. This record gives the baseline
of release 1.0, each recovery step with its figures, and the closing and
release runs.

1. Baseline of release 1.0
--------------------------

``make breakdown`` (``scripts/breakdown.py``) splits a routed level's cells,
cell area and power by class and by unit, from the final DEF, the LEF sizes
and the sign-off power of each instance at TT on the workload. Its totals are
held to sign-off's figures within 0.5%, and on both levels of run
release-1.0 every total was equal to sign-off's. The classes of release 1.0
are given in the following table (run breakdown-1.0, on the layouts and
sign-off reports of run release-1.0).

======================  ======  =========  ========  =========  ========  =======  =========  ========  =========  ========
Class                   Slice   Slice      Slice     Slice      Slice     Top      Top        Top       Top        Top
                        cells   area um2   int. mW   sw. mW     leak. mW  cells    area um2   int. mW   sw. mW     leak. mW
======================  ======  =========  ========  =========  ========  =======  =========  ========  =========  ========
Registers               4,860   1,771.7    1.464     0.179      0.001     9,535    3,473.9    3.248     0.528      0.003
Clock gates and tree    323     78.3       0.329     0.622      0.000     943      212.6      0.811     1.149      0.000
Logic                   12,689  1,032.3    0.128     0.264      0.001     25,882   2,203.1    0.298     0.921      0.003
Hold buffers            1,381   84.7       0.040     0.145      0.000     1,263    92.4       0.042     0.059      0.000
Other buffers           2,494   223.9      0.087     0.512      0.001     7,300    590.5      0.259     1.163      0.001
Standard cells          21,747  3,191.0    2.049     1.722      0.003     44,923   6,572.5    4.658     3.820      0.007
SRAMs (estimate)        8       2,247.2    34.463    0.262      1.031     4        5,617.9    8.622     0.031      0.516
======================  ======  =========  ========  =========  ========  =======  =========  ========  =========  ========

Taps and fill (75,423 cells in the slice, 65,828 at the top) have no power
and are left out of the standard cells. The SRAM rows are estimates from the
kit's models, and sign-off adds 2 mW to each SRAM on top of them (16 mW in a
slice, 8 mW at the top). The top's 247.8 mW count each slice with its own
run's 55.5 mW. At TT the standard cells leak 3 uW in a slice and 7 uW at the
top, so the leakage of release 1.0 is nearly all in the SRAM models, and the
cells that this release can recover show in cell count and area first.

By unit, the top's registers keep their unit's name and its logic keeps the
name of the unit that synthesis built apart, so the dispatch window's logic
is counted in ``u_ingress`` (16,218 cells with the skid buffer and hash
stage, against 2,755 in ``u_ingress/u_dispatch``, its registers alone). The
slice is synthesized flat, so 12,158 of its logic cells carry no unit's
name. The full tables are in ``breakdown.txt`` of each level's layout folder.

2. Port budgets and hold buffers
--------------------------------

The slice assumed that its input data could change at the mean clock arrival
of its registers, and padded every input path. Flat timing of release 1.0's
layouts at FF (run boundary-1, the boundary report that ``flow/flat_timing.tcl``
now writes for every run) found the earliest input 37.6 ps after that mean
(``scan_in``) and the earliest lane input 39.5 ps after it::

    u_ingress.u_dispatch.g_lanes[3].row_q[263]$_DFF_P_/CLK (SDFHx1)   222.1
    u_ingress.u_dispatch.g_lanes[3].row_q[263]$_DFF_P_/QN  (SDFHx1)   260.2
    u_ingress._19900_/Y (INVx1_ASAP7_75t_R)                           270.2
    u_slice3/hold3890/Y (HB1xp67_ASAP7_75t_R)                         285.7

against a mean arrival of 231.0 ps at slice 3's registers. Both slice modes
now assume a minimum input delay of 20 ps (commit a381de2, design
specification, section 8.3). At the outputs the top's registers allow a
change no earlier than 35.2 ps after the slice's mean, so the slice's
minimum output budget stays at 0 ps and the top pads what is left once.

The hold buffers of each endpoint class are given in the following table
(``make hold-report``). Run budget-a is the budget change alone on release
1.0's RTL, and run budget-b adds the RTL change of section 3. Both were
built to GDS in the layout folder of the working copy.

=====================  ===========  ========  ========  ===========  ========  ========
Class                  release-1.0  budget-a  budget-b  release-1.0  budget-a  budget-b
                       slice        slice     slice     top          top       top
=====================  ===========  ========  ========  ===========  ========  ========
Scan input             34           41        15        318          317       311
Port register          816          106       19        547          770       790
SRAM pin               264          292       85        25           51        2
Functional             267          338       5         373          757       776
Total                  1,381        777       124       1,263        1,895     1,879
=====================  ===========  ========  ========  ===========  ========  ========

The slice's port registers fell from 816 to 106 hold buffers with the budget
alone. In run budget-b, whose slice outline is two rows lower (section 4),
its SRAM and functional classes fell too, to 124 buffers in all. With
release 1.0's outline kept, the slice of run close-4 took 568, so part of
that fall came with the other outline. At the top
the functional and port register classes grew by about 400 and 240 buffers.
The top pads every hold path to 12 ps at the clock tree and the ECO
(``flow/settings/pagg_top.tcl``), because flat timing counts its port budgets
from the mean arrival of all registers, the slices' among them, which lies
about 6 ps earlier than the top's own. A probe that took the worst hold path
through each of the top's hold buffers (run hold-source-1) sorted them by the
start and end of that path, as given in the following table.

==============================  ===========  ========
Worst hold path                 release-1.0  budget-b
==============================  ===========  ========
Top input port to top register  548          793
Top register to top register    607          815
Slice output to top register    108          271
==============================  ===========  ========

Every kind grew, the paths from the slices' outputs most, so the top's new
clock tree and the slices' new views both play a part. No path into a slice
input needed a buffer at the top. Over the whole design the hold buffers fell
from 6,787 to 2,375 in run budget-b. Section 5 gives the top's clock tree as
the larger cause.

A margin of 12 ps at the port registers alone and 6 ps elsewhere was tried
in a probe session on budget-b's routed top, by a larger hold uncertainty on
the port registers' clock pins. The timer's figures did not move as
expected, and the step was left out. The top keeps its 12 ps margin.

3. The top's own logic
----------------------

The top's synthesized cells by unit are given in the following table, from
two trial syntheses that built every unit and its main submodules apart, one
of release 1.0's RTL and one of release 1.1's (run recover-syn-1). Trials
built this way count a few hundred cells more than the sign-off synthesis,
which keeps only the top's units apart.

======================  ==========  ==========  ==========================================
Unit                    1.0 cells   1.1 cells   Content
======================  ==========  ==========  ==========================================
Dispatch window         16,790      14,352      2,749 registers, 16 lanes of 109 bits
Packer, its own logic   4,777       4,646       fill counts, arbitration, drain
Egress                  3,838       3,839       1,608 registers, output beat and skid
Eviction buffers        3,869       3,864       four streams of four entries
Hash stage and CRC      1,626       1,641       beat register and four CRC slices
Skid buffer             1,281       1,282       two beats at the pins
Packer queue            950         944         64 destinations
Ring, crossings         2,920       2,912       ring nodes, crossings, counters
======================  ==========  ==========  ==========================================

The dispatch rule needs, for each lane row bit, one of eight row sources (two
beats of four slots), selected one-hot. Synthesis had folded the choice of W0
or W1, a register, into each of the 1,744 bits and built about 7.8 cells a bit.
Working out each lane's take of each physical slot once, as release 1.1 does,
leaves four AND-OR cells a bit, which is close to the floor of this gather. The
egress, eviction buffers and skid buffer hold about one register and one
inverter per bit of data with little logic, so no gap of that size was found
there. In the packer the head's full flag was a second lookup over 64
destinations, now read from the fill count already looked up.

The change was reviewed before it was written (design review, section 6). The
top's new netlist was proved equal to release 1.0's RTL, with the slices as
boxes and ``scan_en`` at 0, by the equivalence script of ``tools/`` (run
recover-eq-1, commit 484d887)::

    equiv: pagg_top: EQUIVALENT (exit 0) in 9.4 s
    equiv: outputs 580, box pins 2608, registers [9563, 9703], dropped instances [0, 0]

The slice alone is not equal to its release 1.0 RTL, because its own clip of
the sum threshold was removed. The testbench, which is locked, gave release
1.0's figures on the new RTL: 2,799 cycles and 3.573 rows per cycle in the
workload run, flush latencies of 237, 461 and 909 cycles and ring flush
latencies of 280, 504 and 952 cycles for 32, 64 and 128 sets, and a limit
latency of 5.02 cycles.

The unit testbenches of ``tests/cases`` did not build on the new packages at
first (``make unit``, three of eight runs without a verdict), since they took
the removed constants and the renamed row slot width. The slice's unit
testbench also drove a sum threshold of 2^40 - 1 into the slice alone, which
the slice no longer clips. Its phases above the ceiling now run at the
ceiling, the largest value that the top passes on, and all eight runs pass
(commit 6b153b3).

4. Outlines
-----------

Both outlines were derived again from the new synthesis by the design
specification, section 7.2. The slice lost 38 cells and came out two rows
lower and one site narrower (120.744 x 79.110 um). The top's cell area fell
from 5,637.1 to 5,395.0 um2, so its spine narrowed from 105.084 to
103.032 um, and the die came out at 348.840 x 174.420 um (60,844.7 um2,
against 61,600.5). The bump array stays at 16 um bumps on a 50 um array for
each rail, counted from the die's lower left corner. On the smaller die the
VDD row at y = 175 um and the VSS column at x = 350 um, whose bumps straddled
release 1.0's north and east edges, lie off the die.

The first closing attempt (run close-3-0, commit dc39b22) stopped at its
first step, because the feed points no longer matched the grid::

    bump_sources: the bump block of signoff/pagg_top.toml differs from the grid of build/pnr/pagg_top/final.def

It was stopped before its sign-off steps ran, and ``make bump-sources`` wrote
the points of the smaller die (commit 37646c1). The second attempt (run
close-3a) passed at the slice and failed at the top on two checks::

    FAIL  ir           1 of 2 items passed, 752 s
            fail drop/VDD: 2.0084 % (at most 2), 14.1 mV at u_slice0 (62.532, 131.973)
    FAIL  gatesim      12 of 24 items passed, 833 s
            fail synth/test=workload: fails from seed3: %Error: pagg_slice_pipe.sv:274: Assertion failed
            in pagg_tb.dut.u_u_slice1.u_pipe: sum threshold above its ceiling at the slice port

The worst drop lies at the north end of slice 0's VDD pins, whose current had
partly gone north to the lost bump row. The outline change would cost the
drop limit, so it was left out: release 1.1 keeps release 1.0's outlines
(commit 1940abe), and the levels start at 53.5% (slice) and 52.8% (top)
instead of 54%. Making the grid carry the north slices' current to the row at
y = 125 um was not tried.

The netlist simulation's failure was the slice's new threshold check. From a
random start the slice's reset synchronizer armed it while the top's
configuration copy still held its start value. The check now acts only while
a row meets the seal test (commit 8e64a49). The same simulation from seed 3,
built from the netlist of close-3a, fired the old check at 2 ns and passed
the workload, same-key, credit and both reset runs with seeds 3 to 5 with the
new one.

5. Closing runs
---------------

``make signoff SIGNOFF_JOBS=12 SIGNOFF_FLAGS=--record`` from a clean checkout
of commit 1940abe with an empty build folder (run close-3) passed all 10
steps in 1,909 s, with SIGNOFF PASS at both levels (28 and 29 checks). The
slice's figures are those of the release. At the top the setup slack fell to
+83.7 ps, the flat hold at FF to +3.7 ps (at the row ingress registers), and
the top took 2,281 hold buffers against 1,263 in release 1.0, in every class.
Its clock tree stage reported a skew of 25.6 ps against 11.4 ps in release
1.0, with 476 tree buffers against 717: the builder had spent the 30 ps
bound on setup, and the hold repair paid for it.

The top's bound was set to 15 ps (commit bd04145) and the layout built again
in the working copy (run top-skew-1). The following table gives both.

==============================  ==========  ==========
Figure, top                     close-3     top-skew-1
==============================  ==========  ==========
Tree skew at the tree stage     25.6 ps     16.5 ps
Tree buffers                    476         788
Hold buffers                    2,281       1,607
Placed cells                    42,765      42,175
Standard cell area              6,320.7     6,308.6 um2
Setup slack at the ECO stage    +63.9 ps    +114.5 ps
==============================  ==========  ==========

The same command on commit bd04145 (run close-4) passed all 10 steps in
2,025 s::

    PASS  bump-sources          9 s
    PASS  signoff-slice       381 s
    PASS  signoff-top        1214 s
    PASS  flat-timing          15 s
    PASS  check-cells          10 s
    PASS  check-floorplan      14 s
    PASS  xsim                  3 s
    PASS  scansim               4 s
    PASS  equiv-slice           4 s
    PASS  equiv-top             9 s
    signoff: 10 passed, 0 failed

    SIGNOFF PASS pagg_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS pagg_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Its figures were written to ``runs/signoff.csv`` (commit 57cf99a). Flat timing
read +131.3 ps of setup and +9.6 ps of hold at FF in ``func``, and +613.9 ps
of setup in ``shift``. Its boundary report gives the earliest lane input 44.3
ps after the slice's mean and the earliest scan input at 20.0 ps, which the
top's repair held at the slice's assumed 20 ps.

The figures of release 1.0 and of run close-4 are given in the following
table. The breakdowns are ``make breakdown`` on each run's layouts and
reports, and the hold buffers ``make hold-report``.

=================================  ===========  ===========  ===========  ===========
Figure                             1.0 slice    1.1 slice    1.0 top      1.1 top
=================================  ===========  ===========  ===========  ===========
Synthesized cells                  17,181       17,143       35,521       32,766
Placed cells                       21,747       20,799       44,923       42,175
Standard cell area                 3,191.0 um2  3,133.0 um2  6,572.5 um2  6,308.6 um2
Registers                          4,860        4,860        9,535        9,535
Clock gates and tree cells         323          336          943          1,034
Logic cells                        12,689       12,666       25,882       23,093
Hold buffers                       1,381        568          1,263        1,607
Other buffers                      2,494        2,369        7,300        6,906
Standard cells' power, TT          3.774 mW     3.777 mW     8.486 mW     8.137 mW
Of which clock gates and tree      0.951 mW     1.024 mW     1.960 mW     1.937 mW
Standard cells' leakage, TT        3 uW         3 uW         7 uW         6 uW
Level's power, TT                  55.531 mW    55.520 mW    247.777 mW   247.397 mW
Level's leakage, TT                1.035 mW     1.034 mW     0.523 mW     0.522 mW
Worst setup, func SS               +165.3 ps    +147.2 ps    +145.0 ps    +131.4 ps
Worst hold, FF                     +11.4 ps     +12.2 ps     +12.5 ps     +10.9 ps
Static drop, worst rail            0.74%        0.72%        1.72%        1.72%
RVT share                          98.2%        98.6%        95.1%        97.1%
Coverage, lines and branches       99.3, 99.2%  100, 100%    99.5, 99.2%  99.8, 99.5%
=================================  ===========  ===========  ===========  ===========

The whole design places 125,371 standard cells against 131,911 (5.0% fewer),
with 3,879 hold buffers against 6,787. Nearly all the power and the leakage
lie in the SRAM models and the slices, so the level's power moved by less
than 0.2%.

6. Release run
--------------

``make signoff SIGNOFF_JOBS=12 SIGNOFF_FLAGS=--release`` was run once from a
clean checkout of commit 57cf99a, which holds close-4's record, with an empty
build folder (run release-1.1). Its design files equal those of bd04145. It
passed all 10 steps in 1,955 s::

    PASS  bump-sources          8 s
    PASS  signoff-slice       366 s
    PASS  signoff-top        1168 s
    PASS  flat-timing          14 s
    PASS  check-cells          10 s
    PASS  check-floorplan      10 s
    PASS  xsim                  2 s
    PASS  scansim               4 s
    PASS  equiv-slice           4 s
    PASS  equiv-top             7 s
    signoff: 10 passed, 0 failed

    SIGNOFF PASS pagg_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS pagg_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Both reports state ``release: true`` and nothing left out. The record check
compared 19 figures of each level with ``runs/signoff.csv`` and every one was
equal, and both final DEFs are byte-identical to close-4's. On its layouts
``make handoff`` passed 14 of 14 comparisons for the slice and 15 of 15 for
the top, ``make handoff-selftest`` failed the check on every spoiled view,
``make hold-report`` gave the hold buffers of section 5, and
``make layout-images`` drew the pictures in ``doc/images``.

An earlier release run on commit 1f41234, with close-3's record, was stopped
after its first step, once the bound on the top's tree had been found
(section 5).

7. What was not done or not checked
-----------------------------------

- The top's hold margin of 12 ps was kept (section 2). A margin only at the
  port registers was probed once and not carried further.
- The derived, smaller outlines were left out (section 4). A grid that
  carries the north slices' current to the bump row at y = 125 um was not
  tried.
- The top still has more hold buffers than release 1.0 in every class. Which
  of its paths the new slice views and tree moved was not traced further
  than the probe of section 2.
- DRC ran on the windows that sign-off drew (36 of 104 in the slice, 130 of
  648 at the top). Further draws on the release layouts, ``signoff run
  --only drc`` with seeds 2 and 3 in the slice and seed 2 at the top (run
  drc-review-1.1), also passed. They overlap, and no run covered every
  window.
- The slice alone is not equal to its release 1.0 RTL, since its clip of the
  sum threshold was removed. Its unit testbench runs at or below the ceiling.
