=========================
Hogfish-SHP Design Review
=========================

The architecture plan was checked against the requirements before design work
started, for ordinary operation, for limits, errors and mode changes, and for
budgets. Each case was worked from the plan by recomputation, without running
a flow. The design was changed for all ten findings, and each is covered by a
named testbench run or flow check. Runs are selected with ``+test=NAME`` and
end with ``BENCH PASS``.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - R1
     - A decision and a link of another queue both read the descriptor of
       group g, with head A. The decision writes head B, then the link writes
       back its stale copy with head A. A is served twice, B is skipped, and a
       later link can drop A from the ring while it still has packets.
     - high
     - Heads and tails of the rings in flops, and decisions and ring
       operations of one group in a fixed order within the slot. The head and
       tail that a decision writes are forwarded into the view of the ring
       operation in the same cycle (the group lock of the first design was
       replaced by this order, see Third review).
     - ``ring_hazards`` (link, unlink and move aimed at the group being
       decided at each phase offset, ring checked after each). Fault
       ``ring_view_forward``.
   * - R2
     - The credit read-modify-write takes longer than the bypass covers. A
       dequeue for queue 17 reads the credit while a decision for 17 is still
       in flight, and one of the two updates is lost. The timestamp has the
       same hazard, and an interval is refilled twice.
     - high
     - Refill delta computed before the credit read, credit read late and
       written early, decision and debit of a slot merged, one-cycle bypass,
       timestamp forwarded with the credit.
     - ``ring_hazards`` (decision and debit of one queue in the same and in
       adjacent slots). Shadow credit check in all runs.
   * - R3
     - Minimum-size packets to queues that each hold one packet need 29.8 M
       ring operations a second. With two descriptor accesses per operation
       the engine managed 20 M. The notification FIFO filled in 26 us and
       the link ran at 67% of line rate.
     - high
     - Tails in flops, an empty ring as a clear active bit, the linked bit in
       the next-link word. One ring operation per slot, 40 M a second.
     - ``one_group`` (each packet empties its queue), which prints the ring
       operation rate as ``one_group_ops_per_kcycle``. On ``hogfish64``,
       fault ``ring_op_rate``.
   * - R4
     - A group idle from due time 12,000 until time 52,000 has lateness
       40,000, which reads as -25,536, and its first packet waits 213 us on an
       idle uplink. A scheduler stall of more than 273 us wraps all due times
       the same way.
     - high
     - Activation sets the due time to now. Periods up to 16,383 cycles. A
       group more than 16,384 cycles late is set back to now - 16,384.
     - ``wrap`` (reactivation after more than 32,768 idle cycles) and
       ``backpressure`` (``eligible_ready`` low for more than 40,000 cycles).
       Fault ``due_clamp``, and on ``hogfish64`` also ``activation_due``.
   * - R5
     - The mover could not tell whether a queue was linked. Moving an empty
       queue with stale links rewrote a link of a ring it had left. A move
       right after an enqueue to an empty queue unlinked a queue that was not
       yet linked, and the pending link then linked it twice.
     - medium
     - Linked bit in the next-link word, written only by the ring-operation
       unit. Links, unlinks and moves pass through one ordered queue. A move
       of an unlinked queue only rewrites the profile's group.
     - ``rate_change`` (move of an empty queue with stale links, move in the
       slot after an enqueue to an empty queue, move of a head queue). On
       ``hogfish64`` it also sends a second enqueue 0 to 23 cycles behind the
       one that links the queue, and both into a move of it. Faults
       ``linked_relink`` and ``linked_unlink`` there. The link side of the
       linked bit has no fault (Faults of the derivative).
   * - R6
     - After reset all active bits are 0, and the wheel branch has no clock.
       The first activation writes flops that get no edge and the queue is
       never served. The initialisation sweep fails in the same way.
     - high
     - Each enable includes a request registered on the always branch one
       cycle ahead of the write it serves.
     - ``latency`` (first enqueue after reset and after idle), in RTL and on
       the final netlist with real clock gates.
   * - R7
     - A synchronized ``test_mode`` flop sat in a scan chain. Shifting a 0
       through it dropped the reset bypass and reset the chains mid-shift.
       On leaving scan mode the core ran on from the last pattern.
     - high
     - ``test_mode`` straight from the instruction decode and static.
       Leaving scan mode or running MBIST holds the core in reset and the
       sweep runs after the next core reset. The macros stay disabled and
       MBIST stays in reset from scan mode until that reset, so a request
       left in the macro pin registers by the last pattern is never taken.
     - Scan shift simulation with all-zero patterns, and ``tap_mbist`` (no
       transfer before the sweep ends after scan mode and after MBIST;
       every profile and period read back after random scan patterns and a
       scan mode left inside a shift that refills every chain, which the
       gate-level runs of the sign-off command repeat on the routed
       netlist). ``make test-macro-hold`` shows the read-back failing on the
       routed netlist with the macro hold taken out. Fault ``macro_hold`` on
       both blocks, and on ``hogfish64`` fault ``mbist_hold``.
   * - R8
     - The sweep clears backlog 17, then a dequeue of a packet held across
       the reset wraps the backlog to 4,294,965,796 and links the queue, which
       is then granted every round with no packets.
     - medium
     - A dequeue never links. The backlog clamps at 0 and sets the sticky
       underflow bit.
     - ``resets`` (core reset alone in mid-traffic, then dequeues of held
       packets, checked against the model and ``STATUS``).
   * - R9
     - The south macro row (C1, C2, EF) is 1,790.9 um wide. With 40 um halos
       on all sides it needed up to 2,031 um, which forced an aspect of
       1.36.
     - high
     - Halos of 40 um on the pin edge and 10 um elsewhere, spine rows 20 um
       apart. The widest row needs 1,851 um in a core 1,860 um wide.
     - Floorplan check in CI (aspect, halos, orientation, pin edges,
       utilization).
   * - R10
     - TDO launched on the falling edge of TCK must leave the block within
       25 ns when 25 ns are budgeted outside. It misses by the TCK insertion
       delay plus clock-to-output, about 1 ns.
     - medium
     - ``tdo`` and ``tdo_enable`` change on the rising edge, and the chip
       retimes TDO to the falling edge.
     - Timing of ``tdo`` and ``tdo_enable`` in all modes at both corners.
       ``tap_mbist`` samples TDO as the chip's retiming flop does. On
       ``hogfish64``, fault ``tdo_falling``.

Second review
=============

A second review of the plan raised six more cases. All six are fixed by the
design rules in *Hogfish-SHP Specification* and *Hogfish-SHP Engine Pipeline*.

.. list-table::
   :header-rows: 1
   :widths: 5 35 10 28 22

   * - Case
     - Failing case
     - Status
     - Design rule
     - Test or run
   * - 1
     - Credit is debited only at the dequeue, and a queue at the head of a
       short ring can get a second ID before its first packet has left.
     - fixed
     - Grant outstanding bit in the credit word, set by an issued ID and by
       a dequeue that empties the queue, cleared by any other dequeue and by
       the enqueue that refills an empty queue. No ID names an empty queue.
       One dequeue is expected for every ID that finds a packet.
     - ``backpressure``
   * - 2
     - With all queues in one group, each decision and ring operation
       takes the same group lock, and they run one after the other instead
       of one of each per slot.
     - fixed
     - Ring heads in flops beside the tails, no lock, and head, tail and link
       words in flight forwarded, so one group takes a ring operation in
       every slot beside its decisions. Shortest period lowered to 6 cycles.
     - ``one_group`` asserts that ``notify_ready`` never falls and that
       ``one_group_ops_per_kcycle`` is at least 248 (249.3 measured).
       Faults ``link_word_forward``, ``next_link_forward``, ``tail_cancel``.
   * - 3
     - During a long stall no group is served. The due-time limit applied at
       service does not act, and due times wrap.
     - fixed
     - Rotation check of one group per slot, stalls included.
     - ``backpressure``. On ``hogfish64``, fault ``rotation_check``.
   * - 4
     - A timestamp forwarded only from the update just ahead misses an older
       update still in flight, and an interval is refilled twice.
     - fixed
     - The timestamp is written two slots after the update that read it, so
       only the update just ahead can still be in flight. Its update time is
       forwarded at the elapsed-time stage, and its credit at the add
       (*Hogfish-SHP Engine Pipeline*, Timestamp forwarding).
     - ``ring_hazards``
   * - 5
     - A ring operation that opens a group while a winner for that group is
       already in the tournament reproduces R1.
     - fixed
     - A winner reads the head and active bit of its group after every ring
       operation ahead of it has committed, and the last tournament stage
       leaves out a group that the ring operation just ahead deactivated.
     - ``ring_hazards``. Fault ``emptied_exclusion``, and on ``hogfish64``
       also ``emptied_exclusion_last``.
   * - 6
     - An asynchronous core reset during a P or D write can move a macro pin
       inside its setup or hold window and corrupt a profile or period that
       the reset must keep.
     - fixed
     - The registers and enables driving P and D have a synchronous reset,
       and the current access finishes first.
     - ``resets`` (profiles and periods read back after a core reset in
       mid-traffic). The timing hazard itself is not visible in simulation,
       and the rule is held by the structure: no asynchronous reset reaches
       a register that drives a pin of P or D.

Every CREDIT read of the testbench is checked against the range that the
reference model allows, and the ``latency`` run is repeated on the final
netlist by the gate-level simulation. Fourteen of the fixes are planted back,
undone, as a ``[[fault]]`` of the sign-off configuration of ``hogfish``,
which names the run that must fail: those of R1, R2, R4, R6, R8, cases 1, 2,
4 and 5, S1 and S2, and the macro hold of R7. R3, R5, R9, R10, the MBIST hold
of R7 and cases 3 and 6 have no fault there. The derivative's configuration
also plants R3, R5, the MBIST hold of R7, R10 and case 3 (Faults of the
derivative).

Third review
============

Case 2 changed the architecture, so the new group server and ring-operation
pipeline were reviewed before their RTL, from the requirements, the
specification and the change alone, with collisions worked cycle by cycle.
The review found four faults. All were fixed before the RTL was written.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - T1
     - Group g holds ring {5}. A ring operation unlinks 5 while a decision
       that won g is dropped as inactive. The next link into g takes the
       dropped decision's stale head and tail from the forwarding path, so
       queue 30 is never served and queue 5 stays marked linked in no ring.
     - high
     - A decision is never dropped after its accept, so every forward comes
       from a decision that writes. The case that needed the drop is covered
       by T2.
     - ``ring_hazards`` (last-queue unlink then link on groups 13, 29 and
       41, and 61 on ``hogfish64``, each at 12 to 18 phase offsets). Fault
       ``ring_view_forward``.
   * - T2
     - Group g (ring {5}, lateness 10) beats group h (lateness 4). The ring
       operation just ahead empties g, the decision on g is lost and h is
       served a slot late, so decisions fall below one per slot.
     - medium
     - The last tournament stage leaves out a group that the ring operation
       just ahead deactivated, and one of the other candidates is accepted.
     - ``ring_hazards`` (last-queue unlink in the slot of a decision). The
       last stage takes group g as candidate g / 16, so groups 13, 29 and 41
       reach candidates 0 to 2, and on ``hogfish64`` group 61 reaches
       candidate 3. ``workload`` keeps 333.3 decisions per 1,000 cycles.
       Faults ``emptied_exclusion`` and, on ``hogfish64``,
       ``emptied_exclusion_last``.
   * - T3
     - Without the lock, a decision on the emptied group still writes the
       credit after the last unlink, so the engine clock stops one cycle later
       than the wake-up table assumed and the first ID after an idle enqueue
       comes one cycle earlier.
     - low
     - The engine clock request stays up in cycle 1 of every slot, so a
       stopped engine always holds slot cycle 0 and the wake-up takes exactly
       31 cycles from the accepting edge.
     - Not asserted to the cycle at the pins. ``latency`` bounds the first
       ID after reset and after idle and times each activation to its ID
       from ``DUE(g)`` reads. Fault ``enable_ahead``.
   * - T4
     - Four statements of the documents still described the group lock, at
       most one ring operation between two decisions, a sweep of the
       descriptors, and a move placed only when the group differs.
     - low
     - Documents corrected.
     - None needed.

Fourth review
=============

The start-up change of release 1.1 was reviewed before its layout, from the
requirements, the specification and the change alone. The review worked the
first ``SHAPE`` write after power-up and after MBIST, a move of a linked
queue while service continues, a core reset in the middle of a move and two
``SHAPE`` writes to one queue, each cycle by cycle. It found three faults and
several gaps in the documents. Every case that it worked kept the rings
intact.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - S1
     - After MBIST every profile holds group 63. Queue q gets its first
       ``SHAPE`` write with group 5, and its first enqueue reaches the
       ordered queue of ring operations ahead of the move. The link reads
       group 63, which is at or above ``GROUPS``, and is dropped. The move
       then writes group 5 but finds q unlinked, so q holds a backlog in no
       ring and is never served.
     - high
     - The start-up order reads ``SHAPE(q)`` back until it holds the written
       group before the first notification of q. The group read back is the
       one that a link uses. A status bit for pending moves was tried first
       and removed, because no read at the pins can find it set.
     - Every run follows the order. ``ring_config`` brings eight queues into
       service while 32 busy queues keep the ring operations going. Fault
       ``start_up_compare`` in the four-state start-up runs.
   * - S2
     - A move of a linked queue to its own group, and any move of an
       unlinked queue, now runs to its commit or its second half, and the
       second half blocked the ordered queue through its fetch stages. An
       operation on the same queue and the links behind it waited five
       slots.
     - medium
     - The second half stops blocking once it has been issued, since it
       writes the group then. An operation behind the move waits at most
       four slots, two of them the move's own.
     - ``rate_change`` (the moved queue as only member, tail and head, its
       own unlink and other links 0 to 23 cycles behind, extra wait at most
       four slots). Fault ``second_half_block``.
   * - S3
     - A core reset between a ``SHAPE`` write and its group write leaves the
       new rate and burst with the old group, and the documents said that
       the first write defines the group.
     - medium
     - Documented in the interface's Resets table: pending moves are
       dropped, and ``RATE`` and ``SHAPE`` are read back and rewritten
       after a core reset. The test also showed that a reset while the
       crossing closes a write's handshake repeats that write, and a
       repeated ``SHAPE`` commits the cleared staged rate; the table says so.
     - ``resets`` (core reset 0 to 31 cycles after a ``SHAPE`` frame, idle
       and linked, repair by read-back). No fault, since nothing in the RTL
       was changed.
   * - S4
     - The documents still said that a move to the group the queue is
       already in ends at its fetch, that the second half sees the clear of
       the first half by forwarding, and nothing about what is defined after
       power-up and after MBIST.
     - low
     - Documents corrected. The compare that the review pointed out as a
       long path was registered at the view stage.
     - None needed.

Derivative at 64 groups
=======================

The plan of ``hogfish64`` was reviewed against the requirements in the same
way, by recomputation only, before its first synthesis. It raised four faults,
and the plan was changed for each.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - D1
     - Built from the 1.0 RTL with ``GROUPS`` = 64, a move compares an
       unknown profile group after power-up and never ends, and
       ``eligible_valid`` goes unknown at cycle 3,214, as in release 1.0.
       Merging the ECO's patches into the 1.0 RTL instead would change what
       ``hogfish`` rebuilds.
     - high
     - The derivative is built from a copy of the 1.1 sources, patched as the
       ECO's copy is, with its own patch and top beside them. The sources and
       stage keys of ``hogfish`` are left as they were.
     - Four-state and random start-up runs on the derivative's RTL
       (``make BLOCK=hogfish64 start-up-rtl``) and on its final netlist
       (``make BLOCK=hogfish64 start-up-netlist``). A build of ``hogfish``
       from a clean checkout gave the 1.1 netlist and filled DEF of release
       1.3 byte for byte (*runs/hogfish64_first_pass*). Fault
       ``start_up_sources``.
   * - D2
     - A placement region for the wheel held only its registers at 44 groups
       and gave -7.05 ns (``due[9]`` to ``stage1_due[2]``, 3,783 um of wire),
       and 64 groups have more such registers.
     - medium
     - The wheel stays in free placement with the bank split at 16 groups,
       and the lower band's share of the height is the lever. At an even
       split the wheel spread over both bands and overflowed the spine gap;
       the share is 0.65.
     - ``make BLOCK=hogfish64 place-modes`` times the placement in every mode
       and reports the paths into ``stage1_due*``, ``stage2_*`` and the
       address of D (*runs/hogfish64_first_pass*). No fault (see below).
   * - D3
     - In release 1.3 the launch clock took 87 ps of the 242 ps worst loss to
       the fill, through a 22.6 fF clock net driven by an ``inv_2``. A new
       netlist does not remove that, and a new outline and tree cannot
       isolate the ECO's cells, which the plan blamed.
     - medium
     - The tree is built for the fill: cells of at least four times the unit
       drive, no inverters, twice the spacing on every clock net, and the
       fill's wide keep-out from every clock net. ``make fill-timing`` splits
       each endpoint's loss into launch clock, capture clock and data.
     - ``make BLOCK=hogfish64 fill-timing``. The clock's share of the worst
       loss now nets to zero (launch +73 ps, capture -74 ps), but the data
       path still loses 210 ps, so the 0.1 ns limit stays pending. No
       fault (see below).
   * - D4
     - ``VERSION`` reads 32'h4853_0001 in both blocks. Firmware that writes
       ``SHAPE`` with group 50 to a 44-group block gets an ignored write and
       ``config_error``, with no warning from ``VERSION``, and ``IDCODE`` is
       readable only through the TAP.
     - medium
     - ``VERSION`` and ``IDCODE`` are parameters of the top.
       ``hogfish64`` reads 32'h4853_4001 with the group count in bits 15:8,
       and its ``IDCODE`` has part number 0x4840. ``hogfish`` keeps its
       values, and a group field of 0 means 44 groups.
     - ``ring_config`` reads ``VERSION`` through the ring and ``IDCODE``
       through the TAP and checks both against the build's group count and
       part number, on ``hogfish64`` and, with ``make identity-1x``, on the
       1.1 RTL of ``hogfish``. ``make test-identity-1x`` shows the check
       failing on the wrong block. Faults ``identity_version`` and
       ``identity_idcode``.

Faults of the derivative
------------------------

Each fix that ``hogfish64`` carries, from the four reviews of ``hogfish`` and
from D1 to D4, is planted back, undone, as a ``[[fault]]`` of
``signoff/hogfish64.toml`` wherever a small change of the fix makes a passing
run fail. The patches are in ``tests/cases/faults64``. A fix of the 1.0 RTL is
undone in ``rtl/``, a fix of release 1.1 in ``eco/start_up.patch`` and a fix of
the derivative in ``hogfish64/``, and ``make BLOCK=hogfish64
hogfish64-sources`` then makes the derivative's sources again. The ECO's patch
keeps some of the 1.0 lines as its context, so ``link_word_forward`` removes
the forwards where the link words are used rather than where they are
compared, and the two faults of the linked bit change the generated copy in
``build/hogfish64/src``. A run named below is a run of the sign-off testbench,
and the start-up runs are ``make BLOCK=hogfish64 start-up-rtl
START_UP_MODES=four-state``. Every fault was seen to fail its run by hand
and in the sign-off's faults check, which caught 25 of 25 in the build of
release 2.1 (*Hogfish-SHP 64: review faults*; *Hogfish-SHP 64: release 2.1*).

.. list-table::
   :header-rows: 1
   :widths: 22 12 44 22

   * - Fault
     - Finding
     - Fix undone
     - Fails
   * - ``ring_view_forward``
     - R1
     - The view of the ring operation no longer takes the head and tail that
       the decision just ahead writes.
     - ``ring_hazards``
   * - ``credit_bypass``
     - R2
     - The add stage reads the credit from C1 and never from the update just
       ahead.
     - ``ring_hazards``
   * - ``timestamp_forward``
     - R2, case 4
     - Both lanes take the timestamp from C2 and never the update time of the
       update just ahead.
     - ``ring_hazards``
   * - ``ring_op_rate``
     - R3
     - A ring operation is issued only in a slot after one without, which
       halves the rate as the two descriptor accesses of the first design did.
     - ``one_group``
   * - ``due_clamp``
     - R4
     - Neither the service nor the rotation check pulls a group more than
       16,384 cycles late back to now - 16,384.
     - ``backpressure``
   * - ``activation_due``
     - R4
     - An activation keeps the old due time of the group instead of now.
     - ``wrap``
   * - ``linked_relink``
     - R5
     - The second half of a move links the queue into its new ring whether or
       not it was linked.
     - ``rate_change``
   * - ``linked_unlink``
     - R5
     - An unlink or move ignores the linked bit and rewrites the links of a
       queue that is in no ring.
     - ``rate_change``
   * - ``enable_ahead``
     - R6
     - The wheel clock is requested only by an active group.
     - ``latency``
   * - ``mbist_hold``
     - R7
     - MBIST no longer holds the core in reset.
     - ``tap_mbist``
   * - ``macro_hold``
     - R7
     - The macros are held only while ``test_mode`` is set. The RTL has no
       chains, so the fault also ties the scan hold off at the gates of the
       macro hold in a copy of the routed netlist.
     - ``make BLOCK=hogfish64 tap-mbist-netlist`` (read-back after scan
       mode)
   * - ``dequeue_clamp``
     - R8
     - A dequeue larger than the backlog wraps it instead of clamping at 0.
     - ``resets``
   * - ``tdo_falling``
     - R10
     - ``tdo`` and ``tdo_enable`` are launched on the falling edge of TCK.
     - ``tap_mbist``
   * - ``grant_outstanding``
     - Case 1
     - A decision issues its ID whatever the grant outstanding bit says.
     - ``backpressure``
   * - ``link_word_forward``
     - Case 2
     - A ring operation works on the link words read from the macros, never
       on the writes of the operation just ahead.
     - ``ring_hazards``
   * - ``next_link_forward``
     - Case 2
     - A decision takes its new head from its own link read, never from the
       link write of the ring operation of its slot.
     - ``ring_hazards``
   * - ``tail_cancel``
     - Case 2
     - An unlink of the head that a decision of the same slot serves no
       longer cancels the tail write of that decision.
     - ``ring_hazards``
   * - ``rotation_check``
     - Case 3
     - The rotation check never pulls a late group back, so only a service
       applies the limit.
     - ``backpressure``
   * - ``emptied_exclusion``
     - Case 5, T2
     - The last tournament stage no longer leaves out a group that the ring
       operation just ahead emptied.
     - ``ring_hazards``
   * - ``emptied_exclusion_last``
     - Case 5, T2
     - The last stage leaves out an emptied group only at candidates 0 to 2,
       so groups 48 to 63 lose the exclusion.
     - ``ring_hazards``
   * - ``start_up_compare``
     - S1
     - The first half of a move compares the old group with the new one at
       the fetch, as in release 1.0.
     - Start-up runs
   * - ``second_half_block``
     - S2
     - The second half of a move blocks a later operation on its queue
       through its fetch stages.
     - ``rate_change``
   * - ``start_up_sources``
     - D1
     - The derivative's sources leave out the ECO's start-up patch, so the
       engine is the 1.0 RTL under the 1.1 testbench.
     - Start-up runs
   * - ``identity_version``
     - D4
     - The top no longer sets ``VERSION``, which reads the 1.x value
       32'h4853_0001.
     - ``ring_config``
   * - ``identity_idcode``
     - D4
     - The top no longer sets ``IDCODE``, which reads the 1.x value
       32'h1485_3001.
     - ``ring_config``

These findings, or parts of findings, have no fault, because no passing check
sees their undoing or because nothing was changed to undo.

.. list-table::
   :header-rows: 1
   :widths: 12 88

   * - Finding
     - Reason
   * - R5 (link)
     - A link of a queue that is already linked cannot be asked for at the
       pins. The link manager asks for a link only when an enqueue finds a
       backlog of 0, with the backlog of the notification just ahead
       forwarded, and links and unlinks execute in the order of the backlog
       changes that asked for them. With the refusal taken out of the
       commit, all 17 items of the sign-off testbench pass. In the probe runs
       no link reached its commit on a linked queue, while the race phase of
       ``rate_change`` sent 36 enqueues behind a link of their queue and 6
       into a move of it.
   * - R9
     - With 40 um halos on every side the south row needs 2,031 um in a core
       1,860 um wide. The floorplan step itself stops when it places the last
       macro of that row outside the core, so no check of a floorplan is
       reached, and a stopped flow is not a caught fault.
   * - R10
     - The 25 ns output budget itself is timed only on a routed and filled
       layout. ``tdo_falling`` undoes the edge, and ``tap_mbist`` sees it.
   * - Case 6
     - With the enables of the macro ports reset asynchronously, all 17 items
       pass. The hazard is a timing one, and no check holds the rule that no
       asynchronous reset reaches a register at a pin of P or D.
   * - T1
     - A decision dropped after its accept on a group that is no longer
       active passes all 17 items. A link into an emptied ring writes head
       and tail itself, so the stale forward of the first design cannot
       arise in this pipeline. ``ring_view_forward`` undoes the forward.
   * - T3
     - Without the request in cycle 1 of every slot, all 17 items pass and
       the worst latency stays 13 cycles. The wake-up is not asserted to the
       cycle at the pins.
   * - T4, S4
     - Documents. The compare that S4 registered at the view changes timing,
       not function.
   * - S3
     - Nothing in the RTL was changed.
   * - D2
     - At an even band split the placement met setup after repair, and the
       routed layout met it too in the router's timing. Only the global
       routes lost it, which no check judges, so ``make BLOCK=hogfish64
       place-modes`` cannot see the undoing.
   * - D3
     - ``make BLOCK=hogfish64 fill-timing`` already fails its loss limit
       (pending), so its undoing cannot turn a passing item into a failing
       one.

Speed grade at 133 MHz
======================

The plan of ``hogfish133`` was reviewed against the requirements in the same
way, by recomputation only and before its first synthesis, with the budgets
as the target. It raised five faults, and the plan was changed for each. Its
IDs repeat those of the fourth review, so a finding below is cited with the
grade's name (``hogfish133`` S3).

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - S1
     - Release 1.1 fills 0.5965 of the core (745,718 um\ :sup:`2` of cells
       and 1,040,813 um\ :sup:`2` of macros in 2,995,121 um\ :sup:`2`)
       against the floorplan check's ceiling of 0.60. The derivative's repair
       transition of 0.8 ns adds about 19,000 um\ :sup:`2` here and its 444
       spares about 1,500 um\ :sup:`2` more, which gives about 0.603 before
       any upsizing for 7.5 ns.
     - high
     - The spares stay at the 364 of release 1.1, the repair transition is
       applied only where a net needs it, and the first synthesis at 7.5 ns
       sets the budget. A higher ceiling for the grade needs a written reason
       and a global route with no overflow.
     - ``make BLOCK=hogfish133 check-floorplan`` and
       ``check-layout-floorplan`` on the placed and routed layouts, with the
       global-route overflow in *runs/hogfish133_first_placement*: 0.586
       placed and 0.594 routed, 28 gcells over capacity at global route, and
       the ceiling not raised.
   * - S2
     - Port delays count from the mean register arrival, so the insertion
       cancels. An output register on a branch as short as that of the SRAM
       clock pins arrives 0.94 ns before the 2.13 ns mean at the slow corner,
       which fails the sign-off's ``clocks`` check, and 0.41 ns early at the
       fast corner, which leaves about -0.2 ns of hold on ``eligible_*``
       after 0.15 ns of clock-to-output.
     - high
     - The eligible output registers stay on the balanced engine branch.
       The 3.5 ns inside the block are clock-to-output and wire, counted from
       the mean.
     - The sign-off's ``clocks`` and ``slack`` checks on the grade, with the
       worst ``eligible_*`` output setup and hold paths at both corners in
       *runs/hogfish133_first_pass*: both checks passed, with +2.398 ns of
       setup at the slow corner and +0.123 ns of hold at the fast corner. In
       *runs/release_3_0* both passed again, with +2.209 ns and
       +0.144 ns on the kit's library.
   * - S3
     - The derivative's C1 read needs 6.94 ns in the macro, 0.31 ns through
       the read register's load enable, 0.32 ns of scan-flop setup and
       0.25 ns of uncertainty, 7.82 ns in all, which is -0.32 ns at 7.5 ns
       with no skew. With no SRAM clock offset, a clock tree trial at 7.5 ns
       gave -0.46 ns of read setup and -0.73 ns of macro input hold at the
       slow corner. A rule of no logic between ``DOUT`` and the
       register could not be met with the load enable, and a rule of read
       registers clocked no earlier than the macro allowed a zero offset.
     - medium
     - The macro clock pins must lead the registers by 0.8 to 1.0 ns at the
       slow corner. Read setup, macro input setup and macro input hold are
       checked together at both corners. Only the load enable stands between
       ``DOUT`` and the read register.
     - Placed and routed timing of the read, input setup and input hold of
       every macro at both corners, in *runs/hogfish133_first_placement* and
       *runs/hogfish133_first_pass*: leads of 0.933 and 0.874 ns, reads
       +0.569 ns and up, macro input setup +2.127 ns and hold +0.111 ns and
       up. In *runs/release_3_0*, leads of 0.898 and 0.902 ns routed, and on
       the kit's library reads +0.323 ns and up (D), macro input setup
       +1.380 ns and hold +0.111 ns and up.
   * - S4
     - The power-ratio run started the workload and idle runs without
       ``+period_ns``, so the testbench ran at 8.333 ns and the ratio and
       current density were converted at the wrong period (a current density
       of about 13.2% of the limit reported where 133 MHz gives about
       14.7%). The netlist MBIST run of the testbench fixes its clock at
       8.333 ns.
     - low
     - The power and current-density runs pass ``+period_ns=7.5``, which the
       testbench reads. The documents state that the netlist MBIST run is
       zero-delay at 8.333 ns and that MBIST at 7.5 ns rests on the timing of
       the mbist mode.
     - ``make BLOCK=hogfish133 power-ratio`` and ``current-density``, with
       the period printed, and the MBIST line of
       *runs/hogfish133_first_pass*: 11.2% and 14.9% at a ``clk`` period of
       7.5 ns (11.3% and 14.9% in *runs/release_3_0*), and the ratio refuses activity timed against the constraints of
       another period (``make test-power-checks``).
   * - S5
     - ``RATE`` and ``PERIOD`` count core cycles. A ``RATE`` of 109,227 gives
       100 Mb/s at 120 MHz and 111.1 Mb/s at 133.3 MHz, so firmware that
       keeps its tables of the 120 MHz block shapes every subscriber 11.1%
       fast.
     - medium
     - The register map and the integration notes state that rate increments
       and periods count core cycles, and give the grade's conversion.
     - The rate formula with the figures of both clocks (*Hogfish-SHP
       Specification*, Speed grade at 133 MHz) and the conversion for
       firmware (*Hogfish-SHP Integration Notes*, Hogfish-SHP 133). The
       testbench is not changed for it.

The review also recomputed the static drop (about 0.48% against 1.6%), the
current density (about 14.7% of the limit against 70%), the idle ratio, the
paths of the MBIST collars, the crossing bound and the read address of D, and
found that all hold at 7.5 ns. It did not reach the growth of the fill's
keep-out at 7.5 ns (every net under 1.5 ns of slack, 3,443 nets at 8.333 ns,
against a lowest Metal2 window of 29.8%), nor the paths of the credit bypass
and the wheel.
