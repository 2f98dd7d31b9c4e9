.. ===========================================================================
.. 2026-12-25-derivative-ram64.rst : the derivative on 64-bit staging SRAMs
.. ===========================================================================

Derivative on 64-bit staging SRAMs
==================================

Release 1.6 adds ``pagg_top_ram64``, the 800 MHz top with each staging bank
built from two ``fakeram_256x64``, beside the four configurations of release
1.5 (design specification, section 15). The define ``PAGG_STAGING_RAM64``
selects the bank wrapper ``pagg_stage_ram64`` in ``pagg_staging``, and the
derivative reads the 800 MHz slice's views. Everything else is release
1.5's: the 800 MHz netlists, the slice's layout and the top's floorplan came
out bit for bit as in run release-1.5 after the change.

1. Synthesis and SRAM block
---------------------------

The derivative's synthesis drew 32,479 cells besides the eight SRAMs, and
10,188.5 um2 with them, against 32,626 cells and 10,185.5 um2 for the
800 MHz top, so the top starts at 53.92% against 53.90% (``make check-cells
GRADE=ram64``). The testbench ran unchanged on the derivative's RTL, all
twelve runs passing, with 3.573 rows a cycle, as on the 800 MHz top. The
equivalence checker proves the synthesized netlist, as the floorplan stage
reads it, against the RTL with the derivative's define (``make
CHECK_STAGE=1_floorplan equiv-top GRADE=ram64``: EQUIVALENT in 6.5 s), and
``make signoff`` proves the routed one the same way.

The eight SRAMs stand in two rows of four, each bank one column with
``u_high`` north of ``u_low``, so both halves of a bank face the same pin
channel. The floorplan places the north row against the core's north edge
with its pins on the M4 tracks and the south row at least 1.08 um lower, on
the next track. From the floorplan's DEF:

::

    u_packer.u_staging.g_bank\[0\].u_bank.u_high fakeram_256x64 + FIXED ( 130457 130224 ) FN
    u_packer.u_staging.g_bank\[0\].u_bank.u_low  fakeram_256x64 + FIXED ( 130457 87120 ) FN

so the rows stand 130.224 - 87.120 - 42.000 = 1.104 um apart and the block
is 85.104 um tall, 1.104 um more than the 800 MHz top's, with the same width
and the same two channels of 10 um. The floorplan check fails a copy of the
placed DEF with the rows abutted (``make check-floorplan GRADE=ram64``):

::

    ok    staging SRAM rows abutted: FAIL  macro orientations  fakeram_256x64 column at x 130.5 has a 0.000 um row gap, under 1.08

2. First layout: repair at global route
---------------------------------------

The first layout (run ram64-a, the working tree of commit c7c9ee8 without
its routing setting) stopped at global route:

::

    [INFO RSZ-9914] 7174 nets meet their limits too narrowly for what routing may add.
    [INFO RSZ-9972] Found 8799 net(s) into or over blocks that need sharper edges.
    [INFO RSZ-0038] Inserted 15930 buffers in 12572 nets.
    [WARNING GRT-9012] 12% of the die asks for more than detailed routing can fill, up to 235% near (225.7, 76.4) um.
    [ERROR GRT-0232] Routing congestion too high.

The first global route had left 184 overflowing edges, against 150 at the
800 MHz top, and no slew, load or fanout limit was broken on its wires (the
worst slew 248 of 320 ps). The repair of limits that follows it then
buffered 12,572 nets, where the same step at the 800 MHz top buffered 55
nets with 109 cells. Probes on the tree's database, each repeating the
stage's global route and repair, showed the same 15,930 buffers with the
800 MHz SRAM's view taken out of the library, 14,031 with the SRAMs' derate
taken out of the constraints, and 12,962 with every SRAM's clock buffer
moved to a tap of level 6. No net was routed over a slice in either top.
The 800 MHz top's database, with the library that holds both
staging SRAM views, gave its 109 buffers. The cause inside the repair was not isolated.

The global route's repair of limits is therefore left out for the
derivative (``route(repair_design)`` 0 in its settings), and the ECO stage
holds the limits on extracted wires with its 30% slew margin, as it does at
every top. The second layout (run ram64-b, commit c7c9ee8) routed with no
marker. The worst ``func`` setup and FF hold slack of the flow's timer after
each stage are given in the following table.

==============  ====================  ====================  ==============  ==============
Stage           Setup, 800 MHz top    Setup, derivative     Hold FF,        Hold FF,
                (release-1.5)         (ram64-b)             800 MHz top     derivative
==============  ====================  ====================  ==============  ==============
Placed          +184.7 ps             +188.0 ps
After the tree  +13.5 ps              +17.6 ps              +12.1 ps        +12.0 ps
Global route    +100.9 ps             +87.9 ps              +7.6 ps         +6.2 ps
Routed          +122.1 ps             +94.4 ps              +10.9 ps        +1.6 ps
ECO             +121.8 ps             +71.5 ps              +13.0 ps        +12.7 ps
==============  ====================  ====================  ==============  ==============

Routed, the derivative's hold lay at +1.6 ps, so the ECO added 742 hold
buffers, and its repair of limits with margin added 1,631 buffers in 1,477
nets, which cost 23 ps of setup. Global route left 186 overflowing edges
(limit 1,000).

The SRAM clocks were tapped on the placement's estimate, which took the
86 um wire from each north SRAM's buffer as about 30 ps slower than it
routed. On the extracted wires of ram64-b the north SRAMs' clocks arrive
at 407.5 to 427.7 ps at SS and the south ones' at 451.7 to 461.4 ps,
against 472.0 ps at the registers, so the eight span 54 ps where the
800 MHz top's four span 6 ps (432.7 to 438.6 ps). The SRAM paths keep their
margins on those wires: setup into an SRAM +106.2 ps (+177.0 ps at the
800 MHz top), hold +33.8 ps (+51.6 ps) and setup from a read +408.7 ps
(+699.3 ps). The worst path, +88.8 ps at sign-off, lies in the ingress
(``older_pending_q`` into the hash register's clock gate).

3. Drop at the staging SRAMs
----------------------------

The drop was analysed by sign-off's solver on the routed derivative (run
ir-ram64-a: ``signoff run --only power,ir,levels`` after the slice's own
run), because the solver needs the extracted nets for its power. Each
staging SRAM counts its Liberty power and 2 mW, 4.15 mW at the workload's
clock, and each slice its own run's 55.41 mW. ``make ir-block GRADE=ram64``
reads the worst node of each rail and the SRAM block's nodes:

::

    VDD
      worst node                 9.05 mV   1.29 %  (  62.532,  131.973)  u_slice0
      worst SRAM                 4.80 mV   0.69 %  ( 138.817,  151.392)  u_packer.u_staging.g_bank[0].u_bank.u_high
    VSS
      worst node                12.36 mV   1.77 %  ( 286.308,  131.973)  u_slice2
      worst SRAM                 7.53 mV   1.08 %  ( 183.349,  151.008)  u_packer.u_staging.g_bank[2].u_bank.u_high

The worst nodes are the 800 MHz top's, at the slices' pins, to 0.01 mV. The
staging current stays in the spine's grid, whose worst node, a north SRAM of
the middle banks, reads 7.53 mV against the 800 MHz top's 3.46 mV. The
estimate of section 15.6 (up to 1.3 mV more at the worst node) did not
hold, because the SRAM block and the slices' pins are fed by different
bumps. The grid was left as it is.

4. The two tops side by side
----------------------------

The following table compares the two tops, from run release-1.6 and the
project's checks of that run. The derivative's layout is ram64-b's, and
run so-ram64-a, a whole sign-off run of it, gave the same timing, and run
ir-ram64-a the same drop and power.

====================================  ==================  ==================
Figure                                ``pagg_top``        ``pagg_top_ram64``
====================================  ==================  ==================
Staging SRAMs                         4 x 256 x 128       8 x 256 x 64
Synthesized cells, SRAMs aside        32,626              32,479
Placed cells at sign-off              42,707              44,435
Starting utilization                  53.90%              53.92%
Setup at SS, ``func``                 +130.8 ps           +88.8 ps
Hold at FF                            +12.7 ps            +12.4 ps
Flat setup and hold, ``func``         +152.5, +6.7 ps     +88.9, +6.7 ps
Skew at port registers                19.8 ps             21.2 ps
Hold buffers                          1,837               1,698
Static drop VDD, VSS                  1.29%, 1.77%        1.29%, 1.77%
Drop at the SRAMs, VDD, VSS           0.33%, 0.49%        0.69%, 1.08%
Wire length                           559,525 um          578,826 um
Power at TT, workload, with slices    247.1 mW            264.6 mW
Staging SRAMs' power                  17.2 mW             34.3 mW
Leakage at TT, slices apart           0.52 mW             1.04 mW
RVT share                             97.4%               95.2%
====================================  ==================  ==================

The hold buffers by class (``make hold-report GRADE=ram64``) are given in
the following table.

==============  ============  ============
Class           800 MHz top   Derivative
==============  ============  ============
scan_in         355           242
port_register   837           926
sram            0             2
functional      645           528
Total           1,837         1,698
==============  ============  ============

The derivative pays 17.5 mW at TT and twice the top's leakage for its memory
list. The power views charge each SRAM its clock-pin energy whatever its
width, so the staging block's power doubles with the same data (section
15.5).

5. What failed or went unchecked
--------------------------------

- The global route's repair of limits buffered 12,572 nets of the
  derivative and overflowed (run ram64-a). It is left out for the derivative,
  and why the repair behaved so was not isolated.
- The derivative's setup margin is 42 ps smaller than the 800 MHz top's,
  mostly from the ECO's repair of limits.
- The staging SRAMs' clocks are balanced only on the placement's estimate:
  routed, the north row's arrive 33 to 46 ps before the south row's. No
  SRAM path is near its limit, and no limit binds the spread, so the tap
  choice was not redone on extracted wires.
- The drop analysis ran on the routed database, as for the 1 GHz grade,
  since the solver needs extracted nets.
- Electromigration is not checked (no current limit in the kit). Each M5
  strap over a 64-bit SRAM carries its SRAM's current over 42 um where the
  800 MHz top's carry theirs over 84 um.
- The fake SRAM views are typical only, so every SRAM path and the SRAMs'
  power are estimates.
- The first attempt of run record-1.6 filled the machine's disk with old
  build folders during the slice's sign-off, whose power and drop checks
  and the top's equivalence check then stopped. The old folders were
  removed, and ``make signoff`` ran again in the same checkout on the
  layouts that it had built: 34 of 34 steps passed in 5,386 s.
