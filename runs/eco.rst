Functional ECO on the routed 1.0 database
=========================================

Release 1.1 changes the ring operations so that the start-up is defined
(*runs/start_up.rst*). The change is made as an ECO on the routed database of
release 1.0, which ``make final`` rebuilds from the unchanged 1.0 sources:
``make eco-final`` synthesizes the patched RTL as 1.0 was synthesized, finds
the registers whose fan-in changes in function, copies their new cones into
``build/phys/final/final.odb``, sweeps the old gates that then drive nothing,
places and routes only what changed, and adds the spare cells. This record
covers the three layouts that led to the released one.

Finding the changed cones
-------------------------

A comparison of structure alone flagged a fifth of the design, because
synthesis of the patched RTL rebuilds cones that compute the same thing.
``scripts/eco_cones.py`` therefore filters the structural differences with
random patterns and then a SAT sweep, and copies a cone unless it is proved
equal:

::

    Cones: 20523 root pins compared, 4159 differ in structure
    Cones: 37 of them differ on random patterns, 4122 go to the solver
    Cones: solver: 3284 roots proved equal, 838 shown to differ or not proved
    Cones: 875 roots change in function
    Cones: registers: 1 added, 0 removed

The change reaches far because the ring commit enable now depends on the
registered group compare, and every group's head, tail and active registers
read that enable: 396 head, 396 tail and 44 active registers, against 39
roots in the ring operations, the profile address and the configuration
read data. Their new cones share most of their gates, so 2,110 cells are
copied for 875 roots.

Attempts
--------

First layout. With the compare of the old and new group in the commit cycle,
the copied cones met timing at the route stage with +0.186 ns at the slow
corner, against +0.901 ns in release 1.0. The worst path ran from
``commit_group[0]`` through the copied compare into ``head[21][8]``. The
compare was moved into a register loaded from the view stage
(``commit_same``), which gives the same value in the commit cycle and takes
it off the path. ``commit_same`` is the ECO's one new register and joins a
scan chain, which stays within one flop of the others.

Second layout. With the registered compare the route stage read -0.353 ns,
on a copied cone of the configuration read data. Its cells drove 0.07 to
0.085 pF each, with slews near 1 ns:

::

    4    0.165    1.042    0.927    3.540 ^ rebuffer17558/X (sg13g2_buf_1)
    1    0.085    1.118    0.918    5.147 ^ eco_cell_44/Y (sg13g2_a22oi_1)
    2    0.071    0.943    0.912    6.624 ^ eco_cell_42/Y (sg13g2_a22oi_1)
    1    0.072    1.095    0.947    7.791 ^ eco_cell_45/Y (sg13g2_o21ai_1)
                                    -0.353   slack (VIOLATED)

The stage had placed each copied cell at the centroid of its pins. Many such
places fell on a macro, a halo or a full row, and the legalizer carried the
cells to sites cleared for other cells, up to 265 um away. The repair,
limited to a few cells on failing paths, did not mend the long wires. The
stage now starts each new cell on the nearest free site, puts each isolating
buffer beside its base driver, repairs every new cell to the 1.0 route
stage's margin without moving or removing any, puts no new cell on a clock
net, and joins a new register to a clock leaf with room under the fanout
limit of 8.

Third layout, released. The RTL change also lost a status bit whose state no
read at the pins could see, which took 3 roots off the patch. On it:

::

    ECO: 0 new cells placed over 12 rows from their places, the furthest 32 um
    ECO: as repaired, setup WNS 0.884 ns at slow, hold WNS 0.100 ns at fast
    ECO: 2389 start cells removed, 0 resized, 4282 fill cells gave way
    ECO: 0 routing violations, 0 antenna violations, 0 slew and capacitance violations
    ECO: setup WNS 0.942 ns, TNS 0.00 ns at slow, 3.208 ns at fast
    ECO: hold WNS 0.100 ns at fast, 0.214 ns at slow

Sign-off
--------

The frozen check against the 1.0 routed DEF kept ports, pins, pin order,
outline, clock tree and placement, with the removed cells, the spare flops
and the new register on its except list. Its figures, from the whole
sign-off run in a fresh clone of commit 37243f2:

==================  =====
Figure              Value
==================  =====
``cells_added``     4,051
``cells_removed``   2,389
``cells_resized``   0
``cells_moved``     0
``nets_rerouted``   8,734
==================  =====

The cells added are 2,110 copied cone cells, 770 isolating buffers, one tie
cell, 442 cells of the repair, and the 364 spare cells with their 364 tie
cells. Equivalence of the ECO netlist with the resynthesized RTL passed, as
did the project's own proof of it against the patched RTL
(``make eco-equiv``).

=================================  ===============  ===============
Figure (sign-off)                  Release 1.0      ECO layout
=================================  ===============  ===============
Setup slack, slow corner           +0.888 ns        +0.756 ns
Setup slack, typical, fast         +2.875, +3.298   +2.872, +3.284
Setup slack, shift mode, slow      +2.525 ns        +2.232 ns
Hold slack, fast corner            +0.098 ns        +0.098 ns
Synthesized cells                  34,973           35,032
Cell area                          729,583 um2      745,718 um2
Signal wire                        3.08 m           3.36 m
Workload power                     60.3 mW          60.4 mW
Static IR drop                     0.43%            0.43%
=================================  ===============  ===============

The setup margin at the slow corner is 0.132 ns below release 1.0's. The
worst path runs from ``view_group[3]`` to ``commit_tail[4]`` through base
cells alone. The ECO added an isolating buffer on the ``view_group[3]`` net
and routed it again, and sign-off's extraction gives that net 94 fF where the
stage's gives 87 fF, so sign-off reads the path 0.34 ns below the stage's
1.098 ns. A higher repair margin stalled on base paths that the ECO may not
resize or move, since the frozen check holds ``cells_resized`` and
``cells_moved`` at 0. The repair's setup margin was left at 0.9 ns.

Not checked
-----------

The ECO stage's check that a reused base net matches the new netlist was not
seen to fail in these runs. It has since failed on the ``false_proof`` case of
``make test-eco``, which gives the cone search a solver that proves every pair
equal:

::

    Cones: FAIL (1 reused nets of the base layout differ from the new netlist, such as _41033_/Y)

Reuse follows the base netlist's own structure, so only a false proof can put
a net of another function into the patch. A copy of the base netlist with one
input of the reused gate ``_42770_`` moved to another net was not refused,
because the patch then copied that gate instead of reusing it. The other
cases of ``make test-eco`` cover a missing base, a changed register clock, a
register no chain can take, a register without a clock, a new cell on a clock
net and a new register that a chain must take.
