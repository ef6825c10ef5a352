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
holds 512 first moves. It took 2 minutes 39 s.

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

Open items
----------

* The ECO's routed netlist did not exist for these runs. The netlist that
  passed is the ECO's RTL synthesized alone, without scan chains and not
  placed, so ``+scan_chains`` was not exercised on the ECO.
* Release 1.0 cannot be shown to fail from a random start, because it passes
  every random run. The random checks were seen to fail on the runner's bad
  inputs instead.
* That registers start random was checked only on the 1.0 netlist, with a
  probe on every flop that is not part of the repository: at 0.5 ns under
  seed 1 none of 5,975 flops was unknown and 1,936 were 1, and in four states
  3,801 were unknown.
* The bench does not read ``STATUS`` bit 3 before its first notification, as
  the start-up order in the *Hogfish-SHP Interface* (Register map) asks. Every
  run met its moves in time, so nothing failed from it.
* With ``START_UP_V10_PATCHES`` empty, ``make start-up-v1.0-rtl`` runs 1.0's
  own bench, and every run also fails because no start state is printed.
