.. ===========================================================================
.. 2026-12-23-hold-buffers.rst : hold buffers by endpoint class, scan order
.. ===========================================================================

Hold buffers by endpoint class and scan chains along the clock tree
===================================================================

``make hold-report`` reads each routed level (``10_eco.odb`` with its
extracted wires) and gives every buffer of the hold repair the class of the
endpoint at the end of the worst hold path through it, over the four scenes
of both modes. The report is written to ``hold_buffers.rpt`` in the level's
layout folder. Runs s0 and t0 rebuilt the layout of commit 40fec44 in a
folder of their own and gave the same summaries and counts as the layouts
then in ``build/pnr``. Runs s1 and t1 are the same commit with the change
below. Runs are named as in the run table, less its prefix ``hold-``.

1. Cause
--------

Scan inputs were the largest class at both levels, with 2,544 of the
slice's 3,356 hold buffers and 4,523 of the top's 6,189. The chains were
stitched by place before the clock tree existed, so about three links in
four joined flops on different leaves of the tree. The report's link table
shows that padding follows the clock cells below the point where the
launch and capture clock paths part, and not the skew between the two
flops. In run s0 the rows read::

    unshared_cells            links   padded    cells
    0                          1232        1        1
    1-2                         209        0        0
    3-4                          55        0        0
    5-6                         691      361      361
    7-8                        1464     1190     1191
    9 or more                  1203      948      989

Of the 2,430 links whose capture clock arrives earlier than the launch
clock, 987 were padded all the same. Below the parting point the timer
applies the 5% late derate to the capture clock and the 5% early derate to
the launch clock, and the common path credit covers only the cells above
it. With 10 ps of hold uncertainty, a library hold time near 8 ps and the
repair's margin of 6 ps, a clock to QN of about 35 ps at FF then no longer
covers the check. One padded link in the slice, timed at FF in shift mode,
was launched at 117.2 ps through a clock gate's branch and captured at
140.7 ps on another leaf, with 4.0 ps of common path credit. It met hold
by 13.6 ps with one ``HB1xp67``, which adds 15.5 ps.

Port registers were the second class (520 in the slice, 1,430 at the top).
The worst hold path of every such endpoint starts at an input port, whose
minimum delay is 0 ps from the mean register arrival. That budget belongs
to the constraints and was not changed here.

2. Fix
------

The clock tree stage now stitches each clock's chains again once the tree
stands and the SRAM clocks are hung, ahead of the first hold repair
(``flow/scan_order.tcl``). The chains are traced from their ports, and
their flops are taken in depth-first order of the tree, the nearest branch
first. Leaves under one net are walked as one group, nearest flop first and
shortened by 2-opt, since links between them part only at the leaf buffers
(none of the 209 such links of run s0 was padded). The order is cut into
the same number of chains of the same lengths, on the same ports and
clocks, with falling-edge flops ahead of rising-edge ones. Neither level
has a falling-edge scan flop, so that rule was kept without being
exercised. Each scan input is wired to the QN of the flop before it, the
held output buffer of each scan output is freed only for its move, and
buffers of the old links left driving nothing are removed (4 in the slice,
6 at the top). The new order is written to ``6_cts.chains.rpt``.

3. Results
----------

The following table gives the hold buffers of each class from
``hold_buffers.rpt``.

=====================  ========  ========  ========  ========
Class                  s0        s1        t0        t1
=====================  ========  ========  ========  ========
Scan input             2,544     11        4,523     49
Port register          520       529       1,430     809
SRAM pin               180       196       38        44
Functional             112       105       198       440
Total                  3,356     841       6,189     1,342
Of which clock tree    2,780     840       3,803     864
Of which global route  1         1         598       11
Of which ECO           575       0         1,788     467
Delay cells, all       3,399     873       6,352     3,678
Cells                  24,670    22,158    50,943    46,263
=====================  ========  ========  ========  ========

No hold buffer fell in the other classes (slice pin, clock gate, scan
enable, output port) or was left without a timed path. The stage of each
buffer was counted on the stage databases. The flow figures of
``10_eco.summary`` and the stage reports are listed in the following table.

==============================  ===========  ===========  ===========  ===========
Figure                          s0           s1           t0           t1
==============================  ===========  ===========  ===========  ===========
Setup, func, SS                 +151.6 ps    +165.3 ps    +32.3 ps     +95.1 ps
Setup, shift, SS                +1173.2 ps   +1174.2 ps   +918.4 ps    +920.6 ps
Hold, FF                        +9.8 ps      +6.4 ps      +6.7 ps      +8.9 ps
Hold at the ECO's start         -2.2 ps      +6.4 ps      +5.9 ps      -0.1 ps
Cell area                       5590.7 um2   5442.5 um2   51001.2 um2  50724.1 um2
Overflow edges at global route  0            0            432          447
Router markers                  0            0            0            0
Scan chain length               9093 um      12347 um     15296 um     15170 um
Clock tree stage                48.6 s       63.7 s       125.1 s      144.2 s
==============================  ===========  ===========  ===========  ===========

Both levels keep the flow's margins (setup 0 ps, hold 6 ps). The slice's
ECO needed no repair round in run s1, where run s0 added 575 hold buffers
and ended at +9.8 ps. The slice's chains are 36% longer, since the flops of
one group of leaves lie further apart than neighbours on a serpentine over
the whole core. The top's chains kept their length.

At the top, the setup repair of the clock tree stage kept its result in
run t1, where run t0 had taken it back. It resized 6,681 cells and sized
1,917 repair buffers and 355 port input buffers down to ``HB1xp67``. These
delay cells are not hold buffers and are counted apart in the report, but
those on input paths delay the registered ports. The fall of the port
registers (1,430 to 809) and the rise of the functional class (198 to 440)
at the top come with that repair and with the new slice views, and were not
separated from the chain order.

4. Checks
---------

The scan shift simulation passed on the routed netlists of runs s1 and t1
(4 chains in the slice and 21 at the top, 96 bits each compared), and
equivalence of both routed levels against the RTL, with ``scan_en`` held
at 0, passed (EQUIVALENT). The floorplan checker, run on each level's final
DEF, passed all 11 checks at both levels, chains among them. The sign-off
command's timing group, run alone on each new layout, passed all 8 checks
at both levels. It read setup +167.7 ps and hold +4.0 ps in the slice and
setup +109.5 ps and hold +8.6 ps at the top. The whole runs on the earlier
layouts had read hold +8.6 ps in the slice, and setup +50.3 ps and hold
+6.2 ps at the top. The slice's hold in sign-off lies 2.4 ps under the
flow's +6.4 ps, within what the flow's margin of 6 ps is meant to cover.

The report was seen to fail on a copy of the run s1 slice in which the
scan input of the 101st flop of chain 1 was left open. It stopped with::

    Error: hold_report.tcl, 249 scan: chain scan_in[1] has 0 scan hops from net _04595_

and wrote no report.

5. Not checked
--------------

No whole sign-off run was made on either new layout, so DRC, LVS, the
drop, power and the crossings were not checked again. The grid and
constraint changes committed after 40fec44 were not in these runs, and the
change has not been run together with them. The leakage that the removed
buffers saved was not measured. The scan shift simulation of the
runs s0 and t0 layouts was not run again. The shift simulation still reads
the flop counts of ``4_global_place.chains.rpt``, which the new order keeps.
Port registers are now the largest class at both levels and are left to
the input budget. The remaining padded scan links (7 in the slice, 56 at
the top) were not examined. Synthesis leaves 4 delay cells in the slice and
5 at the top that drive nothing, which the report lists.

6. Closing run
--------------

``make hold-report`` on the layouts of the closing run close-2 (commit
9ad5d03, with the new top grid, the moved slice pins, and the top's hold
margin raised from 6 to 12 ps for flat timing) gave the counts in the
following table.

=====================  ==========  ==========
Class                  slice       top
=====================  ==========  ==========
Scan input             34          318
Port register          816         547
SRAM pin               264         25
Functional             267         373
Total                  1,381       1,263
Cells                  22,622      46,046
=====================  ==========  ==========

The top's larger margin brought back 269 scan input buffers. The slice's
total rose from 841 (run s1) to 1,381 on the same settings; its port
registers took most of it, and the cause was not separated from the moved
supply pins and the new views. Both levels stay well under the 3,356 and
6,189 of runs s0 and t0.
