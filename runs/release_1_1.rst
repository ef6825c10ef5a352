Release run of 1.1
==================

The release run took commit f263d37 into a fresh clone with an empty
``build/`` and ran ``make signoff THREADS=8``. It rebuilt release 1.0 from
synthesis to GDS, applied the ECO to the routed 1.0 database, wrote the
hand-off views of the ECO's layout, ran the whole sign-off with the frozen
check and the record compared, and then every check of the project's own. It
took 39 minutes 59 seconds on 15 cores, of which the DRC of the sign-off
command took 23 minutes. ``signoff run signoff/hogfish.toml --release`` then
ran on the same build and took 13 minutes 28 seconds.

The routed DEF and netlist of release 1.0 that this run rebuilt are byte for
byte those of the fresh clone of the 1.0 release run (sha256 e53faa694e4d
and d851651fecc0), so the ECO starts from the released 1.0 layout.

An earlier run of the same flow, in a fresh clone of commit 37243f2 with
``--record``, renewed ``runs/signoff.csv`` and passed the sign-off command.
Two of its own checks failed there: the four-state netlist run of
``tap_mbist`` checked the outputs while scan mode shifted unknown contents
through them, and the read-back of the views counted the spare cells' open
outputs as unannotated drivers. Both checks were corrected before this run
(*runs/start_up.rst*, and commit a6e93ac). The bench's read-back after that
run moved the workload's window, so the record was renewed again from the
1.1 bench and layout with ``--record`` on the checks that give its figures.

Sign-off
--------

``make signoff``::

    PASS  frozen       7 of 7 items passed, 243 s
    PASS  drc          3 of 3 items passed, 1379 s
    PASS  faults       13 of 13 items passed, 254 s
    PASS  record       23 of 23 items passed, 0 s
    SIGNOFF PASS hogfish: 32 passed; not applicable: rebuilt, levels

The release bars on the same build::

    PASS  drc          3 of 3 items passed, 552 s
            note: the kit's extra rules were not run: this is a release of over 10,000 cells
    PASS  faults       13 of 13 items passed, 248 s
    PASS  record       23 of 23 items passed, 0 s
    SIGNOFF PASS hogfish: 32 passed; not applicable: rebuilt, levels

The frozen check against the routed DEF of release 1.0 printed 4,051 cells
added, 2,389 removed, none resized or moved, and 8,734 nets routed again. The
mutants check drew five survivors, 2, 3, 12 and 28 over all modules and 99 in
control logic (*README*, Open items).

Own checks
----------

::

    Scan chains: PASS (8 chains, 5897 flops, 4 lockup latches)
    Scan shift: PASS (23623 unloaded bits checked on 8 chains)
    MBIST: PASS (status 001)
    Reset X check: PASS (notify_ready, eligible_valid, ring_out_valid, tdo_enable known from reset on)
    DFT cases: PASS (8 bad inputs rejected)
    Start-up: PASS (12 runs in 1 forms on the netlist build/eco/final/final.v (sha256 4f28f6ec13c9))
    Start-up: PASS (5 runs in 1 forms on the netlist build/eco/final/final.v (sha256 4f28f6ec13c9))
    Power ratio: PASS (idle 3.834 mW is 11.2% of full load 34.141 mW, limit 15%)
    Current density: PASS (worst 13.2% of the limit on TopVia1 at 1.25 times the workload's power, budget 70%)
    Floorplan check passed
    Views check: 11 passed, 0 failed
    Integration tables: PASS (doc/integration.rst matches the views)
    Signoff: 7 passed, 0 failed

The four-state netlist runs met 1,291 first moves from an unknown group, and
the random-start runs from seed 1 met 9 first moves whose start group
equalled the new one and 598 whose start group differed. CI (``.ci/run`` with
an empty home folder) passed on the same commit: 7 passed, 0 failed, in 7
minutes 16 seconds.

Figures
-------

=================================== ================ ================
Figure                              Release 1.0      Release 1.1
                                    (e3f9e33)        (f263d37)
=================================== ================ ================
Synthesized cells                   34,973           35,032
Cell area                           729,583 um2      745,718 um2
Die                                 3,070,226 um2    3,070,226 um2
Setup slack, slow corner            +0.888 ns        +0.756 ns
Hold slack, fast corner             +0.098 ns        +0.098 ns
Decisions per 1,000 cycles          333.3            333.3
One-group ring operations           249.3            249.3
Due-to-output latency               13               13
Move cost                           0 cycles         0 cycles
Workload power (sign-off)           60.3 mW          60.4 mW
Idle ratio                          11.3%            11.2%
Static IR drop                      0.43%            0.43%
Coverage, lines and branches        99.53%, 99.44%   99.53%, 99.43%
Mutants, all and control            86.7%, 95%       86.7%, 95%
Review faults caught                11 of 11         13 of 13
Timing exceptions                   29               29
=================================== ================ ================

The 1.0 coverage figures are those of the dated correction in
*runs/release.rst*.

Not checked
-----------

The density rules were not run, and the SRAM macros are black boxes to DRC
and LVS. The extra rules of the kit's DRC deck are left out at a release of
over 10,000 cells, as the sign-off command prints. ``make signoff`` ran them.
