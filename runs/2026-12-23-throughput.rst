.. ===========================================================================
.. 2026-12-23-throughput.rst : ingress throughput and queue depth
.. ===========================================================================

Ingress throughput and queue depth
==================================

The plan expected 3.5 rows per cycle at an input queue depth of 8. A first
rough model of the dispatch rule gave about 3.43 at depth 8, so the reference
model's cycle model of the ingress, dispatch window and lane credit loop was
run for every depth in the accepted range (4 seeds of 100,000 cycles, 1,024
uniformly chosen keys, credits open), with ``python3 model/pagg_model.py
throughput``. The mean rows per cycle are given in the following table.

========  =====  ========================
IQ_DEPTH  Mean   3.5 rows per cycle met
========  =====  ========================
4         2.795  no
6         3.196  no
8         3.385  no
10        3.486  no
11        3.519  yes
12        3.546  yes
14        3.585  yes
========  =====  ========================

1. Cause and fix
----------------

A credit is away for four cycles (dispatch, queue write, registered pop,
counter), and a slice that falls behind blocks its beat in the two-beat
window, so the queue must absorb both the loop and the variance of the hash.
The depth was set to 12, the smallest depth with margin over 3.5. The
testbench's sustained workload then measured 3.573 rows per cycle
(sign-off bench check at commit 5003eae, a steady window of 2,799 cycles).

The plan's 3.5 at depth 8 and the requirements' 3.2 at depth 4 do not hold in
the model. An end of query costs a walk of about 260 cycles, so with an end of
query every 65,536 rows depth 12 gives 3.496.

2. What was not checked
-----------------------

The model takes eviction credits as always available, so a stall of the
eviction path is not in its figures.
