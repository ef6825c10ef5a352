Fill keep-out on every net with little slack
============================================

The fill of release 1.2 kept its distance only from the nets of the worst
setup path to each endpoint under 1.5 ns. Timed endpoint by endpoint with the
fill counted as grounded, 385 setup endpoints under 1.5 ns lost more than
0.1 ns at the slow corner, up to 0.593 ns at the wheel's ``active[5]``
(*runs/fill_timing*, Per-endpoint check on the release 1.2 fill). This record
covers the selection and keep-out that replace it in release 1.3. Every
figure is at the slow corner with the fill counted as grounded wires, which is
the upper bound of what the floating fill adds.

Selection
---------

``scripts/fill_nets.tcl`` read the four modes' constraints one over the other
in one session, so each mode after the first was timed with the exceptions
and case analysis of those before it. It counted one shift endpoint under
1.5 ns, where shift's worst setup slack is 2.232 ns. Each mode now runs in a
session of its own, and the script takes every net whose driver has less than
1.5 ns of setup slack. The timer's slack at a driver is the worst of all paths
through its net, so a second path to an endpoint counts as well as the first,
and the clock nets of those paths count too::

    Fill nets: func: 3443 nets under 1.5 ns, worst 0.7564 ns
    Fill nets: shift: 0 nets under 1.5 ns, worst 2.2323 ns
    Fill nets: capture: 2994 nets under 1.5 ns, worst 0.7564 ns
    Fill nets: mbist: 3443 nets under 1.5 ns, worst 0.7564 ns

The union is 3,443 nets, 444 of them clock nets, against 1,675 in release
1.2. Of the 1.2 list, three nets are not in the new one (``net3183``,
``net9871`` and ``scan_out[7]``). They came from the stacked constraints.

What the loss is made of
------------------------

With the 2.0 um and 0.5 um keep-out of release 1.2 on all 3,443 nets, the
path from ``commit_same`` to ``active[13]`` still lost 0.269 ns. Its nets
were all in the list, and the ECO's ``commit_same`` output net gained 8.4 fF
rather than 25 fF. The ECO's cells on this path are small (``eco_cell_154``,
an ``o21ai_1``, drives 152 fF in 2.19 ns), so a few femtofarads cost tens of
picoseconds. With a wider keep-out on the nets of 30 fF or more, the report
of the path from ``commit_same`` with and without the fill showed where its
0.242 ns went:

========================================== ============ =========
Stage                                      Without fill With fill
========================================== ============ =========
Launch clock at ``commit_same``            2.157        2.244
``commit_same`` clock to output            0.731        0.739
``eco_cell_115`` (24.3 fF, +5.6 fF)        0.534        0.596
``eco_cell_154`` (151.8 fF, +2.2 fF)       2.187        2.212
``eco_cell_153``                           0.672        0.707
Slack                                      1.316        1.074
========================================== ============ =========

The launch clock took 87 ps of the 242, through short clock nets driven by
small tree buffers. ``clknet_3_0_0__00525_``, a 22.6 fF net of an
``inv_2``, gained 9 fF (40%) with only 1.0 um kept on its own layer. The
short nets and the clock therefore need the wide keep-out as much as the long
ones, but only those that the fill actually loads.

Attempts
--------

The stage now runs in passes (``flow/fill_passes.sh``). The first keeps
1.0 um on their own layer from every listed net. Each later pass times the
fill of the pass before as grounded wires, in every mode, and widens the
keep-out of a net to 4.0 um on its own layer, 2.0 um beyond its footprint on
the layers above and below and 0.5 um on the layers two away. It also adds
the nets that the fill takes under 1.5 ns. The attempts differ in which nets
are widened:

=== ============================================ ========== ================== ========== ==========
Run Keep-out                                     Nets       Metal2 die, window Worst      Largest
                                                                               setup (ns) loss (ns)
=== ============================================ ========== ================== ========== ==========
1.2 Worst path to each endpoint, 2.0 and 0.5 um  1,675      38.2, 29.8         0.708      0.593
A   Every listed net, 2.0 and 0.5 um             3,443      37.8, 28.7         0.710      0.269
B   As A, nets of 30 fF or more wide, all layers 3,443      37.3, 26.4         0.750      0.200
C   Every net of a path that lost 0.04 ns wide   5,875      35.5, 23.4         0.718      0.173
D   Widened only where the net grew 10%          4,235      37.4, 28.4         0.661      0.268
1.3 As D, widened nets kept, Metal1 and Metal2   5,908      38.1, 29.8         0.665      0.244
    at 2.0 and 0.5 um from them
=== ============================================ ========== ================== ========== ==========

Runs A and B were fill plans in a scratch folder with the func mode timed in
one session, and their largest loss counts endpoints under 1.5 ns without
fill only. Run C is the fill of the second pass of a ``make fill`` run, timed
by the third pass's sessions, run D and 1.3 are ``make fill`` and ``make
fill-timing``. The plan's margins are 2 points above the die floor of 35%
and 4 points above the window floor of 25% (*Hogfish-SHP Density Fill*).

* A put Metal2's worst window 0.3 points under the plan's margin.
* B took Metal2's window to 26.4%, Metal4's to 28.4% and TopMetal1's to
  28.8%. The keep-out on TopMetal1 came from Metal5 wires two layers down,
  and the keep-out now stops at Metal5.
* C widened 5,144 of 5,875 nets, because nearly every net of a slow path
  lies on some path that loses 0.04 ns. Metal2's worst window fell under the
  rule's own floor of 25%, and the largest loss was still 0.173 ns.
* D widened 806 nets in its second pass. Its third pass listed only the nets
  under 1.5 ns with the second pass's fill, so about 1,600 nets of the second
  pass, widened ones among them, lost their keep-out, and ``cfg_rdata[4]``
  lost 0.268 ns.
* 1.3 keeps every net of the pass before. Metal1 and Metal2 fill keeps
  release 1.2's 2.0 and 0.5 um from the widened nets, because the 4.0 and
  2.0 um of the upper layers cost Metal2 its margin. The third pass widened
  3 more nets and the largest loss that it measured on the second pass's fill
  was 0.244 ns.

A variant of 1.3 that also keeps 2.0 um from every listed net on Metal3 to
Metal5 kept those layers' windows at 29.8, 29.8 and 31.1% and gave 0.674 ns
and 0.236 ns in the func mode, 10 ps and 8 ps better. It was not taken.

Release 1.3
-----------

The fill of the third pass keeps 1.0 um from 5,099 nets and the wide
keep-out from 809. ``make fill`` printed::

    Fill nets: 5908 nets (1633 kept from the pass before), 809 with the wide keep-out, widened 3 more; largest path loss 0.2438 ns through eco_net_142
    Fill: pass 3: Metal2: 107737 shapes (passes 10778+9019+7682+47422+32836), density 18.6% to 38.1%, windows 29.8 to 42.8%, 139 s
    Wiring: PASS (47349 signal nets, 2 special nets, 901058 shapes identical)

Each layer's share over the die and in its worst window, in percent, for the
first pass (1.0 um from every listed net), the release fill and the fill of
release 1.2. Activ, GatPoly and TopMetal2 do not change:

=========  ============  ============  ============  ==============
Layer      Pass 1        Release 1.3   Release 1.2   Plan's margin
=========  ============  ============  ============  ==============
Metal1     45.9, 42.7    45.7, 42.3    45.7, 42.3    37.0, 29.0
Metal2     38.8, 31.3    38.1, 29.8    38.2, 29.8    37.0, 29.0
Metal3     40.6, 32.8    39.2, 30.1    40.3, 32.3    37.0, 29.0
Metal4     46.5, 37.3    42.6, 30.8    45.7, 35.1    37.0, 29.0
Metal5     51.3, 39.3    47.7, 32.0    51.2, 38.8    37.0, 29.0
TopMetal1  43.7          43.7          42.9          27.0
=========  ============  ============  ============  ==============

Against the first pass, the wide keep-out of 809 nets costs Metal4 3.9 points
over the die and 6.5 in its worst window, Metal5 3.6 and 7.3, Metal3 1.4 and
2.7, and Metal2 0.7 and 1.5. Every density keeps the plan's margins
(*Hogfish-SHP Density Fill*, Targets), and Metal2 and Metal3 have the least
left, 0.8 and 1.1 points in their worst windows. ``make fill-timing`` then fails, because 208 setup endpoints under
1.5 ns in func, capture and mbist lose more than 0.1 ns::

    Fill timing:   loses 0.2438 ns in func/capture/mbist, u_engine.u_ring_ops.commit_same$_DFF_P_/Q (without fill u_engine.u_ring_ops.forward_next_b$_DFF_P_/Q) to u_engine.u_wheel.active[13]$_DFFE_PN0P_/D, 1.2741 ns without fill, 1.0303 ns with fill
    Fill timing: FAIL (func slow: 208 setup endpoints under 1.5 ns lose more than 0.1 ns, up to 0.2438 ns at u_engine.u_wheel.active[13]$_DFFE_PN0P_/D)

The worst setup slack with the fill is 0.665 ns against 0.708 ns for the 1.2
fill. The worst path, ``view_group[3]`` to ``commit_tail[4]``, loses 92 ps
where it lost 49 ps, because its nets keep only 1.0 um on their own layer now
and none of them grew by 10%. The largest loss falls from 0.593 to 0.244 ns
and the endpoints over 0.1 ns from 385 to 208.

Not met
-------

The limit of 0.1 ns is not met. Three kinds of keep-out were tried, every
listed net alike (A), by size (B) and by the measured loss (C, D, 1.3). The
one that widened every net of a losing path still left 0.173 ns and broke the
density rule. The loss left is in the launch clock branches and in the ECO's
small cells on long nets, which the grounded bound charges for fill 4 um
away. The item is listed as pending with 0.244 ns. The floating fill, which
is not extracted, adds less than the grounded bound.

Each pass takes about 4 minutes for the four timing sessions side by side
and 5 minutes for the plan, so ``make fill`` took about 35 minutes on 4
threads, against 6 minutes for release 1.2's single pass.
