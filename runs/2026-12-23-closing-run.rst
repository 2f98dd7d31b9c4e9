.. ===========================================================================
.. 2026-12-23-closing-run.rst : closing sign-off of both levels
.. ===========================================================================

Closing sign-off of both levels
===============================

``make signoff SIGNOFF_JOBS=12 SIGNOFF_FLAGS=--record`` was run from a clean
checkout of commit 9ad5d03 with an empty build folder (run close-2). It
rebuilt the library, synthesized and laid out both levels to GDS, ran the
sign-off command at each level and then the project's own checks, in 4,070 s.
Its last lines read::

    PASS  signoff-slice       713 s
    PASS  signoff-top        2412 s
    PASS  flat-timing          27 s
    ...
    signoff: 10 passed, 0 failed

    SIGNOFF PASS pagg_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS pagg_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The record check is not applicable in a recording run, which wrote the
figures to ``runs/signoff.csv``.

The first run (close-1, commit 20e0d47) passed the slice and failed the top
on two checks, and flat timing failed::

    FAIL  exceptions   2 of 10 exceptions match no path in any mode: set_false_path
                       at constraints/pagg_top.shift.sdc:67, ...:68
    FAIL  constrained  crossings/shift: ring_clk to core_clk: no bound on the paths to
                       u_cdc_config.core_count_threshold[0]$_SDFFE_PP1P_/SE and 9242 more
    flat func  FF  setup    413.8 ps  hold     -1.8 ps  FAIL

The shift constraints had given ``scan_en`` an input delay on ``ring_clk``
as well and cut each reference at the other clock's registers. Sign-off
matched no path for a cut through the start point, and read the second
reference's paths as crossings without a bound. Shift mode now keeps
``scan_en`` on ``core_clk`` alone; its paths into ``ring_clk`` registers are
timed as paths between two clocks driven from one source, and the crossing's
hold cut into the snapshot registers applies in functional mode only
(design specification, section 2.3). Flat timing takes the input budgets from the
mean arrival of every register, the slices' among them, which was 6 ps
earlier than the top's own (221.1 against 227.3 ps at FF), so a port
register's hold read +4.4 ps in the top's run and -1.8 ps flat. The top's
hold margin in the flow went from 6 to 12 ps.

The figures are given in the following table.

==============================  =============  =============  =============
Figure                          close-1 top    close-2 slice  close-2 top
==============================  =============  =============  =============
Setup, func, SS                 +127.3 ps      +165.3 ps      +145.0 ps
Hold, FF                        +4.4 ps        +11.4 ps       +12.5 ps
Shift setup, SS                 passed         passed         +938.9 ps
Static drop, VSS                1.67%          0.74%          1.67%
Static drop, VDD                1.72%          0.28%          1.72%
Power at TT                     247.7 mW       55.5 mW        247.8 mW
Flat hold at FF (top)           -1.8 ps                       +11.4 ps
Flat setup at SS (top)          +127.2 ps                     +145.0 ps
==============================  =============  =============  =============

The close-1 figures of the top are those of its failing run and of its own
flat check. The project's own checks of close-2 all passed: flat timing in
both modes at SS and FF (func SS setup +145.0 ps, FF hold +11.4 ps; shift SS
setup +763.8 ps), the cell check (no SLVT cell; RVT 98.2% of the slice's and
95.1% of the top's functional cells; channels 11.55 um), the floorplan
checker, the four-state reset simulation, the scan shift simulation and the
equivalence of both routed netlists with the RTL.

Not run here: ``signoff run --release`` at either level, and DRC outside the
130 of 648 windows that the top's run drew (36 of 104 in the slice).
