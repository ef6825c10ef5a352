Hogfish-SHP 64: spare cells in the layout
==========================================

The derivative had no spare cells, and a later metal-only fix needs them as
the 1.x line has them. It has no ECO stage, so the spares now go into its own
placement by a plan of its own (*Hogfish-SHP Spare Cells*, Hogfish-SHP 64).
This record covers the plan, the rebuilt layout and its checks against the
layout without spares of *runs/hogfish64_first_pass*. Every run below was
made with ``THREADS=8`` on the layout that commit 8096ac7 builds, and commit
0c637a8 and this record's commit build it again without a change of key.

Plan
----

The 1.x share of 364 spares for about 35,000 synthesized instances gives 436
for the derivative's 41,909. The four clusters at the configuration,
ring-operation, mover and TAP logic keep their 31 cells each, and sixteen
clusters of one unit make up the rest, 444 spares and 444 tie cells. The
module centres are the medians that the stage finds. The other sixteen were
chosen on the placement without spares, where their centres put every logic
cell within 371 um of a centre and 98.1% within 300 um along the rows and
columns.

``flow/spares.tcl`` runs in the placement stage after the setup repair and
the tie cleanup, which would otherwise replace a spare buffer by a tie cell,
and before the last legalization. The flow gates of the clock tree and
routing stages stopped on the spare flops' tied clocks ("44 unclocked
registers"), so the gates now leave out exactly the spare flops of a block
that names a plan. The stage printed (``make BLOCK=hogfish64 place``)::

    Spares: 46839 logic cells within 371 um of a cluster centre, 98.2% within 300 um along rows and columns, the furthest rebuffer3494
    Spares: config      891   932 um median of 149 cells of u_core.u_engine.u_config, 6 inv, 5 nand2, 5 nor2, 3 and2, 3 or2, 3 mux2, 3 buf, 3 dfrbpq: configuration registers
    Spares: ring_ops    635  1416 um median of 352 cells of u_core.u_engine.u_ring_ops, ...
    Spares: mover      1554  1503 um median of 54 cells of u_core.u_engine.u_mover, ...
    Spares: tap         739  1571 um median of 54 cells of u_core.u_tap, ...
    Spares: south_1     300   360 um from the plan, 4 inv, 3 nand2, 3 nor2, 2 and2, 2 or2, 2 mux2, 2 buf, 2 dfrbpq: lower band, west, credit logic and the C1 ports
    Spares: 444 spare cells in 20 clusters, each with its own tie cell

The last legalization moved cells by 63,555 um in total, against 51,913 um
without spares, and by at most 55 um, against 55 um.

Checks
------

Placement was judged first. ``make BLOCK=hogfish64 place-modes`` gave the
same worst setup as without spares in every mode within 2 ps, and the worst
path into the tournament's first stage lost 5 ps. ``make BLOCK=hogfish64
final`` then built the clock tree and routed with no violation. The clock
tree came out with 1,162 nets instead of 1,194 and 0.15 ns more insertion at
the slow corner, with less skew, and the sign-off's setup slack rose by
0.224 ns.

``signoff run signoff/hogfish64.toml --only
slack,electrical,structure,equiv,placement,routing,lvs --out
/var/cache/h64_S/so`` on the filled layout (8 minutes 21 seconds)::

    PASS  placement    3 of 3 items passed, 15 s
    PASS  structure    7 of 7 items passed, 18 s
    PASS  equiv        6 of 6 items passed, 56 s
    PASS  electrical   37 of 37 items passed, 117 s
    PASS  slack        84 of 84 items passed, 122 s
    PASS  routing      6 of 6 items passed, 297 s
    PASS  lvs          15 of 15 items passed, 498 s
    figures: die_area_um2=3.3261e+06 core_area_um2=2.974e+06 cell_area_um2=8.4742e+05 wire_length_um=3.633e+06 period_ns=8.333 setup_slack_ns=1.263 hold_slack_ns=0.10497

``make BLOCK=hogfish64 check-spares`` found all 444 spares with their own tie
cells, every input on its tie net and every output open, the clusters spread
over at most 30 um, and every one of 48,844 logic cells within 373 um of a
cluster centre as built (98.2% within 300 um along the rows and columns).
``make BLOCK=hogfish64 check-layout-floorplan`` passed with the chains read
back from the netlist, and ``make BLOCK=hogfish64 signoff-dft`` passed
(26,567 bits shifted with no mismatch, MBIST status 0x001, reset from X on the
RTL and the netlist, 8 bad inputs rejected)::

    Scan chains: lengths 829 to 830, spread 1
    Scan chains: flops left out: 79 on tck, 44 on None
    Scan chains: PASS (8 chains, 6633 flops, 4 lockup latches)

``make BLOCK=hogfish64 start-up-netlist START_UP_JOBS=2 SIM_THREADS=2``
passed all 12 four-state runs and all 5 random runs on the netlist with
spares (sha256 8c1f838f0f98) in 29 minutes.

``make test-spare-check`` passed the small layout and refused its eight bad
copies, ``make BLOCK=hogfish64 test-spare-stage`` added the plan under other
names to the placed layout and stopped on each of its three bad plans, and ``make BLOCK=hogfish64 test-flow-gates`` passed the spare flop
and stopped the design register with a tied clock and the spare flop open to
repair (its macro and constraint cases name the 1.x paths and fail on the
derivative, as before).

Before and after
----------------

Without spares: the first pass, whose layout ``make BLOCK=hogfish64 final``
on commit b5d83e6 rebuilt byte for byte (final DEF d220e370a849, netlist
dafd0a3b825d). With spares: this run (final DEF 6ca95e8f23b3, netlist
8c1f838f0f98, filled DEF 91ea83eb98bc).

=============================================== ===================== =====================
Figure                                          Without spares        With spares
=============================================== ===================== =====================
Instances placed (fill cells aside)             51,512                52,400
Instances routed (fill cells aside)             53,427                54,405
Cell area (sign-off), utilization (floorplan)   839,254 um2, 0.579    847,421 um2, 0.581
Placed setup, func, capture, shift, mbist (ns)  0.532, 0.785, 2.272,  0.532, 0.783, 2.271,
                                                0.532                 0.532
Placed, worst into ``stage1_due`` (ns)          1.080                 1.075
Clock nets, clk register arrival at slow (ns)   1,194, 2.280 to 2.547 1,162, 2.434 to 2.687
Global route overflow                           1 track               2 tracks
Routed setup at slow, hold at fast (ns)         1.198, 0.101          1.238, 0.101
Sign-off setup, worst of four modes (ns)        1.039                 1.263
Sign-off hold, both corners (ns)                0.103                 0.105
Wire length (sign-off)                          3.626 m               3.633 m
Scan chains                                     8 of 829 to 830       8 of 829 to 830
Flops outside the chains                        79 (TAP)              79 (TAP), 44 spares
Fill: lowest window Metal1 to Metal5 (%)        43.6, 30.0, 28.9,     43.5, 29.8, 28.3,
                                                30.0, 34.0            29.1, 32.8
Fill: capacitance added at slow                 48.6 pF (7.54%)       47.4 pF (7.37%)
Fill timing: worst setup with fill (ns)         0.9165                0.9428
Fill timing: largest loss under 1.5 ns (ns)     0.2096                0.3629
Fill timing: endpoints losing over 0.1 ns       61                    44
=============================================== ===================== =====================

The fill's die shares and Activ's windows are the same within 0.6 point.
``make BLOCK=hogfish64 fill-timing
FILL_TIMING_SIGNOFF=/var/cache/h64_S/so/report.json`` still fails on its
pending limit, now at the configuration read data::

    Fill timing: func slow: 264 setup endpoints under 1.5 ns, 44 lose more than 0.1 ns, the most 0.3629 ns from u_core.u_engine.u_config.target_shape$_DFFE_PP_/Q to u_core.u_engine.u_config.cfg_rdata[1]$_DFFE_PN0P_/D, 1.3057 ns without fill, 0.9428 ns with fill; launch +0.0609, capture -0.0616, data +0.3636

The fill was then made and timed again on a copy of the layout without
spares, with that copy's folders given to the same targets (``make
BLOCK=hogfish64 fill-timing BUILD=... LAYOUT=... LAYOUT_DONE=... FILL=...
FILL_EXTRACT=... FILL_TIMING=...``). Its filled DEF came out byte for byte as
in the first pass (761ab030e1e6), with the same 61 endpoints and 0.2096 ns.
On that layout ``cfg_rdata[1]`` lost more, 0.4156 ns, but from 2.001 ns of
slack without fill, outside the 1.5 ns window, so neither the fill's keep-out
nor the check took it. With spares its slack without fill is 1.306 ns, and
it entered the window. The slack fell at the last long net of the path,
about 950 um from the upper band at x = 333 um back to the configuration
logic in the spine gap. Both placements drive it from ``_54834_`` through a
``buf_2`` (``load_slew12904``), and without spares it stays so. With spares,
the setup repair of the clock-tree stage, which runs on the new tree, remapped
the two cells into ``remap19753`` and ``remap19754``, and the ``nand2_1``
drives the net unbuffered with 188 fF and a 1.7 ns slew. No spare cell is on
the path, which passes the config cluster only where its own logic sits. The
32 ``cfg_rdata`` endpoints lose 0.198 ns on average with spares and 0.229 ns
without.

The 1.x line
------------

The placement script and the flow gates are shared with ``hogfish``. Both
changes act only where ``SPARE_PLAN`` is set, which only the derivative's
settings do, but the place key hashes the changed scripts, so every 1.x stage
from the floorplan on builds again. A clean clone of commit 0c637a8 with an
empty build folder built ``hogfish`` with ``make final fill THREADS=4`` in 23
minutes 13 seconds::

    sha256 build/eco/final/final.v      4f28f6ec13c9...
    sha256 build/eco/fill/final.def     c9b728a954c3...

Both are release 1.3's, byte for byte. The ECO stage still printed "Gate:
the 36 unclocked registers are the spare flops, whose clock pins are tied",
and ``make test-flow-gates`` on that build caught every case, the three new
ones among them. The documents and records of later commits change nothing
that a stage hashes.


Open and unchecked
------------------

- ``fill-timing`` fails its loss limit with 0.3629 ns at
  ``u_config.cfg_rdata[1]`` (signoff/pending, now with these figures).
- Metal3's lowest fill window is 28.3%, 0.7 point under the fill plan's
  margin of 29.0% and 3.3 points above the rule's floor, and Metal4's is
  29.1%. The sign-off's density rules (``drc``) were not run.
- The sign-off record holds the figures without spares (setup 1.039 ns,
  cell area 839,254 um2), so the ``record`` check of the next whole run will
  fail until it is run with ``--record``. No whole sign-off was run.
- ``mutants``, ``drc``, ``power``, ``ir``, ``clocks`` and the other
  sign-off checks, ``power-ratio`` and ``current-density`` were not run on
  the layout with spares.
- The random netlist run of ``ring_config`` took 1,555 s of its 1,800 s, with
  two runs side by side at two threads each on a loaded machine (1,352 s on
  the first pass).
