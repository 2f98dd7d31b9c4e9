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
its SRAM and functional classes fell too, to 124 buffers in all. At the top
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
input needed a buffer at the top. Over the whole design the hold buffers fall
from 6,787 to 2,375.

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
