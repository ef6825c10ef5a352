Hogfish-SHP 133: first synthesis and placement
===============================================

``hogfish133`` is built from the 1.1 sources with its own identity by ``make
BLOCK=hogfish133``, with constraints at 7.5 ns from the first run. This record
covers its first synthesis, the floorplan of release 1.x, the first placement
judged before the clock tree, and the clock tree and global route that
followed. Every figure comes from one build of commit c34f027 (``make
BLOCK=hogfish133 place cts global-route THREADS=8``), read with ``make
BLOCK=hogfish133 check-floorplan`` and ``place-modes`` and with
``scripts/path_classes.tcl`` on the placed database.

Synthesis
---------

Synthesis at 7.5 ns gave 34,934 instances (33,082 without buffers and ties),
5,976 flip-flops and 556,173 um2 of cells, against 35,042 instances at 8.333 ns
for release 1.1's sources. The ceiling is 72,000. Synthesis estimated a worst
slack of -1.046 ns, in the link manager's backlog compare
(``u_link.stage_bypass[3]`` to ``u_link.result_backlog[21]``). Placement
confirmed none of it: the backlog registers have +0.186 ns after placement and the
link manager's worst endpoint (``result_unlink``) +0.112 ns.

Floorplan and utilization
-------------------------

The floorplan is release 1.x's: die 1,880.16 x 1,632.96 um, core 1,860.00 x
1,610.28 um (426 rows), the four macro rows as released, bands of 289.8 um,
the same 100 pins and the six TopMetal2 taps of each rail. No macro moved.

===================================== ==========================
Stage                                 Utilization of the core
===================================== ==========================
Floorplan (synthesized cells)         0.533
Placed, with scan, repair and spares  0.586 (713,389 um2 of cells)
Routed                                0.594 (739,161 um2 of cells)
Release 1.1, routed                   0.5965 (745,718 um2)
===================================== ==========================

The floorplan check's ceiling of 0.60 holds on both layouts, with the 364
spares of release 1.1 and without the derivative's repair transition. Global
routing left 29 gcells over capacity, at the mouth of the spine gap below the
root clock gates and at the east end of the lower spine row, none by more than
3 tracks, against 89 for release 1.0 on the same floorplan. Detailed routing
closed it with no violation.

Spare clusters
--------------

The 1.1 plan's centres left four repair buffers, which placement put between
the spine rows at the west edge (``load_slew10715`` at 29, 805 um), up to
450 um from a centre, over the plan's reach of 430 um. ``north_1`` moved from
(250, 1200) to (250, 1150) um, which brings every cell within 409 um.

First placement
---------------

Placement ran with scan flops, lockup latches, the three root clock gates, 5%
derates and 0.25 ns of setup uncertainty, at the slow corner with ideal
clocks, in every mode. Scan has 5,897 flops in eight chains of 737 and 738,
with four lockup latches.

======= ====================== =================== ================
Mode    Before setup repair    Setup WNS (slow)    Hold WNS (fast)
======= ====================== =================== ================
func    -0.375 ns              -0.264 ns           -0.252 ns
capture                        -0.042 ns
mbist                          -0.264 ns
shift                          1.260 ns
======= ====================== =================== ================

The target is -0.375 ns (5% of the period). Every path under 0 ns in func and
mbist is a macro read, which the clock tree's lead of the macro clock pins pays
for. The worst path by class, func mode at the slow corner:

===================== =========== ===================================================== =====================================
Class                 Setup (ns)  Worst path                                            Fix
===================== =========== ===================================================== =====================================
C3 read               -0.264      ``A_DOUT[30]`` to ``u_mem_c3.a_q[30]``                macro clock lead of the tree
C2 read               -0.175      ``A_DOUT[30]`` to ``u_mem_c2.a_q[30]``                macro clock lead of the tree
C1 read               -0.173      ``B_DOUT[1]`` to ``u_mem_c1.b_q[1]``                  macro clock lead of the tree
P read                -0.039      ``A_DOUT[0]`` to ``u_mem_p.a_q[0]``                   macro clock lead of the tree
L1, L2 reads          0.017, 0.000                                                      macro clock lead of the tree
D, MV reads           0.348, 0.275                                                      none needed
NF, EF reads          0.701, 1.307                                                      none needed
Tournament, stage 1   -0.005      ``u_time_base.entry_time[5]`` to ``stage1_due[9]``    placement repair after the tree
Tournament, stage 2   0.674       ``stage1_due[4][7]`` to ``stage2_index[1][3]``        none needed
D read address        4.800       ``u_port_d.late_select`` to ``A_ADDR[1]``             none needed
Credit bypass         0.659       ``notice_from_b`` to ``result_b_word[6]``             none needed
Notification FIFO     0.701       NF read to ``u_mem_nf.b_q[3]``                        none needed
Eligible FIFO         1.307       EF read to ``u_mem_ef.b_q[15]``                       none needed
Eligible outputs      2.336       ``u_output.lane_valid[0]`` to ``eligible_valid``      none needed
===================== =========== ===================================================== =====================================

The reads place as expected: 6.92 ns in C3 with the 5% derate, 0.15 ns of
load enable, 0.09 ns of buffers and 0.03 ns of wire, 0.33 ns of setup and
0.25 ns of uncertainty. With ideal clocks the macro input hold misses by up
to 0.61 ns (``u_port_d.mask[23]`` to D's ``A_BM[23]``) before any hold repair,
which the lead of the macro clock pins also turns. No RTL change was needed
for placed timing, so the grade's only patch of the RTL is its identity.

Clock tree and global route
---------------------------

The tree is the derivative's (``sg13g2_buf_4``, ``buf_8`` and ``buf_16``, no
inverters, every clock net at twice the spacing) with the SRAM clock offset of
-0.9 ns (``make BLOCK=hogfish133 cts``)::

    always     register     250    2.418    2.444    2.656    0.238
    always     macro          2    1.511    1.511    1.511    0.000
    engine     register    3260    2.351    2.399    2.534    0.182
    engine     macro         34    1.504    1.525    1.538    0.034
    wheel      register    2210    2.390    2.409    2.637    0.246
    Clock: always branch clocks its macros 0.933 ns ahead of its registers at slow
    Clock: engine branch clocks its macros 0.874 ns ahead of its registers at slow
    Clock: setup WNS 0.409 ns, TNS 0.00 ns at slow
    Clock: hold WNS 0.100 ns, TNS 0.00 ns at fast

Both leads lie in the required 0.8 to 1.0 ns. At the fast corner they are
0.427 and 0.414 ns. Shift mode's hold was -0.043 ns before its repair and
+0.103 ns after.

======================= =========== =========== ============ =============
Stage                   Setup slow  Setup fast  Hold fast    Hold slow
======================= =========== =========== ============ =============
Clock tree              0.409       2.101       0.100        0.124
Global routes as built  -0.780                  -0.007
Global route, repaired  0.503       2.617       0.103        0.176
Detailed route          0.318       2.660       0.100        0.169
======================= =========== =========== ============ =============

Detailed routing ended with no routing or antenna violation.

First sign-off reading
----------------------

The timing, structure, routing and LVS checks of the sign-off ran on this
routed layout before any fill (a scratch configuration that names the routed
DEF and GDS). All of them passed, but the worst setup slack read +0.047 ns in
func, capture and mbist at the slow corner, where the router's own extraction
read +0.318 ns::

    u_engine.u_wheel.rotation_group[4] -> u_engine.u_wheel.rotation_due[13]
      _56267_/Y (sg13g2_nand4_1)   94.8 fF   slew 1.704   delay 1.480
      _56268_/Y (sg13g2_nor4_1)    34.8 fF   slew 1.177   delay 1.399
                                        0.0471   slack (MET)

Two weak gates drive long nets, and sign-off's extraction at 1.12 times the
nominal capacitance stretches their slews. The global routes had read the same
path at +0.503 ns, so the repair at global route, which worked to a margin of
0 ns, never saw it. With a setup margin of 0.8 ns at global route
(``ROUTE_SETUP_MARGIN``), the repair added 1,351 um2 and the same checks read
+0.177 ns at sign-off, with the router at +0.477 ns.

A second way was tried and dropped: a transition limit of 0.8 ns at global
route on the 11,000 nets under 1.5 ns of setup slack alone, with every other
net held. It added 978 um2, but the repair after it left the read of D's
``A_DOUT[40]`` at -0.312 ns through a ``buf_1`` that drives 365 fF around the
macro to its read register in the channel between the spine rows.

Fill passes
-----------

The derivative's fill stage ran three passes on this layout, with the clock
keep-out, the keep-out of every net under 1.5 ns (15,526 nets at 7.5 ns,
against 3,443 for release 1.3), and from the second pass the wide keep-out of
nets that lost 0.04 ns and the path keep-out of nets on paths that lost
0.08 ns. The first pass's fill took up to 0.560 ns from a path, and the third
pass's 0.280 ns, but the wider keep-outs emptied the central windows:

========= ================== ================== ==================
Layer     Lowest window,     Lowest window,     Window rule and
          pass 1 (%)         pass 3 (%)         plan margin (%)
========= ================== ================== ==================
Metal2    29.2               27.3               25, 29
Metal3    29.0               25.9               25, 29
Metal4    30.8               24.2               25, 29
Metal5    33.0               24.5               25, 29
========= ================== ================== ==================

The lowest windows all lie at (800, 400) um, over the wheel and the credit
logic. Metal4 and Metal5 broke the density rule itself there, so the grade
takes one pass.

Repair transition on every net
------------------------------

The release's layout (setup repaired to 0.8 ns at global route, one fill
pass) keeps every window margin, but with the fill counted as grounded its
setup reads -0.021 ns at ``u_wheel.descriptor_group[2]`` and 1,080 endpoints
under 1.5 ns lose more than 0.1 ns, up to 0.571 ns (runs/hogfish133_first_pass.rst). The
data part of the loss dominates, on weak gates that drive long nets, many of
them on paths with more than 1.5 ns of slack before the fill and so outside
its keep-out.

A trial (not released) then ran the derivative's repair transition of 0.8 ns
on every net, from placement on, with the same route margin and one fill pass
(``make BLOCK=hogfish133 BUILD=build/hogfish133/trialslew REPAIR_SLEW_NS=0.8``
from the floorplan of commit 6a8c3fd, sign-off ``slack`` on its routed layout,
then ``fill`` and ``fill-timing``):

=================================== ================ ================
Figure                              Release layout   Every net 0.8 ns
=================================== ================ ================
Cell area, routed (um2)             740,560          759,091
Utilization of the core             0.595            0.601
Global route, gcells over capacity  28               52
Setup at sign-off, slow             +0.177 ns        +0.491 ns
Setup with the fill as grounded     -0.021 ns        +0.502 ns
Largest loss to the fill            0.571 ns         0.274 ns
Endpoints losing over 0.1 ns        1,080            939
Lowest window, Metal2 and Metal3    29.6, 29.4%      29.7, 29.2%
=================================== ================ ================

The trial meets setup with the fill but still misses the loss limit, and it
takes the core over the floorplan check's ceiling of 0.60 with overflow left
at global route, which is the condition under which the ceiling may not be
raised. It stays a trial, and the grade's fill-timing row names it.
