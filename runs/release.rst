Release run
===========

The release run took commit e3f9e33 into a fresh clone with an empty
``build/`` and ran ``make signoff THREADS=8``. It rebuilt every stage from
synthesis to GDS, wrote the hand-off views, ran the whole sign-off and then
every check of the project's own. It took 29 minutes 10 seconds on 15 cores,
of which the DRC of the sign-off command took 20.8 minutes.
``signoff run signoff/hogfish.toml --release`` then ran on the same build and
took 10 minutes 4 seconds.

Two earlier runs of the same flow led to it. The run on commit 715bef4, with
``--record``, renewed ``runs/signoff.csv``. The run on commit 5994885 passed
``make signoff`` with the record compared and the release bars. The changes
after it are the probe runs of the testbench in CI and documents. All three
gave the same sign-off figures to the last digit, and the layout is the one of
``runs/closure_timing.rst``, since the flow pins its thread count and seeds.

Sign-off
--------

``make signoff``::

    PASS  drc          3 of 3 items passed, 1245 s
    PASS  goals        4 of 4 items passed, 0 s
    PASS  faults       11 of 11 items passed, 163 s
    PASS  record       23 of 23 items passed, 0 s
    SIGNOFF PASS hogfish: 31 passed; not applicable: frozen, rebuilt, levels

The release bars on the same build::

    PASS  drc          3 of 3 items passed, 471 s
            note: the kit's extra rules were not run: this is a release of over 10,000 cells
    PASS  goals        4 of 4 items passed, 0 s
    PASS  faults       11 of 11 items passed, 126 s
    PASS  record       23 of 23 items passed, 0 s
    SIGNOFF PASS hogfish: 31 passed; not applicable: frozen, rebuilt, levels

The mutants check drew five survivors, the same as the closure runs
(*README*, Open items)::

    note: survivor 2 (all): rtl/hogfish_wheel.sv:304: 'stage2_blocked[candidate] = (serve_valid & (serve_group == stage2_index[candidate])) |' stuck at 0
    note: survivor 3 (all): rtl/hogfish_mbist_collar.sv:46: u_engine.u_mem_l2.u_collar.port_b_q stuck at 1
    note: survivor 12 (all): rtl/hogfish_clocking.sv:28: 'wheel_enable | engine_enable' stuck at 1
    note: survivor 28 (all): rtl/hogfish_config.sv:256: '~target_write' stuck at 1
    note: survivor 100 (control): rtl/hogfish_ring_ops.sv:421: '~work_single' stuck at 1 in 'work_unlink & ~work_single'

Own checks
----------

::

    Scan chains: PASS (8 chains, 5896 flops, 4 lockup latches)
    Scan shift: PASS (23584 unloaded bits checked on 8 chains)
    MBIST: PASS (status 001)
    Reset X check: PASS (notify_ready, eligible_valid, ring_out_valid, tdo_enable known from reset on)
    DFT cases: PASS (8 bad inputs rejected)
    Power ratio: PASS (idle 3.829 mW is 11.3% of full load 33.953 mW, limit 15%)
    Current density: PASS (worst 13.2% of the limit on TopVia1 at 1.25 times the workload's power, budget 70%)
    Floorplan check passed
    Views check: 10 passed, 0 failed
    Integration tables: PASS (doc/integration.rst matches the views)
    Signoff: 6 passed, 0 failed

The reset check ran on the RTL and on the netlist, and MBIST read done after
21,697 ``clk`` cycles. Every net and cell pin of both power runs was
annotated. CI (``.ci/run`` with an empty home folder) passed on the same
commit: 6 passed, 0 failed, in 3 minutes, the testbench with its probes
included.

Figures
-------

=================================== ================ ================
Figure                              Fourth sign-off  Release
                                    (e15cc9b)        (e3f9e33)
=================================== ================ ================
Synthesized cells                   32,057           34,973
Cell area                           686,418 um2      729,583 um2
Die                                 3,070,226 um2    3,070,226 um2
Setup slack, slow corner            +0.783 ns        +0.888 ns
Hold slack, fast corner             +0.084 ns        +0.098 ns
Decisions per 1,000 cycles          333.3            333.3
One-group ring operations           109.2            249.3
Due-to-output latency               14 (7 from       13 (measured
                                    the document)    whole)
Move cost                           3 cycles         0 cycles
Workload power (sign-off)           62.3 mW          60.3 mW
Idle ratio                          11.8%            11.3%
Static IR drop                      0.41%            0.43%
Coverage, lines and branches        99.7%, 99.6%     98.8%, 98.9%
Mutants, all and control            90%, 95%         86.7%, 95%
Timing exceptions                   27               29
=================================== ================ ================

Not checked
-----------

The density rules were not run, and the SRAM macros are black boxes to DRC
and LVS. The extra rules of the kit's DRC deck are left out at a release of
over 10,000 cells, as the sign-off command prints. ``make signoff`` ran them.

Correction of 2026-12-22
------------------------

The coverage figures given above and in the 1.0 README (98.8% of lines and
98.9% of branches) are not the release run's own. They first appear with the
run on commit 715bef4 and were carried over. The coverage check on the
sources of e3f9e33, run in the fresh clone of the release, reports::

    lines     99.53 % (at least 90), 1271 of 1277 covered
    branches  99.439 % (at least 90), 532 of 535 covered

Why the run on 715bef4 counted fewer lines and branches was not traced. The
table above is left as it was written, and the figures of release 1.1 are
taken from its own release run.
