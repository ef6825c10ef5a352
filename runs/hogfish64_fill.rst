Hogfish-SHP 64: the fill's path loss and Metal3's central window
================================================================

The derivative's first fill, on its first routed layout, left two items open
(*runs/hogfish64_first_pass*). ``make fill-timing`` lost up to 0.2096 ns at
``commit_tail[5]`` with the fill counted as grounded, and Metal3's lowest
window was 28.9%, under the fill plan's margin of 29.0%. This record finds
the cause of each on the same layout (final stage key 164c9fc0bcb539a5) and
tries changes of the fill stage on it. The changes were then tried on the
layout of release 2.0 and were not taken into it (On the released layout).

Every run below filled, extracted and timed that layout with the Makefile
into folders of its own, for example::

    make BLOCK=hogfish64 THREADS=4 FILL=<run>/fill FILL_EXTRACT=<run>/fill_extract \
      FILL_TIMING=<run>/fill_timing FILL_TIMING_SIGNOFF=<run>/report.json fill-timing

The sign-off report of the first pass had been replaced by later runs, so
its 24 setup and hold figures were taken from the first fill's timing
sessions into a report of their own. Every run's calibration agreed with
them to 0.0 ps. A run takes 18 to 20 minutes on 4 threads.

Where the loss goes
-------------------

The worst path was timed net by net in a session of the timer that read the
first fill's DEF and the func constraints, and listed the arrival at every
pin of the worst path to the endpoint with each of the two slow-corner
parasitics in turn. The fill's capacitance comes from the fill stage's third
pass, which timed the fill that was taken:

================== ============ ============ ======== ==============
Driver's net       Without (fF) Added (fF)   Added    Delay added
================== ============ ============ ======== ==============
``view_group[5]``  115.3        3.9          3.4%     18 ps, after
                                                      73 ps of clock
``_04117_``        7.7          0.3          3.6%     9 ps
``_04133_``        112.2        6.5          5.8%     46 ps
``net6926``        132.6        5.8          4.4%     62 ps
``_15749_``        15.1         0.9          5.8%     26 ps
``_15751_``        20.4         1.4          6.7%     17 ps
``_15781_``        28.5         1.1          3.9%     12 ps
Four other nets    18.6         0.8                   16 ps
================== ============ ============ ======== ==============

The data part of 0.210 ns is spread over eleven nets, and none grew by the
10% that the fill stage asks before it widens a net's keep-out, so every one
of them kept only 1.0 um. The path had 1.67 ns of slack without fill, so its
nets joined the list only in the second pass, when the fill took them under
1.5 ns. The next paths show the same: ``due_read[2]`` loses 0.203 ns through
twelve nets that grew by 0.0 to 8.7%, and ``commit_tail[0]`` 0.167 ns through
thirteen that grew by 0.0 to 7.7%.

Metal3's lowest window
----------------------

Each layer's lowest window was found with the fill stage's own window
functions on the routed GDS and the fill list. The keep-out areas below come from the same functions applied to the
wires that the stage keeps fill from. On
Metal2 to Metal5 it is the window at (800, 400) um in the middle of the die,
where Metal3 has 22.8% of its own shapes and the fill brought it to 28.88%.
The keep-out of the first fill's net list covers 36.2% of that window's
area, and the clock nets' wide keep-out alone 31.0%: 4.0 um around their
Metal3 wires and 2.0 um around their footprints on Metal2 and Metal4. The
clock nets with the most keep-out in the window are the trunk's inner nets,
such as ``clknet_3_1_0__00527_`` and ``clknet_7_3_0__00525_``, through their
Metal4 footprints. Fill plans of Metal2 to Metal4 alone with the first fill's
net list gave Metal3's window as 30.2% with the trunk's inner nets at 1.0 um,
29.9% with them at 4.0 um on their own layer only, 30.5% with every clock net
on its own layer only, and 29.5% with every clock net at 1.0 um beyond its
footprint.

Runs
----

The clock and path keep-outs of each run, the lowest window of Metal2 to
Metal5 in percent, and the fill timing of func at the slow corner. The clock
net figure is the launch part plus the capture part, averaged over the
endpoints that lose more than 0.1 ns, and the last column counts the func
endpoints at the slow corner whose hold is worse with the fill.

=== ========================================== ======================== ========= ======== ======== ========= ======
Run Keep-out                                   Metal2, 3, 4, 5 windows  Endpoints Largest  Clock    Worst     Hold
                                                                        over 0.1  loss     net      setup     worse
                                                                                  (ns)     (ps)     with fill
=== ========================================== ======================== ========= ======== ======== ========= ======
0   First fill, every clock net wide           30.0, 28.9, 30.0, 34.0   61        0.2096   +7       0.9165    273
A   Clock leaves wide, inner nets at 1.0 um    29.9, 30.0, 31.5, 37.6   76        0.3299   +20      0.9054    456
B   Clock leaves wide, inner nets 4.0 um on    29.9, 29.8, 30.3, 36.2   66        0.2327   +18      0.9178    404
    their own layer only
C   Every clock net at 4.0 um on its own       30.0, 29.5, 30.6, 35.3   64        0.2191   +11      0.9169    276
    layer and 1.0 um beyond its footprint
D   C, and nets of paths losing 0.08 ns wide   29.7, 28.7, 29.6, 33.4   7         0.1178   +7       0.9694    290
    where the fill added 1 fF
E   C, and those nets at 4.0 um on their own   29.9, 29.2, 30.1, 34.8   58        0.2017   +12      0.9290    286
    layer only
=== ========================================== ======================== ========= ======== ======== ========= ======

Run 0 is the first pass's own fill and timing. Runs A and B took the leaves
of the clock tree apart from its inner nets (A with the inner nets written
as near), C changed only the distance beyond the clock nets' footprint, and
D and E added the path rule to C. The first pass of C, D and E is the same
fill, byte for byte. C's copy counted
the clock nets as widened again in every pass, so its third pass repeated
the second pass's fill. Hold at the worse
bound is 0.1026 ns in every run.

* A and B restore Metal3's window, but the clock no longer nets to zero. The
  inner nets of the engine's and the wheel's branches are not shared by a
  path from one branch into the other, and in B the launch clock of the paths
  from ``forward_next_a`` and ``a_q[9]`` into the wheel's ``due`` registers
  arrives 60 to 64 ps later than their capture clock, against 33 to 37 ps in
  run 0. In A the path from ``read_ready`` into ``engine_request`` lost
  0.330 ns.
* C keeps the clock netted (``commit_tail[5]`` +0.0855 and -0.0853 ns) and
  Metal3's window at 29.5%. The launch and capture parts each grow by about
  12 ps, and the data part of ``commit_tail[5]`` by 9 ps.
* D widens 167 nets for their path's loss in its second pass, and its third
  pass finds no more to widen. It takes the largest loss to 0.1178 ns at
  ``due[63][9]`` (launch +0.083, capture -0.047, data +0.082 ns), but Metal3's
  window to 28.7% and Metal4's to 29.6%.
* E keeps fill off those nets on their own layer only. Every window keeps the
  plan's margin, and the largest loss falls only from 0.219 to 0.202 ns, so
  most of what D gains comes from the fill above and below the nets.

E is the best run that keeps every margin. With its settings in the
derivative's block file, ``make BLOCK=hogfish64 THREADS=4 fill-timing``
with the report above rebuilt the fill in the derivative's own folders in 18
minutes 25 seconds, and its filled DEF (SHA-256 281ebac430d8...), its net
list and its fill lists are those of run E, byte for byte. ``make fill``
printed::

    Fill nets: 3067 nets (0 kept from the pass before), 1482 with the wide keep-out, widened 288 more; largest path loss 0.3743 ns through _35600_
    Fill nets: 167 nets with the path keep-out, on paths that lost 0.08 ns or more where the fill added 1.0 fF or more
    Fill: pass 2: Metal3: 81168 shapes (passes 11439+7355+4074+24845+33455), density 22.1% to 37.7%, windows 29.2 to 42.4% (lowest at 800, 400 um), 33 s
    Fill: pass 3: no net lost 0.04 ns or more to the fill of pass 2, which stands
    Wiring: PASS (53989 signal nets, 2 special nets, 1013192 shapes identical)
    Fill extract: slow: wire capacitance 644.0 pF without fill, 693.8 pF with fill, +49.8 pF (+7.73%) over 53989 nets

and ``make fill-timing``::

    Fill timing: func slow: 327 setup endpoints under 1.5 ns, 58 lose more than 0.1 ns, the most 0.2017 ns from u_core.u_engine.u_ring_ops.view_group[5]$_DFF_P_/Q to u_core.u_engine.u_ring_ops.commit_tail[5]$_DFF_P_/D, 1.6735 ns without fill, 1.4718 ns with fill; launch +0.0851, capture -0.0849, data +0.2014
    Fill timing: func slow: the 58 losses over 0.1 ns split on average into launch +0.0653, capture -0.0534, data +0.1109 ns
    Fill timing: FAIL (func slow: 58 setup endpoints under 1.5 ns lose more than 0.1 ns, up to 0.2017 ns at u_core.u_engine.u_ring_ops.commit_tail[5]$_DFF_P_/D)

Densities before and after
--------------------------

Die and lowest window in percent, from each fill's ``fill.json``:

========= ============ ============ ==============
Layer     First fill   Run E        Plan's margin
========= ============ ============ ==============
Activ     37.7, 36.8   37.7, 36.8   37.0, 29.0
Metal1    46.4, 43.6   46.4, 43.6   37.0, 29.0
Metal2    37.5, 30.0   37.5, 29.9   37.0, 29.0
Metal3    37.5, 28.9   37.7, 29.2   37.0, 29.0
Metal4    39.5, 30.0   40.2, 30.1   37.0, 29.0
Metal5    46.6, 34.0   47.2, 34.8   37.0, 29.0
TopMetal1 43.9, 43.4   43.9, 43.4   27.0
TopMetal2 41.6, 40.8   41.6, 40.8   27.0
========= ============ ============ ==============

Not met
-------

The limit of 0.1 ns is not met, and the item stays pending at 0.2017 ns with
58 endpoints. What limits it is the fill above and below the nets of the
slow paths. Keeping it 2.0 um off their footprints gives 0.118 ns (run D)
but takes Metal3's central window under the plan's margin, and that window
already gives its density to the clock keep-out. Of the 7 endpoints that D
leaves over the limit, 5 have a data part over 0.1 ns, so even D would not
meet the limit.

The 1.x fill
------------

The new rules acted only through settings that ``hogfish`` leaves at 0 or
unset, and a clean build of ``hogfish`` with them, ``make final fill
THREADS=4`` in 21 minutes 5 seconds, gave the netlist and filled DEF of
release 1.3 byte for byte (4f28f6ec13c9 and c9b728a954c3).

On the released layout
----------------------

The layout of release 2.0 carries the spare cells and the repair transition
of 0.8 ns (*Hogfish-SHP 64: repair to a tighter transition for the fill*).
Its fill, made by the fill stage without these changes, keeps Metal3's
central window at 28.97%, 0.03 points under the plan's margin. Run E's fill
stage was run on a copy of that layout's build, with the release's sign-off
report, and compared with the released fill:

============================  ===============  ===============
Figure                        Released fill    Run E's stage
============================  ===============  ===============
Metal2, 3, 4, 5 windows (%)   30.14, 28.97,    29.98, 29.25,
                              29.90, 33.95     30.08, 34.67
Endpoints over 0.1 ns         25               25
Largest loss (ns)             0.1645           0.1689
Clock net, average (ps)       +22              +26
Worst setup with fill (ns)    1.200            1.204
Hold at the worse bound (ns)  0.099            0.099
============================  ===============  ===============

Run E's stage restores Metal3's margin on the released layout too, but it
loses 4 ps more at the worst endpoint and 4 ps more in the clock's part of
the split. It was measured while the release was being built from a clean
checkout, and taking it would have meant filling, timing and signing off
that layout again. Release 2.0 keeps the fill stage as it was, and lists
Metal3's window as open with this record as its reason. The changes of the
stage are not in the repository.

Taken into release 2.1
----------------------

Release 2.1 takes run E's stage, with the clock nets' keep-out of run C and
the path keep-out of 4.0 um on the net's own layer, into the fill stage and
the derivative's block file. The stage was written again from this record,
since the code of the runs above had not been kept. On a copy of the build of
release 2.0 (routed DEF 847b41318e05, netlist e28f410679c1), with the
release's sign-off report, ``make BLOCK=hogfish64 THREADS=4 fill-timing``
rebuilt the fill in 20 minutes. Its net lists are those of run E's
stage on the released layout byte for byte, and so are its fill shapes and
filled DEF (89ae8258ff90). ``make fill`` printed::

    Fill nets: 2914 nets (0 kept from the pass before), 1494 with the wide keep-out, widened 268 more; largest path loss 0.3884 ns through _25548_
    Fill nets: 1226 clock nets with the clock keep-out
    Fill nets: 129 nets with the path keep-out, on paths that lost 0.08 ns or more where the fill added 1.0 fF or more
    Fill: pass 2: Metal3: 81654 shapes (passes 10702+7190+4017+25229+34516), density 22.2% to 37.4%, windows 29.3 to 41.0% (lowest at 800, 400 um), 34 s
    Fill: pass 3: no net lost 0.04 ns or more to the fill of pass 2, which stands
    Wiring: PASS (56756 signal nets, 2 special nets, 1035210 shapes identical)

Every layer keeps the plan's margins. Lowest windows in percent, from the
fill's ``fill.json``:

========= ============= =============
Layer     Release 2.0   Release 2.1
========= ============= =============
Metal2    30.14         29.98
Metal3    28.97         29.25
Metal4    29.90         30.08
Metal5    33.95         34.67
========= ============= =============

``make fill-timing`` still fails its loss limit::

    Fill timing: func slow: 257 setup endpoints under 1.5 ns, 25 lose more than 0.1 ns, the most 0.1689 ns from u_core.u_engine.u_ring_ops.commit_kind[0]$_DFF_P_/Q to u_core.u_engine.u_wheel.due[31][0]$_DFFE_PN0P_/D, 1.6502 ns without fill, 1.4813 ns with fill; launch +0.0771, capture -0.0494, data +0.1412

The worst setup with the fill is +1.2037 ns in func, capture and mbist at the
slow corner, and hold at the worse bound is +0.0990 ns at the fast corner. The
sign-off's frozen check on the same build passed 15 of 15 items against the
routed DEF, with no cell added, removed, resized or moved. Its
``nets_rerouted`` figure reads 1, as it did for release 1.2.

Not checked
-----------

* The runs A to E are those of the first layout. On the released layout
  only run E's stage was tried.
* The floating fill is still not extracted. Every loss above is the grounded
  bound.
* The derivative's sign-off and its other checks were run on this fill in
  the build of release 2.1, not in the runs above.
