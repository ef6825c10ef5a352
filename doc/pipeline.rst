============================
Hogfish-SHP Engine Pipeline
============================

The engine (``hogfish_engine``) is pipelined on a slot of three ``clk``
cycles. In each slot it takes one decision, processes one notification and
starts one ring operation, and each of them owns fixed cycles on the ports of
the macros. The order in which the units see each other's writes follows from
those cycles, and the reference model of the testbench must follow the same
order.

Cycle numbers are counted from the first cycle of a slot. Slot n covers
cycles 3n, 3n + 1 and 3n + 2, called cycles 0, 1 and 2 of the slot. The slot
counter runs on the engine branch and starts at cycle 0 after a core reset.
Within one unit, S stands for cycle 0 of the slot in which the decision of
that slot is accepted, and K for cycle 0 of the slot in which a ring
operation reads its link words. The decision and the ring operation of slot
n therefore have S = K = 3n.

Units
=====

=========================  =====================================================
Module                     Work
=========================  =====================================================
``hogfish_wheel``          Due times, active bits, heads and tails of the
                           groups, the three-stage tournament, served mask,
                           rotation check, head of the winner
``hogfish_server``         Decision stages from the serve register to the head
                           and tail write, next-link select
``hogfish_credit``         Credit and timestamp updates for decisions (lane A)
                           and notifications (lane B), multiplier, bypass, push
``hogfish_link``           Notification intake side, backlog, link and unlink
                           requests, underflow
``hogfish_ring_ops``       Ordered queue of ring operations, profile fetch,
                           link word reads and forwarding, commit of head, tail
                           and active bit, link word writes, moves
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
in front of the address pins. The period read of a decision takes its address
of D from the wheel's copy of the tournament winner, so the accept only sets
the read select of D. The head read of a decision takes the address of P,
C2 port A and L1 port A from the head register of the wheel, which is loaded
from the head flops one cycle earlier and has one copy for each of the three
macros. Data and mask registers load only on writes.

Slot reservation table
======================

The table lists each macro port and what uses it in each cycle of slot n. A
decision, a notification or an update carries the number of the slot in which
its decision was accepted. The notification of slot n is taken from the
intake in cycle 2 of slot n - 1. A ring operation carries the number of the
slot in which it reads its link words, and its fetch (the profile access with
which it starts) is in cycle 0 of the slot before. A dash means that the port
is idle in that cycle. No port is used twice in one cycle.

======  =====================  =====================  =====================
Port    Cycle 0                Cycle 1                Cycle 2
======  =====================  =====================  =====================
D       configuration          read, decision n       \-
                               (period)
P       fetch, ring op n + 1   read, notification n   read, decision n
        (read, or write of a
        move), or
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
        (the queue)            (the queue)            (the head)
L1 B    \-                     write, ring op n - 1   \-
                               (tail or previous)
L2 A    read, ring op n        write, ring op n - 1   \-
        (the queue)            (the queue)
L2 B    \-                     write, ring op n - 1   \-
                               (head or next)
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

The flops of the wheel also have one writer per cycle of the slot.

=========  ====================  ====================  ====================
Flops      Cycle 0               Cycle 1               Cycle 2
=========  ====================  ====================  ====================
Due time   service, decision     rotation check        activation, ring op
           n - 1                                       n
Head       \-                    decision n - 1        ring op n
Tail       \-                    decision n - 1        ring op n
Active     \-                    \-                    ring op n
=========  ====================  ====================  ====================

Each write takes effect at the end of the cycle named. Lane B of an update is
the credit work of its notification. It writes C1 for a dequeue, for an
enqueue that makes the backlog nonzero and for a merged decision, and it
writes C2 only for a dequeue or a merged decision. A decision and a
notification that name the same queue in one update are merged (see `Credit
pipeline`_), and then only port B reads and writes C1, and only port B
writes C2.

During the initialisation sweep the tables do not apply (see
`Initialisation sweep`_).

Decision path
=============

A decision starts when the wheel accepts the tournament winner in cycle 0 of
a slot. The winner must be valid, the eligible FIFO must report room for
eight more IDs, and the sweep must be over. The winner's group and due time
are registered, and in the next cycle the head of its ring is taken from the
head flops. The descriptor macro D holds only the period. Every accepted
decision is carried through to its head and tail write, and none is dropped
after the accept.

The tournament keys are due times. Each group enters when it is active,
unmasked and due against ``entry_time``, a copy of the low 16 bits of
``time_now`` that only the tournament reads. Two entries are ordered by the
sign of the 16-bit difference of their due times, which is exact because every
entry has a lateness of 0 to 32,767 cycles, and an equal due time goes to the
lower group number. The compares are built as halving trees. The first stage
compares pairs at two levels (64 to 16). The second and third stages each
choose one of four by comparing all six pairs at once (16 to 4, then 4 to 1),
so each costs one compare and one select. Only the entry in cycle 1 of a slot
can be accepted.

================  ============================================================
Cycle             Step
================  ============================================================
S - 2             Entry and two compare levels (cycle 1 of a slot).
S - 1             Choice of four.
S                 Last choice of four, leaving out a group served in the last
                  three cycles or emptied at the end of S - 1, and the accept.
                  Group, due time and the copy of the group for D are
                  registered.
S + 1             Serve register. The head of the group is selected from the
                  flops (44-way multiplexer) and loaded into the head register
                  and its copies. D reads the period (late address).
S + 2             P, C2 A and L1 A read the head (late address). The head and
                  the valid bit go to lane A of the credit updater. The served
                  due time is tested against 16,384 cycles of lateness.
S + 3             Period in the D read register. The new due time is written
                  at the end of this cycle. Each bank of 16 groups adds the
                  period to its own copy of the served due time. The head is
                  compared with the L1 B write address of ring op n (rule 4).
S + 4             Profile, timestamp and next link in their read registers.
                  Elapsed time. The next link (or the value forwarded from
                  ring op n) is written into the head flop and the served
                  head into the tail flop at the end of this cycle.
S + 5             First multiply stage.
S + 6             Second multiply stage, shift and saturation.
S + 7             Add, clamp at the burst and eligibility.
S + 8             C1 write. The ID is pushed into the output stage.
S + 9             The ID is in the output register (``eligible_valid``), if
                  the eligible FIFO was empty.
================  ============================================================

From S + 2 on, the steps are those of lane A in `Credit pipeline`_, with
the update time taken from ``time_now`` in S + 3.

The uncontended latency is measured from the cycle in which the lateness of
the group reaches 0 to the first cycle in which its queue ID is in the output
register. For an activation, the lateness is 0 in the cycle of the write that
activates the group, which is cycle 2 of a slot. A decision is uncontended
when no other group is due and the eligible FIFO is empty.

=============================================  ========
Step                                           Cycles
=============================================  ========
Wait for cycle 1 of a slot                     0 to 2
Tournament, three stages                       3
Head from the flops                            1
Profile, timestamp and next-link reads         2
Elapsed time, two multiply stages, add         4
C1 write and push                              1
Total                                          11 to 13
=============================================  ========

=====================================  =========  ========
Group falls due in                     Wait       Latency
=====================================  =========  ========
Cycle 1 of a slot                      0          11
Cycle 0 of a slot                      1          12
Cycle 2 of a slot, or activation       2          13
=====================================  =========  ========

The worst case is 13 cycles, one under the limit of 14. The testbench
measures it whole, from the activation write to ``eligible_valid``, and the
grid check of later services expects 11, 12 or 13 cycles by the slot cycle in
which each service falls due.

Served mask and rotation check
==============================

No group is locked. A group that has just been served is kept out of the
tournament by the served mask, and ring operations run beside decisions on
the same group under the order and forwarding rules of `Ring operations`_.

The served mask holds a group for three cycles from its serve register (S + 1
to S + 3). The new due time is written at the end of S + 3, so the entry in
S + 4 sees it. The earliest next accept is S + 6, and its head read in S + 7
follows the head write at the end of S + 4. A group is therefore served at
most once every six cycles. The mask in S + 1 is decoded from the serve
register and the mask in S + 2 and S + 3 is registered, so the accept drives
no mask flop. The wheel also checks the four candidates of the last stage
against the three served groups and leaves out one that was served in the
three cycles before. With the mask this does not happen.

Ring op n - 1 commits at the end of S - 1, after the candidates of slot n
entered the tournament in S - 2, and it can empty a ring. The wheel registers
the group of a commit that clears an active bit, and in S the last stage
leaves that group out in the same way as a served one. One of the other three
candidates is accepted if any is valid, so a ring that is emptied under a
winner does not cost the slot its decision. An accepted group is therefore
active in S + 1. The first ring operation that can empty it afterwards is
ring op n, and only by unlinking the served queue, which is the exception in
`Order on one group`_.

The rotation check reads the due time and mask of one group in cycle 0 of
every slot and, if the group is active, unmasked and more than 16,384 cycles
late in cycle 1, writes ``time_now`` - 16,384 at the end of cycle 1. A masked
group is skipped because its service writes its due time itself with the same
limit. A winner carries the due time it entered with, and a rotation write in
between gives the same result as the service's own limit. The lateness of an
active group therefore stays at or below 16,384 + 3 x ``GROUPS`` + 1 cycles.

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
for the one still in flight, and a move only when three entries are free. The
queue issues one operation in cycle 2 of every slot, and an operation never
waits once it is issued.

A ring consists of the head, tail and active bit of its group in the wheel and
the link words of its queues. L1 holds the linked bit and next link of each
queue and L2 its previous link. The ring is circular, so the tail is always
the previous link of the head.

================  ============================================================
Cycle             Step of ring op n (K = 3n)
================  ============================================================
K - 4             Issued from the ordered queue (cycle 2).
K - 3             Fetch. P reads the profile of the queue, or the second half
                  of a move writes its group field.
K - 1             Profile in the P read register. A link or unlink whose
                  group is ``GROUPS`` or more ends here. The group is
                  registered. The
                  link word reads are requested for every fetched operation.
K                 L1 A and L2 A read the link words of the queue.
K + 1             Head, tail and active bit of the group are sampled into the
                  view registers, with the head and tail write of decision
                  n - 1 forwarded. Decision n is checked for the same group.
                  The queue is compared with the link write addresses of ring
                  op n - 1 (rule 1).
K + 2             Link words arrive and are corrected by forwarding. The
                  linked bit decides whether the operation acts. Commit: head,
                  tail and active bit, and for an activation the due time
                  (``time_now``), are written at the end of this cycle. The
                  write addresses and data, and the tail cancel of the
                  exception below, are registered.
K + 3             Write requests go to the pin registers.
K + 4             L1 A, L1 B, L2 A and L2 B write (cycle 1).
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
                                L2[next] = prev. Head = next if q is the head.
                                Tail = prev if q is the tail.
==============================  ==============================================

L1 A writes L1[q], L1 B writes L1[tail] or L1[prev], L2 A writes L2[q] and
L2 B writes L2[head] or L2[next]. The two writes on one macro never share an
address, because q is not in the ring for a link and a ring of one queue has
no neighbour write. A link of a queue that is already linked, or an unlink of
one that is not, writes nothing. The queue is the last one when its next link
is itself.

Order on one group
------------------

On one group, operations take effect in this order:

   decision n - 1, ring op n, decision n, ring op n + 1, ...

The one exception is an unlink of the queue that decision n serves, which
takes effect after decision n. Two decisions of one group are at least two
slots apart, so the ring operations of two or more slots can fall between
them (ring ops n and n + 1 between decisions n - 1 and n + 1, for example).
Each of them builds on the state that the one before left, through rules 1
and 2 below.

Ring op n commits in K + 2, after decision n has read the head in S + 1, yet
is ordered before it. This holds because a link, or an unlink of a queue other
than the head, leaves the head unchanged, so decision n read the head that
ring op n leaves. Decision n then writes the tail (its served head) and the
new head at the end of S + 4, on top of the commit of ring op n, which is
what a rotation after ring op n gives. The new head is the next link of the
served head as changed by ring op n (rule 4 below).

For the exception, ring op n sees decision n live on its group (from the
check in K + 1) and the queue equal to the head view. It commits as an unlink
of the head: the head becomes next, and the tail is unchanged, because the
previous link of the head is the tail. It also cancels the tail write of
decision n. Decision n writes the head from its own L1 read in S + 2, which
is earlier than the clear of L1[q] in K + 4 and takes no forwarding, so it
writes the same queue. The result is that of decision n followed by the
unlink. If the queue was the last one, the group is deactivated in K + 2, and
the due time and head that decision n writes later land on an inactive group
and are not used. Its credit update finds grant outstanding set by the
dequeue that emptied the queue, so no ID is issued.

Forwarding
----------

Each read that can race a write in flight takes the write of exactly one
earlier operation. The compare is made one cycle ahead and registered, so the
cycle that uses the data sees only a registered select.

1. Link words of ring op n (read in K, data in K + 2). Ring op n - 1 writes
   in K + 1, after this read. The L1 word takes the L1 A or L1 B write of
   ring op n - 1 whose address equals q, and the L2 word the L2 A or L2 B
   write. Ring op n - 2 wrote in K - 2 and has landed. The write registers of
   ring op n - 1 are loaded at the end of every cycle 2 and hold from its
   commit (K - 1) to the commit of ring op n (K + 2). Their valid bits are
   cleared when a slot has no ring operation that acts. The compares are made
   in K + 1.
2. Head, tail and active view of ring op n (sampled in K + 1, used in
   K + 2). The flops already hold ring op n - 1 (end of K - 1) and decision
   n - 2 (end of K - 2). Decision n - 1 writes head and tail at the end of
   K + 1 itself, so when it is valid and its group matches, the view takes
   its new head and, unless cancelled, its tail. Only an accepted decision
   is valid in this stage, and no accepted decision is dropped, so the view
   never takes the write of a decision that writes nothing. The active bit is
   written by ring operations alone and needs no forwarding.
3. Head of decision n (selected in S + 1). The flops hold ring op n - 1 (end
   of S - 1) and decision n - 2 (end of S - 2). Decision n - 1 writes at the
   end of S + 1 but on another group, because of the served mask. Ring op n
   commits later and is covered by the order above. No forwarding is needed.
4. Next link of decision n (L1 A read in S + 2, data in S + 4). Ring op
   n - 1 wrote in S + 1 and has landed. Ring op n writes in S + 4, after the
   read, so when its L1 B write address equals the served head, the new head
   is taken from that write. The compare is made in S + 3. The L1 A write of
   ring op n (L1[q]) is never taken, because q equals the served head only in
   the exception, where decision n comes first.
5. Due time. Service, rotation and activation write in different cycles and
   a winner carries its due time, so no forwarding is needed. An activation
   by ring op n cannot meet decision n on the same group, because that group
   was active in S + 1.

A ring can be emptied under a decision only by the exception, in K + 2 of
ring op n. The earliest link into it again is ring op n + 1, which commits in
K + 5, one cycle after decision n wrote its head in S + 4, so every write of
that decision to the wheel comes before the new activation.

Capacity
--------

The ordered queue issues one operation per slot whatever the groups, so one
group takes up to 333 ring operations per 1,000 cycles, the same as many
groups. Minimum-size packets at 10 Gb/s that each empty their queue need 248
per 1,000 cycles, so one group has a margin of 1.34. The ``one_group`` run
of the testbench records the figure as ``one_group_ops_per_kcycle``.

Moves
-----

A ``SHAPE`` write commits the rate and burst with a masked profile write and
always places a move (queue, new group) in the moves FIFO. The group field of
the profile changes only through the move, so that it always names the ring
that holds the queue.

1. First half. The fetch reads the old group and the operation reads the
   link words. A linked queue whose old group differs from the new group is
   unlinked from the old group at the commit. A linked queue whose old group
   equals the new group ends the move at the commit. A queue that is not
   linked goes on to the second half whatever the old group holds, because
   the profile's group is undefined after power-up and after MBIST, and the
   sweep leaves every queue unlinked. The groups are compared at the commit
   and only for a linked queue, whose group is the one that its link read.
2. Second half. It is issued in the first cycle 2 after the first half has
   committed (K + 5), and its fetch writes the new group into the profile
   (K + 6). If the queue was linked, it then links the queue into the new
   group. Its link word read (K + 9) comes after the clear of the first half
   has landed (K + 4), so it reads the clear from the macro.

A move uses the ring operations of two slots, six cycles of ring-operation
service, and the decisions of every slot go on. A move of a linked queue to
the group that it is already in uses one slot. One move is in flight at a
time. An operation on the same queue that comes after the move in the ordered
queue waits until the move has ended or its second half has been issued,
because the group is written then. The operations behind it in the ordered queue wait too, so they
lose up to two slots (from the issue of the first half to that of the second,
slots n + 1 and n + 2). Operations on other queues at the head of the ordered
queue are issued between the two halves. Notifications processed before the
move executes act on the old group, so a queue must not receive a
notification before ``SHAPE`` reads back the group of its first write (see
*Hogfish-SHP Interface*, Register map).

Initialisation sweep
====================

After a core reset the sequencer writes one index a cycle for 512 cycles,
starting in the first engine cycle after the reset ends. In cycle i it writes
0 to C1, C2, C3, L1 and L2 at address i through port A. D is not written, so
the periods are kept. Active bits, due times, heads and tails are cleared by
the reset itself. Nothing else uses the macros during the sweep, because the
intake does not accept, all groups are inactive, the ring-operation queue is
empty and a configuration request waits. ``STATUS`` bit 0 is set when the
sweep ends.

Clock enables
=============

========================  ====================================================
Request                   Sources
========================  ====================================================
``engine_enable``         Initialisation request (always branch, set by the
                          reset), intake pending, configuration request held
                          on the always branch, any group active, every busy
                          flag of the engine units, the output stage and the
                          macro enables, and cycle 1 of the slot
``wheel_enable``          Any group active (the top adds the engine request)
========================  ====================================================

The top adds the pending flag of the ring crossing and MBIST running to the
engine request. The request is registered on the always branch, so an edge
of the engine branch follows a cycle in which the request was high. Because
the request is also high in cycle 1 of every slot, the engine branch gets
further edges after its work until the slot counter reaches cycle 0, and it
stops there. Once it has stopped, it therefore always resumes in cycle 0,
whatever it did last. A gated branch is only kept running by its own flops, never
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
link manager takes the notification from the intake, and the link reads its
link words at K = T + 10 (see `Ring operations`_).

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
                   issues the operation.
T + 7              P reads the profile (fetch).
T + 9              The group arrives from P and is registered.
T + 10 (K)         L1 A and L2 A read the link words of the queue.
T + 11 (K + 1)     Head, tail and active bit of the group are sampled.
T + 12 (K + 2)     Commit. The active bit is set and the due time takes
                   ``time_now`` of this cycle, at the end of the cycle.
T + 14             The group enters the tournament (cycle 1).
T + 16             The winner is accepted (S).
T + 25             ``eligible_valid`` is 1, 13 cycles after the activation
                   (see `Decision path`_).
=================  ===========================================================

=========================  =====  =====================  =====================
Slot cycle of A + 4        w      Activation write       ``eligible_valid``
                                                         first 1
=========================  =====  =====================  =====================
2                          0      A + 16                 A + 29
1                          1      A + 17                 A + 30
0                          2      A + 18                 A + 31
=========================  =====  =====================  =====================

The slot counter runs on the engine branch and holds its value while the
clock is off. The wake-up costs no cycle, because the intake cannot read NF
before A + 2 even on a running engine. The engine edges that start A + 2,
A + 3 and A + 4 bring the counter back to the slot cycle it held, and a
stopped engine always holds cycle 0 (see `Clock enables`_). An enqueue into a
stopped engine therefore has w = 2, and its ID is first in the output
register at A + 31, however long the engine was idle and whatever it did
last. On a running engine, for example with another group active, the steps
are the same and cycle A + 4 follows the running count.

The ``eligible_valid`` column can be asserted at the pins. The activation
write is internal, and the testbench sees its time through ``DUE(g)``, which
holds the value of the time base at the activation until the first service
(*Hogfish-SHP Interface*, Time base). The testbench can tell the slot cycle of A + 4 in these
cases.

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - Before the accepting edge
     - Slot cycle of A + 4
   * - Running, with a group active since the last ID that found the
       eligible FIFO empty
     - Known from that ID, which was in the output register in cycle 0 of a
       slot.
   * - Running, and the accepting edge is the transfer edge of the last ID
     - (X + 1 - R) mod 3, where ``eligible_valid`` was 1 from cycle R and
       the transfer edge starts cycle X.
   * - Stopped, whatever ran last (the unlink that emptied the last ring,
       the initialisation sweep, a configuration access). After the
       transfer of the last ID with nothing else to do, the engine has
       stopped by the time of an accepting edge three or more cycles later.
     - 0 (w = 2).
   * - Running down to cycle 0 after its last work (an accepting edge one or
       two cycles after the transfer of the last ID, for example)
     - Not known at the pins, so the testbench accepts any row of the table
       above.

Collisions
==========

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Case
     - Behaviour
   * - Decision and link on one group in one slot
     - The link takes effect first. It leaves the head alone, so the decision
       serves the head it read. If the ring held one queue, the link writes
       L1[head] and the decision takes its new head from that write (rule 4).
       The decision's tail write puts the served queue behind the new one.
   * - Decision and unlink of another queue in one slot
     - The unlink takes effect first. When it removes the successor of the
       head, the decision takes the new successor from its L1 B write.
   * - Decision and unlink of the served queue in one slot
     - The decision takes effect first. The unlink moves the head to the
       successor, keeps the tail and cancels the decision's tail write. On
       the last queue it deactivates the group, and the decision's late
       writes are not used.
   * - Unlink of the last queue, then a winner for that group
     - A winner that entered before the unlink is left out of the last stage
       of the tournament, and one of the other three candidates is accepted.
   * - Ring operations on one group in consecutive slots
     - The second reads link words before the first writes them and takes
       them by forwarding (rule 1). It samples head and tail after the first
       has committed.
   * - Link into a ring emptied one slot before
     - The link sees the active bit clear, which the unlink committed three
       cycles earlier, and activates the group. Any decision on the old ring
       has written its due time and head by then.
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
       field of D in cycle 0, and a decision that read D before uses the old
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
