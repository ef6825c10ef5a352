========================
Hogfish-SHP Spare Cells
========================

Release 1.1 added 364 spare cells for a later fix that changes metal only,
and release 1.2 keeps them. They are placed by the ECO stage (``make
eco-route``) in free sites of the routed 1.0 layout, in sixteen clusters,
and each spare has a tie cell of its own that holds every input low. The spares and their tie cells are marked
dont_touch, so that no repair or removal of unused logic takes them. The plan
is kept in ``eco/hogfish.tcl``, and the stage prints the clusters as built.
The derivative Hogfish-SHP 64 carries spares of the same kinds and names,
which its own placement adds (Hogfish-SHP 64, below).

Types
-----

A cluster is made of units of 20 cells. The four clusters at the changed logic
have one and a half units, with halves rounded up to 31 cells, the others one.

=================== ============ ============== ======================================
Cell                In a unit    In the design  Use
=================== ============ ============== ======================================
``sg13g2_inv_1``    4            72             polarity of a signal
``sg13g2_nand2_1``  3            56             a new condition
``sg13g2_nor2_1``   3            56             a new condition
``sg13g2_and2_1``   2            36             a qualified enable
``sg13g2_or2_1``    2            36             a merged request
``sg13g2_mux2_1``   2            36             a new select, or scan in front of a spare flop
``sg13g2_buf_2``    2            36             drive of a longer net
``sg13g2_dfrbpq_1`` 2            36             a missed state bit, with reset
=================== ============ ============== ======================================

The spare flops are plain flops, not scan flops. Their clock, data and reset
pins are tied low, so they hold 0, draw no clock power and join no clock tree,
and the scan check counts them as flops without a clock. When you take a spare
flop into use, you connect its clock pin to a leaf net of its clock's tree and
put a spare mux in front of its D pin, with ``scan_en`` on the select and the
chain's previous output on the other input. The flop then joins a chain, and
its Q pin takes over the next element's scan input. Keep the chain lengths
within two flops of each other and add no change of clock or root branch
without a lockup latch.

Clusters
--------

The clusters at the configuration block, the ring operations, the mover and
the TAP sit at the median place of their module's cells in the 1.0 layout.
That is the logic that the 1.1 change touched, and the logic that a change of
register access or move handling would touch again. The other twelve clusters
spread over the macro-free rows. Every standard cell lies within 430 um of a
cluster centre in a straight line, and 94% of them within 300 um along the
rows and columns.

=========== ============= ======= ==========================================
Cluster     Centre (um)   Cells   Reason
=========== ============= ======= ==========================================
config      668, 1221     31      configuration registers (``u_engine.u_config``)
ring_ops    932, 1297     31      ring operations and link updates (``u_engine.u_ring_ops``)
mover       1573, 1418    31      moves FIFO control (``u_engine.u_mover``)
tap         822, 1478     31      TAP and test registers (``u_tap``)
south_1     250, 420      20      lower band, west
south_2     700, 420      20      lower band, credit logic
south_3     1150, 420     20      lower band, wheel
south_4     1600, 420     20      lower band, east
middle_1    940, 700      20      gap between the P and D macros
middle_2    1250, 650     20      wheel, above the output macro
middle_3    940, 920      20      gap between the C3 and L1 macros
middle_4    1670, 920     20      east of the L1 macro
north_1     250, 1200     20      upper band, west
north_2     1250, 1200    20      upper band, wheel and server
north_3     1700, 1250    20      upper band, east
north_4     450, 1350     20      upper band, between credit and configuration
=========== ============= ======= ==========================================

The centres are where the cluster starts. The legalizer puts each cell in the
nearest free site, in the fill that the stage clears around the centre (30 um
each side across, 15 um up and down). The spares are named
``eco_spare_<cluster>_<cell>_<n>``, and their tie cells carry the suffix
``_tie``.

Hogfish-SHP 64
--------------

The derivative has no ECO stage, so its spares go into its own layout. At the
end of placement, once the scan chains are stitched, setup is repaired and the
constant nets are cleaned up, ``flow/spares.tcl`` adds them by the plan in
``hogfish64/spares.tcl``, which ``SPARE_PLAN`` in the block's settings names.
The last legalization of the placement puts them in free sites around each
centre, and the clock tree, routing and fill take them as any other cell,
except that no repair may change them. Cells, names, tie cells and pins are
those of the 1.x line, so a metal-only fix finds and uses them in the same way.

The 1.x line carries 364 spares for about 35,000 synthesized instances. At the
same share the derivative's 41,909 instances need 436. The four clusters at
the configuration, ring-operation, mover and TAP logic keep their 31 cells,
and the rest of the share makes sixteen clusters of one unit, so the
derivative has 444 spares in 20 clusters, each with its own tie cell.

=================== ============ ==============
Cell                In a unit    In the design
=================== ============ ==============
``sg13g2_inv_1``    4            88
``sg13g2_nand2_1``  3            68
``sg13g2_nor2_1``   3            68
``sg13g2_and2_1``   2            44
``sg13g2_or2_1``    2            44
``sg13g2_mux2_1``   2            44
``sg13g2_buf_2``    2            44
``sg13g2_dfrbpq_1`` 2            44
=================== ============ ==============

The plan names a module for each of the first four clusters, and the stage
places that cluster at the median of the module's logic cells (tie cells left
out) in the placement as it stands when the spares go in. The derivative's
configuration registers sit in the spine gap between the P and D macros, not
in the upper band as in the 1.x layout. The other sixteen centres were chosen
on the derivative's placement without spares so that every logic cell lies
within 430 um of a centre, and as many as can within 300 um along the rows and
columns. Nine of them lie in the lower band, which the wheel fills. The stage
stops if a centre lies on no row or a logic cell lies further than 430 um from
every centre. The centres below are those that the stage printed.

=========== ============= ======= ==========================================
Cluster     Centre (um)   Cells   Reason
=========== ============= ======= ==========================================
config      891, 932      31      configuration registers (``u_core.u_engine.u_config``, 149 cells)
ring_ops    635, 1416     31      ring operations and link updates (``u_core.u_engine.u_ring_ops``, 352 cells)
mover       1554, 1503    31      moves FIFO control (``u_core.u_engine.u_mover``, 54 cells)
tap         739, 1571     31      TAP and test registers (``u_core.u_tap``, 54 cells)
south_1     300, 360      20      lower band, west, credit logic and the C1 ports
south_2     700, 360      20      lower band, credit logic between C1 and C2
south_3     1100, 400     20      lower band, wheel and the C2 ports
south_4     1450, 400     20      lower band, wheel
south_5     1780, 330     20      lower band, east, wheel and output logic above EF
lower_1     300, 650      20      lower band under P, credit logic and the P port
lower_2     700, 650      20      lower band under P, credit logic and the P port
lower_3     1150, 650     20      lower band, wheel and time base
lower_4     1650, 680     20      lower band, east, wheel
middle_1    940, 1180     20      gap between C3 and L1, wheel, ring node and crossing
middle_2    1670, 1090    20      east of L1, the D port
middle_3    1400, 820     20      wheel below the D macro
north_1     200, 1300     20      upper band, west, credit logic and the C3 ports
north_2     350, 1550     20      upper band, intake and link logic below NF
north_3     1150, 1300    20      upper band, ring operations, wheel and the L1 ports
north_4     1250, 1480    20      upper band, ring operations and the L2 ports
=========== ============= ======= ==========================================

``make BLOCK=hogfish64 check-spares`` reads the routed layout and finds every
spare of the plan with its cell and its own tie cell, every input on that tie
cell's net and on no other cell's, and every output open. It takes each
cluster's centre as built from the median of its spares and measures the
distance of every logic cell to the nearest one. On the routed layout of
commit 8096ac7 the legalizer had spread each cluster over at most 30 um from
its centre and kept every tie cell within 25 um of its spare, every one of the
48,844 logic cells lay within 373 um of a cluster centre in a straight line,
and 98.2% of them within 300 um along the rows and columns. With ``--each``
the check gives the same figures with each cluster left out in turn. Without
any one of six clusters (``mover``, ``south_1``, ``south_5``, ``lower_1``,
``middle_2`` and ``north_1``) some cell lies over 430 um from every centre,
and each of the others adds 0.2 to 6.0 points to the share within 300 um.

The spare flops leave the eight chains at 829 and 830 flops, and the chain
check counts the 44 spare flops as flops without a clock, beside the 79 flops
of the TAP.

Using a spare
-------------

A metal-only fix disconnects the spare's inputs from its tie cell and connects
them to the signals that it needs. You leave the tie cell in place, since
removing it would change the base layers. Route the changed nets again with
``global_route -start_incremental``, ``odb::dbWire_destroy`` on each changed
net and ``global_route -end_incremental``, followed by ``detailed_route``. The
sign-off's frozen check with ``keep`` set to the base layers then confirms that
no cell moved.

Fill and a metal-only fix
-------------------------

From release 1.2 the database carries the metal fill. Before you route the
changed nets, remove every fill object (``odb::dbFill_destroy`` on each of
``[$block getFills]``), not only the fill beside the changed nets, since a
new route may run anywhere. Then
route as above and run ``make fill`` on the changed database. The stage
removes any fill left in the database and the GDS and fills every layer
again against the new wiring (*Hogfish-SHP Density Fill*).

The Activ fill depends only on the cells' outlines, which a metal-only fix
keeps, so it comes out the same and the base layers stay as they were. The
metal fill is placed run by run along fixed bands, so a run that the change
does not touch gets the same bars. Fill changes near the changed wires, and
near nets whose setup slack crossed the 1.5 ns under which fill keeps further
off. The sign-off runs the density rules again on the new GDS, and its frozen
check with ``base_layers`` kept confirms that no cell moved.
