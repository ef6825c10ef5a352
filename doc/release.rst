=========================
Hogfish-SHP Release Notes
=========================

Three blocks are released from this repository. ``hogfish133``, the speed
grade of the 44-group block at 7.5 ns (133.3 MHz) in the same outline and
with the same abstract, is at release 3.0. ``hogfish64``, the engine at 64
rate groups, is at release 2.1, which changes only the density fill of
release 2.0. ``hogfish``, at 44 groups, stays at release 1.3, and the layouts
of both are built from the same commit byte for byte as released. None is
signed off, for the reasons under each.

Hogfish-SHP 133 release 3.0
===========================

Release 3.0 is the first release of ``hogfish133``, commit d5cc7f5. It is
the function of release 1.1 with an identity of its own (``VERSION``
32'h4853_2C03, ``IDCODE`` 32'h1488_5001), synthesized, placed and routed
again at 7.5 ns in release 1.x's outline, with release 1.x's pins, supply
taps and macro rows, 364 spare cells and a clock tree built for the fill. It
takes the slot of the 120 MHz block in a chip floorplan unchanged. The run
and its figures are recorded in *Hogfish-SHP 133: release 3.0*.

From a fresh clone, the whole sign-off with ``--release`` gave SIGNOFF PASS
with 30 checks, with setup +0.260 ns and hold +0.104 ns over four modes at
the slow and fast corners. Release 3.0 is not signed off, because ``make
fill-timing`` fails its limit of 0.1 ns: with the fill counted as grounded,
setup stays positive (+0.135 ns), but 997 endpoints lose more than 0.1 ns,
up to 0.408 ns. The item stands in ``signoff/pending``.

What changes for chip integration
---------------------------------

* Nothing in the abstract. The outline, the 98 signal pins and the six
  TopMetal2 taps of each rail equal release 1.x's, as ``make BLOCK=hogfish133
  check-abstract`` shows on a build of both from one checkout.
* The constraints and the timing views time ``clk`` at 7.5 ns. The port
  budgets in nanoseconds are those of release 1.x.
* ``RATE`` and ``PERIOD`` count core cycles, so firmware computes them from
  133.3 MHz and reads ``VERSION`` to tell the grades apart.
* The workload draws 67.6 mW at the typical corner, against 60.4 mW for
  ``hogfish``. Idle power is 11.3% of full load, the static drop 0.44% and the
  current density 14.9% of the limit.
* The views and files keep the names of ``hogfish``. Keep each grade's views
  in a library of its own.

Hogfish-SHP 64 release 2.1
==========================

Release 2.1 is the routed layout of release 2.0 with a new density fill. The
netlist, outline, pins, supply taps, macros, clock tree, placement, spare
cells and every wire of release 2.0 are unchanged. From a fresh clone of the
release commit, the routed DEF before the fill has the sha256 prefix
847b41318e05 and the final netlist e28f410679c1, those of release 2.0, and the
sign-off's frozen check holds the filled layout to that routed DEF. The run
and its figures are recorded in *Hogfish-SHP 64: release 2.1*. The release
notes of 2.0 follow below.

Release 2.1 is not signed off. The mutant draw still catches 25 of 30 over
all modules against the 26 required, and the release bars fail on that item
alone. ``make fill-timing`` still fails its limit of 0.1 ns, with up to
0.169 ns of setup lost to the fill counted as grounded. Both stand in
``signoff/pending``.

Changes from release 2.0
------------------------

* Clock nets keep the fill 4.0 um off on their own layer and only 1.0 um
  beyond their footprint on the layers above and below, and every net of a
  path that lost 0.08 ns to the fill of the pass before, where that fill
  added 1 fF to it, keeps it 4.0 um off on its own layer. Metal3's central
  window rises from 28.97% to 29.25%, so every layer keeps the fill plan's
  margins (*Hogfish-SHP Density Fill*, Hogfish-SHP 64).
* The mutant row of ``signoff/pending`` is now a fault of the command.
  Its rule for survivors that change only a RAM's idle pins gives no verdict
  on survivor 6, which changes only BIST data pins of ports whose BIST pins
  are deselected or disabled. ``make BLOCK=hogfish64 check-survivor6``
  stands in for the rule on that survivor
  (*Hogfish-SHP 64: survivor 6 and its own check*).
* ``tap_mbist`` reads back all 512 profiles and every period after the scan
  patterns, and leaves scan mode inside a shift that refills every chain.
  Fault ``macro_hold`` undoes R7's macro hold in a copy of the routed netlist
  of either block, and the read-back fails (*Hogfish-SHP: R7's macro hold on
  the netlist*).
* The emptied-ring case of ``ring_hazards`` reaches all four candidates of
  the last tournament stage, with fault ``emptied_exclusion_last``, and
  ``rate_change`` sends second enqueues behind the link of their queue and
  into its move (*Hogfish-SHP Design Review*, Faults of the derivative).

Sign-off
--------

=======================================  =====================================
Check                                    Result
=======================================  =====================================
Sign-off command with density rules      SIGNOFF OPEN, 30 checks passed,
                                         mutants open (pending, tool fault)
Sign-off command, release bars           SIGNOFF FAIL on the mutants
Frozen against the 2.0 routed DEF        15 of 15 items, 0 cells added,
                                         removed, resized or moved
Mutants, all modules and control         25 of 30 (26 needed), 17 of 20
Survivor 6 against the design            12 of 12 runs alike at every output
                                         and enabled macro port
Review faults                            25 of 25 caught
Setup and hold, four modes, two corners  +1.292 ns and +0.099 ns
Timing with the fill, three corners      setup +1.204 ns, hold +0.099 ns at
                                         the worse bound
Setup lost to the fill                   up to 0.169 ns, limit 0.1 ns
                                         (fails, pending)
Density rules, DRC, LVS                  0 markers, clean
Lowest fill windows, Metal2 to Metal5    29.98, 29.25, 30.08 and 34.67%,
                                         plan's margin 29.0%
Static IR drop                           0.42%, limit 1.6%
Start-up runs on the netlist             12 of 12, 5 of 5
Scan shift through all eight chains      pass, 26,567 bits
MBIST started through the TAP            pass, status 0x001
Idle power ratio                         10.9%, limit 15%
Supply current density                   14.1% of the limit, budget 70%
Spare cells against their plan           444 in 20 clusters, pass
Hand-off views read back                 42 of 42, 98 pins and 12 taps
                                         reached on the filled abstract
CI (``.ci/run``)                         12 passed, 0 failed, 848 s
=======================================  =====================================

Open items
----------

* The mutant draw catches 25 of 30 over all modules. The sign-off's rule for
  survivors that change only a RAM's idle pins gives no verdict on survivor
  6, and the project's pin check stands in for it there. This was the third
  attempt at the bar, and no further attempt follows. Survivors 9 and 29 are
  caught by the probe runs, 19 changes nothing that a reader takes, and 8
  changes only which reset offsets repeat a ring write, which the interface
  leaves open.
* With the fill counted as grounded, 25 setup endpoints lose more than
  0.1 ns, up to 0.169 ns on the ring commit's due-time writes. Three methods
  were tried, and what limits the loss is the fill above and below the slow
  paths' nets, whose keep-out breaks Metal3's window margin.
* A link of a queue that is already linked cannot be asked for at the pins,
  so the link side of the linked bit has no fault. Case 6, T1, T3, R9, D2 and
  D3 have none either (*Hogfish-SHP Design Review*, Faults of the
  derivative).
* The open items of release 2.0 that concern the flow hold: the floating
  fill is bounded and not extracted, and the SRAM macros are black boxes to
  DRC and LVS.

Hogfish-SHP 64 release 2.0
==========================

Release 2.0 is the first release of ``hogfish64``. It is the engine of release
1.1, with the start-up defined from unknown or random contents, at
``GROUPS`` = 64 in a block of 1,880.16 x 1,769.04 um at 120 MHz, with ten SRAM
macros, eight scan chains, memory BIST, an IEEE 1149.1 TAP and 444 spare
cells. ``VERSION`` reads 32'h4853_4001, with the group count in bits 15:8,
and ``IDCODE`` 32'h1484_0001 (*Hogfish-SHP Specification*, Derivative at 64
groups). Its layout was built from a fresh clone of commit c9aa9b2 with an
empty ``build/``, and the later commits up to the release add only documents
and records, so ``make hogfish64-signoff`` finds their layout, fill and views
the same. The run and its figures are recorded in *Hogfish-SHP 64: release
2.0*.

Release 2.0 is not signed off. Its sign-off ends in SIGNOFF OPEN, because
the mutant draw catches 25 of 30 over all modules against the 26 required,
and the release bars therefore fail on that item. ``make fill-timing`` fails
its limit of 0.1 ns, with up to 0.165 ns of setup lost to the fill counted as
grounded. Both stand in ``signoff/pending``.

Changes from the first pass
---------------------------

* 444 spare cells in 20 clusters, placed at the end of placement by the
  derivative's own plan, tied off and named for a metal-only fix
  (*Hogfish-SHP Spare Cells*, Hogfish-SHP 64).
* Every repair from placement on holds the nets to 0.8 ns of transition, so
  that fewer weak gates drive long wires. The largest setup loss to the fill
  fell from 0.363 to 0.165 ns on the layout with spares
  (*Hogfish-SHP 64: repair to a tighter transition for the fill*).
* ``tap_mbist`` resets the core and the TAP inside a running March and times
  the MBIST status to the TCK edge. The probe runs check the March order at
  every macro port (*Hogfish-SHP 64: tests for the surviving mutants*).
* 23 review fixes are planted back as faults of the derivative's sign-off
  configuration (*Hogfish-SHP Design Review*, Faults of the derivative).
* Hand-off views of the derivative, read back as for ``hogfish``
  (*Hogfish-SHP Integration Notes*, Hogfish-SHP 64).

Sign-off
--------

=======================================  =====================================
Check                                    Result
=======================================  =====================================
Sign-off command with density rules      SIGNOFF OPEN, 28 checks passed,
                                         mutants open (pending)
Sign-off command, release bars           SIGNOFF FAIL on the mutants
Mutants, all modules and control         25 of 30 (26 needed), 17 of 20
Review faults                            23 of 23 caught
Setup and hold, four modes, two corners  +1.292 ns and +0.099 ns
Timing with the fill, three corners      setup +1.200 ns, hold +0.099 ns at
                                         the worse bound
Setup lost to the fill                   up to 0.165 ns, limit 0.1 ns
                                         (fails, pending)
Density rules, DRC, LVS                  0 markers, clean
Metal3's lowest fill window              28.97%, plan's margin 29.0%
Static IR drop                           0.42%, limit 1.6%
Start-up runs on the netlist             12 of 12, 5 of 5
Scan shift through all eight chains      pass, 26,567 bits
MBIST started through the TAP            pass, status 0x001
Reset from X, RTL and netlist            pass
Idle power ratio                         10.9%, limit 15%
Supply current density                   14.1% of the limit, budget 70%
Floorplan rules                          pass
Spare cells against their plan           444 in 20 clusters, pass
Hand-off views read back                 42 of 42, 98 pins and 12 taps
                                         reached on the filled abstract
CI (``.ci/run``)                         12 passed, 0 failed, 915 s
=======================================  =====================================

Hand-off views
--------------

The views are those of ``hogfish`` under the name ``hogfish64``
(``hogfish64.gds``, ``hogfish64.lef``, ``hogfish64_slow.lib`` and so on).
``make BLOCK=hogfish64 views`` writes them into ``build/hogfish64/views``
from the derivative's final stage and its fill, and ``make BLOCK=hogfish64
check-views`` reads them back. The read-back also holds the abstract to the
outline, 98 signal pins and 12 supply taps, and reads ``VERSION`` through the
ring on the netlist. The pin map, taps, identity, clock tables, scan chains,
spare cells, fill shares and timing are in *Hogfish-SHP Integration Notes*,
Hogfish-SHP 64.

Open items
----------

* The mutant draw catches 25 of 30 over all modules. Survivors 9 and 29 are
  caught by the probe runs, which the sign-off bench may not carry.
  Survivors 6 and 19 change nothing that a reader takes, and the equivalence
  checker gave no proof for either. Survivor 8 changes only which reset
  offsets repeat a ring write, which the interface leaves open.
* With the fill counted as grounded, 25 setup endpoints lose more than
  0.1 ns, up to 0.165 ns on the ring commit's due-time writes. Keep-outs by
  the path's loss reached 0.118 ns on the first layout and broke Metal3's
  window margin (*Hogfish-SHP 64: the fill's path loss and Metal3's central
  window*).
* Metal3's central window is 28.97%, 0.03 points under the fill plan's
  margin and 3.97 points above the rule, because the clock nets' keep-out
  covers 31% of it. A narrower clock keep-out restores it to 29.25% on the
  released layout but was measured too late for the release.
* Four review findings have no fault, because undoing them fails no passing
  check (R7's macro hold after scan, case 6, T1 and T3), and the layout
  findings R9 and D2 need a layout that the faults check does not build
  (*Hogfish-SHP Design Review*, Faults of the derivative).
* The open items of release 1.3 that concern the flow hold for the
  derivative: the floating fill is bounded and not extracted, the SRAM
  macros are black boxes to DRC and LVS, and the slow and fast corners take
  the nominal capacitance times 1.12 and 0.88.

Hogfish-SHP release 1.3
=======================

Release 1.3 of Hogfish-SHP is commit 9b7bd51. It is the routed layout of
release 1.1 (commit f263d37) with density fill, made again so that the fill
keeps off every net with little setup slack, and with hand-off views that
count the fill. It is the rate-grouped shaping eligibility engine as one flat
hard block in IHP SG13G2, 1,880.16 x 1,632.96 um, at 120 MHz, with ten SRAM
macros, eight scan chains, memory BIST and an IEEE 1149.1 TAP. The netlist,
the outline, pins, supply taps, macros, clock tree, placement and every wire
of release 1.1 are unchanged. Release 1.3 is not signed off, because the fill
still costs some setup endpoints more than the 0.1 ns that ``make
fill-timing`` allows (Open items). The release notes of 1.2, 1.1 and 1.0 are
this document as it stands at commits 4a682d2, f263d37 and e3f9e33.

Changes from release 1.2
------------------------

Keep-out on every net with little slack
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.2 kept fill off the nets of the worst path to each endpoint alone.
The fill stage now takes every net whose driver has less than 1.5 ns of setup
slack at the slow corner in any mode, each mode timed in a session of its
own, clock nets included. It fills in up to three passes. After each pass it
times that fill as grounded wires and widens the keep-out of a net whose path
lost 0.04 ns or more where the fill added 10% or more to the net itself. On
the release layout 5,099 nets keep 1.0 um and 809 keep 4.0 um on their own
layer, 2.0 um beyond their footprint on the layers beside it and 0.5 um two
layers away (2.0 and 0.5 um on Metal1 and Metal2). Every layer keeps the fill
plan's margins (*Hogfish-SHP Density Fill*, Keep-out by slack;
*runs/fill_keepout.rst*).

The fill stage also compares every net's wires, vias and supply boxes in the
filled database with the routed database of 1.1, and stops on any
difference. All 901,058 shapes are identical (*runs/wiring.rst*).

Timing at every corner
~~~~~~~~~~~~~~~~~~~~~~

``make fill-extract`` extracts the filled layout at the slow, typical and fast
corners, with the fill as grounded wires and without it. ``make fill-timing``
times all four modes at the three corners with both, endpoint by endpoint. It
fails when an endpoint under 1.5 ns of setup slack at the slow corner loses
more than 0.1 ns to the fill, and on any negative slack. Hold takes at each
endpoint the worse of the two bounds (*runs/fill_timing.rst*).

Views that count the fill
~~~~~~~~~~~~~~~~~~~~~~~~~

Each corner's views hand over the SPEF with the fill counted as grounded and
the SPEF without it, taken from the fill stage's extraction, which is
sign-off's. You time each corner with both and take the worse slack at every
endpoint. The Liberty model of each corner keeps, table by table, the worse of
the models of the two bounds. ``make check-views`` times all four modes at the
three corners and holds every endpoint's hold to the worse bound of ``make
fill-timing`` (*Hogfish-SHP Integration Notes*, Timing against sign-off;
*runs/views_fill.rst*).

Sign-off
--------

From a fresh clone of the released commit with an empty ``build/``,
``make signoff`` rebuilt release 1.0 from synthesis to GDS, applied the 1.1
ECO, filled the layout, wrote and read back the hand-off views, and ran the
sign-off command and every check of the project's own. The release bars ran
on a build of the same layout. The runs and their figures are recorded in
*runs/release_1_3.rst*.

=======================================  =====================================
Check                                    Result
=======================================  =====================================
Sign-off command with density rules      SIGNOFF PASS, 32 checks
Sign-off command, release bars           SIGNOFF PASS, 32 checks
Frozen against the 1.1 layout            15 of 15 items, 0 cells added,
                                         removed, resized or moved
Wiring against the 1.1 database          901,058 shapes identical
Density rules                            0 markers, lowest die share 37.9%
                                         (Activ), lowest window 29.8%
                                         (Metal2)
Timing with the fill, three corners      setup +0.665 ns, hold +0.098 ns at
                                         the worse bound
Setup lost to the fill                   up to 0.244 ns, limit 0.1 ns
                                         (fails, pending)
Start-up runs on the netlist             12 of 12, 5 of 5
Scan shift through all eight chains      pass, 23,623 bits
MBIST started through the TAP            pass, status 0x001
Reset from X, RTL and netlist            pass
Idle power ratio                         11.2%, limit 15%
Supply current density                   13.2% of the limit, budget 70%
Floorplan rules                          pass
Hand-off views read back                 41 of 41, 98 pins and 12 taps
                                         reached on the filled abstract
CI (``.ci/run``)                         7 passed, 0 failed
=======================================  =====================================

Hand-off views
--------------

The views are built from the filled database by ``make views`` into
``build/eco/views`` and read back by ``make check-views``. None of them is
kept in the repository. *Hogfish-SHP Integration Notes* says which tool read
each view back and what was compared.

===============================  ==============================================
File                             Contents
===============================  ==============================================
``hogfish.gds``                  Layout, cells, macros and density fill merged
``hogfish.lef``                  Abstract with pins, supply taps, and the
                                 obstruction opened around each of them
``hogfish_slow.lib``,            Timing models of the func mode at the slow,
``hogfish_typ.lib``,             typical and fast corners, each written in a
``hogfish_fast.lib``             session of its own, at the worse of the two
                                 fill bounds table by table
``hogfish_CORNER_fill.spef``     Parasitics at each corner with the fill
                                 counted as grounded wires
``hogfish_CORNER_nofill.spef``   Parasitics at each corner without the fill
``hogfish.v``                    Final netlist with scan and spare cells
``hogfish_func.sdc``,            Constraints of each mode with every value
``hogfish_shift.sdc``,           resolved
``hogfish_capture.sdc``,
``hogfish_mbist.sdc``
``scan_chains.json``             Scan chain definitions in shift order
``fill.json``                    Share of each layer over the die and its
                                 windows
===============================  ==============================================

The TAP instruction table, the pin map, the port budgets of every mode, the
clock tables, the fill and the spare cells are in *Hogfish-SHP Integration
Notes*.

Open items
----------

* With the fill counted as grounded, 208 setup endpoints under 1.5 ns lose
  more than 0.1 ns at the slow corner, up to 0.244 ns from ``commit_same`` to
  the wheel's ``active[13]``. ``make fill-timing`` fails on them and the item
  stands in ``signoff/pending``. Keep-outs by slack, by size and by measured
  loss were tried, and wider ones break the Metal2 window margin of the fill
  plan (*runs/fill_keepout.rst*).
* The timing with fill is bounded by the fill as grounded wires and by no
  fill. The floating fill itself is not extracted.
* The sign-off's frozen check counts one net routed again and names none.
  The fill stage's comparison of the two databases finds every wire
  identical.
* The sign-off's ``rtl`` check rests 60 compare points, the credit updater's
  partial products, on random simulation. ``make eco-equiv`` proves the
  netlist equal to the RTL at the outputs and macro pins, not register by
  register.
* Activ is 2.9 points above its density floor. More Activ fill would have to
  go into the cell rows, which only a different placement of filler cells
  could give.
* The sign-off's density deck reports only windows that break a rule, so the
  window margins come from the fill stage's own report.
* The setup margin at the slow corner is 0.132 ns below release 1.0's, on a
  path of base cells whose net the 1.1 ECO buffered and routed again.
* Five drawn mutants survive the sign-off draw. Survivors 2 and 99 change
  nothing that a test can see. Survivors 3, 12 and 28 are caught by testbench
  probes that the sign-off bench may not carry.
* The SRAM macros are black boxes to DRC and LVS.
* The kit's extraction rules are nominal only, and the slow and fast corners
  take the nominal capacitance times 1.12 and 0.88.
