Setup repair at placement
=========================

After the RTL of 15:05 the placement figure swung by up to 2.5 ns from one placer
draw to the next on the same netlist, while the logic of every failing path fitted
the period. Placement repaired only slew, load and fanout.

Cause
-----

Each failing draw had one or two single-strength gates on a long net at the end
of a path that was otherwise short enough. On the 64-group netlist of 15:24,
seed 1::

    6    0.162    1.025    0.815    7.599 ^ rebuffer7852/X (sg13g2_buf_1)
    1    0.133    1.317    1.453    9.053 v _54115_/Y (sg13g2_nand2b_1)
    -2.449   slack (VIOLATED)  u_wheel.stage1_due[4][13] -> u_wheel.stage2_due[1][4]

Which net lands long depends on the draw, so the spread is a sizing gap, not a
lack of logic slack. A higher placement density did not cure it:

======= =========== =========== ===========
Seed    Density 0.6 Density 0.7 Density 0.8
======= =========== =========== ===========
1       -0.226 ns   +0.013 ns   -1.373 ns
2       -1.390 ns   -0.068 ns   -1.770 ns
3       -0.335 ns   +0.349 ns   +0.072 ns
4       +0.216 ns   -2.324 ns   -0.500 ns
======= =========== =========== ===========

Fix
---

``flow/place.tcl`` repairs setup on the legal placement (sizing and buffering
of the placed netlist, as the stock flow's post-placement repair does), then
legalizes again. The slack before that repair is kept in
``setup_unrepaired_slow.rpt`` for the logic designers. The density stays at
0.60.

====================== ======= ================= ================
RTL                    Seed    Before repair     After repair
====================== ======= ================= ================
15:24, 64 groups       1       -2.449 ns         +0.527 ns
15:24, 64 groups       2       +0.110 ns         +0.498 ns
15:24, 64 groups       3       +0.390 ns         +0.422 ns
15:24, 64 groups       4       +0.209 ns         +0.494 ns
15:24, 64 groups       5       -0.062 ns         +0.500 ns
15:41, 44 groups       1       +0.116 ns         +0.536 ns
15:41, 44 groups       2       +0.421 ns         +0.463 ns
15:41, 44 groups       3       +0.195 ns         +0.540 ns
15:41, 44 groups       4       +0.530 ns         +0.549 ns
====================== ======= ================= ================

Every draw now meets the -0.42 ns target with about 0.9 ns in hand. The worst
end after repair is always an SRAM read register (macro clock-to-output into
``a_q`` or ``b_q``), which the early SRAM clock of the tree pays for; the worst
logic path is +0.57 ns.

Supply pins
-----------

The new flow gate on supply pins found the four lockup latches that scan
stitching adds with their VDD and VSS pins on no net. Placement now connects
supplies right after stitching.

Not checked
-----------

Seeds other than 1 were taken through placement only.
