Hogfish-SHP 133: first full pass from a clean clone
====================================================

The first whole build of the grade ran from a fresh clone of commit d4d9faf
with an empty ``build/``: ``make -j2 hogfish133-signoff THREADS=7``, which
builds the grade's layout, fill and views, release 1.x's abstract beside them,
the sign-off and the grade's own steps. It took 9,249 s and ended with 6 of
its 10 steps passed. Its layout is the one of the first placement record with
the setup repair to 0.8 ns at global route (routed DEF sha256 ad927342def9,
final netlist 7f2ef6454150). No release was made from it, because its pins
are not release 1.x's.

Sign-off
--------

``signoff run signoff/hogfish133.toml`` gave SIGNOFF FAIL with 28 checks
passed and two failed, ``faults`` and ``record``::

    PASS  slack        84 of 84 items passed, 300 s
    PASS  clocks       44 of 44 items passed, 439 s
    PASS  drc          3 of 3 items passed, 2931 s
    PASS  lvs          15 of 15 items passed, 1340 s
    FAIL  faults       1 of 14 items passed, 989 s
    ERROR record       0 of 1 items passed, 0 s
    SIGNOFF FAIL hogfish133 (not signed off): 28 passed; failed: faults, record

================================== ==============================================
Figure                             Value
================================== ==============================================
Setup, slow, func/capture/mbist    +0.177 ns
Setup, slow, shift                 +2.458 ns
Hold, fast, every mode             +0.101 ns
Clock latency and skew, slow       2.277 ns and 0.167 ns
Port skew                          0.107 ns
Static IR drop                     0.43% (5.1 mV)
Workload power                     67.7 mW (15.5 mW in the macros)
Decisions                          333.3 per 1,000 cycles, 44.44 a microsecond
Due latency, move cost             13 cycles, 0 cycles
Synthesized cells, placed cells    34,924, 46,514
Lines, branches, mutants           99.53%, 99.43%, 86.7% (control logic 95%)
================================== ==============================================

The faults check failed for two faults of the project's own making, both
mended since:

- Each fault names the bench run that must fail, and the grade's bench runs
  carry ``+period_ns=7.5``, so ``bench:run/test=ring_hazards`` matched no run
  and 12 faults were judged on other runs. The faults now name
  ``run/test=ring_hazards,period_ns=7.5`` and so on.
- ``scripts/macro_hold_undo.py`` follows buffers from the scan session
  register back to the shared OR of the macro hold. The grade's repair put a
  pair of inverters there, so the script found the OR reaching that register
  "through other logic" and stopped. It now follows inverter pairs too.

With both mended (commit a35938d), ``signoff run --only faults`` on the same
build caught 13 of 14 in 2,136 s. The 14th, ``macro_hold``, was caught too
(``tap_mbist`` failed its read-back on the netlist without the hold), but the
fault's command looked for the run's log under ``tap_mbist.log``, while the
grade's run, named after its plusargs, writes ``tap_mbist_period_ns7.5.log``.
Commit 45e4a4d reads either name, and ``make BLOCK=hogfish133
test-macro-hold`` then passed on the layout below. The record check fails
until ``--record`` writes the grade's figures, which waits for the sign-off
of the layout with release 1.x's pins.

Paths by class on the routed layout
-----------------------------------

``scripts/path_classes.tcl`` timed this routed layout in func mode with the
parasitics that sign-off extracts (the fill stage's SPEF without fill), at
both corners. It reads the kit's cell library, as the flow does, where
sign-off reads the platform's copy, so its setup figures lie about 0.12 ns
under sign-off's (WNS +0.057 against +0.177 ns). Worst slack by class, in ns:

======================  ===================  ============  ===========  ============
Class                   Setup, slow          Hold, slow    Setup, fast  Hold, fast
======================  ===================  ============  ===========  ============
C1, C2, C3 reads        0.585, 0.582, 0.569  0.785 and up  4.85 and up  0.290 and up
P, D reads              0.716, 0.863         0.713 and up  4.90 and up  0.260 and up
L1, L2, MV reads        0.776, 0.747, 1.083  0.732 and up  4.90 and up  0.267 and up
NF, EF reads            1.504, 2.074         0.710 and up  5.22 and up  0.231 and up
Macro inputs            2.127 (C1)           0.269 (NF)    5.35 and up  0.111 (NF)
Tournament stages 1, 2  0.275, 1.145         0.580 and up  4.61 and up  0.195 and up
D read address          2.729                1.518         5.444        0.544
Credit bypass           1.144                0.664         4.776        0.240
Notification FIFO       1.504                0.433         3.242        0.152
Eligible FIFO           1.638                0.499         2.735        0.165
Eligible outputs        2.398                0.407         3.067        0.123
======================  ===================  ============  ===========  ============

The macro clock pins lead their branches' registers by 0.933 ns (always) and
0.874 ns (engine) at the slow corner, inside the required 0.8 to 1.0 ns. The
read setup, the macro input setup and the macro input hold all hold at both
corners with that lead. The eligible output registers are on the engine
branch, and sign-off's ``clocks`` check passed with a port skew of 0.107 ns.

Own steps
---------

==================== ======== ===============================================================
Step                 Result   Figure
==================== ======== ===============================================================
fill-timing          FAIL     setup -0.021 ns with the fill at ``u_wheel.descriptor_group[2]``;
                              1,080 endpoints lose over 0.1 ns, up to 0.571 ns; hold +0.0985 ns
signoff-dft          PASS     scan 23,623 bits on 8 chains, MBIST status 001, reset X check
start-up-netlist     PASS     four-state 12 of 12, random 5 of 5
power-ratio          PASS     idle 4.298 mW is 11.2% of 38.483 mW, at a clk period of 7.5 ns
current-density      PASS     14.9% of the limit on TopVia1, at a clk period of 7.5 ns
check-layout-floorplan PASS   0.595 of the core, chains of 737 and 738
check-spares         PASS     364 spares in 16 clusters
check-views          FAIL     42 of 42 read-backs pass; the notes had no tables for the grade
check-abstract       FAIL     84 pin differences with release 1.x's abstract
==================== ======== ===============================================================

The lowest fill windows on Metal2 to Metal5 were 29.6, 29.4, 31.1 and 33.3%,
and the density rules passed in the sign-off's ``drc``.

The abstract and the pin table
------------------------------

``check-abstract`` found the outline, the supply taps and every pin's layer
and shape equal, but 84 east and west pins in other places along the same
edges::

    pin eligible_queue[0]: place differs, Metal3 RECT 1879.44 269.96 1880.16 270.16 in 1.x,
        Metal3 RECT 1879.44 250.64 1880.16 250.84 in hogfish133
    Abstract: FAIL (84 differences, ...)

The pin placer keeps each interface in its region but orders the pins by the
placement, which differs between the two netlists. The grade now places each
signal pin from ``hogfish133/pins.tsv``, written by ``scripts/pin_table.py``
from release 1.1's routed layout (commit 4685eca). On that commit the grade's
floorplan and routed layout have exactly the table's 98 pins. The same run's
1.x abstract was also wrong in one respect: the grade's exported route margin
reached the 1.x stages in the sub-make, so that layout was not release 1.1's
(netlist 10f511c7a49e). Commit a35938d keeps the margin out, and a clean
clone of it rebuilt release 1.1's netlist (4f28f6ec13c9) and filled DEF
(c9b728a954c3) byte for byte in 3,578 s.

The layout with release 1.x's pins
-----------------------------------

The grade was laid out again at commit 4685eca in the working build, with the
same synthesis and settings and the pins from the table. These ran on it:

============================================ ===================================================
Check                                        Result
============================================ ===================================================
Routed pins against ``hogfish133/pins.tsv``  98 of 98 equal, at the floorplan and after routing
``check-layout-floorplan``                   pass, 0.594 of the core (739,241 um2 of cells)
Sign-off ``slack`` alone                     84 of 84, setup +0.260 ns, hold +0.104 ns
Fill windows, Metal2 to Metal5               29.4, 29.4, 31.6 and 33.7%
``fill-timing``                              setup with the fill +0.135 ns; 997 endpoints lose
                                             over 0.1 ns, up to 0.408 ns at MV's ``A_BIST_MEN``;
                                             hold +0.104 ns
Abstract against release 1.x's               PASS, 98 signal pins and 6 taps a rail alike
``test-check-abstract``                      12 of 12 cases, the moved ``eligible_queue[4]`` refused
``test-macro-hold``                          PASS, the read-back fails without the macro hold
``check-views``                              41 of 42; ``reach`` failed with 2 Metal1 shorts
                                             of the chip's VDD and VSS against the block at
                                             its east edge; the notes' tables match the views
============================================ ===================================================

The abstract comparison ran as ``scripts/compare_abstract.py`` against the
abstract of release 1.x written from a build whose 1.1 netlist and filled DEF
are release 1.1's byte for byte, since the working build's 1.x stages had
other keys after the flow changes; the make target ``check-abstract``, which
builds both from the same checkout, was not run on this layout.

Not run
-------

The whole sign-off, ``--record`` and ``--release`` were not run on the layout
with release 1.x's pins, the faults check was not run again after the mend of
``tap-mbist-netlist``, and no release 3.0 was made. The two shorts in the views' read-back
(``build/hogfish133/handoff/check/reach/drc.rpt``) lie on the block's east
edge at y = 261.9 and 265.6 um. The read-back's own antenna repair placed a
diode cell (``ANTENNA_2``, ``sg13g2_antennanp``) abutting the block there, at
(1,980.96, 362.88) um of the test chip, and that cell's Metal1 supply rails
touch the block's Metal1 obstruction. The read-back keeps no space between its
repair cells and the block, so this is a weakness of the project's check on
this pin order, not yet mended, and the check stays failed.

The other blocks and CI
-----------------------

The grade's flow changes left the released blocks as they were. A clean
clone of commit 4685eca rebuilt release 1.1's netlist (sha256 4f28f6ec13c9)
and filled DEF (c9b728a954c3) byte for byte with ``make final eco-final fill
THREADS=4`` in 3,676 s, as a clone of a35938d had in 3,578 s. With the flow
files of 4685eca the derivative's routed DEF (847b41318e05) and final netlist
(e28f410679c1) came out byte for byte in the working build. ``.ci/run`` with
an empty ``HOME`` passed 13 of 13 steps on commit 45e4a4d in 2,239 s, the
grade's lock, design and bench checks among them, on a machine that ran the
other builds beside it.
