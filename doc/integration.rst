=============================
Hogfish-SHP Integration Notes
=============================

These notes cover what the chip around Hogfish-SHP must provide. Ports,
protocols and registers are in *Hogfish-SHP Interface*.

Clocks and resets
=================

``clk`` (120 MHz), ``ring_clk`` (25 MHz) and ``tck`` (20 MHz) are mutually
asynchronous, and you need no phase or frequency relation between them. Each
reset is active low and can be asserted at any time. Its release is
synchronized inside the block.

Reset the buffer manager together with the core (``rst_n``). A core reset
clears the backlog and grant state of all queues, and packets that the buffer
manager keeps across it are unknown to the engine. Their dequeues clamp at
zero backlog and set ``STATUS.underflow``. The queue is not scheduled again
until a new packet arrives for it, and until then the packets it holds wait.

Reset the ring master together with ``ring_rst_n``, because the node counts
frame words from the end of the ring reset.

After power-up, write ``RATE``, ``SHAPE`` and ``PERIOD`` for each queue and
group in use before traffic starts, because the profile and descriptor memories
come up with undefined contents.

Register ring
=============

Address the block with the hop count of its place on the ring. A frame that
comes back with busy set was not executed and must be sent again. Busy is
normal while the previous request is still crossing into the core and while
the core is in reset or initialising. A read takes two frames: a read frame
starts it, and a fetch frame collects the data. Send the fetch again while it
comes back busy. Write ``RATE(q)`` immediately before ``SHAPE(q)``, because
the staged rate is shared by all queues.

TAP
===

``tdo`` and ``tdo_enable`` change on the rising edge of ``tck``, which keeps
the 25 ns budget on all TAP pins. The chip's TAP or pad logic must retime TDO
to the falling edge of TCK that IEEE 1149.1 requires at the chip's pins.

The manufacturer field of IDCODE (bits 11 to 1) is 0 in the block and is set
at chip integration, in the ``IDCODE`` value of ``hogfish_pkg``. The
boundary-scan instructions belong to the chip's pad ring.

Test
====

Scan is handed off as eight chains on ``scan_in[7:0]`` and ``scan_out[7:0]``,
balanced within two flops and ordered by placement. A lockup latch sits at
each change of clock or root branch, and the TAP flops are not in any chain.
``make views`` writes the chain definitions of the final netlist beside the
other hand-off views (``scan_chains.json``: for each chain its ports, length and ordered flops and
lockup latches with the clock and root branch of each). The RTL ties
``scan_out`` low, and the chains drive it in the netlist. Load ``SCAN_MODE`` through the TAP with
``rst_n`` and ``ring_rst_n`` low, then shift with ``scan_en`` high and both
``clk`` and ``ring_clk`` at 20 MHz.

After scan mode, the core and the ring node stay held until ``rst_n`` and
``ring_rst_n`` have each been pulsed. The initialisation sweep then runs.

MBIST is started with ``MBIST_RUN`` and read with ``MBIST_STATUS``. A run
takes about 20,500 cycles (171 us at 120 MHz). It overwrites all tables, and
the engine is held from the start of a run until the next core reset. Read the status
first, then reset the core and write a new configuration. The core reset
clears the MBIST status.
