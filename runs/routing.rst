Routing
=======

The first global routes of the clock-tree database (64 groups, lower spine row
aligned on its bottom edge, Metal2 reserve 0.65) left 11,207 tracks of overflow,
150% of what detailed routing can fill near the spine gap, and setup at -0.97 ns
as routed. Three causes were found and two were fixed in the flow.

Pocket above D
--------------

The D macro (64 x 64) is 64 um high beside the 191 um of P in the lower spine
row. With both aligned on their bottom edges, a pocket of rows 785 um wide opened
between D and L1 whose only way out was its west end at the spine gap::

    [INFO GRT-9011] Tightest area (1065.6, 648.0) (1094.4, 676.8) um: 141% of what detailed routing can fill

``flow/macros.tcl`` now aligns the lower spine row on its top edge, so that D
sits against the 20 um channel under L1 and the rows below it join the lower
band, facing D's pins as the plan draws the wheel. The floorplan check still
finds the spine rows 20 um apart.

Spine gap
---------

Every wire between the bands passes the spine gap (271 um wide). Two trials to
thin it out were rejected:

============================================ ================================= =====================
Trial                                        Overflow                          Setup as routed
============================================ ================================= =====================
Soft placement blockage over the gap         11,630 tracks                     -8.03 ns
Units held to their band by regions          does not route (1,720 nets cross)
Reserve 0.3 on Metal1-3, 0.15 above          6,063 tracks                      -1.42 ns
Reserve 0.2 on Metal1-3, 0.1 above           3,174 tracks                      -0.66 ns
Reserve 0.1 on Metal1-3, 0.05 above          1,534 tracks                      -0.85 ns
============================================ ================================= =====================

The blockage drove the cells that join the bands out of the gap and lengthened
their wires. The regions (registers of each unit and their input logic held to
the unit's band) cut the wheel from the logic it shares with the upper band and
tripled the nets across the spine. The flow keeps free placement and a reserve
of 0.2 on Metal1 to Metal3 and 0.1 on Metal4 and Metal5.

Repair on global routes
-----------------------

Repairing timing and then routing again from scratch gave new detours and a
worse result (-0.74 ns on 64 groups, -1.70 ns on 44). The flow now repairs
design rules, then setup and hold, each followed by legalizing and an
incremental route of the nets that changed.

Result, 44 groups
-----------------

First routed layout (15:57) and the final one, which adds the ring clock delay,
the scan enable buffer, the tie cells and the 25% margins:

================================ =================== =================== =============
Stage                            Setup WNS, 15:57    Setup WNS, final    Hold, final
================================ =================== =================== =============
Global routes as built           -0.358 ns           +0.392 ns           +0.009 ns
After repair on global routes    +0.834 ns           +1.268 ns           +0.088 ns
Detailed route, extracted        -0.012 ns           not kept            not kept
After repair on routed wires     +0.628 ns           +1.289 ns           +0.100 ns
Views at 1.12 x C, one corner    +0.628 ns (nominal) +0.841 ns           +0.086 ns
================================ =================== =================== =============

Setup is at the slow corner, hold at the fast one. Final global routes::

    [INFO GRT-9010] 16 gcell edges exceed the adjusted capacity by 16 tracks; all have free tracks.
    [INFO GRT-9011] Tightest area (1036.8, 720.0) (1065.6, 748.8) um: 115% of what detailed routing can fill; 0.5% of the die is above 100%.
    [INFO DRT-0199]   Number of violations = 16209.
    [INFO DRT-0199]   Number of violations = 0.
    Route: 0 routing violations, 0 antenna violations

Detailed routing started from about 16,000 markers, mostly Metal2 shorts at the
spine gap, and closed in seven passes; the stage, with the repair on routed
wires, the fill and a second checking route, takes about 3 minutes.

Sign-off pre-checks
-------------------

The first routed layout passed the layout group (placement, macros, grid,
antenna, routing, power, ir) but failed timing on three counts, each fixed in
the flow and checked again with ``signoff run --only timing``:

=================================== ========================================== ================================
Finding                             Cause                                      Fix
=================================== ========================================== ================================
Hold in shift mode, -1.137 ns, 42   ``ring_clk`` tree 1.8 ns shorter than the  Delay cells at the ``ring_clk``
ring-to-core synchronizer ends, and core tree, and both clocks come from one    pin after the tree
``scan_out[7]`` output hold         tester source in shift mode                (``runs/clock_tree.rst``)
No buffer at ``scan_en``            ``buffer_ports`` skips an input held by    ``insert_buffer`` at the pin
                                    case analysis                              in ``flow/place.tcl``
Slew at 9 D pins (1.185 ns against  Buffer trees that repair built on tie      ``flow/ties.tcl``: 825 buffers
0.595) and load at 2 to 4 pins      nets, which timing treats as constant and  and inverters on constant nets
(305 fF against 300)                never sizes; long wires round D at the     replaced by one tie cell a load;
                                    limit at nominal RC                        25% slew and load margin at the
                                                                               global routes
=================================== ========================================== ================================

================================ ================= ================
Sign-off timing                  First routed      Final
================================ ================= ================
Setup slack                      +0.415 ns         +0.772 ns
Hold slack                       -1.137 ns (shift) +0.079 ns
Electrical items failing         5 of 37           0 of 37
================================ ================= ================

Not checked
-----------

The sign-off groups timing and layout and the checks drc and lvs pass on the
final files (DRC 0 markers in 26 minutes, the macros as black boxes, density not
checked). The logic, function and project groups were left to the whole run.
Sixteen gcell edges in the spine gap stay one track over the 20% reserve,
though none over its tracks. The flow judges routing timing on the router's
extraction at nominal RC; the hand-off SPEF files scale its capacitance by 1.12
(slow) and 0.88 (fast), as sign-off does with the platform's single model.
