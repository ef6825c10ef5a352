=========================
Hogfish-SHP Specification
=========================

Hogfish-SHP is the shaping eligibility engine of a carrier Ethernet traffic
manager. It decides which of 512 subscriber queues may send next on a 10 Gb/s
access uplink. The buffer manager reports each packet that enters or leaves a
queue, and the engine hands the IDs of queues that have earned the right to
send to the scheduler. The block is one flat hard macro (``hogfish``) in IHP
SG13G2, clocked at 120 MHz, with ten SRAM macros and about 32,000 cell
instances. Synthesis must stay under 64,000 cells.

Each queue has a token bucket, set by a rate and a burst, and belongs to one
of ``GROUPS`` rate groups. ``GROUPS`` is a parameter from 32 to 64. The block
is built with 44 (``hogfish_pkg::GROUPS_DEFAULT``), the size that comes
nearest 32,000 instances, and the decision rate does not depend on it. The
derivative ``hogfish64`` is built with the 64 groups that the requirements
plan, and has an outline of its own (see Derivative at 64 groups). The speed
grade ``hogfish133`` is the 44-group block laid out again for 133.3 MHz in the
same outline (see Speed grade at 133 MHz). A group keeps its backlogged queues
in a circular ring and has a period. Each time a group falls due, the engine
serves the queue at the head of the ring. It refills the credit of that queue,
issues the queue ID if the credit is not negative, moves the head on and sets
the next due time one period later. A queue is therefore visited once in every
round of its ring and granted whenever its bucket allows.

You should put queues of similar rate in one group and choose the period so
that each queue is visited more often than it sends packets of the smallest
size you expect. In a ring of n queues with period P, a queue is visited once
in n x P cycles. A visit that finds the credit negative, or a grant still
outstanding, issues nothing.

Operation
=========

Units
-----

==============  ==============================================================
Unit            Function
==============  ==============================================================
Wheel           Holds the 16-bit due time, the active bit and the head and
                tail pointers of each group in flops (``GROUPS`` x 9 each for
                head and tail), and runs a three-stage tournament (two compare
                levels a stage) that finds the most overdue group. Also holds
                the 32-bit time base ``time_now``.
Group server    Takes the head of the winner from the wheel and the period
                from D, issues the decision for the head, and writes back due
                time, head and tail.
Credit updater  One read-modify-write pipeline for credit and timestamp,
                shared by decisions and dequeue notifications.
Link manager    Keeps the byte backlog of each queue and requests links and
                unlinks.
Mover           Takes group changes from the moves FIFO and relinks queues.
Control, test   Register ring node and its crossing to ``clk``, TAP, MBIST
                controller with one collar at each macro, clock gates and
                reset synchronizers.
==============  ==============================================================

Slot
----

The engine runs on a three-cycle slot. Each slot carries one decision, one
notification (backlog update and credit debit) and one ring operation. A ring
operation is a link, an unlink, half of a move, a configuration access or an
initialisation step. The profile macro (P) is single port and is accessed in
each cycle of the slot, by the ring operation, the notification and the
decision, which sets its length of three cycles. During the initialisation
sweep nothing else runs, and each step clears three queue indices, one per
cycle. The reservation table for all macro ports, the credit pipeline and the
latency of each step are given in
*Hogfish-SHP Engine Pipeline*.

===============  ========  ===================================================
Work             Capacity  Need at 10 Gb/s line rate
===============  ========  ===================================================
Decisions        40 M/s    14.88 M/s at minimum packet size (margin 2.7)
Notifications    40 M/s    29.8 M/s, an enqueue and a dequeue per packet
Ring operations  40 M/s    29.8 M/s when each packet finds its queue empty
                           and leaves it empty
===============  ========  ===================================================

Decisions never wait for notifications or ring operations, and in the
sustained workload the engine takes at least 333 decisions per 1,000 cycles.
The one exception is a group whose ring a ring operation empties while the
group is the winner of the tournament. It is left out of the last stage, and
a due group that lost to it in an earlier stage waits for the next slot.
The wheel stops serving groups while the eligible FIFO has fewer than eight
free entries, which covers all decisions in flight, and no ID is dropped.

All active groups are served on time as long as the sum of 3/P over them is
at most 1 (P in cycles). Beyond that all groups are served late, the most
overdue first.

An uncontended decision takes 11 to 13 cycles from the cycle in which its
group falls due to the cycle in which the queue ID is in the output register.
The limit is 14 cycles. A decision is uncontended when no other group is due
and the eligible FIFO is empty. A group falls due in the first cycle in which
its lateness is 0 or more, or when it is activated.

One group at line rate
----------------------

Minimum-size frames at 10 Gb/s take 84 bytes of line time each, including
preamble and gap, which is 14.88 M packets a second or 124 per 1,000 cycles
at 120 MHz (one every 8.06 cycles). A group is served at most once per
period and at most once every six cycles, so at the shortest period of 6
cycles one group takes 167 decisions per 1,000 cycles. That is a margin of
1.34 over line rate. A decision that reaches a queue with grant outstanding
issues nothing and is not made up, so each such decision uses up part of that
margin. A group configured at 8 cycles has 125 decisions per 1,000 cycles, a
margin of only 1.008, so a group that carries a whole link should be given
the shortest period.

Ring operations do not depend on the group. One group takes one per slot,
333 per 1,000 cycles, against the 248 per 1,000 cycles of a link and an
unlink for every minimum-size packet, a margin of 1.34. The notifications of
one group have the same margin.

Rings
-----

Each ring is a circular, doubly linked list. L1 holds the next link and a
linked bit of each queue and L2 the previous link. The head and tail of each
ring are held in flops in the wheel, D holds the period of each group, and an
empty ring is a group whose active bit is clear. When a group is served, the
successor of the head becomes the head and the old head becomes the tail, and
no link word is written.

=========  ===================================================================
Operation  Effect
=========  ===================================================================
Link       Places the queue at the tail of the ring of the group named in its
           profile when the link executes. Into an empty ring it sets head
           and tail and activates the group with due time ``time_now``. Into
           a ring that is not empty it writes link words and the tail.
Unlink     Removes the queue from its ring. The head moves on when the queue
           was the head, and the tail moves back when it was the tail. A ring
           that becomes empty deactivates its group.
Move       Unlinks a linked queue from its old ring, links it into the new
           group and rewrites the group field of the profile. For an unlinked
           queue only the group field is rewritten.
=========  ===================================================================

Links, unlinks, moves, configuration accesses and initialisation steps pass
through one ordered queue and execute one per slot. A move therefore does not
overtake a link or unlink of the same queue. The linked bit is checked when
the operation executes, and a link of a queue that is already linked, or an
unlink of one that is not, does nothing.

Ring operations and decisions on one group do not wait for each other. On
one group, the ring operation of a slot takes effect before the decision of
that slot, and the decision before the ring operation of the next slot. The
exception is an unlink of the queue that the decision serves, which takes
effect after the decision. A group whose ring was emptied after it entered
the tournament is not accepted, and another candidate takes the slot. Link
words, heads
and tails still in flight are forwarded to the operation that reads them, as
given in *Hogfish-SHP Engine Pipeline*, Ring operations.

Credit
------

===============  ===========  =================  =============================
Quantity         Bits         Unit               Range
===============  ===========  =================  =============================
Rate increment   24 unsigned  2^-20 byte/cycle   0 to 16 bytes/cycle (15.36
                                                 Gb/s), steps of 114.4 bytes/s
Burst            16 unsigned  byte               0 to 65,535
Credit           31 signed    2^-14 byte         -65,536 to just under +65,536
                                                 bytes
Timestamp        32 unsigned  core cycle         any value of ``time_now``
Packet length    14 unsigned  byte               0 to 16,383
===============  ===========  =================  =============================

For a rate of R bit/s the rate increment is R x 2^20 / (8 x 120 x 10^6),
rounded to the nearest integer. For example, 100 Mb/s gives 109,227 and 1 Gb/s
gives 1,092,267. ``hogfish133`` counts the same units at 133.3 MHz, so its
increments differ (see Speed grade at 133 MHz, Rates and periods).

A refill of a queue at time t works on integers in these units:

.. code-block:: text

   elapsed   = min((t - timestamp) mod 2^32, 2^24 - 1)
   refill    = (elapsed * rate_increment) >> 6
   credit    = min(burst << 14, credit + refill)
   timestamp = t

The product is 48 bits wide and the shift truncates it, which loses less than
2^-14 byte per refill. The sum is formed wide enough not to wrap. The clamp
also applies when the credit is above a burst that has just been lowered.
Because ``elapsed`` saturates at 2^24 - 1 cycles (139.8 ms), a queue that is
idle for longer collects less than its burst only if its rate is below
burst / 139.8 ms, which is 3.75 Mb/s at the largest burst.

==============  ==============================================================
Event           Credit update
==============  ==============================================================
Decision        Refill. If the credit is 0 or more and grant outstanding is
                clear, the ID is issued and grant outstanding is set. Credit
                and timestamp are written back either way. The backlog is not
                touched.
Dequeue         Refill, then credit = max(credit - (length << 14), -2^30).
                Grant outstanding is set if the backlog is 0 after the
                dequeue, a clamped one included, and cleared otherwise.
Enqueue         Grant outstanding is cleared if the enqueue takes the backlog
                from 0 to a nonzero value, and kept otherwise. Credit and
                timestamp are not touched.
==============  ==============================================================

Grant outstanding therefore stays set on a queue whose backlog is 0. Such a
queue stays in its ring until its unlink executes, and a decision that reaches
it in that time issues nothing, so no ID ever names a queue with no backlog.

When the decision and the notification of one slot name the same queue, they
are merged in the add stage and the notification is applied first. The result
is the one you would get with the notification one slot earlier, and the
decision refills over zero elapsed cycles.

Because a queue is granted with any credit of 0 or more, a packet can take the
credit negative, and the debt is repaid by refill before the next grant. The
long-term rate is the rate increment, and a queue that has been idle can send
its burst plus one packet back to back.

A credit read must see all earlier updates. The decision and notification of
one slot share the two ports of C1, the update just ahead is bypassed into the
add stage, and the timestamp is forwarded from all older updates to the same
queue that are still in flight.

Backlog and linking
-------------------

The backlog of each queue is a 32-bit byte count in C3.

* An enqueue adds its length, saturating at 2^32 - 1 without any status bit.
  If it takes the backlog from 0 to a nonzero value, a link is requested. An
  enqueue of length 0 changes nothing.
* A dequeue subtracts its length, clamped at 0. If the length exceeds the
  backlog, the sticky bit ``STATUS.underflow`` is set. If the backlog is 0
  afterwards, an unlink is requested.
* A dequeue never links a queue.

The buffer manager answers each issued ID that finds a packet with one dequeue
(see *Hogfish-SHP Interface*, Notifications). Packets that the buffer manager
holds across a core reset alone are unknown to the engine. Their dequeues
clamp at zero backlog and set ``STATUS.underflow``, and such a queue is
scheduled again only from its next enqueue.

Due times
---------

The lateness of a group is ``time_now[15:0] - due``, read as a signed 16-bit
number. A group is eligible when it is active, not served in the last three
cycles and its lateness is 0 or more. The tournament picks the eligible
group with the largest lateness, and the lowest group number among equals.
The due time and active bit of each group can be read as ``DUE(g)`` (see
*Hogfish-SHP Interface*, Register map).

=====================================  =======================================
Event                                  New due time
=====================================  =======================================
Activation                             ``time_now``
Service, lateness up to 16,384         ``due + period``
Service, lateness above 16,384         ``time_now - 16,384``
Rotation check, lateness above 16,384  ``time_now - 16,384``
Deactivation                           unchanged, active bit cleared
=====================================  =======================================

In each slot, stalls included, the rotation check takes the next group number
in turn and applies its rule if that group is active and not being served. A
group that is being served gets the same limit from its service.

The signed compare can order due times within 32,767 cycles (273 us), and the
rules keep the lateness of an active group inside that window:

* Periods are 6 to 16,383 cycles, and a service leaves the lateness at
  -16,383 or more.
* The rotation check reaches each group every 3 x ``GROUPS`` cycles. A group
  that is not served is pulled back before its lateness passes 16,384 + 192 =
  16,576 at 64 groups.
* The due time of an inactive group is not used, and activation sets it
  afresh.

A group is served at most once every six cycles. A period shorter than the
time it must wait for its turn cannot be met, and such a group is served as
often as it can be.

Rate changes
------------

A ``SHAPE`` write (see *Hogfish-SHP Interface*, Register map) commits the
staged rate and the burst at once, and they apply from the next refill of the
queue. Every ``SHAPE`` write also places a move (queue and group field) in
the moves FIFO (MV, 256 entries), whether the queue is linked or not and
whether the group changes or not. The write waits while the moves FIFO is
full. A move of a linked queue to the group that it is already in ends after
one slot. Any other move uses the ring operations of two slots and costs at
most six cycles, and decisions go on in both slots. A move of a queue that is
not linked writes the new group whatever the profile held, so the first
``SHAPE`` write after power-up or after MBIST defines the group. Notifications processed before
the move executes act on the old group.

Memories
========

Each macro sits behind a wrapper (``hogfish_sram_1p`` or ``hogfish_sram_2p``)
that contains its BIST collar. A read issued in cycle c gives data from cycle
c + 2, held until the next read. No macro port is read and written in the same
cycle, so a configuration write to a profile does not read P. The read data
bus of the macro goes straight into a register placed at its pins, because the
slow-corner clock-to-output time of the 512-word macros (6.4 to 6.6 ns) leaves
no room for logic in the 8.33 ns period. ``A_DLY`` and ``B_DLY`` are tied to
1.

=====  ===================================  ===============  ================================
Macro  Cell                                 Size (um)        Word
=====  ===================================  ===============  ================================
NF     ``RM_IHPSG13_2P_256x32_c2_bm_bist``  702.83 x 136.97  [31] dequeue, [30:22] queue,
                                                             [13:0] length
EF     ``RM_IHPSG13_2P_256x16_c2_bm_bist``  419.95 x 136.97  [8:0] queue
P      ``RM_IHPSG13_1P_512x64_c2_bm_bist``  784.48 x 191.34  [5:0] group, [29:6] rate
                                                             increment, [45:30] burst
C1     ``RM_IHPSG13_2P_512x32_c2_bm_bist``  685.49 x 219.77  [30:0] credit, [31] grant
                                                             outstanding
C2     ``RM_IHPSG13_2P_512x32_c2_bm_bist``  685.49 x 219.77  [31:0] timestamp of the last
                                                             refill
C3     ``RM_IHPSG13_2P_512x32_c2_bm_bist``  685.49 x 219.77  [31:0] byte backlog
L1     ``RM_IHPSG13_2P_512x16_c2_bm_bist``  402.61 x 219.77  [8:0] next link, [9] linked
L2     ``RM_IHPSG13_2P_512x16_c2_bm_bist``  402.61 x 219.77  [8:0] previous link
D      ``RM_IHPSG13_1P_64x64_c2_bm_bist``   784.48 x 64.36   [22:9] period, [8:0] unused
MV     ``RM_IHPSG13_2P_256x16_c2_bm_bist``  419.95 x 136.97  [8:0] queue, [14:9] new group
=====  ===================================  ===============  ================================

The wrapper instances are named ``u_mem_`` followed by the macro name in
lower case (``u_mem_nf``), and the macro inside each is ``u_macro``. The sizes
are taken from the LEF files of the kit.

Resets and initialisation
=========================

Each reset is active low, asserted asynchronously and released through a
two-stage synchronizer in its own domain. Each can be applied alone.

==============  ===========================================  =================
Reset           Clears                                       Keeps
==============  ===========================================  =================
``rst_n``       Time base, engine state through the          Profiles (P),
                initialisation sweep, ``STATUS``, staged     group periods
                rate, core side of the ring crossing, MBIST  (D), ring node,
                status. Releases the core hold.              TAP.
``ring_rst_n``  Ring node, its word count and read-data      Everything on
                register, ring side of the crossing. The     ``clk`` and
                frame in flight is abandoned. Releases the   ``tck``.
                ring hold.
``trst_n``      TAP state (Test-Logic-Reset), instruction    Everything on
                (IDCODE), ``test_mode``. A running MBIST is  ``clk`` and
                aborted.                                     ``ring_clk``,
                                                             both holds.
==============  ===========================================  =================

After a core reset the engine runs a 512-cycle initialisation sweep over queue
index 0 to 511. It sets backlog, credit, grant outstanding and timestamp to 0,
clears both link words of each queue (not linked) and leaves D, and so the
periods, untouched. The reset clears all active bits, due times, heads and
tails. The NF, EF and MV FIFOs are emptied. ``notify_ready`` and
``eligible_valid`` stay low from reset until the sweep ends, when ``STATUS``
bit 0 (initialisation done) is set. The bound on the rise of ``notify_ready``
is given in *Hogfish-SHP Interface*, Resets.

The registers and enables that drive the P and D macros have a synchronous
reset. An asynchronous core reset therefore lets the current access finish,
and no pin of P or D changes inside its setup or hold window. This keeps
profiles and periods intact across a core reset.

After power-up, and after MBIST, the contents of P and D are undefined. You
must write ``RATE``, ``SHAPE`` and ``PERIOD`` of each queue and group in use
before the first notification, and read back the group of each ``SHAPE``
write before the first notification of its queue. The sweep leaves every queue unlinked, so the first
``SHAPE(q)`` write defines the rate and the burst of queue q at once and its
group when its move executes, whatever P held, and the first ``PERIOD(g)``
write defines the period of group g. A core reset drops the moves that are
waiting or in flight (see *Hogfish-SHP Interface*, Resets). Until then a read of ``RATE(q)``, ``SHAPE(q)`` or ``PERIOD(g)`` returns an
undefined value. The other bits of P and D are not used.

A reset on either side of the ring crossing leaves the other side idle and
consistent (see *Hogfish-SHP Interface*, Concurrent requests).

Test
====

Private instructions of the TAP select scan mode, start MBIST and read its
status (see *Hogfish-SHP Interface*, Test access port).

=========  ==================================  ===============================
Mode       Clocks                              Use
=========  ==================================  ===============================
func       ``clk`` 120 MHz, ``ring_clk``       Normal operation.
           25 MHz, ``tck`` 20 MHz
shift      all at 20 MHz from the tester       Scan shift, ``scan_en`` high,
                                               ``test_mode`` set.
capture    as in func                          At-speed capture, ``scan_en``
                                               low, ``test_mode`` set.
mbist      as in func                          March C- on all macros,
                                               ``test_mode`` clear.
=========  ==================================  ===============================

``test_mode`` comes straight from the instruction decode of the TAP, not
through a synchronizer, because it must not sit in a scan chain. It is static
in all timing modes, and each mode sets it by case analysis. While it is set,
the reset synchronizers are bypassed, so that ``rst_n`` and ``ring_rst_n`` act
directly, the SRAM enables are held low and the read registers of the
wrappers are frozen.

The TAP keeps ``test_mode`` and the scan session flag in registers that drive
their loads through an instantiated ``sg13g2_buf_2``. The case analysis is set
on the outputs of these buffers (``u_tap.u_test_mode.u_buffer/X`` and
``u_tap.u_scan_core.u_buffer/X``), so the constraints hold for any synthesis
of the RTL, and the layout must keep both cells unchanged.

Scan
----

Scan replaces all flops of the ``clk`` and ``ring_clk`` domains, in eight
chains balanced within two flops and ordered by placement within each root
branch. The TAP flops are left out because they hold ``test_mode`` during
shift. A lockup latch (``sg13g2_dllrq_1``) is placed at each change of clock
or root branch along a chain. The root clock gates are transparent while
``scan_en`` is high.

To enter scan mode, hold ``rst_n`` and ``ring_rst_n`` low and load
``SCAN_MODE`` into the TAP. ``test_mode`` rises at Update-IR. Keep both resets
high during shift and capture unless a pattern tests them.

Scan mode ends when another instruction becomes current, at Update-IR or in
Test-Logic-Reset. This sets a hold in the TAP domain that keeps the core and
the ring node in reset until ``rst_n`` and ``ring_rst_n`` are each asserted
again. Only those resets clear the hold, and ``trst_n`` does not. When the
core reset ends, the initialisation sweep runs, and no port accepts a transfer
before it ends.

The same hold keeps every macro disabled and the MBIST controller in reset
from the start of scan mode until ``rst_n`` is asserted. The last pattern can
leave a request in the registers that drive the macro pins. Those registers
are cleared by the core reset while the macros are still disabled, so the
profiles and periods that the sweep keeps are never written with scan data.

MBIST
-----

MBIST runs a March C- test on all ten macros in parallel through their BIST
ports, port A and then port B of each two-port macro, at 120 MHz on the bist
branch. The March runs once with each data background (all 0, then all 1),
and each pass applies six elements in this order:

=======  ==========  ==========================
Element  Addresses   Operations at each address
=======  ==========  ==========================
1        0 to 511    write 0
2        0 to 511    read 0, write 1
3        0 to 511    read 1, write 0
4        511 to 0    read 0, write 1
5        511 to 0    read 1, write 0
6        0 to 511    read 0
=======  ==========  ==========================

Here 0 stands for the background and 1 for its complement. The controller
issues one operation a cycle and finishes an address before it steps to the
next. A collar passes each address below the depth of its macro unchanged to
the BIST address pins and skips the others, so every macro port sees its own
addresses in exactly this order. A run takes 2 ports x 2 backgrounds x 10 x
512 = 20,480 cycles plus a few for the start and the read pipeline, about
171 us. *Hogfish-SHP Interface*, Test access port, gives the exact count and
the latency of the status.

The run starts at the Update-IR that loads ``MBIST_RUN`` and goes on to the
end whatever instruction is loaded later. A start during a run is ignored. The
start sets the core hold, and the engine is in reset for the whole run. A TAP
reset (``trst_n`` or Test-Logic-Reset) aborts the run and leaves the done bit
clear. An assertion of ``rst_n`` also aborts it, and clears the status.

The MBIST controller and its TAP crossings run on a reset of their own,
released from ``rst_n`` like the core's but without the hold, so the status
(done, fail and one fail bit per macro) stays readable while the core is held.
It is held until the next start or core reset. Read it with ``MBIST_STATUS`` before you reset the core. MBIST
overwrites all tables. The engine stays held until a core reset, and a new
configuration must follow.

Clocking
========

``clk`` enters on the west edge and is buffered to the centre of the die,
where four root branches start.

======  ============================  ========================================
Branch  Enable request                Contents
======  ============================  ========================================
always  none (the raw ``clk``)        Time base, reset synchronizer, NF write
                                      port and pin registers, ring and TAP
                                      crossings, enable requests, wake logic.
wheel   any group active, or the      Due-time, active, head and tail
        engine request                flops, tournament.
engine  engine busy, intake pending,  Server, credit updater, link manager,
        configuration pending,        mover, output stage, all other SRAM
        initialisation pending or     clock pin.
        MBIST running
bist    MBIST running                 MBIST controller and collars.
======  ============================  ========================================

Each root gate is an ``sg13g2_slgcp_1`` inside ``hogfish_clock_gate``, with its
test enable on ``scan_en``. A gated branch must not hold the flop that
raises its own enable. Each enable request is therefore registered on the
always branch one cycle ahead of the write it serves, whether that is an
activation, an initialisation step or a notification arriving while idle.

The SRAM clock pins hang on an earlier point of their branch than the
registers, 0.5 to 1.0 ns ahead at the slow corner. The read path is the
critical one. After 6.6 ns of clock-to-output and 0.25 ns of uncertainty,
1.48 ns of the 8.33 ns period is left for the wire to the read register and
its setup, and the early clock adds 0.5 to 1.0 ns to that. On the input side
the early clock covers the same amount of the input hold of the macro, which
is up to 1.03 ns. The exact offset is set from the timing reports at both
corners.

With no backlog only the always branch, the ring domain and the TAP toggle.
The enables of the wheel and engine root gates are low whenever no group is
active, no notification, register access or MBIST run is pending, and the
engine has run on to cycle 0 of a slot, which takes at most four cycles after
its last work. Idle power must stay under 15% of the power of the sustained
workload.

``clk``, ``ring_clk`` and ``tck`` are mutually asynchronous. The ring crossing
is a four-phase request and acknowledge handshake with two-stage
synchronizers each way, and address, data and operation are held stable while
the request is open. The MBIST start and status cross between ``tck`` and
``clk`` through synchronizers. All paths between the domains are held to one
core period (8.33 ns) by a maximum-delay constraint.

Floorplan
=========

The core is near-square, with aspect at most 1.3. Its area was set once, from
the cell area of the first synthesis plus the macro area, divided by a
utilization of 0.52, and the outline was frozen with the RTL. Later changes to
the logic raise the utilization and never move the die.

The ten macros take 1.041 mm\ :sup:`2`. Macros are not rotated. Their pins lie
on Metal2 along the south edge in orientation R0, and a macro whose pins must
face north is mirrored (MX). Each macro faces its pins to the band of logic
that owns it. Macros block Metal1 to Metal4, and signals cross them only on
Metal5, east to west. Halos are 40 um on the pin edge and 10 um on the other
three edges, including edges that face the core boundary.

============  =========  ===================  ==========  ==========  ========
Row           Pins face  Macros, west to      Macros      With        Height
                         east                 (um)        halos (um)  (um)
============  =========  ===================  ==========  ==========  ========
North edge    south      NF, pin gap, L2, MV  1,525.39    1,585.39    219.77
Spine, upper  north      C3, gap, L1          1,088.10    1,128.10    219.77
Spine, lower  south      P, gap, D            1,568.96    1,608.96    191.34
South edge    north      C1, C2, EF           1,790.93    1,850.93    219.77
============  =========  ===================  ==========  ==========  ========

The south row is the widest at 1,851 um, so the core is 1,860 um wide. The
first synthesis at 44 groups gives 515,117 um\ :sup:`2` of cells, so the core
area at 52% is (0.515 + 1.041) / 0.52 = 2.992 mm\ :sup:`2` and its height
2.992 mm\ :sup:`2` / 1,860 um = 1,610 um. The height was rounded up to whole
rows of 3.78 um and the width to whole sites of 0.48 um. The floorplan script
takes this core as given (``CORE_SIZE`` in the Makefile) and prints the
utilization that the current netlist gives.

=======================================  =====================================
Figure                                   Value
=======================================  =====================================
Core                                     1,860.0 x 1,610.3 um, 2.995 mm\ :sup:`2`
Die (core and its margins)               1,880.16 x 1,632.96 um, 3.070 mm\ :sup:`2`
Aspect                                   1.16
Utilization at the frozen floorplan      0.52
Macro height, four rows                  850.65 um
Halos, four rows (10 + 40 each)          200 um
Left for the two logic bands             560 um, about 280 um each
Spine gap, at most                       251 um, set by the lower spine row
North gap for ring and TAP pins          275 um
=======================================  =====================================

The two spine rows stand 20 um apart (two 10 um halos). The spine gaps are
aligned and about 200 um wide, and they carry all paths between the bands and
the clock trunk. The upper band holds the notification intake (west), the link
manager, the mover, the ring node and the TAP (north centre). The lower band
holds the wheel under D, the group server, the credit updater against C1 and
C2, and the output stage in the east beside EF.

Pins are placed as follows: the notification pins, ``clk``, ``rst_n``,
``scan_en`` and ``scan_in`` on the west edge, the eligible pins and
``scan_out`` on the east edge, and the ring and TAP pins in the north gap. The
floorplan check in CI holds macro orientation, pin edges, halos, aspect and
utilization to this section.

Power
=====

The grid uses TopMetal2 (horizontal) and TopMetal1 (vertical) over the whole
block, Metal5 straps across the Metal4 supply pins of the macros and over the
rows, and Metal1 followpins. Each rail is fed from six TopMetal2 taps, three on
the north edge and three on the south edge.

The static drop budget is 2% of the supply at 1.25 times the power of the
sustained workload. Static drop is linear in current, so the limit at the
power of the workload itself is 2% / 1.25 = 1.6%, which is 19.2 mV at 1.2 V.
That is the figure that signoff holds. Current density must stay under 70% of
the limit in the technology LEF at 1.25 times the workload power, which is 56%
at the workload power. A project script reads it from the grid analysis.

I/O timing
==========

The budget outside the block is given for each port in *Hogfish-SHP
Interface*, Ports, which also describes the pin registers. The block has what
is left of the period after that budget and 0.25 ns of setup uncertainty.

================  ===========  ============  =====================
Interface         Period (ns)  Outside (ns)  Inside the block (ns)
================  ===========  ============  =====================
Notifications     8.33         3.3           4.78
Eligible queues   8.33         3.75          4.33
Register ring     40           20            19.75
TAP, scan shift   50           25            24.75
================  ===========  ============  =====================

For timing, clock ports are driven by ``sg13g2_buf_8`` and all other ports by
``sg13g2_buf_4`` with a load of 20 fF.

Derivative at 64 groups
=======================

``hogfish64`` is the same engine with ``GROUPS`` = 64, the count that the
requirements plan, for an access node that shapes more distinct rates. It has
the function of release 1.1, the same ports, clocks, modes, memories, pin
edges, budgets and targets as ``hogfish``, and an outline of its own. Its top
module ``hogfish64`` holds the engine as instance ``u_core`` and sets three
parameters on it: ``GROUPS``, ``VERSION`` and ``IDCODE`` (see *Hogfish-SHP
Interface*, Register map and Test access port). Every instance path of the
engine therefore starts with ``u_core.`` in this block, and its constraints
(``constraints/hogfish64_*.sdc``) differ from those of ``hogfish`` only there.

The derivative is built from the 1.1 sources, the 1.0 RTL and testbench with
the ECO's patches applied, never from the 1.0 RTL alone, which fails every
four-state start. Its own patch adds the two identity parameters to the
engine, and ``make BLOCK=hogfish64`` builds it in ``build/hogfish64``. The
sources and scripts of ``hogfish`` are shared, and its builds are unchanged.

What grows
----------

==============================================  ==============  ==============
Item                                            ``hogfish``     ``hogfish64``
==============================================  ==============  ==============
Due-time flops (16 bits a group)                704             1,024
Head and tail flops (9 bits each a group)       792             1,152
Active bits, served and write masks             44 each         64 each
Tournament entries, compare levels and stages   44, 6, 3        64, 6, 3
Descriptor words used (D, 64 x 64)              44              64
==============================================  ==============  ==============

The tournament keeps its depth, so the pipeline, the slot and the 14-cycle
latency do not change. Its first level compares 64 due times instead of 44,
and these come from a wheel with 37% more cell area, so the wires from the
due-time flops and the time base to the first stage, and from the first
stage to the second, grow with the lower band. The winner reaches the
descriptor address through the register of D's port, whose path keeps
several nanoseconds of slack.

Size and outline
----------------

The outline comes from the first synthesis of the derivative, by the rule of
the Floorplan section. The cells take 647,906 um\ :sup:`2` and the macros
1,040,813 um\ :sup:`2`, so the core area at 52% is 3.248 mm\ :sup:`2` and its
height at 1,860 um is 1,746.0 um, rounded up to 462 rows.

=======================================  =====================================
Figure                                   Value
=======================================  =====================================
Instances at the first synthesis         41,919 (6,712 flip-flops)
Limit on synthesized cells               82,000
Core                                     1,860.0 x 1,746.36 um, 3.248 mm\ :sup:`2`
Die (core and its margins)               1,880.16 x 1,769.04 um, 3.326 mm\ :sup:`2`
Aspect                                   1.06
Utilization at the frozen floorplan      0.52
Left for the two logic bands             716 um
Lower band, upper band                   465 um, 251 um (65% below the spine)
=======================================  =====================================

The macro rows, their order, orientation, halos, the spine gaps, the pin edges
and the power taps are those of ``hogfish``. The extra 136 um of height goes
to the logic bands. The lower band holds the wheel in free placement and takes
65% of the band height, because at an even split the placer spread the wheel's
registers over both bands and its wires overflowed the spine gap. The bank
split stays at 16 groups a bank, now four full banks.

The clock trees of the derivative are built for the density fill: tree cells
have at least four times the unit drive, no inverters are used, and every
clock net, the nets at the registers included, is routed at twice the layer's
spacing. The fill keeps its wide keep-out from every clock net.

Every repair of the derivative, from placement on, holds its nets to 0.8 ns
of transition at the slow corner, against the library's 2.5 ns. A weak gate
on a long wire passes the library's limit but turns the 6 to 8% of
capacitance that the fill adds into most of the fill's setup loss, as the
configuration read data showed with 0.36 ns (*Hogfish-SHP 64: repair to a
tighter transition for the fill*). The sign-off constraints keep the
library's limit.

The derivative carries 444 spare cells in 20 clusters for a later fix that
changes metal only. Having no ECO stage, it adds them at the end of its
placement, and they are legalized, routed and filled with the rest
(*Hogfish-SHP Spare Cells*, Hogfish-SHP 64).

RTL freeze
----------

The derivative's RTL is frozen with the outline above. A later change of its
RTL needs a reason from a report, a review or a failing test, and raises the
utilization without moving the die.

Speed grade at 133 MHz
======================

``hogfish133`` is the function of release 1.1 at 44 rate groups, laid out
again to close at 7.5 ns (133.3 MHz) in the outline of release 1.x. Its top
module is ``hogfish``, and its ports, register map, pipeline and latency of 14
cycles are those of release 1.1. The pins and supply taps are unchanged too,
so a chip that holds the 120 MHz block takes the grade in the same slot
without a change to its floorplan or its top-level routing. One decision every
three cycles gives 44.4 million decisions a second, 2.99 times the 14.88
million that minimum-size packets need on the uplink.

The grade is built from the 1.1 sources, the 1.0 RTL and testbench with the
ECO's patches, and from its own patch of the RTL
(``hogfish133/identity.patch``). ``make BLOCK=hogfish133`` builds it in ``build/hogfish133``. The testbench is
exactly that of release 1.1 and runs on the grade unchanged. The constraints
(``constraints/hogfish133_*.sdc``) are those of ``hogfish`` with the core
period at 7.5 ns in func, capture and mbist, and the crossing and reset bounds
at one core period. Sign-off reads ``signoff/hogfish133.toml`` with the limits
in ``signoff/hogfish133.limits.toml``. The sources and scripts of release 1.x
are left as released.

Clocks and budgets
------------------

=====================================  ===============  ===============
Item                                   ``hogfish``      ``hogfish133``
=====================================  ===============  ===============
``clk`` in func, capture and mbist     8.333 ns         7.5 ns
``ring_clk``, ``tck``                  40 ns, 50 ns     40 ns, 50 ns
Every clock in shift                   50 ns            50 ns
Uncertainty, setup and hold            0.25, 0.05 ns    0.25, 0.05 ns
Derates                                5%               5%
Notification inputs, outside           3.3 ns           3.3 ns
Notification inputs, inside            4.78 ns          3.95 ns
Eligible outputs, outside              3.75 ns          3.75 ns
Eligible outputs, inside               4.33 ns          3.5 ns
Ring, TAP, scan pins in shift          20, 25, 25 ns    20, 25, 25 ns
Crossing and asynchronous-input bound  8.333 ns         7.5 ns
=====================================  ===============  ===============

The budgets outside the block belong to the buffer manager, the scheduler and
the wire across the die, which a faster core does not shorten. They keep
their values in nanoseconds. Port delays count from the mean clock arrival at
the block's registers, so the insertion of the tree cancels, and the eligible
outputs keep 7.5 - 3.75 - 0.25 = 3.5 ns for clock-to-output and the wire to
the east edge. The pin registers must stay on the balanced register branches
(the eligible output registers on the engine branch), within the sign-off's
skew bound of the mean. A branch as short as that of the SRAM clock pins
arrives 0.94 ns ahead of the 2.13 ns mean at the slow corner, which fails the
sign-off's ``clocks`` check, and 0.41 ns ahead at the fast corner, which leaves
about -0.2 ns of hold on ``eligible_*``.

Identity
--------

The grade's patch sets ``VERSION`` and ``IDCODE`` in ``hogfish_pkg`` of its
source copy, which the testbench reads. Firmware on the ring and a tester on
the TAP can therefore tell the grade from ``hogfish`` (32'h4853_0001 and
32'h1485_3001) and from ``hogfish64`` (32'h4853_4001 and 32'h1484_0001).

===========  =============  ==================================================
Register     Value          Fields
===========  =============  ==================================================
``VERSION``  32'h4853_2C03  [31:16] 16'h4853, [15:8] 44 groups (0x2C), [7:0]
                            revision 3
``IDCODE``   32'h1488_5001  Version 1, part number 0x4885, manufacturer 0,
                            bit 0 set
===========  =============  ==================================================

Outline and abstract
--------------------

The grade keeps the floorplan of release 1.x: die 1,880.16 x 1,632.96 um, core
1,860.00 x 1,610.28 um, the macro rows with their order, orientation and
halos, the pin edges and the power grid. A macro is moved only where a path
at 7.5 ns needs it. The abstract must equal that of release 1.x in the
outline, in every signal pin (edge, layer, shape and place) and in the six
TopMetal2 taps of each rail. ``make BLOCK=hogfish133 check-abstract`` builds
both abstracts from the same checkout and compares them. The obstructions are
not compared, because the layouts inside differ.

Release 1.1 fills 0.5965 of the core (745,718 um\ :sup:`2` of cells and
1,040,813 um\ :sup:`2` of macros in 2,995,121 um\ :sup:`2`) against the
floorplan check's ceiling of 0.60, which leaves about 10,500 um\ :sup:`2`. The
grade therefore keeps the 364 spare cells of release 1.1 and applies the
derivative's repair transition of 0.8 ns only where a net needs it. The
ceiling is not raised for the grade without a written reason and a global
route with no overflow.

What binds the period
---------------------

The reads of the SRAM macros bind the period. The figures are from the kit's
slow Liberty (1.08 V, 125 C) and from the worst read of the derivative's
release 2.0, from C1 into its read register.

================================================  ============
Figure                                            Slow (ns)
================================================  ============
``CLK`` to ``DOUT``, 512-word macros              6.36 to 6.70
``CLK`` to ``DOUT``, 256- and 64-word macros      5.07 to 5.39
C1 read inside the macro, with the 5% derate      6.94
Load enable of the read register                  0.31
Setup of the scan flop                            0.32
Setup uncertainty                                 0.25
C1 read, macro clock to required time             7.82
Slack at 7.5 ns with no clock lead                -0.32
Required lead of the macro clock pins             0.8 to 1.0
Slack at 7.5 ns with that lead                    0.48 to 0.68
================================================  ============

The grade is held to three rules:

* The macro clock pins lead the registers of their branch by 0.8 to 1.0 ns at
  the slow corner. The flow asks for 0.9 ns (the SRAM clock offset of the
  clock tree step).
* The lead that helps the read takes from the macro's input setup and input
  hold, so read setup, macro input setup and macro input hold are checked
  together at both corners.
* Only the load enable of the read register (a ``nor2b`` and an ``a21o``)
  stands between ``DOUT`` and the read register. Any other logic after
  ``DOUT`` moves behind the read register, within the function and the latency
  of 14 cycles.

In release 3.0 the macro clock pins lead by 0.898 and 0.902 ns at the slow
corner, the worst read (D into its read register) keeps +0.32 ns on the kit's
library, and the worst path of all is the tournament's first stage into
``stage1_index``, at +0.260 ns at sign-off (*runs/release_3_0*).
No path needed a change of the RTL.

A change of the RTL for timing goes into the grade's own patch, and only for a
path that a timing report names. It keeps the function, the latency and the
register map of release 1.1, and the testbench must pass on it unchanged.

Rates and periods
-----------------

Rate increments and periods count ``clk`` cycles. For a rate of R bit/s and a
core clock of f Hz, the rate increment is R x 2^20 / (8 x f), rounded to the
nearest integer (see Credit). At 133.3 MHz this is R x 2^20 x 7.5 x 10^-9 / 8,
which is R x 0.00098304. A period of P cycles lasts P x 7.5 ns.

==========================================  ===============  ================
Figure                                      120 MHz          133.3 MHz
==========================================  ===============  ================
Rate increment for 100 Mb/s                 109,227          98,304
Rate increment for 1 Gb/s                   1,092,267        983,040
Rate given by an increment of 109,227       100.0 Mb/s       111.1 Mb/s
Step of the rate increment                  114.4 bytes/s    127.2 bytes/s
Largest rate (16 bytes a cycle)             15.36 Gb/s       17.07 Gb/s
Periods of 6 to 16,383 cycles               50 ns to         45 ns to
                                            136.5 us         122.9 us
Saturation of ``elapsed`` (2^24 - 1)        139.8 ms         125.8 ms
Lowest rate that refills the largest burst  3.75 Mb/s        4.17 Mb/s
==========================================  ===============  ================

A profile written for the 120 MHz block therefore shapes 11.1% fast on the
grade, and a period of P cycles lasts 10% less. Firmware for the grade computes its
rate increments and periods from 133.3 MHz (*Hogfish-SHP Interface*, Register
map).

Power and MBIST
---------------

Switching power rises with the clock, by about 11%. The limits of the Power
section (static drop of 1.6% at the workload's power, current density under
70% at 1.25 times, idle power at most 15% of the workload's) are measured
again on the grade's layout, with activity that the testbench gives at 7.5 ns.
The project's power and current-density runs pass the grade's period to the
testbench and print the period that it ran at.

MBIST runs at 7.5 ns on the chip, and that rests on the timing of the mbist
mode. The netlist MBIST run of the testbench, which the grade takes as
released, clocks the core at 8.333 ns with zero delay. It proves the sequence
through the TAP on the final netlist, not the speed.
