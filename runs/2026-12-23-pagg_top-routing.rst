.. ===========================================================================
.. 2026-12-23-pagg_top-routing.rst : top clock tree, routing and ECO
.. ===========================================================================

Top clock tree, routing and ECO
===============================

The top's tree is built on the same settings as the slice's. Each slice's
clock pin is a sink whose insertion delay comes from the slice's timing view
(232 to 287 ps at SS). The tree builder reaches the slice pins about 240 ps
after the port and the top's own registers about 480 ps after it, so that
the slices' registers and the top's meet in flat timing. The four staging
SRAMs are hung on the register tree as in the slice.

The spine's rows hold 8,389 um2. The placed top cells take 6,284 um2 of it
(75%), and 6,668 um2 (79.5%) once the tree, the port buffers and hold repair
are in, while the floorplan's utilization over the core less the slices
reads 56.7% and 58.9%. The first global route (run t01) ended with 1,295
gcell edges over capacity, in the west half of the spine, with 5,325 hold
buffers in. In run t02 the repair at global route added 2,710 hold buffers
and 1,035 setup buffers, as the run table gives them.

Runs are named as in the run table, less its prefix ``route-``. The
following changes brought the top to a routed state, in the order of the
runs.

=======  ==========================================================  ==========  =========
Run      Change                                                      Overflow    Markers
=======  ==========================================================  ==========  =========
t01      slice settings                                              1,295       -
t02      RVT delay cells (``HB*xp67``) free for hold repair          4,884       -
t03      no hold margin at global route, slice outputs on BUFx6f     3,723       -
t04      derating 0.2 over the rows only                             148         -
t05      derating 0.15 over the rows (not kept)                      111         -
t06      soft keep-outs under the SRAM channel mouths                114         48
t07      M8 and M9 straps 1 um apart                                 89          0
t08      output buffers held, hold margin just under 0 at global     366         0
         route, setup repair left out of the ECO
t09      new netlists, ``scan_en`` held at 0 in functional mode      525         0
t10      slew mended behind the ECO's hold repair                    525         0
t11      grid stacks kept within the most width of M6 and M7         445         0
t12      slew margin of 15% in the ECO's design repair               445         0
=======  ==========================================================  ==========  =========

Each remaining overflow lay over the derated capacity on edges with free
tracks (``GRT-9010 ... all have free tracks``; run t09 had two edges short
of tracks in its first passes), and detailed routing ended with no marker
from 89, 366 and 525 such edges. The top's global route stage therefore
allows up to 1,000 edges; the slice allows none. The overflow moves with
each netlist: in run t09 it lay along the row under the staging SRAMs,
where vertical wires change layer before crossing them.

The 48 markers of run t06 were the top grid's own straps::

    violation type: Metal Spacing
        srcs: net:VDD net:VSS
        bbox = (4.9600, 2.1510) - (5.3600, 173.3490) on Layer M9

The technology's spacing table asks 1.0 um between wires of 1 um and more
that run side by side for 1.8 um, and the straps of 1.6 um stood 0.4 um
apart. They now stand 1.0 um apart. The drop estimate of the top was not
run again for this change.

In run t03 the hold repair of the slice had turned its ``scan_out[1]``
output buffer into an ``HB1xp67``. The slice's view then gave that pin 455 ps
of slew at the top's 19 fF, and the top repaired 425 slew violations. The
output buffers are now held from repair, and the top's last run had 27
before global route and none after.

In run t07 the ECO repaired setup on the extracted wires. Its own estimate
took the worst slack from -32 to -265 ps after buffering 146 nets for slew,
and its route had not converged after 13 minutes (186 markers at pass 10),
so the run was stopped. The top's ECO now mends hold and limits only.

Run t08 (commit 706f4d8) gives the following figures, on extracted wires
at SS for setup and FF for hold.

==============================  ==============  ==============
Figure                          After the tree  Routed
==============================  ==============  ==============
Worst setup slack, func         -127.6 ps       -64.0 ps
Setup TNS, func                 -17,779 ps      -4,865 ps
Worst hold slack, FF            +6.6 ps         +6.2 ps
Cells (fill aside)              47,746          48,121
Slew violations                 27              0
Router markers                  -               0
==============================  ==============  ==============

All 193 ends that miss setup are ``scan_en`` paths: 192 to the
``SE`` pins of ``u_ring_stats.snapshot_q``, bounded by the crossing's
``set_max_delay`` of 1,250 ps, and one to ``u_slice2/scan_en``. The crossing
bound starts from the input delay of ``scan_en``, which counts 500 ps from
the reference pin's latency of about 540 ps, so about 145 ps remain for a
path of 140 um with a fanout tree. Flat timing of both routed levels (``make
flat-timing FLAT_SOURCE=extracted``) read the same paths::

    flat func  SS  setup    -36.6 ps  hold     27.7 ps  FAIL: setup slack -36.6 ps
    flat func  FF  setup    316.2 ps  hold      6.5 ps  pass
    flat shift SS  setup    829.6 ps  hold     27.7 ps  pass
    flat shift FF  setup   1052.0 ps  hold      6.5 ps  pass

Sign-off with ``--only slack,electrical,clocks`` on run t08 read::

    PASS  electrical   13 of 13 items passed, 286 s
    FAIL  slack        35 of 36 items passed, 287 s
            fail setup/func/SS: -0.07196 ns (at least 0), scan_en to
            u_ring_stats.snapshot_q[150]$_SDFFE_PP0P_/SE; 193 of 31468 endpoints miss

The constraints of commit a466036 hold ``scan_en`` at 0 in the functional
mode, which took those paths out of it, and synthesis then gave a new top
netlist. The following table compares runs t08 and t10 (commit c13a0db) at
the routed stage, on extracted wires.

==============================  ==============  ==============
Figure                          t08             t10
==============================  ==============  ==============
Worst setup slack, func SS      -64.0 ps        +110.7 ps
Setup TNS, func SS              -4,865 ps       0
Worst hold slack, FF            +6.2 ps         +6.5 ps
ECO hold buffers                none            1,346
Cells (fill aside)              48,121          50,213
Utilization less the slices     58.9%           59.8%
Slew violations                 0               0 (5 before the fix)
Router markers                  0               0
==============================  ==============  ==============

Flat timing of run t10 with the slice of the same commit passed in both
modes at both corners::

    flat func  SS  setup    138.2 ps  hold     15.1 ps  pass
    flat func  FF  setup    438.7 ps  hold      3.5 ps  pass
    flat shift SS  setup    823.6 ps  hold     15.1 ps  pass
    flat shift FF  setup   1037.0 ps  hold      3.5 ps  pass

Its least hold slack is on top inputs (``row_data[75]`` into the ingress skid
buffer), 3 ps below the top's own figure, because the flat mean clock
arrival takes in the slices' registers.

The full sign-off of commit 706f4d8 found 802 M6.W.2 and 75 M7.W.2 markers
(a most width of 640 nm across each layer's direction) on the top grid. The
stacks from M5 to the 1.6 um M8 straps had M6 pads 1.55 um tall, and each
slice's M6 pin runs under an M8 strap of its own, so that the stack between
them had a 120 um M7 pad. A trial grid on the floorplan listed the vias of
each kind::

    over: via6_7_120_1600_20_1_340_80 M6 54x1552
    over: via6_7_119664_288_4_352_340_80 M7 119628x272

The stacks from M5 to M8 now have at most six rows of cuts, and the slice
stacks are split into vias 1 um apart. No via of the grid then has an M6 or
M7 pad over 640 nm (run t11), and the top's drop estimate of its placement
read 0.69% on VDD and 0.63% on VSS against 0.88% and 0.91% before. The deck
itself was not run again here. Run t11 left 5 slew violations behind the
ECO's hold repair, on a delay cell that drives four registers (352 ps
against 320 once routed), and the ECO's design repair now keeps a margin of
15%. Run t12 (commit 02801df) reads a setup slack of +86.7 ps at SS and a
hold slack of +6.5 ps at FF on extracted wires, with 50,039 cells, no slew
violation and no router marker. Flat timing of runs t12 and s12 passed::

    flat func  SS  setup    127.7 ps  hold     16.8 ps  pass
    flat func  FF  setup    412.9 ps  hold      4.2 ps  pass

The derating of the top's rows was lowered from the platform's 0.25 to 0.2
to let global routing close on an overfull spine; it was judged by the
detailed route alone. The staging SRAMs' clock lead, the spine's width and
a placement density below the rows' fill were not tried.
