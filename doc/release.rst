=======================
Hogfish-SHP Release 1.1
=======================

Release 1.1 of Hogfish-SHP is commit f263d37. It is a functional ECO on the
routed layout of release 1.0 (commit e3f9e33). It is the rate-grouped shaping
eligibility engine as one flat hard block in IHP SG13G2, 1,880.16 x 1,632.96
um, at 120 MHz, with ten SRAM macros, eight scan chains, memory BIST and an
IEEE 1149.1 TAP. The outline, pins, supply taps, macros, clock tree and the
place of every cell that release 1.0 kept are unchanged.

Changes from release 1.0
========================

Start-up from undefined memory contents
---------------------------------------

After power-up and after MBIST the profile and period macros hold undefined
values. In release 1.0 the first move of each queue compared the new group
with the undefined old one and ended when they compared equal, so in a
four-state simulation the group was never written and no queue was served.
In 1.1 a move compares the groups only for a linked queue, and a queue that
is not linked, which the initialisation sweep guarantees for every queue,
always gets its group written. The compare is registered at the view stage,
off the path to the head and tail enables. The second half of a move stops
blocking the ordered queue of ring operations once it has written the group.

The documents now say what is defined after power-up and after MBIST and give
the start-up order (*Hogfish-SHP Interface*, Register map): wait for the
sweep, write ``RATE``, ``SHAPE`` and ``PERIOD``, read ``SHAPE`` back until it
holds the written group, then start traffic. They also say what a core reset
does to moves still pending and to a write whose handshake it cuts
(*Hogfish-SHP Interface*, Resets). A fresh review of the change found three
faults, all fixed or documented before the layout (*Hogfish-SHP Design
Review*, Fourth review).

The testbench now runs from unknown contents and from random contents on the
RTL and on the final netlist (``make start-up-rtl``, ``make
start-up-netlist``). Release 1.0 fails every four-state run
(*runs/start_up.rst*).

The ECO
-------

The 1.0 RTL and flow are unchanged, so ``make final`` rebuilds the 1.0
routed database. The RTL and testbench changes are patches in ``eco/``, and
``make eco-final`` copies the cones of the 875 roots whose function changed
into the 1.0 database, sweeps the old gates, places and routes only what
changed and repairs it. The sign-off command's frozen check holds ports, pins,
pin order, outline, clock tree and placement to the 1.0 layout, with the
removed cells and the one new register listed (*runs/eco.rst*).

Spare cells
-----------

364 spare cells in sixteen clusters, weighted to the configuration block, the
ring operations, the mover and the TAP, are ready for a metal-only fix
(*Hogfish-SHP Spare Cells*).

Abstract
--------

The abstract of 1.0 closed every layer over the whole die, the pins and supply
taps included. In 1.1 it is open around each pin by its layer's least spacing,
with a lane from each TopMetal2 supply tap to the die edge, and the read-back
routes a chip onto every signal pin and tap with no violation
(*Hogfish-SHP Integration Notes*, Pins and keep-outs).

Records of 1.0
--------------

The coverage figures of the 1.0 release record were carried over from an
earlier run. A dated note in *runs/release.rst* gives the release's own
figures. The timing views read less setup margin than the sign-off command;
*Hogfish-SHP Integration Notes* (Timing against sign-off) gives the cause.

Sign-off
========

From a fresh clone of the released commit with an empty ``build/``,
``make signoff`` rebuilt release 1.0 from synthesis to GDS, applied the ECO,
wrote and read back the hand-off views, and ran the sign-off command and every
check of the project's own. The sign-off command ended in SIGNOFF PASS with
its frozen check, and ``signoff run signoff/hogfish.toml --release`` passed
on the same build. The runs and their figures are recorded in
*runs/release_1_1.rst*.

=======================================  =====================================
Check                                    Result
=======================================  =====================================
Sign-off command                         SIGNOFF PASS, 32 checks
Sign-off command, release bars           SIGNOFF PASS, 32 checks
Frozen against the 1.0 layout            0 cells moved or resized
Start-up runs, RTL and netlist           48 of 48, 17 of 17
Scan shift through all eight chains      pass, 23,623 bits
MBIST started through the TAP            pass, status 0x001
Reset from X, RTL and netlist            pass
Idle power ratio                         11.2%, limit 15%
Supply current density                   13.2% of the limit, budget 70%
Floorplan rules                          pass
Hand-off views read back                 11 of 11
CI (``.ci/run``)                         7 passed, 0 failed
=======================================  =====================================

Hand-off views
==============

The views are built from the ECO's routed database by ``make views`` into
``build/eco/views`` and read back by ``make check-views``. None of them is
kept in the repository. *Hogfish-SHP Integration Notes* says which tool read
each view back and what was compared.

=============================  ==============================================
File                           Contents
=============================  ==============================================
``hogfish.gds``                Layout, cells and macros merged
``hogfish.lef``                Abstract with pins, supply taps, and the
                               obstruction opened around each of them
``hogfish_slow.lib``,          Timing models of the func mode at the slow,
``hogfish_typ.lib``,           typical and fast corners, each written in a
``hogfish_fast.lib``           session of its own
``hogfish_slow.spef``,         Parasitics at the three corners
``hogfish_typ.spef``,
``hogfish_fast.spef``
``hogfish.v``                  Final netlist with scan and spare cells
``hogfish_func.sdc``,          Constraints of each mode with every value
``hogfish_shift.sdc``,         resolved
``hogfish_capture.sdc``,
``hogfish_mbist.sdc``
``scan_chains.json``           Scan chain definitions in shift order
=============================  ==============================================

The TAP instruction table, the pin map, the port budgets of every mode, the
clock tables and the spare cells are in *Hogfish-SHP Integration Notes*.

Open items
==========

* The setup margin at the slow corner is 0.132 ns below release 1.0's, on a
  path of base cells whose net the ECO buffered and routed again.
* Five drawn mutants survive the sign-off draw. Survivors 2 and 99 change
  nothing that a test can see. Survivors 3, 12 and 28 are caught by testbench
  probes that the sign-off bench may not carry.
* The density rules were not run, and the block has no metal fill.
* The SRAM macros are black boxes to DRC and LVS.
* The kit's extraction rules are nominal only, and the slow and fast corners
  take the nominal capacitance times 1.12 and 0.88.
