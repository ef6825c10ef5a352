Hogfish-SHP 64: hand-off views
==============================

The derivative had no hand-off views. The views rule waited for the 1.x ECO
stage and wrote into the 1.x folder, and the read-back and the integration
tables knew only ``hogfish``: its top, its package's IDCODE and the pin that
one bad-view case slides. The rule now waits for the block's own released
layout, and the views folder, the figures that the read-back holds the views
to and the notes' tables are the block's settings. For ``hogfish`` the
commands and results are as before.

All figures below come from one run on commit ac901b3, on the derivative's
current layout without spare cells (filled DEF sha256 761ab030e1e6, final
netlist dafd0a3b825d), with the fill extraction and fill timing already in
the build::

    make BLOCK=hogfish64 views check-views test-check-views THREADS=3 SIM_THREADS=3

It took 6 minutes 43 seconds. The views will be built again on the released
layout, which will carry the spare cells.

What was built
--------------

``build/hogfish64/views`` holds ``hogfish64.gds`` (the filled GDS),
``hogfish64.lef``, the Liberty models ``hogfish64_slow.lib``, ``_typ`` and
``_fast`` at the worse of the two fill bounds, the SPEFs of each corner with
the fill as grounded wires and without it, the netlist, the SDC of the four
modes, ``scan_chains.json``, the fill shares and the clock tables. The
abstract opened each layer as that of ``hogfish`` does::

    Abstract: Metal2 open at 42 pins, clearance 0.21 um, 24.217 um2 open, 44 obstruction rectangles
    Abstract: Metal3 open at 56 pins, clearance 0.21 um, 32.29 um2 open, 60 obstruction rectangles
    Abstract: TopMetal2 open at 12 pins, clearance 2 um, 40606.16 um2 open, 9 obstruction rectangles
    Scan chains: PASS (8 chains, 6633 flops, 4 lockup latches)
    Clock: clk registers 2.107 to 2.491 ns, skew 0.384 ns at slow

The derivative's north taps differ from those of ``hogfish``. Its outermost
north strap is ``VDD``, 8 um above the ``VSS`` strap, so the ``VDD`` taps
open straight north and the ``VSS`` taps into lanes at y 1676.54 to 1690.54
to the west or east edge. In ``hogfish`` the outermost north strap is
``VSS``. The integration notes say so (*Hogfish-SHP Integration Notes*,
Pins, taps and keep-outs).

What was read back
------------------

``make BLOCK=hogfish64 check-views`` passed 42 of 42 read-backs: the 41 of
``hogfish`` and a new one that holds the abstract to the frozen outline, 98
signal pins and six taps on each rail. The netlist read-back now takes the
block's design file, so it instantiates ``hogfish64``, expects its IDCODE,
and reads ``VERSION`` through the ring with a read frame and fetch frames::

    Views check: netlist: IDCODE 0x14840001
    Views check: netlist: notify_ready high 516 cycles after rst_n
    Views check: netlist: VERSION 0x48534001
    Views check: abstract: PASS (outline 1880.16 x 1769.04 um, 98 signal pins, 6 VDD and 6 VSS supply taps)
    Views check: macro (slow): PASS (98 signal pins alike in LEF, Liberty and netlist, block 1880.16 x 1769.04 um placed by the router, 94 pins timed through the chip, 8 chains on LEF pins; bounded crossings: scan_out[7] (ring_clk to clk); no arc in the model: scan_en)
    Views check: corners: PASS (three models at their own voltage and temperature, 44 arcs fast < typ < slow, parasitics 1.120 and 0.880 times typical over 53989 nets, 7.54% more with fill on the same nets and connections)
    Views check: gds: PASS (top cell hogfish64, extent 1880.16 x 1769.04 um as the LEF, 110 LEF pin rectangles each covered by a pin shape and label on its layer, no extra label, 102 openings in the obstruction each holding pins and no other metal)

The chip around the abstract, placed 100.8 um inside its die, routed all 98
signal pins from the facing die edge and drew onto all 12 taps::

    Reach: 0 violations left by the router
    Reach: 0 DRC violations
    Reach: 0 chip wires too near the block's obstruction
    Reach: 0 signal pins not joined to their ports
    Reach: 0 nets over the antenna ratio, left to the chip's repair

The integration notes' tables of the derivative, generated from these views
and the timing, matched the notes (``Integration tables: PASS``), and the
check of ``hogfish`` leaves them alone.

Timing by mode and corner
-------------------------

Worst slacks in ns. *Kit* and *platform* are the views read as the chip
reads them, written SDC and both SPEFs, with the kit's cell library and with
the platform's copy. *Fill timing* is ``make fill-timing``'s, the fill as
grounded wires for setup and the worse bound for hold:

======= ====== ========================= ========================= ===================
Mode    Corner Setup: kit, platform      Hold: kit, platform       Fill timing (setup,
                                                                   hold)
======= ====== ========================= ========================= ===================
func    slow   0.8129, 0.9162            0.2645, 0.2862            0.917, 0.287
func    typ    2.5688, 2.6139            0.1698, 0.1808            2.614, 0.181
func    fast   3.0696, 3.1105            0.0931, 0.1027            3.110, 0.103
shift   slow   2.4789, 2.5267            0.1708, 0.2081            2.525, 0.208
shift   typ    4.8404, 4.8758            0.1360, 0.1652            4.876, 0.165
shift   fast   6.1211, 6.1404            0.0931, 0.1027            6.140, 0.103
capture slow   0.8129, 0.9162            0.3046, 0.3133            0.917, 0.313
capture typ    2.5688, 2.6139            0.1743, 0.1808            2.614, 0.181
capture fast   3.0696, 3.1105            0.0931, 0.1027            3.110, 0.103
mbist   slow   0.8129, 0.9162            0.2645, 0.2862            0.917, 0.287
mbist   typ    2.5688, 2.6139            0.1698, 0.1808            2.614, 0.181
mbist   fast   3.0696, 3.1105            0.0931, 0.1027            3.110, 0.103
======= ====== ========================= ========================= ===================

On the platform's library the views came within 1.62 ps of the fill timing in
every mode and corner. The kit's library takes 103 ps of setup in the func
mode at the slow corner, where ``hogfish`` loses 105 ps the same way. On
sign-off's library, constraints and timer, every hold endpoint of every mode
and corner came out at the worse bound, 0.00 ps above it at the most::

    Views check: fill hold func (fast): PASS (17894 hold endpoints as sign-off times them, none above the worse bound by more than 0.1 ps, the most +0.00 ps at u_core.u_test_control.u_sync_tck.meta[9]$_DFF_PN0_/RESET_B; hold WNS 0.1026 ns against 0.1026 ns, setup WNS 3.1103 ns against 3.1103 ns)

Bad views
---------

``make BLOCK=hogfish64 test-check-views`` rejected 16 bad inputs, each for
the expected reason. The twelve of ``hogfish`` take the block's file names,
and the pin slid 0.63 um south is ``eligible_queue[4]``, 0.84 um above
``eligible_queue[7]``, as ``eligible_queue[0]`` is above its neighbour in
``hogfish``. Four cases are new and run where the block gives its figures:

================================================ ==================================================================
Input                                            Result
================================================ ==================================================================
The abstract one row (3.78 um) short             ``the abstract is 1880.16 x 1765.26 um, the outline 1880.16 x
                                                 1769.04 um``
The abstract without ``scan_out[7]``             ``the abstract has 97 signal pins, the block 98``
The abstract without one ``VDD`` tap             ``the abstract has supply taps {'VDD': 5, 'VSS': 6}, the block 12
                                                 shared alike by its rails``
The netlist expected to carry hogfish's identity ``VERSION read 0x48534001, expected 0x48530001``, and ``IDCODE
                                                 read 0x14840001, expected 0x14853001``
================================================ ==================================================================

The closed abstract left 18 router violations and 110 chip wires within the
obstruction's spacing, as it does for ``hogfish``. The fast SPEF with fill
handed over in place of the one without put 14,397 hold endpoints above the
worse bound, the first 149.22 ps at ``A_DIN[0]`` of the profile macro.

The 1.x line
------------

``hogfish`` was checked on its release 1.3 views, copied into this build, with
the scripts before and after the change. ``make check-views
test-check-views`` gave the same output line for line, 41 of 41 read-backs
and 12 bad views rejected, and ``make -n views check-views test-check-views
signoff`` printed the same commands but for the commit name.

Open and unchecked
------------------

* The layout has no spare cells yet. The spare cell table of the notes is
  empty, and the read-back found no open outputs. The pin map, taps, clock
  tables, scan chains, fill shares and timing will change with the released
  layout, and the views and tables must be taken again from it.
* The sign-off column of the notes' timing table and the fill timing are
  those already in the build. Neither was run again here.
* The netlist read-back of ``hogfish`` still does not read ``VERSION``,
  because the change keeps its commands and results. Only a design file with
  ``HOGFISH_VERSION`` among its bench defines turns the ring read on.
* The outline, pin and tap counts of the new check are given in the block's
  settings, not taken from the specification's table, so a change of either
  must be made in both.
* The GDS read-back accepts in one opening the metal of every pin that the
  opening holds. The south taps of both blocks, and the north taps of the
  derivative, lie 8 um apart and share one opening, so metal of one rail
  near the other's tap would pass that check. The chip route's DRC is what
  would find a short there.
* The view sessions set no thread count. With ``THREADS=3`` the clock table
  sessions used up to about three cores, and the simulator takes four threads
  unless ``SIM_THREADS`` is given, as it was here.
