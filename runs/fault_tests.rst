=======================================
Fault tests and the latency at the pins
=======================================

The testbench now times the due-to-output latency from the pins and registers
alone, and every fix of the design reviews is planted back as a fault that a
named run must catch. The runs below were made on the RTL with the ``DUE(g)``
registers and the due-time read copy in the wheel.

Latency at the pins
===================

The ``latency`` run reads ``DUE(g)`` once after the ID of each activation and
once after the ring of the group has emptied. The time base is known in every
cycle from the release of ``rst_n`` (*Hogfish-SHP Interface*, Time base). The
first read gives the due time after s services, where s lies between the IDs
seen before the read and one more than those seen when it returned. Of these
candidates, which are one period apart, the testbench takes the one that puts
the activation before its own ID and less than a period ahead of it. Service
k then falls due where the time base equals the activation's due time plus k
periods. The read at the close must show the due time after every service
with an ID, or one more for a service that reached the emptied queue before
its unlink, and the episode fails otherwise.

A decision is timed when no other group was due between its falling due and
its ID, counting another group as due from its falling due to its own ID,
and no other ID was at the pins in between. Each timed latency must be 0 to
14 cycles, and the worst is printed as ``FIGURE due_latency_cycles``.

======================  ==========  =========  =========  =========  =====
Timing                  Decisions   11 cycles  12 cycles  13 cycles  Worst
======================  ==========  =========  =========  =========  =====
Pins, sign-off bench    535         178        169        188        13
Pins, simulator         535         178        169        188        13
Wheel probe, simulator  535         178        169        188        13
======================  ==========  =========  =========  =========  =====

In the simulator, where the probe is bound into the wheel, all 535 decisions
were timed by both and every pair agreed. The sign-off bench printed:

::

    [76596] 535 uncontended decisions timed at the pins from DUE reads, worst 13 cycles
    FIGURE due_latency_cycles 13
    figures: ... bench_due_latency_cycles=13 ...

Faults
======

Each patch in ``tests/cases/faults/`` undoes one fix and is listed under
``[[fault]]`` in ``signoff/hogfish.toml`` with the run that must fail. The
faults check passed 11 of 11, with these first errors:

====================  ==========================  ==============  ==================================================
Patch                 Fix undone                  Run             First error
====================  ==========================  ==============  ==================================================
ring_view_forward     R1, rule 2 view forward     ring_hazards    queue 20 backlogged (1536 bytes) with no ID for
                                                                  2062 cycles
credit_bypass         R2, credit bypass           ring_hazards    queue 0 backlogged (1370 bytes) with no ID for
                                                                  2051 cycles
timestamp_forward     R2, case 4                  ring_hazards    queue 3 over its rate: 731 bytes granted in 417
                                                                  cycles
due_clamp             R4, lateness clamp          backpressure    queue 0 backlogged (300 bytes) with no ID for
                                                                  3557 cycles
grant_outstanding     case 1                      backpressure    queue 0 granted with no backlog, 42 cycles after
                                                                  it emptied
dequeue_clamp         R8                          resets          BACKLOG(16) read 4294952959, expected 0
enable_ahead          R6                          latency         no ID within 200 cycles of the first enqueue
                                                                  after reset
emptied_exclusion     case 5, last stage          ring_hazards    queue 29 backlogged (64 bytes) with no ID for
                                                                  1547 cycles
link_word_forward     rule 1                      ring_hazards    queue 16 backlogged (1536 bytes) with no ID for
                                                                  2012 cycles
next_link_forward     rule 4                      ring_hazards    queue 20 backlogged (1536 bytes) with no ID for
                                                                  2059 cycles
tail_cancel           tail cancel                 ring_hazards    queue 27 backlogged (64 bytes) with no ID for
                                                                  1548 cycles
====================  ==========================  ==============  ==================================================

Before the new tests, the tail cancel was caught only by ``random`` and
``resets``, and the exclusion of an emptied group only by ``random`` and
``one_group``, not by the run aimed at them.

New tests
=========

``ring_hazards`` ends with collisions on groups decided every 6 cycles, so a
decision falls in every second slot. Offsets from an ID of a busy queue move
each case across both slots and all three cycles. Answers of chosen queues are
held back and released with a following enqueue, so that the unlinks and the
link run in consecutive slots.

===============================================  ==================================================
Case                                             Catches
===============================================  ==================================================
Links of 31 and 32 into the one-queue ring of    rule 4 (case 2 of the ring change)
30 (12 offsets)
Unlink of 25 in the ring 24, 25, 26, then a      tail cancel, rule 2 (unlink of the served head in
link of 27 (18 offsets)                          the decision's slot, and right after it)
Unlinks of 25 and its successor 26 in            rule 1 (neighbours in consecutive slots)
consecutive slots, then a link of 27
(18 offsets)
Unlink of the last queue of groups 13, 29 and    exclusion of an emptied group, one case for each
41, then a link into the emptied ring            of the tournament candidates 0, 1 and 2
(12 offsets each)
===============================================  ==================================================

A broken ring shows as a backlogged queue that is never served again (the
liveness bound is 1,500 cycles), an ID for a queue with no backlog, or a queue
that cannot be linked again. On scratch copies with the whole candidate check
of the last stage stuck at 0 for one candidate, ``ring_hazards`` failed for
each of candidates 0, 1 and 2 (queues 29, 34 and 36 never served). For
candidate 1 it was the only run that failed.

Mutants
=======

The sign-off mutants check on this RTL and testbench passed, and left five
survivors:

::

    note: survivor 2 (all): rtl/hogfish_wheel.sv:304: 'stage2_blocked[candidate] = (serve_valid & (serve_group == stage2_index[candidate])) |' stuck at 0, in the logic of u_engine.u_wheel.stage2_blocked
    note: survivor 3 (all): rtl/hogfish_mbist_collar.sv:46: u_engine.u_mem_l2.u_collar.port_b_q stuck at 1
    note: survivor 12 (all): rtl/hogfish_clocking.sv:28: 'wheel_enable | engine_enable' stuck at 1, in the logic of u_clocking.wheel_request
    note: survivor 28 (all): rtl/hogfish_config.sv:256: '~target_write' stuck at 1, in the logic of u_engine.u_config.profile_read_next
    note: survivor 100 (control): rtl/hogfish_ring_ops.sv:421: '~work_single' stuck at 1 in 'work_unlink & ~work_single', in the logic of u_engine.u_ring_ops.write_previous_b

In the mutated netlist, survivor 2 clears only the three served-group terms
of candidate 2 and keeps the emptied-group term. A group accepted in one slot
is masked at the entry of the next, so no served group reaches the last stage,
and the terms are a second guard that no input can reach. Survivor 100 adds
an L2 port B write on the unlink of a ring's last queue. Its data is the
previous link of that queue as read and forwarded, and in all twelve runs in
the simulator every one of 2,713 such unlinks had the queue itself as its
previous link, so the write stores the value that the word already holds.
Survivors 3, 12 and 28 are the old ones, caught by the probe tests of the
simulator only.

Not checked
===========

The round order of a ring is not checked at the pins. A visit to a queue
whose grant is outstanding issues nothing, so the IDs do not show every
decision, and the tests rely on liveness, on no ID for an empty queue and on
relinking every queue. No macro model with a fault hook was written, so
survivors 3 and 28 still have no sign-off test.

The simulator runs started registers and memories at 0. From unknown contents
every run failed, because the group field of P is written only by a move, and
the first move of a queue compares the new group with the unknown old one and
ends there, so ``SHAPE`` reads and the link of the queue stay unknown.
