.. ===========================================================================
.. 2026-12-25-end-of-query.rst : release 1.7, end of query behind a waiting message
.. ===========================================================================

Release 1.7: end of query behind a waiting message
==================================================

Release 1.7 corrects the packer's close of a query (interface
specification, section 6.3) and lays out all five configurations anew from
the corrected RTL. The derivative's layout no longer repairs crosstalk,
which brings back the repair of limits at global route that release 1.6
had left out.

1. The fault
------------

A destination that fills before the end of a query is queued at once. When
it still waited for a usable credit as the flush's scan ended, and the scan
queued no destination, the packer took that message for the flush's last
one: it carried the end-of-query flag, and no header-only message followed.
In the failing case (``COUNT_THRESHOLD`` 1, ``CREDIT_LIMIT`` 0, 16 rows to
destination 5, an end-of-query beat, then ``CREDIT_LIMIT`` 255), release
1.6's RTL sent one message where the rule asks for two. The top-level
end-of-query testbench (``tests/cases/pagg_top_eoq``) on release 1.6's
packer printed:

::

    message header 11005 at core edge 1037 (dest 5, count 16, eoq 1, last 0)
    ERROR: [eoq] header 00011005, expected dest 5 count 16 eoq 0
    ERROR: [eoq] MESSAGES 1, expected 2

The term ``flush_last_message`` was true for any header that left once the
scan was over and the queue was empty. A register, ``flush_queued_q``, now
records whether the scan queued a destination, and the term holds only
with it set or for the header-only message. A ring flush whose scan queued
nothing is then acknowledged by the empty-flush path once every earlier
message has started, and no longer by the earlier message itself.

2. Tests
--------

The tests were written from the interface specification. The packer's unit
testbench gained fifteen scenarios (``+test=flush_wait``, also in its
default run) that hold full destinations by a limit of 0, by no credit, by
``msg_ready`` 0 and with all 64 destinations full, with and without fresh
destinations, and a ring flush behind a held message. Each checks every
header in order and the acknowledge. The results on both packers are given
in the following table.

===========================  ======================  ======================
Bench                        Release 1.6's packer    Release 1.7's packer
===========================  ======================  ======================
packer, ``flush_wait``       8 of 15 fail            15 of 15 pass
top, end of query            fails (3 errors)        passes
top, ring flush              passes                  passes
top-level testbench          13 of 13 pass           13 of 13 pass
===========================  ======================  ======================

The scenarios that pass on both packers do not tell them apart. Those with
fresh destinations guard the rule but never reach the faulty term, and the
ring flush behind a held message is acknowledged after that message starts
in both, as the specification asks. The ``msg_ready`` 0 scenarios stop
taking entries once a message is stalled at the port, because a draining
destination owns the banks, so their holds cover fewer entries than
planned. The locked top-level testbench does not reach the case, so a
mutant that sets ``flush_queued_q`` for good would survive the sign-off
command's mutation runs. Only the unit benches would catch it.

3. Layouts and the derivative's repair
--------------------------------------

The first closing run (run record-1.7, ``make signoff SIGNOFF_FLAGS=--record``
from a clean checkout of commit 20f0a9b) passed 33 of 34 steps in 6,143 s.
Every level gave SIGNOFF PASS, but the derivative's setup fell from +88.8 to
+1.4 ps, and flat timing failed hold at FF by 1.0 ps on a port register:

::

    flat func  SS  setup      1.2 ps  hold     12.1 ps  pass
    flat func  FF  setup    418.3 ps  hold     -1.0 ps  FAIL: hold slack -1.0 ps

The derivative's worst setup path ran from the skid buffer's read pointer
into the hash registers through a row of buffers of the repair of limits
(``max_length15905``, ``max_length15906``, ``load_slew16000``,
``load_slew16002``). The layout was not kept, so which stage added them was
read from their names and counts only. The ECO stage's repair of limits had
found 242 slew misses with its margin, but buffered 1,470 nets:

::

    [INFO RSZ-0034] Found 242 slew violations.
    [INFO RSZ-9972] Found 2024 net(s) into or over blocks that need sharper edges.
    [INFO RSZ-0038] Inserted 1592 buffers in 1470 nets.

The nets into or over hardened blocks are the router's cures against
crosstalk from switching neighbours, which no limit of sign-off asks for.
The same cures had buffered 12,572 nets at the derivative's global route in
release 1.6, whose cause that release left open. With them turned off (run
ram64-c0, global-route repair still left out) the ECO stage added 46
buffers and estimated +45.0 ps. With them off and the repair at global route
restored as at the 800 MHz top (run ram64-c), global route buffered 2 nets
and the ECO stage 44, as given in the following table.

==============================  ================  ================  ================
Figure                          record-1.7        ram64-c0          ram64-c
==============================  ================  ================  ================
Global-route repair of limits   off               off               on (2 nets)
Crosstalk cures                 on                off               off
ECO repair buffers              1,592             46                44
ECO hold buffers                790               1,047             1,037
Setup, ECO estimate             -26.9 ps          +45.0 ps          +80.1 ps
Setup at SS, sign-off           +1.4 ps           not run           +97.0 ps
Hold at FF, sign-off            +3.1 ps           not run           +12.6 ps
Flat setup and hold             +1.2, -1.0 ps     not run           +96.4, +6.7 ps
==============================  ================  ================  ================

The derivative's settings take run ram64-c's choice (``design(crosstalk_repair)
0``, with ``route(repair_design)`` from the 800 MHz top). The other four
configurations keep the cures, and the slice's final DEF after the hook's
change equals run record-1.7's.

4. Results
----------

The release run (run release-1.7, ``make signoff SIGNOFF_JOBS=12
SIGNOFF_FLAGS=--release`` from a clean checkout of commit bb0c686 with an
empty build folder) gave SIGNOFF PASS with the release bars for all five
configurations. Its figures against run release-1.6 are given in the
following table.

==============================  ==================  ==================  ==================  ==================  ==================
Figure, release 1.6 and 1.7     Slice 800 MHz       Top 800 MHz         Slice 1 GHz         Top 1 GHz           Derivative
==============================  ==================  ==================  ==================  ==================  ==================
Setup at SS                     +120.5, +120.5 ps   +130.8, +78.5 ps    +60.3, +60.3 ps     +5.2, +11.6 ps      +88.8, +97.0 ps
Hold at FF                      +6.7, +6.7 ps       +12.7, +13.3 ps     +11.5, +11.5 ps     +11.6, +11.5 ps     +12.4, +12.6 ps
Flat setup at SS                                    +152.5, +78.5 ps                        +21.9, +10.8 ps     +88.9, +96.4 ps
Flat hold at FF                                     +6.7, +6.7 ps                           +2.0, +3.1 ps       +6.7, +6.7 ps
Synthesized cells               17,149, 17,149      32,626, 32,466      the same            the same            32,479, 32,561
Hold buffers                    141, 141            1,837, 2,479        630, 630            1,905, 1,834        1,698, 1,895
RVT share                       98.9%, 98.9%        97.4%, 90.6%        97.0%, 97.0%        90.4%, 87.2%        95.1%, 96.7%
Power at TT, with slices        55.4, 55.4 mW       247.1, 247.2 mW     69.6, 69.6 mW       309.8, 310.1 mW     264.6, 263.9 mW
Drop VDD, VSS                   0.27, 0.69%         1.29, 1.77%         0.32, 0.71%         1.49, 1.87%         1.29, 1.77%
==============================  ==================  ==================  ==================  ==================  ==================

The slices' figures are release 1.6's, and the 800 MHz slice's final DEF
equals the one that release 1.6's commit builds. The drop figures of both
releases are the same at every level. Hand-off (run handoff-1.7, ``make
handoff`` in the release checkout) passed 16 of 16 checks for each slice and
17 of 17 for each of the three tops, in 234 s.

5. What failed or was not checked
---------------------------------

- The 800 MHz top's new layout reads less setup slack than release 1.6's
  (+78.5 against +130.8 ps) and takes 2,479 hold buffers against 1,837,
  with an RVT share of 90.6% against 97.4%. The worst path runs from the
  dispatch window's ``newer_pending_q`` through five repair buffers in a
  row. The netlist differs by one register, and the cause of the spread in
  the layout was not isolated, nor was turning the crosstalk cures off tried
  at that top.
- The derivative's staging SRAM clocks were not measured again on the new
  layout. The 54 ps spread of section 15.4 of the design specification is
  release 1.6's.
- The mutation runs of the sign-off command do not reach the corrected
  term (section 2).
