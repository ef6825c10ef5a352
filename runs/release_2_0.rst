Hogfish-SHP 64: release 2.0
===========================

Release 2.0 is the first release of ``hogfish64``. Its layout was built from a
fresh clone of commit c9aa9b2 with an empty ``build/``, and the commits after
it up to the release change only documents, records and the pending list.
This record gives each figure by the run that made it.

Runs
----

===================================================  ====================  ========
Command, from the clone's root                       Result                Time
===================================================  ====================  ========
``make hogfish64-signoff THREADS=8``                 6 of 9 steps passed   4,973 s
``signoff run signoff/hogfish64.toml --record``      SIGNOFF OPEN, 28      1,952 s
``signoff run signoff/hogfish64.toml --release``     SIGNOFF FAIL, 29      1,178 s
``make BLOCK=hogfish64 check-views`` at the          42 of 42, tables pass \-
release commit, on the same build
===================================================  ====================  ========

``make hogfish64-signoff`` ran its own sign-off step first, which ended in
SIGNOFF FAIL on the record alone (21 of 23 figures within 2% of the first
pass), with the mutant draw open and 28 checks passed. The spare cells and
the repair transition moved the setup slack from 1.039 to 1.292 ns and the
cell area from 839,254 to 869,118 um2. The ``--record`` run renewed the
derivative's rows of ``runs/signoff.csv``, and the ``--release`` run then
compared with them. ``--release --record`` in one run is refused by the
command.

The layout, fill and views of this build are those of the trial with the
repair transition of 0.8 ns, byte for byte: filled DEF sha256 7fee9869cc24,
final netlist e28f410679c1 (*Hogfish-SHP 64: repair to a tighter transition
for the fill*). The notes' generated tables were taken from that trial's
views at commit 9cbe279, so the ``check-views`` step of the run, at commit
c9aa9b2, failed on its table check alone. At the release commit the same
build's ``make BLOCK=hogfish64 check-views`` passed.

Sign-off report
---------------

::

    --record (all others PASS)
    OPEN  mutants      1 of 2 items passed, 553 s
    PASS  drc          3 of 3 items passed, 1456 s
    PASS  faults       23 of 23 items passed, 492 s
    N/A   record       21 figures were written to runs/signoff.csv, not compared
    SIGNOFF OPEN hogfish64 (not signed off): 28 passed; open: mutants; not applicable: lock, frozen, rebuilt, levels, record

    --release (all others PASS)
    FAIL  mutants      1 of 2 items passed, 556 s
    PASS  record       23 of 23 items passed, 0 s
    SIGNOFF FAIL hogfish64 (not signed off): 29 passed; failed: mutants; not applicable: lock, frozen, rebuilt, levels

    figures: setup_slack_ns=1.2919 hold_slack_ns=0.098982 ir_drop_pct=0.42 utilisation_pct=64.2
      die_area_um2=3326078 synth_cells=41909 placed_cells=56628 mutants_percent=83.3 control_mutants_percent=85.0

Worst paths
-----------

Setup, func mode, slow corner: the read of the credit macro C1 into its read
register, the path that the block's macros bind::

    Startpoint: u_core.u_engine.u_mem_c1.g_512x32.u_macro
    Endpoint: u_core.u_engine.u_mem_c1.a_q[3]$_DFFE_PP_
      1.3291 ^ u_core.u_engine.u_mem_c1.g_512x32.u_macro/A_CLK
      8.2708 ^ u_core.u_engine.u_mem_c1.g_512x32.u_macro/A_DOUT[3] (6.9417 in the macro)
      8.4349 ^ _55045_/Y (sg13g2_nor2b_1)
      8.5808 ^ _55046_/X (sg13g2_a21o_1)
      8.5811   data arrival time
     -0.2500   clock uncertainty
     -0.3218   library setup time
      9.8730   data required time
      1.2919   slack (MET)

Hold, func mode, fast corner: a byte mask register into C2's port B::

    Startpoint: u_core.u_engine.u_port_c2_b.mask[27]$_DFFE_PP_
    Endpoint: u_core.u_engine.u_mem_c2.g_512x32.u_macro (B_BM[27])
      0.8654 ^ mask[27]/CLK
      0.9989 ^ mask[27]/Q (sg13g2_sdfrbpq_1)
      1.0636 ^ rebuffer12183/X (sg13g2_buf_2)
      1.0659   data arrival time
      0.5799 ^ u_core.u_engine.u_mem_c2.g_512x32.u_macro/B_CLK
      0.0990   slack (MET)

The macro clocks of the engine branch run 0.9 ns ahead of its registers at the
slow corner, which gives the read path its margin and leaves hold into the
macro pins as the last check at the fast corner.

Own checks
----------

The steps of ``make hogfish64-signoff`` after its sign-off step::

    Signoff: fill-timing FAILED      25 endpoints lose more than 0.1 ns, up to 0.1645 ns
    Scan shift: PASS (26567 unloaded bits checked on 8 chains)
    MBIST: PASS (status 001)
    Start-up: PASS (12 runs in 1 forms on the netlist ... (sha256 e28f410679c1))
    Start-up: PASS (5 runs in 1 forms on the netlist ... (sha256 e28f410679c1))
    Power ratio: PASS (idle 4.244 mW is 10.9% of full load 38.966 mW, limit 15%)
    Current density: PASS (worst 14.1% of the limit on TopVia1 at 1.25 times the workload's power, budget 70%)
    Floorplan check passed
    Spare check: PASS (444 spares in 20 clusters, each with its own tie cell)
    Views check: 42 passed, 0 failed
    Integration tables: FAIL (doc/integration.rst differs from the views in hogfish64-clock-tables, ...)
    Signoff: 6 passed, 3 failed

The random netlist run of ``ring_config`` took 1,318 s of its 1,800 s
limit.

Figures
-------

========================================  ===================  ===========================
Figure                                    Value                Run
========================================  ===================  ===========================
Setup, four modes, slow and fast          +1.292 ns            sign-off ``slack``
Hold, four modes, slow and fast           +0.099 ns            sign-off ``slack``
Clock skew and insertion, slow            0.20 and 2.21 ns     sign-off ``clocks``
Static IR drop                            0.42% (5.04 mV)      sign-off ``ir``
Workload power, macros in it              67.0 mW, 14.0 mW     sign-off ``power``
Synthesized cells, placed cells           41,909, 56,628       sign-off ``size``, ``placement``
Cell area, utilization                    869,118 um2, 64.2%   sign-off ``placement``
Signal wire                               3.67 m               sign-off ``routing``
Die area                                  3,326,078 um2        sign-off ``goals``
Lines and branches                        99.53%, 99.43%       sign-off ``coverage``
Mutants, all and control                  25 of 30, 17 of 20   sign-off ``mutants``
Review faults                             23 of 23             sign-off ``faults``
Setup and hold with the fill              +1.200, +0.099 ns    ``make fill-timing``
Largest setup loss to the fill            0.1645 ns, 25 over   ``make fill-timing``
Metal3's lowest window                    28.97%               fill stage, ``fill.json``
Scan shift                                26,567 bits          ``make test-dft``
MBIST through the TAP                     status 0x001         ``make test-dft``
Netlist start-up, four-state and random  12 of 12, 5 of 5   ``make start-up-netlist``
Idle power over full load                 10.9%                ``make power-ratio``
Supply current density                    14.1% (TopVia1)      ``make current-density``
Spare cells, reach                        374 um, 98.2%        ``make check-spares``
Views read back                           42 of 42             ``make check-views``
CI, ``.ci/run`` with an empty HOME        12 of 12, 915 s      CI on commit 216f401
========================================  ===================  ===========================

Fill timing of the run::

    Fill timing: func slow setup WNS 1.2919 ns without fill, 1.2003 ns with fill, -91.6 ps
    Fill timing: func slow hold WNS 0.2783 ns without fill, 0.3175 ns with fill, +39.2 ps
    Fill timing: func slow: 253 setup endpoints under 1.5 ns, 25 lose more than 0.1 ns, the most 0.1645 ns
      from u_core.u_engine.u_ring_ops.commit_kind[0]$_DFF_P_/Q to u_core.u_engine.u_wheel.due[31][0]$_DFFE_PN0P_/D;
      launch +0.0685, capture -0.0442, data +0.1402
    Fill timing: FAIL (func slow: 25 setup endpoints under 1.5 ns lose more than 0.1 ns, up to 0.1645 ns at u_core.u_engine.u_wheel.due[31][0]$_DFFE_PN0P_/D)

Layout
------

The picture of the release is ``doc/images/hogfish64_layout.png``, drawn by
``make BLOCK=hogfish64 layout-picture`` from the routed layout of the same
build's trial, whose final DEF is the release's byte for byte.

The 1.x build
-------------

A clean clone of commit d10d9d1, whose flow and sources are those of the
release commit, with an empty ``build/``, ran ``make final eco-final fill
THREADS=4`` in 1,239 s. The 1.1 netlist ``build/eco/final/final.v`` has the
sha256 prefix 4f28f6ec13c9 and the filled DEF ``build/eco/fill/final.def``
c9b728a954c3, those of release 1.3, byte for byte.

Not run or not met
------------------

* The mutant draw is open at 25 of 30, so the release bars fail
  (*Hogfish-SHP 64: tests for the surviving mutants*).
* ``make fill-timing`` fails its limit of 0.1 ns (pending).
* Metal3's lowest fill window is 0.03 points under the fill plan's margin.
  The sign-off's density rules pass.
* ``make signoff`` of ``hogfish`` was not run again in this work. Its inputs
  give the released netlist and filled DEF byte for byte.
