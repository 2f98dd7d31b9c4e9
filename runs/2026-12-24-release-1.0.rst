.. ===========================================================================
.. 2026-12-24-release-1.0.rst : release run of both levels
.. ===========================================================================

Release 1.0
===========

1. Run
------

``make signoff SIGNOFF_JOBS=12 SIGNOFF_FLAGS=--release`` was run from a
clean checkout of commit e0f9f5d with an empty build folder (run
release-1.0). It rebuilt the library, synthesized and laid out both levels
to GDS, ran the sign-off command with the release bars at each level and
then the project's own checks, in 1,964 s. Its last lines read::

    PASS  bump-sources          8 s
    PASS  signoff-slice       353 s
    PASS  signoff-top        1169 s
    PASS  flat-timing          13 s
    PASS  check-cells           9 s
    PASS  check-floorplan      12 s
    PASS  xsim                  2 s
    PASS  scansim               4 s
    PASS  equiv-slice           4 s
    PASS  equiv-top             9 s
    signoff: 10 passed, 0 failed

    SIGNOFF PASS pagg_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS pagg_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Both reports state ``release: true`` and nothing left out. The record check
compared 19 figures of each level with ``runs/signoff.csv``, written by run
close-2, and every one was equal. The layouts of close-2 came back to the
last digit. Since close-2 the RTL and the constraints changed in comments
only, the flow lost a script that no rule ran, and the tests were made
stricter.

2. Attempts before it
---------------------

Run rel-0, the same command with ``--record`` added, stopped at once at both
levels::

    SIGNOFF ERROR: CI and releases compare figures with the record; write it in a run of your own

The build stages of rel-0 had run; the build folder was emptied before
release-1.0. Run warm-1 was the same command as release-1.0 on commit
ce2466d, the first on this machine. It passed at both levels with the same
figures, in 1,993 s.

3. Figures
----------

The figures of run release-1.0 are given in the following table, against
those of run close-2.

==============================  ============  ============  ============  ============
Figure                          close-2       release-1.0   close-2       release-1.0
                                slice         slice         top           top
==============================  ============  ============  ============  ============
Setup, func, SS                 +165.3 ps     +165.3 ps     +145.0 ps     +145.0 ps
Hold, FF                        +11.4 ps      +11.4 ps      +12.5 ps      +12.5 ps
Setup, shift, SS                passed        +1,173.9 ps   +938.9 ps     +938.9 ps
Static drop, VSS                0.74%         0.74%         1.67%         1.67%
Static drop, VDD                0.28%         0.28%         1.72%         1.72%
Power, workload at TT           55.5 mW       55.5 mW       247.8 mW      247.8 mW
Synthesized cells               17,187        17,187        35,528        35,528
Lines and branches covered      99.3%, 99.2%  99.3%, 99.2%  99.5%, 99.2%  99.5%, 99.2%
Mutants caught                  30, 20        30, 20        30, 20        30, 20
Hold buffers                    1,381         1,381         1,263         1,263
==============================  ============  ============  ============  ============

The project's own checks all passed: flat timing (func SS setup +145.0 ps,
func FF hold +11.4 ps, shift SS setup +763.8 ps), the cell check (no SLVT
cell; RVT 98.2% of the slice's 21,747 and 95.1% of the top's 44,923
functional cells; channels 11.55 um), the floorplan checker, the four-state
reset simulation, the scan shift simulation and the equivalence of both
routed netlists with the RTL.

4. Hand-off
-----------

``make handoff`` then wrote the views of both levels from the release
layouts and checked them: 14 of 14 comparisons passed for the slice and 15
of 15 for the top, and ``make handoff-selftest`` failed the check on every
spoiled view. ``make layout-images`` wrote pictures byte for byte equal to
those committed, and ``make hold-report`` gave the hold buffer counts above.

5. Further DRC draws
--------------------

Sign-off's DRC checks a random draw of windows, 36 of the slice's 104 and
130 of the top's 648. ``signoff run --only drc --seed N`` drew other windows
of the release layouts (run drc-review), each draw in a folder of its own.
Every draw passed with no judged marker, as given in the following table.

=======  ======  ==============  ==========  ===============================
Level    Seed    Windows         Time        Stock markers, not judged
=======  ======  ==============  ==========  ===============================
slice    2       36 of 104       342 s       32,075
slice    3       36 of 104       354 s       32,072
slice    4       36 of 104       298 s       32,276
top      2       130 of 648      671 s       143,612
top      3       130 of 648      536 s       136,410
top      4       130 of 648      571 s       144,899
top      5       130 of 648      534 s       141,512
=======  ======  ==============  ==========  ===============================

The draws overlap, and the number of distinct windows they covered was not
counted. These runs are partial and are no part of the sign-off verdict.

6. Not run
----------

DRC has not run on every window of either die. Electromigration is not
checked, because the kit gives no current density limit.
