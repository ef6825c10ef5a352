Hogfish-SHP 64: first synthesis to first full pass
===================================================

``hogfish64`` is built from the 1.1 sources at ``GROUPS`` = 64, with its own
top and outline, by ``make BLOCK=hogfish64``. This record covers its first
synthesis, the outline taken from it, placement, the clock tree, routing, fill
and the first whole sign-off. The layout figures below come from commit
184ba54 (placement to routing) and were built again, byte for byte, at commit
1fab68b. Every sign-off run and check below reads that layout.

First synthesis
---------------

Both blocks were synthesized from the 1.1 sources with the same script and
constraints. The wheel's share comes from the wheel module synthesized alone
with the same script at each group count, so it leaves out the optimization
across its ports.

=================================== ============= ==============
Figure                              ``hogfish``   ``hogfish64``
=================================== ============= ==============
Instances                           35,042        41,919
Without buffers and ties            33,103        39,333
Flip-flops                          5,976         6,712
Cell area (um2, without macros)     555,989       647,615
Wheel alone: instances              17,590 (50%)  23,976 (57%)
Wheel alone: cell area (um2)        258,734 (47%) 353,847 (55%)
Wheel alone: flip-flops             2,209         2,945
=================================== ============= ==============

The 20 groups add 6,877 instances, 344 a group, and the wheel takes 6,386 of
them. The limit is 82,000 synthesized cells. Synthesis estimated a worst
setup slack of -1.59 ns, in the link manager's backlog compare, which
placement did not confirm.

Outline
-------

The floorplan step measures 647,906 um2 of cells in the first netlist. With
the 1,040,813 um2 of macros at 52%, the core takes 3.248 mm2, which is
1,746.0 um of height at the 1,860 um width that the south macro row sets.
Rounded up to whole rows of 3.78 um, the core is 1,860.00 x 1,746.36 um
(462 rows of 3,875 sites) at 52.0% utilization, and with the margins of
``hogfish`` the die is 1,880.16 x 1,769.04 um, 3,326,078 um2, aspect 1.063.
This die area is the figure for the derivative's goal on ``die_area_um2``.

Placement and the lower band
----------------------------

Placement ran with scan flops and lockup latches, the three root clock
gates, 5% derates and 0.25 ns of setup uncertainty, at the slow corner with
ideal clocks. At an even split of the band height the placer spread the
wheel's registers over both bands (1,414 below the spine, 1,531 above), and
the tournament's second stage missed by 1.48 ns before the placement's own
setup repair::

    Startpoint: u_core.u_engine.u_wheel.stage1_due[11][7]$_DFF_P_
    Endpoint: u_core.u_engine.u_wheel.stage2_valid[2]$_DFF_PN0_
                                        -1.480   slack (VIOLATED)

Repair met it (0.474 ns), but global routing then overflowed 1,949 tracks
in the spine gap, where all wires between the bands pass, and its detours
took the same path to -5.69 ns before repair and -0.985 ns after. Without
the clock spacing rule the overflow stayed (1,667 tracks), so the rule was
not the cause. The lower band's share of the height was then raised, each
run from the same netlist:

============ ============ ============== ============ =========== ========== ============
Lower band   Band heights Placed before  Placed       Global      Global     Hold at
share        (um)         repair (ns)    (ns)         overflow    route (ns) fast (ns)
============ ============ ============== ============ =========== ========== ============
0.50         358 / 358    -1.480         0.474        1,949       -0.985     0.097
0.60         429 / 286                   0.504        16          1.264      0.100
0.65         465 / 251    0.512          0.532        1           1.267      0.101
0.70         501 / 215                   0.544        1           1.235      0.085
============ ============ ============== ============ =========== ========== ============

The share is 0.65, with one track of overflow and the hold margin kept. No
RTL change was needed for placed timing, which met the target of -0.42 ns
(5% of the period) with 0.95 ns to spare.

Paths into the tournament and the descriptor address
----------------------------------------------------

``make place-modes`` times the placement in each mode at the slow corner and
reports the worst path into each part of the wheel and into the address of
D. Functional mode, before and after the change of band share:

====================================== ========== ========== ==============================
Endpoints                              Share 0.50 Share 0.65 Worst path at 0.65 from
====================================== ========== ========== ==============================
All (setup WNS)                        0.474      0.532      C1 read data to its register
``stage1_due*`` (256)                  0.823      1.080      time base ``entry_time[6]``
``stage1_index*``, ``stage1_valid*``   0.904      1.317      time base ``entry_time[3]``
``stage2_*`` (92)                      1.337      2.387      ``stage1_due[15][11]``
Descriptor address (6 pins of D)       4.321      6.785      ``u_port_d.late_select``
====================================== ========== ========== ==============================

The other modes at 0.65: capture 0.785 ns, mbist 0.532 ns, shift 2.272 ns.
The descriptor address is not timed in shift and capture, where
``test_mode`` holds the macro enables.

Clock tree
----------

The derivative's tree uses ``sg13g2_buf_4``, ``buf_8`` and ``buf_16`` only,
no inverters, and a routing rule of twice the layer spacing on every clock
net, the 1,194 nets at the registers included. The fill keeps its wide
keep-out from all of them. The tree came out with these arrivals at the slow
corner (``make cts``)::

    always     register     250    2.310    2.325    2.416    0.105
    engine     register    3260    2.280    2.330    2.386    0.106
    wheel      register    2946    2.286    2.333    2.547    0.261
    Clock: engine branch clocks its macros 0.942 ns ahead of its registers at slow
    Clock: setup WNS 1.271 ns, TNS 0.00 ns at slow
    Clock: hold WNS 0.100 ns, TNS 0.00 ns at fast

Scan has 6,633 flops in eight chains of 829 and 830 with four lockup
latches, and the 79 flops of the TAP stay out.

Routing and fill
----------------

Detailed routing ended with no violations, 1.198 ns of setup at the slow
corner and 0.101 ns of hold at the fast corner (the router's own figures).
The fill stage took its second pass: the third found no net that had lost
0.04 ns and grown by 10%. Its shares (fill stage, pass 2):

========= ============ ==================
Layer     Die          Lowest window
========= ============ ==================
Activ     37.7%        36.8%
Metal1    46.4%        43.6%
Metal2    37.5%        30.0%
Metal3    37.5%        28.9%
Metal4    39.5%        30.0%
Metal5    46.6%        34.0%
TopMetal1 43.9%        43.4%
TopMetal2 41.6%        40.8%
========= ============ ==================

Activ keeps the plan's margin of 37.0% on the die. Metal3's lowest window
is 0.1 point under the plan's margin of 29.0% and 3.9 points above the
rule's floor; without the clock keep-out it was 31.1% (*runs/fill_split*).
The wiring comparison found all 1,013,192 shapes of 53,989 nets unchanged
by the fill.

The layout was built again from the same sources after the bench patch
moved out of the synthesis key, and synthesis, the final DEF, the final
netlist and the filled DEF came out byte for byte the same (sha256
a837a69ac548, d220e370a849, dafd0a3b825d and 761ab030e1e6).

Sign-off
--------

The first whole ``signoff run signoff/hogfish64.toml``, on commit f93f34a,
failed the mutant draw (22 of 30 over all modules) and the record, which had
no row yet. The bench then gained tests for survivors (a saturated backlog,
ring words that the node must ignore after a ring reset and while it is
held, ``PERIOD`` writes below 6 cycles), and the run was repeated with
``--record`` on commit 44f0710 (24 minutes 55 seconds)::

    FAIL  mutants      1 of 2 items passed, 638 s
    PASS  lvs          15 of 15 items passed, 665 s
    PASS  drc          3 of 3 items passed, 1490 s
    PASS  goals        3 of 3 items passed, 0 s
    SIGNOFF FAIL hogfish64 (not signed off): 28 passed; failed: mutants; not applicable: frozen, rebuilt, levels, faults, record

================================================ ===================== ===========================
Figure                                           Value                 Limit
================================================ ===================== ===========================
Setup, worst of four modes, slow corner          1.039 ns              no negative slack
Hold, both corners                               0.103 ns              no negative slack
Clock skew, insertion at the slow corner         0.206 ns, 2.188 ns
Static IR drop at the workload's power           0.42% (5.0 mV)        1.6%
Workload power                                   66.7 mW (14.0 macros)
Synthesized cells                                41,909                82,000
Lines and branches                               99.53%, 99.43%        90%
Mutants, all modules and control logic           24 of 30, 17 of 20    26 of 30, 14 of 20
DRC with the density rules, LVS                  0, clean              none
================================================ ===================== ===========================

The six survivors over all modules are 6, 8, 9, 13, 19 and 29. Two change
nothing at the pins (6, the MBIST element never reset, and 19, D's read
register loaded every cycle), 9 and 29 change MBIST collars and show only
with a fault inside a macro, which the sign-off bench cannot plant (the
probe runs catch 9), 13 moves the MBIST done bit one TCK cycle earlier, and
8 changes which reset offsets repeat a ring write, and the interface allows
both. The item stands in ``signoff/pending``.

Checks of the project's own
---------------------------

On the same layout (``make BLOCK=hogfish64 ...``):

=============================================== ================================================
Check                                           Result
=============================================== ================================================
Idle power over full load (``power-ratio``)     11.3%, 4.383 of 38.707 mW (limit 15%)
Current density (``current-density``)           14.1% of the limit on TopVia1 (limit 70%)
Scan shift through eight chains (``test-dft``)  26,567 bits, no mismatch
MBIST through the TAP (``test-dft``)            status 0x001
Reset from X, RTL and netlist (``test-dft``)    pass
Start-up on the netlist (``start-up-netlist``)  four-state 12 of 12; random, 4 of 5
Floorplan rules (``check-layout-floorplan``)    pass, its own core 1,860.00 x 1,746.36 um
Fill timing (``fill-timing``)                   0.2096 ns lost at ``commit_tail[5]``, fails
=============================================== ================================================

The random netlist run of ``ring_config`` ran out of its 600 s: the backlog
saturation that the bench added takes 786,000 cycles, and random netlist
runs run about 20 times slower than four-state ones. The derivative's
start-up runs now get 1,800 s.

With the fill counted as grounded, 61 setup endpoints under 1.5 ns lose more
than 0.1 ns, the worst 0.2096 ns from ``view_group[5]`` to
``commit_tail[5]`` in the ring-operation unit. The launch clock took 73 ps of
it and the capture clock gave 74 ps back, so the loss is in the data path.
The worst setup with fill is 0.917 ns, and hold takes the worse bound,
0.103 ns. The item stands in ``signoff/pending``.

From a clean checkout
---------------------

``make hogfish64-signoff THREADS=8`` in a clean clone of commit 8cb3594,
with an empty ``build/``, rebuilt the derivative's layout and fill, and
ran the sign-off and the project's own checks in 71 minutes 2 seconds. The
final DEF and the filled DEF came out byte for byte as above (sha256
d220e370a849 and 761ab030e1e6)::

    OPEN  mutants      1 of 2 items passed, 625 s
    PASS  lvs          15 of 15 items passed, 665 s
    PASS  drc          3 of 3 items passed, 1509 s
    PASS  record       23 of 23 items passed, 0 s
    SIGNOFF OPEN hogfish64 (not signed off): 28 passed; open: mutants; not applicable: lock, frozen, rebuilt, levels, faults
    Start-up: random:1 ring_config pass (1351.6 s, first moves 0 equal, 53 different, 0 unknown)
    Start-up: PASS (5 runs in 1 forms on the netlist build/hogfish64/phys/final/final.v (sha256 dafd0a3b825d))
    Signoff: 6 passed, 1 failed

The sign-off figures equal those of the run on commit 44f0710, and the one
failed check of the project's own is ``fill-timing``, with the same 0.2096 ns.
The random netlist run of ``ring_config`` passed in 1,352 s under the new
limit, so all 17 netlist start-up runs pass. The lock check had no locked
copies to compare with in that clone.

The 1.x line
------------

The derivative shares the flow library and the Makefile with ``hogfish``,
and its changes to them are settings whose 1.x values are the old ones. A
clean clone of commit 65b16ec, which holds every change to the layout and
fill scripts, built ``hogfish`` with ``make final fill THREADS=4`` in 21
minutes 36 seconds::

    sha256 build/eco/final/final.v      4f28f6ec13c9...
    sha256 build/eco/fill/final.def     c9b728a954c3...

Both are release 1.3's, byte for byte (*runs/release_1_3*). The same build,
brought to commit 6fd90c6, finds every stage of ``make final``, ``make
eco-final`` and ``make fill`` up to date, so no later commit changed what
the 1.x line builds.

``make signoff THREADS=6`` then ran on that build at commit cff1581, so it
rebuilt only the views, in 37 minutes 46 seconds. It gave SIGNOFF PASS for
``hogfish`` with 31 checks (the lock check had no locked copies in that
clone), setup +0.756 ns and hold +0.098 ns as in release 1.3, and 7 of the 8
checks of the project's own. ``make fill-timing`` failed on its pending
limit with release 1.3's figures, 208 endpoints and 0.2438 ns at
``active[13]``, now split into launch +0.061, capture -0.051 and data
+0.234 ns.
