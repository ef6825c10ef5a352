=============================
Hogfish-SHP Integration Notes
=============================

Hogfish-SHP is handed to the chip as one flat hard block (``hogfish``) of
1,880.16 x 1,632.96 um in IHP SG13G2, with its ten SRAM macros inside.
Release 1.2 is the routed layout of release 1.1 with density fill added, and
release 1.1 is a functional ECO on the routed layout of release 1.0, so the
outline, pins, supply taps, macros and clock tree are those of 1.0. These
notes give what the chip around it must provide and how you drive its test
features. Ports, protocols and registers are in *Hogfish-SHP Interface*. The
derivative at 64 groups, ``hogfish64``, and the speed grade at 133 MHz,
``hogfish133``, are integrated in the same way, and the last two sections give
what differs for each.

.. begin generated source

The pin map, supply taps, clock tables, port budgets, TAP instructions and
fill densities below are written by ``scripts/integration_tables.py`` from the
hand-off views of the routed layout of commit aeee6e0. Regenerate them after
every rebuild.

.. end generated source

Hand-off views
==============

The views are not kept in the repository. Build them from the commit named
above with ``make views``, which writes them into ``build/eco/views`` from
the ECO's routed layout, and read them back with ``make check-views``. Each
corner's model and parasitics are written in a session that loads that corner
alone, and the read-back checks the libraries each session read.

.. list-table::
   :header-rows: 1
   :widths: 26 24 50

   * - View
     - Read back by
     - Compared
   * - ``hogfish.gds``
     - KLayout
     - Top cell name and extent against the LEF size. Every LEF pin rectangle
       must be covered by a pin shape and a label of its name on the same
       layer, and no top label may lack a LEF pin. Every opening of the
       obstruction must hold a pin and no metal of another net.
   * - ``hogfish.lef`` with ``hogfish_slow.lib``
     - The router, with the block placed as a macro in a chip that wraps it
     - Class BLOCK and size as placed. Pin names and directions alike in LEF,
       Liberty and netlist. Every pin with an arc in the model must be timed
       through the chip, to the clock its SDC names or across a bounded
       crossing.
   * - ``hogfish.lef``
     - The router, with the block placed 100.8 um inside a chip die
     - Each signal pin routed from a port on the facing die edge, and a
       TopMetal2 wire drawn from the die edge onto each of the 12 supply
       taps. No violation left by the router or found by its DRC check, no
       chip wire within a layer's least spacing of the obstruction, and every
       pin joined to its port by metal.
   * - ``hogfish_slow.lib``, ``hogfish_typ.lib``, ``hogfish_fast.lib``
     - Liberty reader of the check
     - Voltage and temperature of each corner, and every delay arc fast <
       typical < slow.
   * - ``hogfish_<corner>_fill.spef`` and ``hogfish_<corner>_nofill.spef``
       for the slow, typical and fast corners
     - The timer, on the netlist
     - Every driver annotated, but for the 364 open outputs of the spare
       cells. Both files of a corner hold the same nets with the same
       connections, and the one with fill more capacitance. Slow and fast
       capacitance 1.12 and 0.88 times typical.
   * - ``hogfish.v``
     - The simulator, with the kit's cell and SRAM models
     - Instruction capture, IDCODE, bypass, and ``notify_ready`` within 600
       cycles of the core reset.
   * - ``hogfish_func.sdc``, ``hogfish_shift.sdc``, ``hogfish_capture.sdc``,
       ``hogfish_mbist.sdc``
     - The router's timer, on the netlist with both SPEFs of each corner
     - No message while the file is read (nothing unmatched), no helper
       needed, every port constrained. Every mode is timed at every corner,
       with the kit's cell library and with the platform's.
   * - The netlist and both SPEFs of each corner
     - Sign-off's timer, library and constraints
     - The hold slack of every endpoint in every mode and corner, against the
       worse of the fill's two bounds from ``make fill-timing``.
   * - ``scan_chains.json``
     - The macro check
     - Chain ends on LEF pins. The chain rules are checked when the file is
       written.

On the layout named above, ``make check-views`` passed every read-back
(``build/handoff/check``). The netlist read IDCODE 32'h1485_3001 and raised
``notify_ready`` 516 cycles after the core reset. The chip around the
abstract routed 98 signal pins and drew onto 12 supply taps with no
violation. The worst slacks of every mode and corner are in the next
section.

The read-back was seen to reject a LEF with ``tdo`` moved by 5 um, a LEF
without ``scan_out[7]``, a LEF closed over the whole die as release 1.0's
was, one open over the TopMetal2 straps, an abstract whose pin opening takes
in a neighbouring pin, an SDC naming a missing flop, a SPEF of either bound
without the parasitics of one net, views that hand over the bound with fill
in place of the one without, a fill timing folder without its summary, and
these notes checked without the timing figures (``make test-check-views``). On the abstract of
release 1.0 the chip's wires came within the obstruction's spacing at all 98
signal pins, and the supply wires drawn onto the taps shorted the
obstruction.

Timing against sign-off
-----------------------

The block's metal fill floats, and sign-off's extractor leaves it out. The
views therefore give two sets of parasitics for each corner, both extracted
from the filled layout by sign-off's extractor and rules.
``hogfish_<corner>_nofill.spef`` leaves the fill out, as sign-off does.
``hogfish_<corner>_fill.spef`` counts every fill shape as a grounded wire,
which adds more capacitance than the floating fill can (*Timing with the
density fill*). The real fill lies between the two. Time each corner twice,
once with each file, as two RC corners of the same library corner, and take
the worse slack of the two at every endpoint, for setup and for hold.

Each bound must serve both checks, because the fill slows clock and data
wires alike. The bound with fill mostly gives the worse setup and the one
without it the worse hold, but at some hold endpoints the later capture clock
outweighs the slower data, and the bound with fill is the worse there. The
worse of the two is the safe figure at every corner, whichever checks your
flow runs there. The
Liberty model of each corner is written from both files in one session and
takes, table by table, the worse of the two models: the larger setup and hold
constraints, minimum period and pulse width, the smaller early and the larger
late clock-to-output delays and slews. A single model thus serves setup and
hold at every corner. Reading the file with fill as the maximum and the other
as the minimum parasitics of one on-chip-variation analysis was tried and
not taken. It times the late clock branches with the fill and the early ones
without it, which charges the block more margin than either bound does, and
it still left two outputs above the worse bound, because a port delay
that counts from a reference pin takes that pin's early arrival from the file
without fill (*Timing views with the density fill*).

The table below gives the worst slack of each mode and corner. *Views* is
the hand-off views read back as you will read them, the written SDC with the
kit's cell library (revision 0.1.4), which the block was built with, in the
router. *Views on 0.1.3* is the same read-back with the platform's copy
(revision 0.1.3), which sign-off reads. *Sign-off* is the sign-off command's
figure, without fill. The last column is ``make fill-timing``'s, with the fill
as grounded wires for setup and at the worse of the two bounds, endpoint by
endpoint, for hold. The table is written by ``scripts/integration_tables.py``
from the read-back and ``make fill-timing``, and ``make check-views`` holds it
to them.

.. begin generated signoff-timing

Setup WNS in ns:

=======  ======  =====  ==============  ========  ==============
Mode     Corner  Views  Views on 0.1.3  Sign-off  Fill as ground
=======  ======  =====  ==============  ========  ==============
func     slow    0.559  0.664           0.756     0.665
func     typ     2.756  2.814           2.872     2.814
func     fast    3.191  3.240           3.284     3.241
shift    slow    2.025  2.058           2.232     2.059
shift    typ     4.453  4.476           4.576     4.477
shift    fast    5.861  5.879           5.934     5.879
capture  slow    0.559  0.664           0.756     0.665
capture  typ     2.756  2.814           2.872     2.814
capture  fast    3.191  3.240           3.284     3.241
mbist    slow    0.559  0.664           0.756     0.665
mbist    typ     2.756  2.814           2.872     2.814
mbist    fast    3.191  3.240           3.284     3.241
=======  ======  =====  ==============  ========  ==============

Hold WNS in ns:

=======  ======  =====  ==============  ========  ===========
Mode     Corner  Views  Views on 0.1.3  Sign-off  Worse bound
=======  ======  =====  ==============  ========  ===========
func     slow    0.241  0.264           0.264     0.264
func     typ     0.146  0.164           0.163     0.163
func     fast    0.082  0.098           0.098     0.098
shift    slow    0.286  0.313           0.313     0.313
shift    typ     0.175  0.180           0.180     0.180
shift    fast    0.082  0.103           0.103     0.103
capture  slow    0.309  0.313           0.313     0.313
capture  typ     0.175  0.180           0.180     0.180
capture  fast    0.082  0.103           0.103     0.103
mbist    slow    0.241  0.264           0.264     0.264
mbist    typ     0.146  0.164           0.163     0.163
mbist    fast    0.082  0.098           0.098     0.098
=======  ======  =====  ==============  ========  ===========

.. end generated signoff-timing

The library explains the difference between the first two columns. Revision
0.1.4 gives each input pin a range of capacitance, whose upper end counts on
setup paths and lower end on hold paths, and that adds about 2% load to each
stage. On the same library the views come within a picosecond of ``make
fill-timing``. ``make check-views`` holds them to it endpoint by endpoint: it
times the views' netlist and both SPEFs with sign-off's library, constraints
and timer, so that only the parasitics can differ, and fails if any endpoint
has more hold there than at the worse bound. Time your own cells and the
block's model with one and the same library. The model holds only the paths
through the ports, so the block's internal margin does not appear in it.

Release 1.1's views read back 0.561 ns of setup in the func mode at the slow
corner, and release 1.2's first views 0.542 ns. Both took their parasitics
from the router's own extraction, of the 1.1 database and of the filled one,
and that extraction counts a fill object only beside a wire on its own layer.
Extracted again the same way, the 1.1 database gave 0.561 ns over 560.3 pF of
nominal wire capacitance and the filled one 0.542 ns over 596.4 pF, on the
same worst path, ``view_group[3]`` to ``commit_tail[4]``. The 19 ps are the
part of the fill that the router's extraction counted, most of it on the
clock tree. The launch clock gained 94 ps and the data path 24 ps, and the
capture clock with its reconvergence credit 99 ps (*Timing views with the
density fill*). The views now take sign-off's extraction, with both bounds,
in place of the router's.

The Liberty models hold the func mode. ``scan_en`` is held at 0 there and has
no arc, so you time the shift, capture and mbist modes on the netlist with
both SPEFs and the mode's SDC. The models are written without driving cells on the
ports, so your own drivers add their delay once. ``scan_out[7]`` is launched
on ``ring_clk`` and its arc is related to ``ring_clk``, while the SDC gives
it the ``clk`` budget across the bounded crossing.

Each port delay in the SDC counts from a named register clock pin
(``-reference_pin``) whose arrival is nearest the mean of the clock. The
budget therefore holds at every corner once you propagate the block's tree.
If your timer does not take ``-reference_pin``, add the mean insertion delay
from the clock tables below to each delay.

Pins and keep-outs
==================

Signal pins are on Metal3 on the west and east edges and on Metal2 on the
north edge. The south edge has no signal pin. The abstract closes every layer
from Metal1 to TopMetal2 over the die, except for an opening at each pin, so
nothing of the chip may route over the block. Each opening keeps the least
spacing of its layer from the pin, from the technology LEF: 0.21 um on Metal2
and Metal3 and 2.0 um on TopMetal2. A wire of the layer's default width on a
signal pin then keeps that spacing from the obstruction, because the opening
is 0.93 um deep and the wider spacing of the table starts at a parallel run
of 1 um. You reach each signal pin on its own layer from outside the edge,
and the layers above it stay closed. Each VSS tap opens into a 14 um lane
straight to the north or south edge. The VDD taps lie between VSS straps, so
each opens into a 14 um lane beside its strap that runs to the nearer west or
east edge (y 1555.34 to 1569.34 in the north and 43.34 to 57.34 in the
south). Draw each supply wire 10 um wide, as long as the tap, down the middle
of its lane. The LEF carries the antenna areas of each pin, and your router
must repair the antenna ratio of every net into the block with them.

.. begin generated pin-map

Each signal pin is 0.2 um wide along its edge and reaches 0.72 um into the
block. Positions are the centre of the pin from the lower left corner of the
block.

=====================  ======  =====  ======  ========  ========
Pin                    Dir     Edge   Layer   x (um)    y (um)
=====================  ======  =====  ======  ========  ========
``scan_in[7]``         input   west   Metal3  0.360     271.740
``scan_in[6]``         input   west   Metal3  0.360     272.580
``scan_in[5]``         input   west   Metal3  0.360     273.420
``scan_in[4]``         input   west   Metal3  0.360     274.260
``scan_in[3]``         input   west   Metal3  0.360     275.100
``scan_in[2]``         input   west   Metal3  0.360     275.940
``scan_in[1]``         input   west   Metal3  0.360     276.780
``scan_in[0]``         input   west   Metal3  0.360     559.860
``scan_en``            input   west   Metal3  0.360     560.700
``clk``                input   west   Metal3  0.360     866.460
``rst_n``              input   west   Metal3  0.360     1390.620
``notify_valid``       input   west   Metal3  0.360     1423.380
``notify_length[8]``   input   west   Metal3  0.360     1424.220
``notify_length[12]``  input   west   Metal3  0.360     1425.060
``notify_length[1]``   input   west   Metal3  0.360     1425.900
``notify_length[13]``  input   west   Metal3  0.360     1426.740
``notify_queue[6]``    input   west   Metal3  0.360     1427.580
``notify_length[5]``   input   west   Metal3  0.360     1428.420
``notify_length[3]``   input   west   Metal3  0.360     1429.260
``notify_length[0]``   input   west   Metal3  0.360     1430.100
``notify_dequeue``     input   west   Metal3  0.360     1430.940
``notify_length[7]``   input   west   Metal3  0.360     1431.780
``notify_ready``       output  west   Metal3  0.360     1432.620
``notify_queue[1]``    input   west   Metal3  0.360     1433.460
``notify_queue[8]``    input   west   Metal3  0.360     1434.300
``notify_queue[2]``    input   west   Metal3  0.360     1435.140
``notify_length[4]``   input   west   Metal3  0.360     1435.980
``notify_length[11]``  input   west   Metal3  0.360     1436.820
``notify_length[10]``  input   west   Metal3  0.360     1437.660
``notify_queue[3]``    input   west   Metal3  0.360     1438.500
``notify_length[6]``   input   west   Metal3  0.360     1439.340
``notify_queue[0]``    input   west   Metal3  0.360     1440.180
``notify_length[2]``   input   west   Metal3  0.360     1441.020
``notify_length[9]``   input   west   Metal3  0.360     1441.860
``notify_queue[4]``    input   west   Metal3  0.360     1442.700
``notify_queue[5]``    input   west   Metal3  0.360     1443.540
``notify_queue[7]``    input   west   Metal3  0.360     1444.380
``ring_in_data[10]``   input   north  Metal2  732.960   1632.600
``ring_in_data[11]``   input   north  Metal2  733.920   1632.600
``ring_in_data[13]``   input   north  Metal2  734.880   1632.600
``ring_in_data[15]``   input   north  Metal2  735.840   1632.600
``ring_in_data[8]``    input   north  Metal2  736.800   1632.600
``ring_in_data[9]``    input   north  Metal2  737.760   1632.600
``ring_in_valid``      input   north  Metal2  738.720   1632.600
``ring_out_data[0]``   output  north  Metal2  739.680   1632.600
``ring_out_data[10]``  output  north  Metal2  740.640   1632.600
``ring_out_data[11]``  output  north  Metal2  741.600   1632.600
``ring_out_data[12]``  output  north  Metal2  742.560   1632.600
``ring_out_data[13]``  output  north  Metal2  743.520   1632.600
``ring_in_data[14]``   input   north  Metal2  744.480   1632.600
``ring_in_data[12]``   input   north  Metal2  745.440   1632.600
``ring_out_data[14]``  output  north  Metal2  746.400   1632.600
``ring_out_data[15]``  output  north  Metal2  747.360   1632.600
``ring_in_data[2]``    input   north  Metal2  748.320   1632.600
``ring_in_data[6]``    input   north  Metal2  749.280   1632.600
``ring_in_data[5]``    input   north  Metal2  750.240   1632.600
``ring_out_data[1]``   output  north  Metal2  751.200   1632.600
``ring_out_data[2]``   output  north  Metal2  752.160   1632.600
``ring_out_data[3]``   output  north  Metal2  753.120   1632.600
``ring_in_data[0]``    input   north  Metal2  754.080   1632.600
``ring_in_data[3]``    input   north  Metal2  755.040   1632.600
``ring_in_data[1]``    input   north  Metal2  756.000   1632.600
``ring_in_data[4]``    input   north  Metal2  756.960   1632.600
``ring_in_data[7]``    input   north  Metal2  757.920   1632.600
``ring_out_data[4]``   output  north  Metal2  758.880   1632.600
``ring_out_data[5]``   output  north  Metal2  759.840   1632.600
``ring_out_data[6]``   output  north  Metal2  760.800   1632.600
``ring_out_data[7]``   output  north  Metal2  761.760   1632.600
``ring_out_data[8]``   output  north  Metal2  762.720   1632.600
``ring_out_data[9]``   output  north  Metal2  763.680   1632.600
``ring_out_valid``     output  north  Metal2  764.640   1632.600
``ring_rst_n``         input   north  Metal2  765.600   1632.600
``ring_clk``           input   north  Metal2  766.560   1632.600
``tms``                input   north  Metal2  790.560   1632.600
``tdo``                output  north  Metal2  793.440   1632.600
``tdo_enable``         output  north  Metal2  801.120   1632.600
``trst_n``             input   north  Metal2  804.960   1632.600
``tck``                input   north  Metal2  811.680   1632.600
``tdi``                input   north  Metal2  815.520   1632.600
``eligible_queue[4]``  output  east   Metal3  1879.800  242.340
``eligible_queue[3]``  output  east   Metal3  1879.800  243.180
``eligible_queue[7]``  output  east   Metal3  1879.800  247.380
``eligible_queue[5]``  output  east   Metal3  1879.800  256.620
``eligible_queue[8]``  output  east   Metal3  1879.800  260.820
``eligible_ready``     input   east   Metal3  1879.800  262.500
``eligible_queue[1]``  output  east   Metal3  1879.800  269.220
``eligible_queue[0]``  output  east   Metal3  1879.800  270.060
``eligible_queue[2]``  output  east   Metal3  1879.800  274.260
``eligible_queue[6]``  output  east   Metal3  1879.800  277.620
``eligible_valid``     output  east   Metal3  1879.800  543.900
``scan_out[6]``        output  east   Metal3  1879.800  879.900
``scan_out[4]``        output  east   Metal3  1879.800  881.580
``scan_out[3]``        output  east   Metal3  1879.800  882.420
``scan_out[5]``        output  east   Metal3  1879.800  884.100
``scan_out[2]``        output  east   Metal3  1879.800  885.780
``scan_out[0]``        output  east   Metal3  1879.800  887.460
``scan_out[1]``        output  east   Metal3  1879.800  889.140
``scan_out[7]``        output  east   Metal3  1879.800  890.820
=====================  ======  =====  ======  ========  ========

.. end generated pin-map

Power
=====

The block has one supply, ``VDD`` at 1.2 V, and ``VSS``. Its grid has Metal1
rails, Metal5 straps over the rows and across the macros' Metal4 supply pins,
and a mesh of 4 um TopMetal1 and TopMetal2 straps at a 75.6 um pitch. Each rail
is fed at six taps on its outermost TopMetal2 straps, three near the north edge
and three near the south edge, at one sixth, one half and five sixths of the
width. Connect all twelve taps.

.. begin generated power-taps

=======  =========  =======  =======  ============
Rail     Layer      x (um)   y (um)   Size (um)
=======  =========  =======  =======  ============
``VDD``  TopMetal2  313.40   1551.34  10.00 x 4.00
``VDD``  TopMetal2  940.10   1551.34  10.00 x 4.00
``VDD``  TopMetal2  1566.70  1551.34  10.00 x 4.00
``VDD``  TopMetal2  313.40   39.34    10.00 x 4.00
``VDD``  TopMetal2  940.10   39.34    10.00 x 4.00
``VDD``  TopMetal2  1566.70  39.34    10.00 x 4.00
``VSS``  TopMetal2  313.40   1618.94  10.00 x 4.00
``VSS``  TopMetal2  940.10   1618.94  10.00 x 4.00
``VSS``  TopMetal2  1566.70  1618.94  10.00 x 4.00
``VSS``  TopMetal2  313.40   31.34    10.00 x 4.00
``VSS``  TopMetal2  940.10   31.34    10.00 x 4.00
``VSS``  TopMetal2  1566.70  31.34    10.00 x 4.00
=======  =========  =======  =======  ============

.. end generated power-taps

Fill
====

The block arrives filled and meets the kit's density rules by itself
(*Hogfish-SHP Density Fill*). Its abstract obstructs every layer over the die
but the openings at the pins and taps, so your fill must stay outside the
outline. The fill is floating and lies in the top cell of the GDS, on the kit's
fill datatype:

=========== ============ =========================================
Layer       GDS          Also in the block's database
=========== ============ =========================================
Activ       1/22         no
Metal1      8/22         yes
Metal2      10/22        yes
Metal3      30/22        yes
Metal4      50/22        yes
Metal5      67/22        yes
TopMetal1   126/22       yes
TopMetal2   134/22       yes
=========== ============ =========================================

GatPoly has no fill. The block's fill keeps 1.0 um inside the outline on
Activ and Metal1 to Metal5 and 2.0 um on TopMetal1 and TopMetal2. Keep your
own fill the same distance outside the outline, 1.0 um and 2.0 um, so that
fill meets fill across the edge no nearer than 2.0 um and 4.0 um, against the
rules' 0.42 um and 3.0 um. The block's fill keeps the rules' distance from
every opening of the abstract and from each tap's lane, so the wires that you
bring to a pin or tap have no block fill beside them.

A density window of the chip that crosses the block's edge takes the block's
share near that edge. The table gives each layer's share over the whole block
and in bands 100 um and 400 um deep along the west, east, south and north
edges, in percent.

.. begin generated fill-density

=========  ====  =====  =====  =====  =====  =====  =====  =====  =====
Layer      Die   W 100  E 100  S 100  N 100  W 400  E 400  S 400  N 400
=========  ====  =====  =====  =====  =====  =====  =====  =====  =====
Activ      37.9  36.9   36.5   39.5   38.2   37.6   37.1   39.7   38.0
Metal1     45.7  53.7   54.7   38.5   42.4   48.4   48.4   44.6   48.2
Metal2     38.1  51.2   51.9   44.2   45.9   44.4   40.3   39.2   41.7
Metal3     39.2  52.6   51.1   47.8   50.0   46.0   39.4   42.3   43.8
Metal4     42.6  50.3   54.1   48.1   48.3   49.6   42.5   46.9   47.5
Metal5     47.7  59.2   57.2   60.3   59.3   56.3   47.4   54.4   52.7
TopMetal1  43.7  38.4   42.2   43.9   41.0   42.8   44.1   43.9   43.3
TopMetal2  41.3  41.1   38.8   33.0   31.9   41.3   40.6   40.6   40.1
=========  ====  =====  =====  =====  =====  =====  =====  =====  =====

.. end generated fill-density

Clocks and resets
=================

``clk`` (120 MHz), ``ring_clk`` (25 MHz) and ``tck`` (20 MHz) are mutually
asynchronous, and you need no phase or frequency relation between them. The
figures below are the late arrivals of the rising edge at the clock pins,
from the port, measured on the routed layout by ``scripts/clock_branches.tcl``
with one corner loaded and the nominal extraction. The SRAM clock pins hang
on an earlier point of their branch, about 0.9 ns ahead of the registers at
the slow corner.

.. begin generated clock-tables

============  ======  ======================  ====================  =========
Clock         Corner  Earliest register (ns)  Latest register (ns)  Skew (ns)
============  ======  ======================  ====================  =========
``clk``       slow    2.031                   2.257                 0.226
``clk``       fast    0.907                   1.056                 0.148
``ring_clk``  slow    2.051                   2.059                 0.008
``ring_clk``  fast    0.862                   0.870                 0.008
``tck``       slow    0.400                   0.407                 0.007
``tck``       fast    0.181                   0.189                 0.008
============  ======  ======================  ====================  =========

Each clock branch, by the kind of sink, with the mean insertion delay and the
spread between its first and last sink:

========  ========  =====  ==============  ================  ==============  ================
Branch    Sinks     Count  Mean slow (ns)  Spread slow (ns)  Mean fast (ns)  Spread fast (ns)
========  ========  =====  ==============  ================  ==============  ================
always    register  250    2.101           0.175             0.936           0.059
always    macro     2      1.196           0.000             0.538           0.000
ring_clk  register  146    2.054           0.008             0.865           0.008
tck       register  79     0.403           0.007             0.185           0.008
bist      register  35     2.103           0.010             0.932           0.010
engine    register  3260   2.132           0.148             0.976           0.086
engine    macro     34     1.193           0.080             0.567           0.045
wheel     register  2210   2.199           0.113             1.021           0.098
========  ========  =====  ==============  ================  ==============  ================

.. end generated clock-tables

Each reset is active low and can be asserted at any time. Its release is
synchronized inside the block, and the domain runs from the third rising edge
of its clock after the pin rises. Bring the block up as follows:

#. Hold ``rst_n``, ``ring_rst_n`` and ``trst_n`` low while the supply and the
   clocks come up.
#. Release ``trst_n``. The TAP is in Test-Logic-Reset with ``IDCODE``.
#. Release ``ring_rst_n`` together with the ring master, because the node
   counts frame words from the end of the ring reset.
#. Release ``rst_n`` together with the buffer manager. The initialisation
   sweep runs, ``notify_ready`` rises within 600 ``clk`` cycles and
   ``STATUS`` bit 0 is set. Ring frames come back busy until then.
#. Write ``RATE``, ``SHAPE`` and ``PERIOD`` for each queue and group in use,
   because the profile and descriptor memories come up undefined, after
   power-up and after MBIST alike. Write ``RATE(q)`` immediately before
   ``SHAPE(q)``, since the staged rate is shared by all queues.
#. Read back ``SHAPE`` of each queue until it holds the written group. A
   ``SHAPE`` write sets the queue's group through a move, and a
   notification for a queue whose move has not run acts on the undefined
   group.
#. Start traffic.

Hold the same order when you bring a queue into service while others run:
write its ``RATE`` and ``SHAPE``, read ``SHAPE`` back until it holds the new
group, then send its first packet. After a core reset, read back ``RATE`` and
``SHAPE`` of the queues written just before it and repeat both writes where
either differs (*Hogfish-SHP Interface*, Resets).

Reset the buffer manager whenever you reset the core. Packets that it keeps
across a core reset are unknown to the engine, so their dequeues clamp at zero
backlog and set ``STATUS.underflow``, and the queue waits for a new packet.

Port budgets
============

The budgets below are read from the hand-off SDC of each mode. They assume
``sg13g2_buf_4`` driving each input (``sg13g2_buf_8`` on the clocks) and
20 fF on each output. The resets are asynchronous, and only their path to the
first synchronizer stage is bounded.

.. begin generated port-budgets

Delays are given as max / min in ns outside the block, with the clock they
count from.

=======================  ===  ===================  ===================  ===================  ===================
Port                     Dir  func                 shift                capture              mbist
=======================  ===  ===================  ===================  ===================  ===================
``clk``                  in   clock 8.333 ns       clock 50 ns          clock 8.333 ns       clock 8.333 ns
``rst_n``                in   async, max 8.333 ns  async, max 8.333 ns  async, max 8.333 ns  async, max 8.333 ns
``notify_valid``         in   3.3 / 0 (clk)        3.3 / 0 (clk)        3.3 / 0 (clk)        3.3 / 0 (clk)
``notify_ready``         out  3.3 / 0 (clk)        3.3 / 0 (clk)        3.3 / 0 (clk)        3.3 / 0 (clk)
``notify_dequeue``       in   3.3 / 0 (clk)        3.3 / 0 (clk)        3.3 / 0 (clk)        3.3 / 0 (clk)
``notify_queue[8:0]``    in   3.3 / 0 (clk)        3.3 / 0 (clk)        3.3 / 0 (clk)        3.3 / 0 (clk)
``notify_length[13:0]``  in   3.3 / 0 (clk)        3.3 / 0 (clk)        3.3 / 0 (clk)        3.3 / 0 (clk)
``eligible_valid``       out  3.75 / 0 (clk)       3.75 / 0 (clk)       3.75 / 0 (clk)       3.75 / 0 (clk)
``eligible_ready``       in   3.75 / 0 (clk)       3.75 / 0 (clk)       3.75 / 0 (clk)       3.75 / 0 (clk)
``eligible_queue[8:0]``  out  3.75 / 0 (clk)       3.75 / 0 (clk)       3.75 / 0 (clk)       3.75 / 0 (clk)
``ring_clk``             in   clock 40 ns          clock 50 ns          clock 40 ns          clock 40 ns
``ring_rst_n``           in   async, max 8.333 ns  async, max 8.333 ns  async, max 8.333 ns  async, max 8.333 ns
``ring_in_valid``        in   20 / 0 (ring_clk)    20 / 0 (ring_clk)    20 / 0 (ring_clk)    20 / 0 (ring_clk)
``ring_in_data[15:0]``   in   20 / 0 (ring_clk)    20 / 0 (ring_clk)    20 / 0 (ring_clk)    20 / 0 (ring_clk)
``ring_out_valid``       out  20 / 0 (ring_clk)    20 / 0 (ring_clk)    20 / 0 (ring_clk)    20 / 0 (ring_clk)
``ring_out_data[15:0]``  out  20 / 0 (ring_clk)    20 / 0 (ring_clk)    20 / 0 (ring_clk)    20 / 0 (ring_clk)
``tck``                  in   clock 50 ns          clock 50 ns          clock 50 ns          clock 50 ns
``trst_n``               in   async, max 8.333 ns  async, max 8.333 ns  async, max 8.333 ns  async, max 8.333 ns
``tms``                  in   25 / 0 (tck)         25 / 0 (tck)         25 / 0 (tck)         25 / 0 (tck)
``tdi``                  in   25 / 0 (tck)         25 / 0 (tck)         25 / 0 (tck)         25 / 0 (tck)
``tdo``                  out  25 / 0 (tck)         25 / 0 (tck)         25 / 0 (tck)         25 / 0 (tck)
``tdo_enable``           out  25 / 0 (tck)         25 / 0 (tck)         25 / 0 (tck)         25 / 0 (tck)
``scan_en``              in   held at 0            25 / 0 (clk)         held at 0            held at 0
``scan_in[7:0]``         in   3.3 / 0 (clk)        25 / 0 (clk)         3.3 / 0 (clk)        3.3 / 0 (clk)
``scan_out[7:0]``        out  3.3 / 0 (clk)        25 / 0 (clk)         3.3 / 0 (clk)        3.3 / 0 (clk)
=======================  ===  ===================  ===================  ===================  ===================

.. end generated port-budgets

Register ring
=============

Address the block with the hop count of its place on the ring. A frame that
comes back with busy set was not executed and must be sent again. Busy is
normal while the previous request is still crossing into the core and while
the core is in reset, held or initialising. A read takes two frames. A read
frame starts it, and a fetch frame collects the data. Send the fetch again
while it comes back busy.

TAP
===

``tdo`` and ``tdo_enable`` change on the rising edge of ``tck``, which keeps
the 25 ns budget on all TAP pins. The chip's TAP or pad logic must retime
``tdo`` to the falling edge of ``tck`` that IEEE 1149.1 requires at the chip's
pins. The manufacturer field of IDCODE (bits 11 to 1) is 0 in the block and is
set at chip integration, in the ``IDCODE`` value of ``hogfish_pkg``. The
boundary-scan instructions belong to the chip's pad ring. The instructions
below are read from the RTL.

.. begin generated tap-instructions

The instruction register is 4 bits wide and captures 4'b0001. Data registers
shift least significant bit first.

====  ================  =======  =============  ===============================================================
Code  Instruction       DR bits  Captures       Effect
====  ================  =======  =============  ===============================================================
0001  ``IDCODE``        32       32'h1485_3001  Selected after Test-Logic-Reset.
1000  ``SCAN_MODE``     1        0              Sets ``test_mode`` while current. The core hold follows.
1001  ``MBIST_RUN``     1        0              Starts MBIST at Update-IR.
1010  ``MBIST_STATUS``  12       status         Reads done [0], fail [1] and the fail bit of each macro [11:2].
1111  ``BYPASS``        1        0              None. Every unlisted code selects it too.
====  ================  =======  =============  ===============================================================

.. end generated tap-instructions

Scan
====

Scan is handed off as eight chains on ``scan_in[7:0]`` and ``scan_out[7:0]``,
balanced within two flops and ordered by placement. ``scan_chains.json``
lists for each chain its ports, length and the ordered flops and lockup
latches with the clock and root branch of each. A lockup latch sits at each
change of clock or root branch, and the TAP flops are in no chain. Run a scan
session as follows:

#. Hold ``rst_n`` and ``ring_rst_n`` low, reset the TAP and load
   ``SCAN_MODE`` (1000). ``test_mode`` rises at Update-IR. It bypasses the
   reset synchronizers and keeps every SRAM disabled.
#. Release ``rst_n`` and ``ring_rst_n``, and keep them high through shift and
   capture unless a pattern tests them. Leave the TAP in Run-Test/Idle.
#. Shift with ``scan_en`` high and ``clk`` and ``ring_clk`` in phase at
   20 MHz from the tester. The scan pins have a 25 ns budget.
#. Capture with ``scan_en`` low and the func clocks (8.333 ns on ``clk``,
   40 ns on ``ring_clk``).
#. Leave scan mode by loading another instruction or by Test-Logic-Reset. The
   core and the ring node stay held and the SRAMs stay disabled.
#. Pulse ``rst_n`` and ``ring_rst_n`` low, each at least once. Only these
   resets clear the hold, and ``trst_n`` does not. The sweep then runs, and no
   port accepts a transfer before it ends. The profiles and periods written
   before the session are kept.

Memory BIST
===========

MBIST runs March C- on all ten macros in parallel at 120 MHz on ``clk``. A
run takes 2 ports x 2 backgrounds x 10 x 512 = 20,480 cycles plus a few for
the read pipeline, about 171 us. Run it as follows:

#. With ``rst_n`` high and ``clk`` running, load ``MBIST_RUN`` (1001). The
   run starts at Update-IR and holds the engine.
#. Wait at least 21,000 ``clk`` cycles. Loading another instruction does not
   stop the run, and a second start during a run is ignored.
#. Load ``MBIST_STATUS`` (1010) and shift its 12 bits out. The value is
   synchronized into the ``tck`` domain a few ``tck`` cycles behind the
   controller.
#. Pulse ``rst_n``. This clears the status and the hold, and the sweep runs.
   Write a new configuration, because MBIST overwrites every table.

======  ==============================================================
Bits    Status
======  ==============================================================
[0]     Done.
[1]     Fail in any macro.
[11:2]  Fail of NF, EF, P, C1, C2, C3, L1, L2, D and MV, in that order.
======  ==============================================================

A passing run reads 0x001, and a fail in P alone reads 0x013. 0x000 means the
run has not ended, or was aborted by ``trst_n`` or Test-Logic-Reset, which
leave the done bit clear. ``make test-dft`` ran MBIST through the TAP on the
final netlist with the kit's SRAM models and read 0x001.

Power
=====

The figures are from the whole sign-off and the project's own checks of the
released layout (*runs/release_1_1.rst*).

=======================================  ==============================
Figure                                   Value
=======================================  ==============================
Sustained workload                       60.4 mW, 14.0 mW of it in the
                                         macros
Idle standard-cell power over workload   11.2% (3.83 of 34.14 mW)
Static IR drop at the workload's power   0.43% per rail (5.1 mV)
Supply current density at 1.25 times     13.2% of the limit (TopVia1)
the workload
=======================================  ==============================

The sign-off analysis charges the clock pin of each scan flop with the power
table of its state and its default table together, so its figure lies about
12 mW above the cell power that the idle ratio uses (*runs/idle_power.rst*).
Budget the chip's supply from the sign-off figure.

Spare cells
===========

Release 1.1 carries 364 spare cells for a later fix that changes metal only,
in sixteen clusters of 20 or 31 cells (*Hogfish-SHP Spare Cells*). Each
spare's inputs are held low by a tie cell of its own, its outputs are left
open, and both are dont_touch. The 36 spare flops (``sg13g2_dfrbpq_1``) have
their clock, data and reset tied low, join no clock tree and no scan chain,
and the scan check counts them as flops without a clock. A flop taken into
use gets a spare mux in front of its D pin to join a chain.

The clusters of 31 cells hold 6 ``inv_1``, 5 ``nand2_1``, 5 ``nor2_1`` and 3
each of ``and2_1``, ``or2_1``, ``mux2_1``, ``buf_2`` and ``dfrbpq_1``. Those of
20 hold 4, 3, 3 and 2 of each.

==========  ============  =====
Cluster     Centre (um)   Cells
==========  ============  =====
config      668, 1221     31
ring_ops    932, 1297     31
mover       1573, 1418    31
tap         822, 1478     31
south_1     250, 420      20
south_2     700, 420      20
south_3     1150, 420     20
south_4     1600, 420     20
middle_1    940, 700      20
middle_2    1250, 650     20
middle_3    940, 920      20
middle_4    1670, 920     20
north_1     250, 1200     20
north_2     1250, 1200    20
north_3     1700, 1250    20
north_4     450, 1350     20
==========  ============  =====

The first four clusters sit at the configuration block, the ring operations,
the mover and the TAP, the logic that a change of register access or move
handling would touch. The spares are named ``eco_spare_<cluster>_<cell>_<n>``
and their tie cells end in ``_tie``.

Limitations and open items
==========================

* One group carries a ring operation in every slot beside its decisions, 333
  per 1,000 cycles, against the 248 that minimum-size packets need when each
  empties its queue (*Hogfish-SHP Specification*, One group at line rate).
  Give a group that carries a whole link the shortest period of 6 cycles.
* Some drawn mutants survive the sign-off draw (*README*, Open items).
* The SRAM macros are black boxes to DRC and LVS.
* The VDD taps' lanes in the abstract are long strips of TopMetal2 open over
  the die, which follows from where the taps are.
* The kit's extraction rules are nominal only, so the slow and fast SPEFs take
  the nominal capacitance times 1.12 and 0.88, as sign-off does.
* The floating fill itself is not extracted. The two SPEFs of each corner
  bound it, with every fill shape as a grounded wire and without the fill.

Hogfish-SHP 64
==============

``hogfish64`` is handed to the chip as one flat hard block of 1,880.16 x
1,769.04 um with 64 rate groups. It has the ports, protocols, clocks, modes,
macros and port budgets of ``hogfish``, and the sections above hold for it
except where this section differs: the outline, the pin positions, the
supply taps, the identity, the clock tree, the scan chains and the spare
cells. Every instance path of the engine starts with ``u_core.`` (*Hogfish-SHP
Specification*, Derivative at 64 groups). Its first release is 2.0
(*Hogfish-SHP Release Notes*), and its views are built from the routed and
filled layout of that release, spare cells included.

.. begin generated hogfish64-source

The pin map, supply taps, clock tables, port budgets, TAP instructions,
identity, scan chains, spare cells and fill densities below are written by
``scripts/integration_tables.py`` from the hand-off views of the routed layout
of commit 76392be. Regenerate them after every rebuild.

.. end generated hogfish64-source

Views of the derivative
-----------------------

Build the views with ``make BLOCK=hogfish64 views``, which writes them into
``build/hogfish64/views`` from the derivative's own final stage and its fill,
and read them back with ``make BLOCK=hogfish64 check-views``. The files are
those of ``hogfish`` under the name ``hogfish64`` (``hogfish64.lef``,
``hogfish64_slow.lib``, ``hogfish64_<corner>_fill.spef`` and so on), and
every read-back of the Hand-off views section runs on them. Three checks
are added. The abstract must have the outline above, 98 signal pins and six
supply taps on each rail. The netlist must read ``VERSION`` through the ring
as well as ``IDCODE`` through the TAP, each with the value of the
derivative. The notes' tables must match the views, in this section.

On the layout named above, ``make BLOCK=hogfish64 check-views`` passed all
42 read-backs. The netlist read IDCODE 32'h1484_0001 and VERSION
32'h4853_4001 and raised ``notify_ready`` 516 cycles after the core reset.
The chip around the abstract routed 98 signal pins and drew onto 12 supply
taps with no violation. Every driver was annotated in the parasitics but the
444 open outputs of the spare cells.

Identity
--------

The top ``hogfish64`` sets ``VERSION`` and ``IDCODE`` on the engine. Read
``VERSION`` before the first ``SHAPE`` or ``PERIOD`` write. Its bits 15:8
give 64 groups, so groups 0 to 63 are in use, and every value of the 6-bit
group field of ``SHAPE`` names a group. The manufacturer field of IDCODE is 0
in the block and is set at chip integration, in the ``IDCODE`` parameter
that the top sets. The TAP instructions and their codes are those of
``hogfish``. Only the value that ``IDCODE`` captures differs.

.. begin generated hogfish64-identity

===========  ============  =============  ===========================================
Register     Read through  Value          Fields
===========  ============  =============  ===========================================
``VERSION``  ring, 0x1001  32'h4853_4001  16'h4853, 64 groups, revision 1
``IDCODE``   TAP, 0001     32'h1484_0001  version 1, part number 4840, manufacturer 0
===========  ============  =============  ===========================================

.. end generated hogfish64-identity

.. begin generated hogfish64-tap-instructions

The instruction register is 4 bits wide and captures 4'b0001. Data registers
shift least significant bit first.

====  ================  =======  =============  ===============================================================
Code  Instruction       DR bits  Captures       Effect
====  ================  =======  =============  ===============================================================
0001  ``IDCODE``        32       32'h1484_0001  Selected after Test-Logic-Reset.
1000  ``SCAN_MODE``     1        0              Sets ``test_mode`` while current. The core hold follows.
1001  ``MBIST_RUN``     1        0              Starts MBIST at Update-IR.
1010  ``MBIST_STATUS``  12       status         Reads done [0], fail [1] and the fail bit of each macro [11:2].
1111  ``BYPASS``        1        0              None. Every unlisted code selects it too.
====  ================  =======  =============  ===============================================================

.. end generated hogfish64-tap-instructions

Pins, taps and keep-outs
------------------------

Each signal pin keeps the edge, layer and size that it has in ``hogfish``.
Its position and its place in the order along the edge are the derivative's
own, so take both from the table below. The abstract is closed and opened
as that of ``hogfish``, so the rules of Pins and keep-outs apply with the
figures below. The supply taps differ in one respect. At the north edge the
outermost TopMetal2 strap is ``VDD``, with the ``VSS`` strap 8 um below it,
so each north ``VDD`` tap opens straight to the north edge, and each north
``VSS`` tap opens into a 14 um lane beside its strap (y 1676.54 to 1690.54)
that runs to the nearer west or east edge. The south taps are those of
``hogfish``. Connect all twelve.

.. begin generated hogfish64-pin-map

Each signal pin is 0.2 um wide along its edge and reaches 0.72 um into the
block. Positions are the centre of the pin from the lower left corner of the
block.

=====================  ======  =====  ======  ========  ========
Pin                    Dir     Edge   Layer   x (um)    y (um)
=====================  ======  =====  ======  ========  ========
``scan_in[7]``         input   west   Metal3  0.360     271.740
``scan_in[6]``         input   west   Metal3  0.360     272.580
``scan_in[5]``         input   west   Metal3  0.360     273.420
``scan_in[4]``         input   west   Metal3  0.360     274.260
``scan_in[3]``         input   west   Metal3  0.360     275.100
``scan_in[2]``         input   west   Metal3  0.360     275.940
``scan_in[1]``         input   west   Metal3  0.360     733.740
``scan_in[0]``         input   west   Metal3  0.360     734.580
``scan_en``            input   west   Metal3  0.360     736.260
``clk``                input   west   Metal3  0.360     1042.020
``rst_n``              input   west   Metal3  0.360     1485.540
``notify_valid``       input   west   Metal3  0.360     1543.500
``notify_ready``       output  west   Metal3  0.360     1545.180
``notify_queue[3]``    input   west   Metal3  0.360     1561.140
``notify_length[7]``   input   west   Metal3  0.360     1561.980
``notify_length[1]``   input   west   Metal3  0.360     1562.820
``notify_length[10]``  input   west   Metal3  0.360     1563.660
``notify_dequeue``     input   west   Metal3  0.360     1564.500
``notify_length[12]``  input   west   Metal3  0.360     1565.340
``notify_queue[2]``    input   west   Metal3  0.360     1566.180
``notify_queue[1]``    input   west   Metal3  0.360     1567.020
``notify_queue[0]``    input   west   Metal3  0.360     1567.860
``notify_length[6]``   input   west   Metal3  0.360     1568.700
``notify_length[9]``   input   west   Metal3  0.360     1569.540
``notify_length[8]``   input   west   Metal3  0.360     1570.380
``notify_length[5]``   input   west   Metal3  0.360     1571.220
``notify_length[3]``   input   west   Metal3  0.360     1572.060
``notify_length[13]``  input   west   Metal3  0.360     1572.900
``notify_length[11]``  input   west   Metal3  0.360     1573.740
``notify_queue[7]``    input   west   Metal3  0.360     1574.580
``notify_length[4]``   input   west   Metal3  0.360     1575.420
``notify_length[0]``   input   west   Metal3  0.360     1576.260
``notify_length[2]``   input   west   Metal3  0.360     1577.100
``notify_queue[4]``    input   west   Metal3  0.360     1577.940
``notify_queue[5]``    input   west   Metal3  0.360     1578.780
``notify_queue[6]``    input   west   Metal3  0.360     1579.620
``notify_queue[8]``    input   west   Metal3  0.360     1580.460
``ring_in_data[12]``   input   north  Metal2  732.960   1768.680
``ring_in_data[5]``    input   north  Metal2  733.920   1768.680
``ring_in_valid``      input   north  Metal2  734.880   1768.680
``ring_out_data[0]``   output  north  Metal2  735.840   1768.680
``ring_out_data[12]``  output  north  Metal2  736.800   1768.680
``ring_out_data[13]``  output  north  Metal2  737.760   1768.680
``ring_out_data[14]``  output  north  Metal2  738.720   1768.680
``ring_in_data[2]``    input   north  Metal2  739.680   1768.680
``ring_in_data[14]``   input   north  Metal2  740.640   1768.680
``ring_in_data[1]``    input   north  Metal2  741.600   1768.680
``ring_out_data[10]``  output  north  Metal2  742.560   1768.680
``ring_in_data[13]``   input   north  Metal2  743.520   1768.680
``ring_out_data[11]``  output  north  Metal2  744.480   1768.680
``ring_out_data[15]``  output  north  Metal2  745.440   1768.680
``ring_out_data[1]``   output  north  Metal2  746.400   1768.680
``ring_out_data[2]``   output  north  Metal2  747.360   1768.680
``ring_out_data[3]``   output  north  Metal2  748.320   1768.680
``ring_out_data[4]``   output  north  Metal2  749.280   1768.680
``ring_out_data[5]``   output  north  Metal2  750.240   1768.680
``ring_in_data[11]``   input   north  Metal2  751.200   1768.680
``ring_out_data[6]``   output  north  Metal2  752.160   1768.680
``ring_out_data[7]``   output  north  Metal2  753.120   1768.680
``ring_in_data[3]``    input   north  Metal2  754.080   1768.680
``ring_in_data[15]``   input   north  Metal2  755.040   1768.680
``ring_in_data[4]``    input   north  Metal2  756.000   1768.680
``ring_out_data[8]``   output  north  Metal2  756.960   1768.680
``ring_out_data[9]``   output  north  Metal2  757.920   1768.680
``ring_out_valid``     output  north  Metal2  758.880   1768.680
``ring_clk``           input   north  Metal2  759.840   1768.680
``ring_in_data[7]``    input   north  Metal2  762.720   1768.680
``ring_in_data[9]``    input   north  Metal2  766.560   1768.680
``ring_in_data[10]``   input   north  Metal2  772.320   1768.680
``ring_in_data[6]``    input   north  Metal2  773.280   1768.680
``ring_in_data[0]``    input   north  Metal2  774.240   1768.680
``ring_in_data[8]``    input   north  Metal2  781.920   1768.680
``ring_rst_n``         input   north  Metal2  790.560   1768.680
``tdo``                output  north  Metal2  812.640   1768.680
``tms``                input   north  Metal2  813.600   1768.680
``tdo_enable``         output  north  Metal2  822.240   1768.680
``tdi``                input   north  Metal2  840.480   1768.680
``tck``                input   north  Metal2  843.360   1768.680
``trst_n``             input   north  Metal2  851.040   1768.680
``eligible_queue[7]``  output  east   Metal3  1879.800  224.700
``eligible_queue[4]``  output  east   Metal3  1879.800  225.540
``eligible_queue[3]``  output  east   Metal3  1879.800  230.580
``eligible_queue[1]``  output  east   Metal3  1879.800  233.940
``eligible_ready``     input   east   Metal3  1879.800  245.700
``eligible_queue[8]``  output  east   Metal3  1879.800  246.540
``eligible_queue[2]``  output  east   Metal3  1879.800  249.060
``eligible_queue[0]``  output  east   Metal3  1879.800  256.620
``eligible_queue[6]``  output  east   Metal3  1879.800  259.140
``eligible_queue[5]``  output  east   Metal3  1879.800  263.340
``eligible_valid``     output  east   Metal3  1879.800  454.860
``scan_out[0]``        output  east   Metal3  1879.800  1018.500
``scan_out[1]``        output  east   Metal3  1879.800  1019.340
``scan_out[2]``        output  east   Metal3  1879.800  1020.180
``scan_out[3]``        output  east   Metal3  1879.800  1021.860
``scan_out[4]``        output  east   Metal3  1879.800  1023.540
``scan_out[5]``        output  east   Metal3  1879.800  1026.060
``scan_out[6]``        output  east   Metal3  1879.800  1027.740
``scan_out[7]``        output  east   Metal3  1879.800  1028.580
=====================  ======  =====  ======  ========  ========

.. end generated hogfish64-pin-map

.. begin generated hogfish64-power-taps

=======  =========  =======  =======  ============
Rail     Layer      x (um)   y (um)   Size (um)
=======  =========  =======  =======  ============
``VDD``  TopMetal2  313.40   1702.54  10.00 x 4.00
``VDD``  TopMetal2  940.10   1702.54  10.00 x 4.00
``VDD``  TopMetal2  1566.70  1702.54  10.00 x 4.00
``VDD``  TopMetal2  313.40   39.34    10.00 x 4.00
``VDD``  TopMetal2  940.10   39.34    10.00 x 4.00
``VDD``  TopMetal2  1566.70  39.34    10.00 x 4.00
``VSS``  TopMetal2  313.40   1694.54  10.00 x 4.00
``VSS``  TopMetal2  940.10   1694.54  10.00 x 4.00
``VSS``  TopMetal2  1566.70  1694.54  10.00 x 4.00
``VSS``  TopMetal2  313.40   31.34    10.00 x 4.00
``VSS``  TopMetal2  940.10   31.34    10.00 x 4.00
``VSS``  TopMetal2  1566.70  31.34    10.00 x 4.00
=======  =========  =======  =======  ============

.. end generated hogfish64-power-taps

Clocks and budgets
------------------

The clock tree of the derivative is built for the density fill, with tree
cells of at least four times the unit drive, no inverters and every clock net
at twice the layer's spacing, so its insertion delays and skew differ from
those of ``hogfish``. The figures below are measured as for ``hogfish``. The
port delays of the SDC count from reference pins in the same way, and the
budgets below equal those of ``hogfish``.

.. begin generated hogfish64-clock-tables

============  ======  ======================  ====================  =========
Clock         Corner  Earliest register (ns)  Latest register (ns)  Skew (ns)
============  ======  ======================  ====================  =========
``clk``       slow    2.142                   2.398                 0.255
``clk``       fast    0.986                   1.089                 0.103
``ring_clk``  slow    2.179                   2.193                 0.014
``ring_clk``  fast    0.921                   0.938                 0.018
``tck``       slow    0.415                   0.427                 0.012
``tck``       fast    0.190                   0.200                 0.010
============  ======  ======================  ====================  =========

Each clock branch, by the kind of sink, with the mean insertion delay and the
spread between its first and last sink:

========  ========  =====  ==============  ================  ==============  ================
Branch    Sinks     Count  Mean slow (ns)  Spread slow (ns)  Mean fast (ns)  Spread fast (ns)
========  ========  =====  ==============  ================  ==============  ================
always    register  250    2.177           0.162             1.009           0.048
always    macro     2      1.285           0.000             0.589           0.000
ring_clk  register  146    2.185           0.014             0.931           0.018
tck       register  79     0.423           0.012             0.196           0.010
bist      register  35     2.198           0.114             0.988           0.045
engine    register  3260   2.251           0.158             1.034           0.099
engine    macro     34     1.307           0.104             0.620           0.057
wheel     register  2946   2.309           0.153             1.054           0.092
========  ========  =====  ==============  ================  ==============  ================

.. end generated hogfish64-clock-tables

.. begin generated hogfish64-port-budgets

Delays are given as max / min in ns outside the block, with the clock they
count from.

=======================  ===  ===================  ===================  ===================  ===================
Port                     Dir  func                 shift                capture              mbist
=======================  ===  ===================  ===================  ===================  ===================
``clk``                  in   clock 8.333 ns       clock 50 ns          clock 8.333 ns       clock 8.333 ns
``rst_n``                in   async, max 8.333 ns  async, max 8.333 ns  async, max 8.333 ns  async, max 8.333 ns
``notify_valid``         in   3.3 / 0 (clk)        3.3 / 0 (clk)        3.3 / 0 (clk)        3.3 / 0 (clk)
``notify_ready``         out  3.3 / 0 (clk)        3.3 / 0 (clk)        3.3 / 0 (clk)        3.3 / 0 (clk)
``notify_dequeue``       in   3.3 / 0 (clk)        3.3 / 0 (clk)        3.3 / 0 (clk)        3.3 / 0 (clk)
``notify_queue[8:0]``    in   3.3 / 0 (clk)        3.3 / 0 (clk)        3.3 / 0 (clk)        3.3 / 0 (clk)
``notify_length[13:0]``  in   3.3 / 0 (clk)        3.3 / 0 (clk)        3.3 / 0 (clk)        3.3 / 0 (clk)
``eligible_valid``       out  3.75 / 0 (clk)       3.75 / 0 (clk)       3.75 / 0 (clk)       3.75 / 0 (clk)
``eligible_ready``       in   3.75 / 0 (clk)       3.75 / 0 (clk)       3.75 / 0 (clk)       3.75 / 0 (clk)
``eligible_queue[8:0]``  out  3.75 / 0 (clk)       3.75 / 0 (clk)       3.75 / 0 (clk)       3.75 / 0 (clk)
``ring_clk``             in   clock 40 ns          clock 50 ns          clock 40 ns          clock 40 ns
``ring_rst_n``           in   async, max 8.333 ns  async, max 8.333 ns  async, max 8.333 ns  async, max 8.333 ns
``ring_in_valid``        in   20 / 0 (ring_clk)    20 / 0 (ring_clk)    20 / 0 (ring_clk)    20 / 0 (ring_clk)
``ring_in_data[15:0]``   in   20 / 0 (ring_clk)    20 / 0 (ring_clk)    20 / 0 (ring_clk)    20 / 0 (ring_clk)
``ring_out_valid``       out  20 / 0 (ring_clk)    20 / 0 (ring_clk)    20 / 0 (ring_clk)    20 / 0 (ring_clk)
``ring_out_data[15:0]``  out  20 / 0 (ring_clk)    20 / 0 (ring_clk)    20 / 0 (ring_clk)    20 / 0 (ring_clk)
``tck``                  in   clock 50 ns          clock 50 ns          clock 50 ns          clock 50 ns
``trst_n``               in   async, max 8.333 ns  async, max 8.333 ns  async, max 8.333 ns  async, max 8.333 ns
``tms``                  in   25 / 0 (tck)         25 / 0 (tck)         25 / 0 (tck)         25 / 0 (tck)
``tdi``                  in   25 / 0 (tck)         25 / 0 (tck)         25 / 0 (tck)         25 / 0 (tck)
``tdo``                  out  25 / 0 (tck)         25 / 0 (tck)         25 / 0 (tck)         25 / 0 (tck)
``tdo_enable``           out  25 / 0 (tck)         25 / 0 (tck)         25 / 0 (tck)         25 / 0 (tck)
``scan_en``              in   held at 0            25 / 0 (clk)         held at 0            held at 0
``scan_in[7:0]``         in   3.3 / 0 (clk)        25 / 0 (clk)         3.3 / 0 (clk)        3.3 / 0 (clk)
``scan_out[7:0]``        out  3.3 / 0 (clk)        25 / 0 (clk)         3.3 / 0 (clk)        3.3 / 0 (clk)
=======================  ===  ===================  ===================  ===================  ===================

.. end generated hogfish64-port-budgets

Bring-up, scan and MBIST
------------------------

Bring the derivative up in the order given under Clocks and resets, and read
``VERSION`` before step 5 to find the group count. The initialisation sweep
and the time within which ``notify_ready`` rises are those of ``hogfish``.

Scan sessions run as given under Scan. ``scan_chains.json`` lists the eight
chains below, balanced within two flops and ordered by placement, with the 79
flops of the TAP in no chain. ``make BLOCK=hogfish64 test-dft`` shifted 26,567
bits through all chains of the final netlist without a mismatch
(*Hogfish-SHP 64: first synthesis to first full pass*, Checks of the
project's own).

.. begin generated hogfish64-scan-chains

8 chains hold 6633 flops, 829 to 830 a chain.

=====  ==============  ===============  =====  ==============  =============
Chain  Scan in         Scan out         Flops  Lockup latches  Clocks
=====  ==============  ===============  =====  ==============  =============
0      ``scan_in[0]``  ``scan_out[0]``  830    2               clk
1      ``scan_in[1]``  ``scan_out[1]``  829    0               clk
2      ``scan_in[2]``  ``scan_out[2]``  829    0               clk
3      ``scan_in[3]``  ``scan_out[3]``  829    0               clk
4      ``scan_in[4]``  ``scan_out[4]``  829    1               clk
5      ``scan_in[5]``  ``scan_out[5]``  829    0               clk
6      ``scan_in[6]``  ``scan_out[6]``  829    0               clk
7      ``scan_in[7]``  ``scan_out[7]``  829    1               clk, ring_clk
=====  ==============  ===============  =====  ==============  =============

.. end generated hogfish64-scan-chains

MBIST runs as given under Memory BIST, on the same ten macros with the same
run length and status bits. The same check ran it through the TAP on the
derivative's final netlist and read 0x001.

Spare cells of the derivative
-----------------------------

The derivative carries 444 spare cells on a plan of its own, scaled from
that of ``hogfish`` to its size (*Hogfish-SHP Spare Cells*, Hogfish-SHP 64).
Units of 20 cells are placed at the end of placement and routed with the rest,
one and a half units at each of the configuration block, the ring
operations, the mover and the TAP, each at its module's median place, and one
unit in each of sixteen clusters over the macro-free rows. Each spare's inputs are held low by a tie cell of
its own, its outputs are left open, and both are dont_touch. The spare flops
join no clock tree and no scan chain. Use them as that document describes,
and expect the read-back to count their open outputs as unannotated drivers
that load no wire.

The table below is counted from the views' netlist by cluster and cell.

.. begin generated hogfish64-spares

The netlist holds 444 spare cells in 20 clusters and 444 tie cells of theirs.

========  =====  ======  =====  ========  =====  ======  =======  ======  =====
Cluster   Cells  and2_1  buf_2  dfrbpq_1  inv_1  mux2_1  nand2_1  nor2_1  or2_1
========  =====  ======  =====  ========  =====  ======  =======  ======  =====
config    31     3       3      3         6      3       5        5       3
lower_1   20     2       2      2         4      2       3        3       2
lower_2   20     2       2      2         4      2       3        3       2
lower_3   20     2       2      2         4      2       3        3       2
lower_4   20     2       2      2         4      2       3        3       2
middle_1  20     2       2      2         4      2       3        3       2
middle_2  20     2       2      2         4      2       3        3       2
middle_3  20     2       2      2         4      2       3        3       2
mover     31     3       3      3         6      3       5        5       3
north_1   20     2       2      2         4      2       3        3       2
north_2   20     2       2      2         4      2       3        3       2
north_3   20     2       2      2         4      2       3        3       2
north_4   20     2       2      2         4      2       3        3       2
ring_ops  31     3       3      3         6      3       5        5       3
south_1   20     2       2      2         4      2       3        3       2
south_2   20     2       2      2         4      2       3        3       2
south_3   20     2       2      2         4      2       3        3       2
south_4   20     2       2      2         4      2       3        3       2
south_5   20     2       2      2         4      2       3        3       2
tap       31     3       3      3         6      3       5        5       3
========  =====  ======  =====  ========  =====  ======  =======  ======  =====

.. end generated hogfish64-spares

Fill and timing
---------------

The derivative's fill follows the plan of ``hogfish`` (Fill), with the same
layers, datatypes and distances from the outline. Its shares by layer and
edge band, in percent:

.. begin generated hogfish64-fill-density

=========  ====  =====  =====  =====  =====  =====  =====  =====  =====
Layer      Die   W 100  E 100  S 100  N 100  W 400  E 400  S 400  N 400
=========  ====  =====  =====  =====  =====  =====  =====  =====  =====
Activ      37.8  36.6   35.9   39.5   38.5   37.3   36.7   39.8   38.5
Metal1     46.0  54.6   54.3   38.5   41.7   48.9   48.9   44.6   47.2
Metal2     37.1  51.6   51.9   44.2   45.5   43.9   40.5   38.3   38.9
Metal3     37.4  53.0   49.5   47.8   48.6   45.0   39.4   41.0   39.6
Metal4     39.8  52.9   52.3   48.1   47.4   47.8   42.4   44.3   42.0
Metal5     46.5  59.1   56.6   60.3   61.9   55.0   48.2   53.1   50.5
TopMetal1  43.9  38.6   42.3   43.9   43.8   43.0   44.3   43.9   43.9
TopMetal2  41.6  41.5   39.1   33.0   36.0   41.5   40.8   40.6   40.8
=========  ====  =====  =====  =====  =====  =====  =====  =====  =====

.. end generated hogfish64-fill-density

Time each corner with both SPEFs, as given under Timing against sign-off. The
columns of the table are those of that section.

.. begin generated hogfish64-signoff-timing

Setup WNS in ns:

=======  ======  =====  ==============  ========  ==============
Mode     Corner  Views  Views on 0.1.3  Sign-off  Fill as ground
=======  ======  =====  ==============  ========  ==============
func     slow    1.006  1.202           1.292     1.204
func     typ     2.870  2.913           2.929     2.914
func     fast    3.244  3.283           3.293     3.283
shift    slow    1.443  1.493           1.584     1.494
shift    typ     4.114  4.151           4.203     4.152
shift    fast    5.665  5.692           5.721     5.693
capture  slow    1.006  1.202           1.325     1.204
capture  typ     2.870  2.913           2.929     2.914
capture  fast    3.244  3.283           3.293     3.283
mbist    slow    1.006  1.202           1.292     1.204
mbist    typ     2.870  2.913           2.929     2.914
mbist    fast    3.244  3.283           3.293     3.283
=======  ======  =====  ==============  ========  ==============

Hold WNS in ns:

=======  ======  =====  ==============  ========  ===========
Mode     Corner  Views  Views on 0.1.3  Sign-off  Worse bound
=======  ======  =====  ==============  ========  ===========
func     slow    0.260  0.279           0.278     0.278
func     typ     0.155  0.171           0.170     0.170
func     fast    0.086  0.099           0.099     0.099
shift    slow    0.269  0.306           0.306     0.306
shift    typ     0.171  0.185           0.185     0.185
shift    fast    0.088  0.106           0.106     0.106
capture  slow    0.317  0.322           0.322     0.322
capture  typ     0.182  0.185           0.185     0.185
capture  fast    0.088  0.106           0.106     0.106
mbist    slow    0.260  0.279           0.278     0.278
mbist    typ     0.155  0.171           0.170     0.170
mbist    fast    0.086  0.099           0.099     0.099
=======  ======  =====  ==============  ========  ===========

.. end generated hogfish64-signoff-timing

As for ``hogfish``, the kit's cell library in the views takes setup from the
block against the platform's copy that sign-off reads, 103 ps in the func
mode at the slow corner. On sign-off's library, constraints and timer the
views held every hold endpoint of every mode and corner at the worse of the
fill's two bounds.

Open items of the derivative
----------------------------

* The derivative is not signed off. The mutant draw catches 25 of 30 over
  all modules against the 26 required, and with the fill counted as grounded
  the worst setup path loses 0.165 ns, over the 0.1 ns that ``make
  fill-timing`` allows. Both stand as pending items of its sign-off
  (*Hogfish-SHP Release Notes*, Hogfish-SHP 64 release 2.0).
* The limitations of ``hogfish`` above hold for the derivative as well.

Hogfish-SHP 133
===============

``hogfish133`` is the speed grade of ``hogfish``, the function of release 1.1
at 44 rate groups laid out again to close at 7.5 ns (133.3 MHz). It is handed
to the chip as the same flat hard block ``hogfish`` of 1,880.16 x 1,632.96 um
with the abstract of release 1.x, so it takes the slot of the 120 MHz block in
your floorplan. Its ports, protocols, registers, modes, macros and port budgets
are those of ``hogfish``, and the sections above hold for it except where this
section differs: the clock, the timing views, the power, the identity and the
rates that firmware writes (*Hogfish-SHP Specification*, Speed grade at 133
MHz). ``make hogfish133-signoff`` builds the grade, its fill and its views from
a clean checkout and runs its sign-off and checks.

Abstract and views
------------------

Nothing in the abstract changes. The outline, the 98 signal pins and the six
TopMetal2 taps of each rail have the names, layers, shapes and places of
release 1.x. ``make BLOCK=hogfish133 check-abstract`` builds the abstracts of
both grades from the same checkout and compares them. You keep your
floorplan, pin routing and supply wiring when you swap one grade for the
other, and the rules of Pins and keep-outs and of Power apply as written. The
fill follows the plan of the Fill section, with the grade's own shares by
layer and edge.

Build the views with ``make BLOCK=hogfish133 views``, which writes them into
``build/hogfish133/views`` from the grade's final stage and its fill, and read
them back with ``make BLOCK=hogfish133 check-views``. The files, the cell and
the Liberty libraries keep the names of ``hogfish`` (``hogfish.lef``,
``hogfish_slow.lib``, ``hogfish_<corner>_fill.spef`` and so on), so the views
of the two grades cannot be told apart by name. Keep the views of each grade
in a library of its own, and read exactly one of them into a chip.

Timing
------

The SDC of the func, capture and mbist modes and the Liberty models time
``clk`` at 7.5 ns, and the resets and the crossings are bounded to 7.5 ns.
Time each corner with both SPEFs, as given under Timing against sign-off. The
budgets outside the block keep their values in nanoseconds: 3.3 ns on the
notification ports, 3.75 ns on the eligible ports, 20 ns on the ring, and 25
ns on the TAP and on the scan pins in shift. The buffer manager and the
scheduler therefore keep the same share of the path, while their own logic
must close at 7.5 ns as well.

The port delays count from reference pins at the mean register arrival, as
for ``hogfish``. The grade's clock tree is built for the density fill, with
tree cells of at least four times the unit drive, no inverters and every
clock net at twice the layer's spacing, so its insertion delays and skew
differ from those of ``hogfish``. If your timer does not take
``-reference_pin``, add the grade's mean insertion delay from its own views,
not the figures of Clocks and resets.

Identity
--------

The grade has an identity of its own, set in ``hogfish_pkg`` by its patch
(``hogfish133/identity.patch``). Read ``VERSION`` before the first ``SHAPE``
or ``PERIOD`` write. Its bits 15:8 give 44 groups and its revision is 3, which
tells the grade from ``hogfish`` (32'h4853_0001). The TAP instructions and
their codes are those of ``hogfish``, and only the value that ``IDCODE``
captures differs. The manufacturer field of ``IDCODE`` is 0 in the block and
is set at chip integration, in the value that the grade's patch writes.

===========  ============  =============  ===========================================
Register     Read through  Value          Fields
===========  ============  =============  ===========================================
``VERSION``  ring, 0x1001  32'h4853_2C03  16'h4853, 44 groups, revision 3
``IDCODE``   TAP, 0001     32'h1488_5001  version 1, part number 4885, manufacturer 0
===========  ============  =============  ===========================================

Rates and periods for firmware
------------------------------

``RATE`` and ``PERIOD`` count ``clk`` cycles. A profile written for the
120 MHz block shapes 11.1% fast on the grade (an increment of 109,227 gives
111.1 Mb/s in place of 100 Mb/s), and every group's period lasts 10% less.
Compute the grade's tables from its own clock:

#. Read ``VERSION``. 32'h4853_2C03 names ``hogfish133`` and a ``clk`` of
   133.3 MHz.
#. For a rate of R bit/s, write ``RATE(q)`` with R x 0.00098304, rounded to
   the nearest integer. This is R x 2^20 / (8 x f) with f at 133.3 MHz.
#. For a service interval of T ns, write ``PERIOD(g)`` with T / 7.5,
   rounded. A period taken from a table for 120 MHz is multiplied by 10/9.

================================  ===========  ==============
Setting                           ``hogfish``  ``hogfish133``
================================  ===========  ==============
``RATE`` for 100 Mb/s             109,227      98,304
``RATE`` for 1 Gb/s               1,092,267    983,040
``PERIOD`` for 16.67 us           2,000        2,222
Longest period (16,383 cycles)    136.5 us     122.9 us
================================  ===========  ==============

A service interval longer than 122.9 us cannot be set on the grade, so a
period above 14,744 cycles in a table for 120 MHz has no equivalent. Bursts
and packet lengths count bytes and stay as they are.

Bring-up, scan and MBIST
------------------------

Bring the grade up in the order given under Clocks and resets, and read
``VERSION`` before step 5 to choose the rate tables. The initialisation sweep
and the 600 ``clk`` cycles within which ``notify_ready`` rises are those of
``hogfish``.

Scan sessions run as given under Scan, with shift at 20 MHz and capture at
7.5 ns on ``clk``. MBIST runs as given under Memory BIST, with ``clk`` at
7.5 ns, where a run of 20,494 cycles takes about 154 us, and the wait of
21,000 ``clk`` cycles still covers it. The netlist MBIST run of the testbench
clocks the core at 8.333 ns with zero delay. It proves the sequence through
the TAP on the final netlist, and MBIST at 7.5 ns rests on the timing of the
mbist mode.

Power
-----

Switching power rises with the clock, by about 11% over ``hogfish`` at the
same activity. The grade's workload and idle power, static drop and current
density are measured on its own layout, with the testbench's activity at
7.5 ns, by ``make BLOCK=hogfish133 power-ratio`` and ``make BLOCK=hogfish133
current-density``, which print the period that they ran at. The limits are
those of ``hogfish``: idle power at most 15% of the workload's, static drop
at most 1.6% at the workload's power, and current density under 70% of the
limit at 1.25 times that power. Budget the chip's supply from the grade's own
figures, not from those of the Power section. In release 3.0 the workload
draws 67.6 mW (15.5 mW of it in the macros) at the typical corner, idle
standard-cell power is 11.3% of full load, the static drop 0.44% and the
current density 14.9% of the limit (*Hogfish-SHP 133: release 3.0*).

Tables of the grade's views
---------------------------

The tables below are written from the grade's views by
``scripts/integration_tables.py``, and ``make BLOCK=hogfish133 check-views``
fails when they differ from the views. The pin map and the power taps must
equal those of ``hogfish``, which ``make BLOCK=hogfish133 check-abstract``
holds shape by shape.

.. begin generated hogfish133-source

The pin map, supply taps, clock tables, port budgets, TAP instructions,
identity, scan chains, spare cells and fill densities below are written by
``scripts/integration_tables.py`` from the hand-off views of the routed layout
of commit 4685eca. Regenerate them after every rebuild.

.. end generated hogfish133-source

.. begin generated hogfish133-identity

===========  ============  =============  ===========================================
Register     Read through  Value          Fields
===========  ============  =============  ===========================================
``VERSION``  ring, 0x1001  32'h4853_2C03  16'h4853, 44 groups, revision 3
``IDCODE``   TAP, 0001     32'h1488_5001  version 1, part number 4885, manufacturer 0
===========  ============  =============  ===========================================

.. end generated hogfish133-identity

.. begin generated hogfish133-tap-instructions

The instruction register is 4 bits wide and captures 4'b0001. Data registers
shift least significant bit first.

====  ================  =======  =============  ===============================================================
Code  Instruction       DR bits  Captures       Effect
====  ================  =======  =============  ===============================================================
0001  ``IDCODE``        32       32'h1488_5001  Selected after Test-Logic-Reset.
1000  ``SCAN_MODE``     1        0              Sets ``test_mode`` while current. The core hold follows.
1001  ``MBIST_RUN``     1        0              Starts MBIST at Update-IR.
1010  ``MBIST_STATUS``  12       status         Reads done [0], fail [1] and the fail bit of each macro [11:2].
1111  ``BYPASS``        1        0              None. Every unlisted code selects it too.
====  ================  =======  =============  ===============================================================

.. end generated hogfish133-tap-instructions

.. begin generated hogfish133-pin-map

Each signal pin is 0.2 um wide along its edge and reaches 0.72 um into the
block. Positions are the centre of the pin from the lower left corner of the
block.

=====================  ======  =====  ======  ========  ========
Pin                    Dir     Edge   Layer   x (um)    y (um)
=====================  ======  =====  ======  ========  ========
``scan_in[7]``         input   west   Metal3  0.360     271.740
``scan_in[6]``         input   west   Metal3  0.360     272.580
``scan_in[5]``         input   west   Metal3  0.360     273.420
``scan_in[4]``         input   west   Metal3  0.360     274.260
``scan_in[3]``         input   west   Metal3  0.360     275.100
``scan_in[2]``         input   west   Metal3  0.360     275.940
``scan_in[1]``         input   west   Metal3  0.360     276.780
``scan_in[0]``         input   west   Metal3  0.360     559.860
``scan_en``            input   west   Metal3  0.360     560.700
``clk``                input   west   Metal3  0.360     866.460
``rst_n``              input   west   Metal3  0.360     1390.620
``notify_valid``       input   west   Metal3  0.360     1423.380
``notify_length[8]``   input   west   Metal3  0.360     1424.220
``notify_length[12]``  input   west   Metal3  0.360     1425.060
``notify_length[1]``   input   west   Metal3  0.360     1425.900
``notify_length[13]``  input   west   Metal3  0.360     1426.740
``notify_queue[6]``    input   west   Metal3  0.360     1427.580
``notify_length[5]``   input   west   Metal3  0.360     1428.420
``notify_length[3]``   input   west   Metal3  0.360     1429.260
``notify_length[0]``   input   west   Metal3  0.360     1430.100
``notify_dequeue``     input   west   Metal3  0.360     1430.940
``notify_length[7]``   input   west   Metal3  0.360     1431.780
``notify_ready``       output  west   Metal3  0.360     1432.620
``notify_queue[1]``    input   west   Metal3  0.360     1433.460
``notify_queue[8]``    input   west   Metal3  0.360     1434.300
``notify_queue[2]``    input   west   Metal3  0.360     1435.140
``notify_length[4]``   input   west   Metal3  0.360     1435.980
``notify_length[11]``  input   west   Metal3  0.360     1436.820
``notify_length[10]``  input   west   Metal3  0.360     1437.660
``notify_queue[3]``    input   west   Metal3  0.360     1438.500
``notify_length[6]``   input   west   Metal3  0.360     1439.340
``notify_queue[0]``    input   west   Metal3  0.360     1440.180
``notify_length[2]``   input   west   Metal3  0.360     1441.020
``notify_length[9]``   input   west   Metal3  0.360     1441.860
``notify_queue[4]``    input   west   Metal3  0.360     1442.700
``notify_queue[5]``    input   west   Metal3  0.360     1443.540
``notify_queue[7]``    input   west   Metal3  0.360     1444.380
``ring_in_data[10]``   input   north  Metal2  732.960   1632.600
``ring_in_data[11]``   input   north  Metal2  733.920   1632.600
``ring_in_data[13]``   input   north  Metal2  734.880   1632.600
``ring_in_data[15]``   input   north  Metal2  735.840   1632.600
``ring_in_data[8]``    input   north  Metal2  736.800   1632.600
``ring_in_data[9]``    input   north  Metal2  737.760   1632.600
``ring_in_valid``      input   north  Metal2  738.720   1632.600
``ring_out_data[0]``   output  north  Metal2  739.680   1632.600
``ring_out_data[10]``  output  north  Metal2  740.640   1632.600
``ring_out_data[11]``  output  north  Metal2  741.600   1632.600
``ring_out_data[12]``  output  north  Metal2  742.560   1632.600
``ring_out_data[13]``  output  north  Metal2  743.520   1632.600
``ring_in_data[14]``   input   north  Metal2  744.480   1632.600
``ring_in_data[12]``   input   north  Metal2  745.440   1632.600
``ring_out_data[14]``  output  north  Metal2  746.400   1632.600
``ring_out_data[15]``  output  north  Metal2  747.360   1632.600
``ring_in_data[2]``    input   north  Metal2  748.320   1632.600
``ring_in_data[6]``    input   north  Metal2  749.280   1632.600
``ring_in_data[5]``    input   north  Metal2  750.240   1632.600
``ring_out_data[1]``   output  north  Metal2  751.200   1632.600
``ring_out_data[2]``   output  north  Metal2  752.160   1632.600
``ring_out_data[3]``   output  north  Metal2  753.120   1632.600
``ring_in_data[0]``    input   north  Metal2  754.080   1632.600
``ring_in_data[3]``    input   north  Metal2  755.040   1632.600
``ring_in_data[1]``    input   north  Metal2  756.000   1632.600
``ring_in_data[4]``    input   north  Metal2  756.960   1632.600
``ring_in_data[7]``    input   north  Metal2  757.920   1632.600
``ring_out_data[4]``   output  north  Metal2  758.880   1632.600
``ring_out_data[5]``   output  north  Metal2  759.840   1632.600
``ring_out_data[6]``   output  north  Metal2  760.800   1632.600
``ring_out_data[7]``   output  north  Metal2  761.760   1632.600
``ring_out_data[8]``   output  north  Metal2  762.720   1632.600
``ring_out_data[9]``   output  north  Metal2  763.680   1632.600
``ring_out_valid``     output  north  Metal2  764.640   1632.600
``ring_rst_n``         input   north  Metal2  765.600   1632.600
``ring_clk``           input   north  Metal2  766.560   1632.600
``tms``                input   north  Metal2  790.560   1632.600
``tdo``                output  north  Metal2  793.440   1632.600
``tdo_enable``         output  north  Metal2  801.120   1632.600
``trst_n``             input   north  Metal2  804.960   1632.600
``tck``                input   north  Metal2  811.680   1632.600
``tdi``                input   north  Metal2  815.520   1632.600
``eligible_queue[4]``  output  east   Metal3  1879.800  242.340
``eligible_queue[3]``  output  east   Metal3  1879.800  243.180
``eligible_queue[7]``  output  east   Metal3  1879.800  247.380
``eligible_queue[5]``  output  east   Metal3  1879.800  256.620
``eligible_queue[8]``  output  east   Metal3  1879.800  260.820
``eligible_ready``     input   east   Metal3  1879.800  262.500
``eligible_queue[1]``  output  east   Metal3  1879.800  269.220
``eligible_queue[0]``  output  east   Metal3  1879.800  270.060
``eligible_queue[2]``  output  east   Metal3  1879.800  274.260
``eligible_queue[6]``  output  east   Metal3  1879.800  277.620
``eligible_valid``     output  east   Metal3  1879.800  543.900
``scan_out[6]``        output  east   Metal3  1879.800  879.900
``scan_out[4]``        output  east   Metal3  1879.800  881.580
``scan_out[3]``        output  east   Metal3  1879.800  882.420
``scan_out[5]``        output  east   Metal3  1879.800  884.100
``scan_out[2]``        output  east   Metal3  1879.800  885.780
``scan_out[0]``        output  east   Metal3  1879.800  887.460
``scan_out[1]``        output  east   Metal3  1879.800  889.140
``scan_out[7]``        output  east   Metal3  1879.800  890.820
=====================  ======  =====  ======  ========  ========

.. end generated hogfish133-pin-map

.. begin generated hogfish133-power-taps

=======  =========  =======  =======  ============
Rail     Layer      x (um)   y (um)   Size (um)
=======  =========  =======  =======  ============
``VDD``  TopMetal2  313.40   1551.34  10.00 x 4.00
``VDD``  TopMetal2  940.10   1551.34  10.00 x 4.00
``VDD``  TopMetal2  1566.70  1551.34  10.00 x 4.00
``VDD``  TopMetal2  313.40   39.34    10.00 x 4.00
``VDD``  TopMetal2  940.10   39.34    10.00 x 4.00
``VDD``  TopMetal2  1566.70  39.34    10.00 x 4.00
``VSS``  TopMetal2  313.40   1618.94  10.00 x 4.00
``VSS``  TopMetal2  940.10   1618.94  10.00 x 4.00
``VSS``  TopMetal2  1566.70  1618.94  10.00 x 4.00
``VSS``  TopMetal2  313.40   31.34    10.00 x 4.00
``VSS``  TopMetal2  940.10   31.34    10.00 x 4.00
``VSS``  TopMetal2  1566.70  31.34    10.00 x 4.00
=======  =========  =======  =======  ============

.. end generated hogfish133-power-taps

.. begin generated hogfish133-clock-tables

============  ======  ======================  ====================  =========
Clock         Corner  Earliest register (ns)  Latest register (ns)  Skew (ns)
============  ======  ======================  ====================  =========
``clk``       slow    2.100                   2.453                 0.352
``clk``       fast    0.980                   1.074                 0.094
``ring_clk``  slow    2.209                   2.218                 0.009
``ring_clk``  fast    0.927                   0.933                 0.006
``tck``       slow    0.400                   0.408                 0.007
``tck``       fast    0.183                   0.188                 0.005
============  ======  ======================  ====================  =========

Each clock branch, by the kind of sink, with the mean insertion delay and the
spread between its first and last sink:

========  ========  =====  ==============  ================  ==============  ================
Branch    Sinks     Count  Mean slow (ns)  Spread slow (ns)  Mean fast (ns)  Spread fast (ns)
========  ========  =====  ==============  ================  ==============  ================
always    register  250    2.159           0.173             0.993           0.059
always    macro     2      1.261           0.000             0.574           0.000
ring_clk  register  146    2.213           0.009             0.930           0.006
tck       register  79     0.404           0.007             0.185           0.005
bist      register  35     2.167           0.058             0.986           0.030
engine    register  3260   2.165           0.296             1.018           0.087
engine    macro     34     1.263           0.043             0.586           0.020
wheel     register  2210   2.235           0.259             1.042           0.053
========  ========  =====  ==============  ================  ==============  ================

.. end generated hogfish133-clock-tables

.. begin generated hogfish133-port-budgets

Delays are given as max / min in ns outside the block, with the clock they
count from.

=======================  ===  =================  =================  =================  =================
Port                     Dir  func               shift              capture            mbist
=======================  ===  =================  =================  =================  =================
``clk``                  in   clock 7.5 ns       clock 50 ns        clock 7.5 ns       clock 7.5 ns
``rst_n``                in   async, max 7.5 ns  async, max 7.5 ns  async, max 7.5 ns  async, max 7.5 ns
``notify_valid``         in   3.3 / 0 (clk)      3.3 / 0 (clk)      3.3 / 0 (clk)      3.3 / 0 (clk)
``notify_ready``         out  3.3 / 0 (clk)      3.3 / 0 (clk)      3.3 / 0 (clk)      3.3 / 0 (clk)
``notify_dequeue``       in   3.3 / 0 (clk)      3.3 / 0 (clk)      3.3 / 0 (clk)      3.3 / 0 (clk)
``notify_queue[8:0]``    in   3.3 / 0 (clk)      3.3 / 0 (clk)      3.3 / 0 (clk)      3.3 / 0 (clk)
``notify_length[13:0]``  in   3.3 / 0 (clk)      3.3 / 0 (clk)      3.3 / 0 (clk)      3.3 / 0 (clk)
``eligible_valid``       out  3.75 / 0 (clk)     3.75 / 0 (clk)     3.75 / 0 (clk)     3.75 / 0 (clk)
``eligible_ready``       in   3.75 / 0 (clk)     3.75 / 0 (clk)     3.75 / 0 (clk)     3.75 / 0 (clk)
``eligible_queue[8:0]``  out  3.75 / 0 (clk)     3.75 / 0 (clk)     3.75 / 0 (clk)     3.75 / 0 (clk)
``ring_clk``             in   clock 40 ns        clock 50 ns        clock 40 ns        clock 40 ns
``ring_rst_n``           in   async, max 7.5 ns  async, max 7.5 ns  async, max 7.5 ns  async, max 7.5 ns
``ring_in_valid``        in   20 / 0 (ring_clk)  20 / 0 (ring_clk)  20 / 0 (ring_clk)  20 / 0 (ring_clk)
``ring_in_data[15:0]``   in   20 / 0 (ring_clk)  20 / 0 (ring_clk)  20 / 0 (ring_clk)  20 / 0 (ring_clk)
``ring_out_valid``       out  20 / 0 (ring_clk)  20 / 0 (ring_clk)  20 / 0 (ring_clk)  20 / 0 (ring_clk)
``ring_out_data[15:0]``  out  20 / 0 (ring_clk)  20 / 0 (ring_clk)  20 / 0 (ring_clk)  20 / 0 (ring_clk)
``tck``                  in   clock 50 ns        clock 50 ns        clock 50 ns        clock 50 ns
``trst_n``               in   async, max 7.5 ns  async, max 7.5 ns  async, max 7.5 ns  async, max 7.5 ns
``tms``                  in   25 / 0 (tck)       25 / 0 (tck)       25 / 0 (tck)       25 / 0 (tck)
``tdi``                  in   25 / 0 (tck)       25 / 0 (tck)       25 / 0 (tck)       25 / 0 (tck)
``tdo``                  out  25 / 0 (tck)       25 / 0 (tck)       25 / 0 (tck)       25 / 0 (tck)
``tdo_enable``           out  25 / 0 (tck)       25 / 0 (tck)       25 / 0 (tck)       25 / 0 (tck)
``scan_en``              in   held at 0          25 / 0 (clk)       held at 0          held at 0
``scan_in[7:0]``         in   3.3 / 0 (clk)      25 / 0 (clk)       3.3 / 0 (clk)      3.3 / 0 (clk)
``scan_out[7:0]``        out  3.3 / 0 (clk)      25 / 0 (clk)       3.3 / 0 (clk)      3.3 / 0 (clk)
=======================  ===  =================  =================  =================  =================

.. end generated hogfish133-port-budgets

.. begin generated hogfish133-signoff-timing

Setup WNS in ns:

=======  ======  ======  ==============  ========  ==============
Mode     Corner  Views   Views on 0.1.3  Sign-off  Fill as ground
=======  ======  ======  ==============  ========  ==============
func     slow    -0.043  0.134           0.260     0.134
func     typ     2.142   2.242           2.405     2.362
func     fast    2.736   2.793           2.794     2.771
shift    slow    1.880   1.917           2.160     1.918
shift    typ     4.061   4.089           4.229     4.089
shift    fast    5.325   5.348           5.426     5.348
capture  slow    -0.043  0.134           0.260     0.134
capture  typ     2.142   2.242           2.405     2.362
capture  fast    2.736   2.793           2.794     2.771
mbist    slow    -0.043  0.134           0.260     0.134
mbist    typ     2.142   2.242           2.405     2.362
mbist    fast    2.736   2.793           2.794     2.771
=======  ======  ======  ==============  ========  ==============

Hold WNS in ns:

=======  ======  =====  ==============  ========  ===========
Mode     Corner  Views  Views on 0.1.3  Sign-off  Worse bound
=======  ======  =====  ==============  ========  ===========
func     slow    0.248  0.267           0.266     0.266
func     typ     0.170  0.185           0.185     0.185
func     fast    0.089  0.104           0.104     0.104
shift    slow    0.229  0.270           0.270     0.270
shift    typ     0.147  0.179           0.179     0.179
shift    fast    0.089  0.104           0.104     0.104
capture  slow    0.312  0.324           0.324     0.324
capture  typ     0.174  0.185           0.185     0.185
capture  fast    0.089  0.104           0.104     0.104
mbist    slow    0.248  0.267           0.266     0.266
mbist    typ     0.170  0.185           0.185     0.185
mbist    fast    0.089  0.104           0.104     0.104
=======  ======  =====  ==============  ========  ===========

.. end generated hogfish133-signoff-timing

The kit's cell library in the views takes 0.177 ns of setup from the grade
against the platform's copy that sign-off reads, in the func mode at the slow
corner, so the views on revision 0.1.4 read -0.043 ns there with the fill
counted as grounded, where sign-off's library reads +0.134 ns. Time the
grade with revision 0.1.3, the library that it is signed off with, or allow
for the difference in your own margins.

.. begin generated hogfish133-fill-density

=========  ====  =====  =====  =====  =====  =====  =====  =====  =====
Layer      Die   W 100  E 100  S 100  N 100  W 400  E 400  S 400  N 400
=========  ====  =====  =====  =====  =====  =====  =====  =====  =====
Activ      37.9  37.2   36.3   39.5   38.2   37.7   37.1   40.0   37.7
Metal1     45.8  53.6   54.9   38.5   42.3   48.0   48.9   44.1   48.5
Metal2     37.7  51.0   52.8   44.2   45.8   43.7   40.4   37.9   42.0
Metal3     38.1  53.1   51.8   47.8   49.8   45.1   39.4   40.7   42.3
Metal4     41.3  52.0   55.6   48.1   48.1   47.8   43.6   44.0   44.4
Metal5     47.2  59.9   58.3   60.3   59.1   55.1   49.1   52.5   50.5
TopMetal1  43.7  38.4   42.2   43.9   41.0   42.8   44.1   43.9   43.3
TopMetal2  41.3  41.1   38.8   33.0   31.9   41.3   40.6   40.6   40.1
=========  ====  =====  =====  =====  =====  =====  =====  =====  =====

.. end generated hogfish133-fill-density

.. begin generated hogfish133-scan-chains

8 chains hold 5897 flops, 737 to 738 a chain.

=====  ==============  ===============  =====  ==============  =============
Chain  Scan in         Scan out         Flops  Lockup latches  Clocks
=====  ==============  ===============  =====  ==============  =============
0      ``scan_in[0]``  ``scan_out[0]``  738    2               clk
1      ``scan_in[1]``  ``scan_out[1]``  737    0               clk
2      ``scan_in[2]``  ``scan_out[2]``  737    0               clk
3      ``scan_in[3]``  ``scan_out[3]``  737    0               clk
4      ``scan_in[4]``  ``scan_out[4]``  737    1               clk
5      ``scan_in[5]``  ``scan_out[5]``  737    0               clk
6      ``scan_in[6]``  ``scan_out[6]``  737    0               clk
7      ``scan_in[7]``  ``scan_out[7]``  737    1               clk, ring_clk
=====  ==============  ===============  =====  ==============  =============

.. end generated hogfish133-scan-chains

.. begin generated hogfish133-spares

The netlist holds 364 spare cells in 16 clusters and 364 tie cells of theirs.

========  =====  ======  =====  ========  =====  ======  =======  ======  =====
Cluster   Cells  and2_1  buf_2  dfrbpq_1  inv_1  mux2_1  nand2_1  nor2_1  or2_1
========  =====  ======  =====  ========  =====  ======  =======  ======  =====
config    31     3       3      3         6      3       5        5       3
middle_1  20     2       2      2         4      2       3        3       2
middle_2  20     2       2      2         4      2       3        3       2
middle_3  20     2       2      2         4      2       3        3       2
middle_4  20     2       2      2         4      2       3        3       2
mover     31     3       3      3         6      3       5        5       3
north_1   20     2       2      2         4      2       3        3       2
north_2   20     2       2      2         4      2       3        3       2
north_3   20     2       2      2         4      2       3        3       2
north_4   20     2       2      2         4      2       3        3       2
ring_ops  31     3       3      3         6      3       5        5       3
south_1   20     2       2      2         4      2       3        3       2
south_2   20     2       2      2         4      2       3        3       2
south_3   20     2       2      2         4      2       3        3       2
south_4   20     2       2      2         4      2       3        3       2
tap       31     3       3      3         6      3       5        5       3
========  =====  ======  =====  ========  =====  ======  =======  ======  =====

.. end generated hogfish133-spares
