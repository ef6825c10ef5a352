Timing with the density fill
============================

Release 1.2 adds density fill to the routed layout of release 1.1. Sign-off's
extractor skips the fill objects of the database, so its timing figures do not
count the fill. ``make fill-timing`` times every mode at the slow and fast
corners twice, once as sign-off does and once with the fill's rectangles
added as grounded wires, and fails when any slack with fill is negative. The
result below is from the release run of commit f796980 (*runs/release_1_2*,
633,512 metal rectangles). The first fill was timed on a working tree of
commit 797bbcd.

How the extractor sees fill
---------------------------

Fill was first added in three forms to a small layout of 80 um Metal2 wires
and extracted with the IHP rules. One wire had Metal2 fill beside it at
0.3 um, one had Metal3 fill over it, one had Metal1 fill under it, and two
wires 2 um apart had Metal2 fill between them. Total capacitance of one wire,
in fF:

=================================== ======= ====== ====== =======
Fill added as                       Beside  Over   Under  Between
=================================== ======= ====== ====== =======
No fill                             6.54    6.54   6.54   6.80
Fill objects of the database        6.54    6.54   6.54   6.80
Special wires of a ground net       10.82   8.49   8.87   8.73
=================================== ======= ====== ====== =======

OpenROAD's extractor skips fill objects. It counts special wires when their
net is typed GROUND or POWER, and ignores them on a SIGNAL net. Ordinary wires
of a dummy net were ignored when the net was typed GROUND, and on a SIGNAL net
without terminals the extraction stopped on an assertion in the database. The
router's own extractor counts special wires and dummy wires of any net type.
It counts fill objects only beside a wire on the same layer, where they add
0.66 fF against 3.80 fF for grounded shapes, and not over or under it.

The fill is therefore added as special wires of a new net ``metal_fill``
typed GROUND. Every fill shape is then a grounded neighbour, so the
capacitance that it adds is an upper bound. The real fill floats, and its
coupling to a wire is in series with its coupling to everything else around
it. The true effect of the fill lies between the two columns of the result
table below.

Method
------

``scripts/fill_timing.py`` reads the filled GDS and writes every datatype-22
rectangle of Metal1 to TopMetal2, flattened to the top cell, as a list in
microns. Activ fill has no timing effect and is left out.
``scripts/fill_timing.tcl`` then runs once for each mode and corner, each in a
session of its own:

#. The corner's libraries are read, the database is built from the 1.2 DEF,
   and the cut resistances are taken from the technology LEF.
#. The layout is extracted with ``IHP_rcx_patterns.rules`` and the SPEF is
   scaled by 1.12 (slow) or 0.88 (fast), as sign-off does.
#. The fill is added, and the layout is extracted and scaled again.
#. The mode's constraints are read between two reads of the SPEF without
   fill, with the clocks propagated, and the result is compared with the
   sign-off figures.
#. The SPEF with fill is read, and the block is timed again.

Both passes go through the same session and extractor, so the difference is
the fill's alone. The sessions run in OpenROAD, whose extraction of the
layout matched sign-off's SPEF line for line but the header. The router's own
extractor read the same rules at 560.3 pF of nominal wire capacitance against
546.6 pF, and timed func at the slow corner 90 ps below sign-off.

Calibration
-----------

Every figure without fill agreed with the 1.1 sign-off report to within
0.1 ps, for example::

    Fill timing: calibration func slow setup WNS 0.7564 ns without fill, sign-off 0.7564 ns, -0.0 ps
    Fill timing: calibration func fast hold WNS 0.0980 ns without fill, sign-off 0.0980 ns, +0.0 ps

First fill: every wire at the rules' distance
----------------------------------------------

The first fill of the stage kept 1.0 um from wires where it could and the
rules' 0.42 um everywhere else. Counted as grounded, it added 60.8 pF to
612.2 pF of wire capacitance at the slow corner (9.94%), and took setup in
func, capture and mbist from 0.756 to 0.376 ns. Hold improved. The worst path
ran from the ECO's new register ``commit_same`` to the wheel's ``active`` and
``head`` registers, 1.274 ns without fill. Its long nets, routed by the ECO
through open ground, gained most::

    Fill timing:   net eco_net_u_engine.u_ring_ops.commit_same$_DFF_P__Q 84.77 fF, 109.85 fF with fill, +25.08 fF (+29.6%)
    Fill timing:   net eco_net_115 24.31 fF, 31.79 fF with fill, +7.48 fF (+30.8%)
    Fill timing:   net eco_net_154 151.80 fF, 180.33 fF with fill, +28.54 fF (+18.8%)

Every slack stayed positive, but a loss of 0.38 ns for density is more than
the block needs to give. The fill stage therefore finds the nets on setup
paths with less than 1.5 ns of slack at the slow corner in any mode
(``scripts/fill_nets.tcl``: 425 endpoints in func, 286 in capture, 425 in
mbist and 1 in shift, 1,675 nets), and keeps fill 2.0 um off their wires on
their own layer and 0.5 um off their footprint on the layers above and below.
The densities fell by at most 0.9 points (Metal2, 39.1 to 38.2%).

Result
------

With the keep-out, the fill adds 56.3 pF to 612.2 pF at the slow corner
(9.20%) and 44.2 pF to 481.0 pF at the fast one. Worst slack, in ns:

======= ====== ============= ========== ======= ============ ========== =======
Mode    Corner Setup without With fill  Change  Hold without With fill  Change
======= ====== ============= ========== ======= ============ ========== =======
func    slow   0.7564        0.7075     -0.0489 0.2636       0.3141     +0.0505
shift   slow   2.2323        2.0193     -0.2130 0.3131       0.3141     +0.0010
capture slow   0.7564        0.7075     -0.0489 0.3131       0.3141     +0.0010
mbist   slow   0.7564        0.7075     -0.0489 0.2636       0.3141     +0.0505
func    fast   3.2838        3.2427     -0.0411 0.0980       0.1031     +0.0051
shift   fast   5.9335        5.8664     -0.0671 0.1028       0.1031     +0.0003
capture fast   3.2838        3.2427     -0.0411 0.1028       0.1031     +0.0003
mbist   fast   3.2838        3.2427     -0.0411 0.0980       0.1031     +0.0051
======= ====== ============= ========== ======= ============ ========== =======

Total negative slack is zero everywhere. The worst setup path is again the
one that limits sign-off, ``view_group[3]`` to ``commit_tail[4]``, and loses
49 ps, its first net gaining 2.28 fF (+2.7%). The second worst path, from
``commit_same`` to the wheel's ``head[15][3]``, falls from 1.136 to 0.741 ns,
because its first nets got no keep-out::

    Fill timing: setup path 2, slack 0.7405 ns with fill, 1.1358 ns without, u_engine.u_ring_ops.commit_same$_DFF_P_/Q to u_engine.u_wheel.head[15][3]$_DFFE_PN0P_/D
    Fill timing:   net eco_net_u_engine.u_ring_ops.commit_same$_DFF_P__Q 84.77 fF, 109.81 fF with fill, +25.04 fF (+29.5%)

The selection of ``scripts/fill_nets.tcl`` takes the worst path to each
endpoint alone. Two paths reach ``head[15][3]`` with the same slack, one from
``forward_next_b`` and one from ``commit_same``, and only the first was
taken, so the nets that the second has of its own keep fill at the rules'
distance. A probe that took every net whose driver has less than 1.5 ns of
slack found 3,287 nets in mbist mode alone, 1,631 of them not in the list.
The selection was not changed for this release, since the path stays above
the worst and a wider keep-out costs density where Metal2's windows have
least margin (*Hogfish-SHP Density Fill*). In shift mode the reset tree from ``rst_n`` loses 213 ps
of its 2.23 ns. Hold improves: the SRAM mask inputs of ``u_mem_c1`` that
limited func and mbist at the fast corner gain delay with the fill, and the
TCK synchronizer's ``meta`` to ``data_out`` stages at 0.1031 ns become the
worst, their nets gaining under 0.4 fF.

The loss against release 1.1 is therefore 49 ps of setup (0.756 to
0.708 ns) as an upper bound, and hold rises from 0.098 to 0.103 ns. The real
fill floats, so its effect lies between the two columns.

Failing inputs
--------------

Each check was seen to stop the run on a bad input:

=============================================== ===============================================================
Input                                           Result
=============================================== ===============================================================
The 1.1 GDS, which holds no fill                ``FAIL (... final.gds holds no metal fill on datatype 22)``
An empty rectangle list                         ``FAIL (... holds no fill shapes)``
The DEF with the routing of ``_05921_`` removed ``FAIL (... bare.spef leaves _34903_/Y unannotated)``
Plates over the whole die on Metal2 to Metal5   ``FAIL (fill changes the wire capacitance by -167.6 pF)``
The func clock at 7.6 ns rather than 8.333 ns   ``FAIL (func slow setup WNS -0.0152 ns with fill)``
=============================================== ===============================================================

The plates overlap every wire, and the extractor then returns 27% less
capacitance, which grounded fill cannot cause. The test with the 7.6 ns
clock met timing without fill (+0.0234 ns) and failed with it.

Not checked
-----------

* The floating fill as such. Only the grounded upper bound is computed.
* The typical corner, which sign-off times but this run does not.
* The clock nets of each path are not listed. The fill changes the clock
  latencies as well, which shows in the hold changes.

Each session took about 1.5 minutes and 1 GB, and the eight took about
5 minutes, four at a time.
