.. ===========================================================================
.. interface.rst : ports, formats, protocols and registers of rukwa-pagg
.. ===========================================================================

=======================================
rukwa-pagg interface specification
=======================================

1. Overview
===========

The pre-aggregating exchange sender takes rows of (group key, signed value,
destination) from the query engine at up to four rows a cycle, sums the values
and counts the rows of each key in four partial-aggregate caches, and sends
the partial results to the transport engine as messages grouped by
destination. This document states everything that is seen at the ports and
registers of both levels, ``pagg_top`` and ``pagg_slice``. It is the reference
for the testbench, the reference model and the RTL.

Bit fields are given as ``[msb:lsb]``. All data ports are sampled on the rising
edge of their clock. A transfer on a valid/ready port takes place in a cycle
in which both valid and ready are 1.

2. Top-level ports
==================

The top-level ports are listed in the following table. Widths are in bits.

================  =====  =====  ===========  ==========================================
Port              Dir    Width  Clock        Function
================  =====  =====  ===========  ==========================================
``core_clk``      in     1                   data-path clock, 800 MHz
``ring_clk``      in     1                   control ring clock, 100 MHz, asynchronous
``core_rst_n``    in     1      async        core reset, active low
``ring_rst_n``    in     1      async        ring reset, active low
``row_valid``     in     1      core_clk     row beat valid
``row_ready``     out    1      core_clk     row beat accepted
``row_data``      in     512    core_clk     four row slots (section 3)
``msg_valid``     out    1      core_clk     message beat valid
``msg_ready``     in     1      core_clk     message beat accepted
``msg_data``      out    512    core_clk     header or entry beat (section 6)
``msg_first``     out    1      core_clk     beat is a message header
``msg_last``      out    1      core_clk     beat is the last of its message
``credit_valid``  in     1      core_clk     credit return valid
``credit_count``  in     4      core_clk     message credits returned (0 to 15)
``ring_in_*``     in     43     ring_clk     ring frame in (section 7)
``ring_out_*``    out    43     ring_clk     ring frame out (section 7)
``scan_en``       in     1      both         scan shift enable
``scan_in``       in     21     both         scan chain inputs (section 9)
``scan_out``      out    21     both         scan chain outputs (section 9)
================  =====  =====  ===========  ==========================================

``row_ready`` is driven from a register. It is 0 during a core reset, during a
ring reset, and after either reset until the configuration reload of
section 8.3 is done. ``msg_valid`` is 0 during a core reset.

3. Row ingress
==============

3.1 Slot format
---------------

A row beat holds four 128-bit slots. Slot ``s`` lies at
``row_data[128*s+127 : 128*s]``. Slot 0 is the oldest, so the rows of one beat
are taken in the order slot 0, 1, 2, 3. The slot layout is given below.

=========  ==============  ====================================================
Bits       Field           Meaning
=========  ==============  ====================================================
63:0       ``key``         group key
95:64      ``value``       value, 32-bit two's complement
101:96     ``dest``        destination, 0 to 63
102        ``eoq``         end of query
103        ``valid``       slot holds a row
127:104    reserved        ignored, should be zero
=========  ==============  ====================================================

A slot with ``valid`` 1 is a row. A slot with ``valid`` 0 and ``eoq`` 0 is
empty and is dropped. A slot with ``valid`` 0 and ``eoq`` 1 ends the query
without a row. A beat may hold any mix of rows and empty slots. A beat whose
slots are all empty is accepted and dropped.

3.2 Queries
-----------

A query is the sequence of rows between two end-of-query flags. A row with
``eoq`` 1 is the last row of its query. The slots after it in the same beat
belong to the next query. Every query, also an empty one, is closed by
exactly one message carrying the end-of-query flag (section 6.3).

3.3 Slice and set selection
---------------------------

Each key is hashed with the CRC-32 of IEEE 802.3, as given in "Ethernet data
transfer between FPGA development boards", section 1.3.7 (CRC checksum): the
generator polynomial 0x04C11DB7, bits taken least significant first
(reflected form 0xEDB88320), initial value 0xFFFFFFFF and final complement.
The eight key bytes are fed least significant byte first, so the hash equals
``zlib.crc32(key.to_bytes(8, "little"))``. Hash bits 1:0 select the slice and
bits 8:2 select the set in that slice.

The check value of the nine ASCII bytes "123456789" is 0xCBF43926. Two keys
that serve as test vectors are given in the following table.

====================  ==========  =====  ===
Key                   CRC-32      Slice  Set
====================  ==========  =====  ===
0x0000000000000000    0x6522DF69  1      90
0x0123456789ABCDEF    0x443BE247  3      17
====================  ==========  =====  ===

3.4 Back-pressure
-----------------

A beat that is accepted is never lost. When a slice's input queue has no
credit, its rows wait in the ingress skid buffer and ``row_ready`` falls once
the skid buffer is full. ``row_ready`` does not depend combinationally on
``row_valid``. ``row_valid`` may fall, and ``row_data`` may change, before a
beat is accepted.

4. Aggregation
==============

4.1 Cache and entries
---------------------

Each slice holds a 4-way cache of 128 sets. An entry holds the fields below.

=========  =====  ========================================================
Field      Bits   Meaning
=========  =====  ========================================================
valid      1      entry in use
dest       6      destination of the row that allocated the entry
key        64     group key
sum        40     sum of the values, two's complement
count      17     number of rows
=========  =====  ========================================================

The cache matches on the key alone. A row whose key hits adds its value to the
sum and 1 to the count. The entry keeps the destination of the row that
allocated it, so a row of a known key with another destination is summed
into the entry that is there. A row that misses allocates an entry with its
own key, destination, its value as the sum and a count of 1. The way taken is
the lowest-numbered invalid way of the set. In a full set it is the way named
by a two-bit pointer shared by the whole slice, which then advances by one.
The entry that was in that way is evicted unchanged (a victim). The pointer is
0 after a core reset and is not changed by the walks of section 5.5. It
advances on every victim, also when the new entry is sealed at once.

4.2 Seal
--------

After each update or allocation, the entry is sealed when
``|sum| >= SUM_THRESHOLD`` or ``count >= COUNT_THRESHOLD`` (section 7.3). A
sealed entry is evicted and its way is left invalid. The next row of the same
key allocates afresh, so no row is counted twice. A row can cause two
evictions, first its victim and then its own sealed entry.

The thresholds are limited to keep one row of headroom. The sum threshold is
taken as at most 2^39 - 2^31 and the count threshold is at most 2^17 - 1.
With these limits no sum or count wraps.

4.3 Result
----------

For every query, every destination and every key, the sums and counts of all
entries of that key sent with that destination in that query's messages add
up to the sum of the values and the number of rows of that key, taken with
the destination rule of section 4.1. An entry is never split, and it leaves
in one message. A key can appear in several entries of one query, because of
a seal, an eviction or a ring flush.

4.4 Where requests meet
-----------------------

The outcome of requests that meet on one resource is given in the following
table.

==============================  ==============================================
Case                            Outcome
==============================  ==============================================
same key, consecutive rows      applied in arrival order, and the result
                                equals one-at-a-time application at any
                                spacing
same key, same beat             slots enter the same slice in slot order
same set, different keys        applied in arrival order, and victims follow
                                the rule of section 4.1 in that order
same destination, two slices    entries are staged in the order the packer
                                takes them, and which slice goes first is free
same staging bank               one access per bank and cycle, and a draining
                                destination owns all four banks while writes
                                wait
full destination, more entries  the stream's next entry for it waits until
                                the destination has been read out
query boundary                  no entry of one query shares a message with
                                an entry of another query
threshold or limit write        applies to rows that reach the update stage
                                after the core copy is loaded, and which rows
                                in flight see the old value is free
ring flush and end of query     each is handled in arrival order, and a ring
                                flush never ends a query
==============================  ==============================================

5. Slice partition ports
========================

5.1 Port list
-------------

The slice's ports are listed in the following table. Lanes are numbered by age
(section 5.2). The clock of every port is ``core_clk``, except ``core_rst_n``.

========================  =====  =====  =============================================
Port                      Dir    Width  Function
========================  =====  =====  =============================================
``core_clk``              in     1      clock
``core_rst_n``            in     1      reset, active low, asynchronous at the pin
``lane_valid``            in     4      lane holds a row or marker
``lane_marker``           in     4      lane holds an end marker, not a row
``lane_flush``            in     4      marker type: 1 ring flush, 0 end of query
``lane_key``              in     256    key of lane ``l`` at ``[64*l+63:64*l]``
``lane_value``            in     128    value of lane ``l`` at ``[32*l+31:32*l]``
``lane_dest``             in     24     destination of lane ``l`` at ``[6*l+5:6*l]``
``lane_set``              in     28     set of lane ``l`` at ``[7*l+6:7*l]``
``lane_credit``           out    1      one input-queue entry was freed
``evict_valid``           out    1      eviction beat valid
``evict_done``            out    1      beat is a flush-done marker
``evict_flush``           out    1      flush-done type: 1 ring flush, 0 end of query
``evict_key``             out    64     entry key
``evict_sum``             out    40     entry sum
``evict_count``           out    17     entry count
``evict_dest``            out    6      entry destination
``evict_credit``          in     1      one eviction buffer entry was freed
``cfg_sum_threshold``     in     40     sum threshold, quasi-static
``cfg_count_threshold``   in     17     count threshold, quasi-static
``stat_hit``              out    1      a row hit
``stat_miss``             out    1      a row missed
``stat_evict``            out    1      an entry left on ``evict_``
``scan_en``               in     1      scan shift enable
``scan_in``               in     4      scan chain inputs
``scan_out``              out    4      scan chain outputs
========================  =====  =====  =============================================

Every output is driven from a register. Every input, except the resets, goes
to a register through at most the input queue's write select.

5.2 Lane protocol
-----------------

In each cycle the top presents zero to four lanes to each slice. The lanes in
use are packed from lane 0: ``lane_valid`` is one of 0000, 0001, 0011, 0111
and 1111, and lane 0 holds the oldest item. The slice writes its input queue
in lane order, so a marker on lane ``l`` stays behind every row on lanes below
``l`` and ahead of every row above it. ``lane_marker``, ``lane_flush`` and the
data fields of a lane are don't-care when its ``lane_valid`` bit is 0, and
the data fields are don't-care on a marker.

The lanes are under credit. The top holds ``IQ_DEPTH`` credits for each slice
after reset and spends one for each valid lane. The slice returns one credit,
as a one-cycle pulse on ``lane_credit``, for each queue entry (row or marker)
that leaves its queue. The top never presents more valid lanes than it holds
credits. The loop takes four cycles, as given in the following table.

=====  =========================================================================
Cycle  Event
=====  =========================================================================
t      the top spends credits and loads its lane registers
t+1    lanes at the slice pins, and the slice writes its queue entries
t+2    earliest cycle in which an entry written at t+1 is issued (popped)
t+3    ``lane_credit`` is 1
t+4    the credit can be spent again
=====  =========================================================================

``IQ_DEPTH`` is a constant of the design (12), shared by both levels.

5.3 Eviction protocol
---------------------

The slice sends at most one beat a cycle on ``evict_``. A beat is either an
entry (``evict_done`` 0) or a flush-done marker (``evict_done`` 1, with its type
on ``evict_flush`` and the entry fields zero). The slice holds
``EVICT_CREDITS`` credits (4) after reset, spends one for each beat and gets
one back for each ``evict_credit`` pulse. The top returns one credit for each
beat that leaves its per-slice eviction buffer, which is ``EVICT_CREDITS``
deep.

Entries leave in the order the slice produces them. The flush-done marker
follows the last entry of its walk (section 5.5).

5.4 Statistics and configuration
--------------------------------

``stat_hit`` and ``stat_miss`` are one-cycle pulses, one per row when the row
updates the cache. The first row of a key after its entry was sealed misses,
because the sealed entry has left (section 4.2), and counts on ``stat_miss``.
``stat_evict`` is a one-cycle pulse for each entry beat on ``evict_`` (not for
flush-done markers). ``cfg_sum_threshold`` and ``cfg_count_threshold`` are
driven from registers in the top. They change only when the ring loads a new
configuration, and the slice may take a new value at any cycle boundary. The
top clips the sum threshold to 2^39 - 2^31 before it leaves the crossing, and
a slice requires ``cfg_sum_threshold`` at most that value.

5.5 Walks
---------

After a core reset the slice writes every set invalid (the clear walk,
about 130 cycles) without evicting. It accepts lanes during the walk but
issues no row until the walk is done.

A marker at the head of the queue stops issue. Once every earlier row has
written its entry back, the marker leaves the queue and the slice reads every
set, evicts every valid entry and writes the set back invalid (the flush
walk). The walk takes the sets in ascending order and the ways of each set in
ascending order. It then sends a flush-done marker of the same type as the
queue marker, behind the last entry of the walk. Rows behind the marker are
issued after the flush-done marker is sent.

The flush walk reads one set a cycle and passes up to two entries a cycle to
the eviction queue. While the queue has room, a set with three or four valid
entries therefore takes two cycles and any other set one. The top returns a
credit on ``evict_credit`` two cycles after the beat at the earliest, and the
slice can spend it again two cycles after that, so ``evict_`` carries at most
four beats in five cycles.

6. Message egress
=================

6.1 Beat formats
----------------

A message is one header beat followed by zero to four entry beats. The header
beat has ``msg_first`` 1 and the layout below. Bits not listed are zero.

=========  ======================================================
Bits       Field
=========  ======================================================
5:0        destination
12:8       entry count, 0 to 16
16         end of query
=========  ======================================================

An entry beat holds four 128-bit entry slots. Slot ``j`` of entry beat ``k``
(``k`` from 0) lies at ``msg_data[128*j+127 : 128*j]`` and holds entry
``4k+j`` of the message. The slot layout is given below. A slot beyond the
entry count is all zero.

=========  ======================================================
Bits       Field
=========  ======================================================
63:0       key
103:64     sum, 40-bit two's complement
120:104    count
126:121    zero
127        slot holds an entry
=========  ======================================================

A message with ``n`` entries has ``ceil(n/4)`` entry beats. ``msg_last`` is 1 on
its last beat, which is the header when ``n`` is 0. A beat on ``msg_`` is held
stable while ``msg_valid`` is 1 and ``msg_ready`` is 0.

6.2 Staging
-----------

The packer stages up to 16 entries for each of the 64 destinations. A
destination that reaches 16 entries is queued to leave at once. Messages
leave in the order their destinations are queued.

6.3 End of query and ring flush
-------------------------------

When every slice has sent its flush-done for an end of query, every
non-empty destination that is not already queued is queued, in ascending
destination order. The end-of-query flag goes on the message of the last
destination queued at that point. A destination queued earlier because it was
full never carries the flag. When no destination is newly queued, a
header-only message (destination 0, count 0, end of query 1) closes the
query, also while full messages of that query are still waiting to leave.
Either way the message with the flag is the last of its query.

After a slice's flush-done the packer takes no further entry from that slice
until the destinations queued for that flush have been read out of staging.
A slice may meanwhile go on with the next query, and its entries wait in its
eviction queue.

A ring flush (section 7.3) is handled the same way, except that no message
carries the end-of-query flag and no header-only message is sent. The ring's
flush request is acknowledged once the last message of the flush has been
started. A ring flush that stages nothing is acknowledged once the packer
has taken the last flush-done and every message queued before it has
started.

The time that a flush takes is bounded for the following state. One slice
holds ``E`` entries in ``F`` full sets, which are spread evenly over its 128
sets, and the other slices are empty. No row or marker is queued, no
destination holds 16 entries, ``msg_ready`` is 1, ``CREDIT_LIMIT`` is not 0,
and the credits held cover every message of the flush. With ``B`` message
beats (headers and entry beats) ahead of the last header of the flush, the
time ``T`` in ``core_clk`` cycles is

::

    T = 17 + max(128 + F, ceil(5 (E + 1) / 4)) + ceil(4 B / 3)

The header that carries the end-of-query flag is first presented on ``msg_``
within ``ceil(1.1 T)`` cycles of the cycle in which the beat with the
``eoq`` slot is accepted. For a ring flush, a read of ``CONTROL`` whose frame
leaves ``ring_out_`` at least ``ceil(1.1 (T + 4))`` ``core_clk`` cycles plus
5 ``ring_clk`` cycles after the frame of the ``FLUSH`` write returns
``FLUSH`` 0. The states used by the testbench are given in the following
table, with the entries dealt to the destinations in turn.

=========  =======  ============  =====  =====  ============  ===========================
F          E        Destinations  B      T      End of query  Ring flush
=========  =======  ============  =====  =====  ============  ===========================
32         128      10            44     238    262           267 plus 5 ``ring_clk``
64         256      20            92     462    509           513 plus 5 ``ring_clk``
128        512      40            188    910    1,001         1,006 plus 5 ``ring_clk``
=========  =======  ============  =====  =====  ============  ===========================

6.4 Message credits
-------------------

A message starts only with a credit. The egress holds a count of granted
credits, which is 0 after a core reset and rises by ``credit_count`` in each
cycle with ``credit_valid`` 1. The transport engine grants the initial credits
in this way too. Starting a message (its header beat first presented on
``msg_``) spends one credit. The count never exceeds 255 and the transport
engine must not grant more than that.

The count is updated once a cycle. Credits taken at a rising edge of
``core_clk`` and a header issued in the cycle that begins at that edge are
one update, and the count shows both from the next rising edge. The egress
issues a header 3 cycles before it is first presented on ``msg_`` when the
output buffer is empty, and earlier when beats wait there. The new count is
``min(held + returned - spent, 255)``, so a return that would take the count
above 255 leaves it at 255 and the credits above 255 are lost. The egress then sets ``STATUS.CREDIT_OVERFLOW`` (section
7.3) in the cycle in which ``held + returned - spent`` exceeds 255. The flag
stays set until a core reset, and the held count behaves exactly as it does
without it.

The ring's credit limit caps the credits that may be spent, never the credits
held. A message may start when ``min(held, CREDIT_LIMIT) > 0``. Lowering the
limit never discards a credit, and raising it again makes the held credits
usable. A limit of 0 pauses egress.

With no usable credit the packer fills, then stops taking entries from the
eviction streams, the slices stop issuing, and the ingress stops taking
rows.

7. Control ring
===============

7.1 Frames
----------

The ring carries one frame per ``ring_clk`` cycle. The frame's fields are the
ports below, with the same names on ``ring_in_`` and ``ring_out_``.

==============  =====  ========================================================
Field           Width  Meaning
==============  =====  ========================================================
``valid``       1      frame present
``write``       1      1 write, 0 read
``done``        1      the frame was served by a register
``addr``        8      bits 7:6 hop count, bits 5:0 register index
``data``        32     write data, or read data once served
==============  =====  ========================================================

A frame whose hop count is not zero passes with the hop count decremented by
one and is not served, so a chain of up to four blocks can be addressed. A
frame with hop count zero is served by the register at its index: a write
updates the register, a read replaces ``data`` with the register's value, and
``done`` is set. A frame with hop count zero and no writable (for a write) or
readable (for a read) register at its index passes unchanged. A frame that
arrives with ``done`` 1 passes unchanged, whatever its hop count.

Every frame leaves exactly two ``ring_clk`` cycles after it enters. A frame
taken at a rising edge of ``ring_clk`` is on ``ring_out_`` from the next
rising edge, which is when it leaves ``ring_out_`` in the bounds of sections
6.3 and 7.3, and the next block takes it one edge later. In cycles
with ``ring_in_valid`` 0 the other input fields are don't-care, and
``ring_out_valid`` is 0 two cycles later.

7.2 Register map
----------------

The registers are listed in the following table. They are 32 bits wide, and
bits not listed read zero and ignore writes.

=======  ====================  ======  ============  ===============================
Index    Register              Access  Reset         Bits
=======  ====================  ======  ============  ===============================
0x00     ``CONTROL``           RW      0x00000000    [0] FLUSH, [1] SNAPSHOT
0x01     ``SUM_THRESHOLD_LO``  RW      0x80000000    [31:0] sum threshold bits 31:0
0x02     ``SUM_THRESHOLD_HI``  RW      0x0000007F    [7:0] sum threshold bits 39:32
0x03     ``COUNT_THRESHOLD``   RW      0x0001FFFF    [16:0] count threshold
0x04     ``CREDIT_LIMIT``      RW      0x000000FF    [7:0] message credit limit
0x08     ``ROWS``              RO      0             rows accepted
0x09     ``HITS``              RO      0             rows that hit
0x0A     ``MISSES``            RO      0             rows that missed
0x0B     ``EVICTIONS``         RO      0             entries evicted by the slices
0x0C     ``MESSAGES``          RO      0             messages started
0x0D     ``STALL_CYCLES``      RO      0             egress stall cycles
0x0E     ``STATUS``            RO      0             [0] CREDIT_OVERFLOW
=======  ====================  ======  ============  ===============================

7.3 Register behaviour
----------------------

``CONTROL.FLUSH``: writing 1 requests a ring flush. The bit reads 1 until the
flush is acknowledged (section 6.3), then 0. Writing 0 has no effect, and
writing 1 while a flush is pending has no effect either. A flush inserts a
marker of type ring flush into all four slices' input queues. The beats
accepted up to and including the ``core_clk`` cycle in which the core sees the
request go ahead of the flush. The core sees the request within 4
``core_clk`` cycles of the write's frame leaving ``ring_out_``. While a flush
that a ring reset withdrew is still running, it sees a new request only once
that flush has finished.

``CONTROL.SNAPSHOT``: writing 1 requests a snapshot of the six counters and
of ``STATUS``. The bit reads 1 until the snapshot registers 0x08 to 0x0E hold
the values of one ``core_clk`` cycle, then 0. The cycle taken comes after the
write's frame enters the ring. Writing 0 has no effect. Writing 1 while a
snapshot is pending has no effect either, unless the write is served in the
``ring_clk`` cycle in which the snapshot completes (the last cycle in which
``CONTROL`` reads ``SNAPSHOT`` 1), which requests a new one.

``SUM_THRESHOLD``: the 40-bit value of 0x02 and 0x01. The slices use
``min(SUM_THRESHOLD, 2^39 - 2^31)``. Reads return the value as written.

``COUNT_THRESHOLD``: 17 bits. The reset value is the largest allowed.

``CREDIT_LIMIT``: see section 6.4.

The counters count in ``core_clk``, wrap at 2^32 and are cleared by a core
reset. ``ROWS`` counts accepted slots with ``valid`` 1. ``STALL_CYCLES``
counts the cycles in which ``msg_valid`` is 1 and ``msg_ready`` is 0, and the
cycles in which a message is ready to start but no credit is usable. A cycle
of both kinds counts once.

``STATUS``: bit 0 (``CREDIT_OVERFLOW``) is the core's credit overflow flag
(section 6.4), and the other bits read 0. Like the counters, the snapshot
holds the flag as it stands at the start of the ``core_clk`` cycle that is
taken, so it shows every overflow of the cycles before that one, and an
overflow in the cycle taken shows at the next snapshot. The core clears the
flag at a core reset, and a core reset alone leaves the snapshot register
as it is, so it reads its last value until the next snapshot. The snapshot
register reads 0 after a ring reset until the next snapshot completes.
Writes to ``STATUS`` pass unchanged, as for the other read-only registers.

A threshold or limit write reaches the core copy within 8 ``ring_clk`` cycles
plus 4 ``core_clk`` cycles of the frame leaving ``ring_out_``. The 8
``ring_clk`` cycles allow for a transfer already under way. The core copies
are loaded only by the reload after a reset and by the transfers that writes
start. When a write's frame leaves ``ring_out_`` at least 8 ``ring_clk``
cycles after the frame of the previous threshold or limit write, and at least
16 ``ring_clk`` cycles after ``row_ready`` rose after a reset, the write finds
no transfer under way and reaches the core copy within 4 ``core_clk`` cycles
of its frame leaving ``ring_out_``. A message that waits only for a usable
credit is first presented on ``msg_`` 3 ``core_clk`` cycles after the core
copy of ``CREDIT_LIMIT`` makes one usable.

8. Resets
=========

8.1 Reset of the core alone
---------------------------

``core_rst_n`` low resets every ``core_clk`` register of both levels: input
queues, pipelines, eviction queues, packer state, message credits (to 0), the
credit overflow flag and counters. Registers that only hold data behind a valid flag or a count
have no reset (the dispatch window's beat slots, the lane rows, the queue
entries and the output beat), because no port shows them until a write after
the reset has filled them. The way SRAMs and staging SRAMs keep their contents, and the clear
walk of section 5.5 makes the caches empty before any row is issued. The ring
registers keep their values. Staged entries and rows in flight are lost. A
core reset ends a message under way on ``msg_`` without its remaining beats
or ``msg_last``, and the transport engine drops a message that a core reset
has cut. A ring flush acknowledged before the reset may have lost its last
messages.

While ``core_rst_n`` is low, ``row_ready`` and ``msg_valid`` are 0 and
``credit_valid`` is ignored, so credits returned during a core reset are lost
(the integration notes give the recovery). ``msg_first``, ``msg_last``,
``evict_done`` and ``evict_flush`` reset to 0 as well. The reset is taken
through a two-stage synchronizer in each level and applied synchronously, so
the ports reach their reset values by the third rising edge of ``core_clk``
after the pin falls. After the pin rises, ``credit_valid`` is taken again from
the third rising edge of ``core_clk``, and the core reloads its configuration
(section 8.3) before ``row_ready`` rises.

A ring flush or snapshot that is pending at a core reset completes once at
the ring. When the core has answered it before the reset (taken the snapshot
or finished the flush, and raised its acknowledge), the acknowledge stays up
through the reset, and after it, until the core sees the ring drop its
request. The core does not serve that request again, and a snapshot
completes with the counters and ``STATUS`` taken before the reset. A request
that the core had not answered is served after the reset, once the reload of
section 8.3 is done, so a flush that was under way at the reset is run again
from its start. Release 1.3 and earlier served an answered request again
after the reset, and a snapshot could then combine values taken before and
after it.

The core reset returns the core copies of the configuration to their reset
values, whether or not a transfer was under way. A transfer that the core had
taken before the reset is not taken again. A transfer that it had not taken
is taken in the first cycles after the reset and completes the reload of
section 8.3.

8.2 Reset of the ring alone
---------------------------

``ring_rst_n`` low resets every ``ring_clk`` register: the ring registers to
the values of section 7.2 and the ring's side of every crossing.
``ring_out_valid`` is 0, and frames that enter are dropped. Frames that enter
at the first two rising edges of ``ring_clk`` after ``ring_rst_n`` rises are
dropped too. ``row_ready`` is 0 from the third rising edge of ``core_clk``
after ``ring_rst_n`` falls. A pending flush or snapshot request is withdrawn.
An acknowledge that the ring has raised for a reload request of the core stays
up through a ring reset until the core drops its request. The ring reset
discards the transfer that the request started, and the core requests a new
reload after the ring reset ends. The core side sees the ring reset as a
synchronized level. While it is seen, the core ignores requests from the ring
and holds ``row_ready`` at 0, but goes on draining its queues and sending
messages with its current configuration copies. After the ring reset ends the
core reloads its configuration (section 8.3), so the core copies then hold the
reset values of section 7.2.

8.3 Configuration reload
------------------------

After either reset, the core requests a reload. The ring answers by sending
all of ``SUM_THRESHOLD``, ``COUNT_THRESHOLD`` and ``CREDIT_LIMIT`` as one
qualified transfer, and ``row_ready`` may rise once the core has taken it.
Each later write to one of these registers is sent the same way. Every
crossing between the clocks uses a four-phase request and acknowledge. A
reset of the requesting side returns its request to 0. A reset of the
answering side returns that side to idle, except that an acknowledge that is
up stays up until the request falls. Neither reset is seen by the other side
as a new request. After a core reset, the core's first reload request can be
completed by the ring's answer to a request that the reset withdrew. That
answer starts a transfer after the reset, so the reload is still delivered.

8.4 Minimum reset length
------------------------

Both clocks must run during every reset. The minimum lengths are given below.

==============  ===============================================================
Reset           Minimum low time
==============  ===============================================================
``core_rst_n``  8 ``core_clk`` cycles
``ring_rst_n``  4 ``ring_clk`` cycles and 8 ``core_clk`` cycles
==============  ===============================================================

The resets may be asserted and released in any order and at any time, also
in the middle of a transfer between the clocks. No port accepts a transfer
while the logic behind it is in reset.

The lengths need not cover a handshake's round trip. An acknowledge that is
up at a reset of the answering side is not cleared by it, whatever the
reset's length, and falls within 4 cycles of that side's clock after the
request falls. A pending snapshot whose acknowledge is up therefore
completes with the values taken before a core reset of any length (section
8.1). At power-up, with both resets asserted together at their minimum
lengths, every acknowledge has fallen before ``ring_rst_n`` rises (design
review, finding 9.4).

9. Scan
=======

The top has 21 scan chains. Chains hold registers of one clock domain each,
and no chain ends on the first stage of a synchronizer. The chains are given
in the following table.

=========  ================================  ============
Chains     Registers                         Clock
=========  ================================  ============
0 to 15    slice ``s`` chain ``c`` = 4s + c  ``core_clk``
16 to 19   top core registers                ``core_clk``
20         top ring registers                ``ring_clk``
=========  ================================  ============

``scan_en`` 1 shifts every chain by one bit per rising edge of its clock.
The chains are stitched in layout, so ``scan_out`` is 0 in the RTL. The
library's scan flop has only an inverted output, and each scan cell passes
the complement of the bit shifted in. A pattern shifted through a chain
therefore comes out inverted when the chain holds an odd number of such
cells.
