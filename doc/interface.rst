=====================
Hogfish-SHP Interface
=====================

Hogfish-SHP talks to the buffer manager on its west edge, to the scheduler on
its east edge, and to the chip's register ring and TAP on its north edge. Both
traffic interfaces run on ``clk`` and use a valid and ready handshake. The
register ring runs on ``ring_clk`` and the TAP on ``tck``. The three clocks are
mutually asynchronous.

Three blocks share this interface. ``hogfish`` has 44 rate groups and
``hogfish64`` has 64, and the speed grade ``hogfish133`` is ``hogfish`` with
``clk`` at 133.3 MHz. They differ only in ``GROUPS`` and the registers that
depend on it, in the core clock and in their identity (``VERSION`` and
``IDCODE``), so that firmware on the register ring and a tester on the TAP can
each tell them apart. Rate increments and periods count ``clk`` cycles, so in
``hogfish133`` the same value stands for a higher rate and a shorter period
(see Register map).

Ports
=====

The budget is the part of the period used outside the block, as input or
output delay after the rising edge of the clock of the port. The minimum is
0 ns for all ports. Each input is captured in a register at the pin, except
``eligible_ready``, which only enables the output register. Each output comes
straight from a register.

====================  ===  =====  ==============  =====  ==============================
Port                  Dir  Width  Clock           Edge   Budget and notes
====================  ===  =====  ==============  =====  ==============================
``clk``               in   1      120 MHz         west   Core clock. 133.3 MHz in
                                                         ``hogfish133``.
``rst_n``             in   1      async           west   Core reset, active low.
``notify_valid``      in   1      ``clk``         west   3.3 ns
``notify_dequeue``    in   1      ``clk``         west   3.3 ns. 0 enqueue, 1 dequeue.
``notify_queue``      in   9      ``clk``         west   3.3 ns
``notify_length``     in   14     ``clk``         west   3.3 ns. Bytes.
``notify_ready``      out  1      ``clk``         west   3.3 ns
``eligible_valid``    out  1      ``clk``         east   3.75 ns
``eligible_queue``    out  9      ``clk``         east   3.75 ns
``eligible_ready``    in   1      ``clk``         east   3.75 ns
``ring_clk``          in   1      25 MHz          north  Register ring clock.
``ring_rst_n``        in   1      async           north  Ring reset, active low.
``ring_in_valid``     in   1      ``ring_clk``    north  20 ns
``ring_in_data``      in   16     ``ring_clk``    north  20 ns
``ring_out_valid``    out  1      ``ring_clk``    north  20 ns
``ring_out_data``     out  16     ``ring_clk``    north  20 ns
``tck``               in   1      20 MHz          north  Test clock.
``trst_n``            in   1      async           north  TAP reset, active low.
``tms``, ``tdi``      in   1      ``tck``         north  25 ns
``tdo``               out  1      ``tck`` rising  north  25 ns
``tdo_enable``        out  1      ``tck`` rising  north  25 ns
``scan_en``           in   1      shift           west   25 ns. Also the test enable of
                                                         the clock gates.
``scan_in``           in   8      shift           west   25 ns
``scan_out``          out  8      shift           east   25 ns. Tied low until the
                                                         chains are stitched.
====================  ===  =====  ==============  =====  ==============================

The shift clock is ``clk`` or ``ring_clk``, which both run at 20 MHz from the
tester in shift mode.

Notifications
=============

A notification is transferred at a rising edge of ``clk`` where
``notify_valid`` and ``notify_ready`` are both 1. It carries the queue, the
kind (``notify_dequeue``) and the packet length in bytes. The engine places no
rule on ``notify_valid`` between transfers.

The buffer manager sends an enqueue for each packet it stores and a dequeue
for each packet it sends, with the length of that packet. It must answer each
ID that finds a packet with one dequeue and no more. The engine never issues an
ID for a queue whose backlog is 0, so without flushes every ID can be answered
with a packet. The dequeue that empties a queue leaves its grant outstanding
bit set, and the enqueue that makes the backlog nonzero again clears it. A
dequeue that answers no ID (a flushed packet, for example) is accepted and
debits the credit in the same way. The engine takes the first dequeue of a
queue after an ID as its answer, so after a flush the queue can have a second
ID, and an ID can find no packet. Drop such an ID without a dequeue. An
enqueue of length 0 is ignored.

``notify_ready`` is driven from a register. The notification FIFO holds 256
entries and the engine takes one per slot (40 M/s at 120 MHz).
``notify_ready`` falls early enough that no transferred notification is lost.
It falls after a cycle in which it is high while the block holds 255
notifications that the engine has not taken, so a buffer manager that sends in
every cycle fills all 256 entries. If no notification was transferred in that
cycle, ``notify_ready`` rises again in the next one. It is low from a core reset until the initialisation sweep ends, and while the
core is held after scan mode or MBIST.

Eligible queues
===============

An ID is transferred at a rising edge of ``clk`` where ``eligible_valid`` and
``eligible_ready`` are both 1. While ``eligible_valid`` is 1 and
``eligible_ready`` is 0, ``eligible_valid`` never falls and ``eligible_queue``
never changes. ``eligible_ready`` goes straight to the load enable of the
output register and takes effect at the next edge.

The eligible FIFO holds 256 IDs. An ID pushed into an empty FIFO reaches the
pins in the next cycle. While ``eligible_ready`` is low the FIFO fills, and
the engine stops deciding while fewer than eight of the 256 entries are free.
No ID is lost however long the scheduler waits. ``eligible_valid`` is low from
a core reset until the sweep ends. Without flushes a queue has at most one ID
outstanding (see Notifications).

Register ring
=============

The register ring is a chain of nodes on ``ring_clk``. A frame is four valid
words, and each node delays each word by two ``ring_clk`` cycles on its way
from ``ring_in`` to ``ring_out``. Cycles with ``ring_in_valid`` low may fall
between words, and ``ring_out_valid`` follows ``ring_in_valid``. While the
node is in reset or held, ``ring_out_valid`` is 0 and no word is forwarded.
The node counts valid words from the end of the ring reset, and the first word
after the reset is W0.

====  =======  ============================================================
Word  Bits     Content
====  =======  ============================================================
W0    [15:14]  Operation: 01 write, 10 read, 11 fetch, 00 no operation.
      [13]     Served. Sent as 0 and set by the node that serves the frame.
      [12]     Busy. Sent as 0 and set by the serving node when it does not
               execute the request.
      [11:6]   Hop count.
      [5:0]    Zero.
W1    [15:0]   Register address.
W2    [15:0]   Data [31:16].
W3    [15:0]   Data [15:0].
====  =======  ============================================================

A node forwards a frame whose hop count is not 0 with the hop count decreased
by one, and it forwards a frame with hop count 0 and served set unchanged. A
frame with hop count 0 and served clear is for this node. The node sets served
and acts on the state it sees when W0 passes:

* A write is executed with W2 and W3 as data once W3 has passed.
* A read starts a read of the addressed register and clears the read-data
  valid flag.
* A fetch replaces W2 and W3 with the read-data register. It sets busy if the
  last read has not completed, and the data words then carry no data.
* A no-operation frame is only marked served, and also busy while the node
  refuses requests.

The node executes nothing and sets busy instead if the previous request is
still open in the crossing, or if the core is in reset, held or initialising.
The data words are then forwarded unchanged.

A frame sent with hop count k is served by the (k + 1)th node after the ring
master and comes back with hop count 0 and served set. A frame that comes back
with served clear named no node, and on a ring of N nodes its hop count then
reads k - N.

To write, send a write frame, and send it again while it comes back busy. To
read, send a read frame until it comes back without busy, then send fetch
frames until one comes back without busy. Its W2 and W3 hold the data. The
read-data register keeps the value until the next read, so a fetch can be
repeated.

Register map
============

Addresses are 16-bit word addresses and data is 32 bits. Bits not listed read
0. A read of an unmapped address returns 0 and a write to it is ignored.
``PERIOD(g)`` and ``DUE(g)`` with g at or above ``GROUPS`` are unmapped.
Writes to read-only registers and bits are ignored.

===========  ===============  =======  ============================================
Address      Name             Access   Fields
===========  ===============  =======  ============================================
0x0000 + 2q  ``RATE(q)``      RW       [23:0] rate increment. A write only stages
                                       the value, and a read returns the rate in
                                       the profile.
0x0001 + 2q  ``SHAPE(q)``     RW       [15:0] burst in bytes, [21:16] group. A
                                       write commits the staged rate and the burst,
                                       and a new group as a move.
0x0400 + g   ``PERIOD(g)``    RW       [13:0] period in cycles, 6 to 16,383.
0x0600 + g   ``DUE(g)``       RO       [15:0] due time, [16] active.
0x0800 + q   ``BACKLOG(q)``   RO       [31:0] byte backlog.
0x0A00 + q   ``CREDIT(q)``    RO       [30:0] credit (signed, 2^-14 byte), [31]
                                       grant outstanding.
0x1000       ``STATUS``       RO, W1C  [0] initialisation done, [1] underflow, [2]
                                       config_error. Bits 1 and 2 are sticky and
                                       cleared by writing 1.
0x1001       ``VERSION``      RO       [31:16] 16'h4853, [15:8] group count,
                                       [7:0] revision. See below.
===========  ===============  =======  ============================================

``VERSION`` reads as follows in the three blocks:

==============  =============  ====================================================
Block           ``VERSION``    Groups
==============  =============  ====================================================
``hogfish``     32'h4853_0001  44. The group field was added with ``hogfish64``,
                               and a field of 0 means 44 groups.
``hogfish64``   32'h4853_4001  64
``hogfish133``  32'h4853_2C03  44, revision 3. ``clk`` runs at 133.3 MHz.
==============  =============  ====================================================

Firmware must read ``VERSION`` before its first ``SHAPE`` or ``PERIOD`` write
and use groups 0 to ``GROUPS`` - 1 only. A group at or above ``GROUPS`` is
refused as described below.

The rate increment of ``RATE`` and the period of ``PERIOD`` count ``clk``
cycles, so the time they stand for depends on the block's clock. Compute them
from the clock of the block that ``VERSION`` names. For a rate of R bit/s the
increment is R x 2^20 / (8 x f), rounded, with f the frequency of ``clk``. In
``hogfish133`` (7.5 ns) that is R x 0.00098304, or 98,304 for 100 Mb/s, and a
period of P cycles lasts P x 7.5 ns. An increment of 109,227, which gives
100 Mb/s at 120 MHz, gives 111.1 Mb/s there. The formula and the figures of both clocks are in
*Hogfish-SHP Specification*, Speed grade at 133 MHz.

One staging register holds the rate for all queues. A ``SHAPE`` write commits
whatever the last ``RATE`` write staged, whichever queue that write named. The
staged value is kept after the commit and cleared by a core reset. Always
write ``RATE(q)`` immediately before ``SHAPE(q)``, even when only the burst or
group changes.

A ``SHAPE`` write with group at or above ``GROUPS``, or a ``PERIOD`` write
whose bits [13:0] lie outside 6 to 16,383 (the other bits are ignored), is
ignored and sets ``STATUS.config_error``. In ``hogfish64`` every value of the
6-bit group field names a group, so a ``SHAPE`` write is never refused for its
group there. A read of
``SHAPE(q)`` returns the group in the profile, which changes when the move
executes. ``BACKLOG``, ``CREDIT`` and ``DUE`` return the stored value. The
credit is the one written at the last update of the queue and not refilled to
the time of the read. ``DUE(g)`` gives the due time and active bit of the group
in the cycle in which the engine executes the read. An inactive group reads
its last due time (0 after a core reset), which is not used. A core reset
clears ``STATUS``.

After power-up and after MBIST the profiles and periods are undefined until
written. Start the block in this order:

1. Release ``rst_n`` and wait for ``STATUS`` bit 0 (the sweep has ended).
2. Write ``RATE(q)`` and then ``SHAPE(q)`` of every queue in use, and
   ``PERIOD(g)`` of every group in use.
3. Read ``SHAPE(q)`` of every queue in use until its group field holds the
   written group.
4. Let the buffer manager send notifications.

The first ``SHAPE(q)`` write after the sweep sets the rate and burst of queue
q at once and its group when the move executes, whatever the profile held.
Until then ``RATE(q)`` and ``SHAPE(q)`` read undefined values, and
``PERIOD(g)`` reads an undefined value until its first write. A notification
for a queue whose move has not executed acts on the group that the profile
holds. A link into a group at or above ``GROUPS`` is dropped, and the queue
is then not served until a core reset. Step 3 rules this out, because the
group read back is the one that a link uses, whether the move wrote it or
the profile already held it. A move runs within a few slots, so the first
read normally shows the new group. Follow step 3 also when you bring a new
queue into service while others run.

Test access port
================

The TAP follows the IEEE 1149.1 state machine. The instruction register is 4
bits wide and captures 4'b0001, and after Test-Logic-Reset it holds
``IDCODE``.

====  ================  =============  ============================================
Code  Instruction       Data register  Effect
====  ================  =============  ============================================
0001  ``IDCODE``        32 bits        ``hogfish`` 32'h1485_3001 (part 0x4853),
                                       ``hogfish64`` 32'h1484_0001 (part
                                       0x4840), ``hogfish133``
                                       32'h1488_5001 (part 0x4885). All
                                       have version 1, manufacturer 0 and
                                       bit 0 set.
1000  ``SCAN_MODE``     bypass         ``test_mode`` is 1 while this instruction is
                                       current.
1001  ``MBIST_RUN``     bypass         MBIST starts at Update-IR and runs to the
                                       end.
1010  ``MBIST_STATUS``  12 bits        [0] done, [1] fail, [11:2] fail of NF, EF,
                                       P, C1, C2, C3, L1, L2, D, MV in that order.
1111  ``BYPASS``        bypass         None. All unlisted codes also select
                                       BYPASS.
====  ================  =============  ============================================

Data registers shift least significant bit first, and the bypass register
captures 0. ``MBIST_STATUS`` captures the status as synchronized into the
``tck`` domain and ignores the bits shifted into it.

An MBIST run starts at the rising ``tck`` edge that leaves Update-IR with
``MBIST_RUN`` loaded, and the controller sets done at the 20,494th rising
edge of ``clk`` after it. Of these edges, three take the start through its
synchronizer and edge detector, one sets the run flag, one leaves idle,
20,480 carry the March operations, eight drain the read pipeline and the last
sets done. The fail bits reach ``MBIST_STATUS`` through two synchronizer
stages on ``tck`` and done through one stage more, so a capture that reads
done also reads every fail bit of the run. A Capture-DR at the fourth rising
``tck`` edge after the ``clk`` edge that sets done is the first to read done
as 1, and one at the third still reads 0. A synchronizer takes one edge more
when its input changes close to its clock edge, so on the chip done can
appear one ``clk`` cycle and one ``tck`` cycle later than this, and never
earlier.

``tdo`` and ``tdo_enable`` change on the rising edge of ``tck``. After each
rising edge they show the values that an IEEE 1149.1 TAP drives from the
following falling edge, and ``tdo_enable`` is 1 in Shift-IR and Shift-DR. A
testbench samples ``tdo`` on the falling edge of ``tck``, as the chip's
retiming flop does.

Resets
======

Each reset is asserted asynchronously and released through two synchronizer
stages. The domain runs from the third rising edge of its clock after the
reset pin rises, and inputs sampled at the first two edges are ignored.

==============  ==============================================================
Reset           First cycles after it ends
==============  ==============================================================
``rst_n``       No notification is transferred (``notify_ready`` is low) and
                ring frames come back busy until the 512-cycle sweep ends.
                ``notify_ready`` rises no later than 600 ``clk`` cycles after
                ``rst_n`` rises. Moves that were waiting or in flight are
                dropped. A ``SHAPE`` write whose move was dropped keeps its
                rate and burst, and its queue keeps the group it had, unless
                the group write had already reached the pin register of P.
                A core reset while the crossing still closes the handshake of
                a write whose frame has returned makes the core execute that
                write once more after the sweep. A ``SHAPE`` write repeated
                so commits the staged rate, which the reset cleared, so
                ``RATE`` then reads 0. After a core reset, read back ``RATE``
                and ``SHAPE`` of the queues written just before it and repeat
                both writes where either differs.
``ring_rst_n``  The first valid word sampled at the third edge or later is W0
                of a new frame. A frame for this node whose W0 is sampled at
                the third edge comes back busy, and from the fourth edge on a
                frame is served normally if the core is running.
``trst_n``      The TAP stays in Test-Logic-Reset through the first two edges
                and follows ``tms`` from the third.
==============  ==============================================================

Time base
=========

The engine counts ``clk`` cycles in a 32-bit time base, and due times are
given in its low 16 bits. If you number the ``clk`` cycles from the first
rising edge of ``clk`` after ``rst_n`` rises, which starts cycle 0, and drive
``rst_n`` high away from a rising edge (at a falling edge, for example), the
time base is 0 in cycles 0 and 1 and n - 1 in every later cycle n. It counts
every cycle, also while the engine and wheel clocks are gated.

A group falls due in the first cycle in which it is active and the low 16
bits of the time base minus its due time, read as a signed 16-bit number, is
0 or more. An activation sets the due time to the time base of the cycle of
the write that activates the group, so the group falls due in that cycle.

Concurrent requests
===================

.. list-table::
   :header-rows: 1
   :widths: 24 44 32

   * - Requests
     - Outcome
     - What the testbench can observe
   * - Decision and link on one group
     - Neither waits. They take effect in slot order, and in one slot the
       link first. The new queue joins the ring at the tail, so it is served
       before or after the current head depending on the slots of the two.
     - Both ring orders, because the pins do not show the slots. Each linked
       queue is served once per round.
   * - Decision and unlink on one group
     - Neither waits. They take effect in slot order, except that an unlink
       of the queue that the decision of the same slot serves takes effect
       after that decision. A decision that reaches the queue before its
       unlink finds grant outstanding set by the dequeue that emptied it and
       issues nothing.
     - No ID for a queue whose backlog is 0.
   * - Decision and notification on one queue in one slot
     - Merged. The notification is applied first, then the decision, which
       refills over zero cycles.
     - Credit and grant outstanding as if the notification came one slot
       earlier.
   * - Decision and debit on one queue in adjacent slots
     - Applied in slot order, each refilling from the timestamp that the
       other wrote.
     - Credit equal to the sequential result.
   * - Move and enqueue of one queue
     - The order of the move and the link is free. The queue ends linked
       exactly once, in the new group.
     - IDs for the queue at the pace of the new group, all rings intact.
   * - Configuration write to a profile in use
     - Updates that read the profile before the write use the old rate and
       burst, and later ones the new.
     - The new rate from the first refill of the queue after the write
       completes.
   * - ``PERIOD`` write to an active group
     - Written to D in the slot granted to the configuration block, between
       two period reads of decisions. The due time already set stands, and
       the next service that reads the period adds the new one.
     - The new spacing between the first and second services after the
       write.
   * - Configuration access during the sweep
     - A frame arriving at the node is answered busy. A request already in
       the crossing waits and is executed after the sweep.
     - Busy frames, then normal service.
   * - Request open in the crossing at a core reset
     - Closed by the crossing. A write may or may not have been executed, and
       a read returns no data.
     - Fetches come back busy until a new read completes.
   * - Request open in the crossing at a ring reset
     - A write may or may not be executed. The result of a read is lost.
     - Read back the write, or issue the read again.
   * - Access in the first cycle after a reset
     - As given under Resets for ``rst_n``, ``ring_rst_n`` and ``trst_n``.
     - ``notify_ready``, busy frames, TAP state.
   * - Dequeue larger than the backlog
     - Backlog clamped at 0, ``STATUS.underflow`` set, full length debited,
       grant outstanding set, queue unlinked if linked.
     - ``STATUS`` bit 1, ``BACKLOG`` 0, ``CREDIT``.
   * - Dequeue with no grant outstanding
     - Executed as any other dequeue, with no error.
     - ``CREDIT`` and ``BACKLOG`` reduced.
   * - Enqueue that saturates the backlog
     - Backlog held at 2^32 - 1, with no status bit.
     - ``BACKLOG`` reads 0xFFFF_FFFF.
