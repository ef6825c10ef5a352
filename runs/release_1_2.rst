Release run of 1.2
==================

The release run took commit 25bc83d into a fresh clone with an empty
``build/`` and ran ``make signoff THREADS=8``. It rebuilt release 1.0 from
synthesis to GDS, applied the 1.1 ECO, filled the ECO's routed database,
wrote the hand-off views of the filled layout, ran the whole sign-off with the
density rules and the frozen check against the 1.1 layout, and then every
check of the project's own. It took 51 minutes 21 seconds on 15 cores, of which the DRC
of the sign-off command took 23 minutes 41 seconds. ``signoff run signoff/hogfish.toml
--release`` then ran on the same build and took 17 minutes 58 seconds.

The routed DEF of release 1.0 (sha256 e53faa694e4d) and the netlist of
release 1.1 (sha256 4f28f6ec13c9) that this run rebuilt are byte for byte
those of the 1.1 release run, so the fill starts from the released 1.1
layout.

First run
---------

The first release run, of commit f796980, ended the sign-off command in
SIGNOFF PASS (32 checks, ``drc`` with the density rules in 1,410 s, ``frozen``
15 of 15), and seven of the eight own checks passed. ``make check-views``
failed::

    Views check: 11 passed, 0 failed
    Integration tables: FAIL (doc/integration.rst differs from the views in fill-density)

The fix for the TopMetal1 fill spacing (*runs/fill.rst*) had changed that
layer's fill after the integration notes' density table was written, and the
table still gave the old shares (43.1% over the die, 42.4% in the north band
100 um deep, against 42.9% and 42.2%). The table was written again from that
run's views in commit 201bf36.

The same run built the ECO and the fill twice. The key of the ECO's first
stage named the 1.0 final stage's marker file by wildcard, which make read as
empty when it started on an empty ``build/``. After the sign-off command had
run, the ``fill-timing`` step started make again, found the key changed, and
rebuilt the ECO and the fill before it timed them. The rebuilt DEF of the ECO
was byte for byte the first, so the figures of that run hold, but the sign-off
and the own checks read files of two builds. Commit 25bc83d keys the ECO on
the final stage's own key, and this run built each stage once.

Sign-off
--------

``make signoff``::

    PASS  frozen       15 of 15 items passed, 258 s
    PASS  lvs          15 of 15 items passed, 614 s
    PASS  drc          3 of 3 items passed, 1421 s
    PASS  faults       13 of 13 items passed, 230 s
    PASS  record       23 of 23 items passed, 0 s
    SIGNOFF PASS hogfish: 32 passed; not applicable: rebuilt, levels

The release bars on the same build::

    PASS  frozen       15 of 15 items passed, 237 s
    PASS  drc          3 of 3 items passed, 837 s
            note: the kit's extra rules were not run: this is a release of over 10,000 cells
    PASS  faults       13 of 13 items passed, 233 s
    PASS  record       23 of 23 items passed, 0 s
    SIGNOFF PASS hogfish: 32 passed; not applicable: rebuilt, levels

The release bars ran 590 rules with the density deck. The extra rules ran in
the ``make signoff`` run above (862 rules).

On the same build, ``signoff run signoff/hogfish.toml --record`` on the
checks that give the recorded figures (design, size, bench, placement,
routing, parasitics, slack, exceptions, power) wrote 20 figures to
``runs/signoff.csv`` in 527 s. The file came out byte for byte as before,
since the fill changes none of them.

The frozen check against the routed DEF of release 1.1 printed 0 cells added,
removed, resized or moved, and 1 net routed again. The NETS and SPECIALNETS
sections of the two DEFs that it wrote are identical line by line, and the
check does not say which net it counted. The ``drc`` check ran 862 rules with
the density deck and found no marker. The mutants check drew the same five
survivors as in 1.1, 2, 3, 12 and 28 over all modules and 99 in control logic
(*README*, Open items).

Own checks
----------

::

    Fill timing: PASS (func slow, setup WNS 0.7075 ns, hold WNS 0.3141 ns with fill)
    Fill timing: PASS (shift slow, setup WNS 2.0193 ns, hold WNS 0.3141 ns with fill)
    Fill timing: PASS (func fast, setup WNS 3.2427 ns, hold WNS 0.1031 ns with fill)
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
    Signoff: 8 passed, 0 failed

The fill-timing step passed in all eight modes and corners (*runs/fill_timing*).
The read-back of the views routed a chip onto all 98 signal pins and 12
supply taps of the filled block's abstract with no DRC violation. The power
and current density runs read the 1.1 database, which the fill does not
change. CI (``.ci/run`` with an empty home folder) passed on the same commit:
7 passed, 0 failed, in 6 minutes 50 seconds.

Figures
-------

=================================== ================ ================
Figure                              Release 1.1      Release 1.2
=================================== ================ ================
Setup, sign-off, slow               +0.756 ns        +0.756 ns
Hold, sign-off, fast                +0.098 ns        +0.098 ns
Setup with grounded fill, slow      not run          +0.708 ns
Hold with grounded fill, fast       not run          +0.103 ns
Wire capacitance, slow              612.2 pF         612.2 pF, 668.5 pF
                                                     with grounded fill
DRC markers, density rules          63               0
Activ over the die                  32.0%            37.9%
Lowest metal share over the die     15.3% (Metal5)   38.2% (Metal2)
Lowest metal window                 12.3% (Metal5)   29.8% (Metal2)
Metal fill shapes in the database   0                633,512
Activ fill shapes in the GDS        0                10,087
=================================== ================ ================

Not run
-------

* The timing with fill at the typical corner.
* The density rules on the GDS of the views with the chip's own fill around
  it. The integration notes give the block's share near its edges for that.
