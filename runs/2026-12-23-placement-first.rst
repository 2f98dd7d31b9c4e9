.. ===========================================================================
.. 2026-12-23-placement-first.rst : first placement of both levels
.. ===========================================================================

First placement of both levels
==============================

Both levels were placed from the netlists of commit 63800ad (run place-1).
The steps were floorplan, power grid, scan swap, global placement with chain
stitching, detailed placement and repair at SS with both modes' constraints,
OCV derates and the 35 ps setup uncertainty. Clocks were ideal, so no hold
figure exists at this stage. The results are given in the following table.

=========================  ================  ================
Figure                     pagg_slice        pagg_top
=========================  ================  ================
Die (um)                   120.744 x 79.650  351.000 x 175.500
Utilization                53.6%             54.0%
Instances                  20,528            44,831
Worst setup slack, func    +180.6 ps         +49.0 ps
Worst setup slack, shift   +1208.9 ps        +838.5 ps
RVT share                  98.8%             94.8%
Static drop estimate       0.53%             0.91%
=========================  ================  ================

The worst slice paths are the same-key loop, from ``u_pipe.p3_loop`` to
``u_pipe.p4_sum``. The worst top paths run in the packer's flush state
(+49 ps), the skid buffer into the hash stage (+77 ps) and ``scan_en`` from
its pin to the slices (+77 ps).

The first top grid had M5 straps every 5.4 um and its drop estimate read
2.3%, above the 2.0% share, at a hotspot of clock gates. The straps were
moved to 2.16 um. The estimates of both grids are given in the following
table.

============================  ===============  ===============
Figure                        First top grid   Grid kept
============================  ===============  ===============
M5 strap pitch                5.4 um           2.16 um
Static drop estimate          2.3%             0.91%
============================  ===============  ===============

The drop estimate assumes an activity of 0.2 before the clock tree and bumps
50 um apart, so it is a guide only. Sign-off's drop check on the routed
layout decides.
