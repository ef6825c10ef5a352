=======================
Hogfish-SHP Release 1.3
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
========================

Keep-out on every net with little slack
---------------------------------------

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
----------------------

``make fill-extract`` extracts the filled layout at the slow, typical and fast
corners, with the fill as grounded wires and without it. ``make fill-timing``
times all four modes at the three corners with both, endpoint by endpoint. It
fails when an endpoint under 1.5 ns of setup slack at the slow corner loses
more than 0.1 ns to the fill, and on any negative slack. Hold takes at each
endpoint the worse of the two bounds (*runs/fill_timing.rst*).

Views that count the fill
-------------------------

Each corner's views hand over the SPEF with the fill counted as grounded and
the SPEF without it, taken from the fill stage's extraction, which is
sign-off's. You time each corner with both and take the worse slack at every
endpoint. The Liberty model of each corner keeps, table by table, the worse of
the models of the two bounds. ``make check-views`` times all four modes at the
three corners and holds every endpoint's hold to the worse bound of ``make
fill-timing`` (*Hogfish-SHP Integration Notes*, Timing against sign-off;
*runs/views_fill.rst*).

Sign-off
========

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
==============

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
==========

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

Hogfish-SHP 64
==============

The derivative at 64 groups, ``hogfish64``, has no release yet. It is the
engine of release 1.1 at ``GROUPS`` = 64 in a block of 1,880.16 x 1,769.04
um, with ``VERSION`` 32'h4853_4001 and ``IDCODE`` 32'h1484_0001, and its
RTL and outline are frozen (*Hogfish-SHP Specification*, Derivative at 64
groups). ``make hogfish64-signoff`` builds its layout, fill and views from a
clean checkout, runs its sign-off on its own configuration and every check
of the project's own, ``make BLOCK=hogfish64 check-views`` among them.

Its hand-off views are those of ``hogfish``, named ``hogfish64``, and
``make BLOCK=hogfish64 views`` writes them into ``build/hogfish64/views``
from the derivative's final stage and its fill. The read-back also holds the
abstract to the frozen outline, 98 signal pins and 12 supply taps, and reads
``VERSION`` on the netlist through the ring. *Hogfish-SHP Integration
Notes*, Hogfish-SHP 64, gives its pin map, taps, identity, clock tables,
scan chains, spare cells, fill shares and timing, written from the views.

The views were built and read back from the derivative's layout before its
spare cells, whose filled DEF has the sha256 prefix 761ab030e1e6. All 42
read-backs passed (*Hogfish-SHP 64: hand-off views*). The views and the
notes' tables must be built again from the layout that is released.

Open items of the derivative:

* The mutant draw catches 24 of 30 over all modules against the 26 required,
  and the fill, counted as grounded, takes up to 0.210 ns of setup, over the
  limit of 0.1 ns. Both stand in ``signoff/pending``.
* The spare cells are not yet in the layout that the views were built from.
* The open items of release 1.3 that concern the flow hold for the
  derivative too: the floating fill is bounded and not extracted, the SRAM
  macros are black boxes to DRC and LVS, and the slow and fast corners take
  the nominal capacitance times 1.12 and 0.88.
