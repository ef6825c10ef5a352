=======================
Hogfish-SHP Release 1.0
=======================

Release 1.0 of Hogfish-SHP is commit e3f9e33, tagged ``v1.0``. It is
the rate-grouped shaping eligibility engine as one flat hard block in IHP
SG13G2, 1,880.16 x 1,632.96 um, at 120 MHz, with ten SRAM macros, eight scan
chains, memory BIST and an IEEE 1149.1 TAP.

Sign-off
========

From a fresh clone of the released commit with an empty ``build/``,
``make signoff`` rebuilt every stage from synthesis to GDS, wrote and read
back the hand-off views, and ran the sign-off command and every check of the
project's own. The sign-off command ended in SIGNOFF PASS, and
``signoff run signoff/hogfish.toml --release`` passed on the same build. The
run and its figures are recorded in *runs/release.rst*.

=======================================  =====================================
Check                                    Result
=======================================  =====================================
Sign-off command                         SIGNOFF PASS, 31 checks
Sign-off command, release bars           SIGNOFF PASS, 31 checks
Scan shift through all eight chains      pass, 23,584 bits
MBIST started through the TAP            pass, status 0x001
Reset from X, RTL and netlist            pass
Idle power ratio                         11.3%, limit 15%
Supply current density                   13.2% of the limit, budget 70%
Floorplan rules                          pass
Hand-off views read back                 10 of 10
CI (``.ci/run``)                         6 passed, 0 failed
=======================================  =====================================

Hand-off views
==============

The views are built from the signed-off database by ``make views`` into
``build/phys/views`` and read back by ``make check-views``. None of them is
kept in the repository. *Hogfish-SHP Integration Notes* says which tool read
each view back and what was compared.

=============================  ==============================================
File                           Contents
=============================  ==============================================
``hogfish.gds``                Layout, cells and macros merged
``hogfish.lef``                Abstract with pins, supply taps and blockages
``hogfish_slow.lib``,          Timing models of the func mode at the slow,
``hogfish_typ.lib``,           typical and fast corners, each written in a
``hogfish_fast.lib``           session of its own
``hogfish_slow.spef``,         Parasitics at the three corners
``hogfish_typ.spef``,
``hogfish_fast.spef``
``hogfish.v``                  Final netlist with scan
``hogfish_func.sdc``,          Constraints of each mode with every value
``hogfish_shift.sdc``,         resolved
``hogfish_capture.sdc``,
``hogfish_mbist.sdc``
``scan_chains.json``           Scan chain definitions in shift order
=============================  ==============================================

The TAP instruction table, the pin map, the port budgets of every mode and the
clock tables are in *Hogfish-SHP Integration Notes*.

Open items
==========

* Five drawn mutants survive the sign-off draw. Survivors 2 and 100 change
  nothing that a test can see. Survivors 3, 12 and 28 are caught by testbench
  probes that the sign-off bench may not carry.
* The density rules were not run, and the block has no metal fill.
* The SRAM macros are black boxes to DRC and LVS.
* The abstract closes TopMetal2 over the supply taps as well.
* The kit's extraction rules are nominal only, and the slow and fast corners
  take the nominal capacitance times 1.12 and 0.88.
