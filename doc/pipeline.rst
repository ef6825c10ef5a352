============================
Hogfish-SHP Engine Pipeline
============================

The engine (``hogfish_engine``) is pipelined on a slot of three ``clk``
cycles. In each slot it takes one decision, processes one notification and
opens at most one ring operation, and each of them owns fixed cycles on the
ports of the macros. The order in which the units see each other's writes
follows from those cycles, and the reference model of the testbench must
follow the same order.

Cycle numbers are counted from the first cycle of a slot. Slot n covers
cycles 3n, 3n + 1 and 3n + 2, called cycles 0, 1 and 2 of the slot. The slot
counter runs on the engine branch and starts at cycle 0 after a core reset.
Within one unit, S stands for cycle 0 of the slot in which the decision of
that slot reads its descriptor.

Units
=====

=========================  =====================================================
Module                     Work
=========================  =====================================================
``hogfish_wheel``          Due times, active bits and tails of the groups, the
                           three-stage tournament, group masks, rotation check
``hogfish_server``         Decision stages from descriptor read to descriptor
                           write
``hogfish_credit``         Credit and timestamp updates for decisions (lane A)
                           and notifications (lane B), multiplier, bypass, push
``hogfish_link``           Notification intake side, backlog, link and unlink
                           requests, underflow
``hogfish_ring_ops``       Ordered queue of ring operations, profile fetch,
                           group lock, link word updates, moves
``hogfish_mover``          Moves FIFO (MV) between the configuration block and
                           the ring operations
``hogfish_config``         Register map, status, staging of the rate, holding of
                           a request on the always branch
``hogfish_sequencer``      Slot counter, initialisation sweep, initialisation
                           request
``hogfish_time_base``      ``time_now`` and the copy that the tournament reads
``hogfish_mem_port``       Pin registers of one macro port (one per port)
=========================  =====================================================

Every address, enable, data and mask pin of a macro comes from a register in
``hogfish_mem_port``. The requests of the units are merged before that
register, which is possible because each request owns fixed cycles of the
slot. There are two exceptions, both late reads through one 2:1 multiplexer
in front of the address pins. The descriptor read of a decision takes its
address from the wheel's copy of the tournament winner, so the accept only
sets the read select of D. The head returned by that read then drives the
address of P, C2 port A and L1 port A directly from the read register of D.
Data and mask registers load only on writes.

Slot reservation table
======================

The table lists each macro port and what uses it in each cycle of slot n. A
decision, a notification or an update carries the number of the slot in which
its decision read the descriptor. The notification of slot n is taken from the
intake in cycle 2 of slot n - 1. A ring operation is named by the slot in
which it opened (locked its group), and a fetch is the profile access with
which a ring operation starts. A dash means that the port is idle in that
cycle. No port is used twice in one cycle.

======  =====================  =====================  =====================
Port    Cycle 0                Cycle 1                Cycle 2
======  =====================  =====================  =====================
D       read, decision n       write, ring op n - 1,  write, decision n - 1
                               or configuration
P       fetch (read, or write  read, notification n   read, decision n
        of a move), or
        configuration
C1 A    read, configuration    read, decision n - 1   write, decision n - 2
C1 B    \-                     read, notification     write, notification
                               n - 1                  n - 2
C2 A    write, decision n - 2  \-                     read, decision n
C2 B    write, notification    read, notification n   \-
        n - 2
C3 A    read, configuration    read, notification n   \-
C3 B    \-                     \-                     write, notification
                                                      n - 1
L1 A    read, ring op n        write, ring op n - 1   read, decision n
        (the queue)
L1 B    read, ring op n        write, ring op n - 1   \-
        (the tail)
L2 A    read, ring op n        write, ring op n - 1   \-
L2 B    \-                     write, ring op n - 1   \-
======  =====================  =====================  =====================

The FIFO macros are not tied to the slot. Each of their ports has one user.

======  ======================================================================
Port    Use
======  ======================================================================
NF A    Write from the notification pins, in any cycle
NF B    Read by the intake, at most once per slot
EF A    Write of a pushed ID, at most once per slot
EF B    Read by the output stage, in any cycle
MV A    Write of a new move, in any cycle
MV B    Read of the oldest move, in any cycle
======  ======================================================================

Lane B of an update is the credit work of its notification. It writes C1
for a dequeue, for an enqueue that makes the backlog nonzero and for a merged
decision, and it writes C2 only for a dequeue or a merged decision. A
decision and a notification that name the same queue in one update are merged
(see `Credit pipeline`_), and then only port B reads and writes C1, and only
port B writes C2.

During the initialisation sweep the table does not apply (see
`Initialisation sweep`_).

Decision path
=============

A decision starts when the wheel accepts the tournament winner in cycle 2 of
a slot. The winner must be valid, the eligible FIFO must report room for
eight more IDs, and the sweep must be over. The winner's group and due time
are registered, and its descriptor is read in the next cycle.

The tournament keys are due times. Each group enters when it is active,
unmasked and due against ``entry_time``, a copy of the low 16 bits of
``time_now`` that only the tournament reads. Two entries are ordered by the
sign of the 16-bit difference of their due times, which is exact because every
entry has a lateness of 0 to 32,767 cycles, and an equal due time goes to the
lower group number. The compares are built as halving trees. The first stage
compares pairs at two levels (64 to 16). The second and third stages each
choose one of four by comparing all six pairs at once (16 to 4, then 4 to 1),
so each costs one compare and one select.

================  ============================================================
Cycle             Step
================  ============================================================
S - 3 to S - 1    Tournament. Entry and two compare levels, one choice of
                  four, and the last choice of four with the accept.
S                 Descriptor (D) read.
S + 1             The due time is tested against 16,384 cycles of lateness.
S + 2             Head and period in the D read register. P, C2 A and L1 A read
                  the head (late address). New due time and the new tail (the
                  old head) are written into the wheel. Each bank of 16 groups
                  adds the period to its own copy of the served due time.
S + 4             Profile, timestamp and next link in their read registers.
                  Elapsed time. The next link goes to the D write register.
S + 5             First multiply stage. D write of the new head.
S + 6             Second multiply stage, shift and saturation.
S + 7             Add, clamp at the burst and eligibility.
S + 8             C1 write. The ID is pushed into the output stage.
S + 9             The ID is in the output register (``eligible_valid``), if
                  the eligible FIFO was empty.
================  ============================================================

The uncontended latency is measured from the cycle in which the lateness of
the group reaches 0 to the first cycle in which its queue ID is in the output
register. For an activation, the lateness is 0 in the cycle of the write that
activates the group.

=============================================  ========
Step                                           Cycles
=============================================  ========
Tournament, three stages                       3
Wait for cycle 0 of a slot                     0 to 2
Descriptor read                                2
Profile, timestamp and next-link reads         2
Elapsed time, two multiply stages, add         4
Output register                                1
Total                                          12 to 14
=============================================  ========

A group that falls due in cycle 0 of a slot takes 12 cycles, one that falls
due in cycle 1 takes 14 and one that falls due in cycle 2 takes 13.

Group lock
==========

A group is locked from the read of its descriptor until its descriptor, tail
and due time have been written. Two masks keep the tournament away from
locked groups. Because only the tournament that enters in cycle 0 of a slot
can be accepted, a mask that covers an entry in cycle 0 decides which
decision the group can get next.

* The served mask holds a group for three cycles from its descriptor read (S
  to S + 2). Its new due time is written at the end of S + 2, so the entry at
  S + 3 sees it and its next descriptor read can be at S + 6, after the
  descriptor write at S + 5. A group is therefore served at most once every
  six cycles. The mask at S is decoded from the serve register of the wheel
  and the mask at S + 1 and S + 2 is registered, so the accept drives no
  mask flop.
* The ring mask holds a group from the cycle after its ring operation has
  fetched the profile until the wheel shows the effect of the operation (see
  `Ring operations`_).

The rotation check reads the due time and mask of one group in cycle 0 of
every slot and, if the group is active, unmasked and more than 16,384 cycles
late in cycle 1, writes ``time_now`` - 16,384 at the end of cycle 1. A masked
group is skipped because the service or ring operation that holds it writes
its due time itself. The lateness of an active group therefore stays at or
below 16,384 + 3 x ``GROUPS`` + 1 cycles.

The wheel checks the winner against the served mask once more and drops it
if it was served in the three cycles before, in which case the slot has no
decision. The four candidates of the last stage are compared with the three
served groups beside the last two compare levels, and the result travels
with the winner. With the masks above this does not happen, and a ring
operation never opens a group for which a winner is in flight, so no decision
is ever dropped because of a ring operation.

Credit pipeline
===============

Each slot carries one update, made of the decision of the slot (lane A) and
the credit work of its notification (lane B). Both lanes use the same update
time t, the value of ``time_now`` in cycle S + 3.

=====  ===================================  ===================================
Cycle  Lane A (decision)                    Lane B (notification)
=====  ===================================  ===================================
S - 1                                       Notification taken from the intake
S + 1                                       P, C3 A and C2 B read. Forward
                                            check against update n - 1
S + 2  P and C2 A read. Merge check and     Backlog data arrives at S + 3
       forward check against update n - 1
S + 3                                       Elapsed time (t = ``time_now``)
S + 4  Elapsed time. C1 A read              First multiply stage. C1 B read
S + 5  First multiply stage                 Second multiply stage
S + 6  Second multiply stage. C2 A write    C2 B write of t. Bypass check.
       of t. Bypass check                   Backlog outcome sampled
S + 7  Add, clamp, eligibility              Add, clamp, debit, grant
                                            outstanding
S + 8  C1 A write. Push                     C1 B write
=====  ===================================  ===================================

The refill follows the credit rules of *Hogfish-SHP Specification*, Credit.
The 24 x 24-bit multiply is split into two 24 x 12-bit products in the first
stage and summed, shifted by 6 and saturated at 2^31 - 1 in the second. The
two lanes share one multiplier, lane B one cycle ahead of lane A. In the add
stage one carry-save step forms both credit + refill - burst - 1, whose sign
decides the clamp, and credit + refill - length, and one multiplexer picks
burst - length or the second sum. The result is floored at -2^30. A decision
issues its ID when the result is 0 or more and grant outstanding was clear.

Grant outstanding
-----------------

The link manager holds the outcome of each notification's backlog update for
one slot, and lane B samples it in cycle S + 6. A dequeue that leaves the
backlog at 0, a clamped one included, sets grant outstanding, and any other
dequeue clears it. An enqueue that takes the backlog from 0 to a nonzero value
clears it and leaves the credit as read. Any other enqueue writes nothing
unless it is merged with a decision. A queue keeps its ring place until its
unlink executes, and this rule keeps the decisions that reach it meanwhile from
issuing an ID for it.

Timestamp forwarding
--------------------

An update writes C2 in cycle 0 of the slot after next, while the next update
reads C2 in cycles 1 and 2 of its own slot, before that write. When a lane of
update n names a queue whose timestamp update n - 1 wrote (its decision, or a
dequeue in lane B), its elapsed time is taken from the update time of n - 1
instead of the timestamp read from C2. Update n - 2 has written C2 by the time update n reads it, so one
update of forwarding covers every read.

Credit bypass
-------------

An update reads C1 in cycle 1 of the next slot and writes it in cycle 2 of the
slot after, one cycle after the following update has read it. The add stage
of update n therefore takes its credit and grant outstanding bit from the
result of update n - 1 when a lane of n names a queue that a lane of n - 1
wrote. The queue IDs are compared (9 bits) in cycle S + 6, so the add stage
sees only a registered select. The results of update n - 1 stay in registers
for one slot for this purpose. Update n - 2 has written C1 before update n
reads it.

Merge of decision and notification
----------------------------------

When the decision and the notification of one slot name the same queue, lane A
does not read C1, does not write C1 or C2, and lane B carries both. Lane B
refills once, subtracts the length of a dequeue (an enqueue carries length 0),
applies the grant outstanding rule of the notification and then the decision,
so the ID is issued and grant outstanding set when the result is 0 or more and
the bit was clear. This is the result you get with the notification one slot
earlier and a decision that refills over zero cycles.

Backlog bypass
--------------

A notification reads C3 in cycle 1 of its slot and writes it in cycle 2 of
the next slot. The next notification reads the backlog one cycle before that
write, so it takes the result of the notification just ahead when they name
the same queue.

Ring operations
===============

Link and unlink requests from the link manager (pushed in cycle 1 of a slot)
and moves from the moves FIFO (accepted in cycle 0) enter one ordered queue of
four entries. A notification is taken only when the queue has room for it and
for the one still in flight, and a move only when three entries are free.

An operation passes three stages.

Fetch
  In cycle 0 of a slot the operation reads the profile of its queue, which
  gives the group of a link or unlink and the old group of a move. The
  second half of a move writes the group field of the profile instead. The
  data arrives in cycle 2 of the same slot.
Hold
  The operation waits in one of two hold registers with its group masked at
  the tournament entry from the next cycle on. A link or unlink whose group
  is ``GROUPS`` or more, and a move to the group the queue is already in, end
  here. A move whose old group is ``GROUPS`` or more goes straight to its
  second half.
Open
  In cycle 2 of a slot (K - 1) the oldest held operation locks its group for
  cycle 0 (K) if no decision read the descriptor of that group at K - 3 and
  no ring operation opened it at K - 3. The group was masked for at least
  three cycles, so no winner naming it is in flight. The tail and active bit
  of the group are sampled at K - 1.

================  ============================================================
Cycle             Step of an operation that opens at K
================  ============================================================
K                 L1 A reads the queue, L1 B reads the tail, L2 A reads the
                  queue.
K + 2             Link words arrive. The linked bit decides whether the
                  operation acts. An activation sets the active bit and due
                  time at the end of this cycle.
K + 3             Tail and deactivation are written into the wheel at the end
                  of this cycle.
K + 4             L1 and L2 writes, and the D write of the head when needed.
================  ============================================================

==============================  ==============================================
Operation                       Writes
==============================  ==============================================
Link into an empty ring         L1[q] = linked, next q. L2[q] = q. Head = q.
                                Tail = q. Active set, due = ``time_now``.
Link into a ring                L1[q] = linked, next head. L1[tail] = linked,
                                next q. L2[q] = tail. L2[head] = q. Tail = q.
Unlink of the last queue        L1[q] cleared. Active cleared.
Unlink                          L1[q] cleared. L1[prev] = linked, next next.
                                L2[next] = prev. Head = next if prev is the
                                tail. Tail = prev if q is the tail.
==============================  ==============================================

The head of a ring that is not empty is read as the next link of the tail, so
a link never reads D. An unlink finds out whether it removes the head by
comparing the previous link with the tail.

The ring mask covers the group up to K + 3, or K + 2 for an activation, so
the next tournament entry in cycle 0 sees the new active bit and due time.
Another ring operation on the same group can open at K + 6, and the next
decision on the group can read its descriptor at K + 9 (K + 6 after an
activation). Operations on different groups touch disjoint link words and can
open in consecutive slots, so the queue serves one operation per slot as long
as consecutive operations name different groups.

When all operations fall on one group, each holds the group for two slots
and they alternate with its decisions. One group then takes at most one ring
operation every six cycles (167 per 1,000 cycles), and about 110 per 1,000
cycles in simulation with all 512 queues in one group, minimum-size packets
that each empty their queue and decisions going on. Line rate needs 248 per
1,000 cycles in that case, which is known and not fixed. The ``one_group``
run of the testbench records the figure.

Moves
-----

A ``SHAPE`` write commits the rate and burst with a masked profile write and
always places a move (queue, new group) in the moves FIFO. The group field of
the profile changes only through the move, so that it always names the ring
that holds the queue.

1. First slot. The fetch reads the old group. If it equals the new group the
   move ends. Otherwise the operation is held on the old group, opens, reads
   the linked bit and unlinks the queue if it is linked.
2. Second slot. The fetch writes the new group into the profile. If the queue
   was linked, the operation is held on the new group and links it there.

A move uses the ring operations of two slots, six cycles of ring-operation
service, and the decisions of both slots go on. One move is in flight at a
time. An operation on the same queue that comes after the move in the ordered
queue waits until the profile holds the new group. Notifications processed
before the move executes act on the old group.

Initialisation sweep
====================

After a core reset the sequencer writes one index a cycle for 512 cycles,
starting in the first engine cycle after the reset ends. In cycle i it writes
0 to C1, C2, C3, L1 and L2 at address i through port A, and for i below
``GROUPS`` it clears the head field of D at address i with a masked write, so
the period is kept. Active bits, due times and tails are cleared by the reset
itself. Nothing else uses the macros during the sweep, because the intake
does not accept, all groups are inactive, the ring-operation queue is empty
and a configuration request waits. ``STATUS`` bit 0 is set when the sweep ends.

Clock enables
=============

========================  ====================================================
Request                   Sources
========================  ====================================================
``engine_enable``         Initialisation request (always branch, set by the
                          reset), intake pending, configuration request held
                          on the always branch, any group active, and every
                          busy flag of the engine units, the output stage and
                          the macro enables
``wheel_enable``          Any group active (the top adds the engine request)
========================  ====================================================

The top adds the pending flag of the ring crossing and MBIST running to the
engine request. A gated branch is only kept running by its own flops, never
woken by them, because every request that wakes it comes from a flop on the
always branch. The pin registers of every macro are cleared by a synchronous
reset, so no macro pin changes inside its setup or hold window when the core
reset arrives, and the clock request stays high through the reset so that
they see an edge.

Enqueue into an idle engine
===========================

With no backlog the engine and wheel branches are gated. An enqueue that
makes the backlog of a queue nonzero wakes them, links the queue into the
empty ring of its group and activates the group with due time ``time_now``.
The figures below hold when nothing else is in flight, which means that the
notification FIFO is empty, the ring-operation queue holds no operation, move
or configuration request, no other group is due and the eligible FIFO is
empty.

A is the cycle after the accepting edge, the rising edge of ``clk`` at which
``notify_valid`` and ``notify_ready`` are both 1. T is the cycle in which the
link manager takes the notification from the intake, and the link opens at
K = T + 13 (see `Ring operations`_).

=================  ===========================================================
Cycle              Step
=================  ===========================================================
A                  The pin register holds the notification and writes it into
                   NF through port A. The intake pending flag raises
                   ``engine_enable``.
A + 1              The NF write pointer has moved. The registered enable of
                   the root gates is set, so the engine and wheel branches
                   get their first edge at the end of this cycle.
A + 2              First engine cycle. The intake reads the head of NF
                   through port B.
A + 4              The notification is in the NF read register.
T = A + 4 + w      The notification is taken in the first cycle 2 of a slot
                   at or after A + 4 (w is 0, 1 or 2).
T + 2              C3 A reads the backlog.
T + 4              The backlog is in its read register. The new backlog and
                   the link request are formed.
T + 5              The link request enters the ring-operation queue.
T + 6              C3 B writes the new backlog, and the ring-operation queue
                   issues the fetch.
T + 7              P reads the profile (fetch).
T + 9              The group arrives from P and the operation is held. Its
                   group is masked from the next cycle on.
T + 12 (K - 1)     The link opens and samples the tail and active bit.
T + 13 (K)         L1 and L2 read the link words.
T + 15 (K + 2)     Activation write. The active bit is set and the due time
                   takes ``time_now`` of this cycle, at the end of the cycle.
T + 28             ``eligible_valid`` is 1, 13 cycles after an activation in
                   cycle 2 of a slot (see `Decision path`_).
=================  ===========================================================

=========================  =====  =====================  =====================
Slot cycle of A + 4        w      Activation write       ``eligible_valid``
                                                         first 1
=========================  =====  =====================  =====================
2                          0      A + 19                 A + 32
1                          1      A + 20                 A + 33
0                          2      A + 21                 A + 34
=========================  =====  =====================  =====================

The slot counter runs on the engine branch and holds its value while the
clock is off. The wake-up costs no cycle, because the intake cannot read NF
before A + 2 even on a running engine. The engine edges that start A + 2,
A + 3 and A + 4 bring the counter back to the slot cycle it held, which is
the slot cycle of the cycle after the last engine edge. The figures therefore
do not depend on how long the engine was idle or on ``time_now``, only on the
slot cycle in which the engine stopped. On a running engine, for example with
another group active, the steps are the same and cycle A + 4 follows the
running count.

Only the ``eligible_valid`` column can be asserted at the pins. The
activation write is internal, and the testbench sees it only through
``eligible_valid``. How well the testbench knows the slot cycle of A + 4
depends on what the engine did last.

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - Before the accepting edge
     - Slot cycle of A + 4
   * - Running, with a group active since the last ID that found the
       eligible FIFO empty
     - Known from that ID, which was in the output register in cycle 0 of a
       slot.
   * - Stopped after the unlink that emptied the last ring, with its ID
       already taken
     - 0 (w = 2).
   * - Stopped after the transfer of the last ID
     - (X + 1 - R) mod 3, where ``eligible_valid`` was 1 from cycle R and
       the transfer edge starts cycle X. This also holds when the accepting
       edge is the transfer edge.
   * - Stopped after the initialisation sweep with nothing else to do
     - 1 (w = 1).
   * - Stopped after any other work (a configuration access, for example)
     - Not known at the pins, so the testbench accepts any row of the table
       above.

Collisions
==========

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Case
     - Behaviour
   * - Decision and link on one group
     - The link is held with the group masked. It opens only after the
       decision that read the descriptor three cycles before has written its
       descriptor, and the masked group gets no new decision until the link
       has updated the wheel and written D.
   * - Decision and notification on one queue
     - In one slot they are merged in lane B, the notification first. In
       adjacent slots the timestamp is forwarded at the elapsed-time stage
       and the credit bypassed at the add stage.
   * - Move and enqueue of one queue
     - Both pass the ordered queue. The link that the enqueue requests uses
       the group in the profile when it executes, and an operation after the
       move waits until the move has written the new group.
   * - Configuration write to a profile in use
     - Rate and burst are written in cycle 0 of a slot and apply to every
       refill whose profile read comes later. ``PERIOD`` writes the period
       field of D in cycle 1, and a decision that read D before uses the old
       period once.
   * - Access in the first cycle after reset
     - The pin registers are in reset and the sweep starts. ``notify_ready``
       and ``eligible_valid`` are low, and a configuration request is held
       until the sweep ends.

A queue whose last packet is dequeued stays in its ring until the unlink
executes. That dequeue leaves grant outstanding set (see `Grant
outstanding`_), so a decision that reaches the queue first writes back the
refilled credit and issues nothing, however long the unlink waits in the
ordered queue.
