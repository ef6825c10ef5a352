=======================
Hogfish-SHP Release 1.2
=======================

Release 1.2 of Hogfish-SHP is commit 25bc83d. It is the routed layout of
release 1.1 (commit f263d37) with density fill added, so that the block meets
the kit's density rules by itself. It is the rate-grouped shaping eligibility
engine as one flat hard block in IHP SG13G2, 1,880.16 x 1,632.96 um, at
120 MHz, with ten SRAM macros, eight scan chains, memory BIST and an IEEE
1149.1 TAP. The netlist, the outline, pins, supply taps, macros, clock tree,
placement and every wire of release 1.1 are unchanged. The release notes of
1.1 and 1.0 are this document as it stands at commits f263d37 and e3f9e33.

Changes from release 1.1
========================

Density fill
------------

The abstract obstructs every layer over the whole die but the openings at the
pins and taps, so the chip's fill cannot enter the block's area, and the
block must meet the density rules alone. Release 1.1 had no fill, and the
kit's density rules, run on its GDS for the first time, failed twelve rules:
the die density of Activ, Metal1 to Metal5, TopMetal1 and TopMetal2, and the
800 x 800 um windows of Metal2 to Metal5 (*runs/density_1_1.rst*).

``make fill`` adds fill to the routed 1.1 layout. Metal fill goes into the
database as fill objects, and the GDS is streamed from that database. Activ
fill, which has no layer in the technology LEF, goes into the GDS alone. The
fill keeps out of the macros, off the cells (Activ), out of the openings of
the abstract and the taps' lanes, 1.0 um from the die edge (2.0 um on the top
metals), and 2.0 um from the wires of nets with less than 1.5 ns of setup
slack. The stage removes the old fill first, so it runs again on a database
that a later change has edited. The plan, the targets and each layer's share
are in *Hogfish-SHP Density Fill*, and the stage's development in
*runs/fill.rst*.

Sign-off now runs the density rules (``decks.density = true``), and its
frozen check holds the filled database to the routed database of 1.1.

Timing with the fill
--------------------

The sign-off's extractor does not see fill objects, so ``make fill-timing``
times every mode at the slow and fast corners again with the fill added as
grounded wires, an upper bound on what the floating fill adds. It is part of
``make signoff`` and fails on any negative slack. The fill costs the worst
setup path 49 ps at the slow corner and raises the worst hold slack by 5 ps
(*runs/fill_timing.rst*).

Hand-off
--------

The views' GDS is the filled one, and the views carry the stage's density
report (``fill.json``). The integration notes say on which layers and
datatypes the block's fill lies, what keep-out the chip's fill keeps from the
outline, and the block's density in bands along each edge (*Hogfish-SHP
Integration Notes*, Fill). *Hogfish-SHP Spare Cells* says how a metal-only fix
treats the fill.

Records
-------

Releases are named by their commits in every document, since a clone does
not carry tags. *runs/eco.rst* was completed, and the ECO stage's check that
a reused base net matches the new netlist is now seen to fail on a bad input
in ``make test-eco``.

Sign-off
========

From a fresh clone of the released commit with an empty ``build/``,
``make signoff`` rebuilt release 1.0 from synthesis to GDS, applied the 1.1
ECO, filled the layout, wrote and read back the hand-off views, and ran the
sign-off command and every check of the project's own. The runs and their
figures are recorded in *runs/release_1_2.rst*.

=======================================  =====================================
Check                                    Result
=======================================  =====================================
Sign-off command with density rules      SIGNOFF PASS, 32 checks
Sign-off command, release bars           SIGNOFF PASS, 32 checks
Frozen against the 1.1 layout            15 of 15 items, 0 cells added,
                                         removed, resized or moved
Density rules                            0 markers, lowest die share 37.9%
                                         (Activ), lowest window 29.8%
                                         (Metal2)
Timing with grounded fill                setup +0.708 ns, hold +0.103 ns
Start-up runs on the netlist             12 of 12, 5 of 5
Scan shift through all eight chains      pass, 23,623 bits
MBIST started through the TAP            pass, status 0x001
Reset from X, RTL and netlist            pass
Idle power ratio                         11.2%, limit 15%
Supply current density                   13.2% of the limit, budget 70%
Floorplan rules                          pass
Hand-off views read back                 11 of 11, 98 pins and 12 taps
                                         reached on the filled abstract
CI (``.ci/run``)                         7 passed, 0 failed
=======================================  =====================================

Hand-off views
==============

The views are built from the filled database by ``make views`` into
``build/eco/views`` and read back by ``make check-views``. None of them is
kept in the repository. *Hogfish-SHP Integration Notes* says which tool read
each view back and what was compared.

=============================  ==============================================
File                           Contents
=============================  ==============================================
``hogfish.gds``                Layout, cells, macros and density fill merged
``hogfish.lef``                Abstract with pins, supply taps, and the
                               obstruction opened around each of them
``hogfish_slow.lib``,          Timing models of the func mode at the slow,
``hogfish_typ.lib``,           typical and fast corners, each written in a
``hogfish_fast.lib``           session of its own
``hogfish_slow.spef``,         Parasitics at the three corners, without the
``hogfish_typ.spef``,          fill
``hogfish_fast.spef``
``hogfish.v``                  Final netlist with scan and spare cells
``hogfish_func.sdc``,          Constraints of each mode with every value
``hogfish_shift.sdc``,         resolved
``hogfish_capture.sdc``,
``hogfish_mbist.sdc``
``scan_chains.json``           Scan chain definitions in shift order
``fill.json``                  Share of each layer over the die and its
                               windows
=============================  ==============================================

The TAP instruction table, the pin map, the port budgets of every mode, the
clock tables, the fill and the spare cells are in *Hogfish-SHP Integration
Notes*.

Open items
==========

* The timing with fill is an upper bound that counts every fill shape as
  grounded. The floating fill itself is not extracted, and the typical corner
  is not timed with it. The parasitics and timing models of the views do not
  count the fill.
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
