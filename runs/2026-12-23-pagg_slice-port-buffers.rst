.. ===========================================================================
.. 2026-12-23-pagg_slice-port-buffers.rst : port buffers of the routed slice
.. ===========================================================================

Port buffers of the routed slice
================================

The first routed slice (run s09, commit 1810c54) was judged by sign-off with
``--only slack,electrical,clocks``. Slack and clocks passed, and the
electrical check failed on the ports::

    FAIL  electrical   12 of 13 items passed, 88 s
            fail port_buffers: 398 ports meet logic with no buffer or pad between:
            core_rst_n, evict_credit, lane_dest[0], lane_dest[10], lane_dest[11] and 393 more
    PASS  slack        36 of 36 items passed, 88 s
    PASS  clocks       10 of 10 items passed, 408 s

The clock tree stage now puts a ``BUFx2`` (RVT) on every port before the tree
is built: 507 inputs and 138 outputs. The scan enable keeps its own tree from
global placement, and its net is no longer held from repair. The clock port
is left to the root buffer of its tree.

The input buffers delay each registered slice input, whose input delay is
0 ps from the mean clock arrival, so hold repair behind the tree added 2,983
buffers instead of 4,680. The same run (s10) was the first whose global
route ended without overflow.

Runs are named as in the run table, less its prefix ``route-``. The
following table compares the two routed slices. The first four rows are the
layout's own figures on extracted wires, the rest sign-off's.

==============================  ====================  ====================
Figure                          s09 (1810c54)         s10 (5f2a8f5)
==============================  ====================  ====================
Worst setup slack, SS           +162.3 ps             +135.8 ps
Worst hold slack, FF            +4.4 ps               +6.6 ps
Cells (fill aside)              25,354                24,618
Utilization                     60.8%                 59.9%
Sign-off setup slack            0.1592 ns             0.1381 ns
Sign-off hold slack             0.00422 ns            0.00639 ns
Sign-off electrical             fail (398 ports)      pass
Sign-off clocks                 pass                  pass
==============================  ====================  ====================

Only the three groups named were run. Placement, routing, DRC, LVS, power
and drop belong to the whole sign-off and were left to it.

The slice of commit c13a0db (run s12), on a new netlist, routed with a hold
slack of -2.2 ps at FF. The ECO added 575 hold buffers and routed them
clean, and sign-off with the same three groups then read a setup slack of
0.1534 ns and a hold slack of 0.00863 ns, and passed all three.
