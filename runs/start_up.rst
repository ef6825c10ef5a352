Start-up from unknown and random states
=======================================

After power-up and after MBIST the profile and period macros hold undefined
values (*Hogfish-SHP Specification*, Resets and initialisation). Release 1.0
was only ever simulated with every register and memory started at 0, or in
two states. These runs start the testbench with each register that has no
reset and each macro word unknown (four-state), and from random two-state
values drawn from a seed, on the RTL and on a netlist.

Cause
-----

In release 1.0 the first half of a move compares the group that it reads from
the profile with the new group and ends when they are equal. After power-up
that group is unknown, so in four states the move of every queue neither
ends nor goes on, the group is never written, and the queue is never served.
Every one of the twelve runs fails. From random two-state values 1.0 passes,
because any definite old group leads either to a relink or to a group that is
already right.

::

    ERROR 389108.2 ns, cycle 46656: queue 0 backlogged (16000 bytes) with no ID for 9321 cycles
    BENCH FAIL: workload, 2 errors
    Start groups: 0 profiles hold the group of their last move, 512 do not, the first queue 0 with xxxxxx for 0

On the 1.0 netlist the unknown group spreads further, and ``eligible_valid``
is unknown from the first decision on:

::

    ERROR 26782.6 ns, cycle 3214: unknown output: notify_ready 1 eligible_valid x

Fix
---

The ECO (``eco/start_up.patch``) compares the groups only for a linked queue.
A queue that is not linked always goes on to the second half, which writes the
new group, and the sweep leaves every queue unlinked. The testbench changes
are in ``eco/tests.patch``. Both are applied by ``make eco-sources``.

With the fixed RTL two four-state runs still failed. ``ring_config`` reads
``RATE(7)`` and ``SHAPE(7)`` after a ``RATE(7)`` write alone, which only
stages the rate, and ``tap_mbist`` reads ``PERIOD(2)`` to ``PERIOD(7)``, which
were never written. The *Hogfish-SHP Interface* (Register map) leaves all of
these undefined. The ring master failed every unknown data word at the pins
and then dropped it, so each such read also ended in a frame that seemed lost:

::

    ERROR ring 66107.1 ns: frame not returned within 1,000 ring cycles
    ERROR ring 66787.1 ns: ring_out_data unknown for word 2
    ERROR ring 66827.1 ns: ring_out_data unknown for word 3

The data words of a fetch come from the ring node's read-data register and
from nothing else, so an unknown read word cannot reach any later frame. In
the same runs every later frame and read came back known and correct. Both
failures are reads of undefined values, not design faults.

The bench now reads a register that the model does not yet know through a
read that allows unknown data words in a served fetch. The header and address
words, and every word of every other frame, are still checked, and a defined
register that reads unknown still fails. The model's own comparison already
skipped profiles and periods not written since power-up or MBIST. Three more
changes came from the netlist runs:

* The scan entry in ``tap_mbist`` released the resets and raised ``scan_en``
  at the tck edge before the one at which ``test_mode`` rises. From a random
  start the chains shifted a read and a write into the L1 port B registers
  while the macros were not yet held. The bench now waits one more tck cycle.
* ``ring_config`` sent a dequeue to queue 40, which was never configured.
  From a four-state start that left the clock gate requests of a netlist
  unknown. The underflow is now taken from queue 9, whose profile is written.
* On a netlist the bench takes ``+scan_chains`` and leaves ``scan_out``
  unchecked in functional mode, since the chains drive it from flops without
  reset. On the RTL ``scan_out`` is tied low and still checked.

Probes
------

Probes in the simulator's own file list (``tb/hogfish_binds.sv``) watch the
kit's macro models, so they work on the RTL and on a netlist alike. Each run
prints the start state of every macro at 0.5 ns, before the first clock:

::

    Start state: p, 512 words, 0 zero, 512 unknown, 512 equal to word 0      (four-state)
    Start state: p, 512 words, 0 zero, 0 unknown, 1 equal to word 0          (random:1)

The move probe compares each queue's first move, as the moves FIFO takes it,
with the group that the profile word held from the start. At the end every
queue must hold the group of its last move, unless a BIST write or a core
reset dropped that move:

::

    Start groups: 512 first moves, start group equal 8, different 504, unknown 0
    Start groups: 512 profiles hold the group of their last move, 0 do not

Running
-------

================================  ==========================================================
Command                           Runs
================================  ==========================================================
``make start-up-rtl``             The ECO's RTL, every run four-state and from seeds 1, 2, 3
``make start-up-netlist``         A netlist (``START_UP_NETLIST``, by default the ECO's
                                  final netlist): every run four-state, and ``workload``,
                                  ``tap_mbist``, ``resets``, ``ring_config`` and ``idle``
                                  from seed 1
``make start-up-v1.0``            The same on release 1.0's RTL and routed netlist, under
                                  the ECO's bench
``make test-start-up``            The runner on bad inputs
================================  ==========================================================

A run passes when the simulator exits 0, its last verdict is ``BENCH PASS``,
no line reports an error, it ends within ``START_UP_TIMEOUT`` (600 s), every
macro starts as its form requires, and every profile holds the group of its
last move. Four-state words must all be unknown. Random words must be known,
not all 0 and not all equal. Each random seed must also meet at least one
first move with the start group equal to the new one and one with a
different group. The last line is ``Start-up: PASS (...)`` or
``Start-up: FAIL (n of m runs)``.

A netlist run takes 1 to 8 s in four states and 4 to 152 s from a random
start (``tap_mbist`` 130 to 152 s, ``workload`` 75 to 105 s). The twelve
random runs of one seed took 1,020 s of simulation on the 1.0 netlist, about
six minutes three at a time, so ``start-up-netlist`` runs a subset that still
holds 512 first moves. It took 2 minutes 39 s. On the ECO's routed netlist
with the read-back bench, in two runs on a shared machine, a run took 2 to
24 s in four states and 5 to 225 s from seed 1 (``resets`` 184 and 225 s,
``tap_mbist`` 155 and 172 s, ``workload`` 115 and 125 s), and
``start-up-netlist`` took 3 minutes 42 s and 4 minutes 27 s.

Results
-------

==========================================  ==============  ==================  ==========================
Sources                                     Four-state      Random 1, 2, 3      First moves, equal and
                                                                                different (seeds 1, 2, 3)
==========================================  ==============  ==================  ==========================
1.0 RTL, 1.0 bench                          0 of 12         \-                  \-
1.0 RTL, ECO bench                          0 of 12         36 of 36            17/1229, 31/1215, 14/1232
ECO RTL, 1.0 bench                          10 of 12        12 of 12 (seed 1)   \-
ECO RTL, ECO bench                          12 of 12        36 of 36            17/1229, 31/1215, 14/1232
1.0 routed netlist, ECO bench               0 of 12         5 of 5 (seed 1)     8/558
ECO synthesized netlist, ECO bench          12 of 12        5 of 5 (seed 1)     8/557
==========================================  ==============  ==================  ==========================

The four-state runs of the ECO RTL met 1,246 first moves, all of them with an
unknown start group. ``ring_config`` read 4 unknown data words and
``tap_mbist`` 6, all from registers not yet defined. The sign-off bench with
both patches passed, 17 of 17 items, with the same figures as release 1.0
(333.3 decisions per 1,000 cycles, 249.3 ring operations per 1,000 cycles, 13
cycles due to ID).

The runner rejected each bad input of ``make test-start-up``:

=====================================  =====================================================
Bad input                              Reason printed
=====================================  =====================================================
A bench that never ends                time-out after 5 s, no verdict
A bench that prints no verdict         no verdict, start state of 0 macros, not 10
Random start with every word alike     nf starts with every word equal to word 0, and the
                                       same for the other nine macros
``idle`` alone from seed 1             random:1 missed a start group equal to its move or
                                       one different from it
Release 1.0 RTL, four-state            BENCH FAIL: workload, 2 errors, 512 profiles without
                                       the group of their last move
=====================================  =====================================================

Start-up order and findings S1 to S3
------------------------------------

Every run follows the start-up order of the *Hogfish-SHP Interface*
(Register map). It reads ``STATUS`` once the sweep has ended, writes ``RATE``,
``SHAPE`` and ``PERIOD``, and then reads ``SHAPE(q)`` of every queue it wrote
until the group field holds the written group, before the first notification
of any of them. It does the same when it brings new queues into service while
others run, after each move of S2 and after the repair of S3. The read-back
is described in the next section.

Three directed cases cover findings S1 to S3 of the *Hogfish-SHP Design
Review*. Each prints a line per case. The lines below are from the sign-off
bench.

=======  ===============  ==================================  ======================================
Finding  Run              Case                                Fails on
=======  ===============  ==================================  ======================================
S1       ``ring_config``  Eight queues get their first        ``SHAPE(q)`` without the written
                          ``SHAPE`` write while 32 busy       group 2,048 cycles into its
                          queues ask for a ring operation in  read-back or with another burst,
                          every slot, are read back and then  ``STATUS`` bit 3 set, no ID within
                          get a packet each                   968 cycles of the enqueue
S2       ``rate_change``  Move of queue 210 as the only       The link of queue 212 waits more than
                          member, tail and head of its ring,  12 cycles longer than without the
                          its unlink and two links sent 0 to  move, ``SHAPE`` not the new group, a
                          23 cycles after the ``SHAPE``       queue of the case not served, a wrong
                          frame                               ``BACKLOG`` or ``CREDIT``
S3       ``resets``       Core reset 0 to 31 cycles after     Burst not the new one, group neither
                          the ``SHAPE`` frame of queue 40,    old nor new, no reset that kept the
                          idle and linked, then the repair    old group, wrong values after the
                          of the *Interface* (Resets)         repair, no ID after it
=======  ===============  ==================================  ======================================

::

    S2: without a move queue 212 served 32 to 34 cycles after its enqueue
    S2 head: queue 212 served at most 46 cycles after its enqueue
    S3 idle: 6 resets kept the old group, 19 served the write again, 7 came after the move
    S3 linked: 9 resets kept the old group, 15 served the write again, 8 came after the move
    S1: queue 349, group 37: group read back at read 1, ID 107 cycles after the enqueue
    S1: 0 SHAPE reads showed an earlier group, 4 STATUS reads right after a SHAPE write, 1050 ring operations so far

The link of queue 212 can wait behind the move for four slots, 12 cycles: the
two that the unlink of queue 210 waits for the second half, the second half
and the unlink. With the second half blocking the unlink through its fetch
stages again it waited 14 or 15 cycles in each position.

The following was measured on 22 December 2026, while the RTL still had
``STATUS`` bit 3 (moves pending). No read found bit 3 set. A temporary probe
on the mover and the ring operation unit, not part of the repository,
measured the twelve runs on the RTL. The 1,864 moves each ended at most 24
cycles after the moves FIFO took them, and the mover alone held one for at
most 9 cycles. The next register access started 39 cycles after that at the
soonest, because the crossing completes its four-phase handshake first. So at
120 MHz and 25 MHz a ``STATUS`` read after a ``SHAPE`` write always finds the
move done, and no test at the pins can see bit 3 set. Mutant 17 of the
sign-off draw (``mover_busy`` stuck at 0 in ``moves_pending``) survived for
that reason, and ``STATUS`` bit 3 tied to 0 passed all 17 items of the bench.
The bit has since been removed.

A core reset up to about 15 cycles after the ``SHAPE`` frame returns finds the
write still open in the crossing. The crossing serves it again after the
sweep, and the write commits the staged rate, which the reset has cleared, so
``RATE(q)`` reads 0 with the new burst and group. The *Hogfish-SHP
Interface* (Resets) now states this, and its repair reads back ``RATE`` and
``SHAPE`` of the queues written just before the reset and repeats both writes
where either differs. The test follows it, then reads ``SHAPE`` back until the
new group shows before it sends the next packet.

Two faults undo fixes in the ECO's copy of the RTL. Each passes without the
patch. Both were applied again to a scratch copy with the read-back bench, and
each still fails its run.

=============================  ===================================  ==========================================
Patch                          Run                                  Result with the patch
=============================  ===================================  ==========================================
``start_up_compare.patch``     ``make start-up-rtl                  ``Start-up: FAIL (12 of 12 runs)``. The
                               START_UP_MODES=four-state``          first error of ``workload`` is now
                                                                    ``SHAPE(0) read 00Xx1000 2072 cycles into
                                                                    its read-back, group 0 written``
``second_half_block.patch``    Sign-off bench, ``rate_change``      ``S2 only member: a link behind a move and
                                                                    an unlink of the moved queue waited 15
                                                                    cycles, at most 12``, in all three
                                                                    positions
=============================  ===================================  ==========================================

===============================  ===============  ===============  ===============
Sign-off figures                 Before S1 to S3  With bit 3       Read-back
===============================  ===============  ===============  ===============
Bench runs, one after another    8.7 s            11.2 s           11.4 s
``rate_change``, ``resets``      0.7 s, 0.9 s     2.4 s, 1.8 s     2.8 s, 1.8 s
``bench_idle_start_ns``          31,867           33,507           38,547
``bench_workload_start_ns``      311,347          312,789          680,710
Mutants, all modules             25 of 30         25 of 30         26 of 30
Mutants, control                 19 of 20         19 of 20         19 of 20
===============================  ===============  ===============  ===============

``make start-up-rtl`` passed 48 of 48 runs, with 1,291 first moves from an
unknown group in four states and 18, 31 and 15 first moves equal to the start
group for seeds 1, 2 and 3, with bit 3 and again with the read-back.
``make start-up-v1.0-rtl`` fails 15 of 48 runs: the twelve four-state runs,
and ``rate_change`` from each random start, where release 1.0 holds the
unlink behind the second half for 14 or 15 cycles. The other 33 random runs
pass on 1.0. With the read-back the four-state runs of 1.0 fail at the
read-back itself, because the group of a move from an unknown group is never
written.

Read-back instead of STATUS bit 3
---------------------------------

``STATUS`` bit 3 (moves pending) has been removed from the RTL, because no
read at the pins could find it set (see above). The model no longer knows the
bit, so every ``STATUS`` read must show bit 3 at 0, like every bit that the
register map does not list. In S1 every second new queue reads ``STATUS``
right after its ``SHAPE`` write, where a move is most likely still open.

The start-up order now reads ``SHAPE(q)`` back until its group field holds
the written group. Until a write is read back, a read may show the group
before the write, the group of an earlier write that is not yet read back, or,
after the first write since power-up or MBIST, any value, unknown included.
The burst and bits 31 to 22 must already hold the written values, because the
write sets them at once. A run fails when the group is still not the written
one 2,048 cycles into the read-back of a queue, and a read of ``SHAPE`` through
the model takes the same path while the queue's write is not yet read back.
Each read-back prints a line:

::

    SHAPE of 512 queues read back in 44234 cycles after the start-up writes, 512 reads, 0 with an earlier group

Every read-back in every run showed the written group at the first read, as
the bit 3 measurement predicts. The read-back of 512 queues adds about
44,000 cycles to ``workload``, which moves ``bench_workload_start_ns``.

Both checks were seen to fail on bad inputs. On release 1.0 in four states,
and with ``start_up_compare.patch``, the group is never written. With the
move's group changed (written group XOR 4) or bit 0 of the burst inverted in
the read data, in scratch copies of the RTL, ``ring_config`` failed at once:

::

    ERROR 290827.1 ns, cycle 34872: SHAPE(0) read 00Xx1000 2072 cycles into its read-back, group 0 written
    ERROR 42907.1 ns, cycle 5145: SHAPE(5) read group 7 during its read-back, neither the written 3 nor an earlier one
    ERROR 21547.1 ns, cycle 2584: SHAPE(5) read 00021235 during its read-back, burst 4660 written

With ``STATUS`` bit 3 tied to 1 in a scratch copy of the RTL, ``ring_config``
failed at its first ``STATUS`` read:

::

    ERROR 5467.1 ns, cycle 656: STATUS read 00000009, expected 00000001

Scan mode on the routed netlist
-------------------------------

A routed netlist of the ECO with scan chains failed ``tap_mbist`` in four
states, inside the R7 case (scan mode entered and left through the TAP):

::

    ERROR 48684.4 ns, cycle 5842: unknown output: notify_ready 0 eligible_valid x
    ERROR 50917.9 ns, cycle 6110: unknown output: notify_ready x eligible_valid 0

``eligible_valid`` comes from ``lane_valid[0]`` of the output stage and
``notify_ready`` from the intake's own flop. Both are scan flops, at position
143 of chains 2 and 0. A temporary probe on both flops, not part of the
repository, showed the cause. The chains shifted from cycle 5807 to 6105, and
``eligible_valid`` was unknown at 5842, one cycle after its scan input (the
flop before it in the chain) was unknown. From 6106 ``scan_en`` was low with
test mode still set, so the flops captured from logic fed by registers
without reset, and ``notify_ready`` stayed unknown from 6110 to 6187. At 6188
test mode fell, the hold reset both flops, and every output was known from
then on. Every unknown output fell while scan mode was current, where the
bench already treats no output as defined, so this is not a design fault.
These cycles are from the earlier bench. The read-back bench reaches R7
about 260 cycles later.

The bench now leaves ``notify_ready`` and ``eligible_valid`` unchecked from
the update of ``SCAN_MODE`` to the end of the 24-cycle grace after leaving it,
and checks them before and after. It prints the window:

::

    R7: outputs unchecked in scan mode from cycle 6056 to 6465, unknown in 81 of them

On the RTL the count is 0. With the window closed at the end of the shift on a
scratch copy of the bench, the netlist run failed again in the capture cycles
(``unknown output: notify_ready x eligible_valid 0`` at cycle 6368), so the
check is active right behind the window.

Results with the read-back bench
--------------------------------

=================================================  =====================================================
Run                                                Result
=================================================  =====================================================
Sign-off bench (``--only design,bench``)           14 of 14 and 17 of 17 items
``make start-up-rtl``                              48 of 48 runs
``make test-start-up``                             Every bad input rejected for its own reason
``make start-up-netlist``, routed ECO netlist       12 of 12 four-state, 5 of 5 from seed 1, with 9 first
with scan chains                                   moves equal and 598 different
``make start-up-v1.0-rtl``                         15 of 48 runs fail, as before
Sign-off coverage                                  99.5% of lines, 99.4% of branches
Sign-off mutants                                   26 of 30 over all modules, 19 of 20 in control
=================================================  =====================================================

Five mutants of the draw survive. Survivor 17 of the earlier draw, in the
bit 3 logic, is gone with the bit. None of the five can be seen at the pins:

=========  =============================================  =============================================
Survivor   Change                                         Why no test at the pins sees it
=========  =============================================  =============================================
2          A term of ``stage2_blocked`` in the wheel      The term can never act in the last stage of
           stuck at 0                                     the tournament (*README*, Open items)
3          ``port_b_q`` of the L2 collar stuck at 1       MBIST tests port B twice and still passes
                                                          with sound macros. The MBIST run with faults
                                                          planted behind the macro ports catches it
                                                          (status 423, 623 expected)
12         The wheel clock request stuck on               Only power changes. The ``idle`` check of
                                                          the root gates catches it
28         A profile read beside each profile write       The read data is unused. The macro port rule
                                                          catches it (8 accesses that read and wrote
                                                          one port in one cycle)
99         The ``~work_single`` term of                   It writes the previous link of a queue that
           ``write_previous_b`` stuck at 1                is alone in its ring with itself, the value
                                                          that the word already holds
=========  =============================================  =============================================

The checks that catch 3, 12 and 28 watch the macros and root gates through
probes, so they run only in the simulator's own file list (``make
bench-probes``). Mutants 3, 12 and 28 were applied by hand to scratch copies
of the ECO's RTL and run there with the read-back bench. Each failed its run
as shown, and the unchanged copy passed ``idle`` and ``tap_mbist``.

Open items
----------

* The scan-mode runs above used a snapshot of the ECO's layout (sha256
  c02cb2e75793), which still had ``STATUS`` bit 3. Bit 3 read 0 in every
  ``STATUS`` read of its runs. The release run of 1.1 then ran
  ``make start-up-netlist`` on the released netlist (sha256 4f28f6ec13c9):
  12 of 12 four-state runs and 5 of 5 from seed 1 passed
  (*runs/release_1_1.rst*).
* From a random start release 1.0 fails only ``rate_change``, through the S2
  case. The random checks of the runner were seen to fail on its bad inputs.
* That registers start random was checked only on the 1.0 netlist, with a
  probe on every flop that is not part of the repository: at 0.5 ns under
  seed 1 none of 5,975 flops was unknown and 1,936 were 1, and in four states
  3,801 were unknown.
* With ``START_UP_V10_PATCHES`` empty, ``make start-up-v1.0-rtl`` runs 1.0's
  own bench, and every run also fails because no start state is printed.
* No read-back in the runs found a group other than the written one. The
  branches that accept an earlier group or reject another one ran only on the
  bad inputs above.
* Moves of queues already in service (``random``, the R5 cases of
  ``rate_change``) still send notifications around the move on purpose, and
  read ``SHAPE`` back only where the run reads it anyway.
* ``bench_idle_start_ns`` reads 38,547 and ``bench_workload_start_ns``
  680,710, 21% and 119% above the values of release 1.0, because every run
  now reads ``SHAPE`` back. Both were recorded again for release 1.1.
