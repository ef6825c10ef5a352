One group at line rate
======================

With every queue in one group, the ``one_group`` run carried 109.2 ring
operations per 1,000 cycles on the RTL of commit 730b24f. Minimum-size packets
at 10 Gb/s that each empty their queue need a link and an unlink every 8.06
cycles, 248 per 1,000 cycles, so the notification FIFO filled and
``notify_ready`` fell. Queues of one rate in one group is the ordinary
configuration, so this was a functional miss and not a corner case (second
review, case 2).

Cause
-----

A group was locked from the read of its descriptor to the write of its
descriptor, tail and due time, whether a decision or a ring operation opened
it. Each ring operation held its group for two slots and alternated with the
decisions of the same group, so one group took at most one ring operation every
six cycles, and about 110 per 1,000 cycles with its decisions going on.

Fix
---

The ring heads moved from the descriptor macro into flops beside the tails, so
a decision takes the head from the wheel in the cycle after its accept and D
holds only the periods. The lock and the ring mask were removed. Ring
operations on one group and its decisions now follow a fixed order within the
slot, and each read that can race a write in flight takes that write
(*Hogfish-SHP Engine Pipeline*, Ring operations):

* link words from the ring operation one slot ahead,
* head and tail that the decision of the same cycle writes, into the view of
  the ring operation,
* the next head of a decision from the link write of its own slot's ring
  operation, and the tail write cancelled when that operation unlinks the
  served queue.

The shortest group period was lowered from 8 to 6 cycles, so one group has a
decision margin of 1.34 over line rate instead of 1.008
(*Hogfish-SHP Specification*, One group at line rate).

The change was reviewed before its RTL, from the requirements, the
specification and the change alone, with cases worked cycle by cycle. The four
findings (a forward from a dropped decision, a slot lost to a group being
emptied, one wake-up row off by a cycle, four statements left from the lock)
were fixed before the RTL was written and are listed in
*Hogfish-SHP Design Review*, Third review.

Result
------

Testbench figures from ``signoff run --only design,bench``, synthesis and
placement from ``make place``:

================================= ================ ================
Figure                            Before (730b24f) After (97394f9)
================================= ================ ================
``one_group_ops_per_kcycle``      109.2            249.3
``notify_ready`` after 200 cycles falls            stays 1
``decisions_per_kcycle``          333.3            333.3
``move_cost_cycles``              3                0
Uncontended latency (probe)       12 to 14         11 to 13
Synthesized cells                 32,057           34,983
Utilization on the frozen outline 0.520            0.533
Setup slack after placement       +0.543 ns        +0.522 ns
================================= ================ ================

Of the 2,900 new cells, about 800 are the ``DUE(g)`` read path that lets the
testbench see when a group falls due, and the rest the head flops and their
selects. The ring operation rate of one group is 249.3 against the 248 that
the run asserts, because the run offers one packet every 8 cycles, which is
just above line rate, and every ring operation it asks for completes. One slot
per 1,000 cycles would be 333.

Not checked
-----------

The ``one_group`` run uses a period of 8 cycles, not the shortest of 6. The
margin at 6 cycles is computed in the specification and not run.
