.. ===========================================================================
.. 2026-12-23-synthesis-first.rst : first synthesis of both levels
.. ===========================================================================

First synthesis of both levels
==============================

Both levels were synthesized from the RTL of commit 63800ad with 8 threads,
on the restricted RVT and LVT library, at the SS corner with the functional
constraints (run synth-1). The counts, from the synthesis step's own count
file, are given in the following table.

======================  ==========  ==========
Figure                  pagg_slice  pagg_top
======================  ==========  ==========
Cells, SRAMs included   17,232      35,957
Flip-flops              4,860       9,535
Clock gates             47          168
Cell area (um2)         2,437.5     4,960.9
RVT share               98.9%       96.2%
Estimated setup slack   +2 ps       +11 ps
======================  ==========  ==========

1. Cause and decision
---------------------

The slice came out below its planned 21,000 cells at ``IQ_DEPTH`` 12. The
queue depth is held at 12 because the reference model needs at least 11 for
3.5 rows per cycle (run record "Ingress throughput and queue depth"), so the
planned slice size was corrected in the specification instead.

The top came out at 2.4 times its planned 15,000 cells. Most of it is the
dispatch window and the lane registers: a trial that built every unit apart
gave 16,799 cells for the dispatch window alone, which follows from 16 lanes
of 109 bits, each selected from up to eight items of two beats. A flat
synthesis of the top gave 58,439 cells, above the size limit of 45,000
(1.5 times the locked ``cells``). Building the top's own units apart gave
35,957 cells and 11 ps of estimated slack against 5 ps flat, so the top is
synthesized that way. The slice stays flat, because building its units apart
gave slightly more cells.

2. What was not checked
-----------------------

Synthesis times no hold path, and its wide nets are unbuffered until
placement, so its own timing report shows misses of up to about 766 ps into
SRAM address pins that placement then removes.
