Setup loss split and the clock keep-out
=======================================

``make fill-timing`` now splits each endpoint's setup loss to the fill into
launch clock, capture clock and data (*runs/fill_timing*, Timing), and the
fill stage can put every clock net on the wide keep-out from its first pass
(``FILL_CLOCK_WIDE``, *Hogfish-SHP Density Fill*, Keep-out by slack). The
setting is meant for Hogfish-SHP 64. Both were run first on the release 1.3
build, whose fill, extraction and sign-off report were read as they stood,
and then on a copy of the derivative's first routed layout. Every output went
to a folder of its own.

Split of the release 1.3 losses
-------------------------------

The 12 sessions were run one at a time with the Makefile's environment, for
example::

    MODE=func CORNER=slow RESULTS_DIR=.../func_slow SPEF_DIR=<release>/eco/fill_extract \
      DEF_IN=<release>/eco/fill/final.def SIGNOFF_REPORT=<release>/signoff/hogfish/report.json \
      openroad -no_splash -no_init -threads 1 -exit scripts/fill_timing.tcl

and the summary on them reproduced the release's figures, 208 endpoints
over the limit and the same worst slacks in every mode and corner, now with
the split::

    Fill timing: func slow: 557 setup endpoints under 1.5 ns, 208 lose more than 0.1 ns, the most 0.2438 ns from u_engine.u_ring_ops.commit_same$_DFF_P_/Q (without fill u_engine.u_ring_ops.forward_next_b$_DFF_P_/Q) to u_engine.u_wheel.active[13]$_DFFE_PN0P_/D, 1.2741 ns without fill, 1.0303 ns with fill; launch +0.0611, capture -0.0509, data +0.2336
    Fill timing: func slow: the 208 losses over 0.1 ns split on average into launch +0.0610, capture -0.0472, data +0.1283 ns

The worst endpoint, ``active[13]``, is reached without fill from
``forward_next_b``, whose clock pin sees the launch clock at 2.1830 ns, and
with fill from ``commit_same`` at 2.2441 ns, so the launch clock takes
61.1 ps. Its capture clock, as the check counts it, arrives at 10.1247 ns
without fill and at 10.1755 ns with it, which gives 50.9 ps back. The data
path and the setup margin take the other 233.6 ps. The five largest losses,
in ns:

========================== ====================== ====== ======= ======= =======
Endpoint                   Startpoint with fill   Loss   Launch  Capture Data
========================== ====================== ====== ======= ======= =======
``u_wheel.active[13]``     ``commit_same``        0.2438 +0.0611 -0.0509 +0.2336
``u_config.cfg_rdata[10]`` ``target[2]``          0.2070 +0.0753 -0.0859 +0.2176
``u_config.cfg_rdata[6]``  ``target[2]``          0.1996 +0.0753 -0.0826 +0.2070
``u_config.cfg_rdata[2]``  ``target_shape``       0.1924 +0.0823 -0.0875 +0.1976
``u_wheel.due_read[12]``   ``due_read_select[0]`` 0.1921 +0.0552 -0.0536 +0.1905
========================== ====================== ====== ======= ======= =======

Over the 208 endpoints the launch part lies between 41 and 127 ps and the
capture part between -88 and +62 ps. The fill delays both clocks, and the
two parts together cost 14 ps on average. The data part alone is over 0.1 ns at 191 of the 208, so no
keep-out on the clock alone can meet the limit on this layout.

Clock keep-out on the 1.x layout
--------------------------------

The fill was then made again from the 1.1 routed layout with every clock net
wide, and extracted and timed, through the Makefile with the block's layout
and folders given on the command line::

    make fill-timing THREADS=4 FILL_CLOCK_WIDE=1 LAYOUT=<release>/eco/final \
      LAYOUT_DONE=<release>/eco/final/done.c2c9a340b101724f FILL=<scratch>/fill \
      FILL_EXTRACT=<scratch>/fill_extract FILL_TIMING=<scratch>/fill_timing \
      FILL_TIMING_SIGNOFF=<release>/signoff/hogfish/report.json

Each mode listed all 1,084 clock nets, 929 of them in func only for the
clock keep-out, and the run took 22 minutes::

    Fill nets: 4372 nets (0 kept from the pass before), 1084 with the wide keep-out, widened 1084 more; largest path loss 0.0000 ns through _00054_
    Fill nets: 6259 nets (788 kept from the pass before), 1523 with the wide keep-out, widened 4 more; largest path loss 0.2528 ns through eco_net_142
    Wiring: PASS (47349 signal nets, 2 special nets, 901058 shapes identical)
    Fill extract: slow: wire capacitance 612.2 pF without fill, 654.2 pF with fill, +42.0 pF (+6.86%) over 47349 nets
    Fill timing: FAIL (func slow: 224 setup endpoints under 1.5 ns lose more than 0.1 ns, up to 0.2528 ns at u_engine.u_wheel.active[13]$_DFFE_PN0P_/D)

Slow corner, func, with the fill counted as grounded, and the densities of
the filled layers that changed, die and worst window in percent:

=============================================== ============ ============
Figure                                          Release 1.3  Clocks wide
=============================================== ============ ============
Listed nets, wide among them                    5,908, 809   6,259, 1,523
Wire capacitance added by the fill              48.8 pF      42.0 pF
Worst setup slack with fill (ns)                0.6646       0.6802
Largest loss under 1.5 ns (ns)                  0.2438       0.2528
Endpoints losing more than 0.1 ns               208          224
Mean split of those (launch, capture, data, ps) 61, -47, 128 54, -41, 126
Hold endpoints worse with fill                  494          244
Metal2                                          38.1, 29.8   36.9, 28.9
Metal3                                          39.2, 30.1   37.4, 29.0
Metal4                                          42.6, 30.8   39.5, 29.7
Metal5                                          47.7, 32.0   45.6, 31.6
=============================================== ============ ============

The wide clock nets take 7 ps off the mean launch part and give 6 ps less
back at the capture clock, and the data part falls by 3 ps, so the loss is not
met and a few more endpoints cross the limit. Metal2 falls 0.1 point under
both of the plan's margins (37.0% of the die and 29.0% in the worst window),
and Metal3 reaches its window margin, though both stay above the rules'
floors. Fewer hold endpoints lose slack to the fill, because the clock
latencies change less. On the 1.x layout the clock keep-out therefore buys
hold margin and 16 ps of worst setup slack, and costs density margin. The
derivative's layout must be judged on its own run.

The 1.x fill unchanged
----------------------

With ``FILL_CLOCK_WIDE`` at 0, ``flow/fill_passes.sh`` with the new scripts
was run on the same 1.1 routed layout into a folder of its own (18 minutes).
Each pass's four mode lists, the joined list and its log, and the database
and GDS fill lists of all three passes, and the taken ``fill_nets.txt``,
``database_fill.txt`` and ``gds_fill.txt`` are byte for byte those of the
release build (``database_fill.txt`` SHA-256 a355218a...). ``fill.json``
differs only in the seconds that each layer took. The stage's key text for
1.x is unchanged, because the setting joins it only when it is 1.

``make -n`` of ``signoff``, ``fill``, ``fill-extract``, ``fill-timing``,
``test-fill-timing``, ``views``, ``check-views``, ``power-ratio``,
``current-density``, ``test-power-checks``, ``check-layout-floorplan``,
``check-floorplan`` and ``test-check-floorplan`` in a copy of the tree
printed the same commands as in a copy of commit 755fa96. With that
commit's scripts under the new Makefile, every stage key from ``SYNTH_KEY``
to ``FILL_EXTRACT_KEY`` was the same as well. With the new scripts only
``FILL_KEY`` and ``FILL_EXTRACT_KEY`` change, since they hash the fill
scripts.

Floorplan figures
-----------------

On the 1.1 routed DEF with its chain table, ``scripts/check_floorplan.py``
passes with its defaults and fails with the derivative's core::

    check outline: PASS (core 1860.00 x 1610.28 um, planned 1860.00 x 1610.28, aspect 1.155, at least 1860.0 um wide)
    check outline: FAIL (core 1860.00 x 1610.28 um, planned 1860.00 x 1746.36, aspect 1.155, at least 1860.0 um wide)
    Floorplan check failed: outline

Failing inputs
--------------

``tests/fill_timing_cases.sh`` on the release 1.3 sessions with the split
rejected all 19 cases in 115 s, the two new ones with::

    Fill timing cases: bad_split rejected as expected: Fill timing: FAIL (.../func_slow/endpoints.tsv:2: setup loss split +0.155174 +0.053413 +0.072882 ns does not add up to the loss of 0.174643 ns)
    Fill timing cases: no_split rejected as expected: Fill timing: FAIL (.../capture_typ/endpoints.tsv:2: setup loss split - 0.000000 0.024290 is not three numbers)

Hogfish-SHP 64
--------------

The derivative's final stage (key 164c9fc0bcb539a5) was copied, and the
fill, extraction and timing ran on the copy with ``BLOCK=hogfish64``, the
copy as ``BUILD`` and its done file as ``LAYOUT_DONE``. The fill and its
extraction took 16 minutes, and the third pass widened no net, so the fill
of the second pass stands::

    Fill nets: 3025 nets (155 kept from the pass before), 1300 with the wide keep-out, widened 0 more; largest path loss 0.2096 ns through _04118_
    Fill: pass 3: no net lost 0.04 ns or more to the fill of pass 2, which stands
    Wiring: PASS (53989 signal nets, 2 special nets, 1013192 shapes identical)
    Fill extract: slow: wire capacitance 644.0 pF without fill, 692.6 pF with fill, +48.6 pF (+7.54%) over 53989 nets

Its ``fill_nets.txt``, ``database_fill.txt``, ``gds_fill.txt`` and
``final.def`` are byte for byte those of the derivative's own fill stage of
the same layout, whose DEF the sign-off report names (SHA-256 761ab030...).
The fill timing compared with that report agreed to 0.0 ps in every mode and
corner, and failed on the loss::

    Fill timing: func slow: 326 setup endpoints under 1.5 ns, 61 lose more than 0.1 ns, the most 0.2096 ns from u_core.u_engine.u_ring_ops.view_group[5]$_DFF_P_/Q to u_core.u_engine.u_ring_ops.commit_tail[5]$_DFF_P_/D, 1.6735 ns without fill, 1.4640 ns with fill; launch +0.0733, capture -0.0741, data +0.2103
    Fill timing: func slow: the 61 losses over 0.1 ns split on average into launch +0.0568, capture -0.0496, data +0.1161 ns

The fill with ``FILL_CLOCK_WIDE=0`` was made and timed beside it. That
sign-off report had been replaced by a later run by then, so its 24 figures
were taken from the first timing's session records into a file of their
own, and the calibration again agreed to 0.0 ps. Func at the slow corner,
densities of the layers that differ, die and worst window in percent:

=============================================== ============ ============
Figure                                          Clocks wide  Clocks as 1.x
=============================================== ============ ============
Listed nets, wide among them                    3,025, 1,300 2,457, 333
Wire capacitance added by the fill              48.6 pF      59.1 pF
Worst setup slack with fill (ns), 1.0388 before 0.9165       0.9098
Largest loss under 1.5 ns (ns)                  0.2096       0.2843
Endpoints losing more than 0.1 ns               61           56
Their data part alone over 0.1 ns               54           47
Mean split of those (launch, capture, data, ps) 57, -50, 116 64, -58, 130
Hold endpoints worse with fill                  273          403
Metal2                                          37.5, 30.0   38.7, 31.0
Metal3                                          37.5, 28.9   39.8, 31.1
Metal4                                          39.5, 30.0   43.4, 32.1
Metal5                                          46.6, 34.0   49.6, 36.4
=============================================== ============ ============

The worst endpoint, ``commit_tail[5]``, loses 75 ps less with the clocks
wide, but its launch and capture parts are the same in both fills (+0.073
and -0.074 ns against +0.075 and -0.076 ns), so the gain is in its data
part. More endpoints cross the limit with the clocks wide, and Metal3's
worst window falls 0.1 point under the plan's margin of 29.0%, though it
stays above the rule's 25%. Both fills fail the 0.1 ns limit.

The floorplan check on the derivative's DEF, with the chains read back from
its netlist (8 chains of 829 to 830 flops), passes with its own core and
fails with the 1.x default::

    check outline: PASS (core 1860.00 x 1746.36 um, planned 1860.00 x 1746.36, aspect 1.065, at least 1860.0 um wide)
    check utilization: PASS (0.579 of the core (cells 839254 um2, macros 1040813 um2), at most 0.6)
    check outline: FAIL (core 1860.00 x 1746.36 um, planned 1860.00 x 1610.28, aspect 1.065, at least 1860.0 um wide)

``make test-fill-timing`` on the derivative's sessions rejected all 19
cases in 132 s.

Not checked
-----------

* The derivative's power checks and ``make hogfish64-signoff`` as a whole
  were not run here. The power checks run the bench named in
  ``hogfish64/design.json`` on its netlist.
* The chain table of the derivative's check was made by hand with the
  commands of its make rule, since that rule would have rebuilt the copy's
  layout under this tree's stage keys.
* The launch clock arrival is the latest over the clocks that reach a clock
  pin, which is the path's own only where one clock reaches it. Startpoints
  with two clocks in one mode were not looked for.
* A clock net that no timed path uses is listed with an infinite slack (21
  in shift and capture on the 1.x layout).
