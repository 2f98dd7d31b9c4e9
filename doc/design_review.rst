.. ===========================================================================
.. design_review.rst : design review findings of rukwa-pagg
.. ===========================================================================

============================
rukwa-pagg design review
============================

The plan of the design specification was reviewed before design work
against the block's requirements, by working concrete cases through it and
recomputing its budgets. It was fixed, reviewed again, and its credit loop was
checked in a first throughput model. The findings of the reference model, the
pipeline model and the reset simulation of the first netlists follow in the
same form. Each finding below gives the failing case, its severity, the fix or
the reason for none, and the testbench run, model or check that covers it. The
runs and models are those of the design specification, section 11.

1. First review
===============

The findings of the first review are given in the following table.

.. list-table::
   :header-rows: 1
   :widths: 4 40 9 30 17

   * - No.
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - 1.1
     - Row A (key K, +10) issues, two rows of other sets follow, then row D
       (key K, +1). D's read address is taken one edge before A writes, and
       the plan compares D only with P2 and P3, so D writes over A and the
       +10 is lost. Two missing keys of one set three or four rows apart both take
       the lowest invalid way, and the first is lost without an eviction.
     - serious
     - Every write that a read cannot see (one to four rows ahead) is
       forwarded by set and way from P3, P4 and the write history, newest
       first (design specification, section 4.4). The history has two
       entries since finding 2.1.
     - ``same_key``, ``set_conflict``, pipeline model
   * - 1.2
     - Count threshold 64, entry at 63. Row A seals and is evicted, and row B
       of the same key follows in the next cycle and takes A's sealed sum
       through the loop mux, so A's rows are counted twice.
     - serious
     - The sealed way is written back invalid, and the registered seal bit
       turns the loop off, so B starts from zero and allocates afresh. The thresholds
       are held to 2^39 - 2^31 and 2^17 - 1, which leaves one row of
       headroom.
     - ``seal``, pipeline model
   * - 1.3
     - With every slice port registered twice, a lane credit comes back 5
       to 6 cycles after dispatch. About five of 8 credits are always in
       flight, so 3.5 rows per cycle cannot be held, and at 4 entries the
       ceiling is 2.7 rows per cycle, below the 3.2 planned.
     - serious
     - The loop is made as short as registers on both sides allow. The
       queue entries are the slice's input registers and its registered pop
       drives the top's counter, four cycles in all. The dispatcher takes
       items from both window beats.
     - reference model throughput table, ``workload``
   * - 1.4
     - Slice 0 finishes its flush first and goes on with the next query. Its
       victims follow its flush-done, the packer takes them, and they leave
       in the old query's messages when the last flush-done arrives.
     - serious
     - After a stream's flush-done the packer takes nothing more from that
       stream until the destinations queued for that flush have been read
       out of staging.
     - ``query_end``, message-level model
   * - 1.5
     - A query whose destinations all left full before the last flush-done
       stages nothing at its end, so no message carries end of query. A ring
       flush of an empty cache looks the same.
     - moderate
     - A header-only message (count 0, end of query) closes such a query. A
       ring flush ends no query (finding 2.4), so it needs none.
     - ``query_end``, ``ring``
   * - 1.6
     - The way SRAMs have no reset. From an all-ones start every entry reads
       valid for destination 63, so a row in the first cycle after reset
       evicts garbage, and a core reset in mid-query keeps old entries.
     - serious
     - After a core reset the clear walk writes all 128 sets invalid without
       evicting (about 130 cycles) before the first row issues.
     - ``reset_core``, ``reset_both``
   * - 1.7
     - A ring reset alone after an odd number of flushes drops the flush
       toggle, so the core flushes in mid-query. A core reset alone clears
       the last-seen toggles, so the core copies keep their reset values and
       the egress reloads its credits while old ones are still owed.
     - serious
     - The ring reset crosses as a synchronized level that masks requests.
       Every crossing is a four-phase request and acknowledge. A reload runs
       after either reset before ``row_ready`` rises. Message credits reset
       to zero and rise only by returned credits.
     - ``reset_ring``, ``reset_core``, ``reset_both``, ``credit``,
       message-level model
   * - 1.8
     - A slice of 116 x 78 um with its pins on a long edge cannot stand two
       to a column in a die 165 um high, and four way SRAMs in a row with
       their pins toward the pipeline need 134 um.
     - serious
     - Slice pins on the short edge facing the spine. Way SRAMs as four
       columns of two in two facing pairs. Die, slice and spine sizes
       derived, with the spine widened until the top is at 54% (design
       specification, section 7.2).
     - first floorplan of both levels, CI floorplan check
   * - 1.9
     - Sign-off adds 2 mW to each SRAM's clock-pin power, which is already
       about 4.3 mW for a way SRAM at 800 MHz, so a grid sized for 2 mW is
       about three times short.
     - moderate
     - The limit stays. Grids and feed points are sized for about 6.3 mW a
       way SRAM (design specification, section 9).
     - sign-off IR drop at both levels
   * - 1.10
     - ``evict_`` as valid and ready, registered on both sides. When the
       packer drops ready, up to four entries already launched arrive and
       are lost.
     - moderate
     - ``evict_`` is under credits, and the top's buffer for each stream is as
       deep as its credit loop (interface specification, section 5.3).
     - ``credit``
   * - 1.11
     - The plan gave the slice 42,000 cells of room, while the size check
       allows 1.5 times the ``cells`` setting.
     - moderate
     - Text corrected. ``cells`` stays at twice the estimate, because
       synthesis settings alone move the count by about half.
     - none needed

2. Second review
================

The fixed plan was reviewed again. The findings are given in the following
table.

.. list-table::
   :header-rows: 1
   :widths: 4 40 9 30 17

   * - No.
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - 2.1
     - One history entry is too few. Row 0 has key A, rows 1 to 3 go to
       other sets and row 4 has key A. Row 0's write is invisible to row 4's
       read and has already left a one-entry history when row 4 compares, so
       row 0's update is lost.
     - serious
     - A two-entry history that shifts every cycle, with forwarding from P3,
       P4 and both history entries.
     - ``same_key``, pipeline model with one history entry (expected to
       fail)
   * - 2.2
     - Lanes numbered by slot cannot carry the order of two beats. An
       end-of-query marker on lane 3 and a next-query row on lane 0 in one
       cycle put the row ahead of the marker, so it is summed into the old
       query.
     - serious
     - Lanes are numbered by age, packed oldest first from lane 0, and
       written into the queue in lane order (interface specification,
       section 5.2).
     - ``query_end``
   * - 2.3
     - Capping the message credit counter at the ring's limit destroys
       credits. With the limit lowered to 0 and restored, the held credits
       are gone and egress can hang.
     - serious
     - The held count never discards a credit, and a message may start when
       ``min(held, CREDIT_LIMIT)`` is above zero.
     - ``credit``
   * - 2.4
     - A ring flush told the transport engine that the query had ended.
     - serious
     - Markers and flush-done carry a type bit, and only a row's end-of-query
       flag ends a query. A ring flush sends no end-of-query flag and no
       header-only message.
     - ``ring``

3. Throughput models
====================

The findings of the first throughput model and of the reference model are
given in the following table.

.. list-table::
   :header-rows: 1
   :widths: 4 40 9 30 17

   * - No.
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - 3.1
     - Under the dispatch rule of the design specification, section 3.2,
       the lane credit loop gave about 3.43 rows per cycle at an
       ``IQ_DEPTH`` of 8 (3.55 at 10 and 3.63 at 12), below the 3.5 expected
       at 8.
     - serious
     - ``IQ_DEPTH`` is set to 12, within the accepted range of 4 to 14, until
       the reference model gives the exact figures.
     - reference model throughput table, ``workload``
   * - 3.2
     - The reference model, with four seeds of 100,000 cycles, gives 3.385
       rows per cycle at an ``IQ_DEPTH`` of 8 and 2.795 at 4. Neither the
       planned 3.5 at 8 nor the planned 3.2 at 4 holds, and 3.5 is met only
       from 11 upward.
     - serious
     - ``IQ_DEPTH`` stays at 12, which gives 3.546 and is the smallest depth
       with margin (design specification, section 4.1).
     - reference model throughput table, ``workload`` (3.573 rows per cycle
       at commit 5003eae)

4. Models and first netlists
============================

The findings of the pipeline model and of the reset simulation are given in
the following table.

.. list-table::
   :header-rows: 1
   :widths: 4 40 9 30 17

   * - No.
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - 4.1
     - Count threshold 2 and a full set, with rows of keys 0, 1, 0 and 2.
       The second row of key 0 seals in P3 while the row of key 2 behind it
       chooses its way in P2. Without a re-pick in P3, that row takes the
       sealed entry as its victim, and the entry is evicted twice.
     - serious
     - In P3, when the row ahead in the same set has sealed, the row takes
       the lowest invalid way again (counting the sealed way), drops its
       victim, and the pointer does not advance (design specification,
       section 4.4). The RTL and the pipeline model follow this rule, and
       the pipeline model keeps the version without it as a variant that
       must fail.
     - pipeline model, ``same_key``, ``seal``
   * - 4.2
     - ``msg_first``, ``msg_last`` and ``evict_done`` have no reset and load
       only through their clock gates, so they are unknown after reset until
       the first message or eviction (four-state reset simulation of the RTL
       and placed netlists of commit f648b2c).
     - moderate
     - These outputs and ``evict_flush`` reset to 0 with their valid flags
       (commit 5003eae, interface specification, section 8.1).
     - ``make xsim``
