.. ===========================================================================
.. 2026-12-25-eco2.rst : metal-only ECO 2 on release 1.3's routed top
.. ===========================================================================

ECO 2: acknowledge held through a reset
=======================================

ECO 2 fixes design review finding 7.3 as a metal-only change of release
1.3's routed top (commit 57fcae9): the answering side of each clock
handshake keeps an acknowledge that is up until its request falls, through a
reset (design specification, section 13; interface specification, section
8). It uses eight spare cells and rewires 26 nets, and every base layer, the
slices and the pins stay as they are. It is release 1.4.

1. Review and the RTL change
----------------------------

The change was reviewed before it was made (design review, section 9). The
review's simulations found release 1.3's hazard only with a configuration
transfer in flight at the reset (finding 9.1: 448 of 46,512 cases load the
snapshot registers within one ring cycle of a change of the hold registers),
and a new fault in the first proposal: in four states, with both resets at
their minimum lengths from an unknown start, an ``if`` on an unknown
acknowledge takes its else branch and the acknowledge stays unknown for good
(finding 9.4). The patch ``eco/eco2/rtl.patch`` therefore writes the
acknowledge's next state as one expression,

::

    acknowledge_q <= (acknowledge_q & request_seen)
                   | (target_rst_n & !acknowledge_q & finished & asked & !withdrawn_q);

with the same truth table over all 128 rows. ``make eco2-xsim`` passed on the
patched RTL and on the ECO'd netlist (``rtl_top pass``, ``net_top pass``).

2. The new tests on release 1.3's RTL
-------------------------------------

The testbench patch adds a snapshot across a core reset to run
``reset_core``: a message held on ``msg_ready`` makes ``STALL_CYCLES`` name the
cycle taken, and the core reset falls 1 to 64 core cycles after the
``SNAPSHOT`` frame enters the ring, for 8, 11, 14, 24 and 40 cycles, followed
by a snapshot in the first ring cycle after each reset. ``make eco2-before``
builds the patched testbench and unit testbench on release 1.3's RTL. The run
failed there, as it must:

::

    BENCH FAIL 17383.10 ns reset_core: reset of 8 cycles at 9 after the SNAPSHOT write: snapshot of cycle 13571, before the reset seen from 13572, holds the counters after the reset
    snapshot across a core reset: 204 snapshots, 151 taken before the reset, 46 after
    BENCH FAIL: 17 errors

and the handshake's new sweep failed on a request served again (``request
from 575000 answered at 578495 served again``). On the patched RTL the run
passed (``204 snapshots, 168 taken before the reset, 29 after``), and ``make
eco2-sim`` passed all thirteen runs (``FIGURE rows_per_cycle 3.573``), as did
``make eco2-unit``.

3. Netlist change and routing
-----------------------------

The ECO stage found each acknowledge register and its nets by name, took
the nearest island within 50 um with free spares, and built the new term as
an AOI21 (or NOR2) and an OR2 ahead of the register's ``D`` pin:

::

    handshake u_cdc_snapshot.u_snapshot    island 09 at   6.1 um: spare_09_13 (AOI21xp33_ASAP7_75t_R) and spare_09_06 (OR2x2_ASAP7_75t_R)
    handshake u_cdc_flush                  island 10 at  12.2 um: spare_10_13 (AOI21xp33_ASAP7_75t_R) and spare_10_06 (OR2x2_ASAP7_75t_R)
    handshake u_cdc_config.u_transfer      island 09 at   4.6 um: spare_09_08 (NOR2xp33_ASAP7_75t_R) and spare_09_07 (OR2x2_ASAP7_75t_R)
    handshake u_cdc_config.u_reload        island 06 at  30.4 um: spare_06_13 (AOI21xp33_ASAP7_75t_R) and spare_06_06 (OR2x2_ASAP7_75t_R)

The routing was tried in scratch runs eco2try-a to eco2try-i, given in the
following table.

==========  ==============================================  ========  =============  ===================
Trial       Setting                                         Markers   Nets rerouted  New wires on
==========  ==============================================  ========  =============  ===================
a           other nets left as they were, M2 to M4, NOR2    459       not compared   not compared
b, c        other nets held, NOR2, M2 to M4 and M2 to M5    13        26             M2 to M4 or M5
d           held, NOR2, M1 to M4                            7         26             M1 to M4
e, i        held, AOI21 first, M2 to M4                     0         26             M2 to M4
h           held, AOI21 first, router limited to M2, M3     0         26             M2, M3
==========  ==============================================  ========  =============  ===================

In trial a the router ripped up and rerouted the changed nets' neighbours on
every layer and stopped with 459 markers. From trial b every other net was
held as special wires during the route (design specification, section 13.3),
and only the 26 changed nets were rerouted. The markers left in trials b to
d were all end-of-line and spacing faults at the inputs of ``NOR2xp33``
spares at islands 06 and 10, where the AOI21 with joined inputs routed clean.
Trial h is the stage as committed. Its new wires lie on M2 and M3 only. M4
and V3 change because the old wire of ``u_cdc_config._252_``, the reload's
next-state net, held one via stack to M4, and M1 because each new V1 via has
an M1 pad on a cell pin.

The frozen check compares the layers that ``[frozen] layers`` lists, so that
list names the kept layers (V0, V4 to V9, M5 to M9, Pad), and the first
configuration, which listed the changed ones, failed with ``fail layer/M2: 26
changes``. A copy of the ECO'd DEF with ``spare_09_13`` renamed passed the
frozen check's items but counted ``cells_added`` 1 and ``cells_removed`` 1
(run eco2-rename), so the used spares keep their names, and section 7.6 of
the design specification says so. ``make eco2-selftest`` saw the stage stop
on a copy of the start in which every OR2 spare drives a net:

::

    eco: spare_09_06 is in use (output Y on spoiled_18)
    Error: eco2.tcl, 303 eco: no island within 50.0 um has a free NOR2 or AOI21 and a free OR2 for u_cdc_snapshot.u_snapshot

4. Sign-off of the ECO before the release
-----------------------------------------

A sign-off run of ``pagg_top_eco2`` on the ECO'd top without the bench
checks (run eco2-a) passed lock, size, placement, structure, grid, equiv,
crossings, macros, parasitics, electrical, slack, corners, frozen (19 of 19),
rtl, routing, constrained, exceptions, clocks and sdc, with setup +131.7 ps
and hold +11.7 ps, release 1.3's figures:

::

    {'cells_added': 0, 'cells_removed': 0, 'cells_resized': 0, 'cells_moved': 0, 'nets_rerouted': 26}

Its goals check failed only on the bench's figure, which that run did not
measure. A timer session on the ECO stage's own extraction (a scratch probe,
not committed) read the worst slacks at the four acknowledge registers' ``D``
pins, in ``func`` mode:

::

    SS setup: reload +9426.6, transfer +713.0, flush +572.5, snapshot +693.2 ps
    FF hold:  reload +94.7, transfer +56.9, flush +68.1, snapshot +50.8 ps

so no new path needed a spare buffer for hold. The source checks of the configuration (run eco2-ci: lock, design,
bench, coverage, mutants) passed, with 29 of 30 mutants caught and 20 of 20
in control logic. The survivor is release 1.3's (bit 158 of the snapshot hold
register), and no mutant of the draw lies in the changed logic.

5. Record run and the equivalence checker
-----------------------------------------

``make signoff SIGNOFF_JOBS=12 SIGNOFF_FLAGS=--record`` from a clean checkout
of commit 76c481a beside the locked limits (run record-1.4) gave SIGNOFF PASS
for ``pagg_slice`` (423 s), ``pagg_top`` (1,408 s) and ``pagg_top_eco2``
(1,359 s, 30 checks, with frozen 19 of 19, goals 7 of 7, gatesim 24 of 24 and
drc on 126 of 630 windows), and recorded ``pagg_top_eco2`` in
``runs/signoff.csv``. The records of the other two levels did not move. Of
the 21 steps, 20 passed:

::

    PASS  eco2-sim            370 s
    PASS  eco2-unit             3 s
    PASS  flat-timing-eco2     16 s
    PASS  xsim-eco2            11 s
    PASS  scansim-eco2         10 s
    FAIL  equiv-top-eco2      516 s, see build/checks/signoff/equiv-top-eco2.log
    PASS  hold-report-eco2     29 s
    PASS  spare-report-eco2    14 s
    signoff: 20 passed, 1 failed

The equivalence checker of ``tools/`` proved release 1.3's top against its
RTL in 8 s, but gave no answer on the ECO'd top against the patched RTL:

::

    equiv: pagg_top: INCONCLUSIVE (exit 2) in 508.1 s
    equiv: why no answer within the budget: the search for a relation used up its share at 506 s; no relation between the registers was found

Its report names the four acknowledge registers' next states as the
undecided compare points, and its random runs made paired registers differ
without any port showing it. It gave the same answer in five set-ups: hints
from the ECO's synthesis, hints from release 1.3's synthesis (from which the
layout's netlist comes), that with both resets held at the start, a reset
mode in which registers without a reset power up alike, and a settled mode;
and also against the first proposed RTL. Sign-off's ``equiv`` check proved the
ECO'd netlist equal to the synthesis of the patched RTL with no undecided
point, its ``rtl`` check left only the ingress's hash registers of release
1.3 to random runs, and ``gatesim`` passed every bench run on the ECO'd
netlist from three random starts and from all ones. The step stays in ``make
signoff`` and fails, and the README lists it as open. The trial set-ups were
not committed.

6. Release run
--------------

``make signoff SIGNOFF_JOBS=12 SIGNOFF_FLAGS=--release`` from a clean checkout
of commit d48ddd0 beside the locked limits, with an empty build folder (run
release-1.4), rebuilt release 1.3's top with the same final DEF as before and
the ECO'd top with the same DEF, and gave:

::

    SIGNOFF PASS pagg_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS pagg_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    SIGNOFF PASS pagg_top_eco2: 31 passed; not applicable: antenna, rebuilt, faults

with the record of each level 19 of 19 and ``pagg_top_eco2``'s frozen check 19
of 19 and goals 7 of 7. Of the 21 steps, 20 passed in 4,571 s, and
``equiv-top-eco2`` failed as in section 5. ``make handoff`` in the same
checkout passed 14 of 14 checks of the slice's views and 15 of 15 of the
ECO'd top's (run handoff-1.4).

The ECO'd top is compared with release 1.3's top of the same run in the
following table.

==============================  =================  =================
Figure                          Release 1.3 top    After ECO 2
==============================  =================  =================
Setup slack, ``func``, SS       +131.7 ps          +131.7 ps
Hold slack, FF                  +11.7 ps           +11.7 ps
Flat setup SS / hold FF         +130.6 / +4.3 ps   +130.6 / +4.3 ps
Placed cells, spares counted    42,879             42,879
Spare cells used, left          0, 216             8, 208
Hold buffers                    1,661              1,661
Nets rerouted                   --                 26
Wire length                     569,423 um         569,680 um
Static drop, VDD / VSS          1.29 / 1.77%       1.29 / 1.77%
Power at TT, workload           246.97 mW          246.97 mW
Synthesized cells               32,683             33,480
==============================  =================  =================

The synthesis of the patched RTL has 797 cells more than release 1.3's,
although the change adds two gates to each handshake: the ingress and the
packer, which the change does not touch, came out 170 and 603 cells larger.
That netlist is only the reference of sign-off's equivalence check. The
layout keeps release 1.3's cells.

7. Not done
-----------

The project's own equivalence check of the ECO'd top gave no answer
(section 5). Sign-off's DRC ran on 126 of the top's 630 windows, drawn by the
command, and no run was made to draw the ECO's region. No spare flop was
used, so the rule of the design specification, section 7.6, for a used
flop's clock and chain is untried.
