.. ===========================================================================
.. 2026-12-23-top-static-drop.rst : the top's static drop at the bumps
.. ===========================================================================

The top's static drop at the bumps
==================================

The whole sign-off run of the top on commit 68ba53d failed only its static
drop, fed at 16 um bumps on a 50 um array for each rail::

    ir/VSS  Worstcase IR drop: 6.36e-02 V   Percentage drop  : 9.09 %
    ir/VDD  Percentage drop  : 5.99 %        (limit 2.0%)

1. Split of the worst node
--------------------------

The worst VSS node is the node of ``u_slice1`` at (62.559, 41.157) um. The
solver reads a slice through its abstract: it gives each supply pin a
terminal at the centre of the pin shape and ties every terminal of the
instance to one node, where it takes the slice's 55.5 mW (79.3 mA on each
rail). The 15 VSS pins of ``u_slice1`` are 120 um long M6 shapes, so the
slice's current is taken at 15 points in a column at the slice's centre, and
it has to run along the pins to get there. The pin at y = 41.157 um took
5.7 mA at its centre (3.09 mA from the west, 2.06 mA from the east, 0.56 mA
from its stack). In the slice's own grid the same current is drawn all along
the pins through the M5 straps, which is why the slice's own run reads 0.60%.

``scripts/ir_split.py`` follows the largest branch current of the run's
``ir/VSS.current.csv`` from that node back to a bump point, takes each
branch's resistance from the layout and the run's layer resistances, and
adds the drops by layer. The path's sum (64.28 mV) is within 1% of the
solver's worst drop (63.65 mV), so the path follows the current::

    segment class                      drop mV   share
    M6 over a slice                      42.37   65.9%
    M9 over a slice                      16.72   26.0%
    M8 over a slice                       1.92    3.0%
    via M6-M7 over a slice                1.15    1.8%
    via M7-M8 over a slice                1.15    1.8%
    via M8-M9 over a slice                0.96    1.5%
    sum along the path                   64.28
    solver's worst drop                  63.65

    M6  (62.559, 41.157) -> M6 (61.559, 41.157)    3.087 mA   1.319 ohm    4.07 mV
    ...
    M9  (47.873, 41.100) -> M9 (47.873, 46.500)   11.960 mA   1.353 ohm   16.19 mV

Two thirds of the drop lay along one 0.288 um M6 pin, over the 15 um from
the M9 strap under the bump at x = 47.4 um to the pin's centre, and a quarter
in the one M9 strap that the bump fed, between its feed point and the pin
row. The top's 0.288 um M8 over the pin carried little, because one single
cut every 1 um joined it to the pin (16.4 ohm a stack), and the rails' pins
lay 0.096 um apart, so no wider strap could reach them.

2. Grids tried
--------------

Each grid was first judged by a drop analysis of the top's grid stage with
each slice's power (55.5 mW) at its instance, each staging SRAM's at 6.3 mW,
and the same bump points, run by the same solver version as sign-off. On
the first grid this analysis read 9.08% and 5.99%, as the sign-off run did,
so the top's own cells add little at the slices' pin centres. The attempts
are given in the following table. Pins and M8 are those over the slices.

====  ===============================================================  =======  =======
Grid  Change                                                           VSS      VDD
====  ===============================================================  =======  =======
1     first grid: pins 0.096 um apart, M8 0.288 um, a cut every 1 um,  9.08%    5.99%
      M9 1.6 um at 10.8 um
2     M9 1.8 um every 3.125 um, rails alternating                      6.17%    4.27%
3     as 2, M8 2.0 um over every other pin                             5.60%    5.18%
4     as 3, a cut every 0.125 um                                       3.24%    2.63%
5     rails' pins half a pitch apart, M8 1.6 um over every pin, a      2.05%    1.44%
      cut every 0.125 um, M9 as 2
6     as 5, slice pins 0.576 um, M9 2.0 um                             1.56%    1.09%
7     as 5, M9 2.0 um                                                  1.89%    1.39%
8     as 7, a VSS M9 strap over the slices' pin centres                1.65%    1.66%
====  ===============================================================  =======  =======

Grids 5 to 8 rest on a slice with its pins moved, which was tried on an
edited copy of the slice's abstract before the slice was rebuilt. Grid 6
rebuilt the slice with 0.576 um pins, and the slice's global route then left
1,589 tracks over 115% (400 before), because the wider pins took M6 tracks
from its own routing, so the pins kept their width. Grid 8 is the one built.
Its derivation is in the design specification, section 9.1.

3. Routed grid
--------------

Grid 8 was built from commit d6a8503 (runs grid-s8 and grid-t8): both levels
routed clean, with setup +162.2 ps in the slice and +91.7 ps at the top. The
slice's own sign-off power and drop checks, run alone, read 55.5 mW and
0.70% on VSS and 0.27% on VDD (limit 1.0%); VDD has 14 pins, since the last
one would lie outside the slice's core. The same solver analysis of the
routed top read 1.68% (11.7 mV) on VSS and 1.73% (12.1 mV) on VDD, worst at
the node of ``u_slice3`` and ``u_slice0``. The split script stopped on that
run, because the largest-current walk left the main path (its sum read
29.3 mV against 11.7 mV): the current now spreads over many straps, and no
single path carries it.

A run of the top's power and drop checks alone on that layout read 0.56% on
VSS and 0.41% on VDD, but took each slice at 0 W: the top counts a slice with
the power of the slice's own run only when that run says PASS, and the
slice's run of two checks said PARTIAL. That figure is not used. The drop
with the slices' power comes from the whole sign-off run of both levels,
run close-2 on commit 9ad5d03, which read 1.67% on VSS and 1.72% on VDD at
the bumps (run record "Closing sign-off of both levels").
