Timing with the density fill
============================

Release 1.2 adds density fill to the routed layout of release 1.1, and
release 1.3 keeps it off every net with little slack. Sign-off's extractor
skips the fill objects of the database, so its timing figures do not count
the fill. ``make fill-extract`` extracts the layout at the slow, typical and
fast corners twice, once as sign-off does and once with the fill's rectangles
added as grounded wires. ``make fill-timing`` times every mode with both at
every corner, endpoint by endpoint, and fails on the setup losses and hold
misses given under Method. The Release 1.2 result below is from the release
run of commit f796980 (*runs/release_1_2*, 633,512 metal rectangles), which
timed the slow and fast corners and failed only on a negative slack. The
per-endpoint check on that fill and the release 1.3 result come from the
stages described here. The first fill was timed on a working tree of commit
797bbcd.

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

Extraction
~~~~~~~~~~

``scripts/fill_shapes.py`` reads the filled GDS and writes every datatype-22
rectangle of Metal1 to TopMetal2, flattened to the top cell, as a list in
microns. Activ fill has no timing effect and is left out.
``make fill-extract`` then runs ``scripts/fill_extract.tcl`` once for each
corner, the three side by side:

#. The corner's libraries are read, the database is built from the filled DEF,
   and the cut resistances are taken from the technology LEF.
#. Every fill rectangle must lie inside the die and on a layer of the
   technology.
#. The layout is extracted with ``IHP_rcx_patterns.rules`` and the SPEF is
   scaled by 1.12 (slow), 1.0 (typical) or 0.88 (fast), as sign-off does. This
   is ``hogfish_CORNER_nofill.spef``, the lower bound.
#. The fill is added, and the layout is extracted and scaled again into
   ``hogfish_CORNER_fill.spef``, the upper bound.
#. The fill must add wire capacitance, and both SPEFs are read back and must
   annotate every driver but the open outputs.

The SPEFs are written to ``build/eco/fill_extract``, which the hand-off views
read, and the stage is redone only when the fill stage or one of its own
inputs changes. Both bounds come from the same session and extractor, so the
difference is the fill's alone. OpenROAD's extraction of the layout matches
sign-off's SPEF line for line but the header at the typical corner, and the
slow and fast SPEFs differ only by the scale. The router's own extractor read
the same rules at 560.3 pF of nominal wire capacitance against 546.6 pF, and
timed func at the slow corner 90 ps below sign-off.

Timing
~~~~~~

``make fill-timing`` runs ``scripts/fill_timing.tcl`` for each of the modes
func, shift, capture and mbist at each corner, 12 sessions, four side by
side. Each session reads the corner's libraries and the filled DEF, then the
lower bound's SPEF, the mode's constraints with the clocks propagated, and
the SPEF again, as sign-off does. It takes the worst path to every endpoint
with ``find_timing_paths``, one path an endpoint and as many paths a group as
the block has endpoints, and an endpoint in several path groups keeps its
worst. Every endpoint that the timer gives a slack must appear with that
slack to within 1 ps (path search and the timer's own pin slack differed by
up to 0.042 ps). The worst slacks are compared with the sign-off figures of
the same mode and corner, which must exist. The upper bound's SPEF is then
read, the same is repeated, and both bounds must time the same endpoints.

Recovery checks of the asynchronous resets count as setup endpoints and
removal checks as hold endpoints, as in the timer's worst slack, which is the
sign-off figure that each session matches. Clock gating checks would count the
same way, but the block has none. The outputs' setup and hold checks and the
lockup latches' setup checks count as well. In func at the slow corner the
setup endpoints are 13,425 inputs of registers and macros, 2,174 recovery
checks, 37 outputs and 4 latches (15,640), and the hold endpoints are 13,405
inputs of registers and macros, 2,165 removal checks and 37 outputs (15,607).

Each session writes ``endpoints.tsv`` and ``figures.json`` into its folder
(``build/eco/fill_timing/MODE_CORNER``). The table has one line an endpoint:

============================================== ========================================
Column                                         Content
============================================== ========================================
``endpoint``                                   Pin or port
``setup_check``                                Check of the worst path with fill
                                               (setup, recovery, output setup or latch
                                               setup)
``setup_nofill_ns``, ``setup_fill_ns``         Worst setup slack without and with fill
``setup_start_nofill``, ``setup_start_fill``   Startpoint of that path without and with
                                               fill
``setup_launch_ns``, ``setup_capture_ns``,     The setup loss split into launch clock,
``setup_data_ns``                              capture clock and data (below)
``hold_check`` to ``hold_start_fill``          The same for hold (hold, removal or
                                               output hold), without a split
============================================== ========================================

An endpoint without a setup check has ``-`` in its eight setup columns, and
one without a hold check in its five hold columns.

Each endpoint's setup loss, its slack without fill minus its slack with fill,
is split between the worst path to it under each bound:

================ ===================================================================
Part             Definition
================ ===================================================================
Launch clock     Launch clock arrival with fill minus without
Capture clock    Capture clock arrival without fill minus with, so that a capture
                 clock that the fill delays gains slack and counts negative
Data             The loss minus both clock parts: the data path and the setup
                 margin
================ ===================================================================

The launch clock arrival is taken at the clock pin of the register, latch or
macro that starts the path, on the edge that launches it, and at a port it
is the arrival of the input delay, which counts from the clock's mean
arrival. The capture clock arrival is the path's required time before the
setup margin, so it holds the clock edge, the network latency, the
uncertainty and the clock pessimism removal. A change in the common part of
both clock paths therefore cancels between launch and capture rather than
showing in the data. Where the worst path with fill starts at another
register, each bound's own startpoint gives its launch arrival. Paths
bounded by ``set_max_delay -ignore_clock_latency`` (the crossings between
the core and ring clocks) count no clock latency, so their data part is
the data path's change less the launch part, and their capture part is zero.
None of them is under 1.5 ns.

Summary
~~~~~~~

``scripts/fill_timing_summary.py`` reads the 12 tables. Each table must hold
as many endpoints as its session timed, with the session's worst slacks, each
setup split must be three numbers that make up the endpoint's loss to within
0.01 ps, and each mode must time the same endpoints at every corner. It then
fails when:

* at the slow corner, an endpoint with less than 1.5 ns of setup slack with
  or without the fill loses more than 0.1 ns to it (``FILL_SETUP_WINDOW_NS``
  and ``FILL_SETUP_LOSS_NS`` in the Makefile),
* the setup slack with fill is negative at any corner,
* the worse of the two bounds of any hold endpoint is negative at any corner.

Hold slack can rise or fall with the fill, because the fill loads the clock
branches as well as the data, so each endpoint takes the smaller of its two
slacks. The window is the fill stage's own limit for the nets that it keeps
fill away from, so every endpoint that the keep-out is meant to protect is
held. The worst protected path lost 49 ps with the fill counted as grounded,
so a loss of more than twice that marks a path that the keep-out missed. The
summary prints the largest loss in each mode with its startpoint, endpoint,
both slacks and its split, the mean split of the losses over the limit, the
worst hold at the worse bound in each mode and corner, and at each corner how
many hold endpoints are worse with the fill and the worst few of them.

It writes ``build/eco/fill_timing/summary.json``, which the hand-off views and
the integration notes read, also when a check fails. Its ``result`` is
``PASS`` or ``FAIL`` with the ``failures`` listed, and ``modes`` holds for
each mode and corner:

============================================ ==========================================
Key                                          Content
============================================ ==========================================
``signoff_setup_ns``, ``signoff_hold_ns``    Sign-off's worst setup and hold slack
``setup_nofill_ns``, ``setup_fill_ns``       Worst setup slack without and with fill
``hold_nofill_ns``, ``hold_fill_ns``         Worst hold slack without and with fill
``hold_worse_ns``                            Worst over the endpoints of the smaller of
                                             each endpoint's two hold slacks
``endpoints_hold_worse_with_fill``           Hold endpoints with less slack with fill
``setup_endpoints``, ``hold_endpoints``      Endpoints timed
``setup_window_endpoints``                   Slow corner only: setup endpoints under
                                             the window
``largest_setup_loss_ns``                    Slow corner only: the largest loss in the
                                             window (null where the window is empty)
``largest_setup_loss_startpoint``            Its startpoint with fill
``largest_setup_loss_endpoint``              Its endpoint
``largest_setup_loss_split_ns``              Its ``launch``, ``capture`` and ``data``
                                             parts
``setup_window_split``                       Slow corner only: every setup endpoint
                                             under the window, largest loss first,
                                             with both startpoints, the loss and its
                                             three parts
============================================ ==========================================

``make fill-timing-summary`` runs the summary alone on the last sessions.

Calibration
-----------

Every figure without fill agreed with the sign-off report to within 0.1 ps,
at the typical corner as well, for example::

    Fill timing: calibration func slow setup WNS 0.7564 ns without fill, sign-off 0.7564 ns, -0.0 ps
    Fill timing: calibration func typ hold WNS 0.1631 ns without fill, sign-off 0.1631 ns, +0.0 ps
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

Release 1.2 result
------------------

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

Per-endpoint check on the release 1.2 fill
------------------------------------------

The new stages were run on the release 1.2 layout with
``make fill-extract fill-timing``. The extraction gave the totals of the
release run at the slow and fast corners and these at the typical one::

    Fill extract: typ: wire capacitance 546.6 pF without fill, 596.9 pF with fill, +50.3 pF (+9.20%) over 47349 nets

The check fails on this fill, as expected. In func, capture and mbist, 385
setup endpoints under 1.5 ns at the slow corner lose more than 0.1 ns, and
shift has no endpoint under 1.5 ns::

    Fill timing: func slow: 760 setup endpoints under 1.5 ns, 385 lose more than 0.1 ns, the most 0.5934 ns from u_engine.u_ring_ops.commit_same$_DFF_P_/Q (without fill u_engine.u_ring_ops.forward_next_b$_DFF_P_/Q) to u_engine.u_wheel.active[5]$_DFFE_PN0P_/D, 2.0506 ns without fill, 1.4572 ns with fill
    Fill timing: shift slow: no setup endpoint under 1.5 ns
    Fill timing: capture slow: 621 setup endpoints under 1.5 ns, 385 lose more than 0.1 ns, the most 0.5934 ns from u_engine.u_ring_ops.commit_same$_DFF_P_/Q (without fill u_engine.u_ring_ops.forward_next_b$_DFF_P_/Q) to u_engine.u_wheel.active[5]$_DFFE_PN0P_/D, 2.0506 ns without fill, 1.4572 ns with fill
    Fill timing: mbist slow: 760 setup endpoints under 1.5 ns, 385 lose more than 0.1 ns, the most 0.5934 ns from u_engine.u_ring_ops.commit_same$_DFF_P_/Q (without fill u_engine.u_ring_ops.forward_next_b$_DFF_P_/Q) to u_engine.u_wheel.active[5]$_DFFE_PN0P_/D, 2.0506 ns without fill, 1.4572 ns with fill
    Fill timing: slow: the largest setup losses
    Fill timing:   loses 0.5934 ns in func/capture/mbist, u_engine.u_ring_ops.commit_same$_DFF_P_/Q (without fill u_engine.u_ring_ops.forward_next_b$_DFF_P_/Q) to u_engine.u_wheel.active[5]$_DFFE_PN0P_/D, 2.0506 ns without fill, 1.4572 ns with fill
    Fill timing:   loses 0.5839 ns in func/capture/mbist, u_engine.u_ring_ops.commit_same$_DFF_P_/Q (without fill u_engine.u_ring_ops.forward_next_b$_DFF_P_/Q) to u_engine.u_wheel.active[17]$_DFFE_PN0P_/D, 2.0322 ns without fill, 1.4482 ns with fill
    Fill timing:   loses 0.5332 ns in func/capture/mbist, u_engine.u_ring_ops.commit_same$_DFF_P_/Q (without fill u_engine.u_ring_ops.forward_next_b$_DFF_P_/Q) to u_engine.u_wheel.active[13]$_DFFE_PN0P_/D, 1.2741 ns without fill, 0.7409 ns with fill
    Fill timing:   loses 0.4605 ns in func/capture/mbist, u_engine.u_ring_ops.commit_same$_DFF_P_/Q (without fill u_engine.u_ring_ops.forward_next_b$_DFF_P_/Q) to u_engine.u_wheel.head[11][6]$_DFFE_PN0P_/D, 1.6073 ns without fill, 1.1468 ns with fill
    Fill timing:   loses 0.4501 ns in func/capture/mbist, u_engine.u_ring_ops.commit_same$_DFF_P_/Q (without fill u_engine.u_ring_ops.forward_next_b$_DFF_P_/Q) to u_engine.u_wheel.tail[8][7]$_DFFE_PN0P_/D, 1.7758 ns without fill, 1.3256 ns with fill
    Fill timing: FAIL (func slow: 385 setup endpoints under 1.5 ns lose more than 0.1 ns, up to 0.5934 ns at u_engine.u_wheel.active[5]$_DFFE_PN0P_/D)
    Fill timing: FAIL (capture slow: 385 setup endpoints under 1.5 ns lose more than 0.1 ns, up to 0.5934 ns at u_engine.u_wheel.active[5]$_DFFE_PN0P_/D)
    Fill timing: FAIL (mbist slow: 385 setup endpoints under 1.5 ns lose more than 0.1 ns, up to 0.5934 ns at u_engine.u_wheel.active[5]$_DFFE_PN0P_/D)

The wheel's ``head[15][3]`` loses 0.395 ns on the ``commit_same`` path that
the Result section describes, 1.1358 ns without fill and 0.7405 ns with it.
Its line of ``func_slow/endpoints.tsv``, setup columns::

    u_engine.u_wheel.head[15][3]$_DFFE_PN0P_/D  setup  1.135756  0.740536  u_engine.u_ring_ops.forward_next_b$_DFF_P_/Q  u_engine.u_ring_ops.commit_same$_DFF_P_/Q

It is one of many. Of the 385 endpoints in func, 358 are in the wheel, and
292 had 1.5 ns or more without fill. The fill stage selects its nets by the
slack without fill, so their paths were not selected, and the fill takes
them into the window (``active[5]`` from 2.05 to 1.46 ns). For 269
of the 385 the worst path with fill starts at another register than without
it, for 184 of them at ``commit_same`` rather than ``forward_next_b``. The
output net of ``commit_same`` is not in the fill stage's list
(``build/eco/fill/fill_nets.txt``), and that of ``forward_next_b`` is.

Hold passes at the worse bound everywhere. About 5% of the hold endpoints are
worse with the fill, and the worst of them keep more than the block's worst
hold slack:

======= ========== ========== ========== ========= ================================
Corner  func       shift      capture    mbist     Worst of those (ns)
======= ========== ========== ========== ========= ================================
slow    770        866        618        770       0.3645 (``update_time[7][18]``)
typ     811        974        638        811       0.2139 (``waiting_queue[0][3]``)
fast    858        696        653        858       0.1205 (``waiting_queue[0][3]``)
======= ========== ========== ========== ========= ================================

The table gives the hold endpoints worse with fill in each mode, of 15,607
in func and mbist, 17,651 in shift and 11,745 in capture. The worst hold at
the worse bound in each mode and corner is the figure without fill, which
equals sign-off's. Setup with the fill is positive at every corner, the
least 0.7075 ns at the slow one, 2.8225 ns at the typical and 3.2427 ns at
the fast::

    Fill timing: mode     corner    setup  w/ fill     hold  w/ fill    worse  hold endpoints worse with fill
    Fill timing: func     slow     0.7564   0.7075   0.2636   0.3141   0.2636  770 of 15607
    Fill timing: func     typ      2.8724   2.8225   0.1631   0.1803   0.1631  811 of 15607
    Fill timing: func     fast     3.2838   3.2427   0.0980   0.1031   0.0980  858 of 15607
    Fill timing: shift    slow     2.2323   2.0193   0.3131   0.3141   0.3131  866 of 17651
    Fill timing: shift    typ      4.5757   4.4540   0.1798   0.1803   0.1798  974 of 17651
    Fill timing: shift    fast     5.9335   5.8664   0.1028   0.1031   0.1028  696 of 17651
    Fill timing: capture  slow     0.7564   0.7075   0.3131   0.3141   0.3131  618 of 11745
    Fill timing: capture  typ      2.8724   2.8225   0.1798   0.1803   0.1798  638 of 11745
    Fill timing: capture  fast     3.2838   3.2427   0.1028   0.1031   0.1028  653 of 11745
    Fill timing: mbist    slow     0.7564   0.7075   0.2636   0.3141   0.2636  770 of 15607
    Fill timing: mbist    typ      2.8724   2.8225   0.1631   0.1803   0.1631  811 of 15607
    Fill timing: mbist    fast     3.2838   3.2427   0.0980   0.1031   0.0980  858 of 15607
    Fill timing: fast: 3065 of 60610 hold endpoints in the 4 modes are worse with fill, the worst
    Fill timing:   worse bound 0.1205 ns in shift, u_engine.u_ring_ops.waiting_queue[0][7]$_DFFE_PP_/Q to u_engine.u_ring_ops.waiting_queue[0][3]$_DFFE_PP_/SCD, 0.1560 ns without fill, 0.1205 ns with fill

Failing inputs
--------------

``make test-fill-timing`` builds each bad input from the outputs of the last
``make fill-extract`` and ``make fill-timing`` and expects the stage to stop
with the message given. All 17 were rejected:

=================================================== ===========================================================================
Input                                               Result
=================================================== ===========================================================================
The 1.1 GDS, which holds no fill                    ``FAIL (build/eco/final/final.gds holds no metal fill on datatype 22)``
An empty rectangle list                             ``FAIL (... empty.txt holds no fill shapes)``
A rectangle past the east edge of the die           ``FAIL (1 fill rectangles reach outside the die, ...)``
A rectangle on Metal9                               ``FAIL (no layer Metal9 in the technology)``
Plates over the whole die on Metal2 to Metal5       ``FAIL (fill changes the wire capacitance by -167.6 pF)``
The DEF with the routing of ``_00002_`` removed     ``FAIL (... hogfish_slow_nofill.spef leaves u_tap.instruction[0]$_DFFE_PN1P_/Q unannotated)``
A sign-off report without the typical figures       ``FAIL (func typ: no setup_slack_func_typ_1p20V_25C_ns in ...)``
No SPEF                                             ``FAIL (func fast: no parasitics .../hogfish_fast_nofill.spef)``
100 paths a group (``FILL_TIMING_GROUP_PATHS``)     ``FAIL (shift fast: 440 endpoints have max paths without fill, but the timer gives 19765 a slack)``
The shift typ session removed                       ``FAIL (no session shift typ: .../shift_typ/endpoints.tsv is missing)``
A line removed from the func fast table             ``FAIL (... lists 15639 setup endpoints, the session timed 15640)``
The same, with the session's counts lowered         ``FAIL (func: 1 setup endpoints differ between slow and fast, such as eligible_queue[0])``
``hold_fill_ns`` removed from a session record      ``FAIL (.../capture_typ/figures.json is not the record of capture typ, or lacks hold_fill_ns)``
A slack of ``0.7x`` in the capture slow table       ``FAIL (.../capture_slow/endpoints.tsv:3: slack '0.7x' or '8.085649' is not a number)``
A func slow endpoint 2 ns worse with fill           ``FAIL (func slow: 386 setup endpoints under 1.5 ns lose more than 0.1 ns, up to 2.0000 ns at eligible_queue[0])``
A hold slack of -0.01 ns with fill, mbist fast      ``FAIL (mbist fast: 1 hold endpoints negative at the worse bound, -0.0100 ns at eligible_queue[0])``
A setup slack of -0.01 ns with fill, shift typ      ``FAIL (shift typ: setup -0.0100 ns with fill at _58386_/A)``
The capture part of a func slow split turned round  ``FAIL (.../func_slow/endpoints.tsv:2: setup loss split +0.155174 +0.053413 +0.072882 ns does not add up to the loss of 0.174643 ns)``
A capture typ split without its launch part         ``FAIL (.../capture_typ/endpoints.tsv:2: setup loss split - 0.000000 0.024290 is not three numbers)``
=================================================== ===========================================================================

The last two cases came with the loss split. They and the 17 before them
were run by hand on the sessions of the release 1.3 fill, and all 19 were
rejected (*runs/fill_split*). The cases that change a setup slack with fill
move the split's data part with it, so that each stops on its own fault.

A func fast table with its header alone, run by hand, stopped the summary
with ``FAIL (.../func_fast/endpoints.tsv lists no setup endpoints)``.

The plates overlap every wire, and the extractor then returns 27% less
capacitance, which grounded fill cannot cause. The endpoint check also failed
once on the real layout, before its limit was set to 1 ps. Held to 0.01 ps,
shift at the slow corner stopped on ``due_read[12]``, whose worst path read
42.979473 ns against the timer's 42.979431 ns. The timer's slack of a pin
that no path reaches reads ``INF``, which Tcl takes for a number, and the
first version of the check counted 39 such pins in func (the SRAMs' BIST
clock and enable pins among them).

Release 1.3 result
------------------

Release 1.3 keeps fill off every net whose driver has less than 1.5 ns of
setup slack, in up to three passes, and widens the keep-out where the fill
still costs slack (*runs/fill_keepout*). ``make fill-extract`` and ``make
fill-timing`` on its fill gave, with 587,657 metal rectangles::

    Fill extract: slow: wire capacitance 612.2 pF without fill, 661.0 pF with fill, +48.8 pF (+7.97%) over 47349 nets
    Fill extract: typ: wire capacitance 546.6 pF without fill, 590.2 pF with fill, +43.6 pF (+7.97%) over 47349 nets
    Fill extract: fast: wire capacitance 481.0 pF without fill, 519.4 pF with fill, +38.4 pF (+7.97%) over 47349 nets

Worst slack in ns, hold at the worse of the two bounds endpoint by endpoint,
and the hold endpoints that are worse with the fill:

======= ====== ============= ========= ============ ========= =========== ==========
Mode    Corner Setup without With fill Hold without With fill Worse bound Worse with
                                                                          fill
======= ====== ============= ========= ============ ========= =========== ==========
func    slow   0.7564        0.6646    0.2636       0.3141    0.2636      494
func    typ    2.8724        2.8142    0.1631       0.1804    0.1631      520
func    fast   3.2838        3.2407    0.0980       0.1031    0.0980      548
shift   slow   2.2323        2.0589    0.3131       0.3141    0.3131      601
shift   typ    4.5757        4.4771    0.1798       0.1804    0.1798      616
shift   fast   5.9335        5.8789    0.1028       0.1031    0.1028      580
capture slow   0.7564        0.6646    0.3131       0.3141    0.3131      486
capture typ    2.8724        2.8142    0.1798       0.1804    0.1798      513
capture fast   3.2838        3.2407    0.1028       0.1031    0.1028      542
mbist   slow   0.7564        0.6646    0.2636       0.3141    0.2636      494
mbist   typ    2.8724        2.8142    0.1631       0.1804    0.1631      520
mbist   fast   3.2838        3.2407    0.0980       0.1031    0.0980      548
======= ====== ============= ========= ============ ========= =========== ==========

Func and mbist time 15,607 hold endpoints, shift 17,651 and capture 11,745.
Every setup slack with fill and every worse-bound hold slack is positive. The
worst hold endpoints are worse without the fill, so the worse bound equals
sign-off's figure in every mode and corner. Of the endpoints that are worse
with the fill, the worst at the fast corner has 0.1033 ns, the credit
updater's ``notice_capped[10]`` to ``decision_refill[7]`` scan path, 3 ps
below its 0.1064 ns without fill.

The setup check fails. In func, capture and mbist, 208 endpoints under 1.5 ns
lose more than 0.1 ns at the slow corner::

    Fill timing:   loses 0.2438 ns in func/capture/mbist, u_engine.u_ring_ops.commit_same$_DFF_P_/Q (without fill u_engine.u_ring_ops.forward_next_b$_DFF_P_/Q) to u_engine.u_wheel.active[13]$_DFFE_PN0P_/D, 1.2741 ns without fill, 1.0303 ns with fill
    Fill timing:   loses 0.2070 ns in func/capture/mbist, u_engine.u_config.target[2]$_DFFE_PP_/Q to u_engine.u_config.cfg_rdata[10]$_DFFE_PN0P_/D, 1.5005 ns without fill, 1.2935 ns with fill
    Fill timing: FAIL (func slow: 208 setup endpoints under 1.5 ns lose more than 0.1 ns, up to 0.2438 ns at u_engine.u_wheel.active[13]$_DFFE_PN0P_/D)

Against the 1.2 fill, the largest loss falls from 0.593 to 0.244 ns and the
endpoints over 0.1 ns from 385 to 208. The worst setup slack with fill falls
from 0.708 to 0.665 ns, because the worst path, ``view_group[3]`` to
``commit_tail[4]``, now keeps 1.0 um rather than 2.0 um on its own layer. The
attempts and why none met the limit are in *runs/fill_keepout*. The limit
stays pending with 0.244 ns.

Not checked
-----------

* The floating fill as such. Only the grounded upper bound is computed.
* The nets of each path and what the fill adds to each are no longer listed.
  The extraction prints the totals only.
* The fill changes the clock latencies as well, which shows in the hold
  changes. The tables give the startpoint of each path but not its clock.
* Minimum pulse width and clock period checks are not in the tables.
* The calibration against sign-off is printed, not held to a limit.
* ``make test-fill-timing`` leaves three guards unseen: both bounds timing
  different endpoints, the worst path slack parting from the timer's worst
  slack, and a net missing from the SPEF with fill.

``make fill-extract`` took 72 s for the three corners side by side (about
70 s and 1.6 GB a session). ``make fill-timing`` took 117 s for the 12
sessions, four at a time (about 38 s and 0.7 GB a session), and
``make test-fill-timing`` took 110 s.
