.. ===========================================================================
.. specification.rst : design specification of rukwa-pagg
.. ===========================================================================

=================================
rukwa-pagg design specification
=================================

1. Design
=========

rukwa-pagg is the pre-aggregating exchange sender of a query-offload SmartNIC.
It takes rows of (group key, signed value, destination) at up to four rows a
cycle, sums the values and counts the rows of each key in four partial-aggregate
caches, and sends the partial results to the transport engine as messages
grouped by destination. One instance serves one 400 GbE port, whose 512-bit row
bus at 800 MHz carries 409.6 Gb/s. The design is built on ASAP7 with RVT and
LVT cells only, without the SLVT implant.

Everything seen at the ports and registers is given in the interface
specification and is not repeated here.

1.1 Hierarchy
-------------

The design has two levels, and both are hardened. They are listed in the
following table.

=========  ==============  ===================================  ==================================================
Level      Module          Instances                            Contents
=========  ==============  ===================================  ==================================================
Top        ``pagg_top``    1                                    ingress, crossbar, packer with four staging
                                                                SRAMs, egress, control ring
Partition  ``pagg_slice``  4, ``u_slice0`` to ``u_slice3``      input queue, lookup pipeline, eight way SRAMs,
                                                                eviction queue
=========  ==============  ===================================  ==================================================

Rows enter at the south edge of the top, are hashed, and go to the slice that
the hash of their key selects. Each slice updates its cache and sends victims,
sealed entries and, at the end of a query, all its entries to the packer. The
packer stages entries by destination in the spine between the slices, and the
egress sends a destination as a message when it is full or when the query
ends. The control ring carries the configuration in and the counters out on
``ring_clk``.

1.2 Targets
-----------

The design's targets are listed in the following table. The clock,
uncertainty, IR-drop and throughput targets also stand in the locked sign-off
limits of the two levels.

==================================  ==============================================================
Target                              Value
==================================  ==============================================================
Clock                               ``core_clk`` 800 MHz at SS, 0.63 V, 100 C, hold also at FF
Setup and hold uncertainty          35 ps and 10 ps
On-chip variation                   5% early and late on cells and nets, 10% on SRAM views
                                    that have a typical corner only
Throughput                          3.5 rows per cycle sustained on 1,024 uniformly hashed
                                    groups while credits are open, as the mean over random
                                    sets of 1,024 keys; a set whose hash loads the slices
                                    unevenly can run below it
Write-back latency                  a row's entry written back at most 6 cycles after the row
                                    leaves the input queue
Size                                36 SRAM macros and about 99,000 placed instances, planned
                                    as 21,000 cells a slice and 15,000 in the top
Starting utilization                54% at both levels
Static IR drop                      3% per rail, 1.0% in a slice and 2.0% at the top
Threshold voltages                  RVT and LVT only, RVT at least 30% of the standard cells
                                    at each level
==================================  ==============================================================

The targets of the 1 GHz speed grade are given in section 14, and those of
the derivative on 64-bit staging SRAMs in section 15.

2. Clocks, resets and modes
===========================

2.1 Clocks
----------

The clocks are listed in the following table. The SDC clock names equal the
port names.

=============  ========  ===============================  ==========================================
Clock          Period    Relation                         Registers
=============  ========  ===============================  ==========================================
``core_clk``   1.25 ns                                    every data path, both levels
``ring_clk``   10 ns     asynchronous to ``core_clk``     control ring, top only
=============  ========  ===============================  ==========================================

A slice has ``core_clk`` alone. Every crossing between the clocks is in the top.
The configuration reaches the slices as quasi-static ``core_clk`` signals from
registers in the top, and slice events leave as ``core_clk`` pulses.

The crossings are listed in the following table. Each one returns to idle when
either side is reset, so that a reset of one side alone never looks like a new
request to the other side.

===========================  ================  =========================================================
Crossing                     Direction         Scheme
===========================  ================  =========================================================
configuration                ring to core      held value, four-phase request and acknowledge
counters                     core to ring      snapshot, four-phase request and acknowledge
ring flush                   ring to core      four-phase request and acknowledge
ring reset                   ring to core      level, synchronized in two stages without a reset
===========================  ================  =========================================================

2.2 Resets
----------

Each clock has an active-low reset, ``core_rst_n`` and ``ring_rst_n``, which is
asynchronous at the pin. Each level synchronizes the resets it uses in two
stages and applies them synchronously, because ASAP7 has no scan flop with an
asynchronous reset. A slice synchronizes ``core_rst_n`` itself. What each reset
alone does, and the minimum length of each, are given in the interface
specification, sections 8.1 to 8.4.

The way SRAMs and the staging SRAMs have no reset. After a core reset each
slice runs its clear walk over the 128 sets (section 4.6) before it issues a
row, and rows may queue under credits meanwhile. After either reset the core
reloads its configuration from the ring before ``row_ready`` rises.

2.3 Modes
---------

The two modes are listed in the following table.

=========  ===============================  ==============  ======================================
Mode       Clocks                           ``scan_en``     Port budgets
=========  ===============================  ==============  ======================================
``func``   ``core_clk`` 1.25 ns,            free in the     by interface (section 8.3)
           ``ring_clk`` 10 ns               slice, 0 by
                                            case analysis
                                            at the top
``shift``  both clocks 10 ns                free            40% of 10 ns at every port
                                                            of the top, 50% at the slice's
=========  ===============================  ==============  ======================================

The edges of ``scan_en`` into and out of a shift are timed in ``shift`` at
both levels. The top's ``func`` mode holds it at 0, because its paths also
reach ``ring_clk`` registers and have only ``core_clk`` as their clock.

In ``shift`` the tester drives ``core_clk`` and ``ring_clk`` in phase from one
100 MHz source, and sets ``scan_en`` and every ``scan_in`` up to that source.
``scan_en`` keeps its 40% budget on ``core_clk``, and its paths into
``ring_clk`` registers are timed from ``core_clk`` to ``ring_clk`` at the shift
period for setup and hold. The crossing's hold cut into the 192 snapshot
registers applies in ``func`` only, and their setup from ``scan_en`` is held to
the 10 ns period in place of the crossing bound. Every scan chain runs on one
clock, so every scan path and every path from ``scan_en`` has a setup and a
hold check in ``shift``.

2.4 Scan
--------

Both levels are fully scanned. The flops are swapped to ``SDFHx1_ASAP7_75t_R``
after the floorplan and stitched by location after the first global placement.
Once each clock tree is built, its chains are stitched again in the order of
the tree, ahead of hold repair, because links between flops on distant
branches of the tree need hold buffers. The new order keeps the number and
lengths of the chains (run record "Hold buffers by endpoint class and scan
chains along the clock tree"). This scan flop has only an inverted output, so
a chain inverts a pattern once for each such cell (interface specification,
section 9). Each chain holds registers of one clock domain, and no chain ends
on the first stage of a synchronizer.

A slice has four chains, and the top brings 21 chains to its ports, numbered as
in the interface specification, section 9. They are the sixteen slice chains,
four chains of the top's ``core_clk`` registers and one of its ``ring_clk``
registers. The synchronizer flops (2 in a slice, 22 at the top) are on no
chain. The chains stitched at the global placement of commit 63800ad (run
place-1) are given in the following table.

=====  ==========  ============  ===========  ========
Level  Chains      Clock         Flops each   Inverted
=====  ==========  ============  ===========  ========
Slice  0 and 2     ``core_clk``  1,214        no
Slice  1 and 3     ``core_clk``  1,215        yes
Top    16 to 19    ``core_clk``  2,274        no
Top    20          ``ring_clk``  417          yes
=====  ==========  ============  ===========  ========

Every scan flop passes its QN to the next scan input, so a chain with an odd
number of flops inverts. At the top, chains ``4s + 1`` and ``4s + 3`` run through
slice chains 1 and 3 and come out inverted too. The longest chain loads in
22.7 us at 100 MHz.

2.5 Clock gating
----------------

Register banks that load under an enable are clock-gated at both levels, for
example the input queue and eviction queue entries, the pipeline stage
registers, the skid buffer and window beats, and the eviction buffers. Every
gate is the kit's ``ICGx1_ASAP7_75t_R`` behind the wrapper ``pagg_clock_gate``,
whose test enable is ``scan_en``, so that every register shifts in ``shift``
mode.

3. Ingress (top)
================

3.1 Pipeline
------------

The ingress has three stages. They are listed in the following table.

=====  ================  ==========================================================================
Stage  Name              Contents
=====  ================  ==========================================================================
1      pins              a two-entry FIFO (the skid buffer) of row beats
2      hash              one beat register, with the slice and set of each slot
3      dispatch window   up to two beats, W0 (the older) and W1
=====  ================  ==========================================================================

``row_ready`` is a register. It is 1 in a cycle when the FIFO held fewer than
two beats at the end of the previous cycle, after that cycle's push and pop
(``ready_q <= count_next < 2``). It is 0 in reset and until the configuration
reload is done. A beat pushed in cycle ``t`` can move on in cycle ``t+1``.

The hash register takes the head of the FIFO when it is empty, or when its own
beat moves on in the same cycle. It keeps, for each slot, CRC bits 1:0 (the
slice) and 8:2 (the set) of the hash of interface specification, section 3.3.
Only these nine bits of each CRC are kept.

3.2 Dispatch rule
-----------------

The dispatch rule below decides which items each slice takes in each cycle.
The RTL and the reference model both follow it.

Each beat in the window is a list of items in order. For each slot in slot
order, the list holds the slot's row if its valid bit is 1, and then, if its
end-of-query bit is 1, one end-of-query marker addressed to all four slices. A
ring flush is a pseudo-beat that holds one ring-flush marker addressed to all
four slices. It enters the hash stage in place of a beat, behind the beats of
interface specification, section 7.3, and goes through the window like a
beat.

In each cycle every slice ``s`` makes its choice independently. It walks the
items of W0 and then those of W1 in order, and looks only at the items
addressed to it, which are the rows whose slice is ``s`` and the markers that
``s`` has not yet taken. It takes them in that order into its lanes 0, 1, 2
and 3 while fewer than four lanes are used and the lanes used are fewer than
its credits. It stops at the first item that it cannot take, which keeps the
order of each slice across the two beats.

A beat leaves the window at the end of the cycle in which its last item is
taken by every slice that it is addressed to. The two beats leave
independently, so W1 may leave before W0 once all its items are taken. A beat
with no items leaves at the end of its first cycle in the window. When W0
leaves, W1 becomes W0. A beat from the hash stage enters the window at the end
of a cycle in which the window will hold fewer than two beats after that
cycle's departures.

3.3 Lane credits
----------------

The top holds one credit counter for each slice. It is ``IQ_DEPTH`` after reset,
falls by the lanes used at the end of each cycle, and rises by 1 at the end of
each cycle in which the slice's ``lane_credit`` is 1. The loop takes four cycles
(interface specification, section 5.2). Lanes loaded in cycle ``t`` are written
into the slice's queue at the end of ``t+1`` and can be issued at the earliest
in ``t+2``. The registered pop makes ``lane_credit`` 1 in ``t+3``, and the
credit can be spent again in ``t+4``. A slice pops at most one entry a cycle.
It pops a row whenever its pipeline can take one, which in the steady workload
is every cycle in which its queue is not empty.

4. Slice partition
==================

4.1 Input queue
---------------

The input queue holds ``IQ_DEPTH`` entries, takes up to four writes a cycle in
lane order and gives one read a cycle. Its entries are the slice's input
registers, loaded from the lane pins through the write select alone. An entry
holds a row (key, value, destination, set) or a marker with its type, 111 bits
in all.

``IQ_DEPTH`` is 12. A credit spent in cycle ``t`` can be spent again at the
earliest in ``t+4``, so at one row a cycle a slice always has four credits in
flight, and only the rest of its queue absorbs the uneven arrival that the hash
gives. The depth was planned at 8, with 4 to 14 accepted.

The reference model follows the ingress and the dispatch rule of section 3.2
cycle by cycle. Its rates for full beats of 1,024 uniformly hashed keys with
credits open are given in the following table, from
``python3 model/pagg_model.py throughput`` (four seeds of 100,000 cycles, run
record "Ingress throughput and queue depth").

========  ===============  ===============
IQ_DEPTH  Rows per cycle   Worst seed
========  ===============  ===============
4         2.795            2.790
5         3.035            3.028
6         3.196            3.188
7         3.307            3.298
8         3.385            3.376
9         3.443            3.433
10        3.486            3.474
11        3.519            3.504
12        3.546            3.529
13        3.567            3.549
14        3.585            3.566
========  ===============  ===============

The required 3.5 rows per cycle is met from 11 entries upward. Depth 11 clears
it by only 0.004 in its worst seed, so the depth is 12, the smallest with
margin. One more entry costs 111 register bits, and the slice stays below its
planned size at every accepted depth (section 7.2). The plan expected 3.5 rows
per cycle at 8 entries and 3.2 at 4, and neither holds (3.385 and 2.795).

An end of query costs a flush walk of about 260 cycles with 1,024 keys. With
an end of query every 65,536 rows (``--query-rows 65536``), depth 12 gives
3.496 rows per cycle. The throughput target is set for sustained rows,
without ends of query. The testbench's workload run measures the rate of the
RTL (section 11).

4.2 Cache
---------

The cache has 128 sets of four ways. Each way is a pair of
``fakeregfile_128x64`` two-port SRAMs, one holding the key and the other the
valid bit, the destination, the 40-bit sum and the 17-bit count (the entry of
interface specification, section 4.1). Both clocks of every SRAM are
``core_clk``. The write mask is tied to all ones, because an entry is always
written whole.

4.3 Lookup pipeline
-------------------

The lookup pipeline has five stages. They are listed in the following table.

=====  ========  ===============================================================================
Stage  Name      Work
=====  ========  ===============================================================================
P0     issue     Pop the queue head when the pipeline and the eviction queue can take it.
                 The head's set drives the read address of the eight SRAMs, which take it at
                 the end of P0. The row is registered.
P1     read      The four ways are read, and their keys are compared with the row's key.
                 The row's set and key are compared with those of the four writes that the
                 read cannot see. The read words and the results are registered.
P2     compare   Forwarded entries replace the read words by set and way. The hit way, else
                 the lowest invalid way, else the way named by the pointer (a victim) is
                 chosen. Whether that way is the one of the row ahead is registered as the
                 loop select.
P3     update    The value is added to the sum and one to the count, or the entry is
                 allocated, and the seal thresholds are tested. The row ahead's result is
                 used when the loop select is set, the entry chosen in P2 otherwise.
P4     write     The entry, or an invalid word if it sealed, is written into both SRAMs of
                 its way at the end of P4. The victim and then the sealed entry go to the
                 eviction queue. The write enters the write history.
=====  ========  ===============================================================================

A row's entry is written back five cycles after the row leaves the queue,
one cycle inside the target of section 1.2.

4.4 Forwarding
--------------

The SRAMs take a row's read address at the end of P0 and a write at the end of
P4, and a read does not rely on the SRAM's behaviour when one address is read
and written at the same edge. The writes of the four rows ahead of a row are
therefore invisible to its read, and all four are forwarded by set and way.
The following table gives where each one is when the row is in P2.

=============  ==================  ================================================================
Row ahead      Where it is         How the row sees its write
=============  ==================  ================================================================
1              P3                  In P2, its key and way count as a valid entry of the set. Its sum,
                                   count and seal reach the row through the loop select in P3.
2              P4                  Its entry, registered at the end of its P3, replaces the read word
                                   in P2.
3              history entry 0     Written one edge earlier, it replaces the read word in P2.
4              history entry 1     Written two edges earlier, it replaces the read word in P2.
5 and older    SRAM                Written before the row's read address was taken.
=============  ==================  ================================================================

The write history has two entries (set, way and entry) and shifts every cycle,
also in cycles without a write. Where several sources hold the same set and
way, the newest wins. The order is the loop, P4, history entry 0, history
entry 1 and the SRAM.

The same-key loop runs from P3 to P3. A row may follow a row with the same key
in the next cycle, and its update then starts from the previous row's result,
which comes straight from the P4 register. P3 computes the update and the seal
test from that result and from the entry chosen in P2 side by side, and the
loop select, registered in P2, picks one of the two at the end. The loop is
the slice's critical path (section 8.1). The victim's content comes from the
P4 register in the same way when a row evicts the way that the row ahead has
just written.

A miss takes the lowest invalid way, else the way named by a slice-wide
two-bit pointer. The pointer advances at the end of P3 of each row that evicts
a victim. A row in P2 whose row ahead in P3 evicts a victim uses the next
pointer value.

When the row ahead is in the same set and sealed, its way becomes invalid
after this row chose its way in P2. In P3 the registered seal bit of the row
ahead then turns the loop off, and a row that does not hit takes the lowest
invalid way again, with the sealed way counted invalid, and drops its victim,
so the pointer does not advance. A row of the same key does not hit there, and
allocates afresh. This keeps the result and the pointer equal to one-at-a-time
updates (interface specification, section 4.4).

Without this re-pick a row in a full set takes the sealed entry as its victim,
and that entry is evicted twice. The pipeline model shows it with keys 0, 1, 0
and 2 at count threshold 2, and keeps that version as a variant that must fail
(design review, finding 4.1).

4.5 Seal and eviction
---------------------

An entry is sealed after an update or allocation by the thresholds of
interface specification, section 4.2. The sealed entry goes to the eviction
queue, and its way is written back invalid. The sum threshold is held to at
most 2^39 - 2^31 and the count threshold to at most 2^17 - 1, so that one row
of headroom suffices and no sum or count wraps.

A row can add two entries to the eviction queue, its victim and then its own
sealed entry. A row issues only when the eviction queue has room for two
entries for itself and two for each row in P1 to P4. The eviction queue
therefore holds at least ten entries. Entries leave on ``evict_`` in the order
they are produced, under the credits of interface specification, section 5.3.

4.6 Walks
---------

After a core reset the clear walk writes every set invalid without evicting,
in about 130 cycles, before P0 issues the first row.

A marker at the head of the queue stops issue. Once every earlier row has
written back, the marker leaves the queue and the flush walk reads every set,
sends every valid entry to the eviction queue and writes the set back invalid.
A set waits in the walk until the eviction queue can take its entries. The
flush-done marker of the marker's type then follows the last entry. Rows
behind the marker are issued after it.

4.7 Flush time
--------------

The flush time of interface specification, section 6.3, is the sum of the
stages in the following table. One slice holds ``E`` entries in ``F`` full
sets spread evenly, the other slices are empty, and the egress is open.

=========================  ==================================  ============================================
Stage                      Cycles                              Reason
=========================  ==================================  ============================================
Beat to the walk           8                                   skid buffer, hash register, window, lane
                                                               registers and queue put the marker at the
                                                               head in 5 (sections 3.1 and 3.3), and
                                                               the walk's read and P2 take 3
Eviction stream            max(128 + F, ceil(5 (E + 1) / 4))   the slower of the walk and the port
Stream to first header     7                                   eviction queue to ``evict_`` (2), the
                                                               top's buffer and the flush-done's take (2),
                                                               scan, queue and header issue (3)
Beats ahead of the header  ceil(4 B / 3)                       ``B`` beats at three in four cycles
Header to ``msg_``         2                                   egress stage B and the output register
=========================  ==================================  ============================================

The walk takes a set a cycle and a second cycle for each set with three or
four entries, because it passes two entries a cycle. The eviction port
carries the ``E`` entries and the flush-done marker at four beats in five
cycles, which is one credit's loop (interface specification, section 5.5).
The eviction queue's twelve entries let the two overlap, so the stream takes
the longer of the two. With every set full the port sets the pace (642
cycles against a walk of 256), and a walk of one entry a cycle would still
keep ahead of it. With every fourth set full the two take about as long (162
and 160 cycles), so that state shows the walk's second entry a cycle at the
ports. The output register of the egress and its two skid places each hold a
beat for four cycles, so the egress issues at most three beats in four. The
interface adds 10% to the sum ``T``.

A ring flush counts from its write frame on ``ring_out_``. The request rises
as the frame leaves, and its two synchronizer stages and the ingress put the
flush into the hash stage less than 4 ``core_clk`` cycles later. An accepted
beat reaches that stage one cycle after its acceptance, so the flush then
stands where a beat accepted 3 cycles after the frame would. The acknowledge
takes 1 ``core_clk`` cycle to register and up to 1 ``ring_clk`` cycle to meet
a ring edge. Two synchronizer stages, the clearing of ``FLUSH``, the read's
service and its frame leaving take 4 more ``ring_clk`` cycles. The total is
at most ``T + 4`` ``core_clk`` cycles plus 5 ``ring_clk`` cycles.

The testbench's ``query_end`` run (run bench-1) gave the times in the
following table, the same in all four slices. Ring flush times are in ``core_clk`` cycles of
1.25 ns, from the write frame on ``ring_out_`` to the first read frame there
with ``FLUSH`` 0, so they are read to the 8 cycles of one ring cycle.

=====  =====  ===================  =================  =================  ===============
F      T      End of query, bound  End of query, run  Ring flush, bound  Ring flush, run
=====  =====  ===================  =================  =================  ===============
32     238    262                  237                307                280
64     462    509                  461                553                504
128    910    1,001                909                1,046              952
=====  =====  ===================  =================  =================  ===============

The derived ``T`` lies 1 cycle above each measured end-of-query time.

5. Packer and egress (top)
==========================

The packer takes entries from the four eviction streams into four
``fakeram_256x128`` single-port staging SRAMs, which hold 16 entries for each
of the 64 destinations. Entry slot ``n`` of destination ``d`` lies in bank
``n mod 4`` at address ``4d + n/4``, so one read of the four banks at one
address gives one 512-bit entry beat. Each bank takes one access a cycle. A
destination that reaches 16 entries is queued to leave, and while it drains
its four reads own every bank and writes wait.

A slice goes on with the next query as soon as its flush walk is done. The
packer therefore stops taking a stream once it has taken that stream's
flush-done, until the destinations queued for that flush have been read out
of staging. When all four flush-dones of an end of query are in, the flush's
scan queues every non-empty destination that is not already queued, and the
last of them carries the end-of-query flag. A register records whether the
scan queued any destination. When it queued none, a full destination queued
earlier may still wait for a credit, and it leaves without the flag, because a
header-only message closes the query once the queue and the drain are empty. A
ring flush is handled alike, but no message carries the end-of-query flag, no
header-only message is sent, and a flush whose scan queued nothing is
acknowledged once every earlier message has started. The message formats and
these rules are given in the interface specification, sections 6.1 to 6.3.

The egress holds the count of granted message credits. It is 0 after a core
reset and rises only by the credits that ``credit_*`` returns. A message starts
when ``min(held, CREDIT_LIMIT)`` is above zero, so lowering the limit never
discards a credit (interface specification, section 6.4). With no usable
credit the packer fills, then stops taking from the eviction streams, the
slices stop issuing, and the ingress stops taking rows.

6. Control ring (top)
=====================

The ring is a chain of register nodes on ``ring_clk``, entered at ``ring_in_*``
and left at ``ring_out_*`` two cycles later. It holds the seal thresholds, the
flush command, the credit limit and the snapshots of the counters, whose map
is given in the interface specification, section 7. The counters themselves
count in ``core_clk``. The configuration crosses to ``core_clk`` as a held
value, the counters come back by a snapshot handshake, and the flush command
acts like an end-of-query marker of type ring flush (section 2.1).

A threshold or limit write marks the ring side's copy dirty at the edge that
serves its frame. In the next ``ring_clk`` cycle, as the frame leaves
``ring_out_``, the held copy is loaded and the transfer's request rises,
unless a transfer is under way. Two synchronizer stages and the load put the
value into the core copy less than 3 ``core_clk`` cycles later, within the 4
of interface specification, section 7.3. A transfer leaves the channel idle
again within 6 ``ring_clk`` cycles of its start. The acknowledge rises in
the core and crosses two stages, the request falls, its fall reaches the
core in under 3 ``core_clk`` cycles, and the acknowledge's fall crosses two
stages back. A write that finds a transfer under way waits for it, which the
general bound of 8 ``ring_clk`` cycles plus 4 ``core_clk`` cycles covers.

The core asks for a transfer only for the reload after a reset. After a ring
reset the reload is the only transfer, and it has started before
``row_ready`` rises. A core reset can meet a transfer still under way, which
the core then takes first and which raises ``row_ready``. The reload's own
transfer follows, and both are idle again about 13 ``ring_clk`` cycles after
``row_ready`` rose, which the interface rounds up to 16. A header that waits
for a credit issues in the cycle after the limit copy is loaded and passes
egress stage A, stage B and the output register, 3 cycles in all.

The testbench's ``credit`` run (run bench-1) measured 5.02 ``core_clk`` cycles
from the write frame on ``ring_out_`` to the header on ``msg_`` in each of
eight isolated writes, against the bound of 7. The testbench drives a single
phase between the two clocks, in which a ring edge falls just before a core
edge, so the phases that cost up to one more ``core_clk`` cycle were not run.
The reset condition of 16 ``ring_clk`` cycles is derived here and not tested.

7. Floorplan
============

7.1 Arrangement
---------------

The top is a 2:1 rectangle with its long side south. The slices stand in two
columns of two, and the top's logic is a spine between the columns, from
the south edge to the north edge. The plan view is sketched below.

::

    north
    +------------+-------------+------------+
    | u_slice0   | spine:      | u_slice2   |
    | R0, pins   | staging     | MY, pins   |
    | on east    | SRAMs,      | on west    |
    +------------+ packer      +------------+
    | channel    |-------------| channel    |
    +------------+ ingress,    +------------+
    | u_slice1   | crossbar,   | u_slice3   |
    | R0         | egress,     | MY         |
    |            | ring        |            |
    +------------+-------------+------------+
    south: row, msg and credit pins under the spine

Each slice has its pins on a short edge, which faces the spine, on M4 and M6.
The right column uses mirrored copies (MY), so one hardened block serves all
four places. The plain channel between the two slices of a column is at most
12 um wide. The west channel brings ``core_clk``, ``ring_clk``, the resets, the
ring ports and the scan ports from the west edge to the spine.

In each slice the way SRAMs stand as four columns of two at the end far from
the pins. The columns form two pairs that face each other (MY and R0) across a
pin channel of 8 um, and the pairs stand back to back 2.16 um apart, so every
SRAM pin edge faces logic. With 1.08 um between the two SRAMs of a column, the
SRAM block is 51.6 x 68.3 um.

In the spine the four staging SRAMs stand upright in two facing pairs north
of the ingress, packer and egress logic, with a pin channel of 10 um inside
each pair. The whole SRAM block, its channels included, is kept free of cells,
and the wires to the SRAM pins enter the channels from the south. A strip of
4 um is left free beside each slice's pin edge for pin access. The staging SRAMs block M1 to M4 only, so the signals of the
two north slices pass over them on M5 and M7.

7.2 Derived sizes
-----------------

The outlines are derived from the synthesized netlists of both levels by
``flow/geometry.py``. Every flop is counted as its scan twin
(``SDFHx1_ASAP7_75t_R``), and the SRAMs at their LEF sizes. From release 1.3
the figures come from the synthesis of release 1.2's RTL, which holds ECO 1's
change (section 12), on 8 threads. The synthesized sizes are set against the
plan and the earlier releases in the following table.

=========================  ==========  ===========  ===========  ==========  ===========  ===========  ===========
Figure                     Slice plan  Slice 1.0    Slice 1.3    Top plan    Top 1.0      Top 1.1      Top 1.3
=========================  ==========  ===========  ===========  ==========  ===========  ===========  ===========
Cells, SRAMs included      21,000      17,195       17,157       15,000      35,532       32,777       32,687
Registers                  4,769       4,860        4,860        8,175       9,535        9,535        9,538
Clock gates                            48           48                       168          168          169
SRAM macros                8           8            8            4           4            4            4
Cell area, SRAMs aside     3,046 um2   2,435.9 um2  2,432.7 um2  3,533 um2   4,943.6 um2  4,701.4 um2  4,695.8 um2
RVT share of cells                     99.0%        99.0%                    96.3%        96.2%        96.3%
=========================  ==========  ===========  ===========  ==========  ===========  ===========  ===========

The slice's RTL is release 1.1's, so its synthesis is unchanged. The top's
RTL adds ECO 1's three registers and their logic, and synthesis, which does
not give the same netlist for a changed RTL, returned 90 cells fewer than for
release 1.1. The top has 2.2 times its planned cells. Its 9,538 registers
alone, each a flop with only an inverted output and most with an inverter
behind it, come to about 15,400 cells, so the plan's 15,000 cannot be reached
with the register count that the architecture sets. The sign-off size check
allows 1.5 times the locked ``cells`` limit (63,000 for a slice and 45,000 at
the top), so both levels meet it.

The die is a 2:1 rectangle. Its height holds two slices, the channel of at
most 12 um and the top's core margins of 2.16 um. Its width holds two slices,
the spine and the same margins. With the slice's width ``w``, its height ``h``
and the spine's width ``s``, the die is ``2w + s + 4.32`` wide and
``2h + 16.32`` high, so the 2:1 ratio gives ``w = 2h + 14.16 - s/2``. The
slice's core, with margins of 0.54 um, must hold its cells and SRAMs at 54%.
Starting utilization counts the synthesized cells and the SRAMs only. The
spare cells of section 7.6 are an ECO reserve and are given as their own
share.

The narrowest spine holds the four staging SRAMs of 16.72 um, two SRAM
channels of 10 um and two pin-access strips of 4 um, which is 94.88 um. At
that width the top's cells and SRAMs would fill 58.6% of the core beside the
slices, so the spine is widened until they fill 54%. The slice's outline is
then rounded up to whole rows (0.27 um) and sites (0.054 um), and the top's
core height down to whole rows, which sets the channel. The derivation of
release 1.3 is given in the following table.

=====================================  ==========================================  ===================
Quantity                               Arithmetic                                  Result
=====================================  ==========================================  ===================
Slice cell area, scan flops counted    17,149 cells                                2,786.9 um2
Way SRAM area                          8 x 8.36 x 33.6                             2,247.2 um2
Slice core needed at 54%               (2,786.9 + 2,247.2) / 0.54                  9,322 um2
Slice die                              rounded to rows and sites                   120.744 x 79.110 um
Slice core                             less margins of 0.54 um                     119.664 x 78.030 um
Slice utilization                      5,034.0 / (119.664 x 78.030)                53.9%
Top cell area, scan flops counted      32,683 cells                                5,389.5 um2
Staging SRAM area                      4 x 16.72 x 84                              5,617.9 um2
Top die                                2:1, height 2 x 79.110 + 11.880 + 4.32      348.840 x 174.420 um
Top core                               less margins of 2.16 um                     344.520 x 170.100 um
Channel between slices of a column     170.100 - 2 x 79.110                        11.880 um
Spine                                  344.520 - 2 x 120.744                       103.032 um
Top core less the slices               344.520 x 170.100 - 4 x 120.744 x 79.110    20,394.6 um2
Top utilization                        (5,389.5 + 5,617.9) / 20,394.6              54.0%
=====================================  ==========================================  ===================

Each level starts within one row or one site of 54%. One row less would take
the slice to 54.1% and the top to 54.2%, and one site less the slice to 53.9%
and the top to 54.0%, as ``make check-cells`` reports. With the spare cells
counted, the slice would start at 54.1% and the top at 54.1%.

The slices are placed with their origins on the common pitch of their pin
layers, so that their pins lie on the top's tracks. This narrows the built
channel to 11.706 um, between y = 81.414 and 93.120 um. Release 1.1 and 1.2
kept release 1.0's outlines (slice 120.798 x 79.650 um at 53.5%, top 351.000
x 175.500 um at 52.8%), because on the derived die the bump array of that
time, counted from the die's corner, lost its north row of VDD bumps (run
close-3a). Release 1.3 places the bump array on the die (section 9.1).

The plan took 21,000 cells at an average of 0.080 um2 for logic and gave a
slice of 125.9 x 79.6 um and a spine of 94.9 um, with the top at about 48%.

7.3 Pins
--------

The pins of each edge are counted from the interface specification, sections
2 and 5.1, and set against the edge and the routing tracks of the kit's
technology LEF (``asap7_tech_1x_201209.lef``). M4 and M6 run horizontally with
pitches of 48 nm and 64 nm, and M5 and M7 run vertically with pitches of 48 nm
and 64 nm. Pins are placed on every second track, and in the slice clear of
the M6 supply pins. The counts of release 1.3's layout are given in the
following table, with the spans between pin centres.

==========================  =====  ==================  ======  ==========  =====
Edge                         Pins  Span                Layers  Pin places   Used
==========================  =====  ==================  ======  ==========  =====
Slice, east (short) edge      651  2.028 to 77.004 um  M4, M6       1,285    51%
Top, south, under spine     1,035  123.408 to 225.372  M5, M7       1,860    56%
Top, west, in the channel     133  81.936 to 92.560    M4, M6         202    66%
==========================  =====  ==================  ======  ==========  =====

The slice's 651 pins are 449 ``lane_``, 131 ``evict_``, 57 ``cfg_``, 3 ``stat_``, 9
``scan_``, and the clock and reset. The span leaves 2 um free at each end of the
79.11 um edge. The south edge carries the 514 ``row_`` pins, the 516 ``msg_`` pins
and the 5 ``credit_`` pins. The west edge carries the 86 ``ring_`` pins, the two
clocks and two resets, and the 43 scan pins.

The south and west pins must lie within the spine and the west channel. A
slice's abstract blocks M1 to M6, the top's only signal layer above it is M7,
which runs vertically, and M8 carries power. A top wire can therefore cross a
slice on M7 but cannot turn over it. A pin under a slice could reach the spine
only by running north over the slice and east through the channel, which the
west signals use, and a pin on the west edge beside a slice could not reach it
at all. The signals of the two north slices (about 650 each) take 1,300
vertical tracks of M5 and M7 across the spine. By the TRACKS lines of the
800 MHz top's power grid stage (run release-1.5), the spine's 103.032 um hold
2,146 M5 tracks and 1,610 M7 tracks, the M7 track on its east edge included.
The core grid's M5 straps cross the spine south of the staging SRAMs in 46
pairs, VSS at x = 125.580 to 222.780 um every 2.16 um and VDD 0.192 um east of
it. Every strap is 0.12 um wide and lies on an M5 track, so with the spacing
of 0.072 um beside wide metal it blocks the tracks within 0.144 um of its
centre, and a pair blocks 9. That leaves 2,146 - 46 x 9 + 1,610 = 3,342 free
tracks, and the north slices' signals take 1,300 / 3,342 = 38.9% of them. Over
the staging SRAMs, the SRAMs' own M5 straps and the core grid's straps that
continue north in the pin channels and beside the block together block 468 M5
tracks, which leaves 3,288 free tracks and a share of 39.5%.

7.4 First placement
-------------------

Both levels were placed from the synthesis of commit 63800ad (run place-1),
at SS with the scan flops, clock gates, OCV derates and setup uncertainty in,
before clock trees and fill. The results are given in the following table.

==================================  ==============  ==============
Figure                              ``pagg_slice``  ``pagg_top``
==================================  ==============  ==============
Placed instances                    20,528          44,831
Scan flops                          4,858           9,513
RVT share                           98.8%           94.8%
Worst setup slack, ``func``         +180.6 ps       +49.0 ps
Worst setup slack, ``shift``        +1,208.9 ps     +838.5 ps
WNS, both modes                     0               0
==================================  ==============  ==============

The instance counts include the SRAMs, taps, endcaps, the scan enable trees
and the buffers of repair, and leave out the slices and fill. The design holds
4 x 20,528 + 44,831 = 126,943 placed instances before the clock trees and
fill, against the 99,000 planned. After the reset fix of commit 5003eae the
slice was placed again (run place-2), with 20,483 instances and +180.4 ps.

7.5 RTL freeze and die areas
----------------------------

The RTL was frozen at commit b8205c0 for release 1.0. A later RTL change
needs a reason from a report, a review or a failing test, and is listed here
with that reason. Commit 31c149c corrected comments only, which the
equivalence checks of the release run cover.

Release 1.1 changes the RTL for the reason that the top synthesized to 2.4
times its planned cells (section 7.2). The changes are listed in the following
table. Every register keeps its name, its clock and its next-state function,
so the ports behave as before cycle for cycle. The top's new netlist was
proved equal to release 1.0's RTL with the slices as boxes (run
recover-eq-1), and the testbench gives the figures of release 1.0.

=================================  ===============================================================
Place                              Change
=================================  ===============================================================
``pagg_dispatch``                  The lane of each row is worked out once per physical beat slot
                                   and row slot, so every lane row bit is a one-hot AND-OR of
                                   eight sources. Synthesis had folded the choice of W0 or W1
                                   into each of the 1,744 row bits.
``pagg_packer``                    An entry at a stream head is eligible when the fill count
                                   already looked up for it is below 16, in place of a second
                                   lookup of the full flags of 64 destinations.
``pagg_slice_pipe``                The sum threshold is clipped once, in the top's configuration
                                   crossing, which is the only source of the slice's
                                   ``cfg_sum_threshold``. The slice checks in simulation that the
                                   threshold is at most the ceiling while a
                                   row meets the seal test.
``pagg_pkg``                       The unused constants ``COUNT_THRESHOLD_MAX`` and ``SETS`` are
                                   removed.
Seven modules with assertions      The checks and their arming flag stand under a simulation
                                   guard, so synthesis never sees the flag's initial value.
``pagg_packer``, ``pagg_top``      Port widths are written with the package constants.
``pagg_top_pkg``                   The row slot width is named ``ROW_SLOT_W``, apart from the
                                   staged entry slot ``SLOT_W`` of the packer.
=================================  ===============================================================

A slice driven alone with a sum threshold above the ceiling no longer clips
it. In the assembled design the crossing clips every value before it leaves,
on the ring write and on the reload after either reset, so no port of the top
changes.

The die area of each level at the starting utilization of 54% follows from
the synthesis of release 1.0's RTL and the derivation of section 7.2. It is
given in the following table, as a goal for the sign-off limits.

==============  ======================  ============  ===========================  ============
Level           Die                     Die area      Core area for cells          Utilization
==============  ======================  ============  ===========================  ============
``pagg_slice``  120.798 x 79.650 um     9,621.6 um2   9,406.2 um2                  53.6%
``pagg_top``    351.000 x 175.500 um    61,600.5 um2  20,858.4 um2 beside slices   54.0%
==============  ======================  ============  ===========================  ============

Release 1.1 and 1.2 kept these outlines, at 53.5% in the slice and 52.8% at
the top. Release 1.3 takes the outlines derived from release 1.2's RTL
(section 7.2), given in the following table. Both stay within the goals
above.

==============  ======================  ============  ===========================  ============
Level           Die                     Die area      Core area for cells          Utilization
==============  ======================  ============  ===========================  ============
``pagg_slice``  120.744 x 79.110 um     9,552.1 um2   9,337.4 um2                  53.9%
``pagg_top``    348.840 x 174.420 um    60,844.7 um2  20,394.6 um2 beside slices   54.0%
==============  ======================  ============  ===========================  ============

7.6 Spare cells
---------------

From release 1.3 both levels carry spare cells, so that a small late change
can be made in the metal layers alone. The spares are an ECO reserve and are
not counted in the starting utilization of section 7.2. Each level holds
islands of one fixed mix, and every island has its own tie cells.

The mix of an island follows the cells that ECO 1 added (section 12.3) and
those that a fix of review finding 7.3 would take. ECO 1 took 71 cells: 31
AND2 at the register read, 9 OR2, 7 NOR2, 6 inverters, 3 full adders, AND3
and AND4 gates, 2 NAND2, an XOR2, an AOI21, an AO22, an AO21, a NOR4 and a
NOR5, and 3 scan flops. The fix of finding 7.3 holds the answering side of
the snapshot handshake in its acknowledge while a core reset falls inside
the handshake, until the ring side has dropped its request. In the netlist
this changes the next state of ``acknowledge_q`` from ``rst_n & next`` to
``(rst_n & next) | (!rst_n & acknowledge_q & request_seen)``: one AND2, one
inverter and one AO22 in place of the reset gate, with no new flop. The
masters of one island are given in the following table. All are RVT.

==========================  =====  ====================================================
Master                      Cells  Use
==========================  =====  ====================================================
``SDFHx1_ASAP7_75t_R``      2      flops, with scan input, for a new register
``AND2x2_ASAP7_75t_R``      4      read and enable gating, reset terms
``OR2x2_ASAP7_75t_R``       2      flag and status terms
``NOR2xp33_ASAP7_75t_R``    1      reset and decode terms
``NAND2xp33_ASAP7_75t_R``   1      decode terms
``INVx1_ASAP7_75t_R``       2      polarity of the flops' ``QN`` outputs
``AO22x1_ASAP7_75t_R``      1      a register's next state with a hold term (7.3)
``AOI21xp33_ASAP7_75t_R``   1      carry and compare terms
``XOR2xp5_ASAP7_75t_R``     1      sum and compare bits
``FAx1_ASAP7_75t_R``        1      a counter or adder bit
``AND4x1_ASAP7_75t_R``      1      address decode (AND3 with two inputs joined)
``BUFx2_ASAP7_75t_R``       1      a repeater on a new long net
``TIELOx1_ASAP7_75t_R``     3      ties, at most 16 inputs each
==========================  =====  ====================================================

An island is 8.53 um of one row (2.30 um2). Every input of a spare cell, the
flops' clock, data, scan input and scan enable included, is tied low through
the island's ties, and every output is left open. Spare flops are on no clock
and in no scan chain. The islands are placed at the floorplan, at the centres
of a grid over the level's region of standard cells, in the row nearest each
centre. They are fixed and marked don't-touch, so that placement, repair,
the clock tree, hold repair, detailed placement and fill leave them as they
are. The regions and islands of each level are given in the following table.

==============  ==============================================  =====  =======  =======
Level           Region                                          Grid   Islands  Cells
==============  ==============================================  =====  =======  =======
``pagg_slice``  the core east of the SRAM field's keep-out      3 x 2  6        126
``pagg_top``    the spine between its pin strips, from the      3 x 4  12       252
                south edge of the core to the staging SRAMs'
                keep-out
==============  ==============================================  =====  =======  =======

In release 1.3's top every cell of the ingress, the packer with its egress,
the ring nodes and the crossings lies within 26 um of an island, measured
along x and y, and the spare report names the logic around each island
(ingress, packer and configuration crossing at the top, input queue,
pipeline and eviction queue in the slice). No other place of either level
holds standard cells. The SRAM field of the
slice, its pin channels included, and the staging SRAMs' block of the top,
its pin channels included, are keep-outs, and the channels between the slices
are plain. The four slices add 4 x 126 cells, so the whole design holds 756
spare cells.

A spare cell is found by its name, ``spare_II_NN`` for cell NN of island II
and ``spare_II_tieK`` for its ties. The flow's constraint check and the flat
timing sessions pass a spare flop's unclocked clock pin only while that pin
is driven by a tie of its island, and scan stitching leaves out every cell
named ``spare_*``. The sign-off configurations need no exception for the
spares: sign-off's structure, equivalence, crossing and constraint checks
pass with them as they stand. A
metal change that uses a spare cell keeps its name, because the frozen check
of sign-off matches cells by name and counts a renamed spare as one cell
removed and one added (run eco2-rename, section 13.4). It takes the spare's
inputs off the tie net and connects them and the output to the change's
nets. A used spare flop is also connected to the clock net and scan enable of
a register beside it and stitched into that register's chain, as ECO 1 did
with its new flops. ECO 2 (section 13) used no flop, so that part is untried. ``make spare-report`` lists every spare cell of each routed level
by island, master and place, and fails on a level without spares and on a
spare cell that is not fixed, not tied or not left open.

8. Timing budgets
=================

The figures in this section are read from the kit's Liberty at SS (0.63 V,
100 C). Flops are RVT and logic is LVT. Each logic cell is taken at 40 ps input
slew and 5.76 fF load, which is a fan-out of about four with local wire, and
each flop at 20 ps clock slew. Wire delay is not counted. What is left of the
period covers it and the clock skew.

8.1 Same-key loop
-----------------

The same-key loop runs from the P4 register through the update and the seal
test of P3 and the loop select back to the P4 register. The add is a
parallel-prefix adder of six levels. A ripple adder of ``FAx1`` cells would
take about 80 ps a bit on the carry, or 3.2 ns. The seal test does not wait
for the sum. It takes ``sum + value - T`` and ``sum + value + T - 1`` in carry-save
form beside the adder and needs only their sign bits, one carry tree each.
The loop select is computed from registers early in the cycle, so its fan-out
to the 57 bits of sum and count is off the loop. The budget of the seal side,
the longer one, is given in the following table.

=======================================================  ==========================  =====
Step                                                     Cell                           ps
=======================================================  ==========================  =====
P4 sum, clock to output                                  ``SDFHx1`` RVT                118
Carry-save stage, two XOR levels                         ``XOR2xp5`` LVT               108
Propagate and generate                                   ``XOR2xp5`` LVT                54
Six prefix levels                                        ``AOI21xp5``, ``OAI21xp5``    270
Sign bit                                                 ``XOR2xp5`` LVT                54
OR of the sum and count tests                            ``OR3x1`` LVT                  61
Loop select                                              ``AO22x1`` LVT                 60
Cell delay                                                                             725
Late derate, 5%                                                                         36
Setup                                                    ``SDFHx1`` RVT                 37
Setup uncertainty                                                                       35
Total                                                                                  833
Left of the 1,250 ps period for wire and clock skew                                    417
=======================================================  ==========================  =====

The sum side (clock to output, add, loop select) takes about 560 ps of cell
delay. With the seal test behind the adder the two carry trees would be in
series, and the loop would take about 1,090 ps and leave about 160 ps.

8.2 SRAM read and key compare
-----------------------------

The way SRAMs give read data 218 ps after the clock edge in their Liberty view,
which has a typical corner only and takes a 10% derate. P1 compares the four
keys straight from the SRAM outputs and registers the results, and P2
forwards and chooses. The budgets of P1 and P2 are given in the following
table.

=====  ===============================================  =============================  =====
Stage  Step                                             Cell                              ps
=====  ===============================================  =============================  =====
P1     SRAM clock to read data, with the 10% derate     ``fakeregfile_128x64``           240
P1     Key compare, bit equality                        ``XNOR2xp5`` LVT                  48
P1     Key compare, 64-bit AND in three levels          ``NAND4xp75``, ``NOR4xp25``      160
P1     Late derate, setup and uncertainty                                                 82
P1     Left for wire and clock skew                                                      720
P2     Clock to output                                  ``SDFHx1`` RVT                   118
P2     Forwarding select, two levels                    ``AO22x1`` LVT                   120
P2     Way choice, two levels                           ``AOI21xp5`` LVT                  90
P2     Select fan-out to 128 bits, two buffer levels    ``BUFx4`` LVT                    158
P2     Entry select, two levels                         ``AO22x1`` LVT                   120
P2     Late derate, setup and uncertainty                                                102
P2     Left for wire and clock skew                                                      542
=====  ===============================================  =============================  =====

Both stages keep more than 500 ps for wire, so the compare in P1 can stand at
the SRAM pin channels and the SRAM view's uncertainty is well covered.

8.3 Port budgets
----------------

The top's port budgets in ``func`` mode are given in the following table. Each
budget applies to the interface's inputs and outputs and counts from the mean
clock arrival at the registers. What is left inside is the period less the
budget and the setup uncertainty. Every port is driven by
``BUFx4_ASAP7_75t_R`` and every output carries 5 fF.

=====================  ============  =========  ===============  ==================================
Interface              Clock         Budget     Left inside      First or last register
=====================  ============  =========  ===============  ==================================
``row_*``              ``core_clk``  550 ps     665 ps           skid buffer, ``row_ready``
``credit_*``           ``core_clk``  625 ps     590 ps           egress credit count
``msg_*``              ``core_clk``  500 ps     715 ps           egress beat register
``ring_*``             ``ring_clk``  4.5 ns     5.465 ns         ring frame stages
``scan_*``             both          40%        60%, less 35 ps  chain ends
=====================  ============  =========  ===============  ==================================

In ``shift`` mode every port of the top has 40% of 10 ns. ``msg_ready`` is the only input
with a wide fan-out, because it holds the 515 registers of the output beat. A
buffer tree of four levels (about 250 ps) fits in the 715 ps left.

The slice's ports have 50% of the period each way, 625 ps outside and 590 ps
inside. Inputs reach a register through the queue's write select at most, and
outputs leave registers. Flat timing of the whole design covers the path
across each boundary. The longest such wire runs from the lane registers in
the south of the spine to a north slice's pin edge, up to about 200 um on M5.
With the platform's layer values for M5 (19.3 ohm and 0.172 fF per um) it is
3.9 kohm and 34 fF, or about 66 ps of wire and 210 ps of one LVT ``BUFx4``
driving it. Clock to output, driver and wire take about 390 ps of the 625 ps,
and repeaters shorten it.

The slice's minimum budgets follow from the registers of the top that drive
and take its ports. Every slice input is launched by a register of the top
(a lane, eviction credit or configuration register, or the top's scan chain),
and every slice output is taken by one. The earliest input data at a slice pin
is the launching register's clock arrival less the mean arrival at the
slice's registers, plus its clock to output at FF and the wire. The flat
timing of release 1.0's layouts at FF, with extracted wires and the early
derate (run boundary-1), gives the earliest arrivals in the following table,
as the worst of the four slices.

=========================  ======  ===================  =================
Slice inputs               Pins    Earliest, func FF    Earliest, shift FF
=========================  ======  ===================  =================
``lane_key``               256     39.5 ps              39.5 ps
``lane_value``             128     46.9 ps              46.9 ps
``lane_set``               28      44.8 ps              44.8 ps
``lane_dest``              24      51.8 ps              51.8 ps
``lane_valid``             4       54.7 ps              54.7 ps
``lane_marker``            4       52.2 ps              52.2 ps
``lane_flush``             4       50.6 ps              50.6 ps
``evict_credit``           1       54.4 ps              54.4 ps
``cfg_*``                  57      55.0 ps              55.0 ps
``scan_in``                4       37.6 ps              37.6 ps
=========================  ======  ===================  =================

The earliest lane path starts at a lane register of the top whose clock
arrives 8.9 ps before the slice's mean. Its clock to QN at FF is 38.1 ps, the
output inverter adds 10.0 ps and the wire 0.3 ps. The slice's inputs are
therefore constrained with a minimum delay of 20 ps in both modes, which
leaves about 18 ps for the top's clock tree to move its registers earlier. The
slice then pads no input path below 20 ps, and the top's timing views of the
slice carry the remaining hold requirement at each pin to the top, whose own
repair sees its real launch times. A smaller top would move its registers, so
the flat hold at FF in both modes is the check of this budget in every
sign-off run, and ``flow/flat_timing.tcl`` writes the same table for each
run (``boundary.rpt``).

At the outputs the top's capturing registers allow a slice output to change
no earlier than 35.2 ps after the slice's mean (run boundary-1, the
``evict_*`` bits of slice 3), which is later than the 10 ps that a minimum
output delay of 0 ps asks of the slice. That budget is kept at 0 ps, so the top
pads the difference once where it is needed, instead of every slice copy
padding all its outputs.

8.4 Hold into the SRAMs
-----------------------

Both SRAM types need 50 ps of hold in their typical view, and the fast corner
adds 10 ps of uncertainty. An RVT scan flop's clock to output at FF (0.77 V,
0 C) is about 45 ps at 2.88 fF. Every SRAM input driven from a nearby register
therefore needs about 15 to 25 ps more delay at the fast corner. These are 80
inputs of each way SRAM (640 in a slice) and 131 of each staging SRAM (524 in
the top), and the hold repair adds delay cells there that the first synthesis
does not count. Inputs on a constant net have no hold path and are left out.
In the synthesized netlists these are the 64 write mask inputs of each way
SRAM and seven write data bits of each staging SRAM, bit 127 on a tie-high
net and bits 126 to 121 on a tie-low net, so a staging SRAM has 138 - 7 = 131
inputs to pad.

9. Power and IR drop
====================

The static drop is limited to 3% of the supply on each rail. The drops of the
two levels add, so the limit is divided as 1.0% inside a slice and 2.0% at the
top. At the typical corner's 0.70 V, where sign-off takes the power, these are
7 mV and 14 mV.

Sign-off adds 2 mW to the clock-pin power of each SRAM's Liberty view. The SRAM
power that the grids are sized for is given in the following table.

======================  ======  ======================================  ==========  ==========  ==========
SRAM                    Clock   Clock-pin power at 800 MHz              Added       Each        Level
                        pins
======================  ======  ======================================  ==========  ==========  ==========
``fakeregfile_128x64``  2       2 x 2 x 1.345 pJ x 0.8 GHz = 4.30 mW    2.00 mW     6.30 mW     50.4 mW
                                                                                                a slice
``fakeram_256x128``     1       2 x 1.345 pJ x 0.8 GHz = 2.15 mW        2.00 mW     4.15 mW     16.6 mW
                                                                                                at the top
======================  ======  ======================================  ==========  ==========  ==========

The clock-pin energy is 1.345 pJ for each edge in both views. Each SRAM also
leaks 0.129 mW. The grids and feed points are sized for 6.3 mW a way SRAM.

The routing and supply layers are given in the following table.

=========  ===============  ================================================================
Level      Signal layers    Supply
=========  ===============  ================================================================
Slice      M1 to M6         grid up to M6, supply pins on M6
Top        M1 to M7         straps on M8 and M9, via stacks to the slices' M6 pins and to
                            the staging SRAMs, fed at bump points on M9
=========  ===============  ================================================================

The bump points are given in the integration notes.

9.1 Top grid over the slices
----------------------------

The top is fed at bumps of 16 um on a 50 um array for each rail, the VSS
array offset by 25 um in both directions. Each slice draws 55.5 mW, or
79.3 mA on each rail at 0.70 V, which is 90% of the top's power. Sign-off
reads a slice through its abstract and takes that current at the centre of
each M6 supply pin, which puts the centres of all four slices' pins in two
columns at the slices' mid-width, x = 62.532 um (west) and 286.308 um (east)
on release 1.3's die. The bump array is placed from these columns.

Both rails share one lattice of 25 um. The lattice is centred on the die,
holds only bumps that lie whole on the die, and has an odd number of columns
and rows, so that it is its own mirror image about both centre lines of the
die. The east slices are mirrored copies (MY) of the west ones, so each slice
then sees the same bumps of each rail around its pin-centre column. On the
348.840 x 174.420 um die the lattice has 13 columns and 7 rows, and the bumps
lie as given in the following table.

======  ================================  =============================  =====  ==========================
Rail    x (um)                            y (um)                         Bumps  Nearest to a pin column
======  ================================  =============================  =====  ==========================
VDD     24.42, 74.42, ... 324.42 (7)      12.21, 62.21, 112.21, 162.21   28     11.9 um (74.42, 274.42)
VSS     49.42, 99.42, ... 299.42 (6)      37.21, 87.21, 137.21           18     13.1 um (49.42, 299.42)
======  ================================  =============================  =====  ==========================

Every bump lies whole on the die, at least 16.4 um from the east and west
edges and 4.2 um from the north and south edges. No row or column of either
rail is lost to an edge. A 14th column would fit (the lattice from x = 11.92
to 336.92 um), but it breaks the mirror symmetry: the rails then change
places between the west and east pin columns, and each slice has one rail's
bump column 0.6 um from its pin column and the other's 24.4 um away. That
array was tried first (run ir-13a) and read 2.09% on VSS at the north-west
slice's pin column against the limit of 2.0%, with VDD at 1.77%. Chip
integration must place the block so that these points meet the package's
bumps: the VDD lattice's origin lies at (24.42, 12.21) um and the VSS
lattice's at (49.42, 37.21) um from the die's lower left corner, on a 50 um
pitch.

Release 1.2 counted its array from the die's corner on the 351.000 x
175.500 um die (VDD at x = 25 to 325 um and y = 25 to 175 um, VSS at x = 50 to
350 um and y = 50 to 150 um), and its north VDD row and east VSS column
straddled the die's edges. On release 1.3's die that array lost the north VDD
row and read 2.008% (run close-3a). In the sign-off run of the first
grid (run signoff-t17, commit 68ba53d) the worst VSS node read 63.6 mV
(9.1%), of which 42 mV lay along one 0.288 um M6 pin over the 15 um from the
bump's M9 strap to the pin centre and 16 mV in the one M9 strap that the bump
fed. The top's M8 over each pin carried little, because a single cut
every 1 um joined it to the pin.

The grid is therefore sized for current along the pins and into the pin
centres. Each rail's M6 pins of the slice lie half the 5.4 um pitch from the
other rail's, so that the top lays a 1.6 um M8 strap over every pin with
1.1 um to its neighbour. The pins keep their 0.288 um width, since wider pins
took M6 tracks from the slice's own routing (0.576 um pins left 1,589 tracks
over 115% at the slice's global route, against 400). The stack from M6 to M8
has a V6 and a V7 cut every 0.128 um along the pin, two M7 tracks apart. M9
carries 2.0 um straps at 3.125 um, the rails alternating. From release 1.3
a VDD strap runs under the centre of every bump column of either rail, so
each slice's pin-centre column lies 0.61 um from a VDD strap and 2.5 um from
a VSS strap (release 1.2: on a VSS strap, 3.125 um from a VDD strap). A VDD
bump covers three VDD straps and a VSS bump two VSS straps. The sizes and the current that each
part carries are given in the following table.

==========================  ==============================  ==========================  ==========
Part                        Size                            Current                     Budget
==========================  ==============================  ==========================  ==========
M6 pin of the slice         0.288 um, 1.32 ohm/um,          5.3 mA (VSS, 15 pins),      4 mV with
                            15 VSS and 14 VDD at 5.4 um     5.7 mA (VDD, 14 pins)       the M8
M8 strap over each pin      1.6 um, 0.25 ohm/um             84% of the pin's current    above
                                                            away from its centre
Stack M6 to M8              one V6 and one V7 cut each      a pin's current, taken      4 mV
                            0.128 um, 16.4 ohm a pair       within about 1.2 um of its
                                                            centre
M8 to M9 array              2.0 x 1.6 um crossings,         up to 5.5 mA where a pin's  0.5 mV
                            about 250 V8 cuts               centre lies under its
                                                            strap
M9 and M8 spreading         2.0 um at 3.125 um, 1.25 ohm    79.3 mA a slice from the    4.5 mV
                            a square for each rail on M9,   two or three nearest bumps
                            1.35 on M8
Margin                                                                                  1 mV
==========================  ==============================  ==========================  ==========

The budgets add up to the 14 mV of the top. Along a pin the two layers share
the current in inverse proportion to their resistance, 0.21 ohm/um together.
A pin is fed from the nearest M9 strap of its rail, at most 2.5 um from its
centre, so the whole current of a VSS pin runs at most 2.5 um, or
5.3 mA x 0.21 ohm/um x 2.5 um = 2.8 mV. The current moves from M8 into M6
within lambda = 1 / sqrt(g (r6 + r8)) = 1.16 um of the centre, where
g = 1 / (16.4 ohm x 0.128 um) per um, and the whole current then runs in
M6, which adds (I / 2) r6^2 / (r6 + r8) lambda, or 3.7 mV for VDD.

The spreading from the bumps to the pin centres in the two orthogonal meshes
is not derived by hand. The drop analysis of the grid stage stands for it,
with each slice's power at its instance, each staging SRAM's at 6.3 mW (above
the 4.15 mW of section 9, so the analysis errs high) and
the same bump points, run by the same solver version as sign-off. The top's
own cells are left out of that analysis. It was run outside the flow and is
not part of the repository, so the sign-off runs are the measure of the drop.
On the first grid it read 9.08% on
VSS and 5.99% on VDD, close to the 9.09% and 5.99% of sign-off (run
signoff-t17). On this grid it read 1.65% on VSS and 1.66% on VDD before
routing, and 1.68% (11.7 mV) on VSS and 1.73% (12.1 mV) on VDD on the routed
top of commit d6a8503 (run grid-t8). The closing sign-off read 1.67% on VSS
and 1.72% on VDD at the top (run close-2), and the same on release 1.1's
layouts (run close-4). On release 1.3's die and bump array the sign-off
analysis read 1.77% (12.4 mV) on VSS at the north-east slice's pin column and
1.29% (9.05 mV) on VDD at the north-west slice's (run ir-13b). The slice's own
drop comes on top of these and is limited to 1.0%.

The kit gives no current density limit, so electromigration is not checked.
The highest densities are at the pin centres, about 10 mA per um of M6 width
and about 0.3 mA per V6 and V7 cut.

10. Library and threshold voltages
==================================

The library restriction script (``scripts/make_library.py``) builds the
design's library from the installed kit: the technology and cell LEF, the
Liberty at SS, TT and FF, and the GDS of the RVT and LVT cells, with the two
SRAM macros. It fails if any SLVT or SRAM-threshold file or cell reaches the
library. Synthesis, placement, the clock tree, repair, ECOs, fill and taps
draw only from it, and sign-off's platform views point to it.

Flops, clock gates and clock buffers are RVT. The plan took logic as LVT and
a final swap to RVT where setup allows, to reach the floor of 30% of the
functional standard cells at each level (taps, fill and decap aside). Synthesis
maps nearly all logic to RVT instead. The share is 98.9% in the slice and
96.2% at the top after the first synthesis (run synth-1, commit 63800ad), and
98.8% and 94.8% after its placement (run place-1, section 7.4), where repair
takes LVT cells for speed. The synthesis of the frozen RTL gives 99.0% and
96.3% (section 7.2), and the cell check of the closing run read 98.2% and
95.1% of the functional cells (run close-2), and 98.6% and 97.1% on release
1.1 (run close-4). The swap is needed only if later
repair brings a level near the floor.

11. Verification plan
=====================

The testbench is self-checking against the reference model and is written
from this specification and the interface specification. Its runs are listed
in the following table.

===================  ============================================================================
Run                  What it drives and checks
===================  ============================================================================
``workload``         Sustained rows on 1,024 uniformly hashed groups with credits open. Measures
                     rows per cycle (``FIGURE rows_per_cycle``, at least 3.5) and gives the
                     activity for power.
``same_key``         Rows of one key with 0 to 5 rows between them, which covers the loop, P4,
                     both history entries and the SRAM, and the case of a write four rows
                     ahead (row 0 key A, rows 1 to 3 other sets, row 4 key A).
``set_conflict``     Keys of one set missing 3 and 4 rows apart, full sets with victims and the
                     pointer, and a row that follows a sealing row in the same set.
``seal``             Back-to-back rows of one key at count thresholds 1, 2 and 64, and the
                     largest sum threshold with extreme values. Each sealed entry leaves once.
``query_end``        End of query with unbalanced slices, next-query rows in the same beat (a
                     marker and a next-query row reaching a slice in one cycle), a credit stall
                     at the boundary, and queries that stage nothing. For each slice, a newer
                     beat with five items for it, which must stay in W1 for its fifth item
                     while W0 leaves. The flush time of each slice with every fourth, every
                     second and every set full, for an end of query and a ring flush, against
                     the bounds of interface specification, section 6.3.
``credit``           Message credit stalls, the credit limit lowered to 0 and restored, and
                     back-pressure on each eviction stream while a destination drains. Eight
                     isolated raises of the limit from 0, each of which must start a waiting
                     message within 7 cycles of its write frame (interface specification,
                     section 7.3).
``ring``             Register reads and writes through the ring, hop counts, snapshots, and
                     ring flushes, also of an empty cache. A ring flush ends no query.
``reset_core``       A core reset alone in mid-traffic, with credits outstanding and in
                     mid-query, at the minimum length, from all-ones and random start states,
                     and a row in the first cycle after it ends.
``reset_ring``       A ring reset alone in mid-traffic, after an odd number of flushes, and in
                     each cycle of a crossing transfer.
``reset_both``       Both resets at the minimum length, in either order, from a random start
                     state.
``random``           Random mixes of rows, markers, flushes, ring accesses and credit patterns,
                     in two seeds.
===================  ============================================================================

ECO 1 added the run ``credit_overflow`` (section 12), so the testbench has
thirteen runs, and ``make sim`` runs them all. The sign-off command takes at
most twelve, so the top's configuration lists ``credit_overflow`` in place of
the second seed of ``random``, which the command then does not run.

The models are listed in the following table. They run outside CI, and each
counterexample they give becomes a testbench case.

===========================  ================================================================
Model                        What it covers
===========================  ================================================================
``model/pagg_messages.m``    Message level: queries, markers, flush-done, the packer's stream
                             stop, egress credits and ring flushes. Checks order, that each
                             query is closed once, and deadlock. A message that a state does
                             not expect is an error. Its variant in which the packer keeps
                             taking a stream after its flush-done must fail.
``model/pagg_pipeline.m``    P0 to P4 cycle by cycle, with the forwarding window, the write
                             history, the same-key loop, the seal repair and the pointer. Checks
                             every write against one-at-a-time updates. Its variants with one
                             history entry and without the re-pick in P3 must fail.
``model/pagg_model.py``      Reference model of the aggregates and messages for the
                             testbench, and the throughput table of the dispatch rule at
                             ``IQ_DEPTH`` 4 to 14.
===========================  ================================================================

Project scripts cover what sign-off does not measure. They are listed in the
following table.

=====================================  ===============================================================
Check                                  What it does
=====================================  ===============================================================
``make equiv-slice``, ``equiv-top``    Proves the placed netlist of each level equal to the RTL, with
                                       ``scan_en`` at 0.
``make xsim``                          Four-state simulation from x of the RTL and both placed
                                       netlists. No control output may be unknown after the resets.
``make scansim``                       Traces every chain of the placed netlists and shifts random
                                       bits through all of them at once.
``make flat-timing``                   Timing of the whole design across the slice boundaries, both
                                       modes, setup at SS and hold at FF.
``make check-cells``                   Counts the cells of each laid-out level by threshold voltage.
                                       Fails on an SLVT cell, below 30% RVT, more than 1.5 points
                                       off the 54% starting utilization, off the 2:1 outline, or on
                                       a channel over 12 um.
RVT share                              Counts the cells of each synthesized netlist by threshold
                                       voltage and fails below 30% RVT.
Floorplan and scan targets             Holds the placed design in CI to its utilization, keep-outs,
                                       pin sides, macro orientation, chains and routing layers.
=====================================  ===============================================================

Every testbench run passed in the sign-off bench check at commit 5003eae. There
the workload run measured 3.573 rows per cycle at an ``IQ_DEPTH`` of 12, over a
steady window of 2,799 cycles, and the closing runs recorded the same rate
and window (runs close-2 and close-4). The figures of one run of the models
are given in the models document (rukwa-pagg models, section 5). The
decisions that the models forced stand in the interface specification,
sections 4.1, 5.4, 5.5, 6.3 and 7.3, and the pipeline model's counterexample
in the design review, section 4.

Equivalence and the scan shift simulation passed on the placed netlists of the
RTL of commit f648b2c. The reset simulation of that RTL and its netlists found
``msg_first``, ``msg_last`` and ``evict_done`` unknown after reset (design
review, finding 4.2), and their reset values now stand in the interface
specification, section 8.1. The reset simulation figures of the tools document
(rukwa-pagg tools, section 5.5) predate the fix of commit 5003eae.

In the closing runs (close-2, commit 9ad5d03, and close-4, commit bd04145)
flat timing in both modes, the cell check, the floorplan checker, the
four-state reset simulation, the scan shift simulation and the equivalence of
both routed netlists with the RTL passed. The clock trees, routing and hold repair are recorded in the run
records, and the sign-off results in the run record "Closing sign-off of both
levels".

12. ECO 1: credit overflow status
=================================

12.1 Change
-----------

From release 1.3 the patches of ECO 1 are part of the RTL, testbench,
reference model and unit testbenches, and both levels are laid out from
them. This section keeps the ECO as it was made for release 1.2, which stays
buildable from its commit.

ECO 1 adds the read-only register ``STATUS`` at index 0x0E of the control ring,
whose bit 0 (``CREDIT_OVERFLOW``) shows that a credit return took the held
message credits above 255 (interface specification, sections 6.4, 7.2, 7.3
and 8.1). No port, pin, clock, mode or other register changes, and the held
count behaves exactly as in release 1.1. The change is made on release 1.1's
routed top (commit 57cf99a), which make rebuilds from the frozen RTL, scripts,
constraints and settings. The slice's database is not touched. The RTL change
is the patch ``eco/eco1/rtl.patch``, which make applies to a copy of the
frozen RTL under the build folder together with the testbench, model and unit
testbench patches. It adds three registers:

========================================  ==========  ===========================================
Register                                  Clock       Function
========================================  ==========  ===========================================
``u_packer.u_egress.overflow_q``          core_clk    set when ``held + returned - spent > 255``,
                                                      cleared by the core reset
``u_cdc_snapshot.held_status_q``          core_clk    loaded beside the counters' hold register
                                                      under the snapshot's clock gate, no reset
``u_ring_stats.status_q``                 ring_clk    loaded with the snapshot registers, cleared
                                                      by the ring reset
========================================  ==========  ===========================================

The ring node serves a read with hop count 0 at index 0x0E with
``{31'b0, status_q}``. Release 1.1's node does not serve that index, so its
next frame there is the frame as it came in, and the ECO only sets ``done``,
clears ``data[31:1]`` and puts ``status_q`` on ``data[0]`` when such a read
arrives out of the ring reset.

12.2 Why the base layers change
-------------------------------

Release 1.1 holds no spare cells, so the change cannot be made in the metal
layers alone. The ECO places new cells in free sites and routes them, and is
a base-layer ECO. No start cell is moved or removed. The fill is placed again
after the new cells, and takes the same names wherever its sites are free as
before.

12.3 Logic added
----------------

The logic is written in the ECO script as cells of the restricted library, on
nets that it finds by query from the registers' names, and is proved equal to
the synthesis of the patched RTL by sign-off and by the project's own
equivalence check. Every flop of the level has ``QN`` alone, so the gates take
the inverted register outputs, and the adder alternates polarity from stage
to stage. A credit is lost exactly when ``held[7:4]`` is all ones, the low sum
``held[3:0] + returned`` carries, and not both the low sum is zero and a
message starts. A start is the egress's header state with room in the output
buffer and a limit above 0, since the held count is then above 0. The cells
of run eco1-2 are given in the following table.

============================  =====  ================================================  ==================
Group                         Cells  Cells                                             Placed at (um)
============================  =====  ================================================  ==================
Overflow flag                 24     7 OR2, 4 NOR2 and INV, 3 FA, XOR2, 2 NOR4,        x 176 to 198,
                                     2 AND4, 2 NAND2, NAND3, AND3, AOI21, one SDFH     y 7 to 28; limit
                                                                                       gates at x 145 to
                                                                                       160, y 56 to 81
Snapshot hold bit             2      INV, one SDFH                                     x 133 to 174,
                                                                                       y 23 to 57
STATUS register               5      NOR2, OR2, AO22, NOR2, one SDFH                   x 129 to 140,
                                                                                       y 69 to 79
Read of 0x0E                  39     AND4, 2 AND3, NOR5, INV, OR2, NOR2, AO21,         x 127 to 138,
                                     31 AND2 at the ``out_data`` registers             y 73 to 88
============================  =====  ================================================  ==================

Each group starts at the mean place of the cells on its nets and is
legalized with every start cell locked. The new flops take the clock net and
the scan enable net of the register beside them: ``overflow_q`` a leaf of the
egress's held count, ``held_status_q`` the gated leaf of the counters' hold
register, and ``status_q`` the leaf of the snapshot registers. Each enters its
neighbour's scan chain just ahead of it, so chains 16 and 19 grow to 2,275
flops and chain 20 to 418, and each of these chains gains one inversion. The
ECO's constraints bound the new crossing from ``held_status_q`` to
``status_q`` as the counters' snapshot registers are bounded (1,250 ps, no
hold check in functional mode, the shift period for ``scan_en``). These
exceptions name ``u_ring_stats.status_q`` alone: ``held_status_q`` is a
``core_clk`` register, and its paths keep every check of that clock.

12.4 Targets of the ECO
-----------------------

The ECO is signed off by its own configuration with the top's limits and a
``[frozen]`` table whose start is release 1.1's rebuilt top. Its own targets
are bounds on the frozen check's figures, derived from the logic above and
given in the following table.

===================  =====  ===================================================================
Figure               Bound  Derivation
===================  =====  ===================================================================
``cells_added``      80     70 cells of the change and at most 10 cells of timing repair
``cells_removed``    0      the change only adds logic, and no start cell may be taken out
``cells_moved``      0      every start cell is locked while the new cells are legalized
``cells_resized``    5      repair of slew and hold on the nets that the ECO reroutes
``nets_rerouted``    250    154 nets whose pins change, 2 nets for each repair cell (20), and
                            the neighbours that the detailed router rips up round the new
                            wires (37 in run eco1-2), with room for twice that
===================  =====  ===================================================================

Run eco1-2 added 71 cells (one repair buffer), resized 1, moved and removed
none, and rerouted 191 nets. Setup and hold must meet the top's limits, and
the chains must shift with their new lengths.

The resized cell (``u_ingress._16861_``, RVT to LVT, same footprint and
place) is not listed under the frozen table's exceptions. The frozen check
counts no change for it, and an exception that matches no change fails that
check; it is counted in ``cells_resized`` and bounded by that goal.

12.5 Results
------------

The ECO's figures in the release run of release 1.2 (run release-1.2) are
given in the following table, against release 1.1's top from the same run.

==============================  =================  =================
Figure                          Release 1.1 top    After ECO 1
==============================  =================  =================
Setup slack, ``func``, SS       +131.4 ps          +131.4 ps
Hold slack, FF                  +10.9 ps           +10.9 ps
Setup slack, ``shift``, SS      +823.7 ps          +823.6 ps
Flat setup SS / hold FF         +131.3 / +9.6 ps   +131.3 / +10.7 ps
Placed cells                    42,175             42,246
Standard cell area              6,308.6 um2        6,315.7 um2
Power at TT, workload           247.4 mW           247.2 mW
Cells added, removed            --                 71, 0
Cells moved, resized            --                 0, 1
Nets rerouted                   --                 191
==============================  =================  =================

All of the ECO's goals are met, and its configuration gave SIGNOFF PASS with
the release bars.


13. ECO 2: acknowledge held through a reset
===========================================

13.1 Change
-----------

From release 1.5 the patches of ECO 2 are part of the RTL, testbench and unit
testbenches, and both grades are laid out from them. This section keeps the
ECO as it was made for release 1.4, which stays buildable from its commit.

Release 1.4 fixes design review finding 7.3. A core reset that falls after
the core has taken a snapshot and raised its acknowledge made the core serve
the still pending request again after the reset, so that one snapshot could
combine two loads of the hold registers (design review, findings 9.1 to 9.3).
From release 1.4 the answering side of every clock handshake keeps an
acknowledge that is up until its synchronized request falls, through its own
reset and through the cycles after it in which ``target_allow`` is low
(interface specification, sections 8.1 to 8.4). The change is in the shared
handshake module, so it reaches all four instances, and the review's cases
show it to be better for the snapshot and the flush and neutral for the
configuration transfer and reload.

No port, pin, clock, mode or register changes. The change is made on release
1.3's routed top (commit 57fcae9) as a metal-only ECO. Make rebuilds that top
from the frozen RTL, scripts, constraints and settings, and the slices are
not touched. The RTL change is the patch ``eco/eco2/rtl.patch``, which make
applies to a copy of the frozen RTL together with the testbench and unit
testbench patches, as for ECO 1.

13.2 Netlist change
-------------------

The next state of each handshake's ``acknowledge_q`` becomes

    ``next | (acknowledge_q & request_seen)``

where ``next`` is release 1.3's next state. With the acknowledge low the new
term is 0. With it high, ``next`` is ``target_rst_n & request_seen &
target_allow``, so the OR gives ``request_seen``. The flops of the level have
``QN`` alone, so the term is ``NOR(acknowledge_q QN, request_seen QN)``,
where ``request_seen`` is the second stage of the handshake's request
synchronizer, and an OR2 joins it to release 1.3's next-state net ahead of the
flop's ``D`` pin. Each handshake takes two spare cells and no new flop, and
the gate that drives the old next state keeps its place and now drives the
OR2. The cells used in release 1.4 are given in the following table.

===============================  ========  ======  ==========================================
Acknowledge register             Clock     Island  Spare cells (distance of the island)
===============================  ========  ======  ==========================================
``u_cdc_snapshot.u_snapshot``    core_clk  09      ``spare_09_13`` AOI21, ``spare_09_06`` OR2
                                                   (6.1 um)
``u_cdc_flush``                  core_clk  10      ``spare_10_13`` AOI21, ``spare_10_06`` OR2
                                                   (12.2 um)
``u_cdc_config.u_transfer``      core_clk  09      ``spare_09_08`` NOR2, ``spare_09_07`` OR2
                                                   (4.6 um)
``u_cdc_config.u_reload``        ring_clk  06      ``spare_06_13`` AOI21, ``spare_06_06`` OR2
                                                   (30.4 um)
===============================  ========  ======  ==========================================

The NOR is an AOI21 with its two AND inputs joined where the island has one
free, else a NOR2. The inputs of ``NOR2xp33`` lie so close that their M2
access left end-of-line markers at islands 06 and 10 in the first trials,
where the AOI21 routed clean (section 13.3). The ECO script
``eco/eco2/eco2.tcl`` finds each register and its nets by name in the routed
database, takes the nearest island within 50 um whose free spares can build
the change, and stops with an error when no island can. A spare is free while
every input is on its island's tie net and its output is on no net.

13.3 Routing
------------

The detailed router rips up and reroutes any wire near a violation, on every
layer, and in a first trial that routed the changed nets among the others it
rerouted its neighbours and ended with 459 markers. The ECO therefore holds
every other net during its route: each net's wires are copied to special
wires of the same shapes, its own wire is detached, and after the route the
special wires are removed and the wire is attached again. The 26 nets whose
pins change are routed whole, on M2 and M3 with V1 down to the cells' pins:
the four old next-state nets, the four acknowledge ``QN`` nets, the four
synchronizer ``QN`` nets, the eight new nets and the six tie nets of the
islands used. No cell is added, removed, moved or resized, and no repair,
hold fixing, detailed placement or fill runs. The script compares every net's
wire shapes and every cell with the start and reports what changed.

The masks that the ECO changes and those it keeps are given in the following
table.

==================  ===========================================================
Layers              Change
==================  ===========================================================
M2, M3, V1, V2      new wires and vias of the 26 nets, and their old wires taken out
M1                  the M1 pads of the new V1 vias on the spare cells' pins
M4, V3              one via stack taken out with the old wire of the reload's
                    next-state net
V0, V4 to V9, M5    unchanged
to M9, Pad
Base layers         unchanged: every cell, its place and orientation, fill and taps
==================  ===========================================================

13.4 Targets of the ECO
-----------------------

The ECO is signed off by its own configuration, ``signoff/pagg_top_eco2.toml``,
with the top's limits and a ``[frozen]`` table whose start is release 1.3's
rebuilt top. It keeps ports, pins, pin order, outline, base layers and the
clock tree, and every layer of section 13.3 that the ECO keeps. The frozen
check compares the listed layers, so the configuration names the kept ones.
Its own targets are bounds on the frozen check's figures, given in the
following table.

===================  =====  ====================================================================
Figure               Bound  Derivation
===================  =====  ====================================================================
``cells_added``      0      a metal-only change adds no cell
``cells_removed``    0      nor takes one out
``cells_moved``      0      every cell keeps its place
``cells_resized``    0      and its master
``nets_rerouted``    52     twice the 26 nets whose pins the planned netlist change moves
===================  =====  ====================================================================

A renamed spare would count as one cell removed and one added: a copy of the
ECO'd DEF with ``spare_09_13`` renamed passed the frozen check's items but
gave ``cells_added`` 1 and ``cells_removed`` 1 (run eco2-rename). The used
spares therefore keep their names.

13.5 Results
------------

The ECO's figures in the release run of release 1.4 (run release-1.4) are
given in the following table, against release 1.3's top from the same run.

==============================  =================  =================
Figure                          Release 1.3 top    After ECO 2
==============================  =================  =================
Setup slack, ``func``, SS       +131.7 ps          +131.7 ps
Hold slack, FF                  +11.7 ps           +11.7 ps
Setup slack, ``shift``, SS      +761.1 ps          +761.1 ps
Flat setup SS / hold FF         +130.6 / +4.3 ps   +130.6 / +4.3 ps
Placed cells, spares counted    42,879             42,879
Spare cells used                0                  8
Cells added, removed            --                 0, 0
Cells moved, resized            --                 0, 0
Nets rerouted                   --                 26
Wire length                     569,423 um         569,680 um
Static drop, VDD / VSS          1.29 / 1.77%       1.29 / 1.77%
Power at TT, workload           246.97 mW          246.97 mW
==============================  =================  =================

All of the ECO's goals are met, and its configuration gave SIGNOFF PASS with
the release bars. The acknowledge's new term adds an AOI21 or NOR2 and an
OR2, within 31 um of the register, to paths of one clock, and the worst
slacks of the level lie elsewhere and do not move. On the ECO stage's own
extraction the four acknowledge registers' ``D`` pins have at least +572.5 ps
of setup slack at SS (``u_cdc_flush``) and +50.8 ps of hold slack at FF
(``u_cdc_snapshot.u_snapshot``) in ``func`` mode, so no path of the change
needed a spare buffer for hold.

Sign-off's ``equiv`` check proves the ECO'd netlist equal to the synthesis
of the patched RTL, and its ``rtl`` check to the patched RTL. The project's
own equivalence checker (``make eco2-equiv-top``) ends without an answer on
the ECO'd top, where it proves release 1.3's top against its RTL, and stays
listed as open (run record "ECO 2: acknowledge held through a reset",
section 5).

14. Speed grade at 1 GHz
========================

The 1 GHz grade serves a NIC whose query and transport engines run at 1 GHz.
It has the function, RTL, testbench and synthesized netlists of the 800 MHz
grade and is closed again at a ``core_clk`` period of 1.000 ns. Its
configurations ``pagg_slice_1g`` and ``pagg_top_1g`` lay out the modules
``pagg_slice`` and ``pagg_top`` in release 1.3's outlines, 120.744 x 79.110 um
and 348.840 x 174.420 um. The pins and pin order of both levels, the slice
placements, the channels and the spare islands are those of section 7, so the
grade fits the chip floorplan of the 800 MHz grade. The constraint files
``constraints/pagg_slice_1g.*.sdc`` and ``constraints/pagg_top_1g.*.sdc`` set
``core_period`` to 1000 ps and read the 800 MHz grade's files. Both grades are
built from one source tree at each release.

14.1 Targets
------------

The targets of the grade are given in the following table beside those of the
800 MHz grade. Clocks, uncertainty, ports, SRAM power, drop, layers, die
areas and throughput stand in the locked sign-off limits of the two
configurations.

=======================================  ==========================  ========================================
Target                                   800 MHz grade               1 GHz grade
=======================================  ==========================  ========================================
Configurations                           ``pagg_slice``,             ``pagg_slice_1g``, ``pagg_top_1g``
                                         ``pagg_top``
``core_clk``, ``func``                   1.25 ns                     1.000 ns at SS with 5% OCV, hold also
                                                                     at FF
``ring_clk``, ``func``                   10 ns                       10 ns
Both clocks, ``shift``                   10 ns                       10 ns
Setup and hold uncertainty               35 ps and 10 ps             35 ps and 10 ps
``row_*``, ``credit_*``, ``msg_*``       550, 625 and 500 ps         550, 625 and 500 ps
``ring_*``                               4.5 ns                      4.5 ns
Top ``scan_*`` in ``func``               40% of the period           40% of the period (400 ps)
Every top port in ``shift``              40% of 10 ns                40% of 10 ns
Slice ports                              50% of the period           50% of the period (500 ps in ``func``)
Skew at port registers                   at most 62.5 ps             at most 50 ps, 5% of the period
Outlines                                 120.744 x 79.110 um,        the same
                                         348.840 x 174.420 um
Die area goals                           9,622 and 61,601 um2        9,553 and 60,845 um2
Starting utilization                     54%, within a row           54%, within a row, in the same outlines
SRAM power added for the drop            2.0 mW each                 2.5 mW each
Static drop per rail                     1.0% slice, 2.0% top        1.0% slice, 2.0% top
Routing and supply layers                slice M6, top M7,           the same
                                         power on M8 and M9
Threshold voltages                       RVT and LVT only, RVT at    the same
                                         least 30% at each level
Throughput, sustained                    3.5 rows a cycle            3.5 rows a cycle (3.5 G rows/s)
                                         (2.8 G rows/s)
Same-key loop                            one cycle                   one cycle
Write-back latency                       at most 6 cycles            at most 6 cycles
=======================================  ==========================  ========================================

The engines' budgets stay in ps, because the engines' own delays and the
chip's wires do not shrink with the clock. The slice's budgets are half the
period and follow it (section 8.3). Sign-off's clock check measures the skew
at port registers against 5% of the period at ASAP7, and run release-1.4
measured 25.6 ps in the slice and 19.0 ps at the top.

14.2 Budgets at 1.000 ns
------------------------

The budgets are worked from the 800 MHz figures. Planned figures follow
section 8, from the kit's Liberty at SS, and leave out wire and clock skew. A
register to register step has 965 ps, the period less the setup uncertainty,
for its cells, wire, clock skew and setup, and a port keeps inside the period
less its outside budget and the uncertainty (section 8.3). The planned
figures of cells and margins hold the 35 ps uncertainty, as in section 8, so
each budget and its allowance for wire and clock add up to the period. The
planned cells and budgets are given in the following table.

===============================  =====================================  ====================  ==============================
Step                             Planned cells                          Threshold             Budget at 1.000 ns
===============================  =====================================  ====================  ==============================
Same-key loop, P4 to P4          section 8.1, ``SDFHx1``, ``XOR2xp5``,  flops RVT, logic LVT  833 ps of cells and margins,
                                 ``AOI21xp5``, ``OAI21xp5``,                                  167 ps for wire and clock
                                 ``OR3x1``, ``AO22x1``                                        (417 ps at 1.25 ns)
P1 SRAM read and key compare     section 8.2, ``fakeregfile_128x64``,   logic LVT             530 ps of cells and margins,
                                 ``XNOR2xp5``, ``NAND4xp75``,                                 470 ps for wire and clock
                                 ``NOR4xp25``
P2 forwarding and way choice     section 8.2, ``SDFHx1``, ``AO22x1``,   flops RVT, logic LVT  708 ps of cells and margins,
                                 ``AOI21xp5``, ``BUFx4``                                      292 ps for wire and clock
Ingress crossbar                 one-hot AND-OR of eight sources a      flops RVT, logic LVT  965 ps, where run release-1.4
                                 lane bit (section 7.5)                 where needed          took 1,045 ps
Packer and egress                stream heads, staging address, queue   flops RVT, logic LVT  965 ps, where run release-1.4
                                 and egress beat registers              where needed          took 1,083 ps
``row_*`` ports                  skid buffer, ``row_ready`` register    as above              550 ps outside, 415 ps inside
``credit_*`` ports               egress credit count                    as above              625 ps outside, 340 ps inside
``msg_*`` ports                  ``msg_ready`` tree of four levels,     as above              500 ps outside, 465 ps inside
                                 about 250 ps (section 8.3)
Slice ports                      queue write select, output registers   as above              500 ps outside, 465 ps inside
===============================  =====================================  ====================  ==============================

The measured slacks of the worst path of each kind are given in the following
table. They come from sign-off's timing at SS in ``func`` of the routed
800 MHz levels (run release-1.4) and from the placement of ``pagg_slice_1g``
at SS with ideal clocks after repair (placement of ``pagg_slice_1g``, first
run), whose paths outside its 20 worst are given as above +143 ps. The
estimate at 1.000 ns takes 250 ps from the register paths and the top's
ports, whose budgets stay in ps, and 125 ps from the slice's ports, whose
budgets are half the period.

=============================================  =====  ===========  ==========  ==========
Path, worst of its kind                        Level  1.25 ns,     1.000 ns,   1.000 ns,
                                                      release-1.4  estimate    placed
=============================================  =====  ===========  ==========  ==========
P3 update into the P4 sum and count            slice  +166.3 ps    -83.7 ps    +81.1 ps
P3 seal test into the P4 seal bit              slice  +201.8 ps    -48.2 ps    +87.0 ps
Sum threshold into ``sum_limit_less``          slice  +180.4 ps    -69.6 ps    +76.8 ps
P0 queue head into the SRAM read address       slice  +202.1 ps    -47.9 ps    above +143
P1 key compare                                 slice  +338.6 ps    +88.6 ps    above +143
SRAM read data into the P2 registers           slice  +897.4 ps    +647.4 ps   above +143
``scan_en`` into the P4 clock gate             slice  +120.5 ps    -4.5 ps     above +143
``lane_valid`` into an input queue clock gate  slice  +147.0 ps    +22.0 ps    above +143
Stream head into the staging address           top    +131.7 ps    -118.3 ps
Skid buffer into the hash register             top    +148.5 ps    -101.5 ps
Dispatch window into the lane registers        top    +169.9 ps    -80.1 ps
Egress beat into the ``msg_data`` register     top    +429.9 ps    +179.9 ps
``row_data`` into the accepted-row counter     top    +154.0 ps    -96.0 ps
``row_valid`` into the skid buffer's gate      top    +158.4 ps    -91.6 ps
``row_ready``, output                          top    +459.8 ps    +209.8 ps
``credit_count`` into the credit register      top    +258.7 ps    +8.7 ps
``msg_ready`` into the egress skid's gate      top    +150.5 ps    -99.5 ps
``msg_last``, output                           top    +421.3 ps    +171.3 ps
=============================================  =====  ===========  ==========  ==========

Placed figures have ideal clocks, so they hold neither clock skew nor the
early clock of a clock gate. The SRAM read data and the key compare keep
their margin, but the read address into the SRAMs, which section 8 does not
budget, falls short.

14.3 The gap and its levers
---------------------------

The slice's worst path in run release-1.4 has +120.5 ps of slack at 1.25 ns,
so with wire, clock and margins it takes 1,129.5 ps, 129.5 ps more than
1.000 ns. It is the ``scan_en`` input into the P4 stage's clock gate, whose
outside budget shrinks with the period, so at 1.000 ns it is short by about
4.5 ps. The worst register path, the P3 update into the P4 sum, is 83.7 ps
over, and the top's worst, the packer's, 118.3 ps (section 14.2). The
placement of ``pagg_slice_1g``, first run, met 1.000 ns with ideal clocks
and +76.8 ps to spare, at 98.0% RVT and a placed cell area of 5,260.0 um2,
against 99.1% and 5,253.5 um2 in the placement of run release-1.4, both at
56.3%. That margin must carry the clock tree and the routed wire.

The same-key loop stays one cycle, which is a requirement, so no stage can go
into it. The levers are used in the following order:

1. Threshold swap. An LVT cell has the footprint of its RVT twin, so a swap
   changes neither area nor starting utilization. At SS, 40 ps input slew and
   5.76 fF load the kit's LVT ``INVx1``, ``NAND2xp5``, ``AOI21xp5``,
   ``XOR2xp5``, ``FAx1``, ``AO22x1``, ``OR3x1`` and ``NAND4xp75`` take 72%
   to 81% of their RVT twins' delay. The 800 MHz grade is 98.9% RVT in the
   slice and 96.8% at the top (run release-1.4), and the floor of 30% RVT at
   each level bounds the swap. The placed path from the loop select to the
   P4 seal bit still holds 539 ps of RVT logic, and the packer's worst path
   in run release-1.4 348 ps, so swapping them would save about 110 ps and
   70 ps (estimate, at 20% a cell). Leakage is reported for each grade.
2. Sizing after placement.
3. Restructuring within the loop's cycle, in the seal test or the select. In
   both runs the worst loop paths start at the loop select register or the
   P4 seal bit, whose fan-out to the sum and count bits lies ahead of the
   adder. Sections 4.4 and 8.1 plan the select at the end of the cycle,
   where it picks one of two finished results.
4. One stage added off the loop at most. Write-back takes 5 cycles and may
   take 6 (section 4.3), so one stage is the limit.

An RTL change is made only where a 1 GHz timing report after the clock tree
shows a path that swap and sizing cannot close. A placed report with ideal
clocks is not enough, because it leaves out the early clock of a clock gate
and the SRAMs' clock pins, which cost 120 to 190 ps on the slice's port and
SRAM address paths in run release-1.4. It is listed in section 7.5 with that
report as its reason and is built into both grades, so it must keep both
grades within a row of 54% in the kept outlines. The derivation of section
7.2 leaves the slice about 8 um2 below 54.0%, or about 22 scan flops of
0.36 um2, so a stage fits only where it registers few bits. If the grade
cannot close under these rules, the best period and the path that limits it
are given in section 14.6, and no outline or utilization is relaxed. Hold at
FF is reported by endpoint class as for the 800 MHz grade, because the LVT
cells also speed up the short paths.

14.4 Synchronizers
------------------

The crossings between the clocks and both resets pass through the two-stage
synchronizers ``pagg_sync`` and ``pagg_reset_sync``. Six run on ``core_clk``
at the top and one in each slice, and the five on ``ring_clk`` keep 10 ns.
Every ``core_clk`` stage of release 1.4's layouts is
``DFFHQNx1_ASAP7_75t_R``, except one second stage (the top's ring-reset
level), which is its LVT twin with a shorter setup. The settling time left to
a first stage, the period less its clock to output and the setup of the
second stage, is given in the following table. It is read from the kit's
Liberty at SS with 20 ps clock slew, 1.44 fF on the first stage's output
(the second stage's ``D`` pin and a short wire) and 40 ps data slew.

=========================================  ===========  ===========
Figure                                     1.25 ns      1.000 ns
=========================================  ===========  ===========
Period                                     1,250 ps     1,000 ps
First stage, clock to ``QN``               82.7 ps      82.7 ps
Second stage, setup                        21.2 ps      21.2 ps
Settling time left to the first stage      1,146.1 ps   896.1 ps
=========================================  ===========  ===========

The settling time falls by 250 ps, to 78% of the 800 MHz grade's. With the
uncertainty, wire and skew counted, the worst path from a first to a second
stage in sign-off's timing of ``pagg_top_1g`` at SS (run timing-1g-b) is the
flush handshake's request synchronizer, with +743.1 ps of slack. The kit's
Liberty gives no resolution time constant for its flops and the kit has no
other metastability figure, so no failure rate is derived for either grade.
In run release-1.4 the worst path from a first to a second stage, in the
top's core reset synchronizer, had +999.7 ps of slack with its wire and the
35 ps uncertainty, or about +749.7 ps at 1.000 ns (estimate).

The constraints bound each crossing and each reset pin to one functional
``core_clk`` period, now 1,000 ps. A held word is taken only after its
request or acknowledge has passed both stages, so a bound of one period keeps
every bit ahead of the edge that takes it in both grades. In run release-1.4
the worst slacks against the bound of 1,250 ps were +914.9 ps from
``core_rst_n`` into the top's reset synchronizer, +1,006.4 ps into a
handshake's first stage, +1,050.3 ps into the counter snapshot and
+1,069.8 ps into the core copies of the configuration. At 1,000 ps these
make about +664.9, +756.4, +800.3 and +819.8 ps (estimate). The placement of
``pagg_slice_1g``, first run, meets the slice's reset bound with +956.2 ps.
The handshake latencies of sections 4.7 and 6 are counted in clock cycles
and keep their counts.

14.5 Power feed
---------------

At 1 GHz the currents that follow the clock rise by about 25%. A way SRAM
takes 2 x 2 x 1.345 pJ x 1.0 GHz = 5.38 mW at its clock pins and 2.5 mW
added, 7.88 mW against the 6.3 mW that the grids of section 9 are sized for,
and a slice draws about 99 mA on each rail against 79.3 mA (estimate). The
static drops of run release-1.4, scaled by 1.25, are given in the following
table.

=============  ====================  ================  ======
Level, rail    800 MHz, release-1.4  1 GHz, estimate   Share
=============  ====================  ================  ======
Top, VSS       1.77% (12.4 mV)       2.21%             2.0%
Top, VDD       1.29% (9.1 mV)        1.61%             2.0%
Slice, VSS     0.69% (4.8 mV)        0.86%             1.0%
Slice, VDD     0.27% (1.9 mV)        0.34%             1.0%
=============  ====================  ================  ======

The top's VSS drop would exceed its share, and the two VSS drops together,
3.07%, the 3% of the rail. The pins, straps and via stacks over the slices
are budgeted to the whole 14 mV of the top's share (section 9.1), so the feed
is redesigned for this grade at the grid stage. The share of the lattice
sites that carry VSS (now 18 bumps against 28 for VDD), the M9 straps and
the slices' supply pins may change, and the bump size and pitch stay. The
target is each rail under 14 mV at the top at 1 GHz currents, with the top's
own cells counted.

The analysis is sign-off's static drop of the top, with the 1 GHz grade's
limits (2.5 mW a staging SRAM), the workload run at 1.000 ns and each slice
at the 69.6 mW of the 1 GHz slice's own sign-off power. The solver takes the
power of the routed netlist, so the 800 MHz grade's routed top, whose grid
the 1 GHz grade had up to this stage, was analysed first, and the trial grid
on a routed trial of the 1 GHz top. The candidates and their drops are given
in the following table.

=======  ===========================================  ==========  ==========
Run      Grid and bump sites                          VDD         VSS
=======  ===========================================  ==========  ==========
ir-1g-a  800 MHz grid, 28 VDD and 18 VSS sites        1.62%       2.22%
ir-1g-b  as ir-1g-a, VDD's four sites nearest the     2.12%       1.73%
         pin columns in the outer rows given to VSS
ir-1g-c  as ir-1g-b with the inner rows' four sites   2.50%       1.75%
ir-1g-d  as ir-1g-a, VDD's four corner sites to VSS   1.69%       2.17%
ir-1g-e  M9 pairs at 50/7 um, 28 VDD and 18 VSS       1.49%       1.87%
ir-1g-f  as ir-1g-e with the corner sites to VSS      1.54%       1.84%
ir-1g-g  as ir-1g-e with the outer column's inner     1.59%       1.85%
         sites to VSS
=======  ===========================================  ==========  ==========

The drops of the two rails add to about 27 mV on the 800 MHz grid, so a site
given to VSS near a pin column moves 3.4 mV from one rail to the other, and
sites far from the pin columns move little. The grid was therefore changed.
On the 800 MHz grid the M9 straps stand at 3.125 um, so the 25 um lattice is
eight half pitches and every bump column of either rail is centred on a VDD
strap: a VDD bump covers three VDD straps and a VSS bump only two. The
1 GHz grade sets the M9 pairs to 7.143 um (50/7 um), so that the lattice is
seven half pitches and each bump column is centred on a strap of its own
rail, and every bump covers three straps of its rail. The straps are 1.99 um
wide at 1.58 um gaps. The bump sites stay release 1.3's 28 VDD and 18 VSS
(run ir-1g-e), because the best reassignment (ir-1g-f) gained 0.03% on VSS
for a less regular array. The slice pin-centre columns then lie 1.17 um from
a VSS strap and 2.40 um from a VDD strap. The slices, their supply pins and
the 800 MHz grade's grid are unchanged. Chip integration takes the grade's
own feed points (integration notes, section 4.2).

14.6 Results
------------

Both grades were laid out from the shared netlists, and no RTL change was
needed. The results of the grade's sign-off runs are given in the following
table beside the 800 MHz grade's, from run release-1.5 (the project's
checks of the same run for flat timing, cells and hold buffers).

====================================  ============  ============  ============  ============
Figure                                Slice         Slice         Top           Top
                                      800 MHz       1 GHz         800 MHz       1 GHz
====================================  ============  ============  ============  ============
Setup slack, ``func``, SS             +120.5 ps     +60.3 ps      +130.8 ps     +5.2 ps
Hold slack, FF                        +6.7 ps       +11.5 ps      +12.7 ps      +11.6 ps
Setup slack, ``shift``, SS            +1,131.6 ps   +892.0 ps     +856.7 ps     +592.0 ps
Flat setup, ``func``, SS                                          +152.5 ps     +21.9 ps
Flat hold, FF                                                     +6.7 ps       +2.0 ps
Skew at port registers                25.6 ps       33.6 ps       19.8 ps       20.4 ps
Functional cells, spares aside        20,498        21,111        42,455        43,215
LVT share                             1.1%          3.0%          2.6%          9.6%
Starting utilization                  53.91%        53.91%        53.90%        53.90%
Hold buffers                          141           630           1,837         1,905
Static drop, VDD                      0.27%         0.32%         1.29%         1.49%
Static drop, VSS                      0.69%         0.71%         1.77%         1.87%
Power at TT, workload                 55.4 mW       69.6 mW       247.1 mW      309.8 mW
Leakage at TT                         1.03 mW       1.04 mW       0.52 mW       0.53 mW
Wire length                           190,462 um    195,556 um    559,525 um    554,862 um
Throughput, sustained                 3.573         3.646         3.573         3.646
====================================  ============  ============  ============  ============

The top's power counts its four slices, and its leakage only its own cells
and staging SRAMs. Most of a slice's leakage is its eight SRAMs' 0.129 mW
each, so the LVT cells add little. The throughput is in rows a cycle, from
the workload run at each grade's period. In the slice the functional class
of hold buffers rises from 0 to 271 and the SRAM class from 106 to 208. The
LVT cells are not the cause: 338 of the 489 extra buffers come from the ECO
stage's hold repair, which ran in the 1 GHz slice alone because one SRAM
input lay 3.3 ps under its margin, and the rest follow a capture clock 9 to
10 ps later on the same ends (run record "Speed grade at 1 GHz", section 6).
The top's hold buffers pad mostly its input ports' registers (837 and 767),
whose budgets count from the mean clock arrival.

15. Derivative on 64-bit staging SRAMs
======================================

The derivative serves a chip whose memory list holds single-port SRAMs of
64-bit words and no 256 x 128 SRAM. It is the 800 MHz grade's top with each
staging bank built from two ``fakeram_256x64``, and it is an 800 MHz product
only. Its configuration ``pagg_top_ram64`` lays out the module ``pagg_top``
with the define ``PAGG_STAGING_RAM64``, which selects the bank wrapper
``pagg_stage_ram64`` in ``pagg_staging``. The packer, the function, the
interface, the testbench and the slices are unchanged, and the derivative's
top reads the views of the 800 MHz slice. It is built from the same sources
beside the four configurations of release 1.5.

15.1 Memories
-------------

A bank holds bits 127:64 of an entry in ``u_high`` and bits 63:0 in
``u_low``. Both SRAMs take the same address, enable, write enable and clock,
so the bank keeps its 256 x 128 organisation, one access a cycle and its read
latency. The memories of the whole design are given in the following table.

========================  ===============  =====  ==========  =============
SRAM                      Size             Level  Derivative  800 MHz grade
========================  ===============  =====  ==========  =============
``fakeram_256x64``        16.72 x 42.0 um  top    8           0
``fakeram_256x128``       16.72 x 84.0 um  top    0           4
``fakeregfile_128x64``    8.36 x 33.6 um   slice  32          32
All                                               40          36
========================  ===============  =====  ==========  =============

Two ``fakeram_256x64`` have the area of one ``fakeram_256x128``, so the
staging SRAMs take 5,617.9 um2 in both tops (5,503.8 um2 in the Liberty
views). A ``fakeram_256x64`` has 139 signal pins (64 write data, 64 read
data, 8 address, enable, write enable and clock) on one 42.0 um edge on M4,
and blocks M1 to M4. The derivative's synthesis gives 32,479 cells besides
the SRAMs, 147 fewer than the 800 MHz top's 32,626, with the same 9,538
registers. At the floorplan, with the scan flops counted, the cells take
5,378.5 um2 against 5,375.5 um2, so the top starts at
(5,378.5 + 5,617.9) / 20,394.6 = 53.92%, against 53.90%.

The starting utilization is the project's measure of section 7.2, the top's
own cells and SRAMs over the core less the four slices, and it is the measure
that the target of 54% applies to. The density of the spine's standard-cell
region is given for information in the following table, as the cell area at
the floorplan over the area of the rows in the floorplan stage's DEF. Every
row holds 1,758 sites of 0.054 um from x = 126.954 to 221.886 um, and no hard
placement blockage lies over a row.

==============================  ==================================  ==================================
Figure                          800 MHz top                         Derivative
==============================  ==================================  ==================================
Rows                            316, y = 2.160 to 87.480 um         312, y = 2.160 to 86.400 um
Area open to cells              316 x 94.932 x 0.27 = 8,099.6 um2   312 x 94.932 x 0.27 = 7,997.1 um2
Cell area, scan flops counted   5,375.5 um2                         5,378.5 um2
Density                         5,375.5 / 8,099.6 = 66.4%           5,378.5 / 7,997.1 = 67.3%
==============================  ==================================  ==================================

The derivative's region is four rows shorter, under the longer SRAM block,
so its density is 0.9 points higher, while its starting utilization moves
from 53.90% to 53.92%.

15.2 SRAM block
---------------

The eight SRAMs stand in two rows of four at the north end of the spine, in
the place of the 800 MHz top's four. Each bank is one column, with
``u_high`` in the north row and ``u_low`` below it, so both halves face the
same pin channel and the bank's 128 data bits and its control reach the
packer together. The columns are MY, R0, MY and R0 from west to east and
hold banks 0 to 3. As in section 7.1, the two pairs stand back to back and
each pair faces across a pin channel of 10 um.

The rows cannot abut. A ``fakeram_256x64`` has M4 supply bars of 0.096 um
across its width, VSS from y = 0.000 to 0.096 um at its bottom and VDD from
41.856 to 41.952 um at its top. Abutted, the south SRAM's top VDD bar would
lie 0.048 um from the north SRAM's bottom VSS bar, where the spacing table of
M4 in the technology LEF asks 0.072 um beside metal wider than 0.025 um. The
rows are therefore planned 1.08 um apart, as the stacked way SRAMs of a slice.
The north row is placed against the core's north edge with its pins on the M4
tracks, and the south row moves down to the next track below the planned gap.
The sizes of the block are derived in the following table from the SRAM
origins in the floorplan stage's DEF of both tops. The placement stage's DEF
holds the same origins.

===================================  ========================================  ===================
Quantity                             Arithmetic                                Result
===================================  ========================================  ===================
Spacing of abutted rows              42.000 - 41.952                           0.048 um
Row gap, planned                     as between the way SRAMs of a slice       1.080 um
Row gap, placed                      130.224 - 87.120 - 42.000                 1.104 um (23 M4
                                                                               pitches)
Block height                         42.000 + 1.104 + 42.000                   85.104 um
Block width                          4 x 16.720 + 2 x 10.000 + 1.092           87.972 um
Block, derivative                    (130.457, 87.120) to (218.429, 172.224)   87.972 x 85.104 um
Block, 800 MHz top                   (130.457, 88.224) to (218.429, 172.224)   87.972 x 84.000 um
Spine                                225.936 - 122.904                         103.032 um
Spine beside the block, west, east   130.457 - 122.904, 225.936 - 218.429      7.553, 7.507 um
===================================  ========================================  ===================

The block keeps the width and the west, east and north edges of the 800 MHz
top's block and reaches 1.104 um further south. The pairs stand 1.092 um
apart, which is two halos of 0.54 um and a pin-access step of 0.012 um. Each
SRAM has a halo of 0.54 um. The hard keep-out covers the block from 0.54 um
below its south row to the core's north edge (x = 130.440 to 218.429 um,
y = 86.580 to 172.260 um), together with the strips of 3.5 um between it
and the pin strips, which are narrower than the least row of 14 um. The soft
keep-outs under the channels' mouths reach 30 um below it, to y = 56.580 um.
The spine's region of standard cells therefore ends 1.104 um further south
and loses 95.032 x 1.104 = 104.9 um2. The 3 x 4 spare islands of section 7.6
keep their 252 cells, and the upper three rows of islands lie one to four
rows (0.27 to 1.08 um) further south.

15.3 Pin channels
-----------------

Every wire to an SRAM pin enters its channel from the south, as in the
800 MHz top. The west channel serves banks 0 and 1 and the east channel
banks 2 and 3, and each is 10.000 um wide between the SRAM edges (x =
147.177 to 157.177 um and 191.709 to 201.709 um) in both tops. The nets on
the SRAM signal pins of a channel's two columns are given in the following
table, from the synthesized netlists and from the placement stage's DEF.

========================================  ================  ================
Figure, one channel                       800 MHz top       Derivative
========================================  ================  ================
SRAM signal pins                          2 x 267 = 534     4 x 139 = 556
Nets, synthesized                         391               391
Read data, write data nets                256, 123          256, 123
Address, enable, write, clock nets        8, 2, 1, 1        8, 2, 1, 1
SRAM loads, address, enable, write net    2, 1, 2           4, 2, 4
Nets after placement, west and east       403, 412          475, 498
========================================  ================  ================

Each write data net serves one bit of both banks of its channel, and two
constant nets drive seven bits of each bank (bit 127 tied high and bits 126 to
121 tied low), so a channel takes the same 391 nets in both tops. The address,
enable and write nets reach two SRAMs for each bank they serve, where the
800 MHz top has one. Placement's repair splits more of these nets in the
derivative, whose loads within a bank lie up to 43 um apart, and leaves 72 and
86 more nets at the channels.

The vertical tracks across a channel at its south end follow from its width
and the TRACKS lines of the power grid stage's DEF of both tops, which carry
the pitches of the technology LEF. The M3 tracks on the SRAM edges at
x = 147.177 and 191.709 um are not counted. The tracks of each channel are
given in the following table.

==============  ========  ===================  =======================  ======
Channel, layer  Pitch     Tracks in 10.000 um  Under the core's straps  Free
==============  ========  ===================  =======================  ======
West, M3        0.036 um  277                                           277
West, M5        0.048 um  209                  36, 8 straps             173
West, M7        0.064 um  156                                           156
West, all                 642                  36                       606
East, M3        0.036 um  277                                           277
East, M5        0.048 um  209                  36, 8 straps             173
East, M7        0.064 um  156                                           156
East, all                 642                  36                       606
==============  ========  ===================  =======================  ======

Each pair of the core grid's M5 straps blocks 9 M5 tracks, as derived in
section 7.3. Four pairs run north through each channel, with VSS at
x = 149.340 to 155.820 um in the west and 192.540 to 199.020 um in the east.
The pairs at x = 147.180 and 201.180 um, which lie inside the channels' edges,
end south of the SRAM block. The first strap in a channel lies 2.163 um from
the west channel's west edge and 0.831 um from the east channel's, but each
channel holds four whole pairs, so both lose 36 M5 tracks. Channels, tracks
and straps are the same in both tops.

The nets at a channel after placement are counted in each placement stage's
DEF as the distinct nets of its NETS section that reach a signal pin of the
channel's SRAMs, all 556 pins in the derivative and 534 in the 800 MHz top,
with ``core_clk`` among them. With one track a net (estimate), the 391
synthesized nets take 391 / 606 = 64.5% of a channel's free tracks in both
tops. The placed nets take 475 / 606 = 78.4% in the west channel and
498 / 606 = 82.2% in the east channel of the derivative, against
403 / 606 = 66.5% and 412 / 606 = 68.0% in the 800 MHz top. The signals of the
north slices that pass over the block on M5 and M7 (section 7.3) come on top
of these shares.

15.4 Clock tree
---------------

The SRAM clock pins are taken off ``core_clk`` before the tree is built and
hung on it afterwards, each on a ``BUFx12f_ASAP7_75t_R`` in the row nearest
its pin, so every one of the eight SRAMs is a sink with its own buffer. A
bank's two clock pins lie in one column on the pin edge, 41.676 um above each
SRAM's origin, at y = 128.796 um for ``u_low`` and 171.900 um for ``u_high``,
so they are 130.224 - 87.120 = 43.104 um apart. If one net served both, the
north pin would lag the south one by the wire between them, which the tree
cannot balance within one net. The wire runs on M5, the channel's vertical
layer, whose platform values of 19.3 ohm and 0.172 fF per um give 832 ohm
and 7.4 fF over 43.104 um. Each clock pin takes 25 fF in the SRAM's view, so
the Elmore delay to the far pin is 832 ohm x (7.4 / 2 + 25) fF = 24 ps, and
25 ps on M4 with 20.3 ohm and 0.189 fF per um (estimate).

No row lies in the SRAM block, its channels, the strips of 3.5 um beside it or
the pin strips, so the row nearest every clock pin is the top row below the
block's keep-out (y = 86.130 to 86.400 um). Each ``u_low`` buffer therefore
stands about 43 um below its pin and each ``u_high`` buffer about 86 um. Each
SRAM's buffer is fed from the level of the register tree that brings its clock
pin closest to the mean arrival of the top's ``core_clk`` registers, the
packer's among them, as in the 800 MHz top. Every level is tried on the
placement's estimated wires, with the buffer's own wire to its pin, so the
choice counts each SRAM's distance. The skew at port registers is limited to
62.5 ps, 5% of the period.

The buffers and the clock arrivals at the SRAM pins after the derivative's
clock-tree stage are given in the following table. ``clkbuf_macro_0`` to
``clkbuf_macro_7`` drive the SRAMs in the table's order. A buffer's place is
its origin in the clock-tree stage's DEF (orientation FS). The distance runs
along x and y from the centre of the buffer's output pin, 0.736 um east and
0.135 um north of its origin, to the centre of the SRAM's clock pin
(x = 0.012 um, y = 41.676 um in the SRAM's LEF). The tap level, the tap net,
the wire to the tap and the arrival come from the stage's report of the SRAM
clocks. The tap level is the number of buffers and inverters between the
clock port and the tap net, and the wire to the tap runs along x and y from
the buffer's first place to the nearest pin of the tap net. The arrival is
the latest rising arrival at SS on the placement's estimated wires, against a
target of 487.1 ps, the mean arrival at the ``core_clk`` registers.

=============  ==================  =======  ===============================  ===========  ========
SRAM           Buffer at           To pin   Tap level and net                Wire to tap  Arrival
=============  ==================  =======  ===============================  ===========  ========
Bank 0, high   (146.394, 86.130)   85.7 um  6, ``clknet_5_1__f_core_clk``    25.2 um      466.2 ps
Bank 0, low    (147.366, 86.130)   43.5 um  7, ``clknet_leaf_12_core_clk``   16.2 um      483.0 ps
Bank 1, high   (157.032, 86.130)   86.2 um  6, ``clknet_5_1__f_core_clk``    10.1 um      468.7 ps
Bank 1, low    (158.004, 86.130)   44.1 um  7, ``clknet_leaf_12_core_clk``   10.1 um      486.7 ps
Bank 2, high   (191.214, 86.130)   85.9 um  6, ``clknet_5_3__f_core_clk``    18.3 um      474.2 ps
Bank 2, low    (192.186, 86.130)   43.8 um  7, ``clknet_leaf_14_core_clk``   19.0 um      480.0 ps
Bank 3, high   (201.906, 86.130)   86.6 um  6, ``clknet_5_3__f_core_clk``    10.1 um      482.8 ps
Bank 3, low    (201.798, 85.050)   44.4 um  7, ``clknet_leaf_14_core_clk``   10.1 um      492.0 ps
=============  ==================  =======  ===============================  ===========  ========

Legalization moved ``clkbuf_macro_7`` four rows south of the top row, because
``clkbuf_macro_6`` took its place. Every ``u_high`` is fed one level earlier
than its ``u_low``, which more than makes up for its longer wire, so the north
half of each bank sees its clock first. The two halves differ by
483.0 - 466.2 = 16.8 ps in bank 0, 486.7 - 468.7 = 18.0 ps in bank 1,
480.0 - 474.2 = 5.8 ps in bank 2 and 492.0 - 482.8 = 9.2 ps in bank 3. The
eight arrivals span 466.2 to 492.0 ps, or 25.8 ps. The 800 MHz top's four
staging SRAMs arrive at 480.9 to 500.9 ps against a target of 491.5 ps (run
release-1.5). These figures come before routing.

On the router's extracted wires the estimate does not hold for the north
SRAMs. The latest rising arrivals at SS in the routed database (flow timer
on ``10_eco.spef`` of run ram64-b, whose layout run release-1.6 rebuilt bit
for bit) are given in the following table, beside
the mean arrival at the ``core_clk`` registers.

=============================  ==================  ==================
Clock pins                     800 MHz top         Derivative
=============================  ==================  ==================
Staging SRAMs, north row       432.7 to 438.6 ps   407.5 to 427.7 ps
Staging SRAMs, south row                           451.7 to 461.4 ps
Mean of the registers          475.1 ps            472.0 ps
=============================  ==================  ==================

The estimate had taken the 86 um wire to a north SRAM as about 30 ps slower
than it routed, so the tap one level earlier leaves each ``u_high`` 33 to
46 ps ahead of its ``u_low``, and the eight SRAMs span 54 ps where the
800 MHz top's four span 6 ps. Every SRAM path is timed with its own clock,
and none is among the worst: on the same extracted wires the worst setup
into an SRAM input has +106.2 ps (+177.0 ps at the 800 MHz top), the worst
hold +33.8 ps (+51.6 ps), and the worst setup from a read +408.7 ps
(+699.3 ps). The worst path of the derivative lies in the ingress.

The hold delay of section 8.4 is needed at 74 inputs of each ``u_low`` and 67
of each ``u_high``, whose write data bit 63 (bit 127 of the entry) is tied
high and bits 62 to 57 tied low in the synthesized netlist. That is
8 x 74 - 4 x 7 = 564 inputs at the top, against 4 x 138 - 4 x 7 = 524 in the
800 MHz top.

15.5 Power
----------

The ``fakeram_256x64`` view gives its clock pin 1.345 pJ for each edge (in
units of 1 pF and 1 V), as the ``fakeram_256x128`` view does, and sign-off
adds 2 mW to every macro. The staging power that the drop is taken with is
given in the following table.

==============  ========================  ========================================  ========
Top             Staging SRAMs             Each                                      Block
==============  ========================  ========================================  ========
800 MHz top     4 ``fakeram_256x128``     2 x 1.345 pJ x 0.8 GHz + 2 mW = 4.15 mW   16.6 mW
Derivative      8 ``fakeram_256x64``      2 x 1.345 pJ x 0.8 GHz + 2 mW = 4.15 mW   33.2 mW
==============  ========================  ========================================  ========

The block's power doubles with the same data, because the views charge the
clock-pin energy per macro and not per bit, and sign-off adds 2 mW per
macro. The added 16.6 mW lies in the spine's SRAM block, north of the
packer, where the top's own cells draw little. Both staging SRAM views give
a leakage of 128.9 uW (``cell_leakage_power`` in units of 1 uW), or 0.129 mW
an SRAM. Four more SRAMs add 0.52 mW, so the top's leakage, 0.52 mW in the
800 MHz top (run release-1.5), roughly doubles to about 1.04 mW. These
figures rest on the typical-only SRAM views and are estimates. The power at
TT on the workload and the leakage are reported beside the 800 MHz top's.

15.6 IR drop
------------

The static drop is limited to 2.0% of 0.70 V at the top, 14 mV on each rail,
and to 1.0% in a slice (section 9). The 800 MHz top's VSS read 1.77%
(12.4 mV) in run release-1.5, which leaves 1.6 mV. The added 16.6 mW draws
16.6 mW / 0.70 V = 23.7 mA on each rail. Section 9.1 budgets 4.5 mV for a
slice's 79.3 mA spreading in M9 and M8 from its nearest bumps, so 23.7 mA
drawn at the worst node's bumps would take up to 23.7 / 79.3 x 4.5 mV =
1.3 mV of the 1.6 mV (estimate). Because the margin is this thin, the drop
is analysed at the grid stage, before routing.

The grid-stage analysis takes each staging SRAM at its sign-off power of
4.15 mW. The 6.3 mW of a way SRAM, which section 9.1 took for the four
staging SRAMs of the 800 MHz top, would add 8 x (6.3 - 4.15) = 17.2 mW, or
24.5 mA on each rail, that sign-off does not count, and could read up to
about 1.4 mV high at the worst node. Besides the worst node, the analysis
reads the nodes of the SRAM block: the SRAMs' M4 bars and the M5 straps over
each SRAM (0.12 um every 1.08 um, the rails alternating), which stack
through M6 and M7 to the M8 straps. The bump lattice and its sites stay
release 1.3's (integration notes, section 4.2), and the grid over the SRAM
block is changed only where the analysis needs it.

15.7 Targets
------------

The targets of the derivative are given in the following table beside those
of the 800 MHz top. Clocks, uncertainty, ports, SRAM power, drop, layers,
die area and throughput stand in the derivative's locked sign-off limits.
The SRAM views have a typical corner only, so the figures that rest on them
are marked as estimates.

=======================================  ==========================  ========================================
Target                                   800 MHz top                 Derivative
=======================================  ==========================  ========================================
Configuration                            ``pagg_top``                ``pagg_top_ram64``, module ``pagg_top``,
                                                                     define ``PAGG_STAGING_RAM64``
Staging SRAMs                            4 ``fakeram_256x128``       8 ``fakeram_256x64``, two a bank
SRAM macros, whole design                36                          40
``core_clk``, ``func``                   1.25 ns                     1.25 ns
``ring_clk``, ``func``                   10 ns                       10 ns
Both clocks, ``shift``                   10 ns                       10 ns
Setup corner and OCV                     SS (0.63 V, 100 C), 5%      the same
                                         early and late on cells
                                         and nets, 10% on SRAM
                                         views
Hold corners                             SS and FF (0.77 V, 0 C)     the same
``ring_clk`` and ``core_clk``            asynchronous                asynchronous
SRAM timing at SS and FF                 typical-only views with     the same (estimate)
                                         10% OCV (estimate)
Setup and hold uncertainty               35 ps and 10 ps             35 ps and 10 ps
``row_*``, ``credit_*``, ``msg_*``       550, 625 and 500 ps         550, 625 and 500 ps
``ring_*``                               4.5 ns                      4.5 ns
Top ``scan_*`` in ``func``               40% of the period           40% of the period
Every top port in ``shift``              40% of 10 ns                40% of 10 ns
Scan                                     full at both levels, 21     the same
                                         chains at the top's ports
Clock gating                             at both levels, test        the same
                                         enable ``scan_en``
Outline                                  348.840 x 174.420 um        the same
Die area goal                            61,601 um2                  60,845 um2
Pins and pin order                       section 7.3                 the same
Slice placements and channel             section 7.2, 11.706 um      the same
Staging SRAM block                       87.972 x 84.000 um          87.972 x 85.104 um, two pin channels
                                                                     of 10 um
Spare islands                            3 x 4, 252 cells            the same, upper rows up to 1.08 um
                                                                     further south
Bump lattice                             release 1.3's               release 1.3's
Starting utilization                     54%, within a row           54%, within a row
Density of the spine's rows              66.4%, for information      67.3%, for information
Skew at port registers                   at most 62.5 ps             at most 62.5 ps
SRAM power added for the drop            2.0 mW each                 2.0 mW each
Staging SRAM power for the drop          4 x 4.15 = 16.6 mW          8 x 4.15 = 33.2 mW (estimate)
                                         (estimate)
SRAM inputs padded for hold at FF        524 (estimate)              564 (estimate)
Static drop per rail                     1.0% slice, 2.0% top        1.0% slice, 2.0% top
Threshold voltages                       RVT and LVT only, RVT at    the same
                                         least 30% at each level
Routing and supply layers                slice M6, top M7,           the same
                                         power on M8 and M9
Throughput, sustained                    3.5 rows a cycle            3.5 rows a cycle
                                         (2.8 G rows/s)              (2.8 G rows/s)
=======================================  ==========================  ========================================

15.8 Results
------------

The derivative's results from run release-1.6 are given in the following
table beside those of the 800 MHz top, and in more detail in its run record.

====================================  ==================  ==================
Result                                ``pagg_top``        ``pagg_top_ram64``
====================================  ==================  ==================
Sign-off                              SIGNOFF PASS        SIGNOFF PASS
Setup at SS, ``func``                 +130.8 ps           +88.8 ps
Hold at FF                            +12.7 ps            +12.4 ps
Flat setup and hold, ``func``         +152.5, +6.7 ps     +88.9, +6.7 ps
Skew at port registers                19.8 ps             21.2 ps
Starting utilization                  53.90%              53.92%
Static drop VDD, VSS, worst node      1.29%, 1.77%        1.29%, 1.77%
Static drop at the staging SRAMs      0.33%, 0.49%        0.69%, 1.08%
Power at TT, workload, with slices    247.1 mW            264.6 mW
Leakage at TT, slices apart           0.52 mW             1.04 mW
Throughput                            3.573 rows/cycle    3.573 rows/cycle
====================================  ==================  ==================

The drop at the worst node is the 800 MHz top's, at a slice's pins, so the
estimate of section 15.6, up to 1.3 mV more there, did not hold: the
staging current stays in the spine's grid, whose worst node reads 7.53 mV
on VSS against 3.46 mV in the 800 MHz top. The grid was not changed.

16. Release 1.7
===============

16.1 Close of a query
---------------------

Release 1.7 changes one rule of the packer. The end-of-query flag, and a
ring flush's acknowledge, go only on a message that the flush's own scan
queued. A register (``flush_queued_q``) is cleared when the flush starts
and set by the scan's first push. While it is clear, a full destination
queued before the flush leaves without the flag, and the header-only
message closes the query once the queue and the drain are empty (interface
specification, section 6.3). Up to release 1.6 such a destination took the
flag when it still waited for a credit as the scan ended. The change adds
one register to the top. It changes no port and no timing budget, and no
message of a query that ends without such a wait.

16.2 Crosstalk repair
---------------------

The router repairs nets that switching neighbours may disturb, nets into or
over hardened blocks among them, although no limit of sign-off asks for
it. In the derivative, whose SRAM block stands in two rows between the
slices, that repair buffered 12,572 nets at global route in release 1.6,
which is why that release left the repair of limits there out, and 1,470
nets at the ECO stage of release 1.7's first layout, which left 1.4 ps of
setup slack. The derivative's settings turn crosstalk repair off at every
stage, and its repair of limits at global route is the 800 MHz top's
again. The other four configurations keep it, and the slice's layout
equals release 1.6's.

16.3 Results
------------

The results of run release-1.7 are given in the following table beside
those of run release-1.6.

============================  ==============  ==============  ==============  ==============  ==============
Result                        Slice 800 MHz   Top 800 MHz     Slice 1 GHz     Top 1 GHz       Derivative
============================  ==============  ==============  ==============  ==============  ==============
Setup at SS, release 1.7      +120.5 ps       +78.5 ps        +60.3 ps        +11.6 ps        +97.0 ps
Setup at SS, release 1.6      +120.5 ps       +130.8 ps       +60.3 ps        +5.2 ps         +88.8 ps
Hold at FF, release 1.7       +6.7 ps         +13.3 ps        +11.5 ps        +11.5 ps        +12.6 ps
Flat setup and hold, 1.7                      +78.5, +6.7 ps                  +10.8, +3.1 ps  +96.4, +6.7 ps
Hold buffers, release 1.7     141             2,479           630             1,834           1,895
Hold buffers, release 1.6     141             1,837           630             1,905           1,698
RVT share, release 1.7        98.9%           90.6%           97.0%           87.2%           96.7%
============================  ==============  ==============  ==============  ==============  ==============

The slices are release 1.6's layouts. The tops' layouts moved with the
new netlist, by up to 52 ps of setup slack at the 800 MHz top, and the
cause of that spread was not isolated (run record "Release 1.7: end of
query behind a waiting message").
