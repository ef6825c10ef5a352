Hogfish-SHP 64: release 2.1
===========================

Release 2.1 of ``hogfish64`` changes only the density fill of release 2.0.
Its layout, fill and views were built from a fresh clone of commit 76392be
with an empty ``build/``, and the commits after it up to the release change
only documents, records and the pending list. This record gives each figure
by the run that made it.

Runs
----

===================================================  =====================  ========
Command, from the clone's root                       Result                 Time
===================================================  =====================  ========
``make hogfish64-signoff THREADS=8``                 9 of 10 steps passed   4,957 s
``signoff run signoff/hogfish64.toml --release -j    SIGNOFF FAIL, 30       1,656 s
8``                                                  passed, mutants failed
===================================================  =====================  ========

The sign-off step of ``make hogfish64-signoff`` ended in SIGNOFF OPEN with 30
checks passed and the mutant draw open. Its record check passed 23 of 23
figures against ``runs/signoff.csv``, so no ``--record`` run followed. The
step that failed is ``make fill-timing``, on its loss limit (pending). The
``check-views`` step passed 42 of 42 read-backs and its tables check at the
release commit itself, since the notes' tables had been taken from a build of
the same fill. ``check-survivor6`` passed.

The routed database before the fill is that of release 2.0 byte for byte:
the final DEF has the sha256 prefix 847b41318e05 and the final netlist
e28f410679c1, and the synthesized netlist a837a69ac548. The filled DEF is
89ae8258ff90, the same as the fill of the trial on a copy of the release 2.0
build (*Hogfish-SHP 64: the fill's path loss and Metal3's central window*,
Taken into release 2.1). The sign-off's frozen check holds the filled DEF to
the routed DEF before the fill.

Sign-off report
---------------

::

    make hogfish64-signoff, sign-off step (all others PASS)
    PASS  frozen       15 of 15 items passed, 206 s
    OPEN  mutants      1 of 2 items passed, 556 s
            fail all: 83.333 % (at least 85), 25 of 30 caught (0 others proved equivalent, 1 set aside)
    PASS  drc          3 of 3 items passed, 1430 s
    PASS  faults       25 of 25 items passed, 457 s
    PASS  record       23 of 23 items passed, 0 s
    SIGNOFF OPEN hogfish64 (not signed off): 30 passed; open: mutants; not applicable: lock, rebuilt, levels

    --release (all others PASS)
    PASS  frozen       15 of 15 items passed, 189 s
    FAIL  mutants      1 of 2 items passed, 973 s
    PASS  faults       25 of 25 items passed, 677 s
    PASS  record       23 of 23 items passed, 0 s
    SIGNOFF FAIL hogfish64 (not signed off): 30 passed; failed: mutants; not applicable: lock, rebuilt, levels

    figures: setup_slack_ns=1.2919 hold_slack_ns=0.098982 ir_drop_pct=0.42 utilisation_pct=64.2
      die_area_um2=3326078 synth_cells=41909 placed_cells=56628 mutants_percent=83.3 control_mutants_percent=85.0
      cells_added=0 cells_removed=0 cells_resized=0 cells_moved=0 nets_rerouted=1

The frozen check's ``nets_rerouted`` figure reads 1, as it did for release
1.2, although the check's items find no change.

Mutant draw
-----------

The draw is that of release 2.0, with survivors 6, 8, 9, 19 and 29 and
mutant 7 set aside by the command's rule. The rule gives no verdict on
survivor 6, whose prover stops at a CPU limit of 21 s that ``patience`` does
not raise, so the row in ``signoff/pending`` now starts with 'tool:'. ``make
BLOCK=hogfish64 check-survivor6`` stands in for the rule on that survivor,
and passed in the run::

    Pins: PASS (12 runs alike at every output and enabled macro port, 102 s)

It was seen to fail on mutants 29 and 13 (*Hogfish-SHP 64: survivor 6 and its
own check*). This was the third attempt at the bar of 26 of 30, after the
first pass's draw and the tests of release 2.0, and the draw still counts 25.
No further attempt follows, and the derivative is not signed off on this
item. The answers for 8, 9, 19 and 29 stand (*Hogfish-SHP 64: tests for the
surviving mutants*).

Worst paths
-----------

The worst paths are those of release 2.0, on the same routed DEF. Setup,
func mode, slow corner, the read of the credit macro C1 into its read
register::

    Startpoint: u_core.u_engine.u_mem_c1.g_512x32.u_macro
    Endpoint: u_core.u_engine.u_mem_c1.a_q[3]$_DFFE_PP_
      8.5811   data arrival time
      9.8730   data required time
      1.2919   slack (MET)

Hold, func mode, fast corner, a byte mask register into C2's port B::

    Startpoint: u_core.u_engine.u_port_c2_b.mask[27]$_DFFE_PP_
    Endpoint: u_core.u_engine.u_mem_c2.g_512x32.u_macro (B_BM[27])
      1.0659 ^ u_core.u_engine.u_mem_c2.g_512x32.u_macro/B_BM[27]
      0.0990   slack (MET)

Own checks
----------

The steps of ``make hogfish64-signoff`` after its sign-off step::

    Signoff: fill-timing FAILED      25 endpoints lose more than 0.1 ns, up to 0.1689 ns
    Scan shift: PASS (26567 unloaded bits checked on 8 chains)
    MBIST: PASS (status 001)
    Start-up: PASS (12 runs in 1 forms on the netlist ... (sha256 e28f410679c1))
    Start-up: PASS (5 runs in 1 forms on the netlist ... (sha256 e28f410679c1))
    Power ratio: PASS (idle 4.244 mW is 10.9% of full load 38.966 mW, limit 15%)
    Current density: PASS (worst 14.1% of the limit on TopVia1 at 1.25 times the workload's power, budget 70%)
    Floorplan check passed
    Spare check: PASS (444 spares in 20 clusters, each with its own tie cell)
    Views check: 42 passed, 0 failed
    Integration tables: PASS (doc/integration.rst matches the views)
    Pins: PASS (12 runs alike at every output and enabled macro port, 102 s)
    Signoff: 9 passed, 1 failed

The random netlist run of ``ring_config`` took 1,306 s of its 1,800 s
limit, and that of ``tap_mbist``, which now reads back every profile and
period, 324 s.

Figures
-------

========================================  ===================  ===========================
Figure                                    Value                Run
========================================  ===================  ===========================
Setup, four modes, slow and fast          +1.292 ns            sign-off ``slack``
Hold, four modes, slow and fast           +0.099 ns            sign-off ``slack``
Static IR drop                            0.42% (5.04 mV)      sign-off ``ir``
Workload power, macros in it              67.0 mW, 14.0 mW     sign-off ``power``
Cell area, utilization                    869,118 um2, 64.2%   sign-off ``placement``
Die area                                  3,326,078 um2        sign-off ``goals``
Lines and branches                        99.53%, 99.43%       sign-off ``coverage``
Mutants, all and control                  25 of 30, 17 of 20   sign-off ``mutants``
Review faults                             25 of 25             sign-off ``faults``
Frozen against the routed DEF             15 of 15, 0 cells    sign-off ``frozen``
                                          changed
Setup and hold with the fill              +1.204, +0.099 ns    ``make fill-timing``
Largest setup loss to the fill            0.1689 ns, 25 over   ``make fill-timing``
Lowest fill windows, Metal2 to Metal5     29.98, 29.25,        fill stage, ``fill.json``
                                          30.08, 34.67%
Scan shift                                26,567 bits          ``make test-dft``
MBIST through the TAP                     status 0x001         ``make test-dft``
Netlist start-up, four-state and random   12 of 12, 5 of 5     ``make start-up-netlist``
Idle power over full load                 10.9%                ``make power-ratio``
Supply current density                    14.1% (TopVia1)      ``make current-density``
Spare cells, reach                        374 um, 98.2%        ``make check-spares``
Views read back                           42 of 42             ``make check-views``
Survivor 6 against the design             12 of 12 runs alike  ``make check-survivor6``
CI, ``.ci/run`` with an empty HOME        12 of 12, 848 s      CI on commit 76392be
========================================  ===================  ===========================

Fill timing of the run::

    Fill timing: func slow setup WNS 1.2919 ns without fill, 1.2037 ns with fill, -88.1 ps
    Fill timing: func slow hold WNS 0.2783 ns without fill, 0.3193 ns with fill, +41.0 ps
    Fill timing: func slow: 257 setup endpoints under 1.5 ns, 25 lose more than 0.1 ns, the most 0.1689 ns
      from u_core.u_engine.u_ring_ops.commit_kind[0]$_DFF_P_/Q to u_core.u_engine.u_wheel.due[31][0]$_DFFE_PN0P_/D;
      launch +0.0771, capture -0.0494, data +0.1412
    Fill timing: FAIL (func slow: 25 setup endpoints under 1.5 ns lose more than 0.1 ns, up to 0.1689 ns at u_core.u_engine.u_wheel.due[31][0]$_DFFE_PN0P_/D)

Three methods have been tried on the derivative's fill loss: the repair
transition of 0.8 ns, keep-outs by the path's loss, and the narrower clock
keep-out that this release takes for Metal3's margin. The item stays pending
at 0.1689 ns, 4.4 ps over release 2.0's 0.1645 ns, because the clock nets
now let the fill come 1.0 um from their footprints. What limits it is the
fill above and below the slow paths' nets, whose keep-out breaks Metal3's
window margin.

Layout
------

The picture of the derivative, ``doc/images/hogfish64_layout.png``, is the
routed layout of release 2.0 without its fill, which is also that of
release 2.1.

The 1.x build
-------------

A clean clone of the release commit 76392be with an empty ``build/`` ran
``make final eco-final fill THREADS=4`` in 1,267 s. The 1.1 netlist
``build/eco/final/final.v`` has the sha256 prefix 4f28f6ec13c9 and the filled
DEF ``build/eco/fill/final.def`` c9b728a954c3, those of release 1.3, byte for
byte. A clone of commit 9aec9be, which already had the new fill stage, gave
the same two files in 1,281 s.

Not run or not met
------------------

* The mutant draw is open at 25 of 30, so the release bars fail. The row's
  reason is a fault of the command on survivor 6, for which the project's own
  pin check stands in.
* ``make fill-timing`` fails its limit of 0.1 ns (pending).
* The filled GDS is not the trial's byte for byte, since its sha256 differs,
  while the filled DEF is. KLayout's layout comparison found the two GDS
  files the same in cells, layers and shapes.
* ``make signoff`` of ``hogfish`` was not run again in this work. Its bench
  now carries the complete read-back of ``tap_mbist``, and ``signoff run
  signoff/hogfish.toml --only design,bench`` passed 17 of 17 on the release
  commit. ``--only faults`` passed 14 of 14 with ``macro_hold`` on the
  commit that added that fault, and was not run again at the release commit.
