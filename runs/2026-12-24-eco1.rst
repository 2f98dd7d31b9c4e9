.. ===========================================================================
.. 2026-12-24-eco1.rst : ECO 1 on release 1.1's routed top
.. ===========================================================================

ECO 1: credit overflow status
=============================

ECO 1 adds the read-only register ``STATUS`` (0x0E) with the credit overflow
flag, as a scripted change on release 1.1's routed top (design specification,
section 12). The start is release 1.1's top, rebuilt by ``make signoff`` from
a clean checkout of commit 70ef3b9 on a new machine (10 of 10 steps passed in
2,075 s, both levels SIGNOFF PASS with the installed sign-off command 1.6d).

1. First trials
---------------

The first trial of the ECO stage (eco1-0, scratch folder) placed all new
cells at the centre of the egress's held count. It showed two faults:

- ``wns_shift -3694.0 ps`` from ``scan_en`` to ``u_ring_stats.status_q/SE``.
  The top's shift constraints bound ``scan_en`` to the snapshot registers by
  the shift period, and the new register was left under the crossing's
  1,250 ps bound. The ECO's shift constraints now bound it as the snapshot
  registers are bounded.
- ``-1.7 ps`` from ``u_cdc_config.core_credit_limit[5]/QN`` to
  ``u_packer.u_egress.held_q[7]/D``. The limit's gates sat 90 um from the
  limit registers, and the long wire slowed a path that already ran near the
  clock. Each new gate now starts at the mean place of the cells on its nets,
  and the slack came back to release 1.1's +114.5 ps.

The first sign-off run (eco1-1) stopped in its netlist reader: each new
cell and its output net had the same name, which the reader refuses. New nets
now carry ``eco1_net_`` in their names.

2. Run eco1-2
-------------

``make eco1`` applied the RTL patch, synthesized it (32,902 cells against
release 1.1's 32,766) and ran the ECO stage in 31 s on 8 threads. The stage
report (``eco1.rpt``) gives:

::

    start_setup_slack                   114.5 ps
    start_hold_slack                     12.1 ps
    routed_setup_slack                  114.5 ps
    routed_hold_slack                    12.7 ps
    routed_limit_violations                 1
    final_setup_slack                   114.5 ps
    final_hold_slack                     12.7 ps
    final_limit_violations                  0
    cells_added                            71
    cells_resized                           1
    cells_moved                             0
    cells_removed                           0

The one limit violation after the route was mended by one buffer and one
cell changed from RVT to LVT (``u_ingress._16861_``). The router left no
marker. ``held_status_q`` joined chain 16, ``overflow_q`` chain 19 and
``status_q`` chain 20, which now hold 2,275, 2,275 and 418 flops.

The ECO's sign-off configuration (``signoff/pagg_top_eco1.toml``) was run in
full on that layout. Its lines, against release 1.1's top (run release-1.1),
are given in the following table.

==========================  =================  =================
Figure                      Release 1.1 top    ECO 1 (eco1-2)
==========================  =================  =================
Setup at SS, func           +131.4 ps          +131.4 ps
Hold at FF                  +10.9 ps           +10.9 ps
Synthesized cells           32,766             32,902
Cell area                   6,308.6 um2        6,315.7 um2
Power at TT, workload       247.4 mW           247.4 mW
Cells added, frozen check                      71
Cells removed, resized                         0, 1
Nets rerouted                                  191
==========================  =================  =================

The checks lock, structure, equiv (the ECO'd netlist against the synthesis of
the patched RTL), rtl, crossings, frozen (7 of 7, with the three new flops
excepted as new clock sinks), placement, grid, size, macros, parasitics,
electrical, slack, corners, power, ir, lvs, routing, drc, levels and goals
passed, 25 in all. The run failed in design, bench, coverage, gatesim and
mutants, because the release testbench reads 0x0E as unmapped in its ``ring``
run (``ring frame 71 ... out w0 d1 a0e 00000000``) and has no
``credit_overflow`` run yet, and in record, since ``runs/signoff.csv`` holds no
row of this configuration. It also listed 13 bench runs where the command takes
twelve at most. The configuration now lists the locked runs without the second
random seed, plus ``credit_overflow``, and ``make eco1-sim`` runs all thirteen.

3. The project's own checks (run eco1-checks-1)
-----------------------------------------------

``make eco1-checks`` ran the level's own checks on the ECO'd top against the
patched RTL. The equivalence check found the routed netlist equal to the
patched RTL with the slices as boxes and ``scan_en`` held at 0 (``pagg_top:
EQUIVALENT (exit 0) in 10.2 s``). The scan shift simulation passed through
every chain with the new lengths, chains 16 and 19 now of 2,275 flops and
inverting, chain 20 of 418. The four-state reset simulation passed on the
RTL and on both netlists.

4. The testbench patch
----------------------

The testbench, reference model and unit testbench patches were first drafts.
With them, ``make eco1-sim`` passed the twelve locked runs with release 1.1's
figures (``FIGURE cycles 2799``, ``FIGURE rows_per_cycle 3.573``), and the new
run ``credit_overflow`` failed with 29 errors, among them ``held 252, return
4, -1 cycles after a start: STATUS 00000000, expected 1``. The bench took a
message's credit as spent in the cycle in which its header is presented,
where the interface specification (section 6.4) and the RTL spend it 3
cycles earlier. With the bench's spend lead set to 3 cycles only its second
disagreement remained: it compared ``STATUS`` with ``STALL_CYCLES`` of one
snapshot as if both counted the same cycle, while the stall count reaches
its counter one cycle later than the flag. Both were faults of the draft
bench. With the spend lead at 3 cycles by default and the cycle taken read
as the last counted stall cycle plus 2 (the stall count is registered twice
before its counter), all thirteen runs passed, ``credit_overflow`` among them
(run eco1-sim-2).

5. Sign-off with the testbench patch (run eco1-3)
-------------------------------------------------

The ECO's configuration was run in full on commit 9bd8719 with the layout of
run eco1-2. 30 checks passed, and only record failed, since
``runs/signoff.csv`` held no row of the configuration yet. The function
checks gave these results:

- bench 16 of 16 items, with ``FIGURE cycles 2799`` and 3.573 rows per cycle
- gatesim 24 of 24 (every run on the synthesis and on the final netlist)
- coverage: lines 100% (1,049 of 1,049), branches 99.7% (382 of 383; the
  ``else`` of ``pagg_packer_queue.sv`` line 27 is not reached, as in release
  1.1)
- mutants: 29 of 30 caught over all modules (96.7%, bar 85%) and 20 of 20 in
  control logic (bar 70%)

The surviving mutant holds bit 158 of the snapshot's hold register at 0
(``pagg_cdc_snapshot.sv``, the load under ``core_take``). That bit is bit 30
of the ``MESSAGES`` count, which a short run never reaches, and the
sign-off command's rules bar a bench from reaching inside the design to
preset it. No better test was written. The survivor stands as a listed miss
of the testbench; the draw of release 1.1's configuration did not hold it.

6. The crossing's exceptions
----------------------------

The ECO's constraints first selected the ``STATUS`` register by the pattern
``*status_q*``, which also fits the core side's hold register
``u_cdc_snapshot.held_status_q``. Its paths, all in ``core_clk``, then lost
their hold check in ``func`` mode and took the crossing's 1,250 ps bound in
both modes, which the hand-off's written constraints showed. The
constraints now take that register out by its full name and stop when they
find other than one ``STATUS`` register (commit 7f2b383). A timer session on
the ECO'd database with the new constraints read the hold slack at its D
input as +110.6 ps at FF and +251.4 ps at SS, in both modes, so no
violation had been hidden. The ECO stage was run again with the new
constraints (run eco1-4): the synthesis, the cells and the stage report were
the same as in run eco1-2.

7. The project's own checks and hand-off
----------------------------------------

These were run while the constraints were being mended, so their layouts
differ in the run that made them, though not in content as far as the stage
reports show:

- ``make eco1-flat-timing`` (run eco1-flat-1), from the netlists and
  parasitics of the sign-off runs of release 1.1's slice (run
  base-1.1-rebuild) and of the ECO'd top (run eco1-3, layout of eco1-2), under
  the mended constraints:

  ::

      flat func  SS  setup    131.3 ps  hold     29.8 ps  pass
      flat func  FF  setup    414.4 ps  hold     10.7 ps  pass
      flat shift SS  setup    613.9 ps  hold     29.8 ps  pass
      flat shift FF  setup    961.6 ps  hold     10.7 ps  pass

- ``make eco1-hold-report`` (run eco1-hold-1, layout of eco1-4): 381 hold buffers on scan
  inputs, 664 at port registers, 3 at SRAM pins and 559 on other paths,
  1,607 in all, as in release 1.1. The ECO added no hold buffer.
- ``make handoff`` (run eco1-handoff-1, layout of eco1-2 and the first
  constraints) wrote release 1.1's slice and the ECO'd top, and its check passed 14 of 14 items on the slice and 15 of 15
  on the top. A one-off comparison with views written the same way from
  release 1.1's top found the LEF and the pin order equal byte for byte, the
  same 1,168 pins with the same directions and the same 1,565 timing arcs in
  each corner's Liberty (whose tables differ with the new extraction), and
  the constraints different only by the ECO's exceptions, which then still
  named ``held_status_q`` too (section 6).

8. Record and release runs
--------------------------

``make signoff`` now builds the ECO after both levels, signs off
``pagg_top_eco1`` after ``pagg_top``, and runs the own checks of the ECO'd
top after those of release 1.1's levels. ``SIGNOFF_FLAGS_pagg_top_eco1``
gives the ECO's level flags of its own, so that its first record could be
written while the slice and release 1.1's top were compared with their
records.

``make signoff SIGNOFF_JOBS=12 SIGNOFF_FLAGS_pagg_top_eco1=--record`` from a
clean checkout of commit 6e888b4 with an empty build folder (run record-1.2)
passed all 16 steps in 3,735 s. ``pagg_slice`` (28 checks) and ``pagg_top``
(29 checks, record 19 of 19) gave SIGNOFF PASS with figures equal to release
1.1's record, and ``pagg_top_eco1`` gave SIGNOFF PASS with 29 checks and
wrote its record, which commit 04a6e5e holds. The checkout lay outside the
project's folder, so the lock was not compared (N/A) in that run. Its
figures of the ECO'd top equal those of run eco1-3 but for the synthesis of
the patched RTL, which the mended constraints changed from 32,902 to 32,683
cells (32,676 without buffers and ties), and for 8 fewer excepted endpoints.

``make signoff SIGNOFF_JOBS=12 SIGNOFF_FLAGS=--release`` was then run once
from a clean checkout of commit 04a6e5e, which holds record-1.2's record,
beside the locked limits and with an empty build folder (run release-1.2). It
passed all 16 steps in 3,645 s::

    PASS  signoff-slice       408 s
    PASS  signoff-top        1246 s
    PASS  signoff-top-eco1   1364 s
    PASS  flat-timing-eco1     18 s
    PASS  equiv-top-eco1       19 s
    PASS  hold-report-eco1     29 s
    signoff: 16 passed, 0 failed

    SIGNOFF PASS pagg_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS pagg_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    SIGNOFF PASS pagg_top_eco1: 31 passed; not applicable: antenna, rebuilt, faults

The lock (``rtl/``, ``tb/`` and the limits) was compared and passed at each
level, and each level's record check passed 19 of 19 items, so the slice and
release 1.1's top still give release 1.1's figures. The ECO's figures equal
record-1.2's in every item but the bench's simulation time. The ECO's
configuration passed the frozen check (7 of 7), its goals (71 cells added, 0
removed, 0 moved, 1 resized, 191 nets rerouted), slack (+131.4 ps setup at
SS, +10.9 ps hold at FF, +823.6 ps in ``shift``), ir (1.72% VDD, 1.67% VSS),
drc (130 of 648 windows), lvs, coverage (100% lines, 99.7% branches) and
mutants (29 of 30 and 20 of 20, the survivor of section 5). Flat timing of
the ECO'd top with release 1.1's slices gave the figures of section 7, and the
hold report 1,607 buffers.

After the run, in the same checkout (run handoff-1.2), ``make handoff`` wrote
release 1.1's slice and the ECO'd top and passed 14 of 14 and 15 of 15 items
in 108 s, ``make eco1-check-cells`` passed 10 of 10 (no SLVT cell, 97.1% RVT
of 42,246 functional cells), and ``make eco1-image`` drew the same picture as
on run eco1-4's layout. Compared with views written from release 1.1's top,
the LEF and pin order were equal byte for byte, the Liberty views had the same
pins and arcs, and the constraints differed only by the ECO's exceptions on
``u_ring_stats.status_q``.

9. Failed or left out on the way
--------------------------------

- eco1-0 and eco1-1 (section 1): a constraint and a placement fault, then
  net names that the netlist reader refused.
- eco1-2: the release testbench failed the patched design (section 2).
- eco1-sim-1: the draft testbench failed ``credit_overflow`` (section 4).
- eco1-3: record failed before the first record; one mutant survives
  (section 5).
- The first constraints excepted the core-side hold register too
  (section 6).
- A bench run with the second random seed beside ``credit_overflow`` (13 runs)
  fails the sign-off command's design check (``13 runs (at most 12)``, seen
  again with 1.6d on 2026-12-24); the configuration leaves that seed out.
