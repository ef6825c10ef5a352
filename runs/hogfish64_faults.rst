Hogfish-SHP 64: review faults
=============================

``signoff/hogfish64.toml`` had no ``[[fault]]`` entries, so the derivative's
faults check had nothing to judge. It now has 23, one for each review fix that
a small undoing shows in a passing run. Eleven are the faults of ``hogfish``
moved from the ECO's copy to ``rtl/``, two undo the fixes of release 1.1 inside
``eco/start_up.patch``, and ten are new. Each was first planted by hand in a
scratch copy of the working tree of commit b5d83e6 with the patches of commit
c4e7481, with the derivative's sources made again, and its run was seen to
fail there. Then ``signoff run signoff/hogfish64.toml --only faults --out
/var/cache/h64_F/faults`` passed all 23 on commit c4e7481.

Where each fault is planted
---------------------------

A fix of the 1.0 RTL is undone in ``rtl/``, and the fault's build, ``make
BLOCK=hogfish64 hogfish64-sources``, applies the ECO's, the identity and the
test patches on top of it. ``link_word_forward`` of ``hogfish`` clears the
registered compares of the link words, but the ECO's patch keeps those lines
as the context of its ``commit_same`` hunk and no longer applies. The
derivative's fault therefore takes the forwards out of the ``always_comb``
that uses them, which undoes the same rule. The linked bit is tested in two
lines that the ECO's patch changes or keeps as context, so ``linked_relink``
and ``linked_unlink`` patch the generated copy in ``build/hogfish64/src`` and
need no build. ``start_up_compare`` and ``second_half_block`` turn hunks of
``eco/start_up.patch`` back into context, and ``start_up_sources`` takes the
ECO's patch out of ``DERIVATIVE_PATCHES`` in ``hogfish64/block.mk``. The two
identity faults drop a parameter from the top in ``hogfish64/rtl/hogfish64.sv``.

Every patch was applied in a fresh clone of commit c4e7481 after ``make
BLOCK=hogfish64 hogfish64-sources``, and the sources were made again. All 23
applied without fuzz, and the derivative's patches applied after them without
fuzz or a rejected hunk.

Faults and the runs they fail
-----------------------------

Without a fault the sign-off testbench passed 17 of 17 items in 57 s
(``signoff run signoff/hogfish64.toml --only bench``, commit b5d83e6), and the
four-state start-up runs passed 12 of 12. The table gives the sign-off bench
with each fault, from the hand runs, and the first error of the run that the
fault names. Where all twelve runs fail the bench reports 0 of 12 items.

===================  ==========  ============  ===========  =========================================================
Fault                Finding     Run           Items        First error of the run
===================  ==========  ============  ===========  =========================================================
ring_view_forward    R1          ring_hazards  10 of 17     queue 20 backlogged (1536 bytes) with no ID for 2004
                                                            cycles
credit_bypass        R2          ring_hazards  11 of 17     queue 0 backlogged (1399 bytes) with no ID for 2022
                                                            cycles
timestamp_forward    R2, case 4  ring_hazards  15 of 17     queue 3 over its rate: 713 bytes granted in 336 cycles
ring_op_rate         R3          one_group     15 of 17     queue 114 backlogged (64 bytes) with no ID for 2018
                                                            cycles, then 178.5 ring operations per 1,000 cycles
due_clamp            R4          backpressure  16 of 17     queue 0 backlogged (300 bytes) with no ID for 3601 cycles
activation_due       R4          wrap          11 of 17     no ID within 200 cycles of the first enqueue after 40,000
                                                            idle cycles
linked_relink        R5          rate_change   0 of 12      queue 0 granted with no backlog, 4202 cycles after it
                                                            emptied
linked_unlink        R5          rate_change   8 of 17      64 bytes still backlogged 4000 cycles into the drain
enable_ahead         R6          latency       0 of 12      no ID within 200 cycles of the first enqueue after reset
mbist_hold           R7          tap_mbist     16 of 17     notify_ready high while the core is held
dequeue_clamp        R8          resets        14 of 17     BACKLOG(16) read 4294945922, expected 0
tdo_falling          R10         tap_mbist     14 of 17     tdo_enable 0 in state TAP_SHIFT_DR
grant_outstanding    case 1      backpressure  8 of 17      queue 0 granted with no backlog, 61 cycles after it
                                                            emptied
link_word_forward    case 2      ring_hazards  11 of 17     queue 16 backlogged (1536 bytes) with no ID for 2021
                                                            cycles
next_link_forward    case 2      ring_hazards  13 of 17     1536 bytes still backlogged 30000 cycles into the drain
tail_cancel          case 2      ring_hazards  15 of 17     queue 27 backlogged (64 bytes) with no ID for 1551 cycles
rotation_check       case 3      backpressure  16 of 17     queue 0 backlogged (300 bytes) with no ID for 3601 cycles
emptied_exclusion    case 5, T2  ring_hazards  14 of 17     queue 29 backlogged (64 bytes) with no ID for 1555 cycles
second_half_block    S2          rate_change   16 of 17     S2 only member: a link behind a move and an unlink of the
                                                            moved queue waited 15 cycles, at most 12
identity_version     D4          ring_config   0 of 12      VERSION read 48530001, which gives 44 groups, expected
                                                            48534001 for 64 groups
identity_idcode      D4          ring_config   14 of 17     IDCODE read 14853001, part number 4853, expected
                                                            14840001 for block hogfish64
===================  ==========  ============  ===========  =========================================================

``identity_version`` fails every run, because the testbench's model checks
each ``VERSION`` read, and ``ring_config`` is the run whose identity check
names the group count. ``tdo_falling`` launches ``tdo`` and ``tdo_enable``
from the TAP state of the rising edge at the next falling edge, so the
testbench, which samples at the falling edge as the chip's retiming flop does,
finds ``tdo_enable`` low in Shift-DR.

The two faults of the start-up runs have the command ``make BLOCK=hogfish64
start-up-rtl START_UP_MODES=four-state START_UP_JOBS=3 SIM_THREADS=1``, which
passed 12 of 12 runs in 16 s without a fault, every first move from an unknown
group (1,378). With either fault it printed::

    Start-up: four-state workload FAIL (1.7 s, BENCH FAIL: workload, stopped after 10 errors, 10 error lines, 512 profiles without the group of their last move), log build/hogfish64/start_up/rtl/four-state/workload.log
    Start-up: four-state first moves 0 equal to the start group, 0 different, 1187 unknown
    Start-up: FAIL (12 of 12 runs)

and the first error of ``workload`` was ``SHAPE(0) read 00Xx1000 2072 cycles
into its read-back, group 0 written``. ``start_up_sources`` also fails
``rate_change`` of the sign-off bench (16 of 17 items), with the S2 error of
``second_half_block``, as release 1.0 does.

Sign-off faults check
---------------------

On commit c4e7481, with the derivative's layout and fill built in
``build/``::

    signoff 1.6d: hogfish64 (block, ihp-sg13g2); logs in /var/cache/h64_F/faults
    PASS  faults       23 of 23 items passed, 960 s
            pass start_up_compare: the command exited with 2 and printed 'Start-up: FAIL'
            pass start_up_sources: the command exited with 2 and printed 'Start-up: FAIL'
    SIGNOFF PARTIAL hogfish64 (not signed off): 1 passed; not run: lock, design, bench, ...

Each bench fault was caught by the run that it names, and the check quoted
the same error as the table above. The check took 16 minutes of wall time and
81 minutes of processor time, so it ran its copies side by side on about five
cores, while the machine's load average from other work read 15 to 20.

=====================  =========  ===========
Faults check           Before     After
=====================  =========  ===========
``[[fault]]`` entries  0          23
Result                 N/A        23 of 23
Time                   0          960 s
=====================  =========  ===========

Undoings that no check sees
---------------------------

These undoings were planted by hand in the same way, and none made a passing
item fail. They have no fault, and the design review lists each with its
reason.

.. list-table::
   :header-rows: 1
   :widths: 20 10 45 25

   * - Undoing
     - Finding
     - Change
     - Seen
   * - Macros held only in test mode
     - R7
     - ``memory_hold = test_mode`` in ``hogfish.sv``
     - bench 17 of 17, netlist ``tap_mbist`` passed
   * - Asynchronous port reset
     - Case 6
     - ``or negedge rst_n`` on the enables of ``hogfish_mem_port``
     - bench 17 of 17
   * - Decision dropped
     - T1
     - A decision writes head and tail only of an active group
     - bench 17 of 17
   * - No cycle-1 request
     - T3
     - ``phase[1]`` left out of ``engine_enable``
     - bench 17 of 17, worst latency 13 cycles
   * - Link without the linked bit
     - R5
     - ``~work_linked`` left out of ``work_link``
     - bench 17 of 17
   * - Halos of 40 um
     - R9
     - ``set halo 40.0`` in ``flow/macros.tcl``
     - floorplan step stopped
   * - Even band split
     - D2
     - ``LOWER_BAND_SHARE := 0.5``
     - place-modes passed, routes met setup

The RTL has no scan chains, so the random patterns of ``tap_mbist`` reach the
macro pin registers only in a netlist. The macro hold was therefore also
undone in a scratch build to the routed netlist (``make BLOCK=hogfish64
hogfish64-sources final``), and a four-state run of ``tap_mbist`` on it
passed (6.2 s, ``START_UP_MODES=four-state START_UP_RUNS=tap_mbist`` with the
start-up runner on ``build/hogfish64/phys/final/final.v``). That run reads
back 4 of the 512 profiles and 8 of the 64 periods after the patterns.

With 40 um halos on every side, the macro placement of ``make BLOCK=hogfish64 floorplan`` stopped with EF at x =
1,581.06 to 2,001.01 um, past the core's east edge at 1,870.08 um, so no
floorplan reached the flow's gates or ``check_floorplan``.

At the even band split the scratch build gave, in 562 s for place-modes and
the layout:

=======================================  ==============  ==========
Step (slow corner, setup)                Share 0.65      Share 0.5
=======================================  ==============  ==========
Placement before repair                  +0.512 ns       -1.480 ns
Placement                                +0.532 ns       +0.474 ns
Global routes as built                   +0.413 ns       -5.692 ns
Global routes after repair               +1.267 ns       -0.985 ns
Detailed routes                          +1.198 ns       +0.585 ns
=======================================  ==============  ==========

The share 0.65 figures are those of this branch's own build of the layout.
``make BLOCK=hogfish64 place-modes`` has no slack limit and exited 0 at 0.5.
The routed layout met setup and hold (+0.101 ns) in the router's timing. The
sign-off timing was not run on it, because that needs the fill as well.

Fourth candidate and the linked bit
-----------------------------------

The emptied-ring case of ``ring_hazards`` unlinked the last queue of groups
13, 29 and 41. The last tournament stage takes group g as candidate g / 16,
so the case never reached candidate 3 (groups 48 to 63). A probe bound into
the wheel now counts the decisions that the exclusion changed, those where
the candidate's group was just emptied, no recent service blocked it, and it
would have won without the exclusion. On the testbench of release 2.0 the
probe runs counted these per candidate:

================  ===  ===  ===  ===
Run               0    1    2    3
================  ===  ===  ===  ===
``ring_hazards``  71   18   18   0
``one_group``     99   75   78   81
``rate_change``   0    0    0    53
``random``        3    18   11   16
================  ===  ===  ===  ===

Candidate 3 was therefore reached, but not by the run aimed at the
exclusion, which is why only ``one_group`` failed without its term. Group 61
with queues 37 and 38 is now a fourth case, at the same 12 offsets. The
probe runs fail where a candidate in use counts no changed decision, and
``ring_hazards`` now counts 18 at each of the four. The fault
``emptied_exclusion_last`` removes the exclusion at candidate 3 alone.

The link manager asks for a link only when an enqueue finds a backlog of 0,
and it forwards the backlog of the notification just ahead, so a second
enqueue behind a pending link asks for nothing. ``rate_change`` now sends a
second enqueue of queue 214 0 to 23 cycles behind the one that links it, and
both enqueues 0 to 92 cycles into a move of the queue between groups 62 and
63, and checks one ID a packet in the group of the last move. A probe bound
into the ring operation unit counts the enqueues that reach the backlog
update while a link or a move of their queue is still queued or in flight,
and the links that commit on a linked queue. The new phase counted 36 and 6
such enqueues. On the testbench of release 2.0 the probe runs had already
counted 213, 200 and 144 enqueues behind a link in ``rate_change``,
``ring_hazards`` and ``latency``, and 54 behind a move in ``rate_change``.
No link committed on a linked queue in any run, with or without the
refusal. With the backlog forward of the link manager taken out instead,
the probe counted 33 links refused as linked in the new phase, so the
counter does see the event.

=====================================  ===========================  ===========================
Undoing (sign-off testbench)           Before                       After
=====================================  ===========================  ===========================
Exclusion at candidate 3 alone         ``one_group`` fails,         ``ring_hazards`` and
(``emptied_exclusion_last``)           ``ring_hazards`` passes      ``one_group`` fail, 15 of 17
``emptied_exclusion``                  ``ring_hazards`` fails, 14   ``ring_hazards`` and
                                       of 17                        ``random`` fail, 14 of 17
Link refusal (``~work_linked`` left    17 of 17                     17 of 17
out of ``work_link``)
=====================================  ===========================  ===========================

With ``emptied_exclusion_last`` the first error of ``ring_hazards`` was::

    ERROR 488569.5 ns, cycle 58624: queue 38 backlogged (64 bytes) with no ID for 1542 cycles

The new checks were each seen to fail on a bad input. The count check of
the exclusion failed with the fourth case left out of the run (``no decision
at candidate 3 of the last stage met the exclusion of an emptied group``),
and the count check of the races with the enqueues sent 200 cycles behind
the link and 400 cycles into the move (``enqueues met 24 links and 0 moves
of their queue``). The ID checks were run on a copy of ``rate_change`` cut
down to the new phase. They failed with the backlog forward taken out
(``queue 214 got 1 IDs for two packets, second enqueue 0 cycles behind the
first``) and with ``linked_unlink`` (``queue 214 got 0 IDs for two packets in
group 63, enqueues 60 cycles into its move``).

The sign-off testbench passed 17 of 17 items in 84 s (``signoff run
signoff/hogfish64.toml --only bench``), against 85 s before, and the probe
runs passed 12 of 12 (``make BLOCK=hogfish64 bench-probes``, 24 s).
``emptied_exclusion_last`` was seen to fail by hand, with the derivative's
sources made again and the sign-off testbench run on them. The sign-off's
faults check was not run, because it chooses its own parallel copies, about
five cores here, above the four that these runs may use.

Weaknesses
----------

- Closed. The emptied-ring case of ``ring_hazards`` reached candidates 0, 1
  and 2 of the last tournament stage through groups 13, 29 and 41, and with
  the exclusion of candidate 3 alone removed only ``one_group`` failed.
  Group 61 now reaches candidate 3, and ``emptied_exclusion_last`` fails
  ``ring_hazards`` (Fourth candidate and the linked bit).
- Answered, with no fault. A link of a queue that is already linked is
  refused by the linked bit, and with that refusal taken out the bench still
  passes 17 of 17 items. No sequence at the pins asks for such a link, and
  the probes counted none in any run, although enqueues behind a pending
  link of their queue and inside its move occur in ``rate_change``. Only the
  move and unlink side of the linked bit has a fault.
- Closed: the check of R7 that profiles and periods survive random scan
  patterns read back 4 of 512 profiles and 8 of 64 periods, and its netlist
  run passed with the macro hold undone. It now reads back every profile and
  period after a scan mode left inside a full shift, and fault
  ``macro_hold`` fails it on the routed netlist (*Hogfish-SHP: R7's macro
  hold on the netlist*).
- The sign-off's faults check chose its own parallel copies, about five cores
  on average, and has no setting in the configuration for it.

Not checked
-----------

No fault rebuilds the layout, and the time-outs of the faults check are not
printed. ``macro_hold`` edits a copy of the routed netlist instead. On three threads a build to the routed netlist took 2 to 9 minutes
here, with the machine's load, and the fill about 14 more. The timing of
``tdo`` against its 25 ns budget is checked only on the fixed layout, and
the gate-level runs of the sign-off were not tried on any undoing.
