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

5. Closure
==========

The findings of the closure of both levels, and of an independent review of
the top grid's derivation (design specification, section 9.1) made from the
requirements and the plan alone, are given in the following table.

.. list-table::
   :header-rows: 1
   :widths: 4 40 9 30 17

   * - No.
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - 5.1
     - The top's whole sign-off run on commit 68ba53d read a static drop of
       9.09% on VSS and 5.99% on VDD at the bumps, against 2.0%. Sign-off
       takes a slice's current at its pin centres, and 42 of the 63.6 mV lay
       along one 0.288 um M6 pin, 16 mV in the one M9 strap that its bump
       fed.
     - serious
     - Rails' pins of the slice half a pitch apart, a 1.6 um M8 strap over
       every pin with a cut every 0.128 um, M9 at 2.0 um every 3.125 um with
       a VSS strap over the pin centres (design specification, section 9.1).
     - ``ir`` of both levels; ``scripts/ir_split.py``
   * - 5.2
     - Review of section 9.1: the along-pin figure of 5 mV was wrong (7.7 mV
       for 16 um at 0.181 ohm/um), and a rail's nearest bumps on a 50 um
       array can leave a pin centre 19 to 23 um from its nearest strap, so
       the 7 mV budget does not hold for every placement of the array.
     - serious
     - The bump positions are fixed by the frozen outline and stated. A VSS
       M9 strap lies over the pin centres and a VDD strap 3.125 um off, so
       no pin runs more than 3.1 um to its feed. The figures were corrected.
     - ``ir`` of the top
   * - 5.3
     - Review of section 9.1: the slice's current meets the M9 straps along
       one column of pin centres, so a 3 mV budget for M9 as a sheet does
       not hold (6.7 mV at one M9 node in the review's mesh model).
     - serious
     - The spreading in M8 and M9 is budgeted at 4.5 mV and not derived by
       hand; the grid-stage drop analysis with the slices' power stands for
       it.
     - ``ir`` of the top
   * - 5.4
     - Review of section 9.1: the stack near a pin centre adds
       (I / 2) r6^2 / (r6 + r8) lambda, about 2 mV with 0.576 um pins, over
       its 1.5 mV budget.
     - moderate
     - With 0.288 um pins the term is 3.7 mV, and the budget is 4 mV.
     - ``ir`` of the top
   * - 5.5
     - Review of section 9.1: 0.576 um is not a width of the M6 width table
       (0.288, 0.416 and 0.544 um are), and no V5 via rule of the kit fits
       an M6 strap of another width than 0.288 um.
     - serious
     - The slice's pins stay 0.288 um wide.
     - ``grid``, ``drc`` of the slice
   * - 5.6
     - Review of section 9.1: cuts every 0.125 um put the M7 pads off the
       M7 grid, and left no M7 track free across a pin row.
     - moderate
     - Cuts every 0.128 um, two M7 tracks apart, leave every second track
       free. The pads' area below the M7 minimum area is that of the first
       grid, whose DRC passed.
     - ``drc`` of the top
   * - 5.7
     - Review of section 9.1: electromigration is not stated, and the kit
       gives no current density limit.
     - minor
     - Stated, with the peak densities, as not checked.
     - none
   * - 5.8
     - In shift the hold of ``scan_en`` into the 192 ``ring_clk`` snapshot
       registers fell under the crossing's hold false path and was not timed
       in any mode.
     - moderate
     - The tester drives both clocks in phase from one source in shift.
       ``scan_en`` keeps its budget on ``core_clk``, its paths into
       ``ring_clk`` registers are timed for setup and hold at the shift
       period, and the crossing's hold cut into the snapshot registers
       applies in ``func`` only (design specification, section 2.3).
     - ``slack``, shift mode, of the top
   * - 5.9
     - Top mutants 90 (the walk's second push) and 97 (repeated
       configuration reloads) survived, because the interface specification
       left the flush time and the reach of a write free.
     - moderate
     - The flush time of one slice and the reach of an isolated limit write
       are bounded (interface specification, sections 6.3 and 7.3) and
       tested.
     - runs ``query_end`` and ``credit``; ``mutants`` of the top
   * - 5.10
     - The slice carried 3,356 hold buffers, 2,544 of them on scan inputs,
       and the top 6,189 (4,523), because the chains were stitched by place
       before the clock tree was built.
     - moderate
     - The chains are stitched again along the clock tree ahead of hold
       repair. The slice and the top kept 11 and 49 scan input hold
       buffers in runs hold-s1 and hold-t1, and 34 and 318 in run close-2,
       where the top's hold margin is 12 ps.
     - ``make hold-report``; ``make scansim``

6. Recovery change of release 1.1
=================================

The RTL change of release 1.1 (design specification, section 7.5) was reviewed
before it was written, from the requirements, the specification and the
proposed change alone. The review worked each case of the following table
cycle by cycle through the dispatch rule, the lane credits, the packer and
the resets, and traced the present and the proposed lane row gather side by
side in a model of the dispatch rule of its own. Cases that held are listed
with the step that decides them.

.. list-table::
   :header-rows: 1
   :widths: 4 40 9 30 17

   * - No.
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - 6.1
     - Eight rows of one slice in W0 and W1 with 4, 3, 2 and 1 credits, and
       both beats taken in one cycle with ``head`` on either physical slot.
       The one-hot gather selects the same eight terms as before.
     - none
     - None needed.
     - run recover-eq-1; runs ``workload`` and ``random``
   * - 6.2
     - End-of-query markers in several slots of one beat and in both beats,
       and the ring-flush pseudo-beat alone and behind a beat. Markers never
       enter the row gather, and a lane that takes a marker loads zeros.
     - none
     - None needed.
     - run recover-eq-1; runs ``query_end`` and ``ring``
   * - 6.3
     - Lane credits of 0 to 4 for one slice while the others hold 4, and W1
       leaving before W0, so that ``head`` points at each physical slot in
       turn. No testbench run is listed for W1 leaving first.
     - none
     - None needed. The equivalence of the whole top covers the order of
       departures.
     - run recover-eq-1; run ``credit``
   * - 6.4
     - Core reset while both beats hold items, and the first cycle after it.
       The interface specification said that every ``core_clk`` register
       resets, while the beat slots and lane rows have no reset.
     - minor
     - Interface specification, section 8.1, now names the data registers
       without a reset and why no port shows them.
     - runs ``reset_core`` and ``reset_both``
   * - 6.5
     - Two streams whose heads share a destination at fill 15. The packer's
       eligibility is right only if the head's fill count is looked up in the
       same cycle, which the specification did not state.
     - none
     - The lookup is combinational, and the top's netlist is equal to release
       1.0's RTL.
     - run recover-eq-1
   * - 6.6
     - A slice driven alone with a sum threshold of the ceiling plus one:
       255 rows of 2^31 - 1 and one of 255 reach the ceiling, which sealed
       before and does not now. The slice alone is not equal to its release
       1.0 RTL.
     - moderate
     - Accepted, because the top clips every value on the ring write and on
       the reload after either reset. The slice checks in simulation that
       its threshold is at most the ceiling while a row meets the seal test,
       and the interface specification, section 5.4, states the bound.
     - run recover-eq-1 (the top's ``cfg_*`` outputs); run ``seal``; the
       slice's threshold check in every run; the slice's unit testbench,
       whose phases above the ceiling now run at it
   * - 6.7
     - The checks under a simulation guard would vanish without a failure if
       a sign-off simulator defined the synthesis macro.
     - minor
     - Both simulators were seen to compile the guarded code. The top's
       mutant score of release 1.1 is compared with release 1.0's.
     - ``mutants`` of both levels
   * - 6.8
     - The proposal's baseline (35,521 cells, a window of 16,790) did not
       match the specification's figures (35,532 and 16,799).
     - minor
     - The figures of both trial syntheses are given in one run record,
       beside the synthesis of the sign-off runs.
     - run record "Release 1.1, power and area recovery"

7. ECO 1: credit overflow status
================================

The change of ECO 1 (interface specification, sections 6.4, 7.2, 7.3 and
8.1; design specification, section 12) was reviewed before it was written,
from the requirements, the interface specification with the change written in
and the proposed change alone. The review enumerated the held count and the
flag for held counts of 252 to 255, returns of 0 to 15 and a start or none,
128 cases against plain credit accounting, with no mismatch, and worked the
snapshot, reset and ring cases cycle by cycle. Its findings are listed in the
following table.

.. list-table::
   :header-rows: 1
   :widths: 4 40 9 30 17

   * - No.
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - 7.1
     - Held count 255, one credit returned and a header presented on ``msg_``
       one cycle later. The text tied a start to the header on ``msg_``,
       while the flag follows the cycle in which the egress issues the
       header, so the cycle of a start was ambiguous by several cycles.
     - moderate
     - Section 6.4 now gives the cycle of a return (the cycle after the edge
       that takes ``credit_valid``) and of a spend (3 cycles before the
       header is first presented when the output buffer is empty).
     - run ``credit_overflow``
   * - 7.2
     - Held 255, return 1 and a start in one cycle. A literal reading clipped
       the count to 255 first and then spent, giving 254 and a lost credit
       without the flag.
     - moderate
     - Section 6.4 gives the count as ``min(held + returned - spent, 255)``,
       which is the release 1.1 rule, and the flag as ``held + returned -
       spent > 255``.
     - run ``credit_overflow``
   * - 7.3
     - A core reset of 8 to 14 cycles that falls after the core has taken a
       snapshot and raised its acknowledge. After the reset the core serves
       the still pending request again and can load the hold registers near
       the ``ring_clk`` edge at which the ring loads its snapshot registers,
       so the counters and ``STATUS`` of that snapshot can come from two
       loads.
     - moderate
     - Not fixed. The hazard is in release 1.1 for the six counters already,
       and the change request keeps every other register as it is. It is
       listed as open in the README. A fix would hold the core's reset of
       the handshake until the ring has dropped its request.
     - none (open)
   * - 7.4
     - A snapshot whose values the core took before a core reset completes
       with those values, while section 8.1 said a pending snapshot is
       served after the reset.
     - minor
     - Section 8.1 now says that such a snapshot can complete with the values
       taken before the reset.
     - runs ``reset_core`` and ``credit_overflow``
   * - 7.5
     - An overflow long before a snapshot request, and a snapshot that reads
       ``STATUS`` 0. Nothing placed the cycle taken after the request.
     - minor
     - Section 7.3 now says that the cycle taken comes after the write's
       frame enters the ring.
     - run ``credit_overflow``
   * - 7.6
     - A snapshot reads ``STATUS`` 1, then a core reset alone, then a read of
       0x0E before the next snapshot.
     - minor
     - Section 7.3 now says that a core reset alone leaves the snapshot
       register as it is.
     - run ``credit_overflow``
   * - 7.7
     - Credits returned in the first two edges after ``core_rst_n`` rises are
       ignored behind the reset synchronizer, while the text said they count
       once the pin is high.
     - minor
     - Section 8.1 now says that ``credit_valid`` is taken again from the
       third rising edge after the pin rises. The behaviour is release 1.1's.
     - run ``credit_overflow``
   * - 7.8
     - ``CONTROL.SNAPSHOT`` written 1 while a snapshot is pending.
     - minor
     - Section 7.3 now says that such a write has no effect, unless it is
       served in the ``ring_clk`` cycle in which the snapshot completes.
     - run ``ring``
   * - 7.9
     - The three new flops and the new crossing were not placed in scan or
       in the constraints.
     - moderate
     - The ECO stitches each flop into the chain of its clock beside its
       neighbour, and the ECO's constraints bound the new crossing as the
       counters' snapshot registers are bounded (design specification,
       section 12).
     - run eco1-2; the ECO's scan shift simulation
   * - 7.10
     - The proposal named the egress's held count and the counters' hold
       register ``held_q`` alike.
     - minor
     - The ECO script finds every register by its full hierarchical name.
     - run eco1-2

Cases that held: a return with a count of 0 (the flag is never set),
``CREDIT_LIMIT`` 0 (no spend, so the first return above 255 sets the flag),
an overflow in the cycle taken by a snapshot and in the cycles around it (as
for the counters, an overflow in the cycle taken shows at the next
snapshot), a snapshot requested during a core reset and during a ring reset
alone, a ring reset alone with the flag set (0 until the next snapshot, which
reads 1), and reads of 0x0E before any snapshot, with a hop count other than
0, and a write to 0x0E.

8. Release 1.3: outlines, bump array and spare cells
====================================================

The change of release 1.3 was reviewed before its layout, from the
requirements, the design specification's floorplan, power grid and outline
sections, and the proposed outlines, pins, bump array and spare cells alone.
The review recomputed both outlines, the channel, the pin places of each edge,
the bump positions against each edge and each slice's pin columns, and the
islands' size and ties. Its findings are listed in the following table.

.. list-table::
   :header-rows: 1
   :widths: 4 40 9 30 17

   * - No.
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - 8.1
     - The top's synthesized count falls from 32,773 to 32,683 cells although
       ECO 1 adds 71, and the proposal set the slice's count with SRAMs
       (17,157) against one without (17,149), so it was not clear that ECO
       1's logic is in the outline.
     - minor
     - The outlines come from the synthesis of release 1.2's RTL, which holds
       ECO 1's registers. Synthesis returned 90 cells fewer for the changed
       RTL. Section 7.2 now gives every count on one basis and names the RTL.
     - ``make check-cells`` (starting utilization)
   * - 8.2
     - With the spare cells counted, the slice starts at 54.06% and the top
       at 54.11%, above the 54% that the outline is derived for.
     - moderate
     - None. Starting utilization counts the function's cells and the SRAMs,
       and the spares are an ECO reserve given as their own share, as the
       change of release 1.3 states. Section 7.2 gives both figures.
     - ``make check-cells`` (starting utilization, spare share)
   * - 8.3
     - Nothing showed that the top meets 2.0% on the new array. With 14
       lattice columns the rails change places between the west and east pin
       columns, so each slice has one rail's bump column 24.4 um from its pin
       column (12.6 um in release 1.2).
     - moderate
     - Confirmed: that array read 2.09% on VSS at the north-west slice (run
       ir-13a). The lattice now has an odd number of columns and rows and is
       its own mirror image, so both rails' bump columns lie 11.9 and
       13.1 um from every pin column. It read 1.77% on VSS and 1.29% on VDD
       (run ir-13b).
     - sign-off ``ir`` at the top, runs ir-13a and ir-13b, the release run
   * - 8.4
     - The islands do not reach the staging SRAMs' pin channels at the top
       or the way SRAMs' pin channels in the slice, which section 7.1 named
       as places of logic.
     - moderate
     - None needed. Both SRAM blocks, their channels included, are keep-outs
       that hold no standard cell, and section 7.1 now says so. The islands
       cover every region that holds cells. The spare report names the logic
       around each island (ingress, packer and crossings at the top, input
       queue, pipeline and eviction queue in the slice).
     - ``make check-floorplan``, ``make spare-report``
   * - 8.5
     - The exemptions are by name. A spare flop that a metal change uses stays
       out of the chains, and one whose clock the change forgets would still
       pass the flow's constraint check as unclocked by design.
     - moderate
     - The constraint check passes a spare flop's clock pin only while a tie
       of its island drives it. Section 7.6 requires a metal change to rename
       a spare cell that it uses and to stitch a used flop into a chain. No
       metal change was made to try this.
     - flow constraint check of every stage; ``make spare-report``
   * - 8.6
     - The requirements say that every cell serves the function, and the
       design now holds 756 spare cells (4 x 126 + 252) that serve none.
     - moderate
     - Not fixed. The change of release 1.3 asks for the reserve so that a
       late fix, such as that of finding 7.3, can be made in metal alone.
       The spares are counted and reported apart from the function's cells.
       The conflict is listed in the README.
     - ``make spare-report``, ``make check-cells``
   * - 8.7
     - Moving the bump array moves the block's origin against the package's
       bumps, and the integration notes still gave release 1.2's points.
     - minor
     - The integration notes give the new array's origin for each rail and
       its points (section 4.2 there).
     - ``make check-bump-sources``
   * - 8.8
     - The west pin span of release 1.2 (82.3 to 93.2 um) ends 0.08 um inside
       the north-west slice of the new outline.
     - minor
     - The pins are placed between the built slices by the floorplan, not at
       fixed places. Section 7.3 and the integration notes give the spans of
       release 1.3's layout.
     - ``make check-floorplan`` (pin sides)

Cases that held: both outlines and their rounding, the 2:1 ratio, the built
channel of 11.706 um, the pin faces of the slices, the pin places of every
edge (51% used on the slice's edge, 55.6% on the south edge and 66% in the
west channel), every bump whole on the die, bumps of both rails over the
staging SRAMs, the split of the drop into 1.0% and 2.0%, and the islands'
size, ties and threshold. The island mix covers ECO 1's cells and the fix of
finding 7.3 by type. The effect of the spares on equivalence and structure
could not be shown from the documents, and is covered by sign-off's
``equiv`` and ``structure`` checks.

9. ECO 2: acknowledge held through a reset
==========================================

The fix of finding 7.3 (design specification, section 13; interface
specification, sections 8.1 to 8.4) was reviewed before it was made, from the
requirements, the interface specification's register, reset and crossing
sections, the handshake's RTL with its four instances, and the proposed
change alone. The review worked core resets of 8 to 40 cycles starting in
every phase of the snapshot and flush handshakes, ring resets alone and
overlapping a core reset in either order, and power-up from random, all-ones
and unknown states, with the ring's phase moved in steps of 156 ps, in
simulations of its own (46,512 core reset cases for each of the snapshot and
the flush, 124,200 ring reset cases, 755 two-state and one four-state
power-up). Its findings are listed in the following table.

.. list-table::
   :header-rows: 1
   :widths: 4 40 9 30 17

   * - No.
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - 9.1
     - Release 1.3. A threshold write starts a transfer, the core takes a
       snapshot and raises its acknowledge, and a core reset of 8 to 14
       cycles clears it after the ring has sampled it. After the reset the
       core takes the pending transfer at once, so it serves the ring again
       at once, serves the snapshot again, and the ring loads its snapshot
       registers 75 ps after the hold registers changed (112 cases within
       one core cycle, 448 within one ring cycle).
     - serious
     - The acknowledge stays up through the reset until the request falls,
       so the core never serves the request again. No case remains.
     - run ``reset_core`` (snapshot across a core reset: fails on release
       1.3's RTL with 17 errors, passes on the patched RTL); unit
       testbench sweep, mode 0
   * - 9.2
     - Release 1.3, as 9.1 with a new snapshot request served in the ring
       cycle in which the old one completes. The ring completes the new
       request on the acknowledge raised again for the old one, 6.3 ns after
       the core's take (224 cases).
     - moderate
     - As 9.1.
     - unit testbench sweep, mode 0 (two back-to-back requests must raise
       two acknowledges; release 1.3 raised three)
   * - 9.3
     - Release 1.3, flush. A flush that the core has finished and
       acknowledged is run a second time after a core reset of 8 cycles,
       with no request asking for it (80 cases).
     - minor
     - As 9.1. A flush that is under way at the reset is still run again
       from its start, which is right, because the reset dropped its
       markers (interface specification, section 8.1).
     - unit testbench sweep, mode 0 with completion 24 cycles after the
       take (fails on release 1.3's RTL at offsets 26 to 31)
   * - 9.4
     - The first proposed RTL, four states, both resets at their minimum
       lengths from an unknown start. The core reset ends before the ring's
       request is known, ``if (acknowledge_q)`` takes its else branch on X,
       and three acknowledges stay unknown for good, so the reload never
       completes.
     - moderate
     - The acknowledge's next state is written as one expression, which
       clears an unknown acknowledge once the request is known. It has the
       same truth table over all 128 rows.
     - ``make eco2-xsim`` (both resets at their minimum lengths from an
       unknown start, on the patched RTL and the ECO'd netlist)
   * - 9.5
     - The proposed text of the interface specification said that a
       transfer completes with what the core took before the reset, that an
       untaken one waits for the reload, and that every request is served
       exactly once, and section 8.3 still said that a reset returns its
       side to idle.
     - moderate
     - Sections 8.1 to 8.4 rewritten: the core reset returns the copies to
       their reset values, an untaken transfer is the reload, a flush under
       way is run again, and an acknowledge that is up stays up.
     - run ``reset_core``; interface specification, section 8
   * - 9.6
     - Both versions, reload. A core reset that withdraws a reload request
       shortly after a ring reset lets the core's next request complete on
       the ring's answer to the withdrawn one (936 of 124,200 cases).
     - minor
     - None needed. That answer starts a transfer after the reset, so the
       copies were right in every case. Section 8.3 now says so.
     - runs ``reset_ring`` and ``reset_both``; unit testbench, mode 1
   * - 9.7
     - With the change, a transfer taken before a core reset is not taken
       again, so the copies wait for the reload's own transfer (93.7 ns in
       place of 48.7 ns in the review's trace).
     - none
     - The specification bounds no reload time, and the copies are unused
       until ``row_ready`` rises.
     - run ``reset_core``
   * - 9.8
     - The planned netlist change ``next | (acknowledge_q & request_seen)``
       was checked against the proposed RTL over all 128 rows, and holds
       only if synthesis kept the registers' polarity.
     - none
     - Equivalence of the ECO'd netlist with the synthesis of the patched
       RTL, for every instance.
     - sign-off ``equiv`` and ``rtl`` of ``pagg_top_eco2`` (``make
       eco2-equiv-top`` ends without an answer, and is listed open)

The review concluded that the change is better for the snapshot and the
flush and neutral for the configuration transfer and the reload, and that a
parameter to keep release 1.3's behaviour in two instances would add a
variant for no gain. All four instances change. Finding 7.3 is closed by the
change of release 1.4, and finding 8.5's renaming rule is replaced: a used
spare keeps its name (design specification, section 7.6).

The testbench of the change found further points, listed here without a
fault to fix:

* The reload's half of the change (the ring as the answering side) cannot
  fail at the handshake's ports, because the core sees the ring's
  acknowledge within two core cycles, before a ring reset can act. No test
  shows it.
* ``acknowledge_q`` has no reset value of its own. It clears once the
  request is seen low, so at power-up it depends on the other side's reset.
* The top testbench runs at one phase between the clocks, where release
  1.3's fault shows for reset starts 9 to 13 core cycles after the
  ``SNAPSHOT`` frame enters the ring. Other phases are swept only by the
  unit testbench.
* A core reset can withdraw a reload request and raise the next one before
  the ring sees the gap, so that the ring serves one request twice (release
  1.3 too). It only repeats a transfer, and the unit testbench exempts it.
* A flush that the core acknowledged before a core reset reads as done,
  although the messages that it started are lost in the reset (release 1.3
  too).

10. Release 1.5: the 1 GHz grade
================================

The 1 GHz grade (design specification, section 14) was reviewed twice before
its flow. The first review read the grade's plan and its limits against the
requirements and the 800 MHz grade's figures, and its findings were fixed in
the plan before the limits were locked. Their rows are given in the
following table.

.. list-table::
   :header-rows: 1
   :widths: 4 40 9 30 17

   * - No.
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - 10.1
     - At 1 GHz every current rises by about 25%, so the top's VSS drop of
       1.77% reads about 2.2% and the slice's 0.86%, and the straps and via
       stacks over the slices' supply pins are already near their limits.
     - serious
     - Limits unchanged. The feed is redesigned for the grade at the grid
       stage after a drop analysis at 1 GHz currents: M9 pairs at 50/7 um,
       so that each bump covers three straps of its own rail (section 14.5).
     - runs ir-1g-a to ir-1g-g; sign-off ``ir`` of ``pagg_slice_1g`` and
       ``pagg_top_1g``
   * - 10.2
     - The plan quoted the loop's 833 ps of cells without wire and clock. The
       slice's worst path at 800 MHz takes about 1,130 ps, 130 ps over
       1.000 ns, and the loop is one cycle by requirement.
     - serious
     - The gap and its levers are stated in order (section 14.3), and a
       placed 1 GHz slice with the loop closed at SS gates the rest.
     - placement of ``pagg_slice_1g``, first run (+76.8 ps, ideal clocks);
       routed ``pagg_slice_1g`` (+59.8 ps); sign-off ``slack`` of
       ``pagg_slice_1g``; runs ``same_key`` and ``seal`` at 1.000 ns
   * - 10.3
     - The kept outlines start at 53.9% and 54.0%, so RTL changes in both
       grades, or synthesis at 1.000 ns, would move the 800 MHz grade off
       54% in its own outline.
     - serious
     - Both grades share the netlists, synthesized at 1.25 ns; timing is
       closed after the floorplan by threshold swap and sizing. No RTL
       change was needed.
     - ``make check-cells`` and ``check-cells GRADE=1g`` (starting
       utilization of all four configurations)
   * - 10.4
     - The first limits scaled the engines' port budgets by 0.8, which a top
       could meet while missing by up to 125 ps against engines that keep
       their delays.
     - serious
     - The budgets of 550, 625 and 500 ps are kept in ps.
     - sign-off ``slack`` of ``pagg_top_1g`` in ``func`` at SS; flat timing
       of the grade

The second review read only the requirements, the design specification's
section 14 as first written, its power grid section and the interface
specification's register behaviour across the clocks and its resets. It
recomputed the budgets, the crossings at a core period of 1.000 ns and the
drop budgets at 1 GHz currents. Its findings are listed in the following
table, with what the layouts of the grade then showed.

.. list-table::
   :header-rows: 1
   :widths: 4 40 9 30 17

   * - No.
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - 10.5
     - Six path classes of the top are short at 1.000 ns by the estimate of
       section 14.2 (release 1.4's slack less 250 ps): the packer's stream
       head into the staging address by 118.3 ps, the skid buffer into the
       hash by 101.5 ps, ``msg_ready``, ``row_data``, ``row_valid`` and the
       dispatch window by 80 to 100 ps. A threshold swap of the packer's
       348 ps of RVT logic saves at most 97 ps, and the plan allows no
       restructuring at the top.
     - serious
     - None needed. The estimate holds release 1.4's cells, which repair
       sized for 1.25 ns. Repaired at 1.000 ns, the top met the period after
       the tree and routing with the same netlist, by swap and sizing (RVT
       90.7%), and no RTL change was made (section 14.6).
     - run layout-1g-b (routed ``pagg_top_1g``, +0.9 ps in the flow);
       sign-off ``slack`` of ``pagg_top_1g`` (36 of 36); flat timing of the
       grade
   * - 10.6
     - The rule for an RTL change rests on a placed report with ideal
       clocks, which misses the early clock of a clock gate and the SRAMs'
       clock pins by 120 to 190 ps, so a change could be found only after
       routing, late for both grades.
     - serious
     - The decision was taken on the timing after the clock tree and after
       routing: the slice met 1.000 ns at every stage (+17.5 ps after the
       tree, +59.8 ps routed), the top after routing. Section 14.3 names
       timing after the tree as the basis.
     - run layout-1g-a (reports of stages 6 to 10 of both levels)
   * - 10.7
     - Section 14.2 leaves out the CRC hash (-101.5 ps by its estimate), the
       P0 read address (-47.9 ps), P2's measured figure and the top's side
       of the slice boundary, whose share falls from 625 to 500 ps.
     - moderate
     - The routed grade is timed flat across both levels in both modes,
       which covers every class including the boundary. Section 14.6 gives
       the flat figures.
     - ``make flat-timing GRADE=1g``; sign-off port budgets of both levels
   * - 10.8
     - A stage off the loop widens the same-key window, moves write-back to
       6 cycles and may move interface counts in both grades.
     - moderate
     - None needed: no stage was added, since no path needed one.
     - runs ``same_key``, ``seal`` and ``workload`` at 1.000 ns (bench of
       ``pagg_slice_1g`` and ``pagg_top_1g``)
   * - 10.9
     - A loop restructured to select between two finished results needs a
       second adder of 57 bits, beyond the slice's 8 um2 of headroom.
     - moderate
     - None needed: the loop closed without restructuring.
     - sign-off ``slack`` of ``pagg_slice_1g``; ``make check-cells
       GRADE=1g``
   * - 10.10
     - At 1 GHz currents the top's drop budgets add to 15.5 mV on VSS and
       11.3 mV on VDD against 14 mV each, and the two rails together leave
       1.2 mV, so moving bump sites between the rails cannot bring both
       under 14 mV with margin. The plan sets no target for the redesign.
     - serious
     - Target set: each rail under 14 mV at 1 GHz currents with the top's
       own cells. Moving four sites from VDD to VSS moved the miss to VDD
       (2.12% and 2.50%), as the finding says. The M9 pairs moved to
       50/7 um, so that each bump lies over three straps of its own rail:
       VSS 1.87% and VDD 1.49% with release 1.3's 46 sites.
     - runs ir-1g-a to ir-1g-g; sign-off ``ir`` of ``pagg_top_1g``
   * - 10.11
     - At 1.000 ns the core reset of 8 cycles is shorter than one
       ``ring_clk`` period, so a withdrawn reload request can be missed by
       the ring's synchronizer, and the 800 MHz testbench runs 8 core cycles
       to a ring cycle, not 10.
     - moderate
     - The 1 GHz configurations run all twelve runs of the testbench at a
       core period of 1.000 ns against the ring's 10 ns, including the
       resets at their minimum lengths, alone and together, and the
       snapshot across a core reset. The top testbench does not sweep the
       ten phases of a ring period (listed, as for the 800 MHz grade).
     - bench of ``pagg_slice_1g`` and ``pagg_top_1g`` (``reset_core``,
       ``reset_ring``, ``reset_both``)
   * - 10.12
     - Section 14.4's settling time leaves out the 35 ps uncertainty, wire
       and skew, so about 750 ps, not 896 ps, is left at 1.000 ns.
     - minor
     - Section 14.4 gives the sign-off slack of the first to second stage
       of the grade's synchronizers beside the Liberty figure.
     - sign-off ``slack`` of ``pagg_top_1g``
   * - 10.13
     - The interface specification bounds the ring's acknowledge fall at
       power-up by 4 ``ring_clk`` cycles (43 ns with the core's 3 ns), above
       the 40 ns of the ``ring_rst_n`` minimum. The claim holds only because
       the RTL takes about 3 cycles.
     - minor
     - Not changed in this release, since the bound is the same in both
       grades. The four-state reset simulation checks that no control
       output is unknown after the resets, but no test asserts the
       acknowledge low before ``ring_rst_n`` rises (listed).
     - ``make xsim`` and ``xsim GRADE=1g``
   * - 10.14
     - Section 14.2 gives a register step 965 ps for cells, wire, skew and
       setup, while its table splits 1,000 ps.
     - minor
     - Section 14.2 now states that the planned figures hold the 35 ps
       uncertainty, as in section 8.
     - none needed

11. Release 1.6: the derivative on 64-bit staging SRAMs
=======================================================

The derivative (design specification, section 15) was reviewed twice before
its flow. The first review read the derivative's plan and its limits file
against the requirements, the plan, the specification's floorplan and power
sections and the SRAM views, and recomputed the area, pins, channel tracks,
staging power, drop headroom, address and read timing, hold into the SRAMs
and starting utilization. It found no serious fault, and its three moderate
findings were fixed in the plan before the limits were locked. Their rows
are given in the following table.

.. list-table::
   :header-rows: 1
   :widths: 4 40 9 30 17

   * - No.
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - 11.1
     - Two abutted rows of ``fakeram_256x64`` put the south SRAM's top VDD
       bar (41.856 to 41.952 um) 0.048 um from the north SRAM's bottom VSS
       bar, against the 0.072 um M4 spacing of the technology LEF. The
       kit's DRC deck checks a smaller spacing and would pass it.
     - moderate
     - The rows stand at least 1.08 um apart (``floorplan(ram_row_gap)``);
       aligned to the M4 tracks the gap is 1.104 um (section 15.2). The
       floorplan check fails a column whose SRAMs stand closer, and its
       spoiled copy with the rows abutted shows it.
     - ``make check-floorplan GRADE=ram64`` (macro orientations and row
       gap, with the spoiled copy); sign-off ``drc`` of ``pagg_top_ram64``
   * - 11.2
     - If both halves of a bank share one clock net, the north SRAM's clock
       pin lies about 43 um past the south one's, about 24 ps of wire that
       the tree cannot balance on one net.
     - moderate
     - Every staging SRAM is its own sink, with a buffer of its own, tapped
       at the level of the tree that brings it nearest the registers' mean
       arrival (section 15.4).
     - ``6_cts.macros.rpt`` of ``pagg_top_ram64``; sign-off ``clocks`` and
       hold of ``pagg_top_ram64`` at FF
   * - 11.3
     - The specification's grid-stage rule takes 6.3 mW a staging SRAM; for
       eight that reads about 2 mV more at the worst node than sign-off at
       4.15 mW each, over the 1.6 mV of VSS headroom. The plan also left
       out that the top's leakage doubles.
     - moderate
     - The drop analysis takes each staging SRAM at its sign-off power and
       reads the SRAM block's own nodes beside the worst node
       (``make ir-block``); leakage is reported beside the 800 MHz top's.
     - runs ir-ram64-a and release-1.6 (sign-off ``ir`` and ``power`` of
       ``pagg_top_ram64``)

The second review read only the requirements and the design specification's
floorplan, power and derivative sections (7, 9 and 15, with 8.4 for one
count), with the SRAM and technology views for figures. It worked the
block's geometry, channels, clock branch, power and drop budget in numbers.
Its findings are listed in the following table, with what the layouts of the
derivative then showed.

.. list-table::
   :header-rows: 1
   :widths: 4 40 9 30 17

   * - No.
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - 11.4
     - Section 15.6 scales the slices' spreading budget of 4.5 mV, where
       the 800 MHz top's measured 12.4 mV less the local terms of section
       9.1 leaves 5.7 mV, and leaves out the SRAMs' leakage. Scaled so, the
       added 24.5 mA takes 1.76 mV, over the 1.6 mV of VSS headroom
       (14.16 mV against 14 mV).
     - moderate
     - Measured, not estimated: sign-off's solver on the routed derivative,
       with each staging SRAM at its Liberty power and 2 mW and each slice
       at its own run's 55.41 mW, read the worst VSS node at ``u_slice2``,
       12.36 mV (1.77%), as in the 800 MHz top, and VDD 9.05 mV (1.29%).
       The SRAM block's own nodes read at most 7.53 mV on VSS and 4.80 mV
       on VDD, so the added current stays in the spine's grid and no grid
       change was needed.
     - runs ir-ram64-a and release-1.6 (sign-off ``ir`` of
       ``pagg_top_ram64``; ``make ir-block GRADE=ram64``)
   * - 11.5
     - No cell may stand in the SRAM block, so each SRAM's clock buffer
       stands in the row below the block's keep-out, 43 um from a south
       SRAM's clock pin and 86 um from a north one's, about 30 ps apart on
       M5, more than the 24 ps that section 15.4 gives as the reason to
       split the net.
     - moderate
     - Each buffer's tap level is chosen with its own wire counted, on the
       placement's estimate: every north SRAM taps level 6 and every south
       one level 7, so the halves of a bank arrive 5.8 to 18.0 ps apart at
       SS on that estimate. Routed, the estimate proved about 30 ps slow on
       the north SRAMs' wires, and they arrive 33 to 46 ps before the south
       ones (section 15.4). Each half's paths are timed with its own clock
       and keep over 100 ps of setup and 33 ps of hold, so no limit is set
       between the halves, and the spread is listed.
     - ``6_cts.macros.rpt`` of ``pagg_top_ram64``; sign-off ``slack`` and
       ``clocks`` of ``pagg_top_ram64``
   * - 11.6
     - The starting utilization of 53.92% divides by the core less the
       slices, where cells may stand only in the spine's rows, which they
       fill to 67.0% (66.1% at the 800 MHz top).
     - moderate
     - None needed: the target is the plan's definition (cells and SRAMs
       over the core less the slice footprints, specification section
       7.2). Section 15.1 gives the density of the spine's rows beside it,
       67.3% against 66.4%, for information.
     - ``make check-cells GRADE=ram64`` (utilization)
   * - 11.7
     - The requirements fix four 256 x 128 staging SRAMs and 36 macros, and
       name no derivative.
     - moderate
     - None: the derivative is a fifth configuration built beside the
       required design, whose 36 macros, outline and figures stay as they
       are. Its own limits are locked with the others.
     - sign-off ``lock`` of every configuration
   * - 11.8
     - The targets table of section 15.7 leaves out the corners with OCV,
       the clocks' relation and scan with clock gating, and does not mark
       the figures that rest on the SRAMs' typical views.
     - minor
     - Rows added and estimates marked (section 15.7).
     - sign-off ``slack``, ``corners`` and ``crossings`` of
       ``pagg_top_ram64``; ``make scansim GRADE=ram64``
   * - 11.9
     - The strap pattern lies 1.33 um differently in the two channels, so
       one channel must lose 44 to 50 M5 tracks, not 36.
     - minor
     - Not a fault: counted from the grid stage's DEF, every core M5 strap
       sits on an M5 track and four pairs cross each channel, so each loses
       36 tracks. Section 15.3 gives each channel's count.
     - ``2_pdn.def`` of both tops; global route overflow of
       ``pagg_top_ram64``
   * - 11.10
     - Sections 8.4 and 15.4 count hold delay at every SRAM input, though
       constant nets drive some write-data bits.
     - minor
     - Counted from the netlists: seven write-data inputs of each bank are
       constant, so 524 inputs need hold delay at the 800 MHz top and 564
       at the derivative (sections 8.4 and 15.4).
     - ``make hold-report GRADE=ram64`` (SRAM class)
   * - 11.11
     - Section 7.3 gives 3,834 vertical M5 and M7 tracks across the spine,
       where release 1.3's spine holds 3,755 before the straps are taken
       off.
     - minor
     - Recounted from the grid stage's DEF: 3,756 tracks, 3,342 free of
       the straps south of the SRAMs, so the north slices' 1,300 signals
       take 38.9% (section 7.3).
     - global route overflow of ``pagg_top`` and ``pagg_top_ram64``
