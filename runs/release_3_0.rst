Hogfish-SHP 133: release 3.0
============================

Release 3.0 is the first release of the speed grade ``hogfish133``, the
function of release 1.1 at 44 rate groups laid out to close at 7.5 ns in
release 1.x's outline, with release 1.x's pins and supply taps. Its layout,
fill and views were built from a fresh clone of commit 5945910 with an empty
``build/``. The commits after it up to the release commit d5cc7f5 change
the count of errors at which the netlist ``tap_mbist`` run stops, the pin
of one bad-view case, the pending list and the recorded figures, and no
input of a stage. This record gives each figure by the run that made it.

Runs
----

* ``make -j2 hogfish133-signoff THREADS=7 SIGNOFF_ARGS=--record`` at
  5945910: 8 of 10 steps passed, in 9,330 s.
* ``signoff run signoff/hogfish133.toml --release -j 8`` at 1fbb9f8:
  SIGNOFF PASS with 30 checks, in 2,529 s.
* ``make BLOCK=hogfish133 test-check-views`` at d5cc7f5: 16 of 16 bad views
  refused, in 179 s.
* ``make BLOCK=hogfish64 final THREADS=4`` at 5945910: the derivative
  rebuilt, in about 11 minutes.

The make target was started without ``--record`` on the empty ``build/``,
stopped after 19 minutes and started again with it, so that the sign-off step
would record; the second start took the stages already built by their keys.
The time is that of both. Of its sign-off step's checks, 28 passed. ``record`` failed only because the pending row
``hogfish133:record`` had nothing left under it. ``faults`` caught 13 of
14: the netlist ``tap_mbist`` run without the macro hold failed, but the
bench stops at its tenth error, and that netlist fails exactly ten reads of
its read-back after scan mode, so the count line that the fault looks for was
not printed. Commit 1fbb9f8 raises the bench's error limit for that run
(``+max_errors``) and removes the row. On the same build the
netlist without the hold then printed::

    512 profiles and 44 periods read back after scan mode in 102556 cycles, 10 errors
    Macro hold: PASS (the read-back after scan mode fails on the netlist without the macro hold)

The ``--release`` run followed on the same build.

Sign-off report
---------------

::

    signoff run signoff/hogfish133.toml --release -j 8
    PASS  slack        84 of 84 items passed, 739 s
    PASS  clocks       44 of 44 items passed, 950 s
    PASS  lvs          15 of 15 items passed, 1418 s
    PASS  mutants      2 of 2 items passed, 1515 s
    PASS  drc          3 of 3 items passed, 1558 s
    PASS  faults       14 of 14 items passed, 962 s
    PASS  record       24 of 24 items passed, 0 s
    SIGNOFF PASS hogfish133: 30 passed; not applicable: lock, frozen, rebuilt, levels

    figures: synth_cells=34924 die_area_um2=3.0702e+06 cell_area_um2=7.3924e+05
      power_mw=67.611 period_ns=7.5 setup_slack_ns=0.2598 hold_slack_ns=0.10417
      decisions_per_us=44.44

Own steps
---------

The steps of ``make hogfish133-signoff`` after its sign-off step, at
5945910::

    Signoff: fill-timing FAILED      997 endpoints lose more than 0.1 ns, up to 0.4075 ns
    Scan shift: PASS (23623 unloaded bits checked on 8 chains)
    MBIST: PASS (status 001)
    Start-up: PASS (12 runs in 1 forms on the netlist ... (sha256 696070f101e5))
    Start-up: PASS (5 runs in 1 forms on the netlist ... (sha256 696070f101e5))
    Power ratio: PASS (idle 4.354 mW is 11.3% of full load 38.446 mW, limit 15%)
    Current density: PASS (worst 14.9% of the limit on TopVia1 at 1.25 times the workload's power, budget 70%)
    check utilization: PASS (0.594 of the core (cells 739241 um2, macros 1040813 um2), at most 0.6)
    Spare check: PASS (364 spares in 16 clusters, each with its own tie cell)
    Views check: 42 passed, 0 failed
    Integration tables: PASS (doc/integration.rst matches the views)
    Abstract: PASS (macro hogfish of 1880.16 x 1632.96 um, 98 signal pins and 6 VDD and 6 VSS supply taps alike in 1.x and hogfish133, obstructions not compared)
    Signoff: 8 passed, 2 failed

The second failed step is the sign-off step of that make run, whose two
failures are described above and which the ``--release`` run replaces. The
views' reach check, which failed on the working build of the same layout,
passed: it now cuts the test chip's rows within 5 um of the block, so its
antenna repair can no longer put a cell against the block's edge. The
MBIST line is the locked netlist bench's, which clocks the core at 8.333 ns
with zero delay. It proves the sequence through the TAP on the final
netlist, and MBIST at 7.5 ns rests on the timing of the mbist mode, which
sign-off's ``slack`` check passed at both corners.

``make BLOCK=hogfish133 test-check-views`` first counted 15 of 16, because
its slid-pin case moved ``eligible_queue[4]``, which had a neighbour below
it only with the pin placer's order of the first pass. With release 1.x's
pins the case slides ``eligible_queue[0]``, as for ``hogfish``, and the run
at d5cc7f5 refused all 16 bad views.

Figures
-------

========================================  ===========================  ===========================
Figure                                    Value                        Run
========================================  ===========================  ===========================
Setup, four modes, slow and fast          +0.260 ns                    sign-off ``slack``
Hold, four modes, slow and fast           +0.104 ns                    sign-off ``slack``
Clock latency and skew, slow              2.128 ns and 0.161 ns        sign-off ``clocks``
Port skew                                 0.086 ns                     sign-off ``clocks``
Static IR drop                            0.44% (5.26 mV)              sign-off ``ir``
Workload power, macros in it              67.6 mW, 15.5 mW             sign-off ``power``
Cells synthesized, placed                 34,924, 46,579               sign-off ``size``, ``placement``
Die area                                  3,070,226 um2                sign-off ``goals``
Decisions                                 333.3 per 1,000 cycles,      sign-off ``bench``
                                          44.44 a microsecond
Due latency, move cost                    13 cycles, 0 cycles          sign-off ``bench``
Lines and branches                        99.53%, 99.43%               sign-off ``coverage``
Mutants, all and control                  86.7%, 95%                   sign-off ``mutants``
Review faults                             14 of 14                     sign-off ``faults``
Setup with the fill, worst mode           +0.135 ns                    ``make fill-timing``
Hold at the worse bound, fast             +0.104 ns                    ``make fill-timing``
Largest setup loss to the fill            0.4075 ns, 997 over 0.1 ns   ``make fill-timing``
Lowest fill windows, Metal2 to Metal5     29.4, 29.4, 31.6, 33.7%      fill stage, ``fill.log``
Scan shift                                23,623 bits                  ``make test-dft``
MBIST through the TAP                     status 0x001                 ``make test-dft``
Netlist start-up, four-state and random   12 of 12, 5 of 5             ``make start-up-netlist``
Idle power over full load, at 7.5 ns      11.3%                        ``make power-ratio``
Supply current density, at 7.5 ns         14.9% (TopVia1)              ``make current-density``
Utilization of the core                   0.594                        ``make check-layout-floorplan``
Macro clock lead, slow, routed            0.898 and 0.902 ns           ``make views``, clock branches
Spare cells                               364 in 16 clusters           ``make check-spares``
Views read back                           42 of 42                     ``make check-views``
Abstract against release 1.x's            equal                        ``make check-abstract``
CI, ``.ci/run`` with an empty HOME        13 of 13, 1,790 s            CI on commit d5cc7f5
========================================  ===========================  ===========================

The routed DEF has the sha256 prefix 1e23cf0dbdb9 and the final netlist
696070f101e5. Sign-off's slack on that layout (+0.2598 ns, +0.1042 ns)
equals that of the working build of commit 4685eca.

Worst paths
-----------

Setup, func mode (capture and mbist alike), slow corner, the wheel's first
tournament stage::

    Startpoint: u_engine.u_wheel.serve_group[3]$_DFF_P_
    Endpoint: u_engine.u_wheel.stage1_index[7][0]$_DFF_P_
      2  115.5013    1.4744    1.2006    5.0452 ^ _32234_/Y (sg13g2_nor2_1)
      8.7475   data arrival time
      9.0073   data required time
      0.2598   slack (MET)

A ``nor2_1`` drives a 115 fF net of about 500 um between x = 954 and 1,374 um
there, with a transition of 1.47 ns and 1.20 ns of delay, against 6.51 ns
from the launch clock to the data pin. The repair at global route, with its
margin of 0.8 ns, left that driver as it was. The same net is the largest single loss to the fill (below).

Hold, every mode, fast corner, the TAP's data register::

    Startpoint: tdi (input port clocked by tck)
    Endpoint: u_tap.dr_shift[31]$_DFFE_PN0P_
      0.3123   data arrival time
      0.2081   data required time
      0.1042   slack (MET)

Paths by class
--------------

``scripts/path_classes.tcl`` timed the release layout in func mode with the
parasitics without fill at both corners. It reads the kit's cell library,
where sign-off reads the platform's copy, so its slow setup lies 0.18 ns under
sign-off's (WNS +0.081 against +0.260 ns). Worst slack in ns:

===================  ===================  ============  ============  ============
Class                Setup, slow          Hold, slow    Setup, fast   Hold, fast
===================  ===================  ============  ============  ============
C1, C2, C3 reads     0.587, 0.583, 0.573  0.777 and up  4.847 and up  0.275 and up
P, D reads           0.754, 0.323         0.707 and up  4.809 and up  0.258 and up
L1, L2, MV reads     0.764, 0.765, 1.354  0.721 and up  4.900 and up  0.264 and up
NF, EF reads         1.457, 2.047         0.697 and up  5.182 and up  0.255 and up
Macro inputs         1.380 and up         0.248 and up  5.087 and up  0.111 and up
Wheel, first stage   0.081                0.833         4.493         0.296
Wheel, second stage  1.506                0.501         5.057         0.166
D's address          3.670                1.498         5.869         0.539
Credit bypass        1.045                0.666         4.743         0.241
Notification FIFO    1.457                0.329         3.395         0.103
Eligible FIFO        1.635                0.526         2.751         0.161
Eligible outputs     2.209                0.465         3.011         0.144
===================  ===================  ============  ============  ============

Read setup, macro input setup and macro input hold hold together at both
corners with the macro clock lead of the routed tree, 0.898 ns on the
always branch and 0.902 ns on the engine branch at the slow corner (0.419
and 0.432 ns at the fast corner), from the views' clock branch tables. D's read, with 0.323 ns,
is the tightest macro read. The eligible outputs keep 2.2 ns of their 3.5 ns
at the slow corner and hold 0.144 ns at the fast corner, with the pin
registers on the balanced engine branch.

The fill's setup loss
---------------------

With the fill counted as grounded, setup stays positive in every mode
(+0.135 ns) and hold holds at the worse bound, but 997 endpoints under
1.5 ns lose more than 0.1 ns::

    Fill timing: func slow setup WNS 0.2598 ns without fill, 0.1345 ns with fill, -125.3 ps
    Fill timing: func slow: the 997 losses over 0.1 ns split on average into launch +0.0591, capture -0.0515, data +0.1385 ns
    Fill timing:   loses 0.4075 ns in func/mbist, u_mbist.bist_enable$_DFF_PN0_/Q to u_engine.u_mem_mv.g_256x16.u_macro/A_BIST_MEN,
      1.6844 ns without fill, 1.2769 ns with fill; launch +0.0666, capture -0.0380, data +0.3789

The worst path of each of the 997 endpoints was taken again in a scratch
session with both SPEFs, and the arrival at each stage compared. 862 paths
keep the same pins with the fill. The net of ``_32234_`` above, whose
slack without the fill lay outside the keep-out window, is on 425 of them
and loses up to 0.479 ns there by itself, and the ``a22oi_1`` behind it
another 0.125 ns on 406. Past those two, the loss is spread: 142 drivers
lose more than 30 ps on some path and 10 more than 100 ps. By that split, a
repair of every driver that loses more than 20 ps (224 cells), taking 60% of
its loss away, would bring about 515 of the 862 endpoints under the limit.
That figure is an estimate from the split, not a run.

A fourth method was tried after the release, in the working build at
52e1ef0: a repair transition of 1.2 ns on every net, from placement on
(``make BLOCK=hogfish133 BUILD=build/hogfish133/trialslew12
REPAIR_SLEW_NS=1.2``, with the fill and its timing in the same folder). It
holds the net of ``_32234_`` (1.47 ns) and 287 pins of the release layout
that are over 1.2 ns, at far less area than the 0.8 ns trial. It routed with
0 violations at 0.598 of the core, but Metal3's lowest fill window fell to
28.7%, under the fill plan's margin of 29.0%, and the loss grew::

    Fill timing: func slow setup WNS 0.5168 ns without fill, 0.1508 ns with fill, -366.1 ps
    Fill timing: func slow: the 1061 losses over 0.1 ns split on average into launch +0.0324, capture -0.0260, data +0.1241 ns
    Fill timing:   loses 0.4749 ns in func/capture/mbist, u_engine.u_credit.decision_stage_valid[7]$_DFF_PN0_/Q
      to u_clocking.wheel_request$_DFF_PN1_/D, 1.6455 ns without fill, 1.1706 ns with fill

Setup without the fill rose by 0.257 ns on the same timer that matched
sign-off on the release layout, but the worst loss moved to a path that
lay outside the keep-out window, as before, and 1,061 endpoints lose more
than 0.1 ns against 997. Shift setup fell to +1.503 ns. The trial was not
taken, and the item stays pending with the release's figure.

The other blocks
----------------

The release clone also rebuilt the released blocks. Release 1.1's netlist
``build/eco/final/final.v`` has the sha256 prefix 4f28f6ec13c9 and the
filled DEF ``build/eco/fill/final.def`` c9b728a954c3, those of release 1.3,
byte for byte. ``make BLOCK=hogfish64 final THREADS=4`` gave the derivative's
routed DEF 847b41318e05 and final netlist e28f410679c1, those of release 2.0
and 2.1, byte for byte. The derivative's mutant draw ran again with
``--only mutants`` on the working build: 25 of 30, with the same verdict on
survivor 6, so its 'tool:' row stands.

Layout
------

The picture ``doc/images/hogfish133_layout.png`` is this routed layout
without the fill, drawn by ``make BLOCK=hogfish133 layout-picture`` in the
release clone.

Not run or not met
------------------

* ``make fill-timing`` fails its limit of 0.1 ns (pending), with setup and
  hold passing with the fill.
* The own steps ran at 5945910, and the ``--release`` run at 1fbb9f8. The
  commits between them change no input of those steps.
* The netlist MBIST run is at 8.333 ns with zero delay, as the locked bench
  sets it.
* The typical corner's paths by class were not taken.
