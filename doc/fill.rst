========================
Hogfish-SHP Density Fill
========================

Hogfish-SHP leaves for the chip with its density fill in place. The kit's
density rules (*SG13G2 Layout Rules*, sections 5.6, 5.9, 5.16 to 5.18, 5.22,
5.25 and 7.3) hold the share of each layer over the whole die and in every
window of 800 x 800 um. The block's abstract obstructs every layer over the
whole die, so the chip's own fill cannot enter its area, and the block must
meet the rules alone. Release 1.1 did not: its Activ, Metal1 to Metal5,
TopMetal1 and TopMetal2 were all under their floors (*runs/density_1_1*).

``make fill`` adds the fill to the routed 1.1 layout and writes the database
and GDS of the release. The netlist, placement and routing stay as they are.

Where the fill lives
====================

Metal fill goes into the database as fill objects, and the GDS is streamed
from that database, where the fill lands on datatype 22 of each metal. Activ
has no layer in the technology LEF, so its fill is added to the GDS alone, on
1/22, in the top cell. Keeping the metal fill in the database lets the
sign-off trace it for shorts, hold the GDS to the database with the fill
included, and hold everything else to release 1.1 with its frozen check.

The sign-off's extractor skips fill objects, so its timing does not count the
fill. ``make fill-timing`` times the block again with the fill added as
grounded wires (*runs/fill_timing*).

Wiring kept as it was
=====================

The sign-off's frozen check holds the cells, pins and via layers to release
1.1, but it counts the fill with the wires on the metal layers, so it cannot
show that the wires themselves stayed where they were. The fill stage
therefore compares the wiring of the filled database with the routed one's as
soon as the filled database is written, and stops on any difference. A router
session dumps each database, and the dumps hold the net names with each net's
signal and wire type, every segment of each signal net's wire (layer, end
points, extensions, width and rule), every via and patch, and every box of
each supply net's special wires (layer or via, rectangle, shape type). Fill
objects are counted but not compared. On the release layout, ``make fill``
prints::

    Wiring: PASS (47349 signal nets, 2 special nets, 901058 shapes identical)

On a difference the stage names each net that differs with its first removed
and first added shape, and you find the dumps and the comparison's log in
``build/eco/fill``. ``make test-wiring`` moves one signal segment and one
supply stripe by 10 nm in a copy of the filled database, and the comparison
must fail on each (*runs/wiring*).

Targets
=======

Each layer is filled until its share over the die lies at least 2 points
above its floor and at least 5 points below its ceiling, and its worst window
at least 4 points above the window floor and 10 points below the window
ceiling. The table gives the rules and the shares of the fill stage's run on
the 1.1 layout, from ``build/eco/fill/fill.json``. Every figure keeps these
margins.

=========== ============ ============ ============== ============== ===============
Layer       Die rule (%) Window (%)   1.1 die (%)    Filled die (%) Filled windows
=========== ============ ============ ============== ============== ===============
Activ       35 to 55     25 to 65     32.0           37.9           37.1 to 38.6
GatPoly     15 or more                20.3           20.3
Metal1      35 to 60     25 to 75     27.4           45.7           42.3 to 48.6
Metal2      35 to 60     25 to 75     18.6           38.1           29.8 to 42.8
Metal3      35 to 60     25 to 75     23.7           39.2           30.1 to 43.7
Metal4      35 to 60     25 to 75     20.1           42.6           30.8 to 47.1
Metal5      35 to 60     25 to 75     15.3           47.7           32.0 to 53.7
TopMetal1   25 to 70                  10.4           43.7           43.1 to 44.8
TopMetal2   25 to 70                  10.5           41.3           40.8 to 42.5
=========== ============ ============ ============== ============== ===============

GatPoly is above its floor without fill and gets none. No metal plate of the
block is wider than 35 um (the widest are the 10 x 4 um supply taps and the
4 um top-metal straps), so the slit rule Slt.i has nothing to judge, and no
slits are drawn.

Activ sets the tightest margin. The rows hold the cells' own Activ, about 28%
of their area, and fill may not cover a cell, so Activ fill can only go into
the macro halos, the gaps between rows and the ring between the core and the
die edge, about 0.38 mm2 in all. The stage therefore uses the largest Activ
shape that the rules allow, 5 x 5 um, in that ground, and narrower bars in
what is left. That gives 37.9%, 2.9 points above the floor. More would need
Activ in the rows, which only different filler cells could bring, and that
would change the placement that this release keeps.

How each layer is filled
========================

Fill is drawn as bars along the layer's routing direction, on a grid of bands
across the die, each band as high as the bar. In each band, every run that is
clear of the layer's shapes over the band's whole height takes bars of the
longest length, spaced apart, and a shorter last bar where one fits. Each
pass keeps its distance from the layer's shapes and the spacing from the
passes before it. All shapes lie within the kit's fill rules (*SG13G2 Layout
Rules*, sections 5.6, 5.18, 5.23 and 5.26), and the stage stops on a setting
that breaks them.

============= =================================== ============ ==============
Layer         Passes (width x length, um)         Spacing (um) Distance (um)
============= =================================== ============ ==============
Activ         5 x 1.5-5, 2.5 x 1.5-5, 1.5 x 1.5-5 1.0          1.1 from cells
Metal1        5 x 5, 2.4 x 2-5 in the rows        1.2          1.0, then 0.42
              (twice), 1 x 1-5 along and across   0.42         0.42
Metal2 to     5 x 5, 2 x 2-5 (twice), 1 x 1-5     1.2, 0.42    1.0, then 0.42
Metal5        along and across
TopMetal1 and 5 x 5-10                            3.1          3.0
TopMetal2
============= =================================== ============ ==============

The first metal passes keep 1.0 um from every wire, more than the rules' 0.42,
so that the fill next to most wires couples less. The later passes fill what
is left at the rules' distance, and narrow bars along and across the routing
direction reach the gaps between the Via1 and Via2 pads that fragment Metal2
and Metal3. Metal1's bars step with the rows, 2.4 um across, so that one fits
between the rails of a filler cell at 0.47 um from each rail. The top-metal
spacing is 3.1 um, against the rules' 3.0, to keep clear of rounding on the
5 nm grid.

Where no fill goes
==================

=============================== ===================================================================
Place                           Reason
=============================== ===================================================================
Inside the SRAM macros          The memories' own drawing holds their density. Activ and Metal1 to
                                Metal4 keep their distance from each macro's outline. Metal5 and
                                the top metals run over the macros, as the block's wires and straps
                                do, and are filled there.
Over any cell (Activ)           No device layer may cover a cell. Activ fill keeps 1.1 um from
                                every cell's drawn extent, the largest of the rules' distances to Activ,
                                GatPoly, Cont, NWell and TRANS.
Beside and over the pins and    Fill keeps the rules' distance from each opening of the abstract on
supply taps, and in the lanes   the pin's layer, which is the pin grown by the layer's least
                                spacing, and from each tap's lane to the die edge. The openings are
                                found as the abstract finds them, and the views stop on fill inside
                                one.
At the die edge                 1.0 um inside the outline on Activ and Metal1 to Metal5, 2.0 um on
                                the top metals. The chip's fill keeps the same distance outside it
                                (*Hogfish-SHP Integration Notes*, Fill).
Near nets with little slack     Fill with the rules' distance next to every wire cost the worst
                                setup path 380 ps at the slow corner, counted as grounded
                                (*runs/fill_timing*). Every net whose driver has less than 1.5 ns
                                of setup slack at the slow corner in any mode keeps fill further
                                off, clock nets included (see below).
=============================== ===================================================================

Keep-out by slack
=================

A driver's setup slack is the worst of all paths through its net, so every
path under 1.5 ns is covered, not only the worst path to each endpoint. The
fill stage finds these nets in each mode in a session of its own, with the
sign-off's extractor and timer, and fills in up to three passes:

#. Every listed net keeps fill 1.0 um off on its own layer, the distance of
   the first fill passes, and the layers are filled.
#. The fill of the pass before is timed as grounded wires in every mode. A
   net takes the wide keep-out when its worst path lost 0.04 ns or more and
   the fill added 10% or more to its own wire capacitance. A net that the
   fill takes under 1.5 ns joins the list. A net of the pass before keeps
   its keep-out.
#. The layers are filled again, and the next pass repeats the timing until
   no net is widened or the third pass is done.

The wide keep-out holds fill 4.0 um off on the net's own layer, 2.0 um off
its footprint on the layers above and below, and 0.5 um off it on the layers
two away. Metal1 and Metal2 fill keeps only 2.0 and 0.5 um from these nets,
because Metal2's windows have the least density to spare. The keep-out stops
at Metal5, since the top metals carry no signal. On the release layout 5,099
nets keep 1.0 um and 809 the wide keep-out (*runs/fill_keepout*).

With ``FILL_CLOCK_WIDE`` set to 1, every clock net takes the wide keep-out
from the first pass, whatever its slack. Each mode's session then adds all of
its clock nets to its list and names them in ``clock_nets_MODE.txt`` of the
pass, and the join widens them. The setting is 0 for Hogfish-SHP, whose fill
stays that of release 1.3, and 1 for Hogfish-SHP 64. Tried on the 1.x layout,
it left the largest loss at 0.253 ns and took Metal2 0.1 point under the
plan's margins. On the derivative's first layout it cut the largest loss from
0.284 to 0.210 ns, in the data part of that path, and took Metal3's worst
window to 28.9% (*runs/fill_split*).

A wire that a grounded fill shape loads is slowed in proportion to its
driver's resistance. The clock branches behind small tree buffers and the
ECO's small cells on long nets lose most, and the keep-out reaches them
through the measured loss rather than by their size. With the fill counted
as grounded, 208 setup endpoints still lose more than 0.1 ns, up to
0.244 ns, and ``make fill-timing`` fails on them (*runs/fill_keepout*, Not
met). Clock nets with little slack keep their distance like any other net,
which also holds down the change of the clock latencies that hold depends on.
``make fill-timing`` splits each loss into launch clock, capture clock and
data. Over the 208 losses the launch clock takes 61 ps on average and the
capture clock gives back 47 ps, and the data part alone is over 0.1 ns at 191
of them (*runs/fill_split*).

Hogfish-SHP 64
==============

``make BLOCK=hogfish64 fill`` fills the derivative's own routed layout
(``build/hogfish64/phys/final``) into ``build/hogfish64/fill``, which its
sign-off configuration reads, with the plan and passes above and the
keep-outs below. ``fill-extract`` and ``fill-timing`` write to
``build/hogfish64/fill_extract`` and ``build/hogfish64/fill_timing``, read the
derivative's own mode constraints and compare with its sign-off report.
``make hogfish64-signoff`` builds the layout and the fill and then runs the
sign-off with the fill timing and the derivative's other checks.

The derivative's fill differs from that of ``hogfish`` in two settings of
its own, and its layout is repaired to 0.8 ns of transition, so that fewer weak
gates drive long wires that the fill can slow.

* Every clock net keeps fill 4.0 um off on its own layer from the first pass
  (``FILL_CLOCK_WIDE``), and only 1.0 um beyond its footprint on the layers
  above and below. The wider footprint distance of the data nets covered 31%
  of Metal3's central window with the trunk's keep-out and took that window
  under the plan's margin.
* Every net of a path that lost 0.08 ns or more to the last pass's fill, where
  that fill added 1 fF or more to the net, keeps fill 4.0 um off on its own
  layer (``FILL_WIDEN_PATH_NS`` and ``FILL_WIDEN_PATH_FF``). Such a path loses
  through many nets that each grow by less than the 10% that widens a net.

On the layout of release 2.0 the fill keeps every window margin of the plan.
Metal3's lowest window, at (800, 400) um in the middle of the die, is 29.25%.
With the fill counted as grounded, 25 setup endpoints lose more than 0.1 ns,
up to 0.169 ns on the ring commit's due-time writes, so ``make fill-timing``
stays pending there. The worst setup with the fill is +1.204 ns, and hold at
the worse bound is +0.099 ns. What limits the loss is the fill above and below
the slow paths' nets. Keeping it off their footprints took the loss to
0.118 ns on the first layout but broke Metal3's window margin
(*Hogfish-SHP 64: the fill's path loss and Metal3's central window*).

Running the stage again
=======================

The stage removes all fill from the database and the GDS before it fills, so
it runs as it is on a database that a later change has edited. The fill
depends only on the shapes near it, so where the change touched nothing the
new fill is the old. The density rules run again in every sign-off. How a
metal-only fix treats the fill is in *Hogfish-SHP Spare Cells*.
