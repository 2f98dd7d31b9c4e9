.. ===========================================================================
.. 2026-12-23-reset-xsim.rst : four-state reset simulation
.. ===========================================================================

Four-state reset simulation
===========================

``make xsim`` runs the RTL and the placed netlists of both levels from an
unknown start through both resets at their minimum lengths, and fails on any
control output that is unknown after the reset has acted.

On the netlists of commit f648b2c it failed. ``msg_first`` and ``msg_last``
stayed unknown for about 293 cycles after reset, until the first message, and
the slice's ``evict_done`` for 175 cycles, until the first eviction. These
registers were loaded only through their output clock gates and had no
reset. The RTL simulation of the slice missed ``evict_done``, because a
register there loads on the unknown-to-one edge of its gated clock while the
kit's flip-flop model keeps the unknown value.

The registers before and after the fix are given in the following table.

=============================  ===================================  ==========================
Register                       Unknown after reset, commit f648b2c  Commit 5003eae
=============================  ===================================  ==========================
``msg_first``, ``msg_last``    about 293 cycles, to the first       reset with the valid flag
                               message
``evict_done`` (slice)         175 cycles, to the first eviction    reset with the valid flag
=============================  ===================================  ==========================

Commit 5003eae resets ``msg_first``, ``msg_last``, ``evict_done`` and
``evict_flush`` with their valid flags and loads them under the same enable.
The RTL runs of ``make xsim`` then passed at both levels, and the testbench's
twelve runs still passed. The netlist runs were not repeated on that commit
before this record was written. The four-state reset simulation of the
routed netlists passed in the closing run close-2 (run record "Closing
sign-off of both levels").
