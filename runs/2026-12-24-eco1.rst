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

4. Not done
-----------

The testbench, reference model and unit testbench patches are drafts. With
them, ``make eco1-sim`` passed the twelve locked runs with release 1.1's
figures (``FIGURE cycles 2799``, ``FIGURE rows_per_cycle 3.573``), and the new
run ``credit_overflow`` failed with 29 errors, among them ``held 252, return
4, -1 cycles after a start: STATUS 00000000, expected 1``. The bench takes a
message's credit as spent in the cycle in which its header is presented,
where the interface specification (section 6.4) and the RTL spend it 3
cycles earlier. With the bench's spend lead set to 3 cycles only its second
disagreement remains: it compares ``STATUS`` with ``STALL_CYCLES`` of one
snapshot as if both counted the same cycle, while the stall count reaches
its counter one cycle later than the flag. Both are faults of the draft
bench. With the spend lead at 3 cycles by default and the cycle taken read
as the last counted stall cycle plus 2 (the stall count is registered twice
before its counter), all thirteen runs passed, ``credit_overflow`` among them
(run eco1-sim-2). Flat timing and the hold report on
the ECO'd top, the hand-off views and the record and release runs of release
1.2 were not run.
