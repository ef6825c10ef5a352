========================
Hogfish-SHP Spare Cells
========================

Release 1.1 added 364 spare cells for a later fix that changes metal only,
and release 1.2 keeps them. They are placed by the ECO stage (``make
eco-route``) in free sites of the routed 1.0 layout, in sixteen clusters,
and each spare has a tie cell of its own that holds every input low. The spares and their tie cells are marked
dont_touch, so that no repair or removal of unused logic takes them. The plan
is kept in ``eco/hogfish.tcl``, and the stage prints the clusters as built.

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
