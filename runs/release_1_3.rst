Release run of 1.3
==================

Release 1.3 keeps the netlist, placement and routing of release 1.1 and
makes the density fill again with a keep-out on every net with little slack
(*runs/fill_keepout*). Its views count the fill (*runs/views_fill*), and
``make fill-timing`` times every mode at three corners endpoint by endpoint
(*runs/fill_timing*).

Run on the working build
------------------------

The build of this release started empty at commit 4a682d2, whose ``make
signoff`` ended in SIGNOFF PASS with 32 checks. Only the fill and the stages
after it were built again for the new commits. ``make signoff THREADS=8`` on
commit aeee6e0 took 35 minutes 22 seconds::

    PASS  frozen       15 of 15 items passed, 223 s
    PASS  lvs          15 of 15 items passed, 572 s
    PASS  drc          3 of 3 items passed, 1324 s
    SIGNOFF PASS hogfish: 32 passed; not applicable: rebuilt, levels
    Signoff: 6 passed, 2 failed

``make fill-timing`` failed on its setup-loss limit, as expected
(*runs/fill_keepout*, Not met). ``make check-views`` passed all 41 of its
read-back checks and failed on the integration notes' tables, which still
held the first fill's densities and timing::

    Views check: 41 passed, 0 failed
    Integration tables: FAIL (doc/integration.rst differs from the views in fill-density, signoff-timing)

The tables were written again from these views in commit 614fdc2, and the
same check then passed::

    Integration tables: PASS (doc/integration.rst matches the views)

The frozen check against the routed DEF of release 1.1 gave 0 cells added,
removed, resized or moved and, as in release 1.2, 1 net routed again, with
15 of 15 items at 0 changes. The fill stage's own comparison of the two
databases found every net's wiring identical (*runs/wiring*). The DRC with
the density deck found no marker.

Equivalence
-----------

``make eco-equiv`` on the same build proved the netlist of release 1.1 equal
to the changed RTL in 7 s::

    EQUIVALENT (exit 0): the Lean checker accepted the certificate of mode replace, with registers free (not paired one to one)

It compared 2,573 points, the outputs and every macro pin. The sign-off's
``rtl`` check leaves 60 points to random simulation, the 30 bits each of
``u_engine.u_credit.partial_low`` and ``partial_high``. The same job with the
registers paired one to one (mode ``strict``) ended undecided, exit 2, on
registers that synthesis had copied::

    Verdict: INCONCLUSIVE (exit 2): unmatched-registers a port or a register's pin rests on a register that has no partner, such as a copy or a cloned clock gate

Release bars
------------

``signoff run signoff/hogfish.toml --release`` on the same build, at commit
9b7bd51, took 16 minutes 10 seconds::

    PASS  frozen       15 of 15 items passed, 238 s
    PASS  lvs          15 of 15 items passed, 595 s
    PASS  drc          3 of 3 items passed, 764 s
    PASS  faults       13 of 13 items passed, 200 s
    PASS  record       23 of 23 items passed, 0 s
    SIGNOFF PASS hogfish: 32 passed; not applicable: rebuilt, levels

Its recorded figures are those of release 1.2 (setup 0.75645 ns, hold
0.097962 ns, 35,032 cells, 60.448 mW), since the sign-off does not see the
fill. The frozen check again counted 1 net routed again.

Fresh clone
-----------

The release run took commit 9b7bd51 into a fresh clone with an empty
``build/`` and ran ``make signoff THREADS=8``. It rebuilt release 1.0 from
synthesis to GDS, applied the 1.1 ECO, filled the layout in three passes,
extracted and timed it with the fill, wrote and read back the views, and ran
the sign-off command and every check of the project's own. It took 63 minutes
23 seconds on 15 cores, of which the fill took about 24 minutes and the DRC of
the sign-off command 24 minutes 8 seconds::

    Fill nets: 5908 nets (1633 kept from the pass before), 809 with the wide keep-out, widened 3 more; largest path loss 0.2438 ns through eco_net_142
    Wiring: PASS (47349 signal nets, 2 special nets, 901058 shapes identical)
    PASS  frozen       15 of 15 items passed, 225 s
    PASS  lvs          15 of 15 items passed, 633 s
    PASS  drc          3 of 3 items passed, 1448 s
    SIGNOFF PASS hogfish: 32 passed; not applicable: rebuilt, levels
    Fill timing: FAIL (func slow: 208 setup endpoints under 1.5 ns lose more than 0.1 ns, up to 0.2438 ns at u_engine.u_wheel.active[13]$_DFFE_PN0P_/D)
    Views check: 41 passed, 0 failed
    Integration tables: PASS (doc/integration.rst matches the views)
    Signoff: 7 passed, 1 failed

The netlist of release 1.1 (sha256 4f28f6ec13c9) and the filled DEF (sha256
c9b728a954c3) came out byte for byte as on the working build, so the fill
passes repeat exactly. Every figure of ``make fill-timing`` equals that of
the working build.

======================================  ======================================
Check                                   Result
======================================  ======================================
Sign-off command with density rules     SIGNOFF PASS, 32 checks
Sign-off command, release bars          SIGNOFF PASS, 32 checks (working
                                        build, same layout)
Frozen against the 1.1 layout           15 of 15 items, 0 cells added,
                                        removed, resized or moved, 1 net
                                        counted as routed again
Wiring against the 1.1 database         901,058 shapes identical
Density rules                           0 markers
Timing with the fill                    setup +0.665 ns, hold +0.098 ns at
                                        the worse bound; 208 endpoints lose
                                        over 0.1 ns (fails, pending)
Start-up runs on the netlist            12 of 12, 5 of 5
Scan shift through all eight chains     pass, 23,623 bits
MBIST started through the TAP           pass, status 0x001
Idle power ratio                        11.2%, limit 15%
Supply current density                  13.2% of the limit, budget 70%
Floorplan rules                         pass
Hand-off views read back                41 of 41, hold at the worse bound at
                                        every endpoint
CI (``.ci/run``, commit d44221e)        7 passed, 0 failed, 5 min 23 s
======================================  ======================================

Not run
-------

``signoff run --record`` was not run, since no recorded figure can change
without a change of the netlist or routing.
